# ==============================================================================
# final.tcl: extraction and the routed level's views
# ==============================================================================

source flow/setup.tcl
set ::clock_tree_built 1

# The top's final stage follows the second round of its ECO stage
load_checkpoint [expr {$design eq "kohuhu_rse" ? "7_4_eco" : "7_2_route"}]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Extraction drops the router's patches, so the database and DEF come first.
write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/8_final.v
write_sdc $build_dir/8_final.sdc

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

set stream [open $report_dir/clock_latency.txt w]
puts $stream [format "mean_register_latency_ps %.1f" [mean_clock_arrival clk ss]]
close $stream
