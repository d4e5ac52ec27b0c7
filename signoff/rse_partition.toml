include = "signoff/rse_partition.limits.toml"
design  = "designs/rse_partition.json"

# Table memory: overwrite model for simulation
[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rse_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rse_partition.shift.sdc"]

# BEGIN port budgets: written by flow/rebudget.py from run 017 flat timing; the '*'
# entry is the loosest of the groups, which each tighten it
[[timing.port]]
name      = ["*"]
input_ns  = [0.225, 0.340]
output_ns = [0.000, 0.515]

[[timing.port]]
name      = ["fp_valid", "fp_first"]
input_ns  = [0.015, 0.435]

[[timing.port]]
name      = ["fp_last"]
input_ns  = [0.225, 0.785]

[[timing.port]]
name      = ["fp_value0*", "fp_value1*", "fp_mask*", "fp_chunk_id*"]
input_ns  = [0.015, 0.605]

[[timing.port]]
name      = ["cfg_valid", "cfg_write", "cfg_clear"]
input_ns  = [0.065, 0.530]

[[timing.port]]
name      = ["cfg_addr*", "cfg_wdata*"]
input_ns  = [0.065, 0.650]

[[timing.port]]
name      = ["rst_n"]
input_ns  = [0.040, 0.360]

[[timing.port]]
name      = ["scan_in*", "scan_en", "test_mode"]
input_ns  = [0.030, 0.485]

[[timing.port]]
name      = ["cfg_rdata*", "cfg_busy"]
output_ns = [0.000, 0.635]

[[timing.port]]
name      = ["match_*"]
output_ns = [-0.065, 0.645]

[[timing.port]]
name      = ["scan_out*"]
output_ns = [-0.040, 0.515]
# END port budgets

# Drive and load at every port, in every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Inputs that the partition reads no bit of
[[allow]]
what   = "unread_input"
names  = ["fp_mask[0]"]
reason = "position 0 of a beat is always present (fp_mask is 11 or 01), so only bit 1 is read"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass; the port keeps the partition's test interface equal to the top's"

# Layout stage under judgement; earlier stages serve the logic checks
[vars]
stage = "8_final"

# Scan chains, stitched by the flow on the placed database
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flow/scan_stitch.tcl connects SI pins and drives scan_out from the chains"

[files]
synth = "build/rse_partition/1_synth.v"
odb   = "build/rse_partition/$stage.odb"
gds   = "build/rse_partition/8_final.gds"

# Partition port bench
[[extra_bench]]
top      = "rse_partition_tb"
files    = ["tb/rse_partition_tb.sv"]
plusargs = [
  "+test=lookup +index=0 +seed=1",
  "+test=lookup +index=5 +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
  "+test=reset +index=3 +seed=4",
  "+test=reset +index=1 +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
  "+test=traffic +index=2 +seed=3",
  "+test=traffic +index=4 +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
]

# Partition port rules at their edges
[[extra_bench]]
top      = "rse_partition_rules_tb"
files    = ["tb/rse_partition_rules_tb.sv"]
plusargs = [
  "+test=write_first +index=0 +seed=1",
  "+test=write_first +index=5 +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
  "+test=read_overlap +index=3 +seed=3",
  "+test=idle_fields +index=1 +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
  "+test=idle_fields +index=5 +seed=9",
  "+test=reset_busy +index=4 +seed=5",
  "+test=reset_first +index=2 +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
]

# Partition reset at its edges
[[extra_bench]]
top      = "rse_partition_reset_tb"
files    = ["tb/rse_partition_reset_tb.sv"]
plusargs = ["+seed=1"]

# Slack kept at sign-off, in both modes and at every corner, so that the
# level keeps 5 ps of margin for chip integration (specification, section 3.2)
[[goal]]
figure = "setup_slack_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_ns"
min    = 0.005
