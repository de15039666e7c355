include = ["signoff/pascoite_ntb.limits.toml", "signoff/pascoite_ntb.common.toml"]
design = "design.json"
patience = 3

# build folder of the flow, another one with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/pascoite_ntb.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

