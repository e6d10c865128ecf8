# ============================================================================
# clock_tree.tcl    Insertion delay, skew and intentional offsets
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Limits of the specification, in ps
set insertion_limit 350.0
set skew_limit      80.0
set offset_window   20.0
set offset_limit    150.0

# Release 1.2 builds clk_core for 15 ps less insertion at SS than the limit,
# so that a die integrating four bridges keeps that margin for balancing.
set insertion_goal  {clk_core SS 335.0}

# The plan fixes each offset at both corners before the build. A tap is cell
# delay, and the first full pass measured the FF offsets at 0.58 of the SS
# ones, so the FF values are the SS values times 0.58.
#                   group  SS       FF
set planned_offsets {
                    O1     -70.0    -41.0
                    O2     -50.0    -29.0
}

set clocks {clk_core clk_reg clk_tod}
set o2_registers {u_time_servo.time_count* u_time_servo.rate_trim*}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Rising clock arrival at a pin, midway between its early and late values, in
# ps. The derates are symmetric, so this is the arrival without them. Pins
# answer for their arrival directly where the timer offers it, and through
# the worst path at their vertex elsewhere.
proc clock_arrival {pin} {
    set values {}
    foreach limit {min max} {
        if {[catch {$pin arrival rise $limit} value]} {
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $limit]
            set value [expr {$path eq "NULL" || $path eq "" ? 1e30 : [$path arrival]}]
        }
        if {abs($value) > 1e-6} {
            cannot_judge clock_tree "no clock arrives at [get_full_name $pin]"
        }
        lappend values $value
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0 * 1e12}
}

proc spread {pins} {
    set low 1e9
    set high -1e9
    set total 0.0
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        set low  [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
        set total [expr {$total + $arrival}]
    }
    list [expr {$total / [llength $pins]}] $low $high
}

# Instance that drives a clock pin's net, or the port that does
proc pin_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { cannot_judge clock_tree "no net on [get_full_name $pin]" }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} { return [get_full_name [get_cells -of_objects $drivers]] }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {![llength $drivers] && [llength $ports] == 1} { return [get_full_name $ports] }
    cannot_judge clock_tree "[get_full_name $pin] has [llength $drivers] drivers"
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

run_target clock_tree {
    set input  [input_path clock_tree TARGET_INPUT]
    set corner [expr {[info exists ::env(TARGET_CORNER)] ? $::env(TARGET_CORNER) : "SS"}]
    if {$corner ni {SS FF}} { cannot_judge clock_tree "corner $corner is neither SS nor FF" }
    set sdc [expr {[info exists ::env(TARGET_SDC)] && $::env(TARGET_SDC) ne "" ?
                   $::env(TARGET_SDC) : "$project_root/constraints/func.sdc"}]
    if {![file readable $sdc]} { cannot_judge clock_tree "cannot read $sdc" }

    read_corner_libraries clock_tree $corner
    set block [read_layout clock_tree $input]
    check_clock_tree clock_tree $block $clocks

    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
        cannot_judge clock_tree "the constraints stopped: $message"
    }
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl

    # Parasitics from a given SPEF, else extracted from the routing, else
    # estimated from the placement
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {[info exists ::env(TARGET_SPEF)] && $::env(TARGET_SPEF) ne ""} {
        if {![file readable $::env(TARGET_SPEF)]} { cannot_judge clock_tree "cannot read $::env(TARGET_SPEF)" }
        read_spef $::env(TARGET_SPEF)
        set parasitics "read from $::env(TARGET_SPEF)"
    } elseif {$routed} {
        set rules $platform_dir/rcx_patterns.rules
        # The extraction reaches the timer through a SPEF read back.
        set spef [file join [file dirname $input] clock_tree_[string tolower $corner].spef]
        extract_parasitics -ext_model_file $rules
        write_spef $spef
        read_spef $spef
        set parasitics "extracted from the routing"
    } else {
        # Clock wires are estimated on M5, where the tree is routed, since the
        # platform's average of all layers has over twice its resistance.
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set parasitics "estimated from the placement, clock wires on M5"
    }
    puts "Corner $corner, parasitics $parasitics"

    # Some timers compute arrivals only on a report, so timing is updated here.
    sta::find_timing 1

    # ------------------------------------------------------------------------
    # Offset groups
    # ------------------------------------------------------------------------

    set sram_cells {}
    foreach master $macro_masters {
        lappend sram_cells {*}[get_cells -quiet -filter "ref_name == $master" *]
    }
    set o1_pins {}
    foreach pin [get_pins -quiet -of_objects $sram_cells -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {clk rclk wclk}} { lappend o1_pins $pin }
    }
    set o2_pins [get_pins -quiet -of_objects [get_cells -quiet $o2_registers] \
                     -filter "is_register_clock == 1"]
    if {![llength $o2_pins]} { cannot_judge clock_tree "no register matches $o2_registers" }

    set offset_names [dict create]
    foreach pin [concat $o1_pins $o2_pins] { dict set offset_names [get_full_name $pin] 1 }
    set group_pins [dict create O1 $o1_pins O2 $o2_pins]

    # ------------------------------------------------------------------------
    # Trees outside the offsets
    # ------------------------------------------------------------------------

    puts [format "%-9s %7s %9s %9s %9s" clock pins "mean ps" "min ps" "max ps"]
    foreach clock $clocks {
        set plain {}
        foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
            if {![dict exists $offset_names [get_full_name $pin]]} { lappend plain $pin }
        }
        if {![llength $plain]} { cannot_judge clock_tree "no register outside the offsets on $clock" }
        lassign [spread $plain] mean low high
        puts [format "%-9s %7d %9.1f %9.1f %9.1f" $clock [llength $plain] $mean $low $high]
        if {$high <= 0.0} { cannot_judge clock_tree "arrivals on $clock are ideal" }
        if {$clock eq "clk_core"} { set reference $mean }
        verdict "insertion $clock $corner" [expr {$high <= $insertion_limit}] \
            [format "%.1f ps, limit %.0f ps" $high $insertion_limit]
        lassign $insertion_goal goal_clock goal_corner goal
        if {$clock eq $goal_clock && $corner eq $goal_corner} {
            verdict "goal insertion $clock $corner" [expr {$high <= $goal}] \
                [format "%.1f ps, goal %.0f ps" $high $goal]
        }
        verdict "skew $clock $corner" [expr {$high - $low <= $skew_limit}] \
            [format "%.1f ps, limit %.0f ps" [expr {$high - $low}] $skew_limit]
    }

    # ------------------------------------------------------------------------
    # Offsets against the plain clk_core registers
    # ------------------------------------------------------------------------

    # Every offset pin is judged against the window on its own, since a group
    # mean within the window can hide a tap whose pins lie far from the plan.
    foreach {group planned_ss planned_ff} $planned_offsets {
        set planned [expr {$corner eq "SS" ? $planned_ss : $planned_ff}]
        set pins [dict get $group_pins $group]
        if {$group eq "O1" && [llength $pins] != 14} {
            verdict "offset $group $corner" 0 "[llength $pins] SRAM clock pins, expected 14"
            continue
        }

        # Pins by tap
        set taps [dict create]
        set offsets [dict create]
        foreach pin $pins {
            set name [get_full_name $pin]
            dict set offsets $name [expr {[clock_arrival $pin] - $reference}]
            dict lappend taps [pin_driver $pin] $name
        }

        set values [dict values $offsets]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts ""
        puts [format "%-6s %5s %9s %9s %9s %9s" group pins "plan ps" "mean ps" "min ps" "max ps"]
        puts [format "%-6s %5d %9.1f %9.1f %9.1f %9.1f" $group [llength $pins] $planned $mean \
                  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

        puts [format "%-6s %-24s %-22s %4s %9s %9s %9s" group tap cell pins "mean ps" "worst ps" "off ps"]
        set outside {}
        set worst_name ""
        set worst_off -1.0
        set largest 0.0
        foreach tap [lsort -dictionary [dict keys $taps]] {
            set names [dict get $taps $tap]
            set tap_total 0.0
            set tap_worst ""
            foreach name $names {
                set offset [dict get $offsets $name]
                set off [expr {abs($offset - $planned)}]
                set tap_total [expr {$tap_total + $offset}]
                if {$tap_worst eq "" || $off > abs($tap_worst - $planned)} { set tap_worst $offset }
                if {$off > $offset_window} { lappend outside $name }
                if {$off > $worst_off} {
                    set worst_off $off
                    set worst_name $name
                }
                set largest [expr {max($largest, abs($offset))}]
            }
            set cell [expr {[get_cells -quiet $tap] eq "" ? "-" : [get_property [get_cells $tap] ref_name]}]
            puts [format "%-6s %-24s %-22s %4d %9.1f %9.1f %+9.1f" $group $tap $cell [llength $names] \
                      [expr {$tap_total / [llength $names]}] $tap_worst [expr {$tap_worst - $planned}]]
        }

        puts [format "%-6s %-24s %-56s %9s %9s" group tap pin "offset ps" "off ps"]
        foreach tap [lsort -dictionary [dict keys $taps]] {
            foreach name [lsort -dictionary [dict get $taps $tap]] {
                set offset [dict get $offsets $name]
                puts [format "%-6s %-24s %-56s %9.1f %+9.1f" $group $tap $name $offset [expr {$offset - $planned}]]
            }
        }

        set worst_offset [dict get $offsets $worst_name]
        verdict "offset $group $corner" \
            [expr {![llength $outside] && $largest <= $offset_limit}] \
            [format "%d of %d pins within %.0f ps of %.0f ps planned, worst %.1f ps at %s, largest %.1f ps (limit %.0f), mean %.1f ps" \
                 [expr {[llength $pins] - [llength $outside]}] [llength $pins] $offset_window $planned \
                 $worst_offset $worst_name $largest $offset_limit $mean]
    }
}
