# ============================================================================
# cts_repair.tcl    Setup and hold repair behind the clock tree
# ============================================================================

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read with the tree flag set.
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

open_scenes cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
# The port budgets count from the mean clock arrival at the registers, which
# the constraints measure as they are read. Read before the parasitics, they
# took a reference register whose arrival with wires lay 14 to 15 ps from the
# mean at each corner, and the flow read the hold of clk_core's inputs at FF
# that much better than sign-off did (run 022). So the constraints are read
# again with the parasitics in, and the parasitics loaded again after them,
# since a load set later is timed wrongly until then.
read_mode_constraints
estimate_parasitics -placement

set block [ord::get_db_block]

proc instance_names {} {
    set names [dict create]
    foreach inst [$::block getInsts] { dict set names [$inst getName] 1 }
    return $names
}

report_scene_slack cts_repair_before

# ----------------------------------------------------------------------------
# Ports and design rules
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own at the pin.
buffer_ports -inputs -outputs
repair_design_with_tests

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Area and power recovery
# ----------------------------------------------------------------------------

# Cells on paths with more slack than the setup margin are sized down or
# moved to a slower threshold voltage. Hold is repaired after this, so that
# no cell that hold repair sized is given back.
repair_timing -recover_power $recover_power_percent -setup_margin $setup_margin
report_scene_slack cts_repair_recovered

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Hold is repaired in every scene at once, shift paths included. The delay
# cells, barred elsewhere with the other narrow cells, are free here because
# they fix hold in a fraction of the area of buffers.
unset_dont_use $hold_cells
set before_hold [instance_names]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use_cells

set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    if {[dict exists $before_hold [$inst getName]]} continue
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] \
        * [ord::dbu_to_microns [$master getHeight]]}]
    incr hold_count
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement -max_displacement $max_displacement
global_connect
check_legal cts_repair
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set cell_area [standard_cell_area]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set hold_line [format "Hold cells %d, %.1f um2, %.1f%% of %.1f um2 of standard cells" \
    $hold_count $hold_area $hold_share $cell_area]
puts $hold_line

report_scene_slack cts_repair $hold_line
report_stage cts_repair
save_stage cts_repair

if {$hold_share > $hold_area_limit} {
    stage_fail [format "hold cells take %.1f%% of the standard-cell area" $hold_share]
}
