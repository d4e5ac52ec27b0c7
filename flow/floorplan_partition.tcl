# ==============================================================================
# floorplan_partition.tcl: partition outline, macros, pins and taps
# ==============================================================================

source flow/setup.tcl
load_checkpoint 2_scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc snap {value grid} {
    return [expr {round(round($value / $grid) * $grid * 1000) / 1000.0}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The outline is the one that release 1.1 sized for its scan netlist and
# macros at 53% utilization, 2:1, and it is fixed there: the top's floorplan,
# the pins and both speed grades' views assume it. Its sides are multiples of
# 2.16 um (rows of 0.27 um, M4 and M5 pitches of 0.048 um), so that macro pins
# land on tracks. Sized from release 1.2's netlist, whose final adders are
# mapped for delay, the core would be one step wider (run 026).
set margin      2.16
set core_width  149.04
set core_height 75.60
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set cell_area  0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area $area
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set macro_total [expr {[llength $macros] * $macro_area}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set report [open $report_dir/3_floorplan.txt w]
puts $report [format "%-22s %10.1f um2" "standard cells" $cell_area]
puts $report [format "%-22s %10.1f um2" "macros" $macro_total]
puts $report [format "%-22s %10.1f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-22s %10.1f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-22s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_total) / ($core_width * $core_height)}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Two back-to-back pairs stand upright on the south edge of the core. Each
# pair is R0 (pins west) beside MY (pins east), so every pin edge faces logic,
# two of them across the channel between the pairs.
set macro_channel 23.76
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 4} {
    error "floorplan: expected 4 table macros, found [llength $macros]"
}
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_row   [expr {4 * $macro_width + $macro_channel}]
set macro_x     [snap [expr {$margin + ($core_width - $macro_row) / 2}] 0.432]
set macro_y     $margin

set positions [list \
    [list $macro_x R0] \
    [list [expr {$macro_x + $macro_width}] MY] \
    [list [expr {$macro_x + 2 * $macro_width + $macro_channel}] R0] \
    [list [expr {$macro_x + 3 * $macro_width + $macro_channel}] MY]]
foreach inst $macros position $positions {
    lassign $position x orientation
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts $report [format "%-22s %10.3f %.3f %s" [$inst getName] $x $macro_y $orientation]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Every port is on the north edge, on M5, eight tracks apart. clk is at the
# centre, the broadcast inputs run west of it and the match outputs east, so
# both buses meet the spine at the shortest distance. The cfg bus lies further
# west, reset, strap and test ports further east.
set pin_pitch 0.384
set pin_y     $die_height
set centre    [expr {[snap [expr {$die_width / 2}] 0.048] + 0.012}]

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
set broadcast [port_names {fp_valid fp_first fp_last fp_mask* fp_chunk_id* fp_value0* fp_value1*}]
set config    [port_names {cfg_valid cfg_write cfg_clear cfg_addr* cfg_wdata* cfg_rdata* cfg_busy}]
set match     [port_names {match_valid match_hit* match_id*}]
set others    [port_names {rst_n instance_index* scan_en test_mode scan_in* scan_out*}]

set west [concat $config $broadcast]
set east [concat $match $others]
place_pin -pin_name clk -layer M5 -location [list $centre $pin_y] -force_to_die_boundary
set x $centre
foreach name [lreverse $west] {
    set x [expr {$x - $pin_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $pin_y] -force_to_die_boundary
}
set west_end $x
set x $centre
foreach name $east {
    set x [expr {$x + $pin_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $pin_y] -force_to_die_boundary
}
puts $report [format "%-22s %10.3f to %.3f um" "pins" $west_end $x]

set placed_pins [expr {1 + [llength $west] + [llength $east]}]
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

close $report
write_db $build_dir/3_floorplan.odb
