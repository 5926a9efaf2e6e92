design = "design.json"

[files]
synth = "build/flow/synth/refx.v"
def = "build/flow/a0/refx.def"
gds = "build/flow/a0/refx.gds"
