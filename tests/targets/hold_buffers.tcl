# ============================================================================
# hold_buffers.tcl    Hold-fix buffer area against 10% of cell area
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set limit_percent 10.0

# Hold repair names every buffer it inserts hold<N>. A delay cell (the
# platform's HB cells) counts too wherever it stands, because only hold
# repair would place one.
set hold_name_pattern {^hold[0-9]+$}
set delay_master_pattern {^HB[0-9]}

run_target hold_buffers {
    set input [input_path hold_buffers TARGET_INPUT]
    set block [read_layout hold_buffers $input]

    # Hold is repaired after the tree, so a database without one has had no
    # repair to count.
    check_clock_tree hold_buffers $block {clk_core clk_reg clk_tod}

    set cell_area  0.0
    set hold_area  0.0
    set named      0
    set delay      0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![logic_cell $master]} continue
        set area [master_area $master]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp $hold_name_pattern [$inst getName]]} {
            incr named
        } elseif {[regexp $delay_master_pattern [$master getName]]} {
            incr delay
        } else {
            continue
        }
        set hold_area [expr {$hold_area + $area}]
    }
    if {$cell_area <= 0} { cannot_judge hold_buffers "$input holds no standard cells" }

    set percent [expr {100.0 * $hold_area / $cell_area}]
    puts [format "Hold repair cells %d named hold, %d other delay cells, %.1f um2" $named $delay $hold_area]
    puts [format "Standard-cell area %.1f um2" $cell_area]
    verdict hold_buffers [expr {$percent < $limit_percent}] \
        [format "%.2f%% of standard-cell area, limit under %.0f%%" $percent $limit_percent]
}
