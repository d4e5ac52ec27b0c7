# ==============================================================================
# scan.tcl: scan flop replacement on the synthesized netlist
# ==============================================================================

source flow/setup.tcl

read_verilog $build_dir/1_synth.v
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Flop replacement
# ------------------------------------------------------------------------------
# The scan twin has two more pins, so the cell is rebuilt under its own name
# rather than swapped. Synchronizer first stages stay plain. Until the chains
# are stitched, SI reads the flop's own QN and leaves no input floating.
set replaced 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    if {[string match *first_stage* $name]} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr replaced
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set flop_count 0
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master_name]} continue
    incr flop_count
    if {![string match SDFH* $master_name]} {
        lappend plain "[$inst getName] $master_name"
    }
}

set report [open $report_dir/2_scan.txt w]
puts $report "flops                  $flop_count"
puts $report "replaced by scan flops $replaced"
puts $report "left without scan      [llength $plain]"
foreach line $plain {
    puts $report "  $line"
}
close $report
puts "scan: $replaced of $flop_count flops replaced, [llength $plain] left plain"


report_vt_share $report_dir/2_scan_vt.txt

write_db $build_dir/2_scan.odb
