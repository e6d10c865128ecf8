# ============================================================================
# func.sdc    Functional mode constraints of harmonium_tsb
# ============================================================================

# Times in ps and loads in fF, as in the ASAP7 Liberty.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 1000  [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]
create_clock -name clk_tod  -period 6400  [get_ports clk_tod]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# Scan ports are budgeted at 30% of their chain's clock period
set scan_port_delay {
  clk_core  300
  clk_reg   3000
  clk_tod   1920
}

source [file join [file dirname [info script]] common.sdc]
