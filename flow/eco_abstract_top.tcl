# ==============================================================================
# eco_abstract_top.tcl: abstract LEF of the ECO'd top
# ==============================================================================

source flow/setup.tcl
set build_dir $::env(ECO_DIR)
load_checkpoint 8_final
file mkdir $build_dir/abstract
write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
