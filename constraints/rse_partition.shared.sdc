# ==============================================================================
# rse_partition.shared.sdc: partition clocks, ports and derates
# ==============================================================================
# Units are ps and fF. The mode file sets rse_mode before sourcing this file.

set clk_period [expr {$::rse_mode eq "shift" ? 10000 : 952}]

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

set input_max   340
set input_min    10
set output_max  260
set output_min  -40

set budget_inputs [get_ports {rst_n instance_index[*] fp_* cfg_valid cfg_write cfg_clear cfg_addr[*] cfg_wdata[*] scan_in[*] scan_en test_mode}]
set budget_outputs [get_ports {cfg_rdata[*] cfg_busy match_* scan_out[*]}]

set_input_delay  {*}$outside -max $input_max  $budget_inputs
set_input_delay  {*}$outside -min $input_min  $budget_inputs
set_output_delay {*}$outside -max $output_max $budget_outputs
set_output_delay {*}$outside -min $output_min $budget_outputs
