# 150 MHz speed grade: clk_wave at 6.666 ns
include = ["signoff/xpc_150.limits.toml", "signoff/xpc_block.toml"]
design = "design_150.json"

[vars]
grade = "150"
