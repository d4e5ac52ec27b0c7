# ==============================================================================
# cts_top_latency.tcl: partition trunk and the top's insertion delay
# ==============================================================================
# Sourced by cts.tcl for the top, once the register tree is built.

# The partitions' clk pins are reached by a trunk of their own: a root buffer
# at the clk port, one at the spine's centre and one for each column, which
# feeds its south and north partition. The centre feeds the columns at and
# beyond it; a column between the port and the centre is fed on the way.
# The columns are then padded to the latest one. The top's registers and
# the partition registers behind the pins must arrive together. The plan
# puts the pins at 300 ps and the top's registers at 300 ps plus the
# partition's own mean insertion, held between 500 and 590 ps. Where the
# top's tree is already later than that, the pins are delayed to the top's
# register arrival less the partition's insertion instead.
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

# SLVT BUFx16f, as on the register tree: with LVT BUFx12 the pins were
# reached at 439 ps, against 300
set trunk_cell BUFx16f_ASAP7_75t_SL
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {double([$port_box xMax]) / $dbu + 2.0}]
set port_y [expr {double([$port_box yMin]) / $dbu}]

# ------------------------------------------------------------------------------
# Partition trunk
# ------------------------------------------------------------------------------
set columns {}
set pin_names {}
set pin_ys {}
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

set trunk_root [place_buffer clk_trunk_root $trunk_cell $port_x $port_y]
[$trunk_root findITerm A] connect $clock_net
set root_net [odb::dbNet_create $block clk_trunk_root_net]
[$trunk_root findITerm Y] connect $root_net

set centre [place_buffer clk_trunk_centre $trunk_cell $centre_x $spine_y]
[$centre findITerm A] connect $root_net
set centre_net [odb::dbNet_create $block clk_trunk_centre_net]
[$centre findITerm Y] connect $centre_net

# A column between the port and the centre is fed from the root's net, on
# the way to the centre: through the centre its pins were reached 64.7 ps
# after the centre column's (run 018). It is then padded to the latest
# column below.
foreach x $column_xs {
    set column [place_buffer clk_trunk_column_$x $trunk_cell $x $spine_y]
    if {abs($x - $port_x) < abs($centre_x - $port_x)} {
        [$column findITerm A] connect $root_net
    } else {
        [$column findITerm A] connect $centre_net
    }
    set column_net [odb::dbNet_create $block clk_trunk_column_${x}_net]
    [$column findITerm Y] connect $column_net
    foreach iterm [dict get $columns $x] {
        $iterm connect $column_net
    }
}

# The trunk's long wires get repeaters
detailed_placement -max_displacement {400 200}
estimate_parasitics -placement
repair_clock_nets
detailed_placement -max_displacement {400 200}
estimate_parasitics -placement

# Each delay buffer goes ahead of the previous one at the input of the
# buffer that it delays (a column's or the root), so that it drives one
# buffer input and not the trunk's wire. The buffer that passes the target
# is settled as in the partition's groups, since a whole BUFx2 had left the
# middle column 11.7 ps after the others (run 027).
proc delay_ahead {root_pin target pins prefix} {
    set count 0
    set chain {}
    while {[mean_arrival $pins] < $target && $count < 60} {
        set before [mean_arrival $pins]
        set net [[$root_pin getNet] getName]
        set name [[$root_pin getInst] getName]/[[$root_pin getMTerm] getName]
        insert_buffer -net $net -load_pins [list $name] -buffer_cell BUFx2_ASAP7_75t_L \
            -buffer_name ${prefix}_$count
        set buffer [net_driver [$root_pin getNet]]
        lappend chain $buffer
        incr count
        estimate_parasitics -placement
        if {[mean_arrival $pins] <= $target} {
            set root_pin [$buffer findITerm A]
            continue
        }
        if {![settle_last_delay $chain $before $target $pins]} {
            incr count -1
        }
        break
    }
    return $count
}

# Columns: each column's pins are padded, ahead of the column's buffer, to
# the latest column's mean arrival
set column_means {}
foreach x $column_xs {
    set names [lmap iterm [dict get $columns $x] {string cat [[$iterm getInst] getName] /clk}]
    dict set column_means $x [mean_arrival $names]
}
set latest_column [tcl::mathfunc::max {*}[dict values $column_means]]
foreach x $column_xs {
    set names [lmap iterm [dict get $columns $x] {string cat [[$iterm getInst] getName] /clk}]
    set column [$block findInst clk_trunk_column_$x]
    set count [delay_ahead [$column findITerm A] $latest_column $names clk_column_${x}_delay]
    puts [format "cts: column at x = %d: pins at %.1f ps, %d delay buffers, now %.1f ps against %.1f" \
        $x [dict get $column_means $x] $count [mean_arrival $names] $latest_column]
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set stream [open $::partition_dir/reports/clock_latency.txt]
if {![regexp {mean_register_latency_ps\s+([-0-9.]+)} [read $stream] -> partition_latency]} {
    error "cts: no partition latency in $::partition_dir/reports/clock_latency.txt"
}
close $stream

set register_pins [register_clock_pins]
set tree_arrival [mean_arrival $register_pins]
set trunk_arrival [mean_arrival $pin_names]
set register_target [expr {min(590.0, max(500.0, 300.0 + $partition_latency))}]
if {$tree_arrival <= $register_target} {
    set pin_target [expr {$register_target - $partition_latency}]
} else {
    set register_target $tree_arrival
    set pin_target [expr {$tree_arrival - $partition_latency}]
}
puts [format "cts: top registers %.1f ps, partition pins %.1f ps, partition insertion %.1f ps" \
    $tree_arrival $trunk_arrival $partition_latency]
puts [format "cts: targets %.1f ps at the top's registers, %.1f ps at the partition pins" \
    $register_target $pin_target]

# ------------------------------------------------------------------------------
# Delay buffers
# ------------------------------------------------------------------------------
# The register tree's root is found before the trunk gets its delays
set tree_root ""
foreach iterm [$clock_net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $trunk_root} {
        set tree_root $iterm
    }
}
if {$tree_root eq ""} {
    error "cts: the register tree's root is not on the clk net"
}

# Partition pins, ahead of the trunk root
set count [delay_ahead [$trunk_root findITerm A] $pin_target $pin_names clk_partition_delay]
puts [format "cts: %d delay buffers, partition clk pins at %.1f ps mean" $count [mean_arrival $pin_names]]

# Top registers, ahead of the register tree's root
set count [delay_ahead $tree_root $register_target $register_pins clk_register_delay]
puts [format "cts: %d delay buffers, top registers at %.1f ps mean against %.1f" \
    $count [mean_arrival $register_pins] $register_target]
