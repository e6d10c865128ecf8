# ============================================================================
# scan_shift.sdc    Scan shift mode constraints of harmonium_tsb
# ============================================================================

# Times in ps and loads in fF, as in the ASAP7 Liberty.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives every clock port at 100 MHz in shift.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]
create_clock -name clk_tod  -period 10000 [get_ports clk_tod]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# Scan ports are budgeted at 30% of the shift period
set scan_port_delay {
  clk_core  3000
  clk_reg   3000
  clk_tod   3000
}

source [file join [file dirname [info script]] common.sdc]
