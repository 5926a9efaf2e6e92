design = "design.json"

[files]
synth = "build/flow/synth/refx.v"
def = "$layout/refx.def"
gds = "$layout/refx.gds"
