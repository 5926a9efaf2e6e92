include = ["signoff/refx.limits.toml", "signoff/block.toml", "signoff/$stepping.toml"]

# The timing audit of the whole block traces each of its 3,248 ports alone, twice, and took 95 minutes in function
# mode and 76 in shift at the slow corner (run refx-a0 on layout 6d, 6 jobs), past the default time-out of 60 minutes.
patience = 3

[vars]
func_sdc = "constraints/refx_func.sdc"
stepping = "a0"
layout = "build/flow/a0"
