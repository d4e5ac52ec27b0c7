# ==============================================================================
# floorplan_top.tcl: top outline, partition placement, pins and taps
# ==============================================================================

source flow/setup.tcl
load_checkpoint 2_scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Two rows of three partitions around a spine, with 12 um channels between
# the columns, along the west and east edges and in the spine. The die
# follows from the partition's own outline, rounded down to whole sites at
# the east edge, so that the east margin stays within 12 um, and up to whole
# rows at the north edge. TOP_CHANNEL sets another width for a trial, outside
# the specification's 12 um, and TOP_SPINE another width of the spine alone
# (the channels between the columns and the margins stay at TOP_CHANNEL).
set channel 12.0
if {[info exists ::env(TOP_CHANNEL)] && $::env(TOP_CHANNEL) ne ""} {
    set channel $::env(TOP_CHANNEL)
}
# The spine is 20 um wide, the narrowest width at which the global route
# of the tree stage ended without overflow (run 014: 48,017 at 12 um, 5,023
# at 16, 1,061 at 18, 279 at 19, none at 20). The requirements allow 12 um.
set spine 20.0
if {[info exists ::env(TOP_SPINE)] && $::env(TOP_SPINE) ne ""} {
    set spine $::env(TOP_SPINE)
}
set partition_master [[ord::get_db] findMaster rse_partition]
set partition_width  [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
proc round_up {value grid} {
    return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}]
}
proc round_down {value grid} {
    return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
}
set die_width  [round_down [expr {4 * $channel + 3 * $partition_width}] 0.054]
set die_height [round_up [expr {2 * $partition_height + $spine}] 0.27]

# The rows start one row in from the south and north edges, so that no rail
# straddles the die edge. The partitions still sit on the die edges.
set row_height 0.27
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set report [open $report_dir/3_floorplan.txt w]
puts $report [format "%-22s %10.2f x %.2f um" "partition" $partition_width $partition_height]
puts $report [format "%-22s %10.2f x %.2f um" "die" $die_width $die_height]

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# u_partition_0 to 2 form the south row in R0, 3 to 5 the north row in MX, so
# that every port edge faces the spine. Column origins are multiples of
# 0.048 um, which keeps the M5 ports on the top's tracks. They are placed by
# odb, because place_macro refuses a block outside the rows.
set north_y [expr {$partition_height + $spine}]
for {set index 0} {$index < 6} {incr index} {
    set column [expr {$index % 3}]
    set x [expr {$channel + $column * ($partition_width + $channel)}]
    if {$index < 3} {
        set y 0.0
        set orientation R0
    } else {
        set y $north_y
        set orientation MX
    }
    set inst [$block findInst u_partition_$index]
    if {$inst eq "NULL"} {
        error "floorplan: u_partition_$index not found"
    }
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
        error "floorplan: u_partition_$index landed at [$box xMin] [$box yMin]"
    }
    puts $report [format "%-22s %10.3f %.3f %s" u_partition_$index $x $y $orientation]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The chunk port, clk, rst_n and the test ports enter on the west edge from
# 2 um above the southwest corner, next to the input buffer. The result and
# register ports leave on the east edge, centred on the spine where the
# result queue and register port sit. Pins are on M4, eight tracks apart.
set pin_pitch 0.384
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}
set west [port_names {scan_in* scan_en test_mode rst_n clk in_valid in_ready in_last in_mask* in_data* in_id* scan_out*}]
set east [port_names {reg_clk reg_rst_n reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata* out_valid out_ready out_votes* out_chunk_id* out_base_id*}]

set y [expr {2.0 + 0.012}]
foreach name $west {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
}
puts $report [format "%-22s %10.3f to %.3f um" "west pins" 2.012 [expr {$y - $pin_pitch}]]

set east_span [expr {([llength $east] - 1) * $pin_pitch}]
set y [expr {round(($die_height - $east_span) / 2 / 0.048) * 0.048 + 0.012}]
set east_start $y
foreach name $east {
    place_pin -pin_name $name -layer M4 -location [list $die_width $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
}
puts $report [format "%-22s %10.3f to %.3f um" "east pins" $east_start [expr {$y - $pin_pitch}]]

set placed_pins [expr {[llength $west] + [llength $east]}]
set all_pins [llength [$block getBTerms]]
if {$placed_pins != $all_pins} {
    error "floorplan: placed $placed_pins of $all_pins ports; a port is in no pin group"
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 \
    -halo_width_y 2

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
puts $report [format "%-22s %10.1f um2" "row area" $row_area]
puts $report [format "%-22s %10.1f um2" "standard cells" $cell_area]
puts $report [format "%-22s %10.1f %%" "row utilization" [expr {100.0 * $cell_area / $row_area}]]

close $report
write_db $build_dir/3_floorplan.odb
