# ============================================================================
# eco.tcl    Repair of the last violations on the routed database
# ============================================================================

# The routed layout is extracted and timed in every scene. Where a setup or
# hold slack, a slew, capacitance or fanout limit, or the slew limit at the
# clock pins is missed, the misses are repaired in place: only new and
# resized cells move, only their nets lose their wires, and the router takes
# up the rest. A clean layout passes through unchanged, and the report says
# so.

set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

# Slew at the clock pins of registers and macros, judged at the typical
# corner (the specification's limit for ASAP7 is 60 ps). The flow's
# extraction read 63.5 ps where sign-off read 60.4 ps at the same pin
# (run 008), so the margin keeps a miss from hiding in that difference.
# These settings serve this stage alone and stay here, so that changing
# them redoes no earlier stage.
set clock_pin_slew_corner TT
set clock_pin_slew_limit  60.0
set clock_pin_slew_margin 5.0
# Other clock drivers grow one size a round, up to the largest tap size.
set clock_pin_slew_rounds 8

# An offset tap is not grown round by round, since a larger tap clocks its
# pins earlier. It takes the size, and failing that the tree net and size,
# whose pins meet both the slew bound and the offset window. A tap drives
# its pins' own load: on the 1.3 layout the stream table's tap stood 3 um
# from its two pins, which read 155.8 ps at BUFx2 and came 63.7 ps early
# at BUFx8 (run 028). The choice is timed before the nets are routed again,
# so it keeps a margin inside the window. Tree nets are tried nearest
# first, among those that arrive at most the span before the target.
set offset_choice_margin  5.0
set offset_stage_span     200.0
set offset_retap_nets     16

if {$clock_pin_slew_corner ni $timing_corners} {
    set timing_corners [linsert $timing_corners 1 $clock_pin_slew_corner]
}
# The stage runs twice, each time in a session of its own: eco from the
# routed database and eco_check from the first round's result. The ECO
# session of run 009 read hold at FF 6 ps better after its edits than a
# new session did on the same database and SPEF (18.1 against 12.2 ps), so
# only a session that starts from the saved database is trusted, and the
# second round repairs what the first one's reading hid.
if {![info exists eco_previous]} { set eco_previous detail_route }
if {![info exists eco_name]} { set eco_name eco }
open_scenes $eco_previous
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]

# Tap sizes of the tree stage and their SLVT twins. A faster tap of the
# same drive lets a later tree net serve where the nearest nets leave the
# pins late at every LVT size that meets the slew bound.
set offset_tap_masters {}
foreach size $offset_buffer_sizes {
    lappend offset_tap_masters $size
    if {[regsub {_L$} $size _SL twin] && [$db findMaster $twin] ne "NULL"} {
        lappend offset_tap_masters $twin
    }
}

# Margins below which a slack counts as missed, in ps: by default those of
# the repair after the tree, which routing erodes. In run 008 hold at FF
# fell from 15.0 ps after that repair to 7.9 ps on the routed layout, and
# sign-off read 1.3 ps on the same layout. The run may set others.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $setup_margin}]
set eco_hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : $hold_margin}]
# The ECO mends only the ends that miss the hold margin (-hold_missed_only).
# By default the repair also pads ends that meet it, for wires to come; on
# the routed layout there are none to come, and in run 022 that padding
# took 2,406 delay cells for 16 ends that missed by at most 1.5 ps. The
# second round (eco_check) repairs what the first one's reading hid.

# Extraction reaches the timer only through a SPEF that is read back.
proc extract {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    set spef $::results_dir/${::eco_name}_extracted.spef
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

# Worst rising or falling slew of each clock pin at the typical corner of
# the functional mode, as a dict from pin to slew in ps. A line that cannot
# be read stops the stage.
proc clock_pin_slews {} {
    set scene ${::clock_pin_slew_corner}_[lindex $::timing_modes 0]
    set slews [dict create]
    foreach pin [all_registers -clock_pins] {
        sta::with_output_to_variable text { report_slews -scenes $scene -digits 2 $pin }
        if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
            stage_fail "clock pin slew of [get_full_name $pin] not read: $text"
        }
        dict set slews [get_full_name $pin] [expr {max($rise, $fall)}]
    }
    if {![dict size $slews]} { stage_fail "no register clock pins found" }
    return $slews
}

# Clock pins over the limit less the margin, each with its slew and the
# instance that drives it
proc clock_slew_misses {} {
    set bound [expr {$::clock_pin_slew_limit - $::clock_pin_slew_margin}]
    set misses {}
    dict for {name slew} [clock_pin_slews] {
        if {$slew <= $bound} continue
        set pin [get_pins $name]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} { stage_fail "clock pin $name has [llength $driver] drivers" }
        lappend misses [list $name $slew [get_full_name [get_cells -of_objects $driver]]]
    }
    return $misses
}

# The next larger buffer of the offset taps' sizes, or empty
proc larger_buffer {master_name} {
    set index [lsearch -exact $::offset_buffer_sizes $master_name]
    if {$index < 0 || $index + 1 >= [llength $::offset_buffer_sizes]} { return "" }
    return [lindex $::offset_buffer_sizes [expr {$index + 1}]]
}

# ----------------------------------------------------------------------------
# Offset taps
# ----------------------------------------------------------------------------

# Offset pins by name, each with its group, found as the target check
# finds them
proc offset_pin_groups {} {
    set groups [dict create]
    set macros {}
    foreach master $::macro_masters {
        lappend macros {*}[get_cells -quiet -filter "ref_name == $master" *]
    }
    foreach pin [get_pins -quiet -of_objects $macros -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {clk rclk wclk}} { dict set groups [get_full_name $pin] O1 }
    }
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $::o2_registers] -filter "is_register_clock == 1"] {
        dict set groups [get_full_name $pin] O2
    }
    if {![dict size $groups]} { stage_fail "no offset pins found" }
    return $groups
}

proc offset_plan {group corner} {
    foreach {name ss ff tolerance} $::clock_offsets {
        if {$name eq $group} { return [list [expr {$corner eq "SS" ? $ss : $ff}] $tolerance] }
    }
    stage_fail "no planned offset for $group"
}

# Rising clk_core arrival at a pin in one scene, midway between early and
# late, in ps
proc scene_arrival {name scene} {
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $name] }
    set head "(clk_core ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        stage_fail "clk_core arrival at $name not read in $scene"
    }
    expr {($early + $late) / 2.0}
}

# Mean arrival at the plain clk_core flops in each offset corner, over one
# flop in $step
proc offset_reference {{step 1}} {
    set plain {}
    set index 0
    foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[dict exists $::offset_groups $name]} continue
        if {[incr index] % $step == 0} { lappend plain $name }
    }
    if {![llength $plain]} { stage_fail "no plain clk_core flop" }
    set reference [dict create]
    foreach corner $::offset_corners {
        set total 0.0
        foreach name $plain {
            set total [expr {$total + [scene_arrival $name ${corner}_$::offset_mode]}]
        }
        dict set reference $corner [expr {$total / [llength $plain]}]
    }
    return $reference
}

# Offset pins on the net that an instance drives
proc tap_sinks {name} {
    set sinks {}
    set output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
    if {[llength $output] != 1} { return {} }
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set pin_name [get_full_name $pin]
        if {[dict exists $::offset_groups $pin_name]} { lappend sinks $pin_name }
    }
    return $sinks
}

# Worst slew of a tap's pins at the slew corner, and their worst distance
# beyond the offset window at the offset corners (negative inside it)
proc tap_figures {sinks reference} {
    set slew_scene ${::clock_pin_slew_corner}_$::offset_mode
    set slew 0.0
    set worst -1e9
    foreach name $sinks {
        sta::with_output_to_variable text { report_slews -scenes $slew_scene -digits 2 [get_pins $name] }
        if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
            stage_fail "clock pin slew of $name not read: $text"
        }
        set slew [expr {max($slew, $rise, $fall)}]
        set group [dict get $::offset_groups $name]
        foreach corner $::offset_corners {
            lassign [offset_plan $group $corner] planned tolerance
            set offset [expr {[scene_arrival $name ${corner}_$::offset_mode] - [dict get $reference $corner]}]
            set worst [expr {max($worst, abs($offset - $planned) - $tolerance)}]
        }
    }
    list $slew $worst
}

# Buffers of the clk_core tree below the port, with their output nets. The
# offset taps are left out.
proc clock_tree_nets {} {
    set found {}
    set queue [list [[$::block findBTerm clk_core] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            if {[llength [tap_sinks [$inst getName]]]} continue
            lappend found [list [$output getNet] [$inst getName]/Y]
            lappend queue [$output getNet]
        }
    }
    return $found
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { stage_fail "no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    list $x $y
}

# Tries every size of the tap, and where none keeps its pins the choice
# margin inside the offset window, every size on each near tree net that
# arrives early enough. Keeps the choice that meets the slew bound with the
# pins furthest inside the window.
proc repair_offset_tap {name reference} {
    set inst [$::block findInst $name]
    set input [$inst findITerm A]
    set original [list [$input getNet] [$inst getLocation] [[$inst getMaster] getName]]
    set sinks [tap_sinks $name]
    set bound [expr {$::clock_pin_slew_limit - $::clock_pin_slew_margin}]
    set best {}
    foreach size $::offset_tap_masters {
        $inst swapMaster [$::db findMaster $size]
        lassign [tap_figures $sinks $reference] slew worst
        puts [format "  %s %s: slew %.1f ps, %+.1f ps beyond the offset window" $name $size $slew $worst]
        if {$slew <= $bound && ($best eq {} || $worst < [lindex $best 0])} {
            set best [list $worst [lindex $original 0] [lindex $original 1] $size $slew]
        }
    }

    if {$best eq {} || [lindex $best 0] > -$::offset_choice_margin} {
        # Target arrival at SS, and the centre of the pins
        set group [dict get $::offset_groups [lindex $sinks 0]]
        set target [expr {[dict get $reference SS] + [lindex [offset_plan $group SS] 0]}]
        set pins_x 0.0
        set pins_y 0.0
        foreach sink $sinks {
            lassign [iterm_point [sta::sta_to_db_pin [get_pins $sink]]] x y
            set pins_x [expr {$pins_x + $x / [llength $sinks]}]
            set pins_y [expr {$pins_y + $y / [llength $sinks]}]
        }
        set dbu [$::block getDbUnitsPerMicron]

        set candidates {}
        foreach entry [clock_tree_nets] {
            lassign $entry net driver
            set arrival [scene_arrival $driver SS_$::offset_mode]
            if {$arrival >= $target || $arrival < $target - $::offset_stage_span} continue
            set nearest {}
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst} continue
                lassign [iterm_point $iterm] x y
                set distance [expr {(abs($x - $pins_x) + abs($y - $pins_y)) / $dbu}]
                if {$nearest eq {} || $distance < [lindex $nearest 0]} { set nearest [list $distance $x $y] }
            }
            if {$nearest eq {} || [lindex $nearest 0] > $::offset_tap_reach} continue
            lappend candidates [list {*}$nearest $net $arrival]
        }
        set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$::offset_retap_nets - 1}]]

        foreach candidate $candidates {
            lassign $candidate distance x y net arrival
            $input disconnect
            $input connect $net
            foreach size $::offset_tap_masters {
                set master [$::db findMaster $size]
                $inst swapMaster $master
                set location [list [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]]
                $inst setLocation {*}$location
                lassign [tap_figures $sinks $reference] slew worst
                if {$slew <= $bound && ($best eq {} || $worst < [lindex $best 0])} {
                    set best [list $worst $net $location $size $slew]
                }
            }
            puts [format "  %s on %s (%.1f ps, %.1f um): best so far %s" $name [$net getName] $arrival $distance \
                [expr {$best eq {} ? "none" : [format "%+.1f ps beyond the window" [lindex $best 0]]}]]
        }
    }

    if {$best eq {} || [lindex $best 0] > 0.0} {
        stage_fail [format "offset tap %s: no tree net and size meets the clock pin slew bound and the offset window%s" \
            $name [expr {$best eq {} ? "" : [format " (best %+.1f ps beyond it)" [lindex $best 0]]}]]
    }
    lassign $best worst net location size slew
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
    }
    $inst swapMaster [$::db findMaster $size]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    puts [format "  %s %s on %s -> %s on %s: slew %.1f ps, %+.1f ps beyond the offset window" \
        $name [lindex $original 2] [[lindex $original 0] getName] $size [$net getName] $slew $worst]
    return [list $name]
}

# Every offset pin against its plan at each offset corner, by tap, written
# to a report. Returns the pins outside the window.
proc report_offsets {reference file_name} {
    set lines [list [format "%-6s %-6s %-28s %-20s %5s %9s %9s %9s" \
        group corner tap cell pins "mean ps" "worst ps" "off ps"]]
    set taps [dict create]
    dict for {name group} $::offset_groups {
        set pin [get_pins $name]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} { stage_fail "offset pin $name has [llength $driver] drivers" }
        dict lappend taps [list $group [get_full_name [get_cells -of_objects $driver]]] $name
    }
    set outside {}
    foreach corner $::offset_corners {
        foreach key [lsort -dictionary [dict keys $taps]] {
            lassign $key group tap
            lassign [offset_plan $group $corner] planned tolerance
            set total 0.0
            set worst ""
            foreach name [dict get $taps $key] {
                set offset [expr {[scene_arrival $name ${corner}_$::offset_mode] - [dict get $reference $corner]}]
                set total [expr {$total + $offset}]
                if {$worst eq "" || abs($offset - $planned) > abs($worst - $planned)} { set worst $offset }
                if {abs($offset - $planned) > $tolerance} {
                    lappend outside [format "%s %.1f ps at %s against %.0f ps" $name $offset $corner $planned]
                }
            }
            set count [llength [dict get $taps $key]]
            lappend lines [format "%-6s %-6s %-28s %-20s %5d %9.1f %9.1f %+9.1f" $group $corner $tap \
                [get_property [get_cells $tap] ref_name] $count [expr {$total / $count}] \
                $worst [expr {$worst - $planned}]]
        }
    }
    set handle [open [report_file $file_name] w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    return $outside
}

# Offset taps with a pin outside its window on the routed database
proc offset_taps_outside {reference} {
    set taps {}
    dict for {name group} $::offset_groups {
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
        lappend taps [get_full_name [get_cells -of_objects $driver]]
    }
    set outside {}
    foreach tap [lsort -unique $taps] {
        lassign [tap_figures [tap_sinks $tap] $reference] slew worst
        if {$worst > 0.0} {
            puts [format "  offset tap %s: %+.1f ps beyond the offset window" $tap $worst]
            lappend outside $tap
        }
    }
    return $outside
}

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# Drivers of clock pins over the bound grow one size a round until every
# pin is within it, and offset taps take the size that keeps their pins on
# plan. A driver that cannot grow stops the stage.
proc repair_clock_pin_slew {misses} {
    set resized [dict create]
    set reference {}
    for {set round 1} {[llength $misses] && $round <= $::clock_pin_slew_rounds} {incr round} {
        set drivers [lsort -unique [lmap miss $misses { lindex $miss 2 }]]
        foreach name $drivers {
            set inst [$::block findInst $name]
            if {[llength [tap_sinks $name]]} {
                if {$reference eq {}} { set reference [offset_reference 8] }
                foreach changed [repair_offset_tap $name $reference] { dict set resized $changed 1 }
                continue
            }
            set old [[$inst getMaster] getName]
            set new [larger_buffer $old]
            if {$new eq ""} { stage_fail "clock driver $name ($old) over the pin slew bound has no larger size" }
            $inst swapMaster [$::db findMaster $new]
            dict set resized $name $new
            puts [format "  round %d: %s %s -> %s" $round $name $old $new]
        }
        set misses [clock_slew_misses]
    }
    if {[llength $misses]} {
        stage_fail "[llength $misses] clock pins still over the slew bound after $::clock_pin_slew_rounds rounds"
    }
    return [dict size $resized]
}

set offset_groups  [offset_pin_groups]
set offset_corners {SS FF}
set offset_mode    [lindex $timing_modes 0]

extract
# The port budgets count from the mean clock arrival at the registers, which
# the constraints measure as they are read. Read before the parasitics, they
# took a reference register whose arrival with wires lay 14 to 15 ps from the
# mean at each corner, and the flow read the hold of clk_core's inputs at FF
# that much better than sign-off did (run 022). So the constraints are read
# again with the parasitics in, and the parasitics loaded again after them,
# since a load set later is timed wrongly until then.
read_mode_constraints
read_spef $::results_dir/${::eco_name}_extracted.spef
report_scene_slack ${eco_name}_before
set setup_before [worst_of -max]
set hold_before  [worst_of -min]
set electrical_before [electrical_violations]
set clock_misses_before [clock_slew_misses]
puts [format "Before: setup %.1f ps, hold %.1f ps, %d electrical violations, %d clock pins over %.1f ps at %s" \
    $setup_before $hold_before $electrical_before [llength $clock_misses_before] \
    [expr {$clock_pin_slew_limit - $clock_pin_slew_margin}] $clock_pin_slew_corner]
foreach miss $clock_misses_before {
    puts [format "  clock pin %s %.1f ps, driven by %s" {*}$miss]
}

# Routing moves the offset pins from where the tree stage left them, by up
# to 15 ps at FF (run 030), so a tap that lands outside its window is sized
# or moved again here.
set tap_reference [offset_reference 8]
set offset_misses_before [offset_taps_outside $tap_reference]
puts "Before: [llength $offset_misses_before] offset taps with pins outside their window"

set needed [expr {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin
                  || $electrical_before > 0 || [llength $clock_misses_before] > 0
                  || [llength $offset_misses_before] > 0}]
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
    # The clock edges first, since the repairs below time paths against them
    set clock_resized 0
    foreach name $offset_misses_before {
        incr clock_resized [llength [repair_offset_tap $name $tap_reference]]
    }
    if {[llength $clock_misses_before]} {
        incr clock_resized [repair_clock_pin_slew $clock_misses_before]
    }
    if {$electrical_before > 0} { repair_design_with_tests }
    if {[worst_of -max] < $eco_setup_margin} {
        repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
    }
    if {[worst_of -min] < $eco_hold_margin} {
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent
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
    lappend summary [format "ECO: %d cells new or resized (%d clock drivers for pin slew or offset), %d removed, %d nets routed again, %d router markers" \
        [llength $changed] $clock_resized $removed $rerouted $markers]

    extract
}

set setup_after [worst_of -max]
set hold_after  [worst_of -min]
set electrical_after [electrical_violations]
set clock_slews [clock_pin_slews]
set worst_clock_slew [tcl::mathfunc::max {*}[dict values $clock_slews]]
set clock_misses_after [clock_slew_misses]
lappend summary [format "After: setup %.1f ps, hold %.1f ps, %d electrical violations, %d clock pins over %.1f ps at %s (worst %.1f ps of %d pins)" \
    $setup_after $hold_after $electrical_after [llength $clock_misses_after] \
    [expr {$clock_pin_slew_limit - $clock_pin_slew_margin}] $clock_pin_slew_corner \
    $worst_clock_slew [dict size $clock_slews]]
set offsets_outside [report_offsets [offset_reference] ${eco_name}_offsets.rpt]
report_scene_slack $eco_name [join $summary \n]
report_stage $eco_name
# The layout without spares serves only as the area baseline of the spares,
# so its offsets are reported and do not stop it.
set area_baseline [expr {[info exists ::env(PNR_SPARES)] && $::env(PNR_SPARES) eq "0"}]
if {[llength $offsets_outside] && !$area_baseline} {
    stage_fail "[llength $offsets_outside] offset pins outside their window: [join [lrange $offsets_outside 0 4] {, }]"
}
if {[llength $offsets_outside]} {
    puts "Area baseline: [llength $offsets_outside] offset pins outside their window, kept"
}
save_stage $eco_name
