# ============================================================================
# handoff.tcl    Abstract, constraints, timing models and their references
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set view        $::env(HANDOFF_VIEW)
file mkdir $handoff_dir

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole outline, so the
# chip reaches it only at the signal pins on its edges and at the M8 and M9
# supply straps.
if {$view eq "abstract"} {
    read_db $results_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
    exit
}

# ----------------------------------------------------------------------------
# Scenes of both modes
# ----------------------------------------------------------------------------

# Hand-off corners, each mode at each. The parasitics are read per scene
# before the constraints, so that the port budgets are measured on the
# extracted clock tree.
set handoff_corners {SS TT FF}

proc open_handoff_scenes {} {
    set ::timing_corners $::handoff_corners
    read_scene_libraries
    read_db $::results_dir/final.odb
    foreach {mode variable fallback} $::timing_modes {
        set_mode $mode
        foreach corner $::timing_corners {
            define_scene ${corner}_$mode -mode $mode -liberty [corner_libraries $corner]
        }
    }
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $::results_dir/final.spef
    }
    foreach {mode variable fallback} $::timing_modes {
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
    set_mode [lindex $::timing_modes 0]
}

proc print_scene_slack {} {
    foreach scene [sta::scenes] {
        set scene_name [$scene name]
        puts [format "SLACK %-16s setup %10.3f  hold %10.3f" $scene_name \
            [worst_slack -max -scene $scene_name] [worst_slack -min -scene $scene_name]]
    }
}

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------

# The source constraints need the sign-off helper to place the port budgets
# at the mean clock arrival. Written back by the timer, each mode holds only
# plain values, with the chosen register clock pin as the budgets' reference.
if {$view eq "sdc"} {
    open_handoff_scenes
    foreach {mode variable fallback} $::timing_modes {
        write_sdc -mode $mode -digits 6 $handoff_dir/$mode.sdc
    }
    print_scene_slack
    exit
}

# The written files in place of the sources, for the same slack
if {$view eq "constraints"} {
    open_handoff_scenes
    print_scene_slack
    exit
}

# ----------------------------------------------------------------------------
# One mode at one corner
# ----------------------------------------------------------------------------

if {![regexp {^(model|reference)_(\w+)_(ss|tt|ff)$} $view -> kind mode corner_name]} {
    stage_fail "unknown hand-off view $view"
}

# Only one corner is loaded. With several in one session every model takes
# the slow clock-to-output, which hides hold misses at the chip level.
set ::timing_corners [list [string toupper $corner_name]]
read_scene_libraries
read_db $results_dir/final.odb

# SDC_FILE names constraints without set_driving_cell, so that no arc counts
# the clock port's driver. The chip applies its own.
read_spef $results_dir/final.spef
read_constraints

# In shift the enable's case moves from the port to the scan flops, or the
# flops behind clock gates would drop out of the model.
set cases [dict get $::test_cases $mode]
unset_case_analysis [get_ports [dict keys $cases]]
set_test_cases $cases
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model leaves out exceptions that have -to. In these constraints they all
# join two clocks, and each reset port keeps its own exceptions by -from, so
# no arc at the ports is tightened.
if {$kind eq "model"} {
    set model_name ${design_name}_${mode}_$corner_name
    write_timing_model -library_name $model_name -cell_name $design_name \
        $handoff_dir/$model_name.lib
    exit
}

# ----------------------------------------------------------------------------
# Reference port timing
# ----------------------------------------------------------------------------

# Port timing of the routed block as the model states it: checks at the input
# ports and clock-to-output at the output ports, both against an ideal clock
# edge at the clock port, with zero slew at every port. The model leaves
# clock uncertainty to the chip, so it is taken out here too.
set_clock_uncertainty 0 [all_clocks]

set interfaces {
    sw_    {sw_*}
    phy_   {phy_*}
    reg_   {reg_*}
    tod_   {tod_*}
    scan_  {scan_in* scan_out*}
}

# First, middle and last port of a sorted list
proc sample_ports {ports} {
    set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
    set count [llength $names]
    if {!$count} { return {} }
    lsort -unique -dictionary [lmap index [list 0 [expr {$count / 2}] [expr {$count - 1}]] {
        lindex $names $index
    }]
}

proc worst_path {args} {
    lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 0
}

proc clock_port {clock} {
    get_full_name [lindex [get_property $clock sources] 0]
}

set lines {}
foreach {interface patterns} $interfaces {
    foreach direction {input output} {
        set ports [get_ports -quiet $patterns -filter "direction == $direction"]
        foreach name [sample_ports $ports] {
            set port [get_ports $name]

            # Checks of an input against its own clock, launched and
            # captured on rising edges at time 0
            if {$direction eq "input"} {
                set any [worst_path -from $port -path_delay max]
                if {$any eq ""} { puts "no path from $name"; continue }
                set clock [get_property $any startpoint_clock]
                set period [get_property $clock period]
                foreach edge {rise fall} {
                    foreach {check delay} {setup max hold min} {
                        set end [worst_path -${edge}_from $port -rise_to $clock -path_delay $delay]
                        if {$end eq ""} continue
                        set data [expr {[get_property $end arrival] \
                            - [get_property [lindex [get_property $end points] 0] arrival]}]
                        set required [get_property $end required]
                        set value [expr {$check eq "setup" ? $data - ($required - $period) : $required - $data}]
                        lappend lines [format "%-6s %-24s %-10s %-5s %10.3f" \
                            $check $name [clock_port $clock] $edge $value]
                    }
                }
                continue
            }

            # Clock-to-output of an output on its own clock
            set any [worst_path -to $port -path_delay max]
            if {$any eq ""} { puts "no path to $name"; continue }
            set clock [get_property $any endpoint_clock]
            foreach edge {rise fall} {
                foreach {arc delay} {late max early min} {
                    set end [worst_path -rise_from $clock -${edge}_to $port -path_delay $delay]
                    if {$end eq ""} continue
                    lappend lines [format "%-6s %-24s %-10s %-5s %10.3f" \
                        $arc $name [clock_port $clock] $edge [get_property $end arrival]]
                }
            }
        }
    }
}

set handle [open $::env(REFERENCE_FILE) w]
puts $handle "# $mode $corner_name"
puts $handle [join $lines \n]
close $handle
puts "[llength $lines] reference values"
