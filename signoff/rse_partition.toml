include = "signoff/rse_partition.limits.toml"
design  = "designs/rse_partition.json"

# Table memory: overwrite model for simulation
[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]
