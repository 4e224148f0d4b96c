include = "signoff/kakisa_wsu.limits.toml"
design = "designs/kakisa_wsu.json"
patience = 4

[files]
synth = "build/kakisa_wsu/synth/synth.v"
def = "build/kakisa_wsu/flow/final.def"
gds = "build/kakisa_wsu/flow/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
