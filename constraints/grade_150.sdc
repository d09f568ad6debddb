# Speed grade 150 MHz (sign-off configuration xpc_150): clk_wave's period and its setup uncertainty, 3% of the
# period. This file is read ahead of a mode's constraints; every place of clk_wave's period and uncertainty in
# them, the synthesis period and the own benches' clk_wave take these two values.
set ::xpc_wave_period 6.666
set ::xpc_wave_setup_uncertainty 0.200
