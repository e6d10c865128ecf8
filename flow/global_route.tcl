# ============================================================================
# global_route.tcl    Global routes, congestion and repair on their wires
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

open_scenes cts_repair
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

# Overflow is not accepted, so a congested layout stops here rather than in
# detailed routing.
set congestion [report_file congestion.rpt]
global_route \
    -congestion_report_file $congestion \
    -congestion_iterations $congestion_rounds \
    -verbose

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
report_scene_slack global_route_before

global_route -start_incremental
repair_design_with_tests
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use_cells
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $congestion
global_connect
check_legal global_route

estimate_parasitics -global_routing
report_scene_slack global_route
report_stage global_route
save_stage global_route
