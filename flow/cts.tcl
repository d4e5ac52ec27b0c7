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
# Register trees
# ------------------------------------------------------------------------------
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list $buffers \
    -sink_clustering_enable \
    -balance_levels \
    -apply_ndr none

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
                set best $net
                set best_distance $distance
            }
        }
        $iterm connect $best
        puts [format "cts: %s/%s on %s, %.1f um from its buffer" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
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
# Top: partition trunk and insertion delay
# ------------------------------------------------------------------------------
# The partitions' clk pins are reached at 300 ps by a trunk along the spine:
# a root buffer at the clk port, one at the spine's centre, and one for each
# column that feeds its south and north partition. The top's registers are
# then delayed to the partitions' register arrival, 300 ps plus the
# partition's own mean insertion, held between 500 and 590 ps.
proc place_buffer {name master_name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set name [get_full_name $pin]
        if {![string match u_partition_* $name]} {
            lappend pins $name
        }
    }
    return $pins
}

if {$design eq "kohuhu_rse"} {
    set trunk_cell BUFx12_ASAP7_75t_L
    set delay_cell BUFx2_ASAP7_75t_L
    set clock_port [$block findBTerm clk]
    set clock_net [$clock_port getNet]
    set port_box [$clock_port getBBox]
    set port_x [expr {double([$port_box xMax]) / $dbu + 2.0}]
    set port_y [expr {double([$port_box yMin]) / $dbu}]

    # Spine centre line and the partitions' pins
    set columns {}
    set pin_names {}
    foreach item $partition_pins {
        set iterm [lindex $item 0]
        set box [$iterm getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        dict lappend columns [expr {round($x)}] $iterm
        lappend pin_ys $y
        lappend pin_names "[[$iterm getInst] getName]/clk"
    }
    set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
    set column_xs [lsort -integer [dict keys $columns]]
    set centre_x [lindex $column_xs [expr {[llength $column_xs] / 2}]]

    set root [place_buffer clk_trunk_root $trunk_cell $port_x $port_y]
    [$root findITerm A] connect $clock_net
    set root_net [odb::dbNet_create $block clk_trunk_root]
    [$root findITerm Y] connect $root_net

    set centre [place_buffer clk_trunk_centre $trunk_cell $centre_x $spine_y]
    [$centre findITerm A] connect $root_net
    set centre_net [odb::dbNet_create $block clk_trunk_centre]
    [$centre findITerm Y] connect $centre_net

    foreach x $column_xs {
        set column [place_buffer clk_trunk_column_$x $trunk_cell $x $spine_y]
        [$column findITerm A] connect $centre_net
        set column_net [odb::dbNet_create $block clk_trunk_column_$x]
        [$column findITerm Y] connect $column_net
        foreach iterm [dict get $columns $x] {
            $iterm connect $column_net
        }
    }
    detailed_placement -max_displacement {400 200}
    estimate_parasitics -placement

    # Partition pins to 300 ps, by delay buffers behind the trunk root
    set partition_target 300.0
    set count 0
    while {[mean_arrival $pin_names] < $partition_target - 8.0 && $count < 40} {
        insert_buffer -net clk_trunk_root -buffer_cell $delay_cell \
            -location [list $port_x $port_y] -buffer_name clk_partition_delay_$count
        incr count
        estimate_parasitics -placement
    }
    puts [format "cts: %d delay buffers, partition clk pins at %.1f ps mean" $count [mean_arrival $pin_names]]

    # Registers to the partitions' register arrival
    set stream [open build/rse_partition/reports/clock_latency.txt]
    regexp {mean_register_latency_ps\s+([-0-9.]+)} [read $stream] -> partition_latency
    close $stream
    set register_target [expr {min(590.0, max(500.0, $partition_target + $partition_latency))}]
    set register_pins [register_clock_pins]
    set tree_root ""
    foreach iterm [$clock_net getITerms] {
        if {[$iterm getInst] ne $root} {
            set tree_root $iterm
        }
    }
    set count 0
    while {[mean_arrival $register_pins] < $register_target - 8.0 && $count < 60} {
        insert_buffer -net [[$clock_port getNet] getName] -load_pins [list [[$tree_root getInst] getName]/[[$tree_root getMTerm] getName]] \
            -buffer_cell $delay_cell -location [list $port_x [expr {$port_y + 1.0}]] -buffer_name clk_register_delay_$count
        set tree_root [[$block findInst clk_register_delay_$count] findITerm A]
        incr count
        estimate_parasitics -placement
    }
    puts [format "cts: %d delay buffers, top registers at %.1f ps mean against %.1f" \
        $count [mean_arrival $register_pins] $register_target]
}
detailed_placement -max_displacement {400 200}
estimate_parasitics -placement

report_clock_skew -digits 1 > $report_dir/6_cts_skew_before_repair.txt

repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 0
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
