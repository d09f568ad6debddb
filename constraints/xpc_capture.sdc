create_clock -name clk_wave -period $::xpc_wave_period [get_ports clk_wave]
create_clock -name clk_tone -period 8.0 [get_ports clk_tone]
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup $::xpc_wave_setup_uncertainty [get_clocks clk_wave]
set_clock_uncertainty -setup 0.24 [get_clocks clk_tone]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# capture mode passes the functional pulses of the clock controllers and clk_scan to the ring
set_case_analysis 1 [get_ports scan_mode]
# the controllers' muxes stay on their functional pulses, since scan_en falls before a controller's first pulse
# and rises after its last. Holding the select pins instead of scan_en leaves scan_en's fall timed.
set_case_analysis 0 [get_pins {u_clocks.u_occ_wave.u_mux.u_cell/S u_clocks.u_occ_tone.u_mux.u_cell/S}]

source constraints/xpc_ports.sdc
source constraints/xpc_hub.sdc

# ring and scan ports against the tester
set tester [at_mean_arrival clk_scan]
set_input_delay {*}$tester -max 20.0 [get_ports {ring_in[*]}]
set_input_delay {*}$tester -min 0.0 [get_ports {ring_in[*]}]
set_output_delay {*}$tester -max 20.0 [get_ports {ring_out[*] scan_out[*]}]
set_output_delay {*}$tester -min 0.0 [get_ports {ring_out[*] scan_out[*]}]
# the scan inputs stay still outside shift, so they are bounded like the other static inputs.
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] $::xpc_wave_period
# static outside shift, so no hold check
set_false_path -hold -from [get_ports {scan_in[*]}]
# the chains end on registers of every domain, and the tester reads them only in shift.
set_false_path -to [get_ports {scan_out[*]}]

# scan enable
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

source constraints/xpc_crossings.sdc
