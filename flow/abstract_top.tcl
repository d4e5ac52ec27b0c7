# ==============================================================================
# abstract_top.tcl: the routed top's abstract (LEF) for chip integration
# ==============================================================================

source flow/setup.tcl
load_checkpoint 8_final
file mkdir $build_dir/abstract
write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
