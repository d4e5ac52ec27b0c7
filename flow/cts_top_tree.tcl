# ==============================================================================
# cts_top_tree.tcl: the top's clock tree along the spine
# ==============================================================================
# Sourced by cts.tcl for the top, in place of the tree builder's own tree.

# The top's clk sinks spread over a die of 508 by 172 um, and the tree
# builder's own tree reached its gates 200 ps apart. A binary tree of
# buffers along the spine's centre line ends in eight taps, one for each
# eighth of the die's width, each at the same wire length from the root.
# Every clk sink joins the tap of its eighth, and the tree builder then
# builds only the local trees below the taps and the gates.
proc place_cell {name master_name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

set die [$block getDieArea]
set width [$die dx]
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partition_boxes [$inst getBBox]
    }
}
set south_top 0
set north_bottom [$die yMax]
foreach box $partition_boxes {
    if {[$box yMin] == [$die yMin]} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set spine_centre [expr {($south_top + $north_bottom) / 2}]

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# A gate that the placer left by its enable logic sat up to 150 um from its
# registers, and its tap then lay in another eighth of the die. Each gate
# moves to the centre of its registers, so that it joins their tap, and
# takes the stronger SLVT cell, which saves about 20 ps below the tap.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    $gate swapMaster $gate_master
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} continue
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $gate setPlacementStatus PLACED
}
detailed_placement -max_displacement {400 200}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
    }
}

# Levels 0 to 3: centre, quarters, eighths, taps. SLVT BUFx16f took the
# taps from 440 to 400 ps.
set trunk_cell BUFx16f_ASAP7_75t_SL
set root [place_cell clk_tree_root $trunk_cell [expr {$width / 2}] $spine_centre]
set root_net [odb::dbNet_create $block clk_tree_root_net]
[$root findITerm Y] connect $root_net
set parents [list [list $root_net [expr {$width / 2}]]]
for {set level 1} {$level <= 3} {incr level} {
    set step [expr {$width / (2 << $level)}]
    set children {}
    set index 0
    foreach parent $parents {
        lassign $parent parent_net x
        foreach side {-1 1} {
            set child_x [expr {$x + $side * $step}]
            set name clk_tree_${level}_$index
            set inst [place_cell $name $trunk_cell $child_x $spine_centre]
            [$inst findITerm A] connect $parent_net
            set net [odb::dbNet_create $block ${name}_net]
            [$inst findITerm Y] connect $net
            lappend children [list $net $child_x]
            incr index
        }
    }
    set parents $children
}

# Sinks to the tap of their eighth
set tap_nets {}
foreach tap $parents {
    lappend tap_nets [[lindex $tap 0] getName]
}
set eighth [expr {$width / 8}]
foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set tap [expr {min(7, max(0, int($x / $eighth)))}]
    $iterm disconnect
    $iterm connect [lindex $parents $tap 0]
}

# The clk port drove 260 um of wire to the root itself, 81 ps at SS through
# the port's driving cell. A buffer at the port takes that wire, and the
# port's own net reaches only the buffers beside it.
set dbu [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm clk] getBBox]
set port_buffer [place_cell clk_tree_port $trunk_cell \
    [expr {[$port_box xMax] + 2 * $dbu}] [expr {[$port_box yMin] + $dbu}]]
[$port_buffer findITerm A] connect $clock_net
set port_net [odb::dbNet_create $block clk_tree_port_net]
[$port_buffer findITerm Y] connect $port_net
[$root findITerm A] connect $port_net
puts "cts: [llength $sinks] clk sinks on [llength $tap_nets] spine taps"
detailed_placement -max_displacement {400 200}

# The tree builder moved the taps up to 85 um toward their sinks, which
# broke the trunk's equal wire lengths, so the trunk is held while it runs.
set trunk {}
foreach inst [$block getInsts] {
    if {[string match clk_tree_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend trunk $inst
    }
}

# Local trees: the taps, every gate's output and reg_clk. The tree
# builder looks the names up as given, so the gated nets, named after
# their buses, are renamed first.
set local_nets $tap_nets
set index 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            $net rename clk_gated_$index
            lappend local_nets clk_gated_$index
            incr index
        }
    }
}
lappend local_nets [[[$block findBTerm reg_clk] getNet] getName]
# The local trees use SLVT buffers, as the trunk does
set top_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $top_buffers \
    -sink_clustering_enable -apply_ndr none -clk_nets $local_nets
foreach inst $trunk {
    $inst setPlacementStatus PLACED
}
