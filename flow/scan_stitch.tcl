# ============================================================================
# scan_stitch.tcl    Scan chains by location within each clock domain
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries 0
read_db $results_dir/spares.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Input pin through which a buffer, inverter or clock gate passes a signal
proc passing_input {inst} {
    foreach pin {CLK A} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return "NULL"
}

# Clock port that reaches a clock pin through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input [passing_input [$driver getInst]]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Clock gate that a clock pin sits behind, or empty
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        set input [passing_input $inst]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Scan cells
# ----------------------------------------------------------------------------

# Repair may resize a scan mux, so a mux is known by its name and its
# function (the master's name up to the drive strength), not by its size.
proc same_function {master reference} {
    expr {[lindex [split $master x] 0] eq [lindex [split $reference x] 0]}
}

# Each entry: flop, pin that takes scan data, net of its functional data,
# clock port, falling edge, behind a scan mux
set cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        set flop $inst
        set scan_pin [$inst findITerm SI]
        set data_net [[$inst findITerm D] getNet]
    } elseif {[same_function $master $scan_mux_master]
              && [string match *_scan_mux [$inst getName]]} {
        set flop [$block findInst [string range [$inst getName] 0 end-9]]
        set scan_pin [$inst findITerm A1]
        set data_net [[$inst findITerm B1] getNet]
    } else {
        continue
    }
    dict set cells [$flop getName] [dict create \
        flop     $flop \
        scan_pin $scan_pin \
        data_net $data_net \
        clock    [clock_port [$flop findITerm CLK]] \
        gate     [clock_gate_of [$flop findITerm CLK]] \
        falling  [string match SDFL* [[$flop getMaster] getName]] \
        muxed    [expr {$flop ne $inst}]]
}

# A first stage has a flop of another clock within a few gates before its D,
# the synchronous reset gate of a synchronizer among them. The flops behind a
# scan mux belong to the reset synchronizers.
proc synchronizer_stage {name} {
    global cells
    set cell [dict get $cells $name]
    if {[dict get $cell muxed]} { return 1 }
    set nets [list [dict get $cell data_net]]
    set seen {}
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set source [$inst getName]
            if {[dict exists $seen $source]} continue
            dict set seen $source 1
            if {[dict exists $cells $source]} {
                if {[dict get $cells $source clock] ne [dict get $cell clock]} { return 1 }
                continue
            }
            if {[[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend next [$iterm getNet] }
            }
        }
        set nets $next
    }
    return 0
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

proc location {cell} {
    set box [[dict get $cell flop] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The O2 registers are clocked early on purpose, and a chain that starts or
# ends on one makes it a port register 56 ps from the mean arrival, beyond
# the sign-off's 50 ps (run 022, chains 4 and 7).
proc offset_register {name} {
    foreach pattern $::o2_registers {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# A chain may not end on a synchronizer stage, on a flop that already drives
# a port or on an offset register, so the last usable cell is moved to the
# end. Nor may it start on an offset register.
proc fix_chain_end {order} {
    global cells
    set first [lsearch -exact -not [lmap name $order { offset_register $name }] 1]
    if {$first < 0} { stage_fail "every cell of the chain of [lindex $order 0] is an offset register" }
    set order [concat [list [lindex $order $first]] [lreplace $order $first $first]]
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set name [lindex $order $index]
        set cell [dict get $cells $name]
        set out_net [[[dict get $cell flop] findITerm QN] getNet]
        set drives_port [expr {$out_net ne "NULL" && [llength [$out_net getBTerms]]}]
        if {!$drives_port && ![synchronizer_stage $name] && ![offset_register $name]} {
            return [concat [lreplace $order $index $index] [list $name]]
        }
    }
    stage_fail "no cell can end the chain of [lindex $order 0]"
}

set row [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set chains {}
set counted 0
foreach {clock range} $scan_domains {
    lassign $range first_chain last_chain
    set members [dict keys [dict filter $cells script {name cell} {
        expr {[dict get $cell clock] eq $clock}
    }]]
    set chain_count [expr {$last_chain - $first_chain + 1}]
    set total [llength $members]
    set size [expr {($total + $chain_count - 1) / $chain_count}]
    if {$size > $scan_chain_limit} {
        stage_fail "$clock needs chains of $size flops, over the limit of $scan_chain_limit"
    }
    if {$total < $chain_count} {
        stage_fail "$clock has $total scan flops for $chain_count chains"
    }

    # Vertical strips of equal count from west to east, each walked from the
    # top row down, alternating direction from row to row. The flops behind
    # one clock gate follow each other, with the group walked at its centre,
    # because the gated branches of the tree arrive up to 40 ps apart and
    # every shift path between two of them needs hold repair (run 010).
    set by_x [lsort -integer -index 1 [lmap name $members {
        list $name [lindex [location [dict get $cells $name]] 0]
    }]]
    for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
        set index [expr {$chain - $first_chain}]
        set start [expr {$index * $total / $chain_count}]
        set end   [expr {($index + 1) * $total / $chain_count - 1}]
        set strip [lmap entry [lrange $by_x $start $end] { lindex $entry 0 }]
        set centres [dict create]
        foreach name $strip {
            set group [dict get $cells $name gate]
            if {$group eq ""} { set group $name }
            lassign [location [dict get $cells $name]] x y
            dict lappend centres $group [list $x $y]
        }
        set group_keys [dict create]
        set group_index 0
        dict for {group points} $centres {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
            set line [expr {$y / $row}]
            dict set group_keys $group [list [expr {-$line}] [expr {$line % 2 ? -$x : $x}] [incr group_index]]
        }
        set keyed [lmap name $strip {
            set group [dict get $cells $name gate]
            if {$group eq ""} { set group $name }
            lassign [location [dict get $cells $name]] x y
            set line [expr {$y / $row}]
            set along [expr {$line % 2 ? -$x : $x}]
            list $name [expr {![dict get $cells $name falling]}] {*}[dict get $group_keys $group] \
                [expr {-$line}] $along
        }]
        set keyed [lsort -integer -index 6 $keyed]
        set keyed [lsort -integer -index 5 $keyed]
        set keyed [lsort -integer -index 4 $keyed]
        set keyed [lsort -integer -index 3 $keyed]
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 $keyed]
        dict set chains $chain [list $clock [fix_chain_end [lmap entry $keyed { lindex $entry 0 }]]]
    }
    incr counted $total
}
if {$counted != [dict size $cells]} {
    set strays [dict keys [dict filter $cells script {name cell} {
        expr {[dict get $cell clock] ni [dict keys $scan_domains]}
    }]]
    stage_fail "[llength $strays] scan flops outside the scan clocks, such as [lrange $strays 0 2]"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$flop getName]_scan_q]
        $pin connect $net
    }
    return $net
}

# The scan outputs come tied low from the netlist. The tie cell goes once
# nothing else reads its net.
proc drive_scan_out {name net} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL" || [llength [$old getBTerms]]} return
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $old
}

set listing {}
dict for {chain entry} $chains {
    lassign $entry clock order
    set previous [port_net "$scan_in_port\[$chain\]"]
    foreach name $order {
        set pin [dict get $cells $name scan_pin]
        $pin disconnect
        $pin connect $previous
        set previous [output_net [dict get $cells $name flop]]
    }
    drive_scan_out "$scan_out_port\[$chain\]" $previous
    lappend listing "chain $chain $clock [llength $order]" {*}$order
    puts [format "Chain %2d  %-8s %5d flops" $chain $clock [llength $order]]
}

# Every link runs from QN to SI, so each flop inverts the shifted data.
set handle [open $results_dir/scan_chains.txt w]
puts $handle [join $listing \n]
close $handle

save_stage scan_stitch
