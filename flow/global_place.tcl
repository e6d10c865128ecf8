# ============================================================================
# global_place.tcl    Timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------

# Any warning of check_setup, an unconstrained endpoint among them, stops the
# flow before the placer spends time on a netlist that cannot be timed.
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
if {[string trim $setup_log] ne ""} { stage_fail "check_setup reports problems" }

check_macros
check_supplies 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement \
    -timing_driven \
    -routability_driven \
    -density     $place_density \
    -random_seed $place_seed

check_macros
check_supplies 1

estimate_parasitics -placement
report_stage global_place

save_stage global_place
