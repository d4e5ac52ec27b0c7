# ==============================================================================
# eco.tcl: timing repair on the routed database
# ==============================================================================
# Repairs setup and hold on extracted parasitics, then routes again only the
# nets whose pins were added, resized or moved.

source flow/setup.tcl
set ::clock_tree_built 1
load_checkpoint 7_2_route
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/7_2_route.spef
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_stage 7_3_eco_before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $terms]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set net_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set net_before [$net getName] [net_terms $net]
    }
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 0
detailed_placement -max_displacement {400 200}
check_placement -verbose

# Nets whose pins changed, and nets of every cell that is new, resized or
# moved, lose their wires
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_terms $net]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets rerouted"

# Fill goes back ahead of the router, as in route_detail.tcl
set flavours [expr {$design eq "kohuhu_rse" ? {R L SL} : {R L}}]
set fill_cells {}
foreach flavour $flavours {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/7_3_eco_congestion.rpt

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
detailed_route \
    -output_drc $report_dir/7_3_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

write_db $build_dir/7_3_eco.odb
