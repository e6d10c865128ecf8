# ============================================================================
# spares.tcl    Spare groups and spare clock gates on the placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage global_place

# The baseline layout without spares passes the placement on unchanged.
if {[info exists ::env(PNR_SPARES)] && $::env(PNR_SPARES) eq "0"} {
    set handle [open [report_file spares.rpt] w]
    puts $handle "Spare groups 0, spare gates 0: a layout without spares"
    close $handle
    puts "Spare groups 0, spare gates 0: a layout without spares"
    save_stage spares
    exit 0
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc width_of {master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { stage_fail "no cell $master_name" }
    um [$master getWidth]
}
proc json_box {box} { return "\[[join [lmap value $box { format %.4f $value }] ,]\]" }

# ----------------------------------------------------------------------------
# Group footprint
# ----------------------------------------------------------------------------

# Two rows: the flops and tie cells in the lower, the gates in the upper
set lower_kinds {flop tielo tiehi}
set lower_cells {}
set upper_cells {}
foreach {kind master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
        set name [expr {$kind in {tiehi tielo} ? $kind : "$kind$index"}]
        if {$kind in $lower_kinds} {
            lappend lower_cells [list $name $kind $master]
        } else {
            lappend upper_cells [list $name $kind $master]
        }
    }
}
set lower_width [tcl::mathop::+ {*}[lmap cell $lower_cells { width_of [lindex $cell 2] }]]
set upper_width [tcl::mathop::+ {*}[lmap cell $upper_cells { width_of [lindex $cell 2] }]]
set gate_width  [width_of $spare_gate_master]

# ----------------------------------------------------------------------------
# Geometry by query
# ----------------------------------------------------------------------------

set core [box_um [$block getCoreArea]]

set rows {}
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    lappend rows [format {[%.4f,%.4f,%.4f,"%s"]} $y0 $x0 $x1 [$row getOrient]]
}

# Macros with their halo, and every fixed cell (the taps)
set blocked {}
set egress_boxes {}
set egress_pin_x {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$master isBlock]} {
        lappend blocked [json_box [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
            [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]]
        if {[$master getName] eq $egress_list_master} {
            lappend egress_boxes [list $x0 $y0 $x1 $y1]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
                lassign [$iterm getAvgXY] ok x y
                if {$ok} { lappend egress_pin_x [um $x] }
            }
        }
    } elseif {[$inst isFixed]} {
        lappend blocked [json_box [list $x0 $y0 $x1 $y1]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    lappend blocked [json_box [box_um [$blockage getBBox]]]
}

# The pin side of the egress stack: the edge that its pins average nearest
if {![llength $egress_boxes] || ![llength $egress_pin_x]} { stage_fail "no pins on $egress_list_master" }
set stack_x0 [tcl::mathfunc::min {*}[lmap box $egress_boxes { lindex $box 0 }]]
set stack_y0 [tcl::mathfunc::min {*}[lmap box $egress_boxes { lindex $box 1 }]]
set stack_x1 [tcl::mathfunc::max {*}[lmap box $egress_boxes { lindex $box 2 }]]
set stack_y1 [tcl::mathfunc::max {*}[lmap box $egress_boxes { lindex $box 3 }]]
set pin_mean [expr {[tcl::mathop::+ {*}$egress_pin_x] / [llength $egress_pin_x]}]
if {$pin_mean > ($stack_x0 + $stack_x1) / 2} {
    set pin_side [list $stack_x1 $stack_y0 [expr {$stack_x1 + $spare_pin_side_depth}] $stack_y1]
    puts "Egress stack pins face east"
} else {
    set pin_side [list [expr {$stack_x0 - $spare_pin_side_depth}] $stack_y0 $stack_x0 $stack_y1]
    puts "Egress stack pins face west"
}
set excluded [list [format {{"box":%s,"why":"egress pin side"}} [json_box $pin_side]]]

# Gcells that the routes without spares crowd
set congestion_file [report_file spare_congestion.txt]
if {![file readable $congestion_file]} { stage_fail "cannot read $congestion_file" }
set handle [open $congestion_file]
set crowded 0
set gcells 0
while {[gets $handle line] >= 0} {
    if {[string match #* $line]} continue
    if {[scan $line "%f %f %f %f %f" x0 y0 x1 y1 share] != 5} { stage_fail "unread line in $congestion_file: $line" }
    incr gcells
    if {$share > $spare_congestion_limit} {
        lappend excluded [format {{"box":%s,"why":"congestion"}} [json_box [list $x0 $y0 $x1 $y1]]]
        incr crowded
    }
}
close $handle
if {$gcells == 0} { stage_fail "$congestion_file holds no gcell" }
puts "Gcells kept free of spares: $crowded of $gcells"

# West strip
set strip_region [$block findRegion west_strip]
if {$strip_region eq "NULL"} { stage_fail "no region west_strip" }
set strip_box [box_um [lindex [$strip_region getBoundaries] 0]]

# Flops by clock region, and the flops of the control units
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
set flops {}
set control {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    if {[string match ICG* [$master getName]]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set region [expr {[$inst getRegion] eq "NULL" ? "core" : "strip"}]
    lappend flops [format {[%.3f,%.3f,"%s"]} $x $y $region]
    set name [$inst getName]
    if {[matches_any $name $spare_control_flops] && ![matches_any $name $spare_datapath_flops]} {
        lappend control [format {[%.3f,%.3f]} $x $y]
    }
}
puts "Flops [llength $flops], of the control units [llength $control]"

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

set gate_counts [lmap {clock count} $spare_clock_gates { format {["%s",%d]} $clock $count }]
set plan_file   [report_file spare_plan.json]
set sites_file  [report_file spare_sites.txt]
set handle [open $plan_file w]
puts $handle "\{"
puts $handle "\"core\": [json_box $core],"
puts $handle "\"row_height\": $row_height, \"site_width\": $site_width,"
puts $handle "\"rows\": \[[join $rows ,]\],"
puts $handle "\"blocked\": \[[join $blocked ,]\],"
puts $handle "\"excluded\": \[[join $excluded ,]\],"
puts $handle "\"group_rows\": \[$lower_width,$upper_width\], \"gate_width\": $gate_width,"
puts $handle "\"west_strip\": [json_box $strip_box],"
puts $handle "\"flops\": \[[join $flops ,]\],"
puts $handle "\"control\": \[[join $control ,]\],"
puts $handle "\"gates\": \[[join $gate_counts ,]\],"
puts $handle "\"grid_pitch\": $spare_grid_pitch, \"snap_reach\": $spare_snap_reach,"
puts $handle "\"candidate_step\": $spare_candidate_step,"
puts $handle "\"reach\": $spare_reach, \"control_reach\": $spare_control_reach"
puts $handle "\}"
close $handle

if {[catch {exec python3 [file join [file dirname [info script]] spare_plan.py] $plan_file $sites_file} log]} {
    stage_fail "spare plan: $log"
}
puts $log

set group_sites {}
set gate_sites {}
set handle [open $sites_file]
while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
        group   { lappend group_sites [lrange $line 1 end] }
        gate    { lappend gate_sites [lrange $line 1 end] }
        default { stage_fail "unread line in $sites_file: $line" }
    }
}
close $handle
if {![llength $group_sites]} { stage_fail "the plan holds no spare group" }

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set row_orients [dict create]
foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
proc row_orient {y} {
    set key [dbu $y]
    if {![dict exists $::row_orients $key]} { stage_fail "no row at y $y um" }
    dict get $::row_orients $key
}

proc place_cell {name master_name x y} {
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} { stage_fail "cannot create $name" }
    $inst setOrient [row_orient $y]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { stage_fail "cannot create net $name" }
    return $net
}

set scan_enable_net [port_net $scan_enable_port]
set spare_area 0.0

# Each group: gate inputs on the tie net that keeps the output static, flops
# with D low, SE on the scan enable and SI left for the chains
set group_flops {}
set kept {}
set kept_nets {}
foreach site $group_sites {
    lassign $site index y x reason
    set prefix [format "spare_g%03d" $index]
    set high [new_net ${prefix}_high]
    set low  [new_net ${prefix}_low]
    set flops_of_group {}
    foreach {cells row_y} [list $lower_cells $y $upper_cells [expr {$y + $row_height}]] {
        set left $x
        foreach cell $cells {
            lassign $cell name kind master_name
            set inst [place_cell ${prefix}_$name $master_name $left $row_y]
            set left [expr {$left + [width_of $master_name]}]
            set spare_area [expr {$spare_area + [width_of $master_name] * $row_height}]
            switch $kind {
                tiehi { [$inst findITerm H] connect $high }
                tielo { [$inst findITerm L] connect $low }
                flop {
                    [$inst findITerm D] connect $low
                    [$inst findITerm SE] connect $scan_enable_net
                    lappend flops_of_group $inst
                }
                default {
                    set tie [expr {$kind in $spare_high_kinds ? $high : $low}]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect $tie }
                    }
                }
            }
            if {$kind ne "flop"} { lappend kept $inst }
        }
    }
    lappend kept_nets $high $low
    dict set group_flops $index $flops_of_group
}

# Spare clock gates: the enable is the domain's synchronized reset, active
# high, and the test enable is the scan enable. The spare flops thus take
# their tied-low D during reset, shift in scan shift and hold still in
# functional mode. An enable tied low would stop their clock for the timer
# in every mode, and the chain links that they drive would go untimed.
proc reset_net {clock} {
    set name [dict get $::spare_gate_enables $clock]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { stage_fail "no reset stage $name" }
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { stage_fail "$name has no QN net" }
    return [$output getNet]
}

set spare_flop_count [dict create]
foreach site $gate_sites {
    set members [lassign $site clock number y x]
    set name spare_cg_${clock}_$number
    set gate [place_cell $name $spare_gate_master $x $y]
    set spare_area [expr {$spare_area + $gate_width * $row_height}]
    [$gate findITerm ENA] connect [reset_net $clock]
    [$gate findITerm SE] connect $scan_enable_net
    [$gate findITerm CLK] connect [port_net $clock]
    set gated [new_net ${name}_clock]
    [$gate findITerm GCLK] connect $gated
    foreach index $members {
        foreach flop [dict get $group_flops $index] {
            [$flop findITerm CLK] connect $gated
            dict incr spare_flop_count $clock
        }
    }
}

# In the west strip the first flop of each group takes clk_reg and the
# second clk_tod, so that either domain has a spare flop in every strip
# group. Both hang on their clock's root net.
lassign [lrange $west_strip_clocks 0 1] first_clock second_clock
foreach site $group_sites {
    lassign $site index y x
    set flops_of_group [dict get $group_flops $index]
    if {[[[lindex $flops_of_group 0] findITerm CLK] getNet] ne "NULL"} continue
    foreach flop $flops_of_group clock [list $first_clock $second_clock] {
        [$flop findITerm CLK] connect [port_net $clock]
        dict incr spare_flop_count $clock
    }
}

# Every spare flop hangs below a spare gate.
foreach {index flops_of_group} $group_flops {
    foreach flop $flops_of_group {
        if {[[$flop findITerm CLK] getNet] eq "NULL"} { stage_fail "[$flop getName] has no clock" }
    }
}
global_connect

# Gates, tie cells and their nets are kept from repair and sizing once they
# are connected. The flops and clock gates stay free, because the tree
# builder must reconnect their clock pins, and so does the reset net.
foreach inst $kept { $inst setDoNotTouch 1 }
foreach net $kept_nets { $net setDoNotTouch 1 }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $core x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set lines [list \
    [format "Spare groups %d, spare gates %d, spare area %.1f um2 (%.2f%% of %.1f um2 of cells)" \
        [llength $group_sites] [llength $gate_sites] $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area] \
    "Spare flops by clock: $spare_flop_count" \
    [format "Utilization with the spares %.2f%% (cells and macros over the core)" \
        [expr {100 * ($cell_area + $macro_area) / $core_area}]]]
set handle [open [report_file spares.rpt] w]
puts $handle [join $lines \n]
puts $handle $log
close $handle
puts [join $lines \n]

save_stage spares
