# ==============================================================================
# pdn_partition.tcl: partition power grid on M1 to M6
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
# Standard cell grid
# ------------------------------------------------------------------------------
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block's
# supply pins, which the top reaches from M7. The M5 straps stand 2.7 um
# apart, so that the thin rails carry current over short runs only: at
# 5.4 um the static drop was 0.55% against the partition's 0.5%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Table macros
# ------------------------------------------------------------------------------
# The macros' supply pins are M4 bars, joined to the M5 straps above them.
define_pdn_grid -name table -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid table -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_pdn.odb
