create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
create_clock -name clk_wave -period $::xpc_wave_period [get_ports clk_wave]
create_clock -name clk_tone -period 8.0 [get_ports clk_tone]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -setup $::xpc_wave_setup_uncertainty [get_clocks clk_wave]
set_clock_uncertainty -setup 0.24 [get_clocks clk_tone]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode puts every domain on clk_scan and the resets on their pins
set_case_analysis 1 [get_ports scan_mode]
# shift mode selects the scan inputs of every scan cell
set_case_analysis 1 [get_ports scan_en]

source constraints/xpc_ports.sdc

# every data port against the tester
set tester [at_mean_arrival clk_scan]
set test_inputs [get_ports {tone_in_data[*] tone_in_valid elec_in_data[*] elec_in_valid ring_in[*] scan_in[*]}]
set test_outputs [get_ports {tone_in_ready tone_out_data[*] tone_out_valid elec_in_ready elec_out_data[*] elec_out_beat[*] elec_out_valid ring_out[*] scan_out[*]}]
set_input_delay {*}$tester -max 20.0 $test_inputs
set_input_delay {*}$tester -min 0.0 $test_inputs
set_output_delay {*}$tester -max 20.0 $test_outputs
set_output_delay {*}$tester -min 0.0 $test_outputs

