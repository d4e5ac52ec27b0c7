# ==============================================================================
# eco_function.tcl: functional patch on the routed top
# ==============================================================================

source flow/setup.tcl
set ::clock_tree_built 1

foreach name {ECO_START ECO_PATCH ECO_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_function: $name is not set"
    }
}
set start_odb  $::env(ECO_START)
set start_dir  [file dirname $start_odb]
set start_spef [file rootname $start_odb].spef
set patch_file $::env(ECO_PATCH)
set build_dir  $::env(ECO_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
foreach path [list $start_odb $start_spef $patch_file $start_dir/reports/scan_chains.txt $start_dir/reports/scan_order.txt] {
    if {![file isfile $path]} {
        error "eco_function: $path not found"
    }
}

read_db $start_odb
set_routing_layers -signal M2-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $start_spef
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lines {}
proc note {text} {
    lappend ::lines $text
    puts "eco: $text"
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
proc worst_slack {corner delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "eco_function: no $delay path at $corner"
    }
    return $worst
}

proc clock_arrival {pin_name} {
    set value [get_property [get_pins $pin_name] arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "eco_function: no clock arrival at $pin_name"
    }
    return $value
}

# Latest clock arrival at the partitions' clk pins and at the top's flops
proc clock_figures {} {
    set block [ord::get_db_block]
    set partition_pin 0.0
    set register 0.0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "rse_partition"} {
            set partition_pin [expr {max($partition_pin, [clock_arrival [$inst getName]/clk])}]
        } elseif {[regexp {^(SDFH|DFFH)} $master]} {
            set register [expr {max($register, [clock_arrival [$inst getName]/CLK])}]
        }
    }
    return [list $partition_pin $register]
}

proc figures {} {
    set result {}
    foreach {corner delay} {ss max ss min ff max ff min} {
        dict set result $corner,$delay [worst_slack $corner $delay]
    }
    lassign [clock_figures] partition_pin register
    dict set result partition_clk $partition_pin
    dict set result register_clk $register
    return $result
}

set before [figures]

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------
proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_terms $net]
    }
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
package require json
set stream [open $patch_file]
set patch [json::json2dict [read $stream]]
close $stream
# Keys other than the six edit lists describe the patch and are not applied
foreach key [dict keys $patch] {
    if {$key ni {nets remove cells flops reconnect remove_nets}} {
        note "key '$key' of the patch not applied"
    }
}
proc patch_list {key} {
    return [expr {[dict exists $::patch $key] ? [dict get $::patch $key] : {}}]
}

# The patch names objects as written in Verilog; the database keeps the
# brackets of flattened names escaped.
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
    foreach candidate [list $name [odb_name $name]] {
        set net [[ord::get_db_block] findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "eco_function: net '$name' not found"
}

proc find_inst {name} {
    foreach candidate [list $name [odb_name $name]] {
        set inst [[ord::get_db_block] findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco_function: instance '$name' not found"
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco_function: master '$name' not found"
    }
    return $master
}

proc connect_pin {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_function: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [find_net $name]
}

proc mark_signal {inst signal} {
    if {$signal ne ""} {
        odb::dbStringProperty_create $inst eco_signal $signal
    }
}

set removed {}
foreach name [patch_list remove] {
    set inst [find_inst $name]
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

foreach name [patch_list nets] {
    if {[$block findNet $name] ne "NULL" || [$block findNet [odb_name $name]] ne "NULL"} {
        error "eco_function: new net '$name' exists already"
    }
    odb::dbNet_create $block [odb_name $name]
}

set new_cells {}
foreach cell [patch_list cells] {
    set name [odb_name [dict get $cell name]]
    if {[$block findInst $name] ne "NULL"} {
        error "eco_function: new cell '[dict get $cell name]' exists already"
    }
    set inst [odb::dbInst_create $block [find_master [dict get $cell master]] $name]
    dict for {pin net} [dict get $cell pins] {
        connect_pin $inst $pin $net
    }
    set signal [expr {[dict exists $cell signal] ? [dict get $cell signal] : ""}]
    mark_signal $inst $signal
    lappend new_cells [list $inst $signal]
}

# Synthesis gives DFFHQN flops, which the top carries as SDFH scan flops of
# the same drive and flavour. The stage connects CLK, SE and SI itself.
set new_flops {}
foreach flop [patch_list flops] {
    set name [odb_name [dict get $flop name]]
    if {[$block findInst $name] ne "NULL"} {
        error "eco_function: new flop '[dict get $flop name]' exists already"
    }
    set synthesized [dict get $flop master]
    if {![regsub {^DFFHQN(x\d+_ASAP7_75t_(L|R|SL))$} $synthesized {SDFH\1} scan_master]} {
        error "eco_function: no scan twin for $synthesized"
    }
    set inst [odb::dbInst_create $block [find_master $scan_master] $name]
    dict for {pin net} [dict get $flop pins] {
        if {$pin in {CLK SE SI}} {
            error "eco_function: flop [dict get $flop name] names its $pin pin"
        }
        connect_pin $inst $pin $net
    }
    set signal [expr {[dict exists $flop signal] ? [dict get $flop signal] : ""}]
    mark_signal $inst $signal
    lappend new_flops [list $inst $signal [dict get $flop clock] $synthesized]
}

set reconnected {}
foreach item [patch_list reconnect] {
    set inst [find_inst [dict get $item inst]]
    set pin [dict get $item pin]
    set iterm [$inst findITerm $pin]
    set old [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : "-"}]
    connect_pin $inst $pin [dict get $item net]
    set signal [expr {[dict exists $item signal] ? [dict get $item signal] : ""}]
    mark_signal $inst $signal
    lappend reconnected [list [$inst getName] $pin $old [[$iterm getNet] getName] $signal]
}

foreach name [patch_list remove_nets] {
    set net [find_net $name]
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "eco_function: net '$name' still has pins"
    }
    odb::dbNet_destroy $net
}

# ------------------------------------------------------------------------------
# Initial locations
# ------------------------------------------------------------------------------
# Each new cell starts at the centre of the pins on its nets. Cells whose
# nets reach only other new cells take their place in a second pass.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centroid {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lassign [centre $cell] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set pending {}
foreach item [concat $new_cells $new_flops] {
    lappend pending [lindex $item 0]
}
for {set pass 0} {$pass < 4 && [llength $pending]} {incr pass} {
    set left {}
    foreach inst $pending {
        set point [pin_centroid $inst]
        if {![llength $point]} {
            lappend left $inst
            continue
        }
        lassign $point x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    set pending $left
}
if {[llength $pending]} {
    error "eco_function: no placed pin near [lmap inst $pending {$inst getName}]"
}

# ------------------------------------------------------------------------------
# Top scan flops and chains
# ------------------------------------------------------------------------------
proc read_chain_files {chain_file order_file} {
    set chains {}
    set stream [open $chain_file]
    while {[gets $stream line] >= 0} {
        if {[string match "#*" $line]} continue
        if {![regexp {^chain (\d+) clock (\S+) in \S+ out \S+ length (\d+) inversions (\d+)$} $line -> index clock length inversions]} {
            error "eco_function: unreadable line in $chain_file: $line"
        }
        dict set chains $index [dict create line $line clock $clock length $length inversions $inversions flops {}]
    }
    close $stream
    set stream [open $order_file]
    while {[gets $stream line] >= 0} {
        if {[string match "#*" $line]} continue
        if {![regexp {^(\d+) (\S+)$} $line -> index name] || ![dict exists $chains $index]} {
            error "eco_function: unreadable line in $order_file: $line"
        }
        dict set chains $index flops [concat [dict get $chains $index flops] [list $name]]
    }
    close $stream
    return $chains
}
set chains [read_chain_files $start_dir/reports/scan_chains.txt $start_dir/reports/scan_order.txt]
set chains_before $chains

proc distance {a b} {
    lassign $a x1 y1
    lassign $b x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Net where a clock net's tree starts: the port's net, or a clock gate's output
proc clock_origin {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return $net
        }
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            return NULL
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return $net
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return NULL
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return NULL
        }
    }
    return NULL
}

# Flop that drives a scan input, back through buffers and hold delay cells
proc scan_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Every flop of the chains on clk, with its leaf net
set chain_flops {}
dict for {index chain} $chains {
    if {[dict get $chain clock] ne "clk"} continue
    foreach name [dict get $chain flops] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_function: chain flop $name not found"
        }
        dict set chain_flops $name $inst
    }
}

# Clock leaves: nets of the chain flops' CLK pins whose loads are all flops
set leaves {}
dict for {name inst} $chain_flops {
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "CLK" || ![[[$iterm getInst] getMaster] isSequential]} {
            set sinks {}
            break
        }
        lappend sinks [$iterm getInst]
    }
    if {![llength $sinks]} continue
    dict set leaves [$net getName] [list $net [clock_origin $net] $sinks]
}

set flop_reports {}
foreach item $new_flops {
    lassign $item inst signal clock synthesized
    set name [$inst getName]
    set here [centre $inst]

    # Scan enable from the nearest chain flop
    set nearest ""
    set best ""
    dict for {other flop} $chain_flops {
        set gap [distance $here [centre $flop]]
        if {$best eq "" || $gap < $best} {
            set best $gap
            set nearest $flop
        }
    }
    set se_net [[$nearest findITerm SE] getNet]
    [$inst findITerm SE] connect $se_net

    # Clock leaf: of the leaves whose nearest sink lies within 20 um, or
    # within half as far again as the nearest leaf's, the one whose latest
    # sink arrives first at SS
    set origin [expr {[$block findBTerm $clock] ne "NULL" ? [[$block findBTerm $clock] getNet] : [find_net $clock]}]
    set candidates {}
    dict for {leaf entry} $leaves {
        lassign $entry net leaf_origin sinks
        if {$leaf_origin ne $origin} continue
        set gap ""
        foreach sink $sinks {
            set sink_gap [distance $here [centre $sink]]
            if {$gap eq "" || $sink_gap < $gap} {
                set gap $sink_gap
            }
        }
        lappend candidates [list $gap $leaf]
    }
    if {![llength $candidates]} {
        error "eco_function: no clock leaf of $clock for $name"
    }
    set candidates [lsort -integer -index 0 $candidates]
    set reach [expr {max(20 * $dbu, 1.5 * [lindex $candidates 0 0])}]
    set scored {}
    foreach candidate $candidates {
        lassign $candidate gap leaf
        if {$gap > $reach} break
        lassign [dict get $leaves $leaf] net leaf_origin sinks
        set latest 0.0
        foreach sink $sinks {
            set latest [expr {max($latest, [clock_arrival [$sink getName]/CLK])}]
        }
        lappend scored [list $latest $gap $leaf [llength $sinks]]
    }
    set scored [lsort -real -index 0 $scored]
    lassign [lindex $scored 0] latest gap leaf fanout
    set leaf_net [lindex [dict get $leaves $leaf] 0]
    [$inst findITerm CLK] connect $leaf_net
    set sinks [lindex [dict get $leaves $leaf] 2]
    dict set leaves $leaf [list $leaf_net $origin [concat $sinks [list $inst]]]
    set driver [driver_iterm $leaf_net]
    set leaf_driver [expr {$driver eq "" ? "-" : [[$driver getInst] getName]}]

    # Scan position: between two flops that follow each other directly in a
    # chain on clk, where the detour is least. The last pair of each chain
    # has the partitions between them.
    set best ""
    dict for {index chain} $chains {
        if {[dict get $chain clock] ne "clk"} continue
        set flops [dict get $chain flops]
        for {set position 0} {$position < [llength $flops] - 2} {incr position} {
            set previous [$block findInst [lindex $flops $position]]
            set next [$block findInst [lindex $flops [expr {$position + 1}]]]
            set cost [expr {[distance $here [centre $previous]] + [distance $here [centre $next]] - [distance [centre $previous] [centre $next]]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $index $position $previous $next]
            }
        }
    }
    lassign $best cost index position previous next
    set scan_in [[$next findITerm SI] getNet]
    if {[scan_source $scan_in] ne [$previous getName]} {
        error "eco_function: [$next getName]/SI is not driven by [$previous getName]"
    }
    set scan_out [[$inst findITerm QN] getNet]
    if {$scan_out eq "NULL"} {
        set scan_out [odb::dbNet_create $block "${name}_scan_qn"]
        [$inst findITerm QN] connect $scan_out
    }
    [$inst findITerm SI] connect $scan_in
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $scan_out
    dict set chains $index flops [linsert [dict get $chains $index flops] [expr {$position + 1}] $name]
    dict set chains $index length [expr {[dict get $chains $index length] + 1}]
    dict set chains $index inversions [expr {[dict get $chains $index inversions] + 1}]

    dict set flop_reports $name [dict create signal $signal synthesized $synthesized master [[$inst getMaster] getName] \
        clock $clock leaf $leaf driver $leaf_driver fanout [llength $sinks] latest $latest gap [expr {double($gap) / $dbu}] \
        candidates [llength $scored] chain $index position [expr {$position + 1}] previous [$previous getName] \
        next [$next getName] se [$se_net getName]]
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The changed nets are estimated from placement, and every other net keeps
# the start's SPEF (see flow/eco.tcl). The margins stay below the start's
# worst slacks, so that only paths through the change are repaired.
set setup_margin [expr {max(0.0, min(5.0, min([dict get $before ss,max], [dict get $before ff,max]) - 2.0))}]
set hold_margin  [expr {max(0.0, min(10.0, min([dict get $before ss,min], [dict get $before ff,min]) - 2.0))}]
rename design_is_routed design_is_routed_wires
proc design_is_routed {args} {
    return 0
}
est::set_parasitics_src placement
set repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}

# Only the change's own nets are repaired: every net that no new cell and no
# moved pin touches is held. Slew and load get a margin, because these nets
# are estimated from placement and their extracted slew came out 0.1 ps over
# the limit without one (a 30-load enable of the filter).
set change_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && !([$net getSigType] in {POWER GROUND})} {
            dict set change_nets [$net getName] 1
        }
    }
}
foreach item [patch_list reconnect] {
    set iterm [[find_inst [dict get $item inst]] findITerm [dict get $item pin]]
    if {[$iterm getNet] ne "NULL"} {
        dict set change_nets [[$iterm getNet] getName] 1
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $change_nets [$net getName]]} continue
    if {[$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$repair_options
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 {*}$repair_options

# A start cell keeps its place. One that the repair gave another width
# returns to its own size in the new flavour, and the repair runs again
# with it fixed.
proc flavour_of {name} {
    regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour
    return $flavour
}
set reverted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    set old [lindex [dict get $cells_before $name] 0]
    set master [$inst getMaster]
    if {[$master getName] eq $old || [$master getWidth] == [[find_master $old] getWidth]} continue
    set same [regsub {_ASAP7_75t_(L|R|SL)$} $old "_ASAP7_75t_[flavour_of [$master getName]]"]
    $inst swapMaster [find_master $same]
    set_dont_touch [get_cells [$inst getName]]
    lappend reverted [list $name [$master getName] $same]
}
if {[llength $reverted]} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$repair_options
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 {*}$repair_options
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
rename design_is_routed ""
rename design_is_routed_wires design_is_routed

set resized {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
        lappend resized [list $name [lindex [dict get $cells_before $name] 0] $master]
    }
}

# ------------------------------------------------------------------------------
# Global route and placement
# ------------------------------------------------------------------------------
# Nets made after the start of incremental routing get no guide, so a full
# global route comes first, with the adjustments of flow/route_global.tcl.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
global_route -allow_congestion
global_route -start_incremental

# Fill within 4 um plus twice a new cell's width and four rows of it gives
# way, and the filler closes the gaps after legalization. The window is
# cleared once: fill destroyed after the placer has read the rows corrupted
# the database's instance names (findInst lost 282 cells). A new cell keeps
# one site clear of its neighbours, because abutting pin vias on M2 shorted
# in flow/eco.tcl.
set fill_removed {}
foreach inst $added {
    lassign [centre $inst] x y
    set master [$inst getMaster]
    set half_x [expr {[ord::microns_to_dbu 4.0] + 4 * [$master getWidth]}]
    set half_y [expr {4 * [$master getHeight]}]
    foreach other [$block getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} continue
        set box [$other getBBox]
        if {[$box xMax] <= $x - $half_x || [$box xMin] >= $x + $half_x || [$box yMax] <= $y - $half_y || [$box yMin] >= $y + $half_y} continue
        lappend fill_removed [$other getName]
        odb::dbInst_destroy $other
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $cells_before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        dpl::set_padding_inst $inst 1 1
    }
}
detailed_placement -max_displacement {20 10}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set fill_cells {}
foreach flavour {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose

set moved {}
dict for {name entry} $cells_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lindex $entry 1] && ![regexp {^(FILLER|DECAP)} [lindex $entry 0]]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "eco_function: start cells moved: [lrange $moved 0 9]"
}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------
# A net loses its wire when its pins changed or when it reaches a new cell.
# A Vt swap keeps the pins and needs no new wire.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_terms $net]} {
        dict set touched $name $net
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
# Incremental global routing sees only the edits made after it started, so
# each changed net is reconnected once to put it on the router's list.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/eco_function_congestion.rpt

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# The router can stop on a pin of an untouched net that lost its access
# point next to a new cell (DRT-1231). That net loses its wire as well, and
# the router runs again.
proc find_iterm {name} {
    foreach candidate [list $name [string map {\\ {}} $name]] {
        set slash [string last / $candidate]
        set inst [[ord::get_db_block] findInst [string range $candidate 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
            return [$inst findITerm [string range $candidate [expr {$slash + 1}] end]]
        }
    }
    return NULL
}

set rerouted [lsort [dict keys $touched]]
set drc_report $report_dir/eco_function_drc.rpt
for {set run 1} {$run <= 4} {incr run} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
        error $message
    }
    set iterm [find_iterm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error $message
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
    note "route $run stopped on DRT-1231 at $pin, [$net getName] rerouted"
}
if {$failed} {
    error $message
}
check_antennas -report_file $report_dir/eco_function_antenna.rpt

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Extraction drops the router's patches, so the database and DEF come first
write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/8_final.v
write_sdc $build_dir/8_final.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/8_final.spef
}
set after [figures]
report_vt_share $report_dir/eco_function_vt.txt

# Extracted misses stop the stage once its views are written
set misses {}
foreach key {ss,max ss,min ff,max ff,min} {
    if {[dict get $after $key] < 0} {
        lappend misses "$key slack [dict get $after $key] ps"
    }
}
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
if {$slew_misses > 0} {
    lappend misses "$slew_misses slew misses"
}
if {$cap_misses > 0} {
    lappend misses "$cap_misses capacitance misses"
}

# ------------------------------------------------------------------------------
# Scan chain files
# ------------------------------------------------------------------------------
set chain_stream [open $report_dir/scan_chains.txt w]
set order_stream [open $report_dir/scan_order.txt w]
puts $chain_stream "# Scan chains of $design after the functional patch, written by flow/eco_function.tcl"
puts $order_stream "# Scan flop order of $design after the functional patch, written by flow/eco_function.tcl"
dict for {index chain} $chains {
    set line [dict get $chain line]
    regsub { length \d+ inversions \d+$} $line " length [dict get $chain length] inversions [dict get $chain inversions]" line
    puts $chain_stream $line
    foreach name [dict get $chain flops] {
        puts $order_stream "$index $name"
    }
}
close $chain_stream
close $order_stream

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set stream [open $report_dir/eco_function.txt w]
proc out {text} {
    puts $::stream $text
}
out "# Functional patch of $design, written by flow/eco_function.tcl"
out "start   $start_odb"
out "patch   $patch_file"
out "threads $flow_threads"
out ""
out "== cells removed ([llength $removed])"
foreach item $removed {
    out [format "%-60s %s" {*}$item]
}
out ""
out "== cells added ([llength $added])"
foreach inst $added {
    set property [odb::dbStringProperty_find $inst eco_signal]
    set signal [expr {$property eq "NULL" ? "repair" : [$property getValue]}]
    lassign [$inst getLocation] x y
    out [format "%-60s %-26s %9.3f %9.3f  %s" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $signal]
}
out ""
out "== pins reconnected ([llength $reconnected])"
foreach item $reconnected {
    lassign $item name pin old new signal
    out [format "%-60s %-4s %-30s -> %-30s %s" $name $pin $old $new $signal]
}
out ""
out "== cells resized ([llength $resized])"
foreach item $resized {
    out [format "%-60s %-26s -> %s" {*}$item]
}
foreach item $reverted {
    out [format "%-60s repair chose %s, kept the width as %s" {*}$item]
}
out ""
out "== new flops ([dict size $flop_reports])"
dict for {name flop} $flop_reports {
    set arrival [clock_arrival $name/CLK]
    dict with flop {
        out "$name"
        out [format "  signal     %s, synthesized as %s, placed as %s" $signal $synthesized $master]
        out [format "  clock      %s, leaf %s (driver %s), fanout %d -> %d, latest sink %.1f ps before, nearest sink %.1f um, %d leaves compared" \
            $clock $leaf $driver $fanout [expr {$fanout + 1}] $latest $gap $candidates]
        out [format "  arrival    %.1f ps at CLK" $arrival]
        out [format "  scan       chain %d position %d, after %s, before %s, SE from %s" $chain $position $previous $next $se]
    }
}
out ""
out "== scan chains"
out [format "%-6s %-8s %8s %8s" chain clock before after]
dict for {index chain} $chains {
    out [format "%-6s %-8s %8d %8d" $index [dict get $chain clock] [dict get $chains_before $index length] [dict get $chain length]]
}
out ""
out "== routing"
out [format "%-28s %d" "nets rerouted" [llength [lsort -unique $rerouted]]]
out [format "%-28s %d" "fill removed" [llength $fill_removed]]
foreach name [lsort -unique $rerouted] {
    out "  $name"
}
out ""
out "== timing, extracted (ps)"
out [format "%-34s %10s %10s" figure before after]
foreach {key label} {ss,max "setup worst slack SS" ss,min "hold worst slack SS" ff,max "setup worst slack FF" ff,min "hold worst slack FF" \
        partition_clk "latest partition clk pin SS" register_clk "latest top register SS"} {
    out [format "%-34s %10.1f %10.1f" $label [dict get $before $key] [dict get $after $key]]
}
out [format "%-34s %10.1f %10.1f" "repair margins setup, hold" $setup_margin $hold_margin]
out [format "%-34s %10d" "slew misses after" $slew_misses]
out [format "%-34s %10d" "capacitance misses after" $cap_misses]
foreach line $lines {
    out "note: $line"
}
close $stream

# ------------------------------------------------------------------------------
# Picture and GDS
# ------------------------------------------------------------------------------
set stream [open $report_dir/eco_function_cells.txt w]
foreach inst $added {
    set box [$inst getBBox]
    puts $stream [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $stream
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/eco_gds.py $build_dir >@ stdout 2>@ stderr
exec $python flow/eco_image.py $build_dir $report_dir/eco_function_cells.txt $report_dir/eco_function.png >@ stdout 2>@ stderr
if {[llength $misses]} {
    error "eco_function: extracted misses after the patch: [join $misses {, }]; see $report_dir/eco_function.txt"
}
puts "eco: done, see $report_dir/eco_function.txt"
