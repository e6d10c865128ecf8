# ============================================================================
# oversize_route.tcl    Detailed routes of the ECO's nets
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

open_scenes oversize_repair
set_routing_layers -signal $signal_layers -clock $clock_layers

# Only the nets without wires are routed anew, and the router repairs what
# they meet around them.
lassign [split $signal_layers -] bottom_layer top_layer
set route_violations [report_file oversize_route_violations.rpt]
detailed_route \
    -output_drc $route_violations \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations \
    -verbose 1

save_stage oversize_route

set markers 0
if {[file exists $route_violations]} {
    set handle [open $route_violations]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "Detailed route left $markers markers"
