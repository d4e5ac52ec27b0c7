# ==============================================================================
# place_repair.tcl: electrical and setup repair, detailed placement
# ==============================================================================

source flow/setup.tcl
load_checkpoint 5_1_global_place

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
# Synthesis leaves one tie cell per constant for the whole level, whose net
# reached 2.7 ns of slew across the top. Each load gets its own tie cell.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# ------------------------------------------------------------------------------
# Setup repair and legalization
# ------------------------------------------------------------------------------
# Repair buffers crowd the top's spine, where the default reach of 27 um
# left cells unplaced (DPL-0036). The reach is 400 um along rows, 200 across.
# Legalizing moved the top's worst path from -86 to -228 ps, so setup is
# repaired on a legal placement, once more after it is legalized again.
detailed_placement -max_displacement {400 200}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement -max_displacement {400 200}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement -max_displacement {400 200}
optimize_mirroring
check_placement -verbose

# Cells added by repair join the supply nets
global_connect

estimate_parasitics -placement
report_stage 5_2_place
write_db $build_dir/5_2_place.odb
write_verilog $build_dir/5_2_place.v
