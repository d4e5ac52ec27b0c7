# ==============================================================================
# route_detail.tcl: fill and detailed route
# ==============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
load_checkpoint 7_1_global_route
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Fill and decap go in ahead of the router, which then keeps its wires clear
# of them.
# Repair places SLVT cells at both levels, which need fill of their own
# implant (DPL-0050 otherwise).
set flavours {R L SL}
set fill_cells {}
foreach flavour $flavours {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# DROUTE_END_ITER stops a trial early, with the violations left listed
set end_iteration [expr {$design eq "kohuhu_rse" ? 20 : 64}]
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
    set end_iteration $::env(DROUTE_END_ITER)
}
detailed_route \
    -output_drc $report_dir/7_2_route_drc.rpt \
    -output_maze $report_dir/7_2_route_maze.log \
    -droute_end_iter $end_iteration \
    -verbose 1

check_antennas -report_file $report_dir/7_2_route_antenna.rpt

write_db $build_dir/7_2_route.odb
