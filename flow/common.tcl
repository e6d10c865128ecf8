# ============================================================================
# common.tcl    Procedures shared by the layout stages
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

proc stage_fail {message} {
    puts "STAGE FAILED: $message"
    exit 1
}

proc input_file {variable fallback} {
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : $fallback}]
    if {![file readable $path]} { stage_fail "$variable: cannot read $path" }
    return $path
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc read_libraries {{with_lef 1}} {
    if {$with_lef} {
        read_lef $::tech_lef
        foreach lef $::cell_lefs { read_lef $lef }
        foreach master $::macro_masters { read_lef $::platform_dir/lef/$master.lef }
    }

    # Cell libraries come first, because the first sets the time unit (ps).
    foreach vt $::vt_library_names {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            set found [glob -nocomplain \
                $::platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${::corner}_nldm_*.lib*]
            if {[llength $found] != 1} { stage_fail "no single $family $vt $::corner library" }
            read_liberty [lindex $found 0]
        }
    }
    foreach master $::macro_masters { read_liberty $::platform_dir/lib/NLDM/$master.lib }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every warning while the constraints are read counts as an error, so a
# constraint that matches nothing stops the stage.
proc read_constraints {} {
    set sdc [input_file SDC_FILE constraints/func.sdc]
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} { stage_fail "constraints: $message" }
    set warnings [regexp -all -line {^\[(WARNING|ERROR)} $log]
    if {$warnings} { stage_fail "constraints: $warnings warnings while reading $sdc" }
    source $::platform_dir/setRC.tcl
    foreach {layer resistance} $::upper_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
    }
}

# Every corner of the timing scenes, each with the macros' typical views
proc read_scene_libraries {} {
    foreach corner $::timing_corners {
        foreach vt $::vt_library_names {
            foreach family {AO INVBUF OA SEQ SIMPLE} {
                set found [lsort [glob -nocomplain \
                    $::platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]]
                if {![llength $found]} { stage_fail "no $family $vt $corner library" }
                read_liberty [lindex $found 0]
            }
        }
    }
    foreach master $::macro_masters { read_liberty $::platform_dir/lib/NLDM/$master.lib }
}

proc corner_libraries {corner} {
    set names {}
    foreach library [get_libs *] {
        set name [get_name $library]
        if {[string match "*_${corner}_*" $name] || $name in $::macro_masters} {
            lappend names $name
        }
    }
    return $names
}

# Both modes at both corners. The scenes exist before any constraints are
# read, because the port budgets behind a built tree are timed in them. The
# slow corner of the functional mode comes first, so it is the scene that
# single-scene reports show.
proc read_scene_constraints {} {
    foreach {mode variable fallback} $::timing_modes {
        set_mode $mode
        foreach corner $::timing_corners {
            define_scene ${corner}_$mode -mode $mode -liberty [corner_libraries $corner]
        }
    }
    read_mode_constraints
    source $::platform_dir/setRC.tcl
    foreach {layer resistance} $::upper_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
    }
}

# Each mode's constraints and test cases, in the scenes defined
proc read_mode_constraints {} {
    foreach {mode variable fallback} $::timing_modes {
        set_mode $mode
        set sdc [input_file $variable $fallback]
        utl::teeStringBegin
        set failed [catch {read_sdc -mode $mode $sdc} message]
        set log [utl::teeStringEnd]
        if {$failed} { stage_fail "constraints of $mode: $message" }
        set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $log]
        foreach message $::scene_messages {
            set warnings [lsearch -all -inline -not $warnings "*$message*"]
        }
        if {[llength $warnings]} {
            stage_fail "constraints of $mode: [join [lrange $warnings 0 4] "\n"]"
        }
    }
    foreach {mode cases} $::test_cases {
        set_mode $mode
        unset_case_analysis [get_ports [dict keys $cases]]
        set_test_cases $cases
    }
    set_mode [lindex $::timing_modes 0]
}

# The timer passes no clock edge through an integrated clock gate whose test
# enable is held at 1, so in shift every flop behind a gate would go untimed
# and get no hold repair. Once the scan flops are in, a shift enable of 1 is
# therefore set on their SE pins instead of the port, and the gates' test
# enables stay free.
proc set_test_cases {cases} {
    dict for {port value} $cases {
        set pins [get_ports $port]
        if {$value == 1 && $port eq $::scan_enable_port} {
            set scan_pins [get_pins -quiet -of_objects [all_registers -edge_triggered -cells] \
                               -filter "lib_pin_name == SE"]
            if {[llength $scan_pins]} { set pins $scan_pins }
        }
        set_case_analysis $value $pins
    }
}

proc open_scenes {previous} {
    read_scene_libraries
    read_db $::results_dir/$previous.odb
    read_scene_constraints
    set_dont_use $::dont_use_cells
}

proc open_stage {previous} {
    read_libraries 0
    read_db $::results_dir/$previous.odb
    read_constraints
    set_dont_use $::dont_use_cells
}

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# Scan flop with the same clock edge, drive and threshold flavour, or empty
# for a flop that has none (the asynchronous-reset flops).
proc scan_twin {master_name} {
    if {![regsub {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name {SDF\1\2} twin]} {
        return ""
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    return $twin
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Net of a port, made when synthesis left the port unread
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { stage_fail "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each macro is fixed inside the core, on the manufacturing grid with its M4
# pins on track, and overlaps no other macro.
proc check_macros {} {
    set block     [ord::get_db_block]
    set core      [$block getCoreArea]
    set grid      [[ord::get_db_tech] getManufacturingGrid]
    set pin_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            stage_fail "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stage_fail "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid || [$box yMin] % $pin_pitch} {
            stage_fail "macro $name is off the grid or its pins are off track"
        }
        lappend macros $inst
    }
    foreach first $macros {
        foreach second $macros {
            if {$first eq $second} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                stage_fail "macros [$first getName] and [$second getName] overlap"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin sits on a net of its own kind, and each supply net forms
# one connected grid down to the rails.
proc check_supplies {{floorplanning 0}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [$iterm getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        stage_fail "[llength $open] supply pins off their net, such as [lrange $open 0 4]"
    }

    foreach net [list $::power_net $::ground_net] {
        set options [list -net $net]
        if {$floorplanning} { lappend options -floorplanning }
        if {[catch {check_power_grid {*}$options} message]} {
            stage_fail "power grid of $net: $message"
        }
    }
}

# ----------------------------------------------------------------------------
# Global routing overflow
# ----------------------------------------------------------------------------

# Gcells over their adjusted capacity on any routing layer and the tracks
# they lack, with the capacity and usage of every gcell written to a file
# for the congestion picture
proc gcell_overflow {file_name} {
    set tech [ord::get_db_tech]
    set grid [[ord::get_db_block] getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    lassign [lmap name [split $::signal_layers -] {
        [$tech findLayer $name] getRoutingLevel
    }] lowest highest
    set handle [open $file_name w]
    puts $handle "X $grid_x"
    puts $handle "Y $grid_y"
    set gcells 0
    set tracks 0
    set ::overflow_boxes {}
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < $lowest || $level > $highest} continue
        for {set column 0} {$column < [llength $grid_x]} {incr column} {
            set values {}
            for {set row 0} {$row < [llength $grid_y]} {incr row} {
                set capacity [$grid getCapacity $layer $column $row]
                set usage    [$grid getUsage $layer $column $row]
                if {$usage > $capacity} {
                    incr gcells
                    set tracks [expr {$tracks + $usage - $capacity}]
                    lappend ::overflow_boxes [list [lindex $grid_x $column] [lindex $grid_y $row] \
                        [lindex $grid_x [expr {$column + 1}]] [lindex $grid_y [expr {$row + 1}]]]
                }
                lappend values $capacity $usage
            }
            puts $handle "[$layer getName] $column $values"
        }
    }
    close $handle
    list $gcells $tracks
}

# ----------------------------------------------------------------------------
# Saving
# ----------------------------------------------------------------------------

proc save_stage {name} {
    file mkdir $::results_dir
    write_db  $::results_dir/$name.odb
    write_def $::results_dir/$name.def
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_file {name} {
    file mkdir $::results_dir/reports
    return $::results_dir/reports/$name
}

# Worst setup slack of a clock's paths, their total negative slack and the
# number of failing endpoints
proc clock_slack {clock} {
    set worst_path [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    if {![llength $worst_path]} { return [list NaN 0.0 0] }
    set worst [get_property [lindex $worst_path 0] slack]
    set failing [find_timing_paths -path_group $clock -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach end $failing { set total [expr {$total + [get_property $end slack]}] }
    list $worst $total [llength $failing]
}

proc report_stage {name} {
    set report [report_file $name.rpt]
    with_output_to_variable area { report_design_area }
    set lines [list "Stage $name" [string trim $area]]
    foreach clock [get_clocks *] {
        set clock_name [get_name $clock]
        lassign [clock_slack $clock_name] worst total count
        lappend lines [format "%-10s WNS %9.1f ps  TNS %11.1f ps  failing endpoints %d" \
            $clock_name $worst $total $count]
    }
    set flavours {}
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
            incr cells
        }
    }
    set shares [lmap flavour [lsort [dict keys $flavours]] {
        format "%s %.1f%%" $flavour [expr {100.0 * [dict get $flavours $flavour] / $cells}]
    }]
    lappend lines "Cells $cells, by threshold: [join $shares {, }]"
    with_output_to_variable paths {
        report_checks -path_delay max -path_group clk_core -group_path_count 5 \
            -fields {slew cap fanout} -digits 1
    }
    set handle [open $report w]
    puts $handle [join $lines \n]
    puts $handle $paths
    close $handle
    puts [join $lines \n]
}

# ----------------------------------------------------------------------------
# Stage checks after the clock tree
# ----------------------------------------------------------------------------

proc check_legal {name} {
    set violations [report_file ${name}_violations.rpt]
    file delete $violations
    utl::teeStringBegin
    check_placement -verbose -report_file_name $violations
    set placement_log [utl::teeStringEnd]
    if {[regexp -line {^\[(WARNING|ERROR)} $placement_log] || [file exists $violations]} {
        stage_fail "illegal placement, see $violations"
    }
}

# Area of the logic cells, without taps, fill and macros
proc standard_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] \
            * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Worst setup and hold slack and their totals in every scene, one line each
proc report_scene_slack {name {extra ""}} {
    set lines [list [format "%-16s %10s %12s %10s %12s" scene "setup ps" "setup TNS" "hold ps" "hold TNS"]]
    foreach scene [sta::scenes] {
        set scene_name [$scene name]
        lappend lines [format "%-16s %10.1f %12.1f %10.1f %12.1f" $scene_name \
            [worst_slack -max -scene $scene_name] [total_negative_slack -max -scene $scene_name] \
            [worst_slack -min -scene $scene_name] [total_negative_slack -min -scene $scene_name]]
    }
    if {$extra ne ""} { lappend lines $extra }
    set handle [open [report_file $name.slack] w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
}

# The test controls are constant in both modes, and the repair leaves nets
# under case analysis alone, so the scan enable tree and the scan muxes'
# inverted enable would keep slews over the limit. The cases come off for
# the repair and are set again from the settings.
proc repair_design_with_tests {} {
    set test_ports [get_ports [dict keys [lindex $::test_cases 1]]]
    foreach {mode cases} $::test_cases {
        set_mode $mode
        unset_case_analysis $test_ports
        set scan_pins [get_pins -quiet -of_objects [all_registers -edge_triggered -cells] \
                           -filter "lib_pin_name == SE"]
        if {[llength $scan_pins]} { unset_case_analysis $scan_pins }
    }
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    foreach {mode cases} $::test_cases {
        set_mode $mode
        set_test_cases $cases
    }
    set_mode [lindex $::timing_modes 0]
}
