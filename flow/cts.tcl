# ==============================================================================
# cts.tcl: clock trees, then setup and hold repair on propagated clocks
# ==============================================================================

source flow/setup.tcl
load_checkpoint 5_2_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Sinks kept off the register tree
# ------------------------------------------------------------------------------
# The tree builder puts macros on a macro tree of their own, clocked well
# ahead of the flops. The SRAMs' clock pins and the partitions' clk pins are
# taken off the net here and joined again once the tree is built.
set held {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk CLK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend held [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $held] macro clock pins held off the tree"

# ------------------------------------------------------------------------------
# Clock gates by region
# ------------------------------------------------------------------------------
# At the top the voter's gates each clock up to 860 registers spread over
# 400 um of spine and channels, and their subtrees came out 190 ps apart.
# Each gate is cloned into every 50 um square that holds some of its
# registers, the clone placed among them, so that every gated net is local.
# The clones share the gate's clock, enable and test enable.
set region [expr {50 * $dbu}]
set clones 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set bins {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        dict lappend bins [list [expr {$x / $region}] [expr {$y / $region}]] $iterm
    }
    if {[dict size $bins] < 2} continue

    # The gate keeps its largest region
    set ordered {}
    dict for {bin sinks} $bins {
        lappend ordered [list [llength $sinks] $bin $sinks]
    }
    set ordered [lsort -integer -decreasing -index 0 $ordered]
    set index 0
    foreach entry [lrange $ordered 1 end] {
        lassign $entry count bin sinks
        set name [$gate getName]_region_$index
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_clk]
        [$clone findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $clone setPlacementStatus PLACED
        incr index
        incr clones
    }
}
puts "cts: $clones clock gate clones"
detailed_placement -max_displacement {400 200}

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_options [list \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list $buffers \
    -sink_clustering_enable \
    -balance_levels \
    -apply_ndr none]

# The partition's tree comes from the tree builder alone.
if {$design eq "rse_partition"} {
    clock_tree_synthesis {*}$cts_options
}

# The top's tree is designed along its spine
if {$design eq "kohuhu_rse"} {
    source flow/cts_top_tree.tcl
}

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------
# Each pin joins the leaf net of the nearest tree buffer that drives
# registers of the ungated clock, so that it is clocked with them.
proc ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc leaf_nets {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || ![ungated $net]} continue
        set registers 0
        foreach iterm [$net getITerms] {
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} $master_name]} {
                incr registers
            }
        }
        if {$registers == 0} continue
        lappend found [list $inst $net]
    }
    return $found
}

# The partitions' clk pins get a trunk of their own further below
set partition_pins {}
set sram_pins {}
foreach item $held {
    if {[[[[lindex $item 0] getInst] getMaster] getName] eq "rse_partition"} {
        lappend partition_pins $item
    } else {
        lappend sram_pins $item
    }
}
set held $sram_pins

if {[llength $held]} {
    set leaves [leaf_nets]
    if {![llength $leaves]} {
        error "cts: no leaf buffer found for the macro clock pins"
    }
    foreach item $held {
        lassign $item iterm old_name
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf inst net
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        # A leaf buffer of its own beside the pin, fed from the chosen leaf's
        # parent net: the SRAM's pin load and wire then stay off the leaf
        # net, whose slew they had raised to 100 ps at TT.
        set macro [$iterm getInst]
        set parent [[$best findITerm A] getNet]
        set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_[regsub -all {[.\[\]]} [$macro getName] _]]
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $parent
        set leaf_net [odb::dbNet_create $block [$buffer getName]_clk]
        [$buffer findITerm Y] connect $leaf_net
        $iterm connect $leaf_net
        puts [format "cts: %s/%s on its own buffer from %s, %.1f um from the tree's leaf buffer" \
            [$macro getName] [[$iterm getMTerm] getName] [$parent getName] [expr {double($best_distance) / $dbu}]]
    }
}

# ------------------------------------------------------------------------------
# Repair on propagated clocks
# ------------------------------------------------------------------------------
# The port budgets count from the mean clock arrival once the tree exists,
# so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
repair_clock_nets
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock arrival
# ------------------------------------------------------------------------------
# An SRAM clock pin loads 25 fF, and its own buffer put it 60 ps after the
# registers, which cost the read paths 12 ps at sign-off. Each SRAM buffer
# is fed one level further up the tree while its pin arrives more than 10 ps
# after the registers' mean.
if {[llength $held]} {
    set register_mean [mean_clock_arrival clk ss]
    foreach item $held {
        set iterm [lindex $item 0]
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set buffer [lindex [[$iterm getNet] getITerms] 0]
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set buffer [$candidate getInst]
            }
        }
        for {set level 0} {$level < 4} {incr level} {
            set arrival [get_property [get_pins $pin] arrival_max_rise]
            if {$arrival <= $register_mean + 10.0} break
            set input [$buffer findITerm A]
            set driver ""
            foreach candidate [[$input getNet] getITerms] {
                if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq ""} break
            set upper [[$driver findITerm A] getNet]
            $input disconnect
            $input connect $upper
            estimate_parasitics -placement
        }
        puts [format "cts: %s at %.1f ps, registers at %.1f ps" $pin \
            [get_property [get_pins $pin] arrival_max_rise] $register_mean]
    }
}

# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------
# The tree builder balances the gates' clock pins, not their registers, so
# the gated groups came out up to 60 ps apart in the partition. Each group
# whose mean arrival lies more than 12 ps ahead of the 75th percentile of
# the groups gets delay buffers ahead of its gate.
proc group_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[group_sinks $next]
            }
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

proc mean_pin_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

if {$design eq "rse_partition"} {
    set groups {}
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set sinks [group_sinks $output]
        if {![llength $sinks]} continue
        lappend groups [list $gate $sinks [mean_pin_arrival $sinks]]
    }
    set means [lsort -real [lmap group $groups {lindex $group 2}]]
    set group_target [lindex $means [expr {int(0.75 * ([llength $means] - 1))}]]
    set padded 0
    foreach group $groups {
        lassign $group gate sinks arrival
        set count 0
        while {$arrival < $group_target - 12.0 && $count < 6} {
            set clock_pin [$gate findITerm CLK]
            insert_buffer -net [[$clock_pin getNet] getName] -load_pins [list [$gate getName]/CLK] \
                -buffer_cell BUFx2_ASAP7_75t_L -buffer_name [$gate getName]_delay_$count
            estimate_parasitics -placement
            set arrival [mean_pin_arrival $sinks]
            incr count
            incr padded
        }
    }
    puts [format "cts: %d delay buffers ahead of gates, target %.1f ps" $padded $group_target]
} else {
    source flow/cts_top_balance.tcl
}
detailed_placement -max_displacement {400 200}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Top: partition trunk and insertion delay
# ------------------------------------------------------------------------------
if {$design eq "kohuhu_rse"} {
    source flow/cts_top_latency.tcl
}
detailed_placement -max_displacement {400 200}
estimate_parasitics -placement

report_clock_skew -digits 1 > $report_dir/6_cts_skew_before_repair.txt

# The gates' clones share their enable nets, whose slew then exceeded the
# kit's 320 ps, by 7 ps after routing with no margin; hold has 20 ps of
# margin, since the SRAM inputs missed hold by 6 ps at sign-off with 10.
# The top has no SRAM of its own and keeps 10 ps. Its hold repair may use
# the kit's delay cells, which the platform bars with its *xp* cells: with
# BUFx2 alone the voter's register-to-register paths took 4,128 buffers.
set hold_margin 20
if {$design eq "kohuhu_rse"} {
    set hold_margin 10
    unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
}
repair_design -slew_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement -max_displacement {400 200}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/6_cts_skew.txt
report_clock_latency -digits 1 > $report_dir/6_cts_latency.txt
report_stage 6_cts
set stream [open $report_dir/clock_latency.txt w]
puts $stream [format "mean_register_latency_ps %.1f" [expr {[mean_clock_arrival clk ss]}]]
close $stream
write_db $build_dir/6_cts.odb
