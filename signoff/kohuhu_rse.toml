include = "signoff/kohuhu_rse.limits.toml"
design  = "design.json"

# Table memory: overwrite model for simulation
[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]
