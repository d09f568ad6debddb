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
# capture mode keeps the scan cells on their data inputs
set_case_analysis 0 [get_ports scan_en]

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

source constraints/xpc_crossings.sdc
