# ==============================================================================
# rse_partition.shared.sdc: partition clocks, ports and derates
# ==============================================================================
# Units are ps and fF. The mode file sets rse_mode and the speed grade,
# rse_grade, before sourcing this file.

set core_period [dict get {1050 952 1100 909} $::rse_grade]
set clk_period  [expr {$::rse_mode eq "shift" ? 10000 : $core_period}]

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
set test_value [expr {$::rse_mode eq "shift" ? 1 : 0}]
# The implementation flow sets rse_flow and leaves scan_en free, so that
# shift paths are timed at the core period and get hold repair. test_mode
# keeps its functional value there.
if {![info exists ::rse_flow]} {
    # Scan enable is static within each mode
    set_case_analysis $test_value [get_ports scan_en]
    # Test mode is static within each mode
    set_case_analysis $test_value [get_ports test_mode]
} else {
    # Scan enable is static within a mode, so its own paths are not timed in the flow
    set_false_path -from [get_ports scan_en]
    # Test mode is static, at its functional value in the flow
    set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------
# Timing views are written without a driving cell, which the model would
# otherwise count into every arc.
if {![info exists ::rse_timing_model]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The table macro has only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the partition registers and
# hold for every one of the six placements at the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# BEGIN port budgets: written by flow/rebudget.py from run 017 flat timing.
# Rerun the script to change them. Each entry: group, direction, ports,
# minimum and maximum delay in ps from the mean clock arrival.
set budget_groups {
    {fp_control  input  {fp_valid fp_first} 15 435}
    {fp_last     input  {fp_last} 225 785}
    {fp_data     input  {fp_value0[*] fp_value1[*] fp_mask[*] fp_chunk_id[*]} 15 605}
    {cfg_control input  {cfg_valid cfg_write cfg_clear} 65 530}
    {cfg_data    input  {cfg_addr[*] cfg_wdata[*]} 65 650}
    {reset       input  {rst_n} 40 360}
    {scan        input  {scan_in[*] scan_en test_mode} 30 485}
    {cfg         output {cfg_rdata[*] cfg_busy} 0 635}
    {match       output {match_*} -65 645}
    {scan        output {scan_out[*]} -40 515}
    {other       input  {instance_index[*]} 10 340}
}
# END port budgets

# The 1.10 GHz grade has budgets of its own
if {$::rse_grade eq "1100"} {
    source constraints/rse_partition_1100.budgets.sdc
}

foreach entry $budget_groups {
    lassign $entry group direction ports low high
    set objects [get_ports $ports]
    if {$direction eq "input"} {
        set_input_delay  {*}$outside -max $high $objects
        set_input_delay  {*}$outside -min $low  $objects
    } else {
        set_output_delay {*}$outside -max $high $objects
        set_output_delay {*}$outside -min $low  $objects
    }
}
