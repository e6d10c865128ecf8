# ============================================================================
# handoff.tcl    Abstract, timing models and constraint check
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set view        $::env(HANDOFF_VIEW)
file mkdir $handoff_dir

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole outline, so the
# chip reaches it only at the signal pins on its edges and at the M8 and M9
# supply straps.
if {$view eq "abstract"} {
    read_db $results_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
    exit
}

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------

# Both mode files of the hand-off are read into their own mode against the
# routed database, and any warning fails the session.
if {$view eq "constraints"} {
    set ::timing_corners SS
    read_scene_libraries
    read_db $results_dir/final.odb
    read_scene_constraints
    read_spef $results_dir/final.spef
    foreach scene [sta::scenes] {
        set scene_name [$scene name]
        puts [format "%-14s setup %8.1f ps  hold %8.1f ps" $scene_name \
            [worst_slack -max -scene $scene_name] [worst_slack -min -scene $scene_name]]
    }
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# Only the model's own corner is loaded. With several corners in one session
# every model takes the slow clock-to-output, which hides hold misses at the
# chip level.
set corner [string toupper $view]
if {$corner ni {SS TT FF}} { stage_fail "unknown hand-off view $view" }
set ::timing_corners [list $corner]
read_scene_libraries
read_db $results_dir/final.odb

# SDC_FILE names a copy of the functional constraints without set_driving_cell,
# so that no arc counts the clock port's driver. The chip applies its own.
read_constraints
read_spef $results_dir/final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The model leaves out exceptions that have -to. In these constraints they all
# join two clocks, and each reset port keeps its own exceptions by -from, so
# no arc at the ports is tightened.
set model_name ${design_name}_[string tolower $corner]
write_timing_model -library_name $model_name -cell_name $design_name \
    $handoff_dir/$model_name.lib
