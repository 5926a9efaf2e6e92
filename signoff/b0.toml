# b0 runs under a name of its own, so that its recorded figures and its pending rows are apart from a0's (refx).
name = "refx-b0"
design = "designs/refx_b0.json"

[files]
synth = "build/b0/synth/refx.v"
def = "build/flow/b0/refx.def"
gds = "build/flow/b0/refx.gds"

# b0 rewires spares of the routed a0 and reroutes their nets on M2 to M7, so no cell, base layer or supply layer moves
[frozen]
start = "build/flow/a0/refx.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
