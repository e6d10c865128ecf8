# ============================================================================
# pdn.tcl    Power grid from M1 rails to M9 block pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries 0
read_db $results_dir/taps.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers

foreach {layer width spacing pitch offset} $rail_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
        -followpins
}
foreach {layer width spacing pitch offset} $core_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAM supply pins are horizontal M4 bars across the whole macro. Dense
# M5 straps over each macro pick them up and join the M6 straps above. The
# grid keeps no halo above and below the macro, so that the core straps
# still reach the rails of the first row there.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo 0 $macro_halo 0]
foreach {layer width spacing pitch offset} $sram_straps {
    add_pdn_stripe -grid sram -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supplies 1

save_stage pdn
