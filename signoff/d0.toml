design = "designs/refx_d0.json"

[files]
synth = "build/d0/flow/synth/refx.v"
def = "$layout/refx.def"
gds = "$layout/refx.gds"

# d0 is laid out anew in a0's outline, so that the top level can take it in place of any released stepping
[frozen]
start = "build/flow/a0/refx.def"
keep = ["pins", "pin_order", "outline"]
