include = ["signoff/kohuhu_rse.limits.toml", "signoff/kohuhu_rse.bumps.toml"]
design  = "design.json"

# Table memory: overwrite model for simulation
[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

# Hardened partition, six copies
[[macro]]
name = "rse_partition"
lef  = "build/rse_partition/abstract/rse_partition.lef"
gds  = "build/rse_partition/8_final.gds"
lib  = { slow = "build/rse_partition/abstract/rse_partition_ss.lib", typical = "build/rse_partition/abstract/rse_partition_tt.lib", fast = "build/rse_partition/abstract/rse_partition_ff.lib" }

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
sdc  = ["constraints/kohuhu_rse.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kohuhu_rse.shift.sdc"]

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
synth = "build/kohuhu_rse/1_synth.v"
odb   = "build/kohuhu_rse/$stage.odb"
gds   = "build/kohuhu_rse/8_final.gds"
