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
