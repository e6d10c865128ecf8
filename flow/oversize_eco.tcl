# ============================================================================
# oversize_eco.tcl    Extracted repair round of the ECO
# ============================================================================

# The round times the extracted layout as the sign-off does, with the port
# budgets of each corner counted from that corner's own reference register
# (flow/eco_timing.tcl, run 016). Setup and hold below their margins are
# repaired with every cell of the 1.0 database held in size and place, since
# the frozen placement forbids a 1.0 cell to move. Budgets are fixed when the
# constraints are read, so a round that edits is judged by the next round in
# a new session.

set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

if {![info exists eco_previous]} { set eco_previous oversize_route }
if {![info exists eco_name]} { set eco_name eco }

# The clock-pin slew bound is judged at the typical corner, as in the 1.0
# repair rounds.
set clock_pin_slew_corner TT
set clock_pin_slew_bound  55.0
set timing_corners        {SS TT FF}

# Hold is repaired to 5.5 ps and not to the 15 ps of the 1.0 rounds. Timed
# as here, port paths came within 1.3 ps of the sign-off, and in-block paths
# read at most 5.4 ps better than the sign-off, which the two extractions
# account for (run 016). With the 1.0 margin this round added 1,468 hold
# buffers, and with 8 ps still 919, for the one endpoint of the 1.0 layout
# below it (reg_addr[11], which this session and the sign-off both read at
# 5.6 ps at FF).
set hold_margin           5.5

read_scene_libraries
read_db $results_dir/$eco_previous.odb
source [file join [file dirname [info script]] eco_timing.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc worst_of {kind} {
    set worst 1e9
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [worst_slack $kind -scene [$scene name]])}]
    }
    return $worst
}

# Worst clock-pin slew at the typical corner of the functional mode
proc worst_clock_pin_slew {} {
    set scene ${::clock_pin_slew_corner}_[lindex $::timing_modes 0]
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        sta::with_output_to_variable text { report_slews -scenes $scene -digits 2 $pin }
        if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
            stage_fail "clock pin slew of [get_full_name $pin] not read: $text"
        }
        set worst [expr {max($worst, $rise, $fall)}]
    }
    return $worst
}

report_scene_slack ${eco_name}_before
set setup_before [worst_of -max]
set hold_before  [worst_of -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
set clock_slew [worst_clock_pin_slew]
set summary [list [format "Read: setup %.1f ps, hold %.1f ps, %d electrical violations, clock pins up to %.1f ps at %s" \
    $setup_before $hold_before $electrical $clock_slew $clock_pin_slew_corner]]
if {$electrical > 0} { stage_fail "$electrical electrical violations, which this round does not repair" }
if {$clock_slew > $clock_pin_slew_bound} {
    stage_fail [format "clock pin slew %.1f ps over the bound of %.1f ps" $clock_slew $clock_pin_slew_bound]
}

set needed [expr {$setup_before < $setup_margin || $hold_before < $hold_margin}]

if {$needed} {
    # ------------------------------------------------------------------------
    # Repair
    # ------------------------------------------------------------------------

    proc cell_state {inst} {
        set nets [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            expr {$net eq "NULL" ? "" : [$net getName]}
        }]
        list [[$inst getMaster] getName] [$inst getLocation] $nets
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [cell_state $inst]
    }

    # The 1.0 cells are locked before the repair too, since it legalizes
    # around the cells that it adds.
    set handle [open [report_file oversize_start_cells.txt]]
    set held {}
    set locked {}
    foreach name [split [string trim [read $handle]] \n] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
            $inst setDoNotTouch 1
            lappend held $inst
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    close $handle
    if {![llength $held]} { stage_fail "no start cell to hold" }

    global_route -start_incremental
    if {$setup_before < $setup_margin} {
        repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
    }
    if {[worst_of -min] < $hold_margin} {
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
        set_dont_use $dont_use_cells
    }
    foreach inst $held { $inst setDoNotTouch 0 }
    detailed_placement -max_displacement $max_displacement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set touched [dict create]
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [cell_state $inst]
        if {[dict exists $before $name]} {
            set old [dict get $before $name]
            if {$old eq $state} continue
            if {[lindex $old 0] ne [lindex $state 0]} { incr resized }
            foreach net_name [lindex $old 2] { dict set touched $net_name 1 }
        } else {
            incr added
        }
        foreach net_name [lindex $state 2] { dict set touched $net_name 1 }
    }
    set rerouted 0
    foreach name [dict keys $touched] {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        incr rerouted
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    global_connect
    check_legal $eco_name

    lassign [split $signal_layers -] bottom_layer top_layer
    set route_violations [report_file ${eco_name}_route_violations.rpt]
    detailed_route \
        -output_drc $route_violations \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -droute_end_iter $route_iterations \
        -verbose 1
    set markers 0
    if {[file exists $route_violations]} {
        set handle [open $route_violations]
        set markers [regexp -all -line {^violation type} [read $handle]]
        close $handle
    }
    lappend summary [format "Repair: %d cells added, %d resized, %d nets routed again, %d router markers; timed by the next round" \
        $added $resized $rerouted $markers]
} else {
    lappend summary "Repair: none needed, the database passes through unchanged"
}

report_scene_slack $eco_name [join $summary \n]
save_stage $eco_name
