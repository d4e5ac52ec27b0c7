# ==============================================================================
# place_global.tcl: global placement of one level
# ==============================================================================

source flow/setup.tcl
load_checkpoint 4_pdn

# The top's cells live in narrow channels between blocks that obstruct M1 to
# M6. There the placer's congestion estimate inflated them by half, and past
# an overflow of about 0.3 the placement diverged (GPL-0305) in each of four
# settings. The top therefore skips the initial placement, stops at an overflow
# of 0.35 and leaves the rest to the legalizer, without timing weights.
if {$design eq "rse_partition"} {
    global_placement -timing_driven -routability_driven -density 0.60
} else {
    global_placement -density 0.45 -skip_initial_place -overflow 0.35
    detailed_placement -max_displacement {400 200}
}
global_connect

estimate_parasitics -placement
report_stage 5_1_global_place
write_db $build_dir/5_1_global_place.odb
