# ==============================================================================
# kohuhu_rse.shared.sdc: top clocks, ports, crossings and derates
# ==============================================================================
# Units are ps and fF. The mode file sets rse_mode and the speed grade,
# rse_grade, before sourcing this file. The port budgets are the same at both
# grades.

set shift        [expr {$::rse_mode eq "shift"}]
set grade_period [dict get {1050 952 1100 909} $::rse_grade]
set core_period  [expr {$shift ? 10000 : $grade_period}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period $core_period                     [get_ports clk]
create_clock -name reg_clk -period [expr {$shift ? 10000 : 5000}] [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8   [get_clocks {clk reg_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# The implementation flow sets rse_flow and leaves scan_en free, so that
# shift paths are timed at the core period and get hold repair. test_mode
# keeps its functional value there.
if {![info exists ::rse_flow]} {
    # Scan enable is static within each mode
    set_case_analysis $shift [get_ports scan_en]
    # Test mode is static within each mode
    set_case_analysis $shift [get_ports test_mode]
} else {
    # Scan enable is static within a mode, so its own paths are not timed in the flow
    set_false_path -from [get_ports scan_en]
    # Test mode is static, at its functional value in the flow
    set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Chunk and result ports (clk)
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

set chunk_inputs   [get_ports {in_valid in_data[*] in_mask[*] in_last in_id[*]}]
set result_inputs  [get_ports out_ready]
set result_outputs [get_ports {out_valid out_chunk_id[*] out_base_id[*] out_votes[*]}]

set_input_delay  {*}$core_outside -max 430 $chunk_inputs
set_input_delay  {*}$core_outside -min 0   $chunk_inputs
set_output_delay {*}$core_outside -max 430 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0   [get_ports in_ready]
set_input_delay  {*}$core_outside -max 380 $result_inputs
set_input_delay  {*}$core_outside -min 0   $result_inputs
set_output_delay {*}$core_outside -max 380 $result_outputs
set_output_delay {*}$core_outside -min 0   $result_outputs

# ------------------------------------------------------------------------------
# Register port (reg_clk)
# ------------------------------------------------------------------------------
# reg_rst_n is timed like the bus, so its release meets recovery at the
# register-port synchronizer.
set register_inputs  [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$register_outside -max 2500 $register_inputs
set_input_delay  {*}$register_outside -min 0    $register_inputs
set_output_delay {*}$register_outside -max 2500 $register_outputs
set_output_delay {*}$register_outside -min 0    $register_outputs

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------
# Chains 0 to 7 run on clk and enter with the chunk port, chain 8 runs on
# reg_clk.
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_outside     -max 430  $core_test_inputs
set_input_delay  {*}$core_outside     -min 0    $core_test_inputs

# The ECO stage repairs the clk inputs against a max delay 50 ps above and a
# min delay 35 ps below the values above, 55 ps for the chunk and test inputs.
# Flat timing takes its reference register from the whole hierarchy, whose
# partition registers arrive later than the top's at SS and earlier at FF.
# At 1.10 GHz in run 038 that reference arrived 32.6 ps later than the top's
# own at SS, and in_id[23] met setup by +1.9 ps flat behind a 30 ps margin:
# the hold repair had spent the rest on hold buffers. 50 ps covers that
# difference, the 5 ps goal of the specification, section 3.2, and the
# stage's placement estimates of the nets that it edits. At FF the reference
# arrived 36 ps earlier in run 031 at 1.10 GHz: in_data[15] met hold by
# 33.7 ps at the top's sign-off and missed it by 2.3 ps flat, behind a 35 ps
# margin. 55 ps covers that difference and the same goal and estimates. On
# out_ready the hold buffers of a 55 ps margin took setup to +2.1 ps (trial
# on run 031), so the result input keeps 35 ps; scan_in[3] missed hold by
# 3.1 ps flat behind 35 ps in the same trial. The earlier stages repair on
# the values above, because on estimated clocks the margins put three hold
# buffers (257 ps at SS) on in_valid (run 022). Sign-off and flat timing keep
# the values above.
if {[info exists ::rse_flow] && [info exists ::rse_eco]} {
    set_input_delay {*}$core_outside -max 480 [concat $chunk_inputs $core_test_inputs]
    set_input_delay {*}$core_outside -max 430 $result_inputs
    set_input_delay {*}$core_outside -min -55 [concat $chunk_inputs $core_test_inputs]
    set_input_delay {*}$core_outside -min -35 $result_inputs
}
set_output_delay {*}$core_outside     -max 430  $core_test_outputs
set_output_delay {*}$core_outside     -min 0    $core_test_outputs
set_input_delay  {*}$register_outside -max 2500 [get_ports scan_in[8]]
set_input_delay  {*}$register_outside -min 0    [get_ports scan_in[8]]
set_output_delay {*}$register_outside -max 2500 [get_ports scan_out[8]]
set_output_delay {*}$register_outside -min 0    [get_ports scan_out[8]]

# ------------------------------------------------------------------------------
# Core reset
# ------------------------------------------------------------------------------
# rst_n is asserted asynchronously and released through the core reset
# synchronizer, so it is bounded to one core period without a hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous assertion has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ------------------------------------------------------------------------------
# The clk side reads the holding registers only after the request has passed
# its two-flop synchronizer, so the data needs no more than one core period.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists from reg_clk to clk
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# rdata_next loads read_data only after the acknowledge has passed its two-flop
# synchronizer, so one core period bounds this direction too.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so no hold relation exists from clk to reg_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
