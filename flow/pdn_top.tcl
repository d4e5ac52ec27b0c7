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
# The channel cells' rails on M1 and M2 are tied by vertical M3 straps,
# which block no horizontal track. Each M3 strap
# rises to the M8 strap of its net through one stack of single-row vias, so
# that the stacks take a few M4 and M6 tracks at two heights of the spine.
# Straps on M5 and M6 with a stack on every rail, as in the first passes,
# took a track near every rail on M4 and M6. The M8 offset puts one strap of
# each net across the spine. M7 to M9 run over everything.
#
# M8 and M9 carry only supply. At a 21.6 um pitch a third of the 16 um bump
# pads covered no strap of their own net, and the straps' 0.4 ohm a square
# gave 12% of drop in the first top-level analysis. At a 10.8 um pitch every
# pad covers a strap of each net. M8 stays at its 2 um maximum width.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.162 -spacing 0.090 -pitch 5.4  -offset 5.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 0.8   -pitch 10.8 -offset 7.9
add_pdn_stripe -grid core -layer M9 -width 3.2   -spacing 0.8   -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M8} -max_rows 1 -cut_pitch {0.078 0.078}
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
