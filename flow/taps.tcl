# ============================================================================
# taps.tcl    Row cuts around macros, end caps and well taps
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries 0
read_db $results_dir/scan_swap.odb

# Row pieces too short for a tap of their own are dropped, so that no cell
# can land out of reach of a tap beside a macro.
tapcell \
    -distance        $tap_distance \
    -tapcell_master  $tap_master \
    -endcap_master   $tap_master \
    -halo_width_x    $macro_halo \
    -halo_width_y    $macro_halo \
    -row_min_width   $min_row_piece

save_stage taps
