# scan enable in capture, read after xpc_capture.sdc by the scan enable check

# scan_en is freed, and the controllers' muxes stay on their functional pulses, since scan_en falls before a
# controller's first pulse and rises after its last
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_pins {u_clocks.u_occ_wave.u_mux.u_cell/S u_clocks.u_occ_tone.u_mux.u_cell/S}]

# A controller passes its first pulse two functional periods after scan_en's fall reaches it, so every scan
# enable and lane gate of its domain is bounded from the pin by two periods less the margin. Counting from the pin
# without clock latency makes the bound tighter than that rule. The margin holds the clock's uncertainty, which a
# path delay does not subtract, and the removal window of the controller's first register.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_wave] [expr {2 * $::xpc_wave_period - $::xpc_scan_enable_margin}]
# the same for clk_tone
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_tone] [expr {2 * 8.0 - $::xpc_scan_enable_margin}]
# the ring domain captures at the rise of clk_scan that follows the fall at which the tester lowers scan_en
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_scan] 20.0
# scan_en falls 20 ns after the last shift edge and rises after the controllers close, so no hold relation
# to a capture edge. Its hold against clk_scan is timed in shift.
set_false_path -hold -from [get_ports scan_en]
