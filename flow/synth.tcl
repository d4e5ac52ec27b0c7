# ==============================================================================
# synth.tcl: Yosys synthesis of one level
# ==============================================================================

yosys -import

set design     $::env(DESIGN)
set output_dir $::env(OUTPUT_DIR)
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ------------------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------------------
set logic_libs {}
foreach group {AO INVBUF OA SIMPLE} {
    lappend logic_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz]
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

foreach lib [concat $logic_libs $flop_lib] {
    read_liberty -lib $lib
}
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty -lib $lib_dir/fakeram_256x64.lib

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The behavioural clock gate is replaced by flow/rse_clock_gate.v.
set sources [list rtl/rse_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
    if {[file tail $file] ni {rse_pkg.sv rse_clock_gate.sv}} {
        lappend sources $file
    }
}
lappend sources flow/rse_clock_gate.v

set slang_options [list -D SYNTHESIS --top $design]
if {$design eq "kohuhu_rse"} {
    lappend slang_options --blackboxed-module rse_partition
} else {
    lappend slang_options --keep-hierarchy
}
if {[info exists ::env(TRANSFORMS)] && $::env(TRANSFORMS) ne ""} {
    lappend slang_options -G TRANSFORMS=$::env(TRANSFORMS)
}
read_slang {*}$slang_options {*}$sources
setattr -unset init
hierarchy -check -top $design

# A register whose signal the RTL marks keep is not merged with an equal one
setattr -set keep 1 w:* a:keep %i {%ci1:+$dff[Q]} c:* %i

# The final adder of each multiply-add stays a module of its own until it is
# mapped. Flattened with its stage, ABC folded the prefix tree into a
# 21-cell chain of 788 ps at SS, because the stage's delay target leaves it
# room. Mapped alone it keeps its levels.
set adders {}
if {$design eq "rse_partition"} {
    set adders {rse_prefix_adder*}
    select -assert-any {*}$adders
    setattr -mod -set keep_hierarchy 1 {*}$adders
}

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------
# ABC is run below, on the kit's cells with a delay target.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v

# Registers keep the name of the signal that they drive
yosys rename -wire
opt -purge

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so every plain flop must come out as DFFHQN.
dfflibmap -liberty $flop_lib \
    -dont_use DFFHQx4_ASAP7_75t_L \
    -dont_use DFFLQ*_ASAP7_75t_L \
    -dont_use SDF*_ASAP7_75t_L
opt

# ------------------------------------------------------------------------------
# Logic
# ------------------------------------------------------------------------------
# The top's voter subtracts and compares 24-bit IDs, which ABC's default
# script folds into carry chains close to 300 ps slower. At the top, SOP balancing
# and delay mapping with resizing keep them fast for 13% more area. The
# partition's datapath meets with the default script, apart from its final
# adders, which the default script maps as a ripple chain of 838 ps at SS
# even at a target of 250 ps. The top's script maps them in 296 ps.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set library_options {}
foreach lib $logic_libs {
    lappend library_options -liberty $lib
}
foreach pattern $dont_use {
    lappend library_options -dont_use $pattern
}
set delay_script "+strash;&get,-n;&st;&syn2;&if,-g,-K,6;&synch2;&nf,{D};&put;buffer,-c;topo;stime,-c;upsize,-c,{D};dnsize,-c,{D}"

if {$design eq "kohuhu_rse"} {
    abc -D 600 -script $delay_script {*}$library_options
} else {
    abc -D 250 -script $delay_script {*}$library_options {*}$adders
    abc -D 800 {*}$library_options $design
    setattr -mod -unset keep_hierarchy {*}$adders
    flatten
    opt_clean
}

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------
file mkdir $output_dir/reports
tee -o $output_dir/reports/1_synth_check.txt check -assert
set stat_options {}
foreach lib [concat $logic_libs $flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib_dir/fakeram_256x64.lib] {
    lappend stat_options -liberty $lib
}
tee -o $output_dir/reports/1_synth_stat.txt stat {*}$stat_options

write_verilog -noattr -noexpr -nohex -nodec $output_dir/1_synth.v

# The partition is a hardened block without parameters, but the front end
# leaves its elaboration values on each blackbox instance. They are dropped
# from the netlist, which the place and route tools would otherwise reject.
if {$design eq "kohuhu_rse"} {
    set channel [open $output_dir/1_synth.v]
    set netlist [read $channel]
    close $channel
    set count [regsub -all {rse_partition #\((\s*\.\w+\([^()]*\),?)*\s*\)} $netlist {rse_partition} netlist]
    if {$count != 6} {
        error "synth: found $count parameterized partition instances, expected 6"
    }
    set channel [open $output_dir/1_synth.v w]
    puts -nonewline $channel $netlist
    close $channel
}
