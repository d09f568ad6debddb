# The flow's constraints. clk_wave's period and uncertainty come from the speed grade: the grade's file is read
# first where the flow names it (XPC_GRADE_SDC, from the flow settings), or ahead of this file.
if {![info exists ::xpc_wave_period]} {
  source $::env(XPC_GRADE_SDC)
}
create_clock -name clk_wave -period $::xpc_wave_period [get_ports clk_wave]
create_clock -name clk_tone -period 8.0 [get_ports clk_tone]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup $::xpc_wave_setup_uncertainty [get_clocks clk_wave]
set_clock_uncertainty -setup 0.24 [get_clocks clk_tone]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_ring clk_scan}]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the test muxes let clk_scan or a functional clock through, never both, so the pairs are exclusive.
# scan_mode and scan_en stay free here, so that the flow repairs shift paths as well.
set_clock_groups -logically_exclusive -group clk_scan -group {clk_wave clk_tone clk_ring}

source constraints/xpc_ports.sdc
source constraints/xpc_hub.sdc

# register ring
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out[*]}]

# scan ports
set tester [at_mean_arrival clk_scan]
set_input_delay {*}$tester -max 20.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$tester -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$tester -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0.0 [get_ports {scan_out[*]}]
# scan_mode only changes between test sessions
set_max_delay -ignore_clock_latency -from [get_ports scan_mode] 20.0
# static select, so no hold check
set_false_path -hold -from [get_ports scan_mode]

source constraints/xpc_crossings.sdc
