# ============================================================================
# finish.tcl    Fill, final database, DEF, netlist and reports
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

open_scenes eco_check
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every gap in the rows is filled, since the deck checks the wells of whole
# rows. The fill cells carry no metal above the rails.
filler_placement $fill_cells
global_connect
check_legal finish
check_supplies

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_verilog $results_dir/final.v

# ----------------------------------------------------------------------------
# Routing check
# ----------------------------------------------------------------------------

set drc_report [report_file final_drc.rpt]
drt::check_drc -output_file $drc_report
set markers 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef

# ----------------------------------------------------------------------------
# Hold cells and threshold shares
# ----------------------------------------------------------------------------

# Hold repair names its cells hold*, in every stage that adds them.
set hold_area 0.0
set hold_count 0
set slvt_count 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_count }
    if {![string match hold* [$inst getName]]} continue
    set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] \
        * [ord::dbu_to_microns [$master getHeight]]}]
    incr hold_count
}
set hold_share [expr {100.0 * $hold_area / [standard_cell_area]}]
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
set summary [list "Router markers $markers" \
    [format "Hold cells %d, %.1f um2, %.1f%% of the standard-cell area" $hold_count $hold_area $hold_share] \
    [format "SLVT cells %d of %d, %.1f%%" $slvt_count $cell_count $slvt_share]]
report_scene_slack final [join $summary \n]
report_stage final
with_output_to_variable checks {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set handle [open [report_file final_electrical.rpt] w]
puts $handle $checks
close $handle

if {$hold_share > $hold_area_limit} {
    stage_fail [format "hold cells take %.1f%% of the standard-cell area" $hold_share]
}
if {$slvt_share > $slvt_share_limit} {
    stage_fail [format "SLVT cells are %.1f%% of all cells" $slvt_share]
}
