include = ["signoff/refx-d0.limits.toml", "signoff/block.toml", "signoff/d0.toml"]

# the same audit as the other steppings, on the same ports
patience = 3

[vars]
stepping = "d0"
layout = "build/d0/flow/d0"
design = "designs/refx_d0.json"
func_sdc = "constraints/refx_d0_func.sdc"
