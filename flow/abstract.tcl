# ==============================================================================
# abstract.tcl: partition LEF and one-corner Liberty view
# ==============================================================================

# Run once per corner, with CORNER set, so that each view sees one corner only.
# The SDC is read without a driving cell, which the model would count into
# every arc.
source flow/setup.tcl
set corner $::env(CORNER)
set source $::env(ABSTRACT_SOURCE)
set ::rse_timing_model 1
set routed [file exists $build_dir/$source.spef]
if {$routed} {
    set ::clock_tree_built 1
}
load_checkpoint $source

# A routed source brings its extracted parasitics and its clock tree
if {$routed} {
    read_spef $build_dir/$source.spef
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

# The model must not carry the clock source latency
set_clock_latency -source 0 [all_clocks]

set abstract_dir $build_dir/abstract
file mkdir $abstract_dir
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
    $abstract_dir/${design}_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}
