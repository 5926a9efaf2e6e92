include = ["signoff/refx-c0.limits.toml", "signoff/block.toml", "signoff/c0.toml"]

# the same audit as the other steppings, on the same ports
patience = 3

[vars]
func_sdc = "constraints/refx_func.sdc"
stepping = "c0"
layout = "build/c0/flow/c0"
