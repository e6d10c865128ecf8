# ============================================================================
# synth.tcl    Flat gatesyn synthesis at the ASAP7 slow corner
# ============================================================================

# Run from the project root by tools/tools.mk, which passes the inputs in
# SYN_* environment variables.

set out $::env(SYN_DIR)
set_thread_count $::env(SYN_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The cell libraries come first, since the first file sets the units (ps, fF).
read_liberty $::env(SYN_CELL_LIBS)
read_liberty $::env(SYN_MACRO_LIBS)
read_lef $::env(SYN_LEFS)
flow_source $::env(SYN_RC)

# The thinnest logic cells (xp33, xp25, xp2 and x1p5) are barred: with them
# the walker's one-cycle loop missed the clock by 262 ps in the estimate. The
# xp5 and xp67 sizes take the synthesized cell area from 12,373 to 11,322 um2
# at the same clock (run 021). Delay cells are left to hold repair, and scan
# flops to the layout flow. DFFHQx4 and DFFLQx4 have no scan twin with a
# true output, so scan insertion could not swap them.
set_dont_use {
  *x1p*_ASAP7*
  *xp33_ASAP7*
  *xp25_ASAP7*
  *xp2_ASAP7*
  HB*_ASAP7*
  SDF*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set read_options {}
foreach folder $::env(SYN_INCLUDE) {
  lappend read_options -include $folder
}
foreach define $::env(SYN_DEFINES) {
  lappend read_options -define $define
}
foreach parameter $::env(SYN_PARAMETERS) {
  lappend read_options -parameter $parameter
}
read_rtl -top $::env(SYN_TOP) {*}$read_options $::env(SYN_RTL)

# Registers keep the names and polarity of the RTL, and none is merged or
# dropped as constant, so sign-off can pair every flop with its source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYN_SDC)

# Clock gates are kept as instantiated, including any held open.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell liberty_cell]
  if {$master ne "" && [string match ICG* [get_name $master]]} {
    lappend clock_gates $cell
  }
}
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Registers that load under an enable get a clock gate in place of the hold
# multiplexer ahead of each flop, where four or more share the enable. The
# inferred gates (clockgate$_N) tie their test enable low; the layout's scan
# swap joins it to scan_en. Gating every such register took the synthesized
# cell area from 11,339 to 11,240 um2 (368 gates for 2,155 bits), and the
# placement after the tree from 14,602 to 14,435 um2, but its first global
# routes left 8 gcell edges over capacity beside the centre column, among the
# walkers' registers (against 0 without gates). The walkers keep their
# multiplexers: 273 gates for 1,627 bits, 11,293 um2. At eight bits or more
# the area grew, since 1,512 bits kept their multiplexer behind the gate.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -except {u_rx_walker.* u_tx_walker.*}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# High effort also builds at the default effort and keeps the better result.
synthesize -effort high -stages $out/stages

write_netlist $out/$::env(SYN_TOP).v
write_register_record $out/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                 > $out/results.rpt
report_estimate -path_count 4  > $out/estimate.rpt
report_cell_usage -flat        > $out/cell_usage.rpt
report_self_check              > $out/self_check.rpt

# Cell count by kind and threshold voltage
set kinds {standard flop clock_gate rvt lvt slvt macro}
foreach kind $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    set found {macro}
  } else {
    set found {standard}
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      lappend found flop
    }
    if {[regexp {^ICG} $master]} {
      lappend found clock_gate
    }
    switch -regexp -- $master {
      {_SL$} { lappend found slvt }
      {_L$}  { lappend found lvt }
      {_R$}  { lappend found rvt }
    }
  }
  foreach kind $found {
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [get_property $cell area]}]
  }
}

set standard [dict get $counts standard]
set report [open $out/cell_count.rpt w]
puts $report [format "%-12s %8s %8s %12s" kind cells share area_um2]
foreach kind $kinds {
  set count [dict get $counts $kind]
  if {$kind eq "macro" || !$standard} {
    set share -
  } else {
    set share [format "%.1f%%" [expr {100.0 * $count / $standard}]]
  }
  puts $report [format "%-12s %8d %8s %12.1f" $kind $count $share [dict get $areas $kind]]
}
close $report
