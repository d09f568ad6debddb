# The implementation's part of both speed grades' sign-off configurations (xpc and xpc_150): one final
# database, the modes with the grade's file read ahead of each mode's constraints, the macros, the scan ports,
# the port windows of the test modes, the crossings and the power sources. Each grade's configuration includes
# its locked limits, its design file and this file, and sets grade.

[files]
synth = "build/flow/results/ihp-sg13g2/xpc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/xpc/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/xpc/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_$grade.sdc", "constraints/xpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_$grade.sdc", "constraints/xpc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade_$grade.sdc", "constraints/xpc_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells replace the flops at the floorplan and the chains are stitched in the layout, so the RTL ties scan_out low"

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["tone_*", "elec_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[crossing]]
scheme = "static"
from = ["*"]
to = ["scan_out*"]
modes = ["func", "capture"]
reason = "each scan output follows its chain's last register, and the tester reads it only in shift, when every chain runs on clk_scan"

[[crossing]]
scheme = "reset"
from = ["rst_wave_n", "rst_tone_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset pin reaches only the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_wave_n", "rst_tone_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "in scan mode the bypass mux of every reset synchronizer passes the pin straight to its domain, and the tester holds the resets steady while it clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_wave_reset.second", "u_clocks.u_tone_reset.second", "u_clocks.u_ring_reset.second"]
modes = ["func"]
reason = "each half of a ring handshake takes the other domain's reset through a synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["ring_wave_bridge.request", "ring_tone_bridge.request", "ring_wave_bridge.acknowledge", "ring_tone_bridge.acknowledge"]
reason = "request and acknowledge toggles of the ring handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ring_wave_bridge.payload", "ring_tone_bridge.payload"]
reason = "the payload is held from the request toggle until the acknowledge returns, and is captured only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_wave.u_coef.g_page[1].g_half[0].active", "u_wave.u_coef.read_valid", "u_wave.u_coef.busy$*", "u_wave.u_coef.error$*", "u_tone.u_coef.valid$*", "u_tone.u_coef.held$*", "u_tone.u_coef.clearing$*", "u_tone.u_coef.error$*", "u_tone.u_coef.hold$*"]
reason = "engine status bits, each a register of its domain, into two-flop synchronizers on the ring side. Synthesis merges the valid and page bits with equal registers, whose names are listed"

[[crossing]]
scheme = "synchroniser"
from = ["u_wave.u_out.clip_toggle", "u_tone.clip_toggle"]
reason = "clip event toggles, one register of each engine's domain, into the two-flop status synchronizers on the ring side"

# the twelve bench runs hold the clip run in place of release 1.0's second back-pressure run, which runs
# here again; an extra bench counts for coverage and mutants, not at a release
[[extra_bench]]
top = "xpc_tb"
files = ["tb/xpc_tb.sv"]
plusargs = ["+test=backpressure +seed=6"]

[[crossing]]
scheme = "static"
from = ["scan_occ_wave", "scan_occ_tone"]
reason = "the tester changes a capture request only while scan_en is 1, and the clock controller reads it only after the fall of scan_en has passed its synchronizer"


# the mode, corner, workload run and window of the power check are the specification's, in the included limits
[power]
# the chip's grid is taken to join each TopMetal1 strap only at its two ends, 1 um inside the core
sources.VDD = [["TopMetal1", 61.48, 12.0], ["TopMetal1", 61.48, 1137.0], ["TopMetal1", 137.08, 12.0], ["TopMetal1", 137.08, 1137.0], ["TopMetal1", 212.68, 12.0], ["TopMetal1", 212.68, 1137.0], ["TopMetal1", 288.28, 12.0], ["TopMetal1", 288.28, 1137.0], ["TopMetal1", 363.88, 12.0], ["TopMetal1", 363.88, 1137.0], ["TopMetal1", 439.48, 12.0], ["TopMetal1", 439.48, 1137.0], ["TopMetal1", 515.08, 12.0], ["TopMetal1", 515.08, 1137.0], ["TopMetal1", 590.68, 12.0], ["TopMetal1", 590.68, 1137.0], ["TopMetal1", 666.28, 12.0], ["TopMetal1", 666.28, 1137.0], ["TopMetal1", 741.88, 12.0], ["TopMetal1", 741.88, 1137.0], ["TopMetal1", 817.48, 12.0], ["TopMetal1", 817.48, 1137.0], ["TopMetal1", 893.08, 12.0], ["TopMetal1", 893.08, 1137.0], ["TopMetal1", 968.68, 12.0], ["TopMetal1", 968.68, 1137.0], ["TopMetal1", 1044.28, 12.0], ["TopMetal1", 1044.28, 1137.0], ["TopMetal1", 1119.88, 12.0], ["TopMetal1", 1119.88, 1137.0], ["TopMetal1", 1195.48, 12.0], ["TopMetal1", 1195.48, 1137.0], ["TopMetal1", 1271.08, 12.0], ["TopMetal1", 1271.08, 1137.0], ["TopMetal1", 1346.68, 12.0], ["TopMetal1", 1346.68, 1137.0], ["TopMetal1", 1422.28, 12.0], ["TopMetal1", 1422.28, 1137.0], ["TopMetal1", 1497.88, 12.0], ["TopMetal1", 1497.88, 1137.0], ["TopMetal1", 1573.48, 12.0], ["TopMetal1", 1573.48, 1137.0], ["TopMetal1", 1649.08, 12.0], ["TopMetal1", 1649.08, 1137.0], ["TopMetal1", 1724.68, 12.0], ["TopMetal1", 1724.68, 1137.0], ["TopMetal1", 1800.28, 12.0], ["TopMetal1", 1800.28, 1137.0], ["TopMetal1", 1875.88, 12.0], ["TopMetal1", 1875.88, 1137.0], ["TopMetal1", 1951.48, 12.0], ["TopMetal1", 1951.48, 1137.0], ["TopMetal1", 2027.08, 12.0], ["TopMetal1", 2027.08, 1137.0], ["TopMetal1", 2102.68, 12.0], ["TopMetal1", 2102.68, 1137.0], ["TopMetal1", 2178.28, 12.0], ["TopMetal1", 2178.28, 1137.0], ["TopMetal1", 2253.88, 12.0], ["TopMetal1", 2253.88, 1137.0]]
sources.VSS = [["TopMetal1", 23.68, 12.0], ["TopMetal1", 23.68, 1137.0], ["TopMetal1", 99.28, 12.0], ["TopMetal1", 99.28, 1137.0], ["TopMetal1", 174.88, 12.0], ["TopMetal1", 174.88, 1137.0], ["TopMetal1", 250.48, 12.0], ["TopMetal1", 250.48, 1137.0], ["TopMetal1", 326.08, 12.0], ["TopMetal1", 326.08, 1137.0], ["TopMetal1", 401.68, 12.0], ["TopMetal1", 401.68, 1137.0], ["TopMetal1", 477.28, 12.0], ["TopMetal1", 477.28, 1137.0], ["TopMetal1", 552.88, 12.0], ["TopMetal1", 552.88, 1137.0], ["TopMetal1", 628.48, 12.0], ["TopMetal1", 628.48, 1137.0], ["TopMetal1", 704.08, 12.0], ["TopMetal1", 704.08, 1137.0], ["TopMetal1", 779.68, 12.0], ["TopMetal1", 779.68, 1137.0], ["TopMetal1", 855.28, 12.0], ["TopMetal1", 855.28, 1137.0], ["TopMetal1", 930.88, 12.0], ["TopMetal1", 930.88, 1137.0], ["TopMetal1", 1006.48, 12.0], ["TopMetal1", 1006.48, 1137.0], ["TopMetal1", 1082.08, 12.0], ["TopMetal1", 1082.08, 1137.0], ["TopMetal1", 1157.68, 12.0], ["TopMetal1", 1157.68, 1137.0], ["TopMetal1", 1233.28, 12.0], ["TopMetal1", 1233.28, 1137.0], ["TopMetal1", 1308.88, 12.0], ["TopMetal1", 1308.88, 1137.0], ["TopMetal1", 1384.48, 12.0], ["TopMetal1", 1384.48, 1137.0], ["TopMetal1", 1460.08, 12.0], ["TopMetal1", 1460.08, 1137.0], ["TopMetal1", 1535.68, 12.0], ["TopMetal1", 1535.68, 1137.0], ["TopMetal1", 1611.28, 12.0], ["TopMetal1", 1611.28, 1137.0], ["TopMetal1", 1686.88, 12.0], ["TopMetal1", 1686.88, 1137.0], ["TopMetal1", 1762.48, 12.0], ["TopMetal1", 1762.48, 1137.0], ["TopMetal1", 1838.08, 12.0], ["TopMetal1", 1838.08, 1137.0], ["TopMetal1", 1913.68, 12.0], ["TopMetal1", 1913.68, 1137.0], ["TopMetal1", 1989.28, 12.0], ["TopMetal1", 1989.28, 1137.0], ["TopMetal1", 2064.88, 12.0], ["TopMetal1", 2064.88, 1137.0], ["TopMetal1", 2140.48, 12.0], ["TopMetal1", 2140.48, 1137.0], ["TopMetal1", 2216.08, 12.0], ["TopMetal1", 2216.08, 1137.0]]
