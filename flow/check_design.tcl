# ==============================================================================
# check_design.tcl: floorplan, scan and constraint targets on a checkpoint
# ==============================================================================

source flow/setup.tcl
set stage $::env(STAGE)
read_db $build_dir/$stage.odb

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set errors {}
proc fail {message} {
    lappend ::errors $message
    puts "FAIL  $message"
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The functional SDC is read as sign-off reads it. A name that matches nothing
# and an unconstrained endpoint are both errors.

# with_output_to_variable runs its body in a procedure and drops errors, so the
# body records its own.
set sdc_error ""
sta::with_output_to_variable sdc_messages {
    if {[catch {read_sdc constraints/$::design$::grade_suffix.func.sdc} message]} {
        set ::sdc_error $message
    }
}
if {$sdc_error ne ""} {
    fail "constraints: $sdc_error"
}
foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found} $line]} {
        fail "constraint matches nothing: $line"
    }
}
# Until the chains are stitched, the top's scan_out ports are driven by the
# partitions' tied scan outputs and have no clocked source. Those endpoints
# alone are let through before the placement stage.
check_setup -verbose > $report_dir/check_setup.txt
set channel [open $report_dir/check_setup.txt]
set setup_lines [split [string trim [read $channel]] "\n"]
close $channel
set heading ""
foreach line $setup_lines {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match Warning* $line]} {
        set heading $line
        continue
    }
    if {[string match {[1-4]_*} $stage] || $stage eq "5_1_global_place"} {
        if {[string match "*unconstrained endpoint*" $heading] && [string match {scan_out\[*\]} $line]} continue
    }
    fail "check_setup: $heading $line"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins are not on VDD or VSS"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Every macro is fixed inside the die, on the manufacturing grid, overlaps no
# other macro and stands upright. Its pin edge must face rows, not the die edge
# or another macro.
set grid_dbu [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc pin_edge {inst} {
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    array set votes {west 0 east 0 south 0 north 0}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [$mterm getBBox]
        set distance [dict create west [$box xMin] east [expr {$width - [$box xMax]}] \
            south [$box yMin] north [expr {$height - [$box yMax]}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
        incr votes($nearest)
    }
    set edge [lindex [lsort -integer -decreasing -stride 2 -index 1 [array get votes]] 0]
    set flip_x [expr {[$inst getOrient] in {MY R180}}]
    set flip_y [expr {[$inst getOrient] in {MX R180}}]
    if {$flip_x} { set edge [string map {west east east west} $edge] }
    if {$flip_y} { set edge [string map {south north north south} $edge] }
    return $edge
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid_dbu || $y % $grid_dbu} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [box_list $box] [box_list [$other getBBox]]]} {
            fail "$name overlaps [$other getName]"
        }
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fail "$name is rotated ([$inst getOrient])"
    }

    # A 4 um strip in front of the pin edge must be in the die and free of macros
    set reach [expr {4 * $dbu}]
    lassign [box_list $box] x0 y0 x1 y1
    switch [pin_edge $inst] {
        west  { set strip [list [expr {$x0 - $reach}] $y0 $x0 $y1] }
        east  { set strip [list $x1 $y0 [expr {$x1 + $reach}] $y1] }
        south { set strip [list $x0 [expr {$y0 - $reach}] $x1 $y0] }
        north { set strip [list $x0 $y1 $x1 [expr {$y1 + $reach}]] }
    }
    lassign $strip sx0 sy0 sx1 sy1
    if {$sx0 < [$die xMin] || $sx1 > [$die xMax] || $sy0 < [$die yMin] || $sy1 > [$die yMax]} {
        fail "$name faces the die edge with its pins"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $strip [box_list [$other getBBox]]]} {
            fail "$name faces [$other getName] with its pins"
        }
    }
}

# Keep-out: no standard cell within 2 um of a macro
# Global placement leaves cells unlegalized and honours the halo only at
# detailed placement, so cells are held to the keep-out from then on.
set halo [expr {2 * $dbu - 10}]
set keepouts {}
foreach inst $macros {
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [box_list [$inst getBBox]]
    foreach keepout $keepouts {
        if {[overlaps $cell $keepout]} {
            incr intruders
            break
        }
    }
}
if {[string match "5_1_*" $stage]} {
    puts "note  keep-out not judged before legalization ($intruders cells inside)"
} elseif {$intruders} {
    fail "$intruders cells inside a macro keep-out"
}

# ------------------------------------------------------------------------------
# Level targets
# ------------------------------------------------------------------------------
proc cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    return [expr {$area / ($::dbu * $::dbu)}]
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * [cell_area] / $core_area}]
puts [format "utilization %.1f%%" $utilization]

proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

proc highest_layer {} {
    set highest 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} {
                    set highest [expr {max($highest, [$layer getRoutingLevel])}]
                }
            }
        }
    }
    return $highest
}

if {$design eq "rse_partition"} {
    if {abs($utilization - 53.0) > 3.0} {
        fail [format "utilization %.1f%% is not within 3 points of 53%%" $utilization]
    }
    if {[llength $macros] != 4} {
        fail "[llength $macros] table macros, expected 4"
    }

    # Two back-to-back pairs against the south edge, at least 20 um apart
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
    foreach {west east} $sorted {
        if {[[$west getBBox] xMax] != [[$east getBBox] xMin] || [pin_edge $west] ne "west" || [pin_edge $east] ne "east"} {
            fail "[$west getName] and [$east getName] are not a back-to-back pair"
        }
    }
    set channel [um [expr {[[[lindex $sorted 2] getBBox] xMin] - [[[lindex $sorted 1] getBBox] xMax]}]]
    if {$channel < 20.0} {
        fail [format "channel between the pairs is %.2f um, less than 20" $channel]
    }
    foreach inst $macros {
        if {[[$inst getBBox] yMin] - [$core yMin] > 3 * $dbu} {
            fail "[$inst getName] is not on the south edge"
        }
    }

    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[pin_side $bterm] ne "north"} {
            fail "port [$bterm getName] is on the [pin_side $bterm] side, not north"
        }
    }
    set top_layer 6
} else {
    set west_ports {clk rst_n in_* scan_*}
    set east_ports {out_* reg_*}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set expected ""
        foreach pattern $west_ports { if {[string match $pattern $name]} { set expected west } }
        foreach pattern $east_ports { if {[string match $pattern $name]} { set expected east } }
        if {$expected ne "" && [pin_side $bterm] ne $expected} {
            fail "port $name is on the [pin_side $bterm] side, not $expected"
        }
    }
    set top_layer 9
}

set highest [highest_layer]
if {$highest > $top_layer} {
    fail "pins or supply reach M$highest, above M$top_layer"
}
if {[string range $max_routing_layer 1 end] > $top_layer} {
    fail "the flow routes up to $max_routing_layer, above M$top_layer"
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Every plain DFFHQN flop left must be a synchronizer first stage, and every
# scan flop's SE must be driven from scan_en through buffers only.
proc scan_enable_source {net} {
    for {set depth 0} {$depth < 256} {incr depth} {
        if {[$net getBTerms] ne {}} { return [$net getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master] && ![string match *first_stage* [$inst getName]]} {
        fail "[$inst getName] is a plain $master"
    }
    if {[string match SDFH* $master]} {
        incr scan_flops
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || [scan_enable_source $net] ne "scan_en"} {
            fail "[$inst getName] has SE off scan_en"
        }
    }
}
puts "scan flops $scan_flops"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# From the global placement on, each chain is traced from its scan_in port
# through SI pins, buffers and inverters to its scan_out port. Every scan
# flop lies on exactly one chain, no plain flop lies on any, the lengths match
# reports/scan_chains.txt, and the partition's four chains differ by at most
# one flop. At the top a chain passes a partition's scan_in pin and resumes
# at the same partition's scan_out pin of that slot.
proc chain_targets {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[$inst isBlock] && [string match scan_in* $pin]} {
                lappend found [list block $iterm $inversions]
            } elseif {$pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {$inversions + [string match INV* $master]}]]
                }
            }
        }
    }
    return $found
}

if {![string match {[1-4]_*} $stage] && $stage ne "5_1_global_place"} {
    set chain_file $report_dir/scan_chains.txt
    if {![file exists $chain_file]} {
        fail "scan chains: $chain_file not found"
    } else {
        set listed {}
        set channel [open $chain_file]
        while {[gets $channel line] >= 0} {
            if {[string match "#*" $line] || [string trim $line] eq ""} continue
            if {![regexp {^chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+) inversions (\d+)$} $line -> index clock in out length inversions]} {
                fail "scan chains: unparsed line '$line'"
                continue
            }
            dict set listed $index [list $in $out $length]
        }
        close $channel
        set expected [expr {$design eq "rse_partition" ? 4 : 9}]
        if {[dict size $listed] != $expected} {
            fail "scan chains: [dict size $listed] listed, $expected expected"
        }

        set on_chain {}
        set lengths {}
        dict for {index entry} $listed {
            lassign $entry in out length
            set bterm [$block findBTerm $in]
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
            if {$net eq "NULL"} {
                fail "scan chain $index: $in has no net"
                continue
            }
            set flops 0
            set end ""
            for {set step 0} {$step < 100000} {incr step} {
                set targets [chain_targets $net]
                if {[llength $targets] != 1} {
                    fail "scan chain $index: [llength $targets] scan loads after $flops flops"
                    break
                }
                lassign [lindex $targets 0] kind object
                if {$kind eq "port"} {
                    set end $object
                    break
                }
                if {$kind eq "block"} {
                    # The partition's chain of the same slot continues at its scan_out pin
                    set inst [$object getInst]
                    regexp {scan_in\[(\d+)\]} [[$object getMTerm] getName] -> slot
                    set net [[$inst findITerm "scan_out\[$slot\]"] getNet]
                    if {$net eq "NULL"} {
                        fail "scan chain $index: [$inst getName] scan_out\[$slot\] unconnected"
                        break
                    }
                    continue
                }
                if {![string match SDFH* [[$object getMaster] getName]]} {
                    fail "scan chain $index: [$object getName] is not a scan flop"
                    break
                }
                if {[dict exists $on_chain [$object getName]]} {
                    fail "scan chain $index: [$object getName] already on chain [dict get $on_chain [$object getName]]"
                    break
                }
                dict set on_chain [$object getName] $index
                incr flops
                set net [[$object findITerm QN] getNet]
                if {$net eq "NULL"} {
                    fail "scan chain $index: [$object getName] QN unconnected"
                    break
                }
            }
            if {$end ne $out} {
                fail "scan chain $index: ends at '$end', not $out"
            }
            if {$design eq "rse_partition"} {
                if {$flops != $length} {
                    fail "scan chain $index: $flops flops, $length listed"
                }
                lappend lengths $flops
            }
            puts "scan chain $index: $flops flops of this level, $in to $end"
        }
        if {[dict size $on_chain] != $scan_flops} {
            fail "scan chains: [dict size $on_chain] of $scan_flops scan flops on a chain"
        }
        if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
            fail "scan chains: lengths $lengths differ by more than one"
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $errors]} {
    puts "check_design: [llength $errors] failures on $design $stage"
    exit 1
}
puts "check_design: $design $stage passes"
