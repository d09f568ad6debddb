# tester timing on the data ports, for repair only
# the flow's own constraints time the data ports against the functional clocks alone, so shift-mode
# hold at the port registers was missed (run 8). These add the tester's window of the shift mode, against
# clk_scan, which is exclusive of the functional clocks here.
set tester [at_mean_arrival clk_scan]
set test_inputs [get_ports {tone_in_data[*] tone_in_valid elec_in_data[*] elec_in_valid ring_in[*]}]
set test_outputs [get_ports {tone_in_ready tone_out_data[*] tone_out_valid elec_in_ready elec_out_data[*] elec_out_beat[*] elec_out_valid ring_out[*]}]
set_input_delay {*}$tester -max 20.0 -add_delay $test_inputs
set_input_delay {*}$tester -min 0.0 -add_delay $test_inputs
set_output_delay {*}$tester -max 20.0 -add_delay $test_outputs
set_output_delay {*}$tester -min 0.0 -add_delay $test_outputs
