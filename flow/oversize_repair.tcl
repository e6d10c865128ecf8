# ============================================================================
# oversize_repair.tcl    Repair of the ECO's paths on global routes
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

open_scenes oversize_patch
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# The ECO's own cells, as the patch stage listed them
set handle [open [report_file oversize_patch_cells.txt]]
set eco_cells {}
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "added"} { set eco_cells [lrange $line 1 end] }
}
close $handle
if {![llength $eco_cells]} { stage_fail "the patch stage listed no added cells" }
set eco_set [dict create]
foreach name $eco_cells { dict set eco_set $name 1 }

estimate_parasitics -global_routing
report_scene_slack oversize_repair_before

# ----------------------------------------------------------------------------
# Repair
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

# Start cells keep their size and place, so the frozen placement holds.
# Repair may size the ECO's cells and buffer any net. Hold waits for the
# extracted routes: on global-route estimates it found 19 misses across the
# block that the routed 1.0 layout does not have.
# They are also locked before the repair, because the repair legalizes
# around each cell that it sizes and moved seven 1.0 neighbours of the ECO's
# cells by up to 0.16 um (run 017).
set start_cells {}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $eco_set [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
    $inst setDoNotTouch 1
    lappend start_cells $inst
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
repair_design_with_tests
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
foreach inst $start_cells { $inst setDoNotTouch 0 }
detailed_placement -max_displacement $max_displacement
foreach inst $locked { $inst setPlacementStatus PLACED }

set touched [dict create]
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if {[dict exists $before $name]} {
        set old [dict get $before $name]
        if {$old eq $state} continue
        foreach net_name [lindex $old 2] { dict set touched $net_name 1 }
    } else {
        lappend added $name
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
global_route -end_incremental -congestion_report_file [report_file oversize_repair_congestion.rpt]
global_connect
check_legal oversize_repair

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set handle [open [report_file oversize_repair_cells.txt] w]
puts $handle "added [join $added " "]"
close $handle

estimate_parasitics -global_routing
report_scene_slack oversize_repair [format "Repair: %d cells added, %d nets routed again" [llength $added] $rerouted]
report_stage oversize_repair
save_stage oversize_repair
