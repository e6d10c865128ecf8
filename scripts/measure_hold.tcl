# ============================================================================
# measure_hold.tcl    Hold cells by the path class of the endpoints they serve
# ============================================================================

# Run by the place-and-route tool. Without MEASURE_SCENE the script is the
# main session: it reads the layout, follows each hold cell's output forward
# through the other hold and delay cells, buffers and inverters (and, where a
# hold cell feeds logic, through that logic) to the endpoint pins it serves,
# and writes the endpoint list. It then times the layout in one session of
# its own per mode and corner (func and scan_shift at SS and FF), each the
# script again with MEASURE_SCENE set, as the sign-off times each corner in a
# session of its own. Each reads the corner's libraries, the layout, the
# extracted SPEF (before the constraints, so that the port budgets count from
# arrivals with wires), the mode's SDC with the tree built, and the test
# cases of flow/common.tcl, and writes each endpoint's hold slack and the
# start of its worst hold path. The main session then gives each endpoint its
# path class and the mode and corner of its smallest hold slack, splits every
# hold cell evenly over the endpoints it serves, and prints the table.
#
# Inputs (environment):
#   MEASURE_DB        final.odb (or final.def) of the layout
#   MEASURE_SPEF      its extracted parasitics (final.spef)
#   MEASURE_OUT       folder for endpoints.tsv, the scene tables and the summary
#   MEASURE_FUNC_SDC, MEASURE_SHIFT_SDC   the modes' constraints
#   MEASURE_THREADS   threads of each session (default 4)
#   MEASURE_CORNERS   corners (default "SS FF")
# Exit 0 on a table, 2 on a missing or unreadable input or a session that
# failed, 1 on an endpoint that cannot be classified.

set script_dir   [file dirname [file normalize [info script]]]
set project_root [file dirname $script_dir]
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
set threads [expr {[info exists ::env(MEASURE_THREADS)] && $::env(MEASURE_THREADS) ne "" ?
                   $::env(MEASURE_THREADS) : 4}]
set ::env(PNR_THREADS) $threads
# Settings, test cases and set_test_cases of the flow
source $project_root/flow/common.tcl

proc measure_fail {message {code 2}} {
    puts "MEASURE FAILED: $message"
    exit $code
}

proc env_input {variable {fallback ""}} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set path $::env($variable)
    } elseif {$fallback ne ""} {
        set path $fallback
    } else {
        measure_fail "no input given in $variable"
    }
    if {![file readable $path]} { measure_fail "$variable: cannot read $path" }
    return [file normalize $path]
}

set db_path  [env_input MEASURE_DB]
set out_dir  [expr {[info exists ::env(MEASURE_OUT)] && $::env(MEASURE_OUT) ne "" ?
                    [file normalize $::env(MEASURE_OUT)] : [file normalize build/measure/hold]}]
set corners  [expr {[info exists ::env(MEASURE_CORNERS)] && $::env(MEASURE_CORNERS) ne "" ?
                    $::env(MEASURE_CORNERS) : $timing_corners}]
set mode_sdc [dict create \
    func       [env_input MEASURE_FUNC_SDC $project_root/constraints/func.sdc] \
    scan_shift [env_input MEASURE_SHIFT_SDC $project_root/constraints/scan_shift.sdc]]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

proc read_layout_file {path} {
    if {[file extension $path] eq ".odb"} {
        if {[catch {read_db $path} message]} { measure_fail "cannot read $path: $message" }
    } elseif {[file extension $path] eq ".def"} {
        read_lef $::tech_lef
        foreach lef $::cell_lefs { read_lef $lef }
        foreach master $::macro_masters { read_lef $::platform_dir/lef/$master.lef }
        if {[catch {read_def $path} message]} { measure_fail "cannot read $path: $message" }
    } else {
        measure_fail "$path is neither a database (.odb) nor a DEF"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} { measure_fail "$path holds no design" }
    return $block
}

proc master_of {inst} { [$inst getMaster] getName }
proc is_flop {master} { regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master }
proc is_gate {master} { string match ICG* $master }

# Hold repair names its cells hold<N>; a delay cell (HB) is one wherever it
# stands, as in tests/targets/hold_buffers.tcl.
proc is_hold_cell {inst} {
    expr {[regexp {^hold[0-9]+$} [$inst getName]] || [regexp {^HB[0-9]} [master_of $inst]]}
}

# Cells that end a walk: registers, clock gates and macros
proc is_endpoint_cell {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [is_flop [$master getName]] || [is_gate [$master getName]]}
}

# Cells a walk passes as wire: hold and delay cells, buffers, inverters
proc is_passing {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [master_of $inst]
}

proc iterm_name {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Endpoints of a hold cell: {name via} pairs, via "buffers" or "logic".
# The walk stops at 5,000 cells, which no hold cell of a real layout reaches.
proc walk_from {inst} {
    set queue [list [list $inst buffers]]
    set seen [dict create [$inst getName] 1]
    set found [dict create]
    set steps 0
    while {[llength $queue]} {
        lassign [lindex $queue 0] current via
        set queue [lrange $queue 1 end]
        if {[incr steps] > 5000} { measure_fail "the walk from [$inst getName] passes over 5000 cells" }
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    dict set found "port:[string map {\\ {}} [$bterm getName]]" $via
                }
            }
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set next [$sink getInst]
                if {[is_endpoint_cell $next]} {
                    set name [iterm_name $sink]
                    if {![dict exists $found $name] || [dict get $found $name] eq "logic"} {
                        dict set found $name $via
                    }
                    continue
                }
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                lappend queue [list $next [expr {[is_passing $next] ? $via : "logic"}]]
            }
        }
    }
    return $found
}

proc endpoint_sta_pin {name} {
    if {[string match port:* $name]} {
        set port [string range $name 5 end]
        set pin [sta::find_pin $port]
        if {$pin eq "" || $pin eq "NULL"} {
            set pin [get_ports -quiet [string map {[ \\[ ] \\]} $port]]
        }
        return $pin
    }
    return [sta::find_pin $name]
}

# ----------------------------------------------------------------------------
# Scene session: hold slack of every endpoint in one mode at one corner
# ----------------------------------------------------------------------------

proc read_corner {corner} {
    foreach vt $::vt_library_names {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain \
                $::platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]]
            if {![llength $found]} { measure_fail "no $family $vt library at corner $corner" }
            read_liberty [lindex $found 0]
        }
    }
    foreach master $::macro_masters { read_liberty $::platform_dir/lib/NLDM/$master.lib }
}

proc start_kind {pin} {
    if {[get_property $pin is_port]} { return "input port" }
    set inst [sta::sta_to_db_pin $pin]
    if {$inst eq "NULL" || $inst eq ""} { return "other" }
    set master [[$inst getInst] getMaster]
    if {[$master isBlock]} { return "SRAM" }
    if {[is_flop [$master getName]]} { return "flop" }
    if {[is_gate [$master getName]]} { return "clock gate" }
    return "other"
}

# A slack that the timer gives as a number, not as Inf, NaN or a huge value
proc finite {value} {
    expr {[string is double -strict $value] && ![string match -nocase *inf* $value] &&
          ![string match -nocase *nan* $value] && abs($value) < 1e20}
}

proc scene_session {scene} {
    if {![regexp {^([A-Z]+)_(.+)$} $scene -> corner mode]} { measure_fail "scene $scene is not CORNER_MODE" }
    if {![dict exists $::mode_sdc $mode]} { measure_fail "no constraints for mode $mode" }
    set spef [env_input MEASURE_SPEF]
    set list [env_input MEASURE_ENDPOINTS]

    read_corner $corner
    read_layout_file $::db_path
    if {[catch {read_spef $spef} message]} { measure_fail "cannot read $spef: $message" }
    set ::clock_tree_built 1
    if {[catch {read_sdc [dict get $::mode_sdc $mode]} message]} {
        measure_fail "constraints of $mode: $message"
    }
    # The flow's test controls: in shift the scan enable is set on the scan
    # flops' SE pins, so the clock gates' test enables stay free and the
    # flops behind the gates are timed (flow/common.tcl, set_test_cases).
    set cases [dict get $::test_cases $mode]
    unset_case_analysis [get_ports [dict keys $cases]]
    set_test_cases $cases

    set handle [open $list]
    set names [split [string trim [read $handle]] \n]
    close $handle
    set out [open $::out_dir/scene_$scene.tsv w]
    puts $out "endpoint\tslack_ps\tstartpoint\tstart_kind"
    set timed 0
    foreach name $names {
        set pin [endpoint_sta_pin $name]
        if {$pin eq "" || $pin eq "NULL"} { measure_fail "endpoint $name is not in the timer" }
        set slack [get_property $pin slack_min]
        set start ""
        set kind ""
        if {[finite $slack]} {
            set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
            if {$path ne ""} {
                set begin [get_property $path startpoint]
                set start [get_full_name $begin]
                set kind [start_kind $begin]
                set slack [get_property $path slack]
                if {![finite $slack]} { set slack inf }
            }
            incr timed
        } else {
            set slack inf
        }
        puts $out "$name\t$slack\t$start\t$kind"
    }
    close $out
    puts "Scene $scene: [llength $names] endpoints, $timed timed, worst hold [format %.2f [worst_slack -min]] ps"
}

if {[info exists ::env(MEASURE_SCENE)] && $::env(MEASURE_SCENE) ne ""} {
    scene_session $::env(MEASURE_SCENE)
    exit 0
}

# ----------------------------------------------------------------------------
# Main session: walks, scene sessions, classes
# ----------------------------------------------------------------------------

set began [clock seconds]
file mkdir $out_dir
env_input MEASURE_SPEF
set block [read_layout_file $db_path]
set dbu [$block getDbUnitsPerMicron]

set hold_cells {}
set cell_ends [dict create]
set endpoints [dict create]
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [string map {\\ {}} [$inst getName]]
    set ends [walk_from $inst]
    lappend hold_cells [list $name [$master getName] $area]
    dict set cell_ends $name $ends
    dict for {end via} $ends {
        if {![dict exists $endpoints $end] || [dict get $endpoints $end] eq "logic"} {
            dict set endpoints $end $via
        }
    }
}
if {![llength $hold_cells]} { measure_fail "$db_path holds no hold cell" }
set handle [open $out_dir/endpoints.txt w]
puts $handle [join [dict keys $endpoints] \n]
close $handle
puts "Hold cells [llength $hold_cells], endpoints [dict size $endpoints]"

# Kind of each endpoint pin, from the layout
proc endpoint_pin_kind {name} {
    if {[string match port:* $name]} { return "output port" }
    set at [string last / $name]
    set inst [$::block findInst [string range $name 0 $at-1]]
    if {$inst eq "NULL"} {
        # the database keeps the brackets of a name escaped
        set inst [$::block findInst [string map {[ \\[ ] \\]} [string range $name 0 $at-1]]]
    }
    if {$inst eq "NULL"} { return "unknown" }
    set pin [string range $name $at+1 end]
    set master [$inst getMaster]
    if {[$master isBlock]} { return "SRAM input" }
    if {[is_gate [$master getName]]} { return "clock-gate $pin" }
    if {[is_flop [$master getName]]} { return "flop $pin" }
    return "unknown"
}

# ----------------------------------------------------------------------------
# Scene sessions, one after the other
# ----------------------------------------------------------------------------

set runner [list [info nameofexecutable] -no_init -no_splash -threads $threads -exit [info script]]
set scenes {}
foreach corner $corners {
    foreach {mode variable fallback} $timing_modes { lappend scenes ${corner}_$mode }
}
foreach scene $scenes {
    set log $out_dir/scene_$scene.log
    set ::env(MEASURE_SCENE) $scene
    set ::env(MEASURE_ENDPOINTS) $out_dir/endpoints.txt
    set ::env(MEASURE_OUT) $out_dir
    set ::env(MEASURE_DB) $db_path
    set started [clock seconds]
    if {[catch {exec {*}$runner > $log 2>@1} message]} {
        measure_fail "scene session $scene failed, see $log"
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp -line {^Scene .*$} $text line]} { measure_fail "scene session $scene wrote no result, see $log" }
    puts "$line ([expr {[clock seconds] - $started}] s)"
}
unset ::env(MEASURE_SCENE)

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set slacks [dict create]
foreach scene $scenes {
    set handle [open $out_dir/scene_$scene.tsv]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] end slack start kind
        dict set slacks $end $scene [list $slack $start $kind]
    }
    close $handle
}

# The class of an endpoint, from its pin and the start of its worst hold
# path in the setting scene. Pins of spare cells come first, so that their
# hold cells stay apart from the design's; then scan links, since a chain's
# first flop starts at its scan_in port; then output ports and paths from
# input ports, then by the endpoint's pin.
proc path_class {end pin_kind start_kind} {
    if {[string match spare_* $end]} { return "spares" }
    if {$pin_kind eq "flop SI"} { return "scan link (SI)" }
    if {$pin_kind eq "output port"} { return "output port" }
    if {$start_kind eq "input port"} { return "port input" }
    if {[string match "clock-gate *" $pin_kind]} { return "clock-gate enable" }
    if {$pin_kind eq "SRAM input"} { return "SRAM input" }
    if {$pin_kind eq "flop D" && $start_kind eq "flop"} { return "flop-to-flop (D)" }
    return "other"
}

set tie_ps 0.01
set classes {"scan link (SI)" "port input" "clock-gate enable" "SRAM input" "flop-to-flop (D)" "output port" "spares" "other"}
set end_class [dict create]
set class_slacks [dict create]
set bus_cells [dict create]
set end_setting [dict create]
set out [open $out_dir/endpoints.tsv w]
puts $out "endpoint\tpin_kind\tclass\tsetting\tworst_slack_ps\t[join [lmap s $scenes { set s }] \t]\tstartpoint\tstart_kind\treached_through\thold_cells\thold_area_um2"
set share [dict create]
foreach cell $hold_cells {
    lassign $cell name master area
    set ends [dict keys [dict get $cell_ends $name]]
    foreach end $ends {
        dict set share $end cells [expr {([dict exists $share $end cells] ? [dict get $share $end cells] : 0) + 1.0 / [llength $ends]}]
        dict set share $end area [expr {([dict exists $share $end area] ? [dict get $share $end area] : 0) + $area / [llength $ends]}]
    }
}
set unknown {}
dict for {end via} $endpoints {
    set worst inf
    set values {}
    foreach scene $scenes {
        set slack [lindex [dict get $slacks $end $scene] 0]
        lappend values $slack
        if {$slack ne "inf" && ($worst eq "inf" || $slack < $worst)} { set worst $slack }
    }
    # Every scene within the tie of the smallest slack sets the endpoint.
    set setting {}
    set start ""
    set kind ""
    if {$worst ne "inf"} {
        foreach scene $scenes slack $values {
            if {$slack ne "inf" && $slack - $worst <= $tie_ps} {
                lappend setting $scene
                if {$start eq ""} { lassign [lrange [dict get $slacks $end $scene] 1 2] start kind }
            }
        }
    }
    set setting [expr {[llength $setting] ? [join $setting +] : "untimed"}]
    set pin_kind [endpoint_pin_kind $end]
    if {$pin_kind eq "unknown"} { lappend unknown $end }
    set class [path_class $end $pin_kind $kind]
    dict set end_class $end $class
    dict set end_setting $end $setting
    if {$worst ne "inf"} { dict lappend class_slacks $class $worst }
    set cells [expr {[dict exists $share $end cells] ? [dict get $share $end cells] : 0}]
    set area [expr {[dict exists $share $end area] ? [dict get $share $end area] : 0}]
    # Bus of the start, without its bit indices, for the list of the largest
    set bus [regsub -all {\[[0-9]+\]} [expr {$start eq "" ? "(untimed)" : $start}] {}]
    dict set bus_cells "$class <- $bus" [expr {([dict exists $bus_cells "$class <- $bus"] ?
        [dict get $bus_cells "$class <- $bus"] : 0) + $cells}]
    puts $out [join [list $end $pin_kind $class $setting \
        [expr {$worst eq "inf" ? "untimed" : [format %.3f $worst]}] \
        {*}[lmap v $values { expr {$v eq "inf" ? "untimed" : [format %.3f $v]} }] \
        $start $kind $via [format %.3f $cells] [format %.4f $area]] \t]
}
close $out
if {[llength $unknown]} {
    measure_fail "[llength $unknown] endpoints cannot be classified, such as [lrange $unknown 0 4]" 1
}

# Each hold cell split evenly over its endpoints
set table [dict create]
set settings {}
set shared 0
foreach cell $hold_cells {
    lassign $cell name master area
    set ends [dict keys [dict get $cell_ends $name]]
    if {![llength $ends]} {
        dict set table "no endpoint" cells [expr {[dict exists $table "no endpoint" cells] ? [dict get $table "no endpoint" cells] + 1 : 1}]
        continue
    }
    set own_classes [lsort -unique [lmap end $ends { dict get $end_class $end }]]
    if {[llength $own_classes] > 1} { incr shared }
    foreach end $ends {
        set class [dict get $end_class $end]
        set setting [dict get $end_setting $end]
        if {$setting ni $settings} { lappend settings $setting }
        set part [expr {1.0 / [llength $ends]}]
        dict set table $class cells [expr {([dict exists $table $class cells] ? [dict get $table $class cells] : 0) + $part}]
        dict set table $class area [expr {([dict exists $table $class area] ? [dict get $table $class area] : 0) + $part * $area}]
        dict set table $class "by $setting" [expr {([dict exists $table $class "by $setting"] ? [dict get $table $class "by $setting"] : 0) + $part}]
    }
}
set end_count [dict create]
dict for {end class} $end_class { dict incr end_count $class }

# "FF_func+FF_scan_shift" reads "FF both modes"
proc setting_label {setting} {
    set by_corner [dict create]
    foreach scene [split $setting +] {
        if {[regexp {^([A-Z]+)_(.+)$} $scene -> corner mode]} {
            dict lappend by_corner $corner $mode
        } else {
            dict lappend by_corner $scene ""
        }
    }
    set parts {}
    dict for {corner modes} $by_corner {
        if {[llength $modes] == [llength $::timing_modes] / 3} {
            lappend parts "$corner both modes"
        } else {
            lappend parts [string trim "$corner [join $modes { and }]"]
        }
    }
    return [join $parts " = "]
}

set settings [lsort $settings]
puts ""
puts "Hold cells by the path class of their endpoints (cells shared by several endpoints split evenly)"
puts [format "%-20s %9s %8s %9s %8s %8s  %s" class endpoints cells "area um2" "min ps" "med ps" \
    "cells by the mode and corner of the smallest hold slack"]
set total_cells 0
set total_area 0
foreach class [concat $classes {"no endpoint"}] {
    if {![dict exists $table $class]} continue
    set cells [dict get $table $class cells]
    set area [expr {[dict exists $table $class area] ? [dict get $table $class area] : 0}]
    set total_cells [expr {$total_cells + $cells}]
    set total_area [expr {$total_area + $area}]
    set parts {}
    foreach setting $settings {
        if {[dict exists $table $class "by $setting"]} {
            lappend parts [format "%s %.0f" [setting_label $setting] [dict get $table $class "by $setting"]]
        }
    }
    set low "-"
    set middle "-"
    if {[dict exists $class_slacks $class]} {
        set sorted [lsort -real [dict get $class_slacks $class]]
        set low [format %.1f [lindex $sorted 0]]
        set middle [format %.1f [lindex $sorted [expr {[llength $sorted] / 2}]]]
    }
    puts [format "%-20s %9d %8.0f %9.1f %8s %8s  %s" $class \
        [expr {[dict exists $end_count $class] ? [dict get $end_count $class] : 0}] $cells $area \
        $low $middle [join $parts ", "]]
}
puts [format "%-20s %9d %8.0f %9.1f" total [dict size $endpoints] $total_cells $total_area]
puts "Hold cells serving endpoints of more than one class: $shared"
puts ""
puts "Largest starts of the served paths (bit indices dropped)"
set ranked [lsort -real -decreasing -index 1 [lmap {key cells} $bus_cells { list $key $cells }]]
foreach entry [lrange $ranked 0 11] {
    puts [format "%8.0f  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts ""
set through 0
dict for {end via} $endpoints { if {$via eq "logic"} { incr through } }
puts "Endpoints reached only through logic: $through"
puts "Setting: mode and corner of the endpoint's smallest hold slack; modes within $tie_ps ps of it share it."
puts "min ps, med ps: smallest and median of the endpoints' hold slacks in their setting scene."
puts "Wrote $out_dir/endpoints.tsv, in [expr {[clock seconds] - $began}] s"
exit 0
