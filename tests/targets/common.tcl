# ============================================================================
# common.tcl    Loading and verdicts shared by the target scripts
# ============================================================================

set project_root [file normalize [file join [file dirname [info script]] ../..]]
set flow_home    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_128x64}

set passed 0
set failed 0

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

proc verdict {name ok figure} {
    if {$ok} {
        puts "PASS $name: $figure"
        incr ::passed
    } else {
        puts "FAIL $name: $figure"
        incr ::failed
    }
}

# A target that cannot be judged fails, with exit code 2 to tell it from a
# miss.
proc cannot_judge {name reason} {
    puts "FAIL $name: cannot judge, $reason"
    puts "$::passed passed, [expr {$::failed + 1}] failed"
    exit 2
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed ? 1 : 0}]
}

# Runs the body of a target script. Any Tcl error counts as a failure to run.
proc run_target {name body} {
    if {[catch {uplevel #0 $body} message]} {
        set first [lindex [split $::errorInfo \n] 0]
        cannot_judge $name "the script stopped: $first"
    }
    finish
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc input_path {name variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        cannot_judge $name "no input given in $variable"
    }
    set path $::env($variable)
    if {![file readable $path]} { cannot_judge $name "cannot read $path" }
    return $path
}

# Cell libraries of one corner come first, because the first sets the time
# unit (ps). The SRAM views are typical only and serve every corner.
proc read_corner_libraries {name corner} {
    foreach vt {RVT LVT SLVT} {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain \
                $::platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]]
            if {![llength $found]} { cannot_judge $name "no $family $vt library at corner $corner" }
            read_liberty [lindex $found 0]
        }
    }
    foreach master $::macro_masters { read_liberty $::platform_dir/lib/NLDM/$master.lib }
}

# A database is read as it is. A DEF needs the technology, cell and SRAM LEF.
proc read_layout {name path} {
    if {[file extension $path] eq ".odb"} {
        read_db $path
    } elseif {[file extension $path] eq ".def"} {
        read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
        foreach flavour {R L SL} {
            read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
        }
        foreach master $::macro_masters { read_lef $::platform_dir/lef/$master.lef }
        read_def $path
    } else {
        cannot_judge $name "$path is neither a database (.odb) nor a DEF"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} { cannot_judge $name "$path holds no design" }
    return $block
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Standard cells with logic. Taps, fillers and decaps are physical only.
proc logic_cell {master} {
    if {[$master isBlock]} { return 0 }
    expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}}
}

proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# A clock port whose net still reaches more register or SRAM clock pins than
# the tree builder may leave unbuffered (ten) has no tree yet, and its
# arrivals say nothing about one.
proc check_clock_tree {name block clocks} {
    foreach clock $clocks {
        set bterm [$block findBTerm $clock]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            cannot_judge $name "no net on clock port $clock"
        }
        set direct 0
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[[$iterm getInst] getMaster] isBlock]} {
                incr direct
            }
        }
        if {$direct > 10} {
            cannot_judge $name "$direct clock pins hang on the net of port $clock, so its tree is not built"
        }
    }
}
