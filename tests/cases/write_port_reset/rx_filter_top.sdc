# ============================================================================
# rx_filter_top.sdc    Constraints of the receive filter case
# ============================================================================

# Times in ps and loads in fF, as in the ASAP7 Liberty.

create_clock -name clk_core -period 1000 [get_ports clk_core]
set_case_analysis 0 [get_ports scan_en]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_input_delay  -clock clk_core 350 [get_ports {rst_core_n phy_rx_* gates* time_now* stt_*} -filter "direction == input"]
set_output_delay -clock clk_core 350 [all_outputs]
