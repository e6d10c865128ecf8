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
# Bands at the ends of the egress stack
# ----------------------------------------------------------------------------

# Only M6 runs east-west over a macro, so most wires between the group gap
# and the centre channel pass the egress stack through the bands between
# its ends and the core edges. Cells in these bands took the M2 and M4
# tracks that the wires need, so the placer holds them to a low density.
# The blockages are removed again before legalization, which would flag the
# taps under them.
set block [ord::get_db_block]
set stack_x {}
set stack_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $egress_list_master} continue
    set box [$inst getBBox]
    lappend stack_x [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
    lappend stack_y [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
}
if {![llength $stack_x]} { stage_fail "no $egress_list_master macro" }
set stack_x0 [tcl::mathfunc::min {*}$stack_x]
set stack_x1 [tcl::mathfunc::max {*}$stack_x]
set stack_y0 [tcl::mathfunc::min {*}$stack_y]
set stack_y1 [tcl::mathfunc::max {*}$stack_y]
set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set band_density 25
set bands {}
lappend bands [create_blockage -region [list $stack_x0 $stack_y1 $stack_x1 $core_y1] \
    -max_density $band_density]
lappend bands [create_blockage -region [list $stack_x0 $core_y0 $stack_x1 $stack_y0] \
    -max_density $band_density]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement \
    -timing_driven \
    -routability_driven \
    -density     $place_density \
    -random_seed $place_seed \
    -keep_resize_below_overflow $place_keep_repair

foreach band $bands { odb::dbBlockage_destroy $band }

check_macros
check_supplies 1

estimate_parasitics -placement
report_stage global_place

save_stage global_place
