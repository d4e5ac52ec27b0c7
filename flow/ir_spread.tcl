# ==============================================================================
# ir_spread.tcl: the routed top with its partitions' supply pins in pieces
# ==============================================================================
# Reads the routed top's DEF with an abstract of the partition whose M6
# supply straps are cut into pieces (flow/split_supply_pins.py), and writes
# it as a database for sign-off's static drop check. Everything else, grid,
# cells, routing and bump feed points, is the routed top's own.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set grade_suffix [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? "_$::env(GRADE)" : ""}]
set build_dir    build/kohuhu_rse$grade_suffix
set spread_dir   $build_dir/ir_spread

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $spread_dir/rse_partition.lef
read_def $build_dir/8_final.def

set block [ord::get_db_block]
set partitions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rse_partition"} {
        incr partitions
    }
}
if {$partitions != 6} {
    error "ir_spread: found $partitions partitions in $build_dir/8_final.def, expected 6"
}
set pieces 0
foreach name {VDD VSS} {
    set mterm [[[ord::get_db] findMaster rse_partition] findMTerm $name]
    foreach mpin [$mterm getMPins] {
        incr pieces [llength [$mpin getGeometry]]
    }
}
puts "ir_spread: 6 partitions, $pieces supply pin pieces in the abstract"
write_db $build_dir/8_final_spread.odb
