# ==============================================================================
# eco.tcl: timing repair on the routed database
# ==============================================================================

source flow/setup.tcl
set ::clock_tree_built 1
# The top's SDC adds its input margins for this stage
set ::rse_eco 1
# The stage runs in rounds: the first from the routed database, a second
# from the first's result (ECO_SOURCE, ECO_TARGET). Each round repairs on
# the previous database's extraction, where the round before it repaired
# the nets that it edited on placement estimates. On the 1.10 GHz top, a
# first round on run 031's routed database came out at -16.1 ps of setup
# on the rst_n net to u_partition_5, whose repair buffer's new wire read
# 116 ps extracted (trial on run 031).
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "7_2_route"}]
set target [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : "7_3_eco"}]
load_checkpoint $source
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------
# extract_parasitics rewrites every wire of the session's database and drops
# the router's patches. The router then read 2,657 broken nets back and
# crashed (run 003d), so the Makefile extracts the routed database in a
# session of its own (ECO_STEP=extract) and the repair reads its SPEF.
set spef $build_dir/$source.spef
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    exit
}
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_stage ${target}_before

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------
proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $terms]
}

set cells_before {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DECAP* $master] || [string match FILLER* $master]} continue
    dict set cells_before [$inst getName] [list $master [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_terms $net]
    }
}

# ------------------------------------------------------------------------------
# Extracted slew
# ------------------------------------------------------------------------------
# The repair below sees placement estimates, which put a routed 87 um net of
# the 1.05 GHz top's voter at 249 ps of slew where extraction gives 339 ps,
# against the kit's 320 ps (run 026). Each net of at most four loads whose
# extracted slew passes the pass's threshold at SS, at its driver or at a
# load, therefore gets a BUFx6f for all its loads, before the placement
# estimates take over. Nets with more loads are left to the repair: a buffer
# for all the loads of a scan_en branch raised its slew to 473 ps (run 027).
#
# The threshold is 270 ps. At 300 ps, two nets of the 1.05 GHz top in run 031
# went over the limit after this stage. A voter net at 278.6 ps came out at
# 327.0 ps, with 25.5 fF on its AOI21x1 (limit 23.0 fF): the stage's new
# wires beside it added 18% to its wire capacitance, and its driver's own
# slew had read 272.2 ps. The partition output cfg_rdata[4], at 311.0 ps,
# came out at 333.5 ps, since nets driven by a partition were left out. A
# partition's net now gets its buffer beside the partition's pin, where a
# cell's net gets it beside the driving cell.
set slew_threshold 270.0
set slew_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set driver_pin ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set driver_pin $iterm
        } else {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$driver eq "" || ![llength $loads] || [llength $loads] > 4 || [llength [$net getBTerms]]} continue
    set worst [get_property [get_pins "[$driver getName]/[[$driver_pin getMTerm] getName]"] slew_max]
    foreach pin $loads {
        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
    }
    if {$worst > $slew_threshold} {
        lappend slew_nets [list [$net getName] $driver $driver_pin $loads $worst]
    }
}
set dbu [$block getDefUnits]
set index 0
foreach item $slew_nets {
    lassign $item name driver driver_pin loads worst
    if {[[$driver getMaster] isBlock]} {
        set box [$driver_pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        lassign [$driver getLocation] x y
    }
    insert_buffer -net $name -load_pins $loads -buffer_cell BUFx6f_ASAP7_75t_L \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_slew_$index
    incr index
    puts [format "eco: %s, %.1f ps of extracted slew, %d loads behind a buffer" $name $worst [llength $loads]]
}
puts "eco: [llength $slew_nets] nets over $slew_threshold ps of extracted slew"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
remove_fillers

# On a routed design repair_timing builds the trees of the nets that it edits
# from their global routes, which still end at the old pins, and it stops
# (RSZ-0074, or GRT-0703 under incremental routing). The edited nets are
# estimated from placement instead, and every other net keeps the SPEF.
rename design_is_routed design_is_routed_wires
proc design_is_routed {args} {
    return 0
}
est::set_parasitics_src placement
repair_design

# The edited nets' placement estimate read 7.5 ps better than their
# extraction: a repair to +8.8 ps came out at +1.3 ps on a voter net of
# 200 ps slew (1.05 GHz top, run 030). On the 1.10 GHz top a second round
# repaired the rst_n net to u_partition_5 to +15.3 ps, and extraction read
# +2.1 ps, since a repair buffer of the first round drove 31 fF of routed
# wire whose stage read 116 ps (trial on run 031). The top repairs to 25 ps,
# so that it keeps the 5 ps of the specification, section 3.2.
set setup_margin [expr {$design eq "kohuhu_rse" ? 25 : 5}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 0
rename design_is_routed ""
rename design_is_routed_wires design_is_routed

# Nets that the repair created are unknown to incremental global routing,
# which then gives them no guide, and the router leaves them without a wire
# and without a marker (26 open nets on run 018). A full global route gives
# every net its guide first; the router keeps the wires of untouched nets.
#
# The router places a net's layers by congestion, and put a new 144 um net
# of the rst_n tree of the 1.10 GHz top on M2 and M3, where run 031 had it
# on M4 to M6: its stage read 116 ps against 62 ps, and the partitions'
# reset inputs missed setup by 29.7 ps in flat timing (trial on run 031).
# The stage's routes are therefore resistance-aware, which takes long nets
# to the upper layers. Untouched nets keep their wires.
set congestion_options {-resistance_aware}
if {$design eq "kohuhu_rse"} {
    lappend congestion_options -allow_congestion
}
global_route {*}$congestion_options

# Only new and resized cells are legalized. Every other cell is locked, so
# that its pins and the wires on them stay where the router left them. A
# new cell that abuts an old one left shorts between their pin vias on M2
# that no reroute cleared, so new and resized cells keep one site clear.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        dpl::set_padding_inst $inst 1 1
    }
}
global_route -start_incremental
detailed_placement -max_displacement {400 200}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------
# A net loses its wire when its pins changed, or when it reaches a cell that
# is new, resized or moved.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_terms $net]} {
        dict set touched $name $net
    }
}
set cells_added 0
set cells_changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr cells_added
    } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr cells_changed
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set stream [open $report_dir/${target}_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
# Incremental global routing sees only the edits made after it started, so
# each changed net is reconnected once to put it on the router's list.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}
set cells_removed [expr {[dict size $cells_before] + $cells_added - [llength [$block getInsts]]}]
puts "eco: $cells_added cells added, $cells_changed resized or moved, $cells_removed removed, [dict size $touched] nets rerouted"

# ------------------------------------------------------------------------------
# Fill and global route
# ------------------------------------------------------------------------------
# Fill goes back ahead of the router, as in route_detail.tcl, because decap
# placed after routing can break spacing to the wires.
set flavours {R L SL}
set fill_cells {}
foreach flavour $flavours {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

global_route -end_incremental {*}$congestion_options \
    -congestion_report_file $report_dir/${target}_congestion.rpt

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# The router can stop on a pin of an untouched net that has lost its access
# point next to the new cells (DRT-1231), or leave markers between a new net
# and an old wire that it does not rip up. Those nets lose their wires as
# well, and the router runs again. The top keeps the markers of its routed
# database, so it gets no second run for markers.
proc find_net {block name} {
    foreach candidate [list $name [string map {\\ {}} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

proc find_iterm {block name} {
    foreach candidate [list $name [string map {\\ {}} $name]] {
        set slash [string last / $candidate]
        set inst [$block findInst [string range $candidate 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
            return [$inst findITerm [string range $candidate [expr {$slash + 1}] end]]
        }
    }
    return NULL
}

set drc_report $report_dir/${target}_drc.rpt
set end_iteration 20
set marker_runs [expr {$design eq "kohuhu_rse" ? 0 : 3}]
for {set run 1} {$run <= 4} {incr run} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $drc_report \
            -droute_end_iter $end_iteration \
            -verbose 1
    } message]
    set output [utl::teeStringEnd]

    set nets {}
    if {$failed} {
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
            error $message
        }
        set iterm [find_iterm $block $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    } elseif {$run <= $marker_runs} {
        set stream [open $drc_report]
        set markers [read $stream]
        close $stream
        foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
            set net [find_net $block $name]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
        # Every cell within a micron of a marker gives up its nets too
        set dbu [$block getDbUnitsPerMicron]
        set boxes {}
        foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $markers] {
            lappend boxes [list [expr {($x1 - 1) * $dbu}] [expr {($y1 - 1) * $dbu}] [expr {($x2 + 1) * $dbu}] [expr {($y2 + 1) * $dbu}]]
        }
        foreach inst [$block getInsts] {
            set cell [$inst getBBox]
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {[$cell xMax] < $x1 || [$cell xMin] > $x2 || [$cell yMax] < $y1 || [$cell yMin] > $y2} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
        set nets [dict values $nets]
    }
    if {![llength $nets]} break

    set stream [open $report_dir/${target}_nets.txt a]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts $stream [$net getName]
    }
    close $stream
    puts "eco: route $run left [expr {$failed ? "DRT-1231" : "markers"}], [llength $nets] more nets rerouted"
}
if {$failed} {
    error $message
}

check_antennas -report_file $report_dir/${target}_antenna.rpt

write_db $build_dir/$target.odb

# ------------------------------------------------------------------------------
# Result on extracted parasitics
# ------------------------------------------------------------------------------
# The database is written first, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$target.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/$target.spef
}
report_stage $target
