# ============================================================================
# write_port_reset.tcl    Core reset kept off the stream table write port
# ============================================================================

set flow_home    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library_dir  $flow_home/platforms/asap7/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_128x64}

set table_master  fakeregfile_128x64
set write_pins    {wen_in waddr_in wdata_in wmask_in}
set enable_pin    wen_in
set reset_module  u_core_reset_sync

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc cannot_judge {reason} {
    puts "FAIL write-port reset: cannot judge, $reason"
    exit 2
}

proc name_of {object} { get_full_name $object }

proc has_liberty {cell} { expr {[get_property $cell liberty_cell] ni {"" NULL}} }

# Cell outputs and input ports that drive a net, as pairs of kind and
# object. A net without one cannot be traced further and stops the check.
# The pins of a cell that the libraries lack have no direction, so such a
# cell on the net is named as the cause.
proc net_drivers {net} {
    global driver_cache
    set key [name_of $net]
    if {![info exists driver_cache($key)]} {
        set drivers {}
        foreach pin [get_pins -of_objects $net -filter "direction == output"] { lappend drivers pin $pin }
        foreach port [get_ports -of_objects $net -filter "direction == input"] { lappend drivers port $port }
        if {![llength $drivers]} {
            foreach pin [get_pins -of_objects $net] {
                set cell [get_cells -of_objects $pin]
                if {![has_liberty $cell]} {
                    cannot_judge "cell [name_of $cell] of [get_property $cell ref_name] has no Liberty view"
                }
            }
            cannot_judge "net $key has no driver"
        }
        set driver_cache($key) $drivers
    }
    return $driver_cache($key)
}

# Registers, latches and macros end a trace. Clock gates and every other
# cell with a Liberty view are passed through from all of their inputs.
proc cell_kind {cell} {
    global registers
    if {[info exists registers([name_of $cell])]} { return register }
    if {![has_liberty $cell]} {
        cannot_judge "cell [name_of $cell] of [get_property $cell ref_name] has no Liberty view"
    }
    if {[get_property $cell is_clock_gate]} { return clock_gate }
    return logic
}

proc input_pins {cell} { get_pins -of_objects $cell -filter "direction == input" }

# Walks back from the given input pins, breadth first, and returns a dict
# with the register outputs and ports reached (sources), the number of cells
# passed (cells), and the shortest path to a net of the stop list (path).
# A path names the start pin, each cell passed with the input taken, and the
# driver of the stop net.
proc trace_back {start_pins {stop_nets {}}} {
    set queue {}
    foreach pin $start_pins { lappend queue $pin [get_property $pin lib_pin_name] }
    array set seen_nets {}
    array set seen_cells {}
    set sources [dict create]
    set path ""

    while {[llength $queue]} {
        set queue [lassign $queue pin step]
        set net [get_nets -of_objects $pin]
        if {$net eq ""} { cannot_judge "pin [name_of $pin] is not connected" }
        set net_name [name_of $net]
        if {[info exists seen_nets($net_name)]} continue
        set seen_nets($net_name) 1

        foreach {kind driver} [net_drivers $net] {
            if {$path eq "" && $net_name in $stop_nets} { set path "$step < [name_of $driver]" }
            if {$kind eq "port"} {
                dict set sources [name_of $driver] port
                continue
            }
            set cell [get_cells -of_objects $driver]
            set cell_name [name_of $cell]
            if {[cell_kind $cell] eq "register"} {
                dict set sources [name_of $driver] $cell_name
            } elseif {![info exists seen_cells($cell_name)]} {
                set seen_cells($cell_name) 1
                set master [regsub {_ASAP7_75t_\w+$} [get_property $cell ref_name] ""]
                foreach input [input_pins $cell] {
                    lappend queue $input "$step < $master [name_of $input]"
                }
            }
        }
    }
    dict create sources $sources cells [array size seen_cells] path $path
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if {[catch {
    if {![info exists ::env(WRITE_PORT_NETLIST)] || $::env(WRITE_PORT_NETLIST) eq ""} {
        cannot_judge "no netlist given in WRITE_PORT_NETLIST"
    }
    set netlist $::env(WRITE_PORT_NETLIST)
    set top [expr {[info exists ::env(WRITE_PORT_TOP)] ? $::env(WRITE_PORT_TOP) : "harmonium_tsb"}]
    if {![file readable $netlist]} { cannot_judge "cannot read $netlist" }
    puts "Write-port reset check of $netlist"

    # Slow corner cells of every threshold flavour, then the SRAM views
    foreach vt {RVT LVT SLVT} {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            set found [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
            if {![llength $found]} { cannot_judge "no $family $vt library in $library_dir" }
            read_liberty [lindex [lsort $found] 0]
        }
    }
    foreach master $macro_masters { read_liberty $library_dir/$master.lib }

    read_verilog $netlist
    link_design $top

    array set registers {}
    foreach cell [all_registers -cells] { set registers([name_of $cell]) $cell }
    if {![array size registers]} { cannot_judge "$netlist holds no registers" }

    # ------------------------------------------------------------------------
    # Stream table write port
    # ------------------------------------------------------------------------

    set tables [get_cells -filter "ref_name == $table_master" *]
    if {[llength $tables] != 1} {
        cannot_judge "[llength $tables] instances of $table_master, expected one"
    }
    set table [lindex $tables 0]
    puts "Stream table: [name_of $table] ($table_master)"

    set roles [dict create]
    foreach group $write_pins {
        set pins {}
        foreach pin [input_pins $table] {
            if {[regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""] eq $group} { lappend pins $pin }
        }
        if {![llength $pins]} { cannot_judge "[name_of $table] has no $group pin" }

        set drivers {}
        set ports 0
        dict for {source cell} [dict get [trace_back $pins] sources] {
            if {$cell eq "port"} {
                incr ports
            } elseif {$cell ni $drivers} {
                lappend drivers $cell
                dict lappend roles $cell $group
            }
        }
        if {![llength $drivers]} { cannot_judge "no register drives $group" }
        puts [format "  %-9s %3d pins from %3d registers and %d ports" $group [llength $pins] [llength $drivers] $ports]
    }

    # ------------------------------------------------------------------------
    # Synchronized core reset
    # ------------------------------------------------------------------------

    # The last stage is the synchronizer register that feeds no other one.
    set stages {}
    foreach name [array names registers] {
        if {[regexp "^${reset_module}\[./\]" $name]} { lappend stages $name }
    }
    if {![llength $stages]} { cannot_judge "no register of $reset_module" }
    set earlier {}
    foreach stage $stages {
        dict for {source cell} [dict get [trace_back [input_pins $registers($stage)]] sources] {
            if {$cell ne $stage && $cell in $stages} { lappend earlier $cell }
        }
    }
    set last {}
    foreach stage [lsort $stages] {
        if {$stage ni $earlier} { lappend last $stage }
    }
    if {[llength $last] != 1} {
        cannot_judge "[llength $last] last stages in $reset_module: [join $last {, }]"
    }
    set last [lindex $last 0]

    set reset_nets {}
    foreach pin [get_pins -of_objects $registers($last) -filter "direction == output"] {
        set net [get_nets -of_objects $pin]
        if {$net ne ""} { lappend reset_nets [name_of $net] }
    }
    if {![llength $reset_nets]} { cannot_judge "the output of $last is not connected" }
    puts "Core reset: net [join $reset_nets {, }] from $last, last of [llength $stages] stages"

    # ------------------------------------------------------------------------
    # Verdicts
    # ------------------------------------------------------------------------

    # Every input of a register counts, so the clock pin brings in the enable
    # of each clock gate on its way.
    set judged 0
    set failed 0
    foreach register [lsort -dictionary [dict keys $roles]] {
        set groups [join [lsort -unique [dict get $roles $register]] ,]
        set trace [trace_back [input_pins $registers($register)] $reset_nets]
        set path [dict get $trace path]
        if {$enable_pin in [dict get $roles $register]} {
            set verdict PASS
            set detail [expr {$path eq "" ? "write enable" : "write enable, reset allowed: $path"}]
        } else {
            incr judged
            if {$path eq ""} {
                set verdict PASS
                set detail "no reset among [dict get $trace cells] cells"
            } else {
                set verdict FAIL
                set detail "reset at $path"
                incr failed
            }
        }
        puts [format "%s %-44s %-17s %s" $verdict $register $groups $detail]
    }
    if {!$judged} { cannot_judge "no write-port register besides the write enable" }
} message]} {
    cannot_judge "the script stopped: [lindex [split $::errorInfo \n] 0]"
}

if {$failed} {
    puts "FAIL write-port reset: $failed of $judged registers besides the write enable take the core reset"
    exit 1
}
puts "PASS write-port reset: none of $judged registers besides the write enable takes the core reset"
exit 0
