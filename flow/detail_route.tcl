# ============================================================================
# detail_route.tcl    Detailed routing on the global guides
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

open_scenes global_route
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [split $signal_layers -] bottom_layer top_layer
set route_violations [report_file detail_route_violations.rpt]
detailed_route \
    -output_drc $route_violations \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations \
    -verbose 1

save_stage detail_route

# The stage passes with markers left, which the next stage counts and the
# run record lists, so that a nearly clean route still reaches the GDS.
set markers 0
if {[file exists $route_violations]} {
    set handle [open $route_violations]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "Detailed route left $markers markers"
