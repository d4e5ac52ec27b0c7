# ==============================================================================
# place_repair.tcl: electrical and setup repair, detailed placement
# ==============================================================================

source flow/setup.tcl
load_checkpoint 5_1_global_place

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
source flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Core reset synchronizer
# ------------------------------------------------------------------------------
# Its output gates in_ready at the west edge and out_valid at the east edge
# within one cycle, under output budgets of 430 and 380 ps. The placer drew it
# towards the register port's loads, 400 um from in_ready (-38 ps). The
# synchronizer and its bypass gates are put 40% along the spine, where both
# ports meet their budgets, and then legalized with the rest.
if {$design eq "kohuhu_rse"} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cluster {}
    foreach inst [$block getInsts] {
        if {[string match u_reset_pipeline.u_reset_synchronizer.* [$inst getName]]} {
            lappend cluster $inst
        }
    }
    # Bypass gates: the whole cone from the second stage to the core_reset_n
    # net. Following one input of each gate left an inverter of the cone at
    # the east end, and in_ready missed by 282 ps.
    set nets [list [$block findNet core_reset_n]]
    if {[lindex $nets 0] eq "NULL"} {
        error "place_repair: core_reset_n net not found"
    }
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[string match u_reset_pipeline.* [$driver getName]] || $driver in $cluster} continue
                lappend cluster $driver
                foreach input [$driver getITerms] {
                    set input_net [$input getNet]
                    if {[$input isInputSignal] && $input_net ne "NULL" && ![llength [$input_net getBTerms]]} {
                        lappend next $input_net
                    }
                }
            }
        }
        set nets $next
    }
    if {[llength $cluster] < 3} {
        error "place_repair: reset synchronizer cluster has [llength $cluster] cells"
    }
    set die [$block getDieArea]
    set anchor_x [expr {int(0.4 * [$die xMax])}]
    set anchor_y [expr {int(0.5 * [$die yMax])}]
    foreach inst $cluster {
        $inst setLocation $anchor_x $anchor_y
        $inst setPlacementStatus PLACED
        puts "place_repair: [$inst getName] to the reset anchor"
    }

    # The credit return is registered at the result queue, where out_ready
    # enters under its 380 ps budget. The placer drew the register to its
    # load at the issue stage, 480 um west, which left out_ready 300 ps
    # short. It is put at the east end of the spine.
    set credit [$block findInst {u_result_queue.credit_return$_SDFF_PN0_}]
    if {$credit eq "NULL"} {
        error "place_repair: credit return register not found"
    }
    $credit setLocation [expr {int(0.97 * [$die xMax])}] $anchor_y
    $credit setPlacementStatus PLACED

    # fp_last has one inverter, placed among the voter's loads 350 um east
    # of its flop. The enable of the fingerprint's own clock gate, beside
    # the flop, took fp_last from it and crossed 700 um of spine (+6.5 ps
    # at 1.10 GHz, run 027). Loads within 60 um of the flop get a copy of
    # the inverter beside it.
    set flop [$block findInst {u_fingerprint.fp_last$_SDFF_PN0_}]
    if {$flop eq "NULL"} {
        error "place_repair: fp_last register not found"
    }
    lassign [$flop getLocation] flop_x flop_y
    set inverters {}
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match INV* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            lappend inverters $inst
        }
    }
    if {[llength $inverters] != 1} {
        error "place_repair: [llength $inverters] inverters on fp_last's register, one expected"
    }
    set inverter [lindex $inverters 0]
    set near {}
    foreach iterm [[[$inverter findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $flop_x) + abs($y - $flop_y) <= 60 * $dbu} {
            lappend near $iterm
        }
    }
    if {[llength $near]} {
        set copy [odb::dbInst_create $block [$inverter getMaster] fp_last_local_inverter]
        [$copy findITerm A] connect [[$flop findITerm QN] getNet]
        set local_net [odb::dbNet_create $block fp_last_local]
        [$copy findITerm Y] connect $local_net
        foreach iterm $near {
            $iterm disconnect
            $iterm connect $local_net
            puts "place_repair: [[$iterm getInst] getName] takes fp_last from beside its register"
        }
        $copy setLocation $flop_x $flop_y
        $copy setPlacementStatus PLACED
    }
}

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
# Synthesis leaves one tie cell per constant for the whole level, whose net
# reached 2.7 ns of slew across the top. Each load gets its own tie cell.
# The clock nets are left to the tree builder. Repair had strung wire
# buffers on the top's clk net, 150 ps ahead of the tree's root.
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_nets {*}[get_nets -of_objects $source]
    }
}
set_dont_touch $clock_nets

repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
buffer_ports -inputs -outputs

# The constant test_mode crosses the top to its bypass gates, and repair
# leaves a net under case analysis alone (2.7 ns of slew in run 003). It is
# released for the electrical repair only.
if {$design eq "kohuhu_rse"} {
    unset_case_analysis [get_ports test_mode]
}
repair_design
if {$design eq "kohuhu_rse"} {
    set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Setup repair and legalization
# ------------------------------------------------------------------------------
# Repair buffers crowd the top's spine, where the default reach of 27 um
# left cells unplaced (DPL-0036). The reach is 400 um along rows, 200 across.
# Legalizing moved the top's worst path from -86 to -228 ps, so setup is
# repaired on a legal placement, once more after it is legalized again.
detailed_placement -max_displacement {400 200}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement -max_displacement {400 200}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement -max_displacement {400 200}
optimize_mirroring
check_placement -verbose

unset_dont_touch $clock_nets

# Cells added by repair join the supply nets
global_connect

estimate_parasitics -placement
report_stage 5_2_place
write_db $build_dir/5_2_place.odb
write_verilog $build_dir/5_2_place.v
