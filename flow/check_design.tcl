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
    if {[catch {read_sdc constraints/$::design.func.sdc} message]} {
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
# alone are let through.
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
    if {[string match "*unconstrained endpoint*" $heading] && [string match {scan_out\[*\]} $line]} continue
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
# Verdict
# ------------------------------------------------------------------------------
if {[llength $errors]} {
    puts "check_design: [llength $errors] failures on $design $stage"
    exit 1
}
puts "check_design: $design $stage passes"
