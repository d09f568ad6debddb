# ring to wave handshake
# the request toggles once per command into a two-flop synchronizer, bounded by one clk_wave period.
set_max_delay -ignore_clock_latency -to [get_pins {ring_wave_bridge.u_request_sync.first*/D}] $::xpc_wave_period
# a synchronizer input has no hold relation to the far clock
set_false_path -hold -to [get_pins {ring_wave_bridge.u_request_sync.first*/D}]
# the payload is held from the request until the acknowledge returns, and is sampled three clk_wave edges after it.
set_max_delay -ignore_clock_latency -from [get_cells {ring_wave_bridge.payload*}] -to [get_pins {ring_wave_bridge.cmd_payload*/D}] $::xpc_wave_period
# held payload, sampled only after the synchronized request
set_false_path -hold -from [get_cells {ring_wave_bridge.payload*}] -to [get_pins {ring_wave_bridge.cmd_payload*/D}]
# acknowledge toggle back into the ring synchronizer, one clk_ring period
set_max_delay -ignore_clock_latency -to [get_pins {ring_wave_bridge.u_acknowledge_sync.first*/D}] 40.0
# a synchronizer input has no hold relation to the far clock
set_false_path -hold -to [get_pins {ring_wave_bridge.u_acknowledge_sync.first*/D}]
# electrode status bits into their ring synchronizers, one clk_ring period
set_max_delay -ignore_clock_latency -to [get_pins {ring_wave_bridge.g_status*.u_status_sync.first*/D}] 40.0
# a synchronizer input has no hold relation to the far clock
set_false_path -hold -to [get_pins {ring_wave_bridge.g_status*.u_status_sync.first*/D}]

# ring to tone handshake
# the request toggles once per command into a two-flop synchronizer, bounded by one clk_tone period.
set_max_delay -ignore_clock_latency -to [get_pins {ring_tone_bridge.u_request_sync.first*/D}] 8.0
# a synchronizer input has no hold relation to the far clock
set_false_path -hold -to [get_pins {ring_tone_bridge.u_request_sync.first*/D}]
# the payload is held from the request until the acknowledge returns, and is sampled three clk_tone edges after it.
set_max_delay -ignore_clock_latency -from [get_cells {ring_tone_bridge.payload*}] -to [get_pins {ring_tone_bridge.cmd_payload*/D}] 8.0
# held payload, sampled only after the synchronized request
set_false_path -hold -from [get_cells {ring_tone_bridge.payload*}] -to [get_pins {ring_tone_bridge.cmd_payload*/D}]
# acknowledge toggle back into the ring synchronizer, one clk_ring period
set_max_delay -ignore_clock_latency -to [get_pins {ring_tone_bridge.u_acknowledge_sync.first*/D}] 40.0
# a synchronizer input has no hold relation to the far clock
set_false_path -hold -to [get_pins {ring_tone_bridge.u_acknowledge_sync.first*/D}]
# tone status bits into their ring synchronizers, one clk_ring period
set_max_delay -ignore_clock_latency -to [get_pins {ring_tone_bridge.g_status*.u_status_sync.first*/D}] 40.0
# a synchronizer input has no hold relation to the far clock
set_false_path -hold -to [get_pins {ring_tone_bridge.g_status*.u_status_sync.first*/D}]

# domain resets across the bridges
# the wave domain reset enters the ring side through its own synchronizer, one clk_ring period.
set_max_delay -ignore_clock_latency -to [get_pins {ring_wave_bridge.u_far_reset_ring.first*/D}] 40.0
# a synchronizer input has no hold relation to the far clock
set_false_path -hold -to [get_pins {ring_wave_bridge.u_far_reset_ring.first*/D}]
# the ring domain reset enters the wave side through its own synchronizer, one clk_wave period.
set_max_delay -ignore_clock_latency -to [get_pins {ring_wave_bridge.u_ring_reset_far.first*/D}] $::xpc_wave_period
# a synchronizer input has no hold relation to the far clock
set_false_path -hold -to [get_pins {ring_wave_bridge.u_ring_reset_far.first*/D}]
# the tone domain reset enters the ring side through its own synchronizer, one clk_ring period.
set_max_delay -ignore_clock_latency -to [get_pins {ring_tone_bridge.u_far_reset_ring.first*/D}] 40.0
# a synchronizer input has no hold relation to the far clock
set_false_path -hold -to [get_pins {ring_tone_bridge.u_far_reset_ring.first*/D}]
# the ring domain reset enters the tone side through its own synchronizer, one clk_tone period.
set_max_delay -ignore_clock_latency -to [get_pins {ring_tone_bridge.u_ring_reset_far.first*/D}] 8.0
# a synchronizer input has no hold relation to the far clock
set_false_path -hold -to [get_pins {ring_tone_bridge.u_ring_reset_far.first*/D}]
