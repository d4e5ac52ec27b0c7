# ==============================================================================
# route_global.tcl: global route, repair on routed estimates, antennas
# ==============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
# The top runs the stage in three sessions (see "The top's sessions" below):
# ROUTE_STEP=repair with ROUTE_ROUND 1 and 2, then the final route from
# ROUTE_SOURCE. The partition runs it in one session from the tree database.
set top    [expr {$design eq "kohuhu_rse"}]
set step   [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : ""}]
set source [expr {[info exists ::env(ROUTE_SOURCE)] ? $::env(ROUTE_SOURCE) : "6_cts"}]
if {$step ni {"" repair} || ($step eq "repair" && !$top)} {
    error "route_global: ROUTE_STEP '$step' is not a step of $design"
}
load_checkpoint $source
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# M2 and M3 carry the cells' pin access, so they keep the most spare tracks.
# With the partition's 0.50, 0.30 and 0.15, the top's first route needed 14
# to 18 extra iterations for gcells of the spine's centre, and a route of
# the repaired design 28 or more, after which its detours read -740 ps
# (trial 038a). At 0.35, 0.25 and 0.10 the repaired design routed after two
# extra iterations at +14.0 ps.
if {$top} {
    set_global_routing_layer_adjustment M2 0.35
    set_global_routing_layer_adjustment M3 0.25
    set_global_routing_layer_adjustment M4-$max_routing_layer 0.10
} else {
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
}
# The top's spine overflowed for more than 15 minutes of extra iterations
# in run 004, so the top allows congestion and the report records it. Any
# overflow left stops the estimate below (EST-0005).
if {$top} {
    set congestion_options {-congestion_iterations 50 -allow_congestion}
} else {
    set congestion_options {-congestion_iterations 50}
}
if {$top && $step eq "repair"} {
    set round  $::env(ROUTE_ROUND)
    set target 7_1_repair_$round
    set first_report $report_dir/${target}_congestion.rpt
    set first_stage  ${target}_before
} elseif {$top} {
    set target 7_1_global_route
    set first_report $report_dir/7_1_congestion.rpt
    set first_stage  7_1_global_route
} else {
    set target 7_1_global_route
    set first_report $report_dir/7_1_congestion.rpt
    set first_stage  7_1_global_route_before_repair
}
global_route {*}$congestion_options \
    -congestion_report_file $first_report \
    -verbose
estimate_parasitics -global_routing
report_stage $first_stage

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------
# Under incremental routing each buffer that repair adds is routed again at
# once. In the 12 um spine one repair_design ran for more than 30 minutes
# that way (run 006). The 20 um spine routes without overflow, and the whole
# repair took about ten minutes there (trial on run 015), so both levels repair
# here. The top's hold margin is 10 ps: at 20 ps some 2,500 of its
# endpoints, nearly all within the margin, took a buffer each.
set hold_margin [expr {$top ? 10 : 20}]

# Wire capacitance for the top's setup and slew repair
# On run 017 the extracted wire capacitance of the top's nets was 1.11 times
# the global-route estimate at the median and 1.20 at the upper quartile, and
# the slew and setup misses after routing sat on those nets. The top's
# design and setup repair therefore see the platform's layer capacitance
# times 1.2.
proc scale_layer_capacitance {factor} {
    global platform_dir
    set stream [open $platform_dir/setRC.tcl]
    set count 0
    foreach line [split [read $stream] \n] {
        if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
            incr count
        }
    }
    close $stream
    if {$count != 6} {
        error "route_global: $count of the layers M2 to M7 found in setRC.tcl"
    }
}

# The partition's round, under incremental routing
proc repair_round {first setup_margin} {
    global hold_margin
    if {$first} {
        repair_design
    }
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0
    detailed_placement -max_displacement {400 200}
}

# ------------------------------------------------------------------------------
# The top's sessions
# ------------------------------------------------------------------------------
# The top's incremental routes after a repair broke in runs 035 to 037: they
# stopped on a gcell usage below zero (GRT-0228, GRT-0229) or left routes
# reading -622 ps. Without repair here, the 1.10 GHz top missed setup by
# 52.9 ps after its ECO stage (run 036).
#
# The top therefore routes once in each of three sessions, and no session
# routes incrementally. Each repair round (ROUTE_STEP=repair) routes, writes
# the routes' parasitics as SPEF with the layer capacitance times 1.2, reads
# it back and repairs without the router: the nets that the repair edits are
# estimated from placement, as in the ECO stage, and every other net keeps
# its route's parasitics. Hold repair sees the platform's capacitance on the
# edited nets and the scaled SPEF on the others, which can hide a few ps of
# hold; the ECO stage repairs hold again on extraction. The second round
# repairs setup with 10 ps of margin, as the partition's does. The last
# session routes the repaired design afresh and writes the stage's database.
if {$top && $step eq "repair"} {
    set cells_before [llength [[ord::get_db_block] getInsts]]
    # The estimate writes a file for each corner, named with the corner
    scale_layer_capacitance 1.2
    estimate_parasitics -global_routing -spef_file $build_dir/${target}.spef
    foreach corner $corners {
        set spef $build_dir/${target}_$corner.spef
        if {[llength $corners] == 1 && ![file exists $spef]} {
            set spef $build_dir/${target}.spef
        }
        read_spef -corner $corner $spef
    }
    est::set_parasitics_src placement
    if {$round == 1} {
        repair_design
    }
    repair_timing -setup -setup_margin [expr {$round == 1 ? 0 : 10}] -repair_tns 100
    scale_layer_capacitance 1.0
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0
    detailed_placement -max_displacement {400 200}
    check_placement -verbose
    report_stage $target
    puts "route_global: round $round, [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added"
    write_db $build_dir/$target.odb
    exit
}

if {!$top} {
    global_route -start_incremental
    repair_round 1 0
    global_route -end_incremental {*}$congestion_options \
        -congestion_report_file $report_dir/7_1_congestion_repair.rpt

    # Second round
    # The top's 500 hold buffers and their legalization took setup from 0 to
    # -19 ps and hold from +10 to -11 ps (run 017), and one round left the
    # partition at -16 ps, which extraction took to -20.5 ps (release trial on
    # the revised budgets). Both levels repair once more on the new routes, the
    # partition with 10 ps of setup margin.
    estimate_parasitics -global_routing
    report_stage 7_1_global_route_first_repair

    # An incremental route that ends with overflow leaves the next incremental
    # session without routes (EST-0005 at the 1.10 GHz top of run 030, where
    # the first round's hold buffers left two gcells of the spine over). The
    # design is then routed again in full, with iterations enough to end
    # without overflow, before the second round.
    global_route -start_incremental
    if {[catch {estimate_parasitics -global_routing} message]} {
        puts "route_global: no routes after the first round ($message), routing again in full"
        catch {global_route -end_incremental -allow_congestion}
        global_route -congestion_iterations 100 \
            -congestion_report_file $report_dir/7_1_congestion_again.rpt
        estimate_parasitics -global_routing
        global_route -start_incremental
    }
    repair_round 0 10
    global_route -end_incremental {*}$congestion_options \
        -congestion_report_file $report_dir/7_1_congestion_repair_2.rpt
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit has no diode cell, so repair_antennas only warns (GRT-0246). At the
# top, without the incremental pass above, it also dropped the global routes
# (EST-0005 at the estimate below), so the top skips it.
if {$design ne "kohuhu_rse"} {
    repair_antennas -iterations 3 -ratio_margin 20
}
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 7_1_global_route
write_db $build_dir/7_1_global_route.odb
