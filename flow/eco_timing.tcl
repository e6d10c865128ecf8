# ============================================================================
# eco_timing.tcl    ECO stage timing as the sign-off reads it
# ============================================================================

# Sourced after common.tcl, read_scene_libraries and read_db. Every corner of
# timing_corners gets a mode of its own (func_FF, scan_shift_FF and so on) and
# one scene named as in the other stages (FF_func). The sign-off times each
# corner in a session of its own, and its port budgets count from a different
# register at each corner, which one mode for all corners cannot express.

set ::clock_tree_built 1
if {![info exists eco_name]} { set eco_name eco }

# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------

set scene_modes {}
foreach {mode variable fallback} $timing_modes {
    set sdc [input_file $variable $fallback]
    foreach corner $timing_corners {
        set libraries [corner_libraries $corner]
        if {![llength [lsearch -all $libraries *_${corner}_*]]} {
            stage_fail "no $corner cell libraries read before eco_timing.tcl"
        }
        set_mode ${mode}_$corner
        define_scene ${corner}_$mode -mode ${mode}_$corner -liberty $libraries
        lappend scene_modes ${mode}_$corner ${corner}_$mode $mode $sdc
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction reaches the timer only through a SPEF that is read back. It is
# read before the constraints, because these measure the clock arrivals
# behind the tree as they are read. Read after them, as in the 1.0 stages,
# the budgets count from arrivals without wires (run 016).
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    set spef $::results_dir/${name}_extracted.spef
    write_spef $spef
    read_spef $spef
}
read_extraction $eco_name

# ----------------------------------------------------------------------------
# Output budgets
# ----------------------------------------------------------------------------

# The layout timer takes an output's reference pin as a capturing clock pin
# (late for hold, early for setup, with reconvergence credit), while the
# sign-off takes its arrival as for an input (early for hold, late for setup).
# Each output budget against a reference pin is therefore set against the
# clock edge, with that pin's arrival in the scene folded into the value. The
# values are fixed when the constraints are read, so a stage that resizes
# clock drivers times its result in a new session.
proc output_budget {scene args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} { return [timer_set_output_delay {*}$args] }
    set pin [lindex $args $at+1]
    set args [lreplace $args $at $at+1]
    foreach option {-rise -fall -clock_fall -add_delay} {
        if {$option in $args} { error "output budget with $option against a reference pin" }
    }
    set clock [lindex [get_clocks [lindex $args [lsearch -exact $args -clock]+1]] 0]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set head "([get_name $clock] ^) r "
    set found [string first $head $text]
    if {$found < 0 || [scan [string range $text $found+[string length $head] end] %f:%f early late] != 2} {
        error "no arrival of [get_name $clock] at [get_full_name $pin] in $scene"
    }
    set arrival [dict create -min [expr {$early - $rise}] -max [expr {$late - $rise}]]
    set sides [lmap side {-min -max} { if {$side in $args} { set side } else continue }]
    if {![llength $sides]} { set sides {-min -max} }
    set options [lsearch -all -inline -not -regexp [lrange $args 0 end-2] {^-(min|max)$}]
    foreach side $sides {
        timer_set_output_delay {*}$options $side \
            [expr {[lindex $args end-1] - [dict get $arrival $side]}] [lindex $args end]
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The sign-off's helper ranks the registers of a clock over every scene of
# the session and takes the one nearest the mean at all of them. While a mode
# is read, the scene list is narrowed to that mode's own scene, so each corner
# counts from the register nearest its own mean, as in the sign-off.
proc read_mode_constraints {mode scene sdc} {
    rename ::sta::scenes ::sta::every_scene
    proc ::sta::scenes {} [list list [sta::find_scene $scene]]
    rename ::set_output_delay ::timer_set_output_delay
    interp alias {} ::set_output_delay {} output_budget $scene
    utl::teeStringBegin
    set failed [catch {read_sdc -mode $mode $sdc} message]
    set log [utl::teeStringEnd]
    interp alias {} ::set_output_delay {}
    rename ::timer_set_output_delay ::set_output_delay
    rename ::sta::scenes {}
    rename ::sta::every_scene ::sta::scenes
    if {$failed} { stage_fail "constraints of $mode: $message" }
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $log]
    foreach message $::scene_messages {
        set warnings [lsearch -all -inline -not $warnings "*$message*"]
    }
    if {[llength $warnings]} {
        stage_fail "constraints of $mode: [join [lrange $warnings 0 4] "\n"]"
    }
}

# Both modes at every corner
foreach {mode scene plain sdc} $scene_modes {
    read_mode_constraints $mode $scene $sdc
}

# Test controls
foreach {mode scene plain sdc} $scene_modes {
    set cases [dict get $test_cases $plain]
    set_mode $mode
    unset_case_analysis [get_ports [dict keys $cases]]
    set_test_cases $cases
}
set_mode [lindex $scene_modes 0]

# Wire values for estimates
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
