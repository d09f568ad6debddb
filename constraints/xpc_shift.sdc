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
# the controllers' muxes stay on clk_scan, since scan_en rises before the first shift edge and falls after the
# last. Holding the select pins instead of scan_en times scan_en against clk_scan like the other test inputs.
set_case_analysis 1 [get_pins {u_clocks.u_occ_wave.u_mux.u_cell/S u_clocks.u_occ_tone.u_mux.u_cell/S}]

source constraints/xpc_ports.sdc

# every data port against the tester
set tester [at_mean_arrival clk_scan]
set test_inputs [get_ports {tone_in_data[*] tone_in_valid elec_in_data[*] elec_in_valid ring_in[*] scan_in[*]}]
set test_outputs [get_ports {tone_in_ready tone_out_data[*] tone_out_valid elec_in_ready elec_out_data[*] elec_out_beat[*] elec_out_valid ring_out[*] scan_out[*]}]
set_input_delay {*}$tester -max 20.0 $test_inputs
set_input_delay {*}$tester -min 0.0 $test_inputs
set_output_delay {*}$tester -max 20.0 $test_outputs
set_output_delay {*}$tester -min 0.0 $test_outputs

# scan_en in the same window, counted from the registers' mean clock arrival by value. Its lane gate test
# enables sit ahead of registers in the tree, so a reference pin would leave the timer's path search without end.
set scan_mean [mean_clock_arrival clk_scan]
set_input_delay -clock clk_scan -max [expr {$scan_mean + 20.0}] [get_ports scan_en]
set_input_delay -clock clk_scan -min $scan_mean [get_ports scan_en]

# the functional clocks reach only the controllers' own registers here, which scan_en holds clear. Their
# release is bounded in capture mode.
set_false_path -from [get_ports scan_en] -to [get_clocks {clk_wave clk_tone}]
