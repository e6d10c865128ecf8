# ============================================================================
# eco.tcl    Repair of the last violations on the routed database
# ============================================================================

# The routed layout is extracted and timed in every scene. Where a setup or
# hold slack or a slew, capacitance or fanout limit is missed, the misses
# are repaired in place: only new and resized cells move, only their nets
# lose their wires, and the router takes up the rest. A clean layout passes
# through unchanged, and the report says so.

set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

open_scenes detail_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Margins below which a slack counts as missed, in ps. The run may raise
# them to try the repair on a layout that meets timing.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set eco_hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 0}]

# Extraction reaches the timer only through a SPEF that is read back.
proc extract {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    set spef $::results_dir/eco_extracted.spef
    write_spef $spef
    read_spef $spef
}

proc worst_of {kind} {
    set worst 1e9
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [worst_slack $kind -scene [$scene name]])}]
    }
    return $worst
}

proc electrical_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}
}

extract
report_scene_slack eco_before
set setup_before [worst_of -max]
set hold_before  [worst_of -min]
set electrical_before [electrical_violations]
puts [format "Before: setup %.1f ps, hold %.1f ps, %d electrical violations" \
    $setup_before $hold_before $electrical_before]

set needed [expr {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin
                  || $electrical_before > 0}]
set summary {}
if {!$needed} {
    lappend summary "ECO: no violation, the routed database passes through unchanged"
} else {
    # ------------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------------

    # Master, placement and nets of every cell before the edits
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

    global_route -start_incremental
    if {$electrical_before > 0} { repair_design_with_tests }
    if {$setup_before < $eco_setup_margin} {
        repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
    }
    if {[worst_of -min] < $eco_hold_margin} {
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
        set_dont_use $dont_use_cells
    }

    # Cells that are new or resized; the rest are locked while these are
    # legalized, so that nothing else moves.
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend changed $inst
        } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $max_displacement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Nets on a pin that is new, resized, moved or connected anew lose their
    # wires, and so do the nets of a removed cell.
    set touched [dict create]
    set removed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [cell_state $inst]
        if {[dict exists $before $name]} {
            set old [dict get $before $name]
            if {$old eq $state} continue
            foreach net_name [lindex $old 2] { dict set touched $net_name 1 }
        }
        foreach net_name [lindex $state 2] { dict set touched $net_name 1 }
    }
    dict for {name state} $before {
        if {[$block findInst $name] ne "NULL"} continue
        incr removed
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
    check_legal eco

    lassign [split $signal_layers -] bottom_layer top_layer
    set route_violations [report_file eco_route_violations.rpt]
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
    lappend summary [format "ECO: %d cells new or resized, %d removed, %d nets routed again, %d router markers" \
        [llength $changed] $removed $rerouted $markers]

    extract
}

set setup_after [worst_of -max]
set hold_after  [worst_of -min]
set electrical_after [electrical_violations]
lappend summary [format "After: setup %.1f ps, hold %.1f ps, %d electrical violations" \
    $setup_after $hold_after $electrical_after]
report_scene_slack eco [join $summary \n]
report_stage eco
save_stage eco
