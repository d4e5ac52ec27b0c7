# ==============================================================================
# report_targets.tcl: plan targets that sign-off does not measure
# ==============================================================================
# Utilization, SLVT share, clock arrival and skew at the slow corner, and at
# the top the channel widths. Writes reports/targets_STAGE.txt, one figure a
# line, and fails when a figure cannot be measured.

source flow/setup.tcl

set stage $::env(STAGE)
set ::clock_tree_built 1
set corners {ss}
load_checkpoint $stage
set_propagated_clock [all_clocks]
if {[file exists $build_dir/$stage.spef]} {
    read_spef $build_dir/$stage.spef
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lines {}
proc figure {name value target verdict} {
    lappend ::lines [format "%-36s %10s   %-22s %s" $name $value $target $verdict]
}
proc within {value low high} {
    return [expr {$value >= $low && $value <= $high ? "met" : "missed"}]
}

# ------------------------------------------------------------------------------
# Utilization and threshold voltage
# ------------------------------------------------------------------------------
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$design eq "rse_partition"} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    figure utilization_pct [format %.1f $utilization] "53 at placement" "recorded"
} else {
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    figure channel_utilization_pct [format %.1f $utilization] "none" "recorded"
}
figure cells $cells [expr {$design eq "rse_partition" ? "26000 planned" : "23351 planned"}] "recorded"
set slvt_share [expr {100.0 * $slvt / $cells}]
figure slvt_share_pct [format %.1f $slvt_share] "25 at most" [expr {$slvt_share <= 25.0 ? "met" : "missed"}]

# ------------------------------------------------------------------------------
# Clock arrival at the slow corner
# ------------------------------------------------------------------------------
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
            error "report_targets: no clock arrival at [get_full_name $pin]"
        }
        lappend values $value
    }
    if {![llength $values]} {
        error "report_targets: no clock pins"
    }
    return [lsort -real $values]
}
proc mean {values} {
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

set registers {}
set blocks {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match u_partition_* [get_full_name $pin]]} {
        lappend blocks $pin
    } else {
        lappend registers $pin
    }
}
set values [arrivals $registers]
set low  [lindex $values 0]
set high [lindex $values end]
set skew [expr {$high - $low}]
if {$design eq "rse_partition"} {
    figure clock_insertion_max_ps [format %.1f $high] "255 at most" [expr {$high <= 255.0 ? "met" : "missed"}]
    figure clock_insertion_mean_ps [format %.1f [mean $values]] "none" "recorded"
    figure clock_skew_ps [format %.1f $skew] "60 at most" [expr {$skew <= 60.0 ? "met" : "missed"}]
} else {
    set pins [arrivals $blocks]
    set pin_spread [expr {[lindex $pins end] - [lindex $pins 0]}]
    figure partition_clk_pin_min_ps [format %.1f [lindex $pins 0]] "325 to 345" [within [lindex $pins 0] 325.0 345.0]
    figure partition_clk_pin_max_ps [format %.1f [lindex $pins end]] "325 to 345" [within [lindex $pins end] 325.0 345.0]
    figure partition_clk_pin_spread_ps [format %.1f $pin_spread] "8 at most" [expr {$pin_spread <= 8.0 ? "met" : "missed"}]
    figure top_register_arrival_min_ps [format %.1f $low] "490 to 575" [within $low 490.0 575.0]
    figure top_register_arrival_max_ps [format %.1f $high] "490 to 575" [within $high 490.0 575.0]
    figure top_register_skew_ps [format %.1f $skew] "none" "recorded"
    set reg_values [arrivals [all_registers -clock reg_clk -clock_pins]]
    figure reg_clk_skew_ps [format %.1f [expr {[lindex $reg_values end] - [lindex $reg_values 0]}]] "none" "recorded"
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------
# Widths between the partition rows and columns and to the die edges.
if {$design eq "kohuhu_rse"} {
    set die [$block getDieArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    if {[llength $boxes] != 6} {
        error "report_targets: [llength $boxes] partitions placed"
    }
    set xs {}
    set ys {}
    foreach box $boxes {
        lappend xs [list [$box xMin] [$box xMax]]
        lappend ys [list [$box yMin] [$box yMax]]
    }
    set xs [lsort -unique -index 0 -integer $xs]
    set ys [lsort -unique -index 0 -integer $ys]
    set widths [list [expr {[lindex $xs 0 0] - [$die xMin]}]]
    for {set index 1} {$index < [llength $xs]} {incr index} {
        lappend widths [expr {[lindex $xs $index 0] - [lindex $xs [expr {$index - 1}] 1]}]
    }
    lappend widths [expr {[$die xMax] - [lindex $xs end 1]}]
    set column_channels {}
    foreach width $widths {
        lappend column_channels [format %.2f [expr {double($width) / $dbu}]]
    }
    figure column_channels_um [join $column_channels /] "12 at most" \
        [expr {[tcl::mathfunc::max {*}$column_channels] <= 12.005 ? "met" : "missed"}]
    set spine [expr {double([lindex $ys 1 0] - [lindex $ys 0 1]) / $dbu}]
    figure spine_um [format %.2f $spine] "12 at most" [expr {$spine <= 12.005 ? "met" : "missed"}]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set output [open $report_dir/targets_$stage.txt w]
puts $output "# $design $stage, clock figures at SS from the $parasitics"
foreach line $lines {
    puts $output $line
    puts $line
}
close $output
