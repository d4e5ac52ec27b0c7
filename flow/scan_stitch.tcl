# ==============================================================================
# scan_stitch.tcl: scan chains stitched by placed location
# ==============================================================================
# Sourced by place_repair.tcl on the globally placed database, before any
# repair, so that the chain wires get buffered and hold-repaired with the rest.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: port $name not found"
    }
    return $bterm
}

# Net of a flop's output, created when the flop drives nothing
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc connect_input {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Root port of a clock pin, through clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        set input [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
        set next [[$driver getInst] findITerm $input]
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# A port left tied by the RTL loses its tie cell to the chain's end
proc drive_port {name net} {
    set bterm [port_net $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        # A net that keeps loads must not keep the port's name, which the
        # netlist writer would give to the port itself
        if {[$old getName] eq $name} {
            $old rename "[regsub -all {[][]} $name _]chain"
        }
        set loads 0
        set drivers {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach inst $drivers {
                if {[string match TIE* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: bands along y, alternating in x, from the band nearest y_start
proc serpentine {insts band_height y_start} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set band [expr {int(abs($y - $y_start) / $band_height)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key [$inst getName] $inst]
    }
    # lsort is stable, so the band sort keeps the x order within each band
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set order {}
    foreach item $sorted {
        lappend order [lindex $item 3]
    }
    return $order
}

# Chain the flops in order from an input net; returns the last output net
proc stitch {flops in_net} {
    set net $in_net
    foreach inst $flops {
        connect_input [$inst findITerm SI] $net
        set net [output_net $inst]
    }
    return $net
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------
# Synchronizer first stages were left plain by scan.tcl and stay off the
# chains, so no chain can end on one.
array set flops_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        error "scan_stitch: no clock port found for [$inst getName]"
    }
    lappend flops_of($root) $inst
}
foreach root [array names flops_of] {
    puts "scan_stitch: [llength $flops_of($root)] scan flops on $root"
}

set chain_file [open $report_dir/scan_chains.txt w]
set order_file [open $report_dir/scan_order.txt w]
puts $chain_file "# Scan chains of $design, written by flow/scan_stitch.tcl"
puts $order_file "# Scan flop order of $design, written by flow/scan_stitch.tcl"

proc record_chain {index clock length flops} {
    global chain_file order_file
    puts $chain_file "chain $index clock $clock in scan_in\[$index\] out scan_out\[$index\] length $length inversions $length"
    foreach inst $flops {
        puts $order_file "$index [$inst getName]"
    }
}

# ------------------------------------------------------------------------------
# Partition: four chains, one strip of the core each
# ------------------------------------------------------------------------------
# Every port lies on the north edge. Each chain serves a quarter of the core
# by x, snakes south in bands of four rows and returns to its scan_out pin.
if {$design eq "rse_partition"} {
    if {[llength [array names flops_of]] != 1 || ![info exists flops_of(clk)]} {
        error "scan_stitch: partition flops on clocks [array names flops_of]"
    }
    set core [$block getCoreArea]
    set top_y [$core yMax]
    set band [expr {int(4 * 0.270 * $dbu)}]
    set keyed {}
    foreach inst $flops_of(clk) {
        lappend keyed [list [lindex [centre $inst] 0] $inst]
    }
    set by_x {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend by_x [lindex $item 1]
    }
    set count [llength $by_x]
    for {set chain 0} {$chain < 4} {incr chain} {
        set first [expr {$chain * $count / 4}]
        set last  [expr {($chain + 1) * $count / 4 - 1}]
        set order [serpentine [lrange $by_x $first $last] $band $top_y]
        set in_net [[port_net "scan_in\[$chain\]"] getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in_$chain"]
            [port_net "scan_in\[$chain\]"] connect $in_net
        }
        set out_net [stitch $order $in_net]
        drive_port "scan_out\[$chain\]" $out_net
        record_chain $chain clk [llength $order] $order
    }
}

# ------------------------------------------------------------------------------
# Top: eight core chains through the partitions, one register-port chain
# ------------------------------------------------------------------------------
# Core chain k runs from scan_in[k] through one eighth of the top's clk flops
# into partition slot 3k, which the RTL chains through slots 3k+1 and 3k+2,
# and from there through one more top flop to scan_out[k]. Slot s is chain s mod 4 of u_partition_(s / 4). The eighths
# are cut by x and handed out by column, so that each chain's flops lie over
# the column of the partition that it enters: chains 0, 1, 4 and 5 enter
# column 0, chains 2 and 6 column 1, chains 3 and 7 column 2.
if {$design eq "kohuhu_rse"} {
    foreach clock {clk reg_clk} {
        if {![info exists flops_of($clock)]} {
            error "scan_stitch: no scan flops on $clock"
        }
    }
    if {[llength [array names flops_of]] != 2} {
        error "scan_stitch: top flops on clocks [array names flops_of]"
    }

    # Partition chain lengths from the partition's own chain file
    set partition_chains $::partition_dir/reports/scan_chains.txt
    set stream [open $partition_chains]
    array set slot_length {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^chain (\d+) .* length (\d+) } $line -> chain length]} {
            set slot_length($chain) $length
        }
    }
    close $stream
    if {[array size slot_length] != 4} {
        error "scan_stitch: $partition_chains lists [array size slot_length] chains"
    }

    set keyed {}
    foreach inst $flops_of(clk) {
        lassign [centre $inst] x y
        lappend keyed [list $x $y $inst]
    }
    set by_x {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend by_x [lindex $item 2]
    }
    # The scan ports lie on the west edge under the chunk port's 430 ps
    # budget, and a chain that left the east column's partitions for its
    # scan_out pin missed it by up to 167 ps. Each chain therefore starts at
    # one of the eight westmost flops and ends at one of the next eight.
    set heads [lrange $by_x 0 7]
    set tails [lrange $by_x 8 15]
    set by_x  [lrange $by_x 16 end]
    set count [llength $by_x]
    array set segment_of {0 0 1 1 4 2 5 3 2 4 6 5 3 6 7 7}
    for {set chain 0} {$chain < 8} {incr chain} {
        set segment $segment_of($chain)
        set first [expr {$segment * $count / 8}]
        set last  [expr {($segment + 1) * $count / 8 - 1}]
        set order [concat [list [lindex $heads $chain]] [lrange $by_x $first $last]]

        set slot [expr {3 * $chain}]
        set partition [$block findInst u_partition_[expr {$slot / 4}]]
        set pin [$partition findITerm "scan_in\[[expr {$slot % 4}]\]"]
        set in_net [[port_net "scan_in\[$chain\]"] getNet]
        if {$in_net eq "NULL" || [$pin getNet] ne $in_net} {
            error "scan_stitch: scan_in\[$chain\] does not reach [$partition getName] slot $slot"
        }
        $pin disconnect
        set out_net [stitch $order $in_net]
        $pin connect $out_net

        # The last slot's scan_out reaches the port through the tail flop
        set tail [lindex $tails $chain]
        set last_net [[port_net "scan_out\[$chain\]"] getNet]
        set last_pin [[$block findInst u_partition_[expr {($slot + 2) / 4}]] findITerm "scan_out\[[expr {($slot + 2) % 4}]\]"]
        if {$last_net eq "NULL" || [$last_pin getNet] ne $last_net} {
            error "scan_stitch: scan_out\[$chain\] is not driven by slot [expr {$slot + 2}]"
        }
        connect_input [$tail findITerm SI] $last_net
        drive_port "scan_out\[$chain\]" [output_net $tail]

        set length [expr {[llength $order] + 1}]
        for {set step 0} {$step < 3} {incr step} {
            incr length $slot_length([expr {($slot + $step) % 4}])
        }
        record_chain $chain clk $length [concat $order [list $tail]]
    }

    # Register-port chain
    set keyed {}
    foreach inst $flops_of(reg_clk) {
        lassign [centre $inst] x y
        lappend keyed [list $x $y $inst]
    }
    set order {}
    foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
        lappend order [lindex $item 2]
    }
    set in_net [[port_net "scan_in\[8\]"] getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_8"]
        [port_net "scan_in\[8\]"] connect $in_net
    }
    set out_net [stitch $order $in_net]
    drive_port "scan_out\[8\]" $out_net
    record_chain 8 reg_clk [llength $order] $order
}

close $chain_file
close $order_file
