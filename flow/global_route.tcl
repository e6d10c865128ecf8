# ============================================================================
# global_route.tcl    Global routes, congestion and repair on their wires
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

open_scenes cts_repair
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

# Overflow beyond the allowance stops a congested layout here rather than in
# detailed routing.
set congestion [report_file congestion.rpt]
global_route \
    -congestion_report_file $congestion \
    -congestion_iterations $congestion_rounds \
    -verbose

set first_overflow [gcell_overflow [report_file congestion_grid.txt]]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# ASAP7's technology LEF states no antenna rules, so the check has nothing to
# find. It still runs, so that a LEF with rules would stop the stage.
utl::teeStringBegin
set antenna_count [check_antennas]
set antenna_log [utl::teeStringEnd]
if {$antenna_count ne "" && $antenna_count > 0} {
    stage_fail "$antenna_count antenna violations after global route"
}

# ----------------------------------------------------------------------------
# Repair on the routed estimates
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
# The port budgets count from the mean clock arrival at the registers, which
# the constraints measure as they are read. Read before the parasitics, they
# took a reference register whose arrival with wires lay 14 to 15 ps from the
# mean at each corner, and the flow read the hold of clk_core's inputs at FF
# that much better than sign-off did (run 022). So the constraints are read
# again with the parasitics in, and the parasitics loaded again after them,
# since a load set later is timed wrongly until then.
read_mode_constraints
estimate_parasitics -global_routing
report_scene_slack global_route_before

# The router ends with overflow as long as free tracks remain, so the gcells
# over the adjusted capacity are counted here, after the slack of the first
# routes is on record.
lassign $first_overflow gcells tracks
puts "First routes: $gcells gcell edges $tracks tracks over the adjusted capacity"
if {$gcells > $first_route_allowance} {
    stage_fail "global route leaves $gcells gcell edges $tracks tracks over the adjusted capacity"
}

global_route -start_incremental
repair_design_with_tests
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use_cells
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $congestion
lassign [gcell_overflow [report_file congestion_grid.txt]] gcells tracks

# The incremental pass reroutes only the nets that the repair touched, in a
# few passes, and left 4 to 8 edges over capacity where the first routes had
# 0 or 1 (run 015). Every net is then routed again with the full congestion
# rounds, which took the same placement to 0.
if {$gcells > 0} {
    puts "Incremental routes: $gcells gcell edges $tracks tracks over the adjusted capacity; every net is routed again"
    global_route \
        -congestion_report_file $congestion \
        -congestion_iterations $congestion_rounds \
        -verbose
    lassign [gcell_overflow [report_file congestion_grid.txt]] gcells tracks
}

# Where pins crowd M2 to M4 a gcell edge or two can stay one track over after
# the full rounds (three trials of the 1.2 placement, run 021). The cells
# within 5 um of such an edge get a site of room on each side, are legalized,
# and every net is routed again. Within one gcell, 4 to 17 cells moved and
# the overflow only moved with them.
set spread_rounds 3
set spread_reach  5.0
for {set round 0} {$gcells > $overflow_allowance && $round < $spread_rounds} {incr round} {
    set crowded [dict create]
    foreach box $::overflow_boxes {
        lassign $box x0 y0 x1 y1
        set die [[ord::get_db_block] getDieArea]
        if {$x1 eq ""} { set x1 [$die xMax] }
        if {$y1 eq ""} { set y1 [$die yMax] }
        set reach [ord::microns_to_dbu $spread_reach]
        set x0 [expr {$x0 - $reach}]
        set y0 [expr {$y0 - $reach}]
        set x1 [expr {$x1 + $reach}]
        set y1 [expr {$y1 + $reach}]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
            set bbox [$inst getBBox]
            if {[$bbox xMax] < $x0 || [$bbox xMin] > $x1 || [$bbox yMax] < $y0 || [$bbox yMin] > $y1} continue
            dict set crowded [$inst getName] $inst
        }
    }
    puts "Spread round $round: $gcells gcell edges over, [dict size $crowded] cells get a site of room on each side"
    set_placement_padding -instances [dict values $crowded] -left 1 -right 1
    detailed_placement -max_displacement $max_displacement
    global_route \
        -congestion_report_file $congestion \
        -congestion_iterations $congestion_rounds \
        -verbose
    lassign [gcell_overflow [report_file congestion_grid.txt]] gcells tracks
}

# The layout without spares serves only as the area baseline of the spares,
# so a small overflow there is reported and left to the detailed router.
set area_baseline [expr {[info exists ::env(PNR_SPARES)] && $::env(PNR_SPARES) eq "0"}]
puts "Repaired routes: $gcells gcell edges $tracks tracks over the adjusted capacity"
if {$gcells > $overflow_allowance && !$area_baseline} {
    stage_fail "repaired routes leave $gcells gcell edges $tracks tracks over the adjusted capacity"
}
global_connect
check_legal global_route

estimate_parasitics -global_routing
report_scene_slack global_route
report_stage global_route
save_stage global_route
