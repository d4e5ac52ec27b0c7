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

# Port budgets, derived in the partition port budgets document
[[timing.port]]
name      = ["*"]
input_ns  = [0.010, 0.340]
output_ns = [-0.040, 0.260]

# Drive and load at every port, in every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[files]
synth = "build/rse_partition/1_synth.v"
