include = ["signoff/kohuhu_rse_1100.limits.toml", "signoff/kohuhu_rse.bumps.toml"]
design  = "designs/kohuhu_rse_1100.json"

# The top is about 170,000 cells flat, so every tool gets three times its time-out
patience = 3

# Table memory: overwrite model for simulation
[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

# Hardened partition, six copies
[[macro]]
name = "rse_partition"
lef  = "build/rse_partition_1100/abstract/rse_partition.lef"
gds  = "build/rse_partition_1100/8_final.gds"
lib  = { slow = "build/rse_partition_1100/abstract/rse_partition_ss.lib", typical = "build/rse_partition_1100/abstract/rse_partition_tt.lib", fast = "build/rse_partition_1100/abstract/rse_partition_ff.lib" }

# Scan ports keep the chunk port's budget in both modes
[[timing.port]]
name      = ["scan_*"]
input_ns  = [0.0, 0.430]
output_ns = [0.0, 0.430]

# The functional budgets also bound the shift mode
[[timing.port]]
name      = ["in_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name      = ["out_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/kohuhu_rse_1100.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kohuhu_rse_1100.shift.sdc"]

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.ack_level", "u_register_port.request_q"]
reason = "four-phase handshake: the request and acknowledge levels each cross through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is released through a two-flop synchronizer in clk, and through one in reg_clk it blocks the taking of an acknowledge; in reg_clk only the acknowledge flop reads it, and the request and read-data registers follow that flop, so no edge splits the decision"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.read_data"]
to     = ["u_register_port.rdata_next"]
reason = "read data stays put while the acknowledge is high, and rdata_next loads under the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.write_hold", "u_register_port.wdata_hold", "u_register_port.addr_hold"]
reason = "the holding registers load only when a request is captured and hold while it is high; the clk side takes them under the synchronized request"

# Layout stage under judgement; earlier stages serve the logic checks
[vars]
stage = "8_final"

# Scan chains, stitched by the flow on the placed database
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "rse_partition/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flow/scan_stitch.tcl connects SI pins, puts the top's flops ahead of the partitions' scan_in pins, which only shift mode reads, and drives scan_out from the chains"

[files]
synth = "build/kohuhu_rse_1100/1_synth.v"
odb   = "build/kohuhu_rse_1100/$stage.odb"
gds   = "build/kohuhu_rse_1100/8_final.gds"

# Chunk-ID wrap case, streamed back to back and with gaps
[[extra_bench]]
top      = "kohuhu_rse_wrap_tb"
files    = ["tb/kohuhu_rse_wrap_tb.sv"]
plusargs = [
  "+seed=1",
  "+seed=2 +gap_percent=30",
]

# MIN_VOTES register and result filter
[[extra_bench]]
top      = "kohuhu_rse_min_votes_tb"
files    = ["tb/kohuhu_rse_min_votes_tb.sv"]
plusargs = [
  "+test=registers",
  "+test=registers +seed=2 +reg_phase_ns=2.2360679 +verilator+rand+reset+2 +verilator+seed+2",
  "+test=thresholds +seed=3",
  "+test=sweep +seed=4",
  "+test=sweep +seed=5 +reg_phase_ns=0.6180339",
  "+test=resets +seed=6",
  "+test=resets +seed=7 +reg_phase_ns=4.1231056 +verilator+rand+reset+2 +verilator+seed+7",
  "+test=first_cycle +seed=8",
  "+test=first_cycle +seed=9 +reg_phase_ns=0.4142135 +verilator+rand+reset+2 +verilator+seed+9",
  "+test=race_reset +seed=10",
  "+test=race_reset +seed=11 +reg_phase_ns=2.2360679 +verilator+rand+reset+2 +verilator+seed+11",
  "+test=sweep +seed=12 +req_late",
  "+test=sweep +seed=13 +req_late +reg_phase_ns=4.1231056",
]

# The core reset synchronizer keeps its RTL in the mutant runs. Its reset is
# asynchronous, and with a mutant select ORed into that reset the Verilator
# model of the drawn netlist missed the assertion that the top's bench checks
# 10 ps after rst_n falls, twice in the unmutated run of test=transfer
# +reset=core +seed=7 at 0.909 ns (run 026); without the OR the run passes.
[[mutants.keep]]
module = "rse_reset_synchronizer"
reason = "its reset is asserted asynchronously, which the mutant select ORed into it delays in the simulation model"

# Slack kept at sign-off, in both modes and at every corner, so that the
# level keeps 5 ps of margin for chip integration (specification, section 3.2)
[[goal]]
figure = "setup_slack_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_ns"
min    = 0.005
