# ============================================================================
# congestion_picture.tcl    Global-route congestion heat map of one stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage      $::env(PICTURE_STAGE)
set image      $::env(PICTURE_FILE)
set grid_file  [expr {[info exists ::env(PICTURE_GRID)] ? $::env(PICTURE_GRID) \
                    : "$results_dir/reports/congestion_grid.txt"}]
set width      [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]
set direction  [expr {[info exists ::env(PICTURE_DIRECTION)] ? $::env(PICTURE_DIRECTION) : "Horizontal"}]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_def $results_dir/$stage.def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Gcell usage from the router
# ----------------------------------------------------------------------------

# The global route stage writes the capacity and usage of every gcell and
# layer after its first route. The DEF carries no gcell data, so the grid is
# rebuilt here from that file for the heat map to read.
set handle [open $grid_file]
gets $handle line
set grid_x [lrange $line 1 end]
gets $handle line
set grid_y [lrange $line 1 end]

set grid [$block getGCellGrid]
if {$grid eq "NULL"} { set grid [odb::dbGCellGrid_create $block] }
$grid resetGrid
$grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] \
    [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
$grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] \
    [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]

while {[gets $handle line] >= 0} {
    set layer [$tech findLayer [lindex $line 0]]
    set column [lindex $line 1]
    set row 0
    foreach {capacity usage} [lrange $line 2 end] {
        $grid setCapacity $layer $column $row $capacity
        $grid setUsage    $layer $column $row $usage
        incr row
    }
}
close $handle

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    ord::dbu_to_microns $value
}]

# Macros and the heat map alone, since the cells and straps would hide it
proc draw_picture {} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_heatmap Routing Direction $::direction
    gui::set_heatmap Routing DisplayMin 50
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -area $::area -width $::width $::image
}
gui::show draw_picture false
