# ==============================================================================
# place_global.tcl: global placement of one level
# ==============================================================================

source flow/setup.tcl
load_checkpoint 4_pdn

# ------------------------------------------------------------------------------
# Start positions of the top's cells
# ------------------------------------------------------------------------------
# Started from the core's centre, the placer spread the top's cells from one
# heap, stopped at its overflow limit and left the legalizer to move cells up
# to 400 um, which put column 0's voter registers beside column 2. Each cell
# therefore starts in the spine at the place of its unit: the voter's columns
# over their partitions, the input stage at the west end and the result and
# register logic at the east end. A cell without a unit of its own starts at
# the mean of its neighbours, found in three passes over nets of fewer than
# 40 pins.
if {$design eq "kohuhu_rse"} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set width [expr {double([$die xMax]) / $dbu}]
    set column_x {}
    foreach index {0 1 2} {
        set box [[$block findInst u_partition_$index] getBBox]
        lappend column_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    set south [[$block findInst u_partition_0] getBBox]
    set north [[$block findInst u_partition_3] getBBox]
    set spine_y [expr {([$south yMax] + [$north yMin]) / 2.0 / $dbu}]
    set unit_x [list \
        u_input_buffer 20.0 u_issue 30.0 u_fingerprint [expr {$width / 2}] \
        u_reset_pipeline [expr {0.4 * $width}] u_voter [expr {$width / 2}] \
        u_result_queue [expr {$width - 20}] u_register_port [expr {$width - 15}] \
        u_control [expr {$width - 25}]]
    array set start {}
    set movable {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set master_name [[$inst getMaster] getName]
        if {[string match TAPCELL* $master_name]} continue
        lappend movable $inst
        set name [$inst getName]
        if {[regexp {^u_voter\.gen_column\\?\[(\d)\\?\]} $name -> column]} {
            set start($inst) [lindex $column_x $column]
            set unit_start($inst) 1
        } elseif {[regexp {^(u_[a-z_]+)\.} $name -> unit] && [dict exists $unit_x $unit]} {
            set start($inst) [dict get $unit_x $unit]
            set unit_start($inst) 1
        }
    }
    for {set pass 0} {$pass < 3} {incr pass} {
        foreach inst $movable {
            if {[info exists unit_start($inst)]} continue
            set sum 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[llength [$net getITerms]] >= 40} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[[$neighbour getMaster] isBlock]} {
                        set box [$other getBBox]
                        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                        incr count
                    } elseif {[info exists start($neighbour)]} {
                        set sum [expr {$sum + $start($neighbour)}]
                        incr count
                    }
                }
                foreach port [$net getBTerms] {
                    set box [$port getBBox]
                    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                    incr count
                }
            }
            if {$count} {
                set start($inst) [expr {$sum / $count}]
            } elseif {![info exists start($inst)]} {
                set start($inst) [expr {$width / 2}]
            }
        }
    }
    foreach inst $movable {
        $inst setLocation [expr {round($start($inst) * $dbu)}] [expr {round($spine_y * $dbu)}]
        $inst setPlacementStatus PLACED
    }
    puts "place_global: [llength $movable] cells started at their units"
}

# The top's cells live in narrow channels between blocks that obstruct M1 to
# M6. There the placer's congestion estimate inflated them by half, and past
# an overflow of about 0.3 the placement diverged (GPL-0305) in each of four
# settings. The top therefore skips the initial placement, stops at an overflow
# of 0.35 and leaves the rest to the legalizer, without timing weights.
if {$design eq "rse_partition"} {
    global_placement -timing_driven -routability_driven -density 0.60
} else {
    global_placement -density 0.45 -skip_initial_place -overflow 0.35
    detailed_placement -max_displacement {400 200}
}
global_connect

estimate_parasitics -placement
report_stage 5_1_global_place
write_db $build_dir/5_1_global_place.odb
