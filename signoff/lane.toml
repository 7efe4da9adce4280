include = ["signoff/lane.limits.toml", "signoff/lane.flow.toml"]
design = "designs/lane.json"

# the lane is tested where it stands, in the top's bench, which also holds the SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]
