# ==============================================================================
# route_detail.tcl: detailed route from the global route's guides
# ==============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
load_checkpoint 7_1_global_route
set_propagated_clock [all_clocks]

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer $max_routing_layer \
    -output_drc $report_dir/7_2_route_drc.rpt \
    -output_maze $report_dir/7_2_route_maze.log \
    -droute_end_iter 64 \
    -verbose 1

check_antennas -report_file $report_dir/7_2_route_antenna.rpt

write_db $build_dir/7_2_route.odb
