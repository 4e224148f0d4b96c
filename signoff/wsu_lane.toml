include = "signoff/wsu_lane.limits.toml"
design = "designs/wsu_lane.json"

[files]
synth = "build/wsu_lane/synth/synth.v"
def = "build/wsu_lane/flow/final.def"
gds = "build/wsu_lane/flow/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
