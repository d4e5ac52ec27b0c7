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
