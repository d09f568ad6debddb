# 137.5 MHz speed grade: clk_wave at 7.272 ns
include = ["signoff/xpc.limits.toml", "signoff/xpc_block.toml"]
design = "design.json"

[vars]
grade = "137"
