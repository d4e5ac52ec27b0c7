# ==============================================================================
# cts_top_balance.tcl: delay buffers that balance the top's leaf nets
# ==============================================================================
# Sourced by cts.tcl for the top. Below the spine taps the tree builder
# balances each local tree on its own, so the ungated registers arrived
# 150 ps ahead of the gated ones. Every leaf net, a net that drives register
# or gate clock pins, forms a group. Each group more than 12 ps ahead of the
# 98th percentile of the group means gets delay buffers ahead of its driver,
# in three passes: an estimate at 22 ps a buffer, then two corrections. With
# the 75th percentile the late quarter kept 150 ps of spread, which cost up
# to 230 ps of setup and 160 ps of hold after the tree.

set delay_cell BUFx2_ASAP7_75t_L

# The clock port behind a tree cell, through buffers and gates
proc root_port {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set master [[$inst getMaster] getName]
        set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        set net [$input getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
            return ""
        }
        set inst $driver
    }
    return ""
}

proc leaf_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [$inst findITerm Y]
        } elseif {[string match ICG* $master]} {
            set output [$inst findITerm GCLK]
        } else {
            continue
        }
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set sink [$iterm getInst]
            set sink_master [[$sink getMaster] getName]
            if {[regexp {^(DFF|SDF)} $sink_master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks "[$sink getName]/CLK"
            }
        }
        # Only the clk registers are balanced; reg_clk keeps its own tree
        if {[llength $sinks] && [root_port $inst] eq "clk"} {
            lappend groups [list $inst $sinks]
        }
    }
    return $groups
}

proc group_means {groups} {
    set means {}
    foreach group $groups {
        lassign $group driver sinks
        lappend means [mean_pin_arrival $sinks]
    }
    return $means
}

set groups [leaf_groups]
set means [group_means $groups]
set sorted [lsort -real $means]
set balance_target [lindex $sorted [expr {int(0.98 * ([llength $sorted] - 1))}]]
puts [format "cts: %d leaf groups from %.1f to %.1f ps, target %.1f ps" \
    [llength $groups] [lindex $sorted 0] [lindex $sorted end] $balance_target]

set inserted 0
foreach pass {estimate correction correction} {
    foreach group $groups arrival $means {
        lassign $group driver sinks
        set early [expr {$balance_target - $arrival}]
        if {$early <= 12.0} continue
        set count [expr {min(24, max(1, int(round($early / 22.0))))}]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        # The buffers sit at their driver, or legalizing scattered them along
        # the crowded spine and each one drove 30 fF of wire (95 ps a stage)
        lassign [$driver getLocation] x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        for {set step 0} {$step < $count} {incr step} {
            set pin [$driver findITerm $input]
            insert_buffer -net [[$pin getNet] getName] \
                -load_pins [list [$driver getName]/$input] -location $location \
                -buffer_cell $delay_cell -buffer_name clk_balance_$inserted
            incr inserted
        }
    }
    estimate_parasitics -placement
    set means [group_means $groups]
}
set sorted [lsort -real $means]
puts [format "cts: %d balance buffers, leaf groups now from %.1f to %.1f ps" \
    $inserted [lindex $sorted 0] [lindex $sorted end]]
