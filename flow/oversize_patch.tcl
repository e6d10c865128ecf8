# ============================================================================
# oversize_patch.tcl    Functional ECO cones into the routed database
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

set start_db [input_file ECO_START_DB build/pnr/eco_check.odb]
set cones    [input_file ECO_CONES $results_dir/cones.tcl]
set chains   [input_file ECO_START_CHAINS build/pnr/scan_chains.txt]
source $cones

read_scene_libraries
read_db $start_db
read_scene_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------------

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

# The later repair rounds keep these cells as they are
set handle [open [report_file oversize_start_cells.txt] w]
puts $handle [join [dict keys $before] \n]
close $handle

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { stage_fail "no instance $name" }
    return $inst
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { stage_fail "no pin $pin on [$inst getName]" }
    return $iterm
}

# Net of a reference from the cone file: a database net by name, or a net of
# the ECO, made on first use
proc net_of {kind name} {
    set net [$::block findNet $name]
    if {$kind eq "database"} {
        if {$net eq "NULL"} { stage_fail "no database net $name" }
        return $net
    }
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

proc is_register {inst} {
    regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# Clock gate or port at the head of a clock pin's branch
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Every clk_core flop by the clock gate or port that it hangs on, so that a
# new or moved flop takes the leaf net of its nearest sibling and keeps the
# skew of that branch.
set sinks [dict create]
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    dict lappend sinks [clock_source $clock] $inst
}

set new_registers {}
set moved_registers {}
foreach entry $eco_renamed {
    lassign $entry old_name new_name master source
    set inst [instance $old_name]
    $inst rename $new_name
    lappend moved_registers [list $inst $source]
}
foreach entry $eco_registers {
    lassign $entry name master source
    set twin [scan_twin $master]
    if {$twin eq ""} { stage_fail "register $name of $master has no scan twin" }
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    lappend new_registers $inst
    lappend moved_registers [list $inst $source]
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

set new_cells {}
foreach {name master} $eco_cells {
    set found [$db findMaster $master]
    if {$found eq "NULL"} { stage_fail "no master $master" }
    lappend new_cells [odb::dbInst_create $block $found $name]
}
foreach connection $eco_connections {
    lassign $connection inst_name pin kind net_name
    set iterm [pin_of [instance $inst_name] $pin]
    $iterm disconnect
    $iterm connect [net_of $kind $net_name]
}

# Roots take their new cones. The nets that they leave are where the sweep
# starts.
set released {}
foreach root $eco_roots {
    lassign $root kind name pin net_kind net_name
    if {$kind ni {register gate macro}} { stage_fail "root $kind $name is not supported" }
    set iterm [pin_of [instance $name] $pin]
    set old [$iterm getNet]
    set new [net_of $net_kind $net_name]
    if {$old eq $new} continue
    if {$old ne "NULL"} { lappend released $old }
    $iterm disconnect
    $iterm connect $new
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# A logic cell none of whose outputs is read is removed, and the nets that
# fed it are looked at next. Registers, clock gates and macros stay.
proc unread {net} {
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 0 }
    }
    return 1
}

set swept {}
set nets $released
while {[llength $nets]} {
    set next {}
    foreach net [lsort -unique $nets] {
        if {[catch {$net getName}]} continue
        if {![unread $net]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[is_register $inst] || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} continue
        set dead 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unread [$iterm getNet]]} {
                set dead 0
            }
        }
        if {!$dead} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
        }
        lappend swept [$inst getName]
        odb::dbInst_destroy $inst
    }
    set nets $next
}

# Nets left without any pin go too
set removed_nets 0
foreach inst_name $swept {
    foreach net_name [lindex [dict get $before $inst_name] 2] {
        if {$net_name eq ""} continue
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
            incr removed_nets
        }
    }
}

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------

# Each new cell starts at the centre of the placed cells that it connects
# to. Cells that connect only to other new cells follow in later rounds.
set unplaced [concat $new_cells $new_registers]
for {set round 0} {$round < 16 && [llength $unplaced]} {incr round} {
    set waiting {}
    foreach inst $unplaced {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
                if {[[$neighbour getMaster] isBlock]} continue
                lappend points [centre $neighbour]
            }
        }
        if {![llength $points]} {
            lappend waiting $inst
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} {
    stage_fail "[llength $unplaced] new cells have no placed neighbour, such as [[lindex $unplaced 0] getName]"
}

# ----------------------------------------------------------------------------
# Clocks of new and moved registers
# ----------------------------------------------------------------------------

proc nearest {inst candidates} {
    lassign [centre $inst] x y
    set best ""
    set best_distance Inf
    foreach candidate $candidates {
        if {$candidate eq $inst} continue
        lassign [centre $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

# A new flop then moves next to that sibling, since a leaf net stretched to
# the flop's data cone broke the clock-pin slew bound (73.7 ps at TT on the
# first trial) while its data paths had slack to spare.
foreach entry $moved_registers {
    lassign $entry inst source
    if {![dict exists $sinks $source]} { stage_fail "no register hangs on $source" }
    set sibling [nearest $inst [dict get $sinks $source]]
    set clock [pin_of $inst CLK]
    $clock disconnect
    $clock connect [[pin_of $sibling CLK] getNet]
    if {$inst in $new_registers} {
        $inst setLocation {*}[$sibling getLocation]
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each new flop goes into the chain just ahead of the nearest clk_core scan
# flop, and takes that flop's scan enable net. The chain listing is
# rewritten with the new lengths.
set handle [open $chains]
set listing [split [string trimright [read $handle] \n] \n]
close $handle
foreach entry $eco_renamed {
    lassign $entry old_name new_name
    set index [lsearch -exact $listing $old_name]
    if {$index < 0} { stage_fail "renamed register $old_name is in no chain" }
    lset listing $index $new_name
}

set chain_flops {}
foreach line $listing {
    if {[string match "chain *" $line]} {
        set clock [lindex $line 2]
        continue
    }
    if {$clock eq "clk_core"} { lappend chain_flops [instance $line] }
}

set inserted 0
foreach inst $new_registers {
    set successor [nearest $inst $chain_flops]
    set scan_in [pin_of $successor SI]
    set previous [$scan_in getNet]
    [pin_of $inst SE] connect [[pin_of $successor SE] getNet]
    [pin_of $inst SI] connect $previous
    set scan_net [[pin_of $inst QN] getNet]
    if {$scan_net eq "NULL"} {
        set scan_net [odb::dbNet_create $block [$inst getName]_scan_q]
        [pin_of $inst QN] connect $scan_net
    }
    $scan_in disconnect
    $scan_in connect $scan_net
    set index [lsearch -exact $listing [$successor getName]]
    set listing [linsert $listing $index [$inst getName]]
    incr inserted
}

# Chain headers with their new lengths
set counted {}
set header -1
set count 0
foreach line $listing {
    if {[string match "chain *" $line]} {
        if {$header >= 0} { lset listing $header [lreplace [lindex $listing $header] 3 3 $count] }
        set header [llength $counted]
        set count 0
    } else {
        incr count
    }
    lappend counted $line
}
lset listing $header [lreplace [lindex $listing $header] 3 3 $count]
set handle [open $results_dir/scan_chains.txt w]
puts $handle [join $listing \n]
close $handle

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# Every start cell is locked, so only the ECO's cells move.
set movable [dict create]
foreach inst [concat $new_cells $new_registers] { dict set movable $inst 1 }
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
check_legal oversize_patch

# ----------------------------------------------------------------------------
# Routes of the changed nets
# ----------------------------------------------------------------------------

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if {[dict exists $before $name]} {
        set old [dict get $before $name]
        if {[lindex $old 2] eq [lindex $state 2] && [lindex $old 1] eq [lindex $state 1]} continue
        foreach net_name [lindex $old 2] { dict set touched $net_name 1 }
    }
    foreach net_name [lindex $state 2] { dict set touched $net_name 1 }
}
foreach name $swept {
    foreach net_name [lindex [dict get $before $name] 2] { dict set touched $net_name 1 }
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
global_route -end_incremental -congestion_report_file [report_file oversize_congestion.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set summary [list \
    "ECO cells: [llength $new_cells] logic cells and [llength $new_registers] registers added, [llength $eco_renamed] registers renamed" \
    "Swept: [llength $swept] cells and $removed_nets nets" \
    "Scan: $inserted flops inserted into clk_core chains" \
    "Nets routed again: $rerouted"]
set handle [open [report_file oversize_patch_cells.txt] w]
puts $handle "added [join [lmap inst [concat $new_cells $new_registers] { $inst getName }] " "]"
puts $handle "removed [join $swept " "]"
puts $handle "renamed [join [concat {*}[lmap entry $eco_renamed { lrange $entry 0 1 }]] " "]"
close $handle
report_scene_slack oversize_patch [join $summary \n]
report_stage oversize_patch
save_stage oversize_patch
