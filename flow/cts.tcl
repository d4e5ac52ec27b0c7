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

    # Partition: regions split by x into groups of at most 40 registers.
    # A gated tree of 100 registers or more came out 30 ps later than one
    # of 20, which set the partition's latest insertion.
    if {$design eq "rse_partition"} {
        set split {}
        dict for {bin sinks} $bins {
            set parts [expr {([llength $sinks] + 39) / 40}]
            set ordered [lsort -integer -index 0 [lmap iterm $sinks {
                list [lindex [[$iterm getInst] getLocation] 0] $iterm
            }]]
            set size [expr {([llength $ordered] + $parts - 1) / $parts}]
            for {set part 0} {$part < $parts} {incr part} {
                set slice [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
                dict set split [concat $bin $part] [lmap entry $slice {lindex $entry 1}]
            }
        }
        set bins $split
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

# The partition's tree comes from the tree builder, corrected below
if {$design eq "rse_partition"} {
    clock_tree_synthesis {*}$cts_options
}

# ------------------------------------------------------------------------------
# Partition: builder's delay buffers and ungated registers
# ------------------------------------------------------------------------------
# The builder balances the gated branches on its own latency estimate. It
# put a BUFx12 ahead of 78 of the 107 gates and a chain of seven ahead of the
# ungated registers, which then arrived 40 ps and 70 ps later than the
# unpadded gates. Its delay buffers are removed, the ungated register tree
# is hung on the gates' level, and every branch is balanced on propagated
# arrivals further below.
proc remove_clock_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc drives_gate {net} {
    # A buffer left without a load has no output net
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            return 1
        }
        if {[string match BUF* $master_name] && [drives_gate [[$inst findITerm Y] getNet]]} {
            return 1
        }
    }
    return 0
}

# Buffers whose own net drives clock gates
proc gate_leaves {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc nearest {insts x y} {
    set best ""
    set best_distance 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

set ungated_roots {}
if {$design eq "rse_partition"} {
    set delay_buffers {}
    foreach inst [$block getInsts] {
        if {[string match delaybuf_* [$inst getName]]} {
            lappend delay_buffers $inst
        }
    }
    foreach inst $delay_buffers {
        remove_clock_buffer $inst
    }
    puts "cts: [llength $delay_buffers] delay buffers of the tree builder removed"

    # The ungated tree's root buffer only repeats the clock into the next
    # one. It is removed, and the next buffer joins the nearest net that
    # drives gates, where it stands in place of a gate.
    set port_net [[$block findBTerm clk] getNet]
    foreach iterm [$port_net getITerms] {
        set root [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$root getMaster] getName]]} continue
        set output [[$root findITerm Y] getNet]
        if {[drives_gate $output] || [llength [$output getITerms]] != 2} continue
        remove_clock_buffer $root
    }
    set leaves [gate_leaves]
    foreach iterm [$port_net getITerms] {
        set root [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$root getMaster] getName]]} continue
        if {[drives_gate [[$root findITerm Y] getNet]]} continue
        lassign [$root getLocation] x y
        lassign [nearest $leaves $x $y] leaf distance
        if {$leaf eq ""} {
            error "cts: no net of the gate tree for [$root getName]"
        }
        set leaf_net [[$leaf findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $leaf_net
        lappend ungated_roots $root
        puts [format "cts: ungated tree at %s on %s, %.1f um away" \
            [$root getName] [$leaf_net getName] [expr {double($distance) / $dbu}]]
    }

    # Gates far from their leaf
    # The builder clusters gates by its own cost. It hung
    # u_table.u_gate_upper on a leaf 47 um away beyond SRAM way 1, while a
    # leaf of the same level stood 8 um from it, and that wire set the
    # partition's latest register (run 027). A gate more than 20 um from
    # its leaf moves to the nearest leaf that is at most half as far.
    set leaves [gate_leaves]
    set moved 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [lsearch -exact $leaves $driver] < 0} continue
        lassign [$gate getLocation] x y
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= 20 * $dbu} continue
        lassign [nearest $leaves $x $y] leaf leaf_distance
        if {$leaf eq $driver || 2 * $leaf_distance > $distance} continue
        puts [format "cts: %s from %s (%.1f um) to %s (%.1f um)" [$gate getName] [$driver getName] \
            [expr {double($distance) / $dbu}] [$leaf getName] [expr {double($leaf_distance) / $dbu}]]
        $clock_pin disconnect
        $clock_pin connect [[$leaf findITerm Y] getNet]
        if {[llength [$net getITerms]] == 1} {
            set leaves [lsearch -all -inline -not -exact $leaves $driver]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
        incr moved
    }
    puts "cts: $moved gates moved to a nearer leaf"
}

# The top's tree is designed along its spine
if {$design eq "kohuhu_rse"} {
    source flow/cts_top_tree.tcl
}

# ------------------------------------------------------------------------------
# Macro clock pins on the tree
# ------------------------------------------------------------------------------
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

# Each pin gets a leaf buffer of its own beside it, so that the SRAM's pin
# load and wire stay off the tree's nets, whose slew they had raised to
# 100 ps at TT. The buffer is fed from the nearest net that drives gates,
# one level above the registers, and is padded with the gated groups below.
set sram_buffers {}
if {[llength $held]} {
    set leaves [gate_leaves]
    if {![llength $leaves]} {
        error "cts: no net of the gate tree for the macro clock pins"
    }
    foreach item $held {
        lassign $item iterm old_name
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [nearest $leaves $pin_x $pin_y] leaf distance
        set macro [$iterm getInst]
        set feed [[$leaf findITerm Y] getNet]
        set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_[regsub -all {[.\[\]]} [$macro getName] _]]
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        set leaf_net [odb::dbNet_create $block [$buffer getName]_clk]
        [$buffer findITerm Y] connect $leaf_net
        $iterm connect $leaf_net
        lappend sram_buffers $buffer
        puts [format "cts: %s/%s on its own buffer from %s, %.1f um from its driver" \
            [$macro getName] [[$iterm getMTerm] getName] [$feed getName] [expr {double($distance) / $dbu}]]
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
# Long leaf nets
# ------------------------------------------------------------------------------
# The partition's ungated registers are few and lie all over it. At the
# 1.10 GHz grade the builder gave one of their leaf nets sinks up to 85 um
# from its buffer, 84 ps of slew at SS after the tree and 72 ps at TT at
# sign-off, where 60 ps is allowed (run 026). The sinks of a leaf net with
# more than 60 ps of slew at SS that lie over 25 um from its buffer get a
# buffer of their own at their centre, fed from the net that feeds the
# leaf's buffer, so that they keep the same number of buffers.
if {$design eq "rse_partition"} {
    set dbu [$block getDefUnits]
    set split 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ![string match clknet* [$net getName]]} continue
        lassign [$inst getLocation] driver_x driver_y
        set worst 0.0
        set far {}
        set far_sinks {}
        set far_input ""
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            set sink [$iterm getInst]
            set worst [expr {max($worst, [get_property [get_pins "[$sink getName]/CLK"] slew_max])}]
            lassign [$sink getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > 25 * $dbu} {
                lappend far "[$sink getName]/CLK"
                lappend far_sinks $sink
                incr sum_x $x
                incr sum_y $y
            }
        }
        if {$worst <= 60.0 || [llength $far] == 0} continue
        set count [llength $far]
        insert_buffer -net [$net getName] -load_pins $far -buffer_cell BUFx4_ASAP7_75t_L \
            -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
            -buffer_name [$net getName]_far
        set far_net [[[lindex $far_sinks 0] findITerm CLK] getNet]
        foreach iterm [$far_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set far_input [[$iterm getInst] findITerm A]
            }
        }
        $far_input disconnect
        $far_input connect [[$inst findITerm A] getNet]
        puts [format "cts: %s, %.1f ps of slew, %d far sinks on a buffer of their own" [$net getName] $worst $count]
        incr split
    }
    puts "cts: $split leaf nets split"
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------
# The gated groups come out up to 60 ps apart in the partition, since the
# tree ends at the gates' clock pins. Each group whose mean arrival lies
# more than 12 ps ahead of the 75th percentile of the groups gets delay
# buffers ahead of its gate. The ungated register tree and each SRAM
# buffer count as groups too, padded ahead of their own buffer.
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

# A BUFx2 adds 15 to 27 ps at SS by Vt. Once a padding passes its target,
# its last buffer and the one before it are given the Vt pair that lands
# nearest to the target, or, with a ceiling, latest below the ceiling. The
# last buffer is taken out again where that is best, and 0 is returned.
proc settle_last_delay {chain before target pins {ceiling ""}} {
    set cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL}
    set last [lindex $chain end]
    set previous [expr {[llength $chain] > 1 ? [lindex $chain end-1] : ""}]
    set best_arrival $before
    set best {}
    foreach previous_cell [expr {$previous eq "" ? {{}} : $cells}] {
        if {$previous ne ""} {
            $previous swapMaster [[ord::get_db] findMaster $previous_cell]
        }
        foreach cell $cells {
            $last swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set arrival [mean_pin_arrival $pins]
            if {$ceiling eq ""} {
                set better [expr {abs($arrival - $target) < abs($best_arrival - $target)}]
            } else {
                set better [expr {$arrival <= $ceiling && $arrival > $best_arrival}]
            }
            if {$better} {
                set best_arrival $arrival
                set best [list $previous_cell $cell]
            }
        }
    }
    if {$previous ne ""} {
        $previous swapMaster [[ord::get_db] findMaster [expr {[llength $best] ? [lindex $best 0] : "BUFx2_ASAP7_75t_L"}]]
    }
    if {![llength $best]} {
        set input [[$last findITerm A] getNet]
        set output [[$last findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $last} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $last
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        return 0
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    return 1
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "cts: no driver on [$net getName]"
}

if {$design eq "rse_partition"} {
    set groups {}
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set sinks [group_sinks $output]
        if {![llength $sinks]} continue
        lappend groups [list $gate CLK $sinks [mean_pin_arrival $sinks]]
    }
    foreach buffer [concat $ungated_roots $sram_buffers] {
        set sinks [group_sinks [[$buffer findITerm Y] getNet]]
        lappend groups [list $buffer A $sinks [mean_pin_arrival $sinks]]
    }
    set means [lsort -real [lmap group $groups {lindex $group 3}]]
    set group_target [lindex $means [expr {int(0.75 * ([llength $means] - 1))}]]

    # A padded group ends below the latest unpadded one. A whole BUFx2 had
    # put one 5 ps after it (1.10 GHz, run 029), and landing each padding
    # nearest to the target took 10 to 15 ps from the setup of budgeted
    # inputs, which the later capture had given.
    set ceiling [lindex $means end]
    set padded 0
    foreach group $groups {
        lassign $group gate pin sinks arrival
        set count 0
        set chain {}
        while {$arrival < $group_target - 12.0 && $count < 6} {
            set before $arrival
            set clock_pin [$gate findITerm $pin]
            insert_buffer -net [[$clock_pin getNet] getName] -load_pins [list [$gate getName]/$pin] \
                -buffer_cell BUFx2_ASAP7_75t_L -buffer_name [$gate getName]_delay_$count
            lappend chain [net_driver [$clock_pin getNet]]
            estimate_parasitics -placement
            set arrival [mean_pin_arrival $sinks]
            incr count
            incr padded
            if {$arrival > $group_target} {
                if {![settle_last_delay $chain $before $group_target $sinks $ceiling]} {
                    incr padded -1
                }
                set arrival [mean_pin_arrival $sinks]
                break
            }
        }
    }
    puts [format "cts: %d delay buffers ahead of %d groups, target %.1f ps, ceiling %.1f ps" \
        $padded [llength $groups] $group_target $ceiling]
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
