# ============================================================================
# spare_congestion.tcl    Global routes of the placement without spares
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage global_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

# The spare groups keep off the gcells that this placement crowds, so it is
# legalized and routed as it stands, before any spare cell exists.
detailed_placement -max_displacement $max_displacement
global_route \
    -congestion_iterations $congestion_rounds \
    -allow_congestion
lassign [gcell_overflow [report_file spare_congestion_grid.txt]] gcells tracks
puts "Routes without spares: $gcells gcell edges $tracks tracks over the adjusted capacity"

# ----------------------------------------------------------------------------
# Usage by gcell
# ----------------------------------------------------------------------------

# Usage of a gcell is the larger of its horizontal and vertical shares: the
# tracks used over the tracks available, summed over the layers of each
# direction.
set tech  [ord::get_db_tech]
set grid  [[ord::get_db_block] getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die   [[ord::get_db_block] getDieArea]
lassign [lmap name [split $signal_layers -] { [$tech findLayer $name] getRoutingLevel }] lowest highest

set used [dict create]
set capacity [dict create]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $lowest || $level > $highest} continue
    set direction [$layer getDirection]
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
        for {set row 0} {$row < [llength $grid_y]} {incr row} {
            set key "$column $row $direction"
            foreach {table value} [list used [$grid getUsage $layer $column $row] \
                                       capacity [$grid getCapacity $layer $column $row]] {
                set sum [expr {[dict exists [set $table] $key] ? [dict get [set $table] $key] : 0.0}]
                dict set $table $key [expr {$sum + $value}]
            }
        }
    }
}

set handle [open [report_file spare_congestion.txt] w]
puts $handle "# x0_um y0_um x1_um y1_um usage"
set crowded 0
set total 0
for {set column 0} {$column < [llength $grid_x]} {incr column} {
    for {set row 0} {$row < [llength $grid_y]} {incr row} {
        set share 0.0
        foreach direction {HORIZONTAL VERTICAL} {
            set key "$column $row $direction"
            if {![dict exists $capacity $key] || [dict get $capacity $key] == 0} continue
            set share [expr {max($share, double([dict get $used $key]) / [dict get $capacity $key])}]
        }
        set x0 [lindex $grid_x $column]
        set y0 [lindex $grid_y $row]
        set x1 [expr {$column + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$column + 1}]] : [$die xMax]}]
        set y1 [expr {$row + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$row + 1}]] : [$die yMax]}]
        puts $handle [format "%.3f %.3f %.3f %.3f %.3f" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
            [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] $share]
        incr total
        if {$share > $spare_congestion_limit} { incr crowded }
    }
}
close $handle
puts [format "Gcells over %.0f%% used: %d of %d" [expr {100 * $spare_congestion_limit}] $crowded $total]

save_stage spare_congestion
