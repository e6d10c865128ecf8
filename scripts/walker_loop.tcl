# ============================================================================
# walker_loop.tcl    Setup at SS on the gate-list walkers' expiry loop
# ============================================================================

# Run from the project root in the place-and-route tool, with PNR_DIR, the
# database name in LOOP_DB and, for a routed layout, its SPEF in LOOP_SPEF.

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow common.tcl]
set timing_corners {SS}
read_scene_libraries
read_db $::results_dir/$::env(LOOP_DB).odb
read_scene_constraints
if {[info exists ::env(LOOP_SPEF)] && $::env(LOOP_SPEF) ne ""} {
    read_spef $::env(LOOP_SPEF)
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

proc worst {from to} {
    set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -scenes SS_func]
    if {![llength $paths]} { stage_fail "no path from [llength $from] startpoints to [llength $to] endpoints" }
    lindex $paths 0
}

foreach walker {u_tx_walker u_rx_walker} {
    set expire [get_cells "$walker.expire\$_SDFF_PP0_"]
    set expire_d [get_pins -of_objects $expire -filter "lib_pin_name == D"]
    set targets [get_cells "$walker.current_target*"]
    set target_d [get_pins -of_objects $targets -filter "lib_pin_name == D"]
    if {[llength $expire] != 1 || [llength $targets] != 64} {
        stage_fail "$walker: [llength $expire] expiry registers and [llength $targets] end-time registers"
    }
    set path [worst [all_registers -clock [get_clocks clk_core]] $expire_d]
    puts [format "%s into the expiry register: %.1f ps from %s" $walker [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
    set path [worst $expire $expire_d]
    puts [format "%s expiry to expiry: %.1f ps" $walker [get_property $path slack]]
    set path [worst $expire $target_d]
    puts [format "%s expiry to end time: %.1f ps" $walker [get_property $path slack]]
}
