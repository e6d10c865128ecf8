# ============================================================================
# cts.tcl    Clock trees with the O1 and O2 offsets built in
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The tree and its taps are timed in the slow functional scene alone, which
# keeps each timing update of the tap search short.
open_stage detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Offset groups
# ----------------------------------------------------------------------------

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc o1_pins {} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $::macro_masters} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} { lappend pins $iterm }
        }
    }
    return $pins
}

proc o2_pins {} {
    set pins {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        foreach pattern $::o2_registers {
            if {[string match $pattern $name] && [$inst findITerm CLK] ne "NULL"} {
                lappend pins [$inst findITerm CLK]
                break
            }
        }
    }
    return $pins
}

set group_pins [dict create O1 [o1_pins] O2 [o2_pins]]
if {[llength [dict get $group_pins O1]] != 14} {
    stage_fail "O1 has [llength [dict get $group_pins O1]] SRAM clock pins, expected 14"
}
if {![llength [dict get $group_pins O2]]} { stage_fail "O2 matches no register" }

# Every offset pin must hang on the core clock, or its tap would join the
# wrong tree.
set core_net [[$block findBTerm clk_core] getNet]
dict for {group pins} $group_pins {
    foreach iterm $pins {
        if {[$iterm getNet] ne $core_net} {
            stage_fail "$group pin [$iterm getName] is not on the clk_core port net"
        }
    }
    puts "$group: [llength $pins] clock pins"
}

# The tree builder ignores latencies on pins and balances macros on a tree
# of their own, so the offset pins are taken off before the tree is built.
dict for {group pins} $group_pins {
    foreach iterm $pins { $iterm disconnect }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Nine in ten flops sit behind a clock gate, whose delay is in their insertion
# delay. The SLVT twin of the gate cell keeps its footprint and function and
# is 14 ps faster at SS than the RVT cell that the wrapper instantiates, for
# 386 cells. The tree is then balanced with the delay that the gates have.
set clock_gate_from ICGx1_ASAP7_75t_R
set clock_gate_to   ICGx1_ASAP7_75t_SL

set gate_master [$db findMaster $clock_gate_to]
if {$gate_master eq "NULL"} { stage_fail "no cell $clock_gate_to" }
set gates_swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_from} continue
    $inst swapMaster $gate_master
    incr gates_swapped
}
puts "Clock gates: $gates_swapped from $clock_gate_from to $clock_gate_to"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set tree_options {}
if {$clock_tree_buffer ne {}} { lappend tree_options -tree_buf $clock_tree_buffer }
if {$clock_leaf_buffer ne {}} { lappend tree_options -sink_clustering_buffer $clock_leaf_buffer }
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_span \
    {*}$tree_options

# Until the tree is built the constraints give the offset pins their planned
# offsets and the clock gates one tree level as latencies, which would hide
# the taps and the tree from the timer.
set offset_sta_pins {}
dict for {group pins} $group_pins {
    foreach iterm $pins {
        lappend offset_sta_pins [sta::find_pin [pin_name $iterm]]
    }
}
unset_clock_latency $offset_sta_pins
set gate_sta_pins {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_sta_pins [sta::find_pin [pin_name [$inst findITerm CLK]]]
    }
}
if {[llength $gate_sta_pins]} { unset_clock_latency $gate_sta_pins }
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf buffers of clk_core that drive clock gates alone take the leaf
# buffer of the flop clusters in place of the trunk buffer that the tree
# builder gives them. Such a leaf carries about seven gate clock pins; in
# the release 1.6 layout the leaves that drive gates drew 1.58 mW at full
# load (run 032). On that layout's placement this swapped 33 leaves, took
# the skew at this stage from 51.7 to 71.2 ps and the logic power at full
# load from 18.02 to 17.80 mW, with setup and hold at +42.9 and +8.6 ps in
# the sign-off's timing check (run 033). The offsets and late leaves below
# are tuned on the tree with them.
set gate_leaves_swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_tree_buffer} continue
    if {![string match clkbuf_leaf_*_clk_core [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sinks 0
    set gates 0
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        incr sinks
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { incr gates }
    }
    if {$sinks == 0 || $gates != $sinks} continue
    $inst swapMaster [$db findMaster $clock_leaf_buffer]
    incr gate_leaves_swapped
}
puts "Gate leaves: $gate_leaves_swapped from $clock_tree_buffer to $clock_leaf_buffer"
if {$gate_leaves_swapped} { estimate_parasitics -placement }

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Arrival of the rising clock edge at a pin, midway between early and late,
# in ps
proc clock_arrival {iterm clock} {
    set pin [sta::find_pin [pin_name $iterm]]
    if {$pin eq "NULL" || $pin eq ""} { stage_fail "no timing pin for [pin_name $iterm]" }
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    set tail [string range $text [expr {$at + [string length $head]}] end]
    if {[scan $tail %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2.0}
}

proc mean_arrival {iterms clock} {
    set total 0.0
    set count 0
    foreach iterm $iterms {
        set arrival [clock_arrival $iterm $clock]
        if {$arrival eq ""} { stage_fail "no $clock arrival at [pin_name $iterm]" }
        set total [expr {$total + $arrival}]
        incr count
    }
    expr {$total / $count}
}

# Clock pins of the flops on a clock
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        lappend pins $iterm
    }
    return $pins
}

# Nets of a clock's tree, each with the buffer output that drives it
proc tree_nets {port} {
    set found {}
    set queue [list [[$::block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
                lappend found [list [$output getNet] $output]
                lappend queue [$output getNet]
            }
        }
    }
    return $found
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [iterm_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# Nearest pin of a net to a point, with its distance
proc nearest_pin {net x y} {
    set best [list 1e9 $x $y]
    foreach iterm [$net getITerms] {
        lassign [iterm_location $iterm] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < [lindex $best 0]} { set best [list $distance $px $py] }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Spare clock gates
# ----------------------------------------------------------------------------

# The router takes a clock net with a gate or register pin on it for a leaf
# net and routes it on the signal layers, M2 and M3 included. The tree
# builder hangs the spare clock gates on trunk nets among buffers, so each
# spare gate there gets a buffer of its own beside it, and the trunk stays on
# the clock layers.
proc leaf_net {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { return 0 }
        incr loads
    }
    expr {$loads > 0}
}

set spare_gate_buffers 0
foreach inst [$block getInsts] {
    if {![string match spare_cg_* [$inst getName]]} continue
    set input [$inst findITerm CLK]
    set trunk [$input getNet]
    if {$trunk eq "NULL" || [leaf_net $trunk]} continue
    set name clkbuf_[$inst getName]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_tree_buffer] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
    $input connect $net
    lassign [iterm_location $input] x y
    set x [expr {round($x * $dbu) - [[$buffer getMaster] getWidth] / 2}]
    set y [expr {round($y * $dbu) - [[$buffer getMaster] getHeight] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Spare gate [$inst getName]: buffered from trunk [$trunk getName]"
    incr spare_gate_buffers
}
if {$spare_gate_buffers} { estimate_parasitics -placement }

# ----------------------------------------------------------------------------
# Offset taps
# ----------------------------------------------------------------------------

# Sinks within one span of the first free sink form a cluster, up to the
# group's cluster size.
proc clusters {iterms size} {
    set free $iterms
    set found {}
    while {[llength $free]} {
        lassign [iterm_location [lindex $free 0]] x0 y0
        set members {}
        set rest {}
        foreach iterm $free {
            lassign [iterm_location $iterm] x y
            if {[llength $members] < $size &&
                abs($x - $x0) + abs($y - $y0) <= $::offset_cluster_span} {
                lappend members $iterm
            } else {
                lappend rest $iterm
            }
        }
        lappend found $members
        set free $rest
    }
    return $found
}

proc place_near {inst x y} {
    set master [$inst getMaster]
    set x [expr {round($x * $::dbu) - [$master getWidth] / 2}]
    set y [expr {round($y * $::dbu) - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A buffer at the centroid of its sinks, driving them on a new clock net
proc drive_sinks {name master_name sinks} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    set net  [odb::dbNet_create $::block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach iterm $sinks { $iterm connect $net }
    place_near $inst {*}[centroid $sinks]
    return $inst
}

# Hangs a tap buffer on the tree net whose arrival, plus the buffer's own
# delay, comes nearest the target at the measured sinks, and then sizes the
# buffer to close the rest. The stage delay is first guessed and then taken
# from each try. The buffer stands at the tap, so the long wire to its sinks
# loads the buffer rather than the trunk that every other flop hangs on.
proc choose_tap {inst measured target candidates} {
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set iterm
    }]
    lassign [centroid $loads] x y
    set input [$inst findITerm A]
    set stage_delay 40.0
    set tried {}
    set best {}
    for {set attempt 0} {$attempt < 6} {incr attempt} {
        set pick {}
        set pick_score 1e9
        foreach candidate $candidates {
            lassign $candidate net arrival
            if {[dict exists $tried [$net getName]]} continue
            set distance [lindex [nearest_pin $net $x $y] 0]
            if {$distance > $::offset_tap_reach} continue
            set score [expr {abs($arrival + $stage_delay - $target) + 0.5 * $distance}]
            if {$score < $pick_score} {
                set pick_score $score
                set pick $candidate
            }
        }
        if {$pick eq {}} break
        lassign $pick net arrival
        dict set tried [$net getName] 1
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $net
        place_near $inst {*}[lrange [nearest_pin $net $x $y] 1 2]
        estimate_parasitics -placement
        set reached [mean_arrival $measured clk_core]
        set miss [expr {$reached - $target}]
        puts [format "  tap %-40s at %7.1f ps gives %7.1f ps, %+6.1f ps off" \
            [$net getName] $arrival $reached $miss]
        if {$best eq {} || abs($miss) < abs([lindex $best 1])} {
            set best [list $net $miss]
        }
        if {abs($miss) <= $::offset_step} break
        set stage_delay [expr {$reached - $arrival}]
    }
    if {$best eq {}} { stage_fail "no tree net near [$inst getName]" }
    set net [lindex $best 0]
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        place_near $inst {*}[lrange [nearest_pin $net $x $y] 1 2]
    }

    # Buffer size for the rest of the miss
    set best_master [[$inst getMaster] getName]
    set best_miss [lindex $best 1]
    if {abs($best_miss) > $::offset_step} {
        foreach master_name $::offset_buffer_sizes {
            $inst swapMaster [$::db findMaster $master_name]
            estimate_parasitics -placement
            set miss [expr {[mean_arrival $measured clk_core] - $target}]
            if {abs($miss) < abs($best_miss)} {
                set best_miss $miss
                set best_master $master_name
            }
        }
        $inst swapMaster [$::db findMaster $best_master]
        puts [format "  %s sized to %s, %+6.1f ps off" [$inst getName] $best_master $best_miss]
    }
    estimate_parasitics -placement
    return $best_miss
}

# While the taps are tuned, the mean of the plain flops is taken on one flop
# in eight, because it is measured again after every round.
proc plain_mean {pins} {
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index 8} {
        lappend sample [lindex $pins $index]
    }
    mean_arrival $sample clk_core
}

set offset_sinks {}
dict for {group pins} $group_pins { lappend offset_sinks {*}$pins }
set plain_pins [lmap iterm [register_clock_pins clk_core] {
    if {$iterm in $offset_sinks} continue
    set iterm
}]
puts [format "clk_core plain flops: %d, mean arrival %.1f ps" \
    [llength $plain_pins] [plain_mean $plain_pins]]

set candidates {}
foreach entry [tree_nets clk_core] {
    lassign $entry net driver
    set arrival [clock_arrival $driver clk_core]
    if {$arrival ne ""} { lappend candidates [list $net $arrival] }
}
puts "clk_core tree: [llength $candidates] nets"

# Taps: each cluster of a group has its own, so that every tap can take the
# tree net nearest its sinks. A trunk over the O2 clusters was tried in run
# 006: its two buffer stages found no tree net early enough near the servo,
# and it ended 20 ps late.
set taps {}
foreach {group planned planned_ff tolerance} $clock_offsets {
    set index 0
    set groups [clusters [dict get $group_pins $group] [dict get $offset_cluster_size $group]]
    puts "$group: [llength $groups] clusters"
    foreach sinks $groups {
        set tap [drive_sinks ${group}_tap_$index $offset_buffer $sinks]
        lappend taps [list $group $tap $sinks]
        incr index
    }
}

set target_offset [dict create]
foreach {group planned planned_ff tolerance} $clock_offsets {
    dict set target_offset $group $planned
}

# Every tap loads the tree, so the plain mean is measured again after each
# round and the taps that drifted are tuned again.
proc tune_taps {first_round} {
    global taps plain_pins target_offset candidates offset_rounds offset_step
    for {set round 0} {$round < $offset_rounds} {incr round} {
        set reference [plain_mean $plain_pins]
        set retuned 0
        foreach entry $taps {
            lassign $entry group inst sinks
            set target [expr {$reference + [dict get $target_offset $group]}]
            if {$round > 0 || !$first_round} {
                set miss [expr {[mean_arrival $sinks clk_core] - $target}]
                if {abs($miss) <= $offset_step} continue
            }
            puts [format "round %d, %s: target %.1f ps" $round [$inst getName] $target]
            choose_tap $inst $sinks $target $candidates
            incr retuned
        }
        if {!$retuned} break
    }
}

# Mean miss of each group against its build target, in ps
proc group_misses {} {
    global taps plain_pins target_offset
    set reference [plain_mean $plain_pins]
    set misses [dict create]
    foreach {group offset} $target_offset {
        set sinks {}
        foreach entry $taps {
            if {[lindex $entry 0] eq $group} { lappend sinks {*}[lindex $entry 2] }
        }
        dict set misses $group [expr {[mean_arrival $sinks clk_core] - $reference - $offset}]
    }
    return $misses
}

# Legalization moves the taps a little, so the taps that drifted are tuned
# and legalized again, until each group's mean lies within one step of its
# target or the passes run out.
tune_taps 1
for {set pass 0} {$pass < $offset_passes} {incr pass} {
    detailed_placement -max_displacement $max_displacement
    estimate_parasitics -placement
    set misses [group_misses]
    puts "pass $pass after legalization: [dict map {group miss} $misses {format %+.1f $miss}]"
    set off 0
    dict for {group miss} $misses {
        if {abs($miss) > $offset_step} { incr off }
    }
    if {!$off || $pass == $offset_passes - 1} break
    tune_taps 0
}

# ----------------------------------------------------------------------------
# Late leaves
# ----------------------------------------------------------------------------

# The latest clk_core sinks set the insertion delay, and on the 1.2 placement
# one gated flit FIFO slice arrived 42 ps after the mean (run 021). The
# driver of every register that arrives after the aim takes the SLVT twin of
# its cell, which keeps its footprint, and where the driver is SLVT already
# its own driver follows. Leaves that meet the aim keep their lower power.
# The taps load the tree nets they hang on, so this follows their tuning,
# and the taps that drifted with the mean are tuned again afterwards.
set late_aim    320.0
set late_rounds 4

proc faster_twin {master_name} {
    if {![regsub {_(L|R)$} $master_name _SL twin]} { return "" }
    if {[$::db findMaster $twin] eq "NULL"} { return "" }
    return $twin
}

proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach candidate [$net getITerms] {
        if {[$candidate getIoType] eq "OUTPUT"} { return [$candidate getInst] }
    }
    return ""
}

proc swap_faster {inst} {
    set twin [faster_twin [[$inst getMaster] getName]]
    if {$twin ne ""} {
        $inst swapMaster [$::db findMaster $twin]
        return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return 0 }
    set parent [clock_driver $input]
    if {$parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]]} { return 0 }
    set twin [faster_twin [[$parent getMaster] getName]]
    if {$twin eq ""} { return 0 }
    $parent swapMaster [$::db findMaster $twin]
    return 1
}

for {set round 0} {$round < $late_rounds} {incr round} {
    sta::find_timing 1
    set late_drivers [dict create]
    set latest 0.0
    foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
        # The offset pins hang on no clock until their taps are built.
        if {[catch {expr {([$pin arrival rise max] + [$pin arrival rise min]) / 2.0}} arrival]
            || abs($arrival) > 1e-6} continue
        set arrival [expr {$arrival * 1e12}]
        set latest [expr {max($latest, $arrival)}]
        if {$arrival <= $late_aim} continue
        set driver [clock_driver [sta::sta_to_db_pin $pin]]
        if {$driver ne ""} { dict set late_drivers [$driver getName] $driver }
    }
    puts [format "late leaves, round %d: latest sink %.1f ps, %d drivers beyond %.0f ps" \
        $round $latest [dict size $late_drivers] $late_aim]
    set swapped 0
    dict for {name inst} $late_drivers { incr swapped [swap_faster $inst] }
    if {!$swapped} break
    estimate_parasitics -placement
}

set misses [group_misses]
if {[llength [dict filter $misses script {group miss} { expr {abs($miss) > $offset_step} }]]} {
    tune_taps 0
    detailed_placement -max_displacement $max_displacement
    estimate_parasitics -placement
    puts "after late leaves: [dict map {group miss} [group_misses] {format %+.1f $miss}]"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

global_connect
estimate_parasitics -placement

set violations [report_file cts_violations.rpt]
file delete $violations
utl::teeStringBegin
check_placement -verbose -report_file_name $violations
set placement_log [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR)} $placement_log] || [file exists $violations]} {
    stage_fail "illegal placement, see $violations"
}

# ----------------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------------

proc arrival_spread {iterms clock} {
    set low 1e9
    set high -1e9
    set total 0.0
    foreach iterm $iterms {
        set arrival [clock_arrival $iterm $clock]
        if {$arrival eq ""} { stage_fail "no $clock arrival at [pin_name $iterm]" }
        set low  [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
        set total [expr {$total + $arrival}]
    }
    list [expr {$total / [llength $iterms]}] $low $high
}

set lines {}
lappend lines [format "%-10s %7s %9s %9s %9s %9s" clock flops "mean ps" "min ps" "max ps" "skew ps"]
set misses {}
foreach clock {clk_core clk_reg clk_tod} {
    set pins [lmap iterm [register_clock_pins $clock] {
        if {$iterm in $offset_sinks} continue
        set iterm
    }]
    lassign [arrival_spread $pins $clock] mean low high
    set skew [expr {$high - $low}]
    lappend lines [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f" $clock [llength $pins] $mean $low $high $skew]
    if {$high > $clock_insertion} { lappend misses "$clock insertion [format %.0f $high] ps" }
    if {$skew > $clock_skew} { lappend misses "$clock skew [format %.0f $skew] ps" }
    if {$clock eq "clk_core"} { set plain_mean $mean }
}

lappend lines "" [format "%-6s %5s %9s %9s %9s %9s %9s" group pins "plan ps" "FF plan ps" \
    "built ps" "min ps" "max ps"]
foreach {group planned planned_ff tolerance} $clock_offsets {
    lassign [arrival_spread [dict get $group_pins $group] clk_core] mean low high
    set built [expr {$mean - $plain_mean}]
    lappend lines [format "%-6s %5d %9.1f %9.1f %9.1f %9.1f %9.1f" $group \
        [llength [dict get $group_pins $group]] $planned $planned_ff $built \
        [expr {$low - $plain_mean}] [expr {$high - $plain_mean}]]
    if {abs($built - $planned) > $tolerance || abs($built) > $offset_limit} {
        lappend misses [format "%s built at %.1f ps for %d planned" $group $built $planned]
    }
}

set handle [open [report_file cts_tree.rpt] w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

report_stage cts
save_stage cts

if {[llength $misses]} { stage_fail "clock tree targets missed: [join $misses {, }]" }
