include = "signoff/kohuhu_rse.limits.toml"
design  = "design.json"

# Table memory: overwrite model for simulation
[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

# Hardened partition, six copies
[[macro]]
name = "rse_partition"
lef  = "build/rse_partition/abstract/rse_partition.lef"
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

[files]
synth = "build/kohuhu_rse/1_synth.v"
