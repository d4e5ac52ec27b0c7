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

# The model's input constraints are scalars, taken at the transition that the
# partition was closed with (a BUFx4 drive). Each data input states the
# transition that it accepts, so that the top's repair buffers long nets to
# it and sign-off's electrical check judges it: 80 ps adds at most 17 ps to
# the partition's first cell at SS (BUFx2, 20 ps against 80 ps), within the
# 20 ps setup margin of the port budgets (doc/budgets.rst).
set max_input_transition 80
set file $abstract_dir/${design}_$corner.lib
set stream [open $file]
set text [read $stream]
close $stream
set limited 0
set lines {}
set kind ""
set pin ""
foreach line [split $text \n] {
    regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind pin
    lappend lines $line
    if {[regexp {^(\s*)direction : input;} $line -> indent] && $kind eq "pin" && $pin ni {clk VDD VSS}} {
        lappend lines "${indent}max_transition : $max_input_transition;"
        incr limited
    }
}
if {!$limited} {
    error "abstract: no input pin found in $file"
}
set stream [open $file w]
puts -nonewline $stream [join $lines \n]
close $stream
puts "abstract: max_transition $max_input_transition ps on $limited input pins of $file"

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}
