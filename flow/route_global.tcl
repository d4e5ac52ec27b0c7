# ==============================================================================
# route_global.tcl: global route, repair on routed estimates, antennas
# ==============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
load_checkpoint 6_cts
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# M2 and M3 carry the cells' pin access, so they keep the most spare tracks.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
# The top's spine overflowed for more than 15 minutes of extra iterations
# in run 004, so the top stops after ten and keeps its overflow, which the
# congestion report records.
if {$design eq "kohuhu_rse"} {
    set congestion_options {-congestion_iterations 10 -allow_congestion}
} else {
    set congestion_options {-congestion_iterations 50}
}
global_route {*}$congestion_options \
    -congestion_report_file $report_dir/7_1_congestion.rpt \
    -verbose
estimate_parasitics -global_routing
report_stage 7_1_global_route_before_repair

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------
global_route -start_incremental
repair_design
# The top's setup misses after the tree lie in its clock skew, which setup
# repair cannot mend, so at the top only hold is repaired here.
if {$design ne "kohuhu_rse"} {
    repair_timing -setup -setup_margin 0 -repair_tns 100
}
repair_timing -hold -hold_margin 20 -setup_margin 0
detailed_placement -max_displacement {400 200}
global_route -end_incremental {*}$congestion_options \
    -congestion_report_file $report_dir/7_1_congestion_repair.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
repair_antennas -iterations 3 -ratio_margin 20
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 7_1_global_route
write_db $build_dir/7_1_global_route.odb
