# ==============================================================================
# final.tcl: fill, extraction and the routed level's views
# ==============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
load_checkpoint 7_2_route
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
set fill_cells {}
foreach flavour {R L} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/8_final.spef
}

report_stage 8_final
report_clock_skew -digits 1 > $report_dir/8_final_skew.txt
report_clock_latency -digits 1 > $report_dir/8_final_latency.txt

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/8_final.v
write_sdc $build_dir/8_final.sdc
