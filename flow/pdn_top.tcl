# ==============================================================================
# pdn_top.tcl: top power grid, M8 and M9 over the partitions
# ==============================================================================

source flow/setup.tcl
load_checkpoint 3_floorplan

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Channel and mesh grid
# ------------------------------------------------------------------------------
# Rails on M1 and M2 and straps on M5 and M6 serve the channel cells and stop
# at the partitions, which block M1 to M6. M7 to M9 run over everything. Via
# arrays from M6 up get cut pitches that meet the kit's via spacing.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# A partition's supply pins are its M6 straps, joined to the M7 straps above.
define_pdn_grid -name partition -macro -cells rse_partition -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_pdn.odb
