# ============================================================================
# detail_place.tcl    Design repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew, load and fanout, the scan enable tree among them
repair_design

# Weak scan flops on wide fanouts, with ideal clocks. Logic and pin order
# stay as synthesized, so that the equivalence proof stays short.
repair_timing -setup -skip_pin_swap

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement -max_displacement $max_displacement
global_connect

set violations [report_file detail_place_violations.rpt]
file delete $violations
utl::teeStringBegin
check_placement -verbose -report_file_name $violations
set placement_log [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR)} $placement_log] || [file exists $violations]} {
    stage_fail "illegal placement, see $violations"
}

check_macros
check_supplies

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage detail_place

save_stage detail_place
write_verilog $results_dir/detail_place.v
