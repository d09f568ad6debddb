Run 25: release 1.4's RTL at the 150 MHz grade, trial to global route
=====================================================================

Run 25 is the trial of the 150 MHz grade. Release 1.4's RTL, with the status bit folded into the sources and
nothing else changed, was synthesized with the grade's settings and taken through the present floorplan,
placement, clock tree, repair and global route at 6.666 ns, from a clean build folder at commit c978642 on 8
threads (9 minutes 40 seconds to global route). Synthesis mapped at 6,666 ps with the flow's ABC script
(``ABC_AREA = 1``, the delay-driven ``map`` of the kit's notes). The cell area after synthesis is 1,419,679 um2
with the SRAMs, 0.2% more than release 1.3's mapping at 7,272 ps (1,417,471 um2), so the tighter target changed
little in the netlist.

Global route ended without overflow (29.5% of the derated resources used). After the flow's repair at global
route, ``scripts/failing_endpoints.py`` read every ``clk_wave`` setup endpoint of func and capture at the slow
corner on the global-route parasitics and put it in the classes of the specification (Release 2.0).

.. code-block:: text

   python3 scripts/failing_endpoints.py --odb build/flow/results/ihp-sg13g2/xpc/base/5_1_grt.odb --out ... --run "run 25"
   func   -0.408  u_wave.g_lane[4].u_lane.partial_carry[2]$_DFF_P_/Q  ->  u_wave.g_lane[4].u_lane.product[27]$_DFF_P_/D
   func   -0.038  u_wave.g_lane[4].u_lane.product[1]$_DFF_P_/Q        ->  u_wave.g_lane[4].u_lane.acc[37]$_DFF_P_/D

.. include:: ../doc/generated/trial_classes.rst

Two endpoints fail, both in electrode lane 4, and the same two in capture. No endpoint of the SRAM read, band,
sequencer, port, reset or crossing classes fails. The worst SRAM read passes by 0.034 ns (coefficient memory C2
into its capture band) and the worst history read by 0.049 ns.

Lane 4 is stretched over 550 um of the centre column. Its carry-save registers stand at the north edge
(``partial_sum`` at a median y of 1,087 um), beside the coefficient memory C1, and its accumulator 450 um further
south (median y 631 um), towards the round and saturate registers (``u_out.codes``, median y 367 um). The product
register of bit 27 sits 350 um south of the carry chain that drives it, and the last gate of the chain,
``sg13g2_xnor2_1``, drives the 60 fF wire with a slew of 0.80 ns, which alone costs 0.67 ns. The accumulator's
failing bit has the same cause. The other seven lanes are compact, and the release 1.3 database shows lane 4 in
the same place, where the 7.272 ns period hid it. The picture shows the eight lanes in their own colours.

.. image:: r25_trial_lanes.png

The worst tone setup path at global route passes by +0.065 ns at 8.0 ns, from ``u_tone.g_lane[1].u_lane.acc[34]``
to ``u_tone.u_vec.g_lane[1].y[116]``.

Trial carried to sign-off
-------------------------

The trial's database was then taken through detailed route, the timing ECO and the GDS, and signed off at both
grades on the same database (``make signoff`` in the trial's build), to learn what the route and the ECO make of
the two lanes and to have power figures before any change. After detailed route the ECO found 64 endpoints short
of its 0.05 ns setup margin on the extracted parasitics, the worst in the tone domain (-0.452 ns at
``u_tone.u_vec.g_lane[1].y[38]``). It repaired them to +0.046 ns in its own view, and its rounds ended at +0.043 ns
of setup and +0.051 ns of hold.

.. code-block:: text

   [INFO FLW-0997] routed: worst setup slack 0.047 ns, hold 0.046 ns
   [INFO FLW-0997] round 1: worst setup slack 0.043 ns, hold -0.021 ns
   [INFO FLW-0997] round 2: worst setup slack 0.043 ns, hold 0.051 ns

Both sign-off runs failed one item, the same one:

.. code-block:: text

   FAIL  slack        56 of 57 items passed
         fail hold/shift/fast_1p32V_m40C: -0.01925 ns (at least 0), ring_tone_bridge.request$_DFFE_PN0P_/Q to
         ring_tone_bridge.u_request_sync.first$_DFF_PN0_/D; 1 of 10347 endpoints miss, by 0.01925 ns in all

In shift every chain runs on ``clk_scan``, so the tone bridge's request register and the first stage of its
synchronizer in the tone domain form a hold path, which the functional constraints free of hold. The two
registers stand side by side (0.17 ns of data path), and the synchronizer's branch of the tone tree reaches it
0.25 ns after the ring tree reaches the request. The flow never saw the path. Its constraints now restore that
check for ``clk_scan`` at every synchronizer input and qualified payload (specification, Release 2.0, Hold).

Every other check passed at both grades. Setup at the slow corner was +0.045 ns in func and capture at 150 MHz,
on the coefficient memory C2's read into ``u_wave.u_coef.capture[141]``, and lane 4 no longer failed after the
ECO. Power at the workload was 73.33 mW at 150 MHz and 68.41 mW at 137.5 MHz, against 78.5 and 72 mW. The worst
clock-pin slew below a sized leaf was 0.279 ns against the sizing's own bound of 0.150 ns (``FLW-1019``).

What the trial decided
----------------------

- The multiply's second stage is the one class that fails on the netlist's logic depth, with 0.48 ns of the
  period left before any wire, so its fix is in the RTL (the first stage's bank moves past the low half of the
  add). The accumulate's only failing endpoint was lane 4's, caused by distance.
- The sequencer, SRAM read, band, port, reset and crossing classes need no change.
- The shift-mode hold check at synchronizer inputs and qualified payloads goes into the flow's constraints.
- Power leaves 5.2 mW at 150 MHz and 3.6 mW at 137.5 MHz for the changes.

Not run or not checked
----------------------

- The trial's figures were not recorded in ``runs/signoff.csv``, which holds the release's.
- Lane 4's placement was not changed. Its distance remains, and the release carries it with the second stage's
  added margin.
