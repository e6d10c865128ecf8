# ============================================================================
# slvt_share.tcl    Share of SLVT cells against the 25% limit
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set limit_percent 25.0

run_target slvt {
    set input [input_path slvt TARGET_INPUT]
    set block [read_layout slvt $input]

    # Logic cells by threshold flavour, from the suffix of their master
    set counts [dict create R 0 L 0 SL 0]
    set total 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![logic_cell $master]} continue
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            cannot_judge slvt "cell [$inst getName] of [$master getName] has no threshold flavour"
        }
        dict incr counts $flavour
        incr total
    }
    if {$total == 0} { cannot_judge slvt "$input holds no standard cells" }

    dict for {flavour count} $counts {
        puts [format "%-3s %7d cells  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
    }
    set percent [expr {100.0 * [dict get $counts SL] / $total}]
    verdict slvt [expr {$percent <= $limit_percent}] \
        [format "%.1f%% of %d cells are SLVT, limit %.0f%%" $percent $total $limit_percent]
}
