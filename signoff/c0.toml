design = "designs/refx_c0.json"

[files]
synth = "build/c0/flow/synth/refx.v"
def = "$layout/refx.def"
gds = "$layout/refx.gds"

# c0 is laid out anew in a0's outline, so that the top level can take it in place of a0 or b0
[frozen]
start = "build/flow/a0/refx.def"
keep = ["pins", "pin_order", "outline"]
