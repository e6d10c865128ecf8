# ============================================================================
# start_utilization.tcl    Starting utilization against the 52% target
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The specification starts the core at 52%. Later netlists may move it by
# up to two points before the outline has to be derived again.
set target_percent 52.0
set margin_points  2.0

run_target utilization {
    set input [input_path utilization TARGET_INPUT]
    set block [read_layout utilization $input]

    # Standard cells after scan insertion plus macros, over the core
    set cell_area  0.0
    set macro_area 0.0
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [master_area $master]}]
        } elseif {[logic_cell $master]} {
            set cell_area [expr {$cell_area + [master_area $master]}]
            if {[string match SDF* [$master getName]]} { incr scan_flops }
        }
    }
    if {$scan_flops == 0} {
        cannot_judge utilization "$input holds no scan flops, so scan is not inserted yet"
    }

    set core [$block getCoreArea]
    set dbu  [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area <= 0} { cannot_judge utilization "$input has no core area" }

    set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts [format "Core %.2f x %.2f um, %.0f um2" \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
    puts [format "Standard cells %.0f um2 with %d scan flops, macros %.0f um2" \
        $cell_area $scan_flops $macro_area]
    verdict utilization [expr {abs($percent - $target_percent) <= $margin_points}] \
        [format "%.1f%% against %.0f%% within %.0f points" $percent $target_percent $margin_points]
}
