# scan enable in shift, read after xpc_shift.sdc by the scan enable check

# scan_en is freed, and the controllers' muxes stay on clk_scan, since scan_en rises before the first shift edge
# and falls after the last
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins {u_clocks.u_occ_wave.u_mux.u_cell/S u_clocks.u_occ_tone.u_mux.u_cell/S}]

# scan_en in the tester's window of the other test inputs, counted from the registers' mean clock arrival by
# value. It enables the lane gates ahead of registers in the tree, so a reference pin would leave the timer's
# path search without end.
set scan_mean [mean_clock_arrival clk_scan]
set_input_delay -clock clk_scan -max [expr {$scan_mean + 20.0}] [get_ports scan_en]
set_input_delay -clock clk_scan -min $scan_mean [get_ports scan_en]

# the functional clocks reach only the controllers' own registers here, which scan_en holds clear. Their
# release is bounded in capture.
set_false_path -from [get_ports scan_en] -to [get_clocks {clk_wave clk_tone}]
