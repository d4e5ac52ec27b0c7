# ==============================================================================
# pdn_top.tcl: top power grid, M8 and M9 over the partitions
# ==============================================================================

source flow/setup.tcl
load_checkpoint 3_floorplan

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Channel and mesh grid
# ------------------------------------------------------------------------------
# The channel cells' rails on M1 and M2 are tied by vertical M3 straps,
# which block no horizontal track. Each M3 strap
# rises to the M8 strap of its net through one stack of single-row vias, so
# that the stacks take a few M4 and M6 tracks where an M8 strap crosses
# the spine. Straps on M5 and M6 with a stack on every rail, as in the
# first passes, took a track near every rail on M4 and M6. M7 to M9 run over
# everything.
#
# M8 and M9 carry only supply. At a 21.6 um pitch a third of the 16 um bump
# pads covered no strap of their own net, and the straps' 0.4 ohm a square
# gave 12% of drop in the first top-level analysis. At a 10.8 um pitch every
# pad covers a strap of each net.
#
# The partitions' current reaches the top's grid through their M6 pins and
# the M7 straps over them, and spreads sideways to the bumps on M8, the only
# horizontal layer above a partition. With M7 and M8 at a 10.8 um pitch for
# each net the static drop was 4.07% on VDD and 4.49% on VSS (run 011);
# halving both pitches, with the straps below, took it to 2.64% and 2.56%
# on the same routed database (run 012o). M8 then takes 1.7 um straps with
# the 1.0 um spacing that wide M8 needs. An M8 strap at every 5.4 um puts two of each net
# across the spine, so the stacks take M4 and M6 tracks at four heights of
# the spine instead of two.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.162 -spacing 0.090 -pitch 5.4  -offset 5.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.7   -spacing 1.0   -pitch 5.4  -offset 7.9
add_pdn_stripe -grid core -layer M9 -width 3.2   -spacing 0.8   -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M8} -max_rows 1 -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# A partition's supply pins are its M6 straps, joined to the M7 straps above.
# With the core grid's straps held 2 um off the partitions, the spine's
# outer rows hung on their rails between the M3 straps and reached 22.4 mV
# on VSS (run 012p); held 0.5 um off, the worst cell read 15.4 mV (012o).
# The rows themselves stay 2 um off the partitions (tapcell halo).
define_pdn_grid -name partition -macro -cells rse_partition -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# ------------------------------------------------------------------------------
# Straps beside the rows' ends in the column channels
# ------------------------------------------------------------------------------
# The M3 straps stand 5.4 um apart for each net, so a row end in a column
# channel can lie up to 5 um from its net's last strap. That end of thin
# M1 and M2 rail gave the top's worst cell drop: 30.4 mV at x = 168.1 um in
# run 011, and 16.7 mV once M7 and M8 were halved (run 012e). The
# procedure copies the last strap of the net, with its vias to the rails
# and its stacks to M8, to the row end. The rails and the M8 straps are
# continuous across a channel, so the copied vias land on the same shapes.
# A copy keeps 0.2 um from every M7 strap and 0.09 um from every M3 strap:
# copies that landed on an M7 strap of their own net in run 012 broke V7
# spacing 368 times and M7's 0.64 um width 16 times in sign-off's DRC.
# A copied shape must lie within the template strap's width.
proc add_channel_straps {max_cantilever} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set limit [expr {round($max_cantilever * $dbu)}]

    # Column channels: the die's width less the partitions' spans
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    set spans [lsort -unique -integer -index 0 $spans]
    set channels {}
    set x [$die xMin]
    foreach span $spans {
        if {[lindex $span 0] > $x} { lappend channels [list $x [lindex $span 0]] }
        set x [expr {max($x, [lindex $span 1])}]
    }
    if {[$die xMax] > $x} { lappend channels [list $x [$die xMax]] }

    # Vertical M3 and M7 straps of both nets, with the clearance a copy keeps
    set obstacles {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M3 M7}} continue
                if {[$box getDY] < [$box getDX]} continue
                set clearance [expr {round(($layer eq "M7" ? 0.2 : 0.09) * $dbu)}]
                lappend obstacles [list [$box xMin] [$box xMax] $clearance]
            }
        }
    }

    set added 0
    foreach channel $channels {
        lassign $channel cx0 cx1
        # Rows that lie wholly inside the channel
        set rx0 $cx1
        set rx1 $cx0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] >= $cx0 && [$box xMax] <= $cx1} {
                set rx0 [expr {min($rx0, [$box xMin])}]
                set rx1 [expr {max($rx1, [$box xMax])}]
            }
        }
        if {$rx0 >= $rx1} { error "channel straps: no rows in channel $cx0 to $cx1" }

        foreach net_name {VDD VSS} {
            set net [$block findNet $net_name]
            set straps {}
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} continue
                    if {[[$box getTechLayer] getName] ne "M3"} continue
                    if {[$box xMax] <= $rx0 || [$box xMin] >= $rx1} continue
                    if {[$box getDY] < [$box getDX]} continue
                    lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $swire]
                }
            }
            if {![llength $straps]} { error "channel straps: $net_name has no M3 strap in channel $cx0 to $cx1" }
            set straps [lsort -integer -index 0 $straps]
            set first [lindex $straps 0]
            set last  [lindex $straps end]
            set width [expr {[lindex $first 1] - [lindex $first 0]}]
            # Each copy starts at the row end and steps inwards past the
            # other straps; VDD goes first, so VSS steps past it too.
            # At the die's west and east edges a copy starts 0.5 um in: one
            # at 0.054 um put its M4 stack pads against the M4 pins there
            # (five router markers in run 015).
            set west_gap [expr {round(($rx0 == [$die xMin] ? 0.5 : 0.054) * $dbu)}]
            set east_gap [expr {round(($rx1 == [$die xMax] ? 0.5 : 0.054) * $dbu)}]
            set moves {}
            if {[lindex $first 0] - $rx0 > $limit} {
                lappend moves [list $first [expr {$rx0 + $west_gap}] 1]
            }
            if {$rx1 - [lindex $last 1] > $limit} {
                lappend moves [list $last [expr {$rx1 - $east_gap - $width}] -1]
            }
            foreach move $moves {
                lassign $move template new_x direction
                lassign $template tx0 tx1 ty0 ty1 swire
                set blocked 1
                while {$blocked} {
                    set blocked 0
                    foreach obstacle $obstacles {
                        lassign $obstacle ox0 ox1 clearance
                        if {$new_x < $ox1 + $clearance && $new_x + $width > $ox0 - $clearance} {
                            set blocked 1
                            break
                        }
                    }
                    if {$blocked} {
                        set new_x [expr {$new_x + $direction * round(0.018 * $dbu)}]
                    }
                    if {($direction > 0 && $new_x - $rx0 > $limit) ||
                        ($direction < 0 && $rx1 - $new_x - $width > $limit)} {
                        error "channel straps: no room for a $net_name strap within $max_cantilever um of the row end in channel $cx0 to $cx1"
                    }
                }
                lappend obstacles [list $new_x [expr {$new_x + $width}] [expr {round(0.09 * $dbu)}]]
                set dx [expr {$new_x - $tx0}]
                set margin [expr {round(0.1 * $dbu)}]
                # Only shapes that lie within the strap's own width: the
                # rails' via arrays run along whole rows and stay where
                # they are (copied in run 012, they broke V1 spacing).
                foreach box [$swire getWires] {
                    if {[$box xMin] < $tx0 - $margin || [$box xMax] > $tx1 + $margin} continue
                    if {[$box isVia]} {
                        lassign [$box getViaXY] vx vy
                        set via [$box getBlockVia]
                        if {$via eq "NULL"} { set via [$box getTechVia] }
                        odb::dbSBox_create $swire $via [expr {$vx + $dx}] $vy [$box getWireShapeType]
                    } else {
                        odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [$box yMin] \
                            [expr {[$box xMax] + $dx}] [$box yMax] [$box getWireShapeType]
                    }
                }
                incr added
                puts [format "channel straps: %s strap at x = %.3f um in channel %.2f to %.2f um" \
                          $net_name [expr {double($new_x) / $dbu}] [expr {double($cx0) / $dbu}] [expr {double($cx1) / $dbu}]]
            }
        }
    }
    return $added
}

pdngen
puts "pdn: [add_channel_straps 2.7] straps added beside row ends in the column channels"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_pdn.odb
