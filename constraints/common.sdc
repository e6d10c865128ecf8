# ============================================================================
# common.sdc    Constraints shared by the functional and shift modes
# ============================================================================

# Sourced by func.sdc and scan_shift.sdc after their clocks, case analysis and
# scan_port_delay. Times in ps and loads in fF.

# ----------------------------------------------------------------------------
# Margins and derates
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so they carry 10% at every corner.
set sram_masters {
  fakeram_256x128     8
  fakeram7_256x32     2
  fakeram_256x64      2
  fakeregfile_128x64  1
}
foreach master [dict keys $sram_masters] {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$master]
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Intentional clock offsets
# ----------------------------------------------------------------------------

# O1 clocks every SRAM early and O2 the time counter and rate word registers.
# Each group is found by query and must match, or the offset would silently
# vanish. The SRAMs are found by master and counted. The servo registers are
# found by their flattened names in u_time_servo, written with the dot that
# synthesis uses or the slash of a hierarchical netlist.

set sram_cells [dict create]
set gate_cells {}
foreach cell [get_cells -hierarchical *] {
  # Taps and fill have no timing view, which reads as empty or NULL
  set view [get_property $cell liberty_cell]
  if {$view eq "" || $view eq "NULL"} {
    continue
  }
  set master [get_name $view]
  if {[dict exists $sram_masters $master]} {
    dict lappend sram_cells $master $cell
  }
  if {[string match ICG* $master]} {
    lappend gate_cells $cell
  }
}
set sram_clock_pins {}
dict for {master count} $sram_masters {
  set cells [expr {[dict exists $sram_cells $master] ? [dict get $sram_cells $master] : {}}]
  if {[llength $cells] != $count} {
    error "O1: [llength $cells] instances of $master, expected $count"
  }
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      lappend sram_clock_pins $pin
    }
  }
}
if {[llength $sram_clock_pins] != 14} {
  error "O1: [llength $sram_clock_pins] SRAM clock pins, expected 14"
}

set servo_clock_pins {}
foreach register {time_count rate_trim} {
  set cells [get_cells -quiet "u_time_servo.$register* u_time_servo/$register*"]
  set pins [get_pins -quiet -of_objects $cells -filter "is_register_clock == 1"]
  if {![llength $pins]} {
    error "O2: no register matches u_time_servo.$register*"
  }
  lappend servo_clock_pins {*}$pins
}

# A clock gate takes its clock about one tree level (50 ps) ahead of the
# registers behind it, so until the tree is built its enable is timed that
# much early.
set gate_clock_pins {}
foreach pin [get_pins -quiet -of_objects $gate_cells -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    lappend gate_clock_pins $pin
  }
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency -70 $sram_clock_pins
  set_clock_latency -50 $servo_clock_pins
  if {[llength $gate_clock_pins]} {
    set_clock_latency -50 $gate_clock_pins
  }
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

proc chain_ports {name chains} {
  get_ports [lmap chain $chains { format "%s\[%d\]" $name $chain }]
}

set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17}

# clk_core: switch pipeline (north), PHY (south), chains 0 to 17
set core [at_mean_arrival clk_core]
set core_scan [dict get $scan_port_delay clk_core]

set_input_delay  {*}$core -min 0          [get_ports sw_* -filter "direction == input"]
set_input_delay  {*}$core -max 450        [get_ports sw_* -filter "direction == input"]
set_output_delay {*}$core -min 0          [get_ports sw_* -filter "direction == output"]
set_output_delay {*}$core -max 450        [get_ports sw_* -filter "direction == output"]

set_input_delay  {*}$core -min 0          [get_ports phy_rx_*]
set_input_delay  {*}$core -max 350        [get_ports phy_rx_*]
set_output_delay {*}$core -min 0          [get_ports phy_tx_*]
set_output_delay {*}$core -max 350        [get_ports phy_tx_*]

set_input_delay  {*}$core -min 0          [chain_ports scan_in  $core_chains]
set_input_delay  {*}$core -max $core_scan [chain_ports scan_in  $core_chains]
set_output_delay {*}$core -min 0          [chain_ports scan_out $core_chains]
set_output_delay {*}$core -max $core_scan [chain_ports scan_out $core_chains]

# scan_mode drives nothing inside the block, and takes the scan budget so
# that no input is left without a clock
set_input_delay  {*}$core -min 0          [get_ports scan_mode]
set_input_delay  {*}$core -max $core_scan [get_ports scan_mode]

# clk_reg: register port and chain 18 (west)
set reg [at_mean_arrival clk_reg]
set reg_scan [dict get $scan_port_delay clk_reg]

set_input_delay  {*}$reg  -min 0          [get_ports reg_* -filter "direction == input"]
set_input_delay  {*}$reg  -max 4000       [get_ports reg_* -filter "direction == input"]
set_output_delay {*}$reg  -min 0          [get_ports reg_* -filter "direction == output"]
set_output_delay {*}$reg  -max 4000       [get_ports reg_* -filter "direction == output"]

set_input_delay  {*}$reg  -min 0          [chain_ports scan_in  18]
set_input_delay  {*}$reg  -max $reg_scan  [chain_ports scan_in  18]
set_output_delay {*}$reg  -min 0          [chain_ports scan_out 18]
set_output_delay {*}$reg  -max $reg_scan  [chain_ports scan_out 18]

# clk_tod: time-of-day port and chain 19 (west)
set tod [at_mean_arrival clk_tod]
set tod_scan [dict get $scan_port_delay clk_tod]

set_input_delay  {*}$tod  -min 0          [get_ports tod_* -filter "direction == input"]
set_input_delay  {*}$tod  -max 3200       [get_ports tod_* -filter "direction == input"]
set_output_delay {*}$tod  -min 0          [get_ports tod_* -filter "direction == output"]
set_output_delay {*}$tod  -max 3200       [get_ports tod_* -filter "direction == output"]

set_input_delay  {*}$tod  -min 0          [chain_ports scan_in  19]
set_input_delay  {*}$tod  -max $tod_scan  [chain_ports scan_in  19]
set_output_delay {*}$tod  -min 0          [chain_ports scan_out 19]
set_output_delay {*}$tod  -max $tod_scan  [chain_ports scan_out 19]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Every crossing is a four-phase handshake or the pulse-per-second edge
# detector, with a two-flop synchronizer on each control bit and the data held
# until the synchronized acknowledge returns. Each direction is bounded to the
# core period, the shorter of its two clocks, so held data settles before the
# first synchronizer stage can sample the control that qualifies it. The same
# bounds hold in shift, where each chain stays in its own domain and no
# crossing carries scan data. No path joins clk_reg and clk_tod directly.

# Register requests and write data into the core
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_reg]  -to [get_clocks clk_core]
# No hold check, since a synchronizer takes every crossing
set_false_path -hold                     -from [get_clocks clk_reg]  -to [get_clocks clk_core]

# Core acknowledge, read data and status back to the register port
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No hold check, since a synchronizer takes every crossing
set_false_path -hold                     -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Time-of-day snapshot and pulse per second into the core
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_tod]  -to [get_clocks clk_core]
# No hold check, since a synchronizer takes every crossing
set_false_path -hold                     -from [get_clocks clk_tod]  -to [get_clocks clk_core]

# Snapshot acknowledge back to the time-of-day port
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_tod]
# No hold check, since a synchronizer takes every crossing
set_false_path -hold                     -from [get_clocks clk_core] -to [get_clocks clk_tod]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through the reset
# synchronizer of its domain, and the register port samples all three through
# its own synchronizers. The release must reach every first stage within one
# core period, the shortest of the three.

# Each reset carries an input delay on its own clock, so that no input is
# unclocked, and the bounds below take the place of the single-cycle check.
set_input_delay  {*}$core -min 0   [get_ports rst_core_n]
set_input_delay  {*}$core -max 350 [get_ports rst_core_n]
set_input_delay  {*}$reg  -min 0   [get_ports rst_reg_n]
set_input_delay  {*}$reg  -max 350 [get_ports rst_reg_n]
set_input_delay  {*}$tod  -min 0   [get_ports rst_tod_n]
set_input_delay  {*}$tod  -max 350 [get_ports rst_tod_n]

# Core reset into its synchronizer and the register port status
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_core_n]
# No hold check on an asynchronous input
set_false_path -hold                     -from [get_ports rst_core_n]

# Register port reset into its synchronizer
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_reg_n]
# No hold check on an asynchronous input
set_false_path -hold                     -from [get_ports rst_reg_n]

# Time-of-day reset into its synchronizer and the register port status
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_tod_n]
# No hold check on an asynchronous input
set_false_path -hold                     -from [get_ports rst_tod_n]
