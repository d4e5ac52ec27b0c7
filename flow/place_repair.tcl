# ==============================================================================
# place_repair.tcl: electrical and setup repair, detailed placement
# ==============================================================================

source flow/setup.tcl
load_checkpoint 5_1_global_place
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
# Repair buffers crowd the top's spine, so cells may move up to 22 um
# along the rows and 54 um across them (DPL-0036 with the default).
detailed_placement -max_displacement {400 200}
optimize_mirroring
check_placement -verbose

# Cells added by repair join the supply nets
global_connect

estimate_parasitics -placement
report_stage 5_2_place
write_db $build_dir/5_2_place.odb
