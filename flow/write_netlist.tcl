# ============================================================================
# write_netlist.tcl    Netlist of a stage database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries 1
read_db [input_file NETLIST_DB ""]
write_verilog $::env(NETLIST_OUT)
