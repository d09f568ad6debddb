# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# resets
# a reset pin reaches its own synchronizer, or its whole domain through the scan bypass,
# so its wire is bounded by one period of that clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_wave_n] $::xpc_wave_period
# reset release is timed at the synchronizer output
set_false_path -hold -from [get_ports rst_wave_n]
# tone reset pin into its own synchronizer
set_max_delay -ignore_clock_latency -from [get_ports rst_tone_n] 8.0
# reset release is timed at the synchronizer output
set_false_path -hold -from [get_ports rst_tone_n]
# ring reset pin into its own synchronizer
set_max_delay -ignore_clock_latency -from [get_ports rst_ring_n] 40.0
# reset release is timed at the synchronizer output
set_false_path -hold -from [get_ports rst_ring_n]

# scan enable margin, before a controller's first capture pulse
set ::xpc_scan_enable_margin 1.0

# capture requests
# the tester changes a capture request only while scan_en is 1, long before the clock controller reads it.
set_max_delay -ignore_clock_latency -from [get_ports scan_occ_wave] $::xpc_wave_period
# static during capture, so no hold check
set_false_path -hold -from [get_ports scan_occ_wave]
# tone capture request, static like the wave one
set_max_delay -ignore_clock_latency -from [get_ports scan_occ_tone] 8.0
# static during capture, so no hold check
set_false_path -hold -from [get_ports scan_occ_tone]
