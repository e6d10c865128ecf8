# ============================================================================
# scan_swap.tcl    Scan flops in place of plain flops
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries 0
read_db $results_dir/floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_net [port_net $scan_enable_port]

# ----------------------------------------------------------------------------
# Flops to swap
# ----------------------------------------------------------------------------

set swaps {}
set muxed {}
foreach cell [all_registers -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        lappend swaps $inst $twin
    } elseif {[$inst findITerm QN] ne "NULL" && [$inst findITerm D] ne "NULL"} {
        lappend muxed $inst
    } else {
        stage_fail "flop [$inst getName] of [$master getName] has no scan twin and no QN"
    }
}
puts "Swapping [expr {[llength $swaps] / 2}] flops, adding [llength $muxed] scan muxes"

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The masters differ in their pins, so each flop is rebuilt under its own
# name with the same nets. SI is parked on the flop's own D net until the
# chains are stitched, so that it is timed like D and adds no wire.
foreach {inst twin} $swaps {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets D] eq "NULL"} { stage_fail "flop $name has no D net" }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    if {$region ne "NULL"} { $region addInst $scan }
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect [dict get $nets D]
}

# ----------------------------------------------------------------------------
# Scan muxes
# ----------------------------------------------------------------------------

# The asynchronous-reset flops of the reset synchronizers have no scan twin.
# Each gets an AND-OR mux ahead of D, with SI on A1, parked like the others.
if {[llength $muxed]} {
    set inverted_net [odb::dbNet_create $block ${scan_enable_port}_n]
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] ${scan_enable_port}_inverter]
    [$inverter findITerm A] connect $enable_net
    [$inverter findITerm Y] connect $inverted_net
}
foreach inst $muxed {
    set name [$inst getName]
    set data_pin [$inst findITerm D]
    set data_net [$data_pin getNet]
    set muxed_net [odb::dbNet_create $block ${name}_scan_d]
    set mux [odb::dbInst_create $block [$db findMaster $scan_mux_master] ${name}_scan_mux]
    if {[$inst getRegion] ne "NULL"} { [$inst getRegion] addInst $mux }
    [$mux findITerm A1] connect $data_net
    [$mux findITerm A2] connect $enable_net
    [$mux findITerm B1] connect $data_net
    [$mux findITerm B2] connect $inverted_net
    [$mux findITerm Y]  connect $muxed_net
    $data_pin disconnect
    $data_pin connect $muxed_net
}

# ----------------------------------------------------------------------------
# Test enable of inferred clock gates
# ----------------------------------------------------------------------------

# Gates that synthesis inferred tie SE low. In shift every flop must take the
# clock, so their SE joins the scan enable, as the instantiated gates' does.
# Tie cells left without a load go.
set gates_joined 0
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net ne "NULL" && [$net getName] eq [$enable_net getName]} continue
    if {$net ne "NULL"} { lappend tie_nets $net }
    $test_pin disconnect
    $test_pin connect $enable_net
    incr gates_joined
}
set ties_removed 0
foreach net [lsort -unique $tie_nets] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    foreach driver $drivers {
        if {![string match TIE* [[$driver getMaster] getName]]} {
            stage_fail "clock-gate test enable net [$net getName] is driven by [$driver getName]"
        }
        odb::dbInst_destroy $driver
        incr ties_removed
    }
    odb::dbNet_destroy $net
}
puts "Clock gates joined to $scan_enable_port: $gates_joined, tie cells removed: $ties_removed"

save_stage scan_swap
