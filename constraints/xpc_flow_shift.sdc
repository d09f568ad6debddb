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

# synchronizer inputs and qualified payloads in shift
# Every chain runs on clk_scan in shift, so the crossings that the functional constraints free of hold have a
# hold check at sign-off. Run 25 missed one by 0.019 ns, a ring request register beside its tone synchronizer.
# The flow's clocks reach these registers through both clock muxes, so the check is restored for clk_scan alone.
set sync_inputs [get_pins {ring_*_bridge.*.first*/D}]
unset_path_exceptions -hold -to $sync_inputs
set_false_path -hold -from [get_clocks {clk_wave clk_tone clk_ring}] -to $sync_inputs
set payloads [get_pins {ring_*_bridge.cmd_payload*/D}]
unset_path_exceptions -hold -from [get_cells {ring_*_bridge.payload*}] -to $payloads
set_false_path -hold -from [get_clocks {clk_wave clk_tone clk_ring}] -to $payloads

# scan enable
# From the tree on, scan_en has capture mode's bound after its change 20 ns past the edge. The check keeps
# clk_scan's setup uncertainty, which exceeds any register's clock arrival above the mean, so repair meets a
# tighter bound than capture mode's. Placement keeps the tester's window alone, since a new slack on scan_en there
# reweights the timing-driven placement and moves the whole layout.
set_max_delay -from [get_ports scan_en] [expr {20.0 + 2 * $::xpc_wave_period - $::xpc_scan_enable_margin}]
