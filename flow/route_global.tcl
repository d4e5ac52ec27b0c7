# ==============================================================================
# route_global.tcl: global route, repair on routed estimates, antennas
# ==============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
load_checkpoint 6_cts
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# M2 and M3 carry the cells' pin access, so they keep the most spare tracks.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
# The top's spine overflowed for more than 15 minutes of extra iterations
# in run 004, so the top allows congestion and the report records it. Any
# overflow left stops the estimate below (EST-0005). In run 034 six gcells
# of the spine's centre needed 18 extra iterations at 1.05 GHz and 14 at
# 1.10 GHz.
if {$design eq "kohuhu_rse"} {
    set congestion_options {-congestion_iterations 50 -allow_congestion}
} else {
    set congestion_options {-congestion_iterations 50}
}
global_route {*}$congestion_options \
    -congestion_report_file $report_dir/7_1_congestion.rpt \
    -verbose
estimate_parasitics -global_routing
report_stage 7_1_global_route_before_repair

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------
# Under incremental routing each buffer that repair adds is routed again at
# once. In the 12 um spine one repair_design ran for more than 30 minutes
# that way (run 006). The 20 um spine routes without overflow, and the whole
# repair took about ten minutes there (trial on run 015), so both levels repair
# here. The top's hold margin is 10 ps: at 20 ps some 2,500 of its
# endpoints, nearly all within the margin, took a buffer each.
set hold_margin [expr {$design eq "kohuhu_rse" ? 10 : 20}]

# Wire capacitance for the top's setup and slew repair
# On run 017 the extracted wire capacitance of the top's nets was 1.11 times
# the global-route estimate at the median and 1.20 at the upper quartile, and
# the slew and setup misses after routing sat on those nets. The top's
# design and setup repair therefore see the platform's layer capacitance
# times 1.2. Hold repair sees the platform's values, because more
# capacitance would hide hold misses.
proc scale_layer_capacitance {factor} {
    global platform_dir
    set stream [open $platform_dir/setRC.tcl]
    foreach line [split [read $stream] \n] {
        if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        }
    }
    close $stream
    estimate_parasitics -global_routing
}

proc repair_round {first setup_margin} {
    global design hold_margin
    set top [expr {$design eq "kohuhu_rse"}]
    if {$top} {
        scale_layer_capacitance 1.2
    }
    if {$first} {
        repair_design
    }
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    if {$top} {
        scale_layer_capacitance 1.0
    }
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0
    detailed_placement -max_displacement {400 200}
}

# The top does not repair here. Its first route needs extra iterations to
# clear six gcells of the spine's centre, and every repair session after it
# broke in runs 035 to 037: incremental ones stopped on a gcell usage below
# zero (GRT-0228, GRT-0229) or left routes reading -622 ps, and full routes
# after a repair read -687 ps with 1.9 ns slews, where the first route read
# -34 ps. Setup, hold and slew are repaired after detailed routing, in the
# ECO stage on extraction (run 036).
if {$design ne "kohuhu_rse"} {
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
