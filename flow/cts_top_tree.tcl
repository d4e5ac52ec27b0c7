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

set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
    }
}

# Levels 0 to 3: centre, quarters, eighths, taps
set trunk_cell BUFx12_ASAP7_75t_L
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
[$root findITerm A] connect $clock_net
puts "cts: [llength $sinks] clk sinks on [llength $tap_nets] spine taps"
detailed_placement -max_displacement {400 200}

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
clock_tree_synthesis {*}$cts_options -clk_nets $local_nets
