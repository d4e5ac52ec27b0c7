# ==============================================================================
# setup.tcl: libraries, corners and checkpoint loading
# ==============================================================================

set design       $::env(DESIGN)
# Speed grade: the 1.05 GHz grade has no suffix, the 1.10 GHz grade builds
# under build/<level>_1100 from the same scripts
set grade_suffix [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? "_$::env(GRADE)" : ""}]
set build_dir    build/$design$grade_suffix
set partition_dir build/rse_partition$grade_suffix
set report_dir   $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

file mkdir $report_dir
# Eight threads unless FLOW_THREADS sets another count. The Makefile gives
# the 1.10 GHz grade seven. Results repeat exactly at one count.
set flow_threads 8
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
    set flow_threads $::env(FLOW_THREADS)
}
set_thread_count $flow_threads
source flow/report_vt.tcl

# Known Liberty warnings of the kit
suppress_message STA 1212
suppress_message STA 1111

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Setup is repaired at SS and hold is checked at FF. A session that writes
# timing views loads exactly one corner (CORNER), or the fast view gets the
# slow clock-to-output.
array set corner_tag {ss SS ff FF tt TT}
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corners [list $::env(CORNER)]
} else {
    set corners {ss ff}
}
define_corners {*}$corners

set vt_flavours {LVT RVT SLVT}
foreach corner $corners {
    set tag $corner_tag($corner)
    foreach vt $vt_flavours {
        foreach group {AO INVBUF OA SIMPLE} {
            foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz] {
                if {[string match *250407* $lib]} continue
                read_liberty -corner $corner $lib
            }
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # The table macro has one typical view, derated in the SDC
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    if {$design eq "kohuhu_rse"} {
        read_liberty -corner $corner $partition_dir/abstract/rse_partition_$corner.lib
    }
}

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
if {$design eq "kohuhu_rse"} {
    read_lef $partition_dir/abstract/rse_partition.lef
}

# ------------------------------------------------------------------------------
# Cell use
# ------------------------------------------------------------------------------
# Synthesis maps to LVT. Repair may swap cells on failing paths to SLVT at
# both levels, and flow/report_vt.tcl stops a stage whose SLVT share is above
# a quarter of the cells. ALLOW_SLVT=0 holds SLVT back for a trial.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL* ICGx*DC_*}
set allow_slvt 1
if {[info exists ::env(ALLOW_SLVT)] && $::env(ALLOW_SLVT) ne ""} {
    set allow_slvt $::env(ALLOW_SLVT)
}
if {!$allow_slvt} {
    lappend dont_use *_ASAP7_75t_SL
}

# ------------------------------------------------------------------------------
# Checkpoint, constraints and parasitics
# ------------------------------------------------------------------------------
# The partition ends on M6, so that the top can pass over it on M7 to M9.
set max_routing_layer [expr {$design eq "rse_partition" ? "M6" : "M7"}]
# Clock nets run on M4 and up in the partition. At the top they cross the
# die, 250 to 500 um from the clk port to the spine taps and the partition
# pins. On M4 and M5, in the spine's congestion, the east taps came out 31 to
# 53 ps behind the west ones after routing (run 021, trial A). The top's
# clock nets are given M6 and M7, which have the lowest resistance and where
# M7 is nearly free. The global router does not hold them to that range: in
# run 031 the spine's root net ran mostly on M2 to M4, and its east arm
# arrived 18.6 ps after its west arm at SS (1.10 GHz; trace in run 032).
set clock_min_layer [expr {$design eq "kohuhu_rse" ? "M6" : "M4"}]

proc load_checkpoint {stage} {
    global build_dir max_routing_layer clock_min_layer
    read_db $build_dir/$stage.odb
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal M2-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
    }
    read_constraints
}

proc read_constraints {} {
    global design platform_dir dont_use grade_suffix
    set_dont_use $dont_use
    set ::rse_flow 1
    read_sdc constraints/$design$grade_suffix.func.sdc
    source $platform_dir/setRC.tcl
    # Clock nets are estimated on the layer they mostly run on, M5 in the
    # partition and M6 at the top, not at the platform's average
    set_wire_rc -clock -layer [expr {$design eq "kohuhu_rse" ? "M6" : "M5"}]
    # The platform leaves M8 and M9 without resistance, which stops IR analysis
    set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.0E-10
    set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.0E-10
}

# ------------------------------------------------------------------------------
# Stage report
# ------------------------------------------------------------------------------
proc report_stage {stage} {
    global report_dir
    set file $report_dir/$stage.txt
    file delete $file
    puts "== $stage"
    report_design_area
    foreach command {
        {report_worst_slack -max -digits 1}
        {report_tns -max -digits 1}
        {report_worst_slack -min -digits 1}
        {report_tns -min -digits 1}
    } {
        eval $command
        eval $command >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -scenes ss -fields {fanout capacitance slew} -digits 1 >> $file
    report_checks -path_delay min -scenes ff -fields {fanout capacitance slew} -digits 1 >> $file
    report_checks -path_delay max -scenes ss -group_path_count 20 -format end >> $file
    report_checks -path_delay min -scenes ff -group_path_count 20 -format end >> $file
    report_vt_share $report_dir/${stage}_vt.txt
}
