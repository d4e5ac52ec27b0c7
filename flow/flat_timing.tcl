# ==============================================================================
# flat_timing.tcl: flat timing of the top and its partitions
# ==============================================================================

# Run from the repository root with OpenSTA, one corner and check per session:
#   CORNER=ss sta -no_init -no_splash -threads 4 -exit flow/flat_timing.tcl
#   CORNER=ss CHECK=hold sta -no_init -no_splash -threads 4 -exit flow/flat_timing.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ------------------------------------------------------------------------------
# Run status
# ------------------------------------------------------------------------------
# Every figure goes to the report, the main ones to stdout as well. Faults
# that leave the figures usable are collected and end the run after the
# report is written. The last line is FLAT DONE or FLAT FAIL.
set failures {}
set report   ""
set details  ""
set values   {}

proc finish {} {
    global failures report details
    if {[llength $failures]} {
        set status "FLAT FAIL [join $failures {; }]"
    } else {
        set status "FLAT DONE"
    }
    if {$report ne ""} {
        puts $report $details
        puts $report $status
        close $report
    }
    puts $status
    exit [expr {[llength $failures] ? 1 : 0}]
}

proc stop {reason} {
    lappend ::failures $reason
    finish
}

proc figure {scope name key value {show 1}} {
    if {![string is double -strict $value] || $value in {Inf -Inf NaN inf -inf nan}} {
        lappend ::failures "no value for $scope $name $key"
        set value none
    } elseif {[string is integer -strict $value]} {
        set value [format %d $value]
    } else {
        set value [format %.1f $value]
    }
    set line "$scope $name $key $value"
    dict set ::values "$scope $name $key" $value
    puts $::report $line
    if {$show} {
        puts $line
    }
}

# A block of tool output for the end of the report
proc detail {title text} {
    append ::details "\n# [string repeat - 77]\n# $title\n# [string repeat - 77]\n"
    append ::details [string trimright $text] "\n"
}

# Any Tcl error below ends the run with FLAT FAIL as well
if {[catch {

set start_time [clock milliseconds]

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set corner       [setting CORNER ""]
set check        [setting CHECK [expr {$corner eq "ff" ? "hold" : "setup"}]]
set stage        [setting STAGE 8_final]
set grade        [setting GRADE ""]
set suffix       [expr {$grade eq "" ? "" : "_$grade"}]
set top_netlist  [setting TOP_NETLIST  build/kohuhu_rse$suffix/$stage.v]
set part_netlist [setting PART_NETLIST build/rse_partition$suffix/$stage.v]
set top_spef     [setting TOP_SPEF     build/kohuhu_rse$suffix/$stage.spef]
set part_spef    [setting PART_SPEF    build/rse_partition$suffix/$stage.spef]
set report_dir   [setting FLAT_DIR     build/flat$suffix]
set parasitics   [setting PARASITICS   extracted]
set sdc          constraints/kohuhu_rse$suffix.func.sdc
set lib_dir      [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set instances    {u_partition_0 u_partition_1 u_partition_2 u_partition_3 u_partition_4 u_partition_5}

if {$corner ni {ss ff}} {
    stop "CORNER must be ss or ff, not '$corner'"
}
if {"$corner $check" ni {{ss setup} {ss hold} {ff hold}}} {
    stop "CHECK must be setup or hold at SS and hold at FF, not '$check' at $corner"
}

# Setup is checked at SS, hold at SS and FF. The report of hold at SS takes
# a name of its own, beside the corner's main report.
set side [expr {$check eq "setup" ? "max" : "min"}]
file mkdir $report_dir
if {$corner eq "ss" && $check eq "hold"} {
    set report_file $report_dir/flat_timing_ss_hold.txt
} else {
    set report_file $report_dir/flat_timing_$corner.txt
}
set report [open $report_file w]

foreach file [list $top_netlist $part_netlist $top_spef $part_spef $sdc] {
    if {![file isfile $file] || ![file readable $file]} {
        stop "missing file $file"
    }
}

puts $report "stage $stage"
puts $report "corner $corner"
puts $report "check $check"
puts $report "parasitics $parasitics"
foreach {key file} [list top_netlist $top_netlist part_netlist $part_netlist \
                         top_spef $top_spef part_spef $part_spef sdc $sdc] {
    puts $report "input $key $file"
}
puts "corner $corner stage $stage check $check parasitics $parasitics"

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The selection of flow/setup.tcl, for the one corner of this session
suppress_msg 1212 1111
define_corners $corner
set tag [string toupper $corner]
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz] {
            if {[string match *250407* $lib]} continue
            lappend libs $lib
        }
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
lappend libs $lib_dir/fakeram_256x64.lib
if {[llength $libs] != 16} {
    stop "found [llength $libs] Liberty files for $tag, expected 16"
}
foreach lib $libs {
    if {![file isfile $lib]} {
        stop "missing file $lib"
    }
    read_liberty -corner $corner $lib
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
if {[catch {
    read_verilog $top_netlist
    read_verilog $part_netlist
} message]} {
    stop "netlist: $message"
}
sta::redirect_string_begin
set link_error [catch {link_design kohuhu_rse} linked]
set link_log [sta::redirect_string_end]
detail "Link messages" $link_log
if {$link_error || !$linked} {
    stop "link error: [string trim $linked] [lindex [split [string trim $link_log] \n] 0]"
}

foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
        stop "link error: instance $instance not found in $top_netlist"
    }
    if {![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "rse_partition"} {
        stop "link error: $instance is not linked to module rse_partition of $part_netlist"
    }
}

# A cell without Liberty becomes a black box. Only the kit's tap, filler and
# decap cells may, and only while they connect to no net in the netlist.
set physical_only {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
set cell_count 0
set partition_count 0
set physical_count 0
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        if {[get_property $cell ref_name] eq "rse_partition"} {
            incr partition_count
        }
        continue
    }
    incr cell_count
    if {[get_property $cell liberty_cell] ne "NULL"} continue
    set reference [get_property $cell ref_name]
    set physical 0
    foreach pattern $physical_only {
        if {[string match $pattern $reference]} {
            set physical 1
        }
    }
    if {$physical && [llength [get_pins -quiet -of_objects $cell]] == 0} {
        incr physical_count
    } else {
        lappend black_boxes "[get_full_name $cell] ($reference)"
    }
}
if {[llength $black_boxes]} {
    detail "Cells without Liberty" [join $black_boxes \n]
    stop "link error: [llength $black_boxes] cells without Liberty, first [lindex $black_boxes 0]"
}
if {$partition_count != [llength $instances]} {
    stop "link error: $partition_count instances of rse_partition, expected [llength $instances]"
}
figure design kohuhu_rse cells $cell_count
figure design kohuhu_rse physical_only_cells $physical_count 0

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The partition's SPEF is read once for each instance, below its path
sta::redirect_string_begin
set spef_error [catch {
    read_spef $top_spef
    foreach instance $instances {
        read_spef -path $instance $part_spef
    }
} message]
set spef_log [sta::redirect_string_end]
detail "SPEF messages" $spef_log
if {$spef_error} {
    stop "SPEF: $message"
}
set spef_warnings [regexp -all -line {^Warning} $spef_log]
if {$spef_warnings} {
    lappend failures "$spef_warnings SPEF warnings, names in the SPEF that the netlist lacks"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# rse_flow stays unset, so that the SDC takes its sign-off branch. The tree is
# built, so the port budgets count from the mean clock arrival.
unset -nocomplain ::rse_flow
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_error [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
detail "SDC messages" $sdc_log
if {$sdc_error} {
    stop "SDC: $message"
}
set unmatched [regexp -all -line {not found} $sdc_log]
if {$unmatched} {
    lappend failures "$unmatched SDC names match nothing"
}
set_propagated_clock [all_clocks]

# The SRAMs sit inside the partitions, whose own SDC derates their one typical
# view. The top SDC has no such cell, so the flat run repeats that derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Clocks and constrained endpoints
# ------------------------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose
set setup_log [sta::redirect_string_end]
detail "check_setup" $setup_log

# Unclocked register pins and a clock that reaches no register fail. The
# other items are counted, and listed at the end of the report.
set setup_names {
    unclocked_register_pins      {unclocked register}
    multiple_clock_register_pins {multiple clocks}
    unconstrained_endpoints      {unconstrained endpoint}
    inputs_without_delay         {missing set_input_delay}
    outputs_without_delay        {missing set_output_delay}
    combinational_loops          {combinational loop}
    generated_clock_faults       {generated clock}
}
dict for {name pattern} $setup_names {
    set setup_count($name) 0
}

# Each warning lists its items below it, indented
set section ""
set input_names {}
foreach line [split $setup_log \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> item]} {
        if {$section eq "inputs_without_delay"} {
            lappend input_names $item
        }
        continue
    }
    set section ""
    if {![regexp {^Warning} $line]} continue
    set known 0
    dict for {name pattern} $setup_names {
        if {[regexp {^Warning: There (?:is|are) ([0-9]+) } $line -> count] && [regexp $pattern $line]} {
            incr setup_count($name) $count
            set section $name
            set known 1
            break
        }
    }
    if {!$known} {
        lappend failures "unparsed check_setup line '$line'"
    }
}
dict for {name pattern} $setup_names {
    figure design kohuhu_rse $name $setup_count($name) [expr {$name eq "unclocked_register_pins"}]
}

# Inputs without delay, by name
foreach port $input_names {
    puts $report "design kohuhu_rse input_without_delay $port"
}
if {[llength $input_names] != $setup_count(inputs_without_delay)} {
    lappend failures "check_setup names [llength $input_names] of $setup_count(inputs_without_delay) inputs without delay"
}
foreach name {unclocked_register_pins multiple_clock_register_pins generated_clock_faults} {
    if {$setup_count($name)} {
        lappend failures "$setup_count($name) $name"
    }
}

set register_clock_pins {}
foreach clock {clk reg_clk} {
    if {[get_clocks -quiet $clock] eq ""} {
        stop "SDC defines no clock $clock"
    }
    set pins [all_registers -clock_pins -clock [get_clocks $clock]]
    if {![llength $pins]} {
        lappend failures "clock $clock reaches no register"
    }
    dict set register_clock_pins $clock $pins
}

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------
# A driver whose net has no load carries no delay, so its missing parasitics
# are listed and allowed. Every other unannotated or partly annotated net fails.
# A boundary net that is partly annotated counts against both of its levels,
# because either SPEF may lack its segment.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation_log [sta::redirect_string_end]

proc level_of {name} {
    if {[regexp {^(u_partition_[0-9]+)/} $name -> instance]} {
        return $instance
    }
    return kohuhu_rse
}

# The report escapes brackets in instance names, which find_pin may not take.
# A pin that can't be found counts as loaded, so its net fails.
proc has_load {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set pin [sta::find_pin [string map {\\ {}} $name]]
    }
    if {$pin eq "NULL"} {
        return 1
    }
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                $edges finish
                return 1
            }
        }
        $edges finish
    }
    return 0
}

set levels [concat kohuhu_rse $instances]
foreach level $levels {
    dict set unannotated $level {}
    dict set unloaded $level {}
}
set partial_loads {}
set section ""
set announced 0
set listed 0
set driver ""
foreach line [split $annotation_log \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count partial]} {
        set section [expr {$partial eq "" ? "full" : "partial"}]
        incr announced $count
        continue
    }
    if {[regexp {^ (\S+)$} $line -> driver]} {
        incr listed
        if {$section eq "full"} {
            set level [level_of $driver]
            if {[has_load $driver]} {
                dict lappend unannotated $level $driver
            } else {
                dict lappend unloaded $level $driver
            }
        }
        continue
    }
    if {[regexp {^  (\S+)$} $line -> load] && $section eq "partial"} {
        foreach level [lsort -unique [list [level_of $driver] [level_of $load]]] {
            if {$driver ni [dict get $unannotated $level]} {
                dict lappend unannotated $level $driver
            }
        }
        lappend partial_loads "$driver -> $load"
        continue
    }
    lappend failures "unparsed annotation line '$line'"
}
if {$listed != $announced} {
    lappend failures "annotation report lists $listed of $announced drivers"
}

foreach level $levels {
    set scope [expr {$level eq "kohuhu_rse" ? "top" : "instance"}]
    set missing [llength [dict get $unannotated $level]]
    figure $scope $level unannotated_nets $missing
    figure $scope $level unloaded_nets [llength [dict get $unloaded $level]] 0
    if {$missing} {
        lappend failures "$missing unannotated nets in $level"
    }
}
set lines {}
foreach level $levels {
    foreach entry [dict get $unannotated $level] {
        lappend lines "unannotated $level $entry"
    }
    foreach entry [dict get $unloaded $level] {
        lappend lines "unloaded $level $entry"
    }
}
foreach entry [lsort -unique $partial_loads] {
    lappend lines "unannotated load $entry"
}
detail "Nets without parasitics" [join $lines \n]

# ------------------------------------------------------------------------------
# Path sets
# ------------------------------------------------------------------------------
set output_endpoints {}
foreach level $levels {
    dict set endpoints $level {}
    dict set startpoints $level {}
}
foreach pin [sta::endpoints] {
    if {[$pin is_top_level_port]} {
        lappend output_endpoints $pin
    } else {
        dict lappend endpoints [level_of [get_full_name $pin]] $pin
    }
}
foreach pin [all_registers -clock_pins] {
    dict lappend startpoints [level_of [get_full_name $pin]] $pin
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
# Max paths include recovery and the set_max_delay crossings, min paths the
# removal checks.
proc worst_path {label args} {
    set worst ""
    foreach {option pins} $args {
        if {![llength $pins]} {
            return ""
        }
    }
    sta::redirect_string_begin
    set ends [find_timing_paths -path_delay $::side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    foreach line [split [sta::redirect_string_end] \n] {
        if {$line ne "" && $line ni $::timing_messages} {
            lappend ::timing_messages $line
        }
    }
    foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        return ""
    }
    sta::redirect_string_begin
    sta::report_path_end $worst
    detail "Worst $::check path, $label" [sta::redirect_string_end]
    return $worst
}

set timing_messages {}

proc slack_of {end} {
    if {$end eq ""} {
        return none
    }
    return [sta::time_sta_ui [$end slack]]
}

figure design kohuhu_rse ${check}_ps [slack_of [worst_path "whole design"]]
figure top kohuhu_rse registers_${check}_ps [slack_of [worst_path "top registers" -to [dict get $endpoints kohuhu_rse]]]
figure top kohuhu_rse outputs_${check}_ps [slack_of [worst_path "top outputs" -to $output_endpoints]]

foreach instance $instances {
    # The clock pin is left out, so that only data paths cross
    set boundary {}
    foreach pin [get_pins $instance/*] {
        if {[get_full_name $pin] ne "$instance/clk"} {
            lappend boundary $pin
        }
    }
    set end [worst_path "$instance boundary" -through $boundary]
    figure instance $instance boundary_${check}_ps [slack_of $end]

    # Port groups of the budgets. A group whose pins time no path is
    # reported as unconstrained, and a group with no pins at all is left out.
    foreach {group patterns} {fp {fp_*} cfg {cfg_*} match {match_*} reset {rst_n} scan {scan_* test_mode}} {
        set pins {}
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $instance/$pattern] {
                lappend pins $pin
            }
        }
        if {![llength $pins]} continue
        set end [worst_path "$instance $group ports" -through $pins]
        if {$end eq ""} {
            set line "instance $instance boundary_${group}_${check}_ps unconstrained"
            puts $report $line
            puts $line
        } else {
            figure instance $instance boundary_${group}_${check}_ps [slack_of $end]
        }
    }

    # A path from a register inside to a register inside may still leave the
    # instance and come back through the top, which the name check catches.
    set inside_starts [dict get $startpoints $instance]
    set end [worst_path "$instance inside" -from $inside_starts -to [dict get $endpoints $instance]]
    if {$end ne ""} {
        set names {}
        foreach pin $inside_starts {
            dict set names [get_full_name $pin] 1
        }
        foreach pin [[$end path] pins] {
            set name [get_full_name $pin]
            if {![string match $instance/* $name]} {
                lappend failures "worst inside path of $instance passes $name"
                break
            }
            if {[dict exists $names $name]} break
        }
    }
    figure instance $instance inside_${check}_ps [slack_of $end]
}
detail "Timing messages" [join $timing_messages \n]

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------
# Arrivals of the rising clock edge from the clk or reg_clk port, late at SS
# and early at FF, derates included. The arrival at an instance's clk pin is
# taken at the cells that the pin drives inside the instance.
proc arrivals {pins} {
    set times {}
    foreach pin $pins {
        set time [get_property $pin arrival_${::side}_rise]
        if {![string is double -strict $time] || abs($time) > 1e6} {
            lappend ::failures "no clock arrival at [get_full_name $pin]"
            continue
        }
        lappend times $time
    }
    return $times
}

proc spread {scope name prefix pins {show 0}} {
    set times [arrivals $pins]
    if {![llength $times]} {
        foreach key {min max skew} {
            figure $scope $name ${prefix}_${key}_ps none $show
        }
        return
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    figure $scope $name ${prefix}_min_ps $low 0
    figure $scope $name ${prefix}_max_ps $high 0
    figure $scope $name ${prefix}_skew_ps [expr {$high - $low}] $show
}

foreach clock {clk reg_clk} {
    foreach level $levels {
        set flops($clock,$level)  {}
        set macros($clock,$level) {}
    }
    foreach pin [dict get $register_clock_pins $clock] {
        set level [level_of [get_full_name $pin]]
        if {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend macros($clock,$level) $pin
        } else {
            lappend flops($clock,$level) $pin
        }
    }
}

foreach instance $instances {
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
        if {[get_property $pin direction] eq "input" && [string match $instance/*/* [get_full_name $pin]]} {
            lappend entry $pin
        }
    }
    set times [arrivals $entry]
    if {[llength $times]} {
        figure instance $instance clk_pin_ps [tcl::mathfunc::max {*}$times] 0
    } else {
        figure instance $instance clk_pin_ps none 0
    }
    figure instance $instance clk_registers [llength $flops(clk,$instance)] 0
    spread instance $instance clk_register $flops(clk,$instance) 1
    spread instance $instance clk_sram $macros(clk,$instance)
    if {[llength $flops(reg_clk,$instance)]} {
        lappend failures "reg_clk reaches registers in $instance"
    }
}

figure top kohuhu_rse clk_registers [llength $flops(clk,kohuhu_rse)] 0
spread top kohuhu_rse clk_register $flops(clk,kohuhu_rse) 1
if {[llength $macros(clk,kohuhu_rse)]} {
    spread top kohuhu_rse clk_sram $macros(clk,kohuhu_rse)
}
figure top kohuhu_rse reg_clk_registers [llength $flops(reg_clk,kohuhu_rse)] 0
spread top kohuhu_rse reg_clk_register $flops(reg_clk,kohuhu_rse) 1

# Across the hierarchy, every core-clock register on the die
set all_flops {}
foreach level $levels {
    lappend all_flops {*}$flops(clk,$level)
}
spread design kohuhu_rse clk_register $all_flops 1

# ------------------------------------------------------------------------------
# Budget use
# ------------------------------------------------------------------------------
# What the top takes of each port group, counted like the partition's
# budgets from the mean clock arrival at the instance's registers (midway
# between early and late). Inputs are read at the cells just inside the pin,
# outputs at the cell that drives it. flow/rebudget.py reads these lines.
proc edge_times {pin kind side} {
    set times {}
    foreach edge {rise fall} {
        set time [get_property $pin ${kind}_${side}_${edge}]
        if {[string is double -strict $time] && abs($time) < 1e6} {
            lappend times $time
        }
    }
    return $times
}

set period [get_property [get_clocks clk] period]
foreach instance $instances {
    set means {}
    foreach pin [concat $flops(clk,$instance) $macros(clk,$instance)] {
        # The rising edge only: the registers take that edge
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e6 && abs($late) < 1e6} {
            lappend means [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $means]} {
        figure instance $instance clk_register_mean_ps none
        continue
    }
    set sum 0.0
    foreach time $means {
        set sum [expr {$sum + $time}]
    }
    set mean [expr {$sum / [llength $means]}]
    figure instance $instance clk_register_mean_ps $mean 0

    foreach {group direction patterns} {
        fp_control   input  {fp_valid fp_first}
        fp_last      input  {fp_last}
        fp_data      input  {fp_value0* fp_value1* fp_mask* fp_chunk_id*}
        cfg_control  input  {cfg_valid cfg_write cfg_clear}
        cfg_data     input  {cfg_addr* cfg_wdata*}
        reset        input  {rst_n}
        scan         input  {scan_in* scan_en test_mode}
        cfg          output {cfg_rdata* cfg_busy}
        match        output {match_*}
        match_valid  output {match_valid}
        match_data   output {match_hit* match_id*}
        scan         output {scan_out*}
    } {
        set uses {}
        set ports 0
        foreach pattern $patterns {
            foreach port [get_pins -quiet $instance/$pattern] {
                if {[get_property $port direction] ne $direction} continue
                incr ports
                set name [get_full_name $port]
                foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
                    if {![string match $instance/*/* [get_full_name $pin]]} continue
                    if {[get_property $pin is_hierarchical]} continue
                    set pin_direction [get_property $pin direction]
                    if {$direction eq "input" && $pin_direction eq "input"} {
                        set times [edge_times $pin arrival $side]
                        if {![llength $times]} continue
                        if {$side eq "max"} {
                            lappend uses [expr {[tcl::mathfunc::max {*}$times] - $mean}]
                        } else {
                            lappend uses [expr {[tcl::mathfunc::min {*}$times] - $mean}]
                        }
                    } elseif {$direction eq "output" && $pin_direction eq "output"} {
                        set required {}
                        foreach edge {rise fall} {
                            set arrival [get_property $pin arrival_${side}_$edge]
                            set slack   [get_property $pin slack_${side}_$edge]
                            if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
                            if {![string is double -strict $slack] || abs($slack) > 1e6} continue
                            lappend required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
                        }
                        if {![llength $required]} continue
                        if {$side eq "max"} {
                            lappend uses [expr {$period + $mean - [tcl::mathfunc::min {*}$required]}]
                        } else {
                            lappend uses [expr {$mean - [tcl::mathfunc::max {*}$required]}]
                        }
                    }
                }
            }
        }
        set key budget_${group}_${direction}_${side}_ps
        if {!$ports} continue
        if {![llength $uses]} {
            set line "instance $instance $key unconstrained"
            puts $report $line
            puts $line
            continue
        }
        # The worst use: latest input and largest output need at SS, earliest
        # input and most negative output need at FF
        if {$side eq "max"} {
            figure instance $instance $key [tcl::mathfunc::max {*}$uses]
        } else {
            figure instance $instance $key [tcl::mathfunc::min {*}$uses]
        }
    }
}

# ------------------------------------------------------------------------------
# Clock and slack targets
# ------------------------------------------------------------------------------
# The clock plan of the specification, section 3.2, and the release's slack
# margin. A miss ends the run with FLAT FAIL after the report is written.
set latest_limit [setting LATEST_LIMIT_PS 580]
set skew_limit   [setting SKEW_LIMIT_PS 85]
set block_skew_limit [setting BLOCK_SKEW_LIMIT_PS 60]
set slack_margin [setting SLACK_MARGIN_PS 5]

proc bar {key relation limit} {
    if {![dict exists $::values $key] || ![string is double -strict [dict get $::values $key]]} {
        lappend ::failures "no value for $key"
        return
    }
    set value [dict get $::values $key]
    set met [expr {$relation eq "at most" ? $value <= $limit : $value >= $limit}]
    set line "target $key $value $relation $limit [expr {$met ? "met" : "missed"}]"
    puts $::report $line
    puts $line
    if {!$met} {
        lappend ::failures "$key $value, $relation $limit"
    }
}

# The clock targets are judged on the late arrivals at SS and the early ones
# at FF. Hold at SS reports its early arrivals without a bar.
if {$check eq "setup"} {
    bar "design kohuhu_rse clk_register_max_ps" "at most" $latest_limit
}
if {$corner eq "ff" || $check eq "setup"} {
    bar "design kohuhu_rse clk_register_skew_ps" "at most" $skew_limit
    foreach instance $instances {
        bar "instance $instance clk_register_skew_ps" "at most" $block_skew_limit
    }
}
bar "design kohuhu_rse ${check}_ps" "at least" $slack_margin
dict for {key value} $values {
    if {[regexp "^instance \\S+ boundary_\\S+_${check}_ps\$" $key]} {
        bar $key "at least" 0
    }
}

figure design kohuhu_rse runtime_s [expr {([clock milliseconds] - $start_time) / 1000.0}]

} message options]} {
    lappend failures "script error: [lindex [split $message \n] 0]"
    if {$report ne ""} {
        detail "Script error" [dict get $options -errorinfo]
    }
}

finish
