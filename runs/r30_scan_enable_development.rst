Run 30: scan enable timing on release 2.0's database, and a flow run stopped in the ECO
======================================================================================

Every sign-off mode held ``scan_en`` by case analysis, so its fall, which starts each capture, was timed nowhere.
The flow's own 20 ns tester window bounded the tree, and only its repair read it. This run rebuilt release 2.0,
measured ``scan_en`` on it, tried the bound as sign-off constraints and ran the flow once with a tighter bound in
its own constraints.

Release 2.0 rebuilt
-------------------

``make signoff`` in a clean clone of 24229af (documents after release 2.0) on 8 threads rebuilt the block in 43
minutes to the GDS and signed it off at both grades. Every figure equals run 29's, so the database is release
2.0's as run 29 left it:

.. code-block:: text

   SIGNOFF PASS xpc_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS xpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns 0.254944, hold_slack_ns 0.050275, power_mw 70.9187 (xpc_150) and 66.1963 (xpc)

The scan enable check on this database (before the fix) passed in every row. At 150 MHz:

.. code-block:: text

   capture slow wave (bound 12.332): 2349 scan enables, 1 lane gate, 4 controller pins; latest 8.316 ns at
     u_wave.g_lane[6].u_lane.acc[9]/SCE; slack 3.458 at u_wave.u_coef.capture[246]/SCE, rule slack 7.257
     (controller reached at 2.004 ns)
   capture slow tone (bound 15.000): 2080 scan enables; latest 10.051 ns; slack 4.580, rule slack 8.669
   capture slow ring (bound 20.000): 145 scan enables; latest 5.980 ns; slack 13.505
   capture slow mux select (bound 20.000): latest 2.818 ns at the select driver
   capture fast wave: latest 3.014 ns; slack 9.165, rule slack 10.680
   shift slow: 4574 scan enables, 2 lane gates; setup slack 8.357, hold slack 0.714
   shift fast: setup slack 15.122, hold slack 0.217 at u_clocks.u_tone_reset.first/SCE

With the bad input, the same wave scan enable behind 40 delay cells, the check failed as it should: latest 32.233
ns, slack -20.254 ns against the bound and -16.345 ns against the rule.

The bound as sign-off constraints
---------------------------------

The first form freed ``scan_en`` in the shift and capture modes themselves and held the OCC mux selects instead.
``signoff run --only timing,crossings`` on the rebuilt database failed at both grades, with every slack and clock
item passing:

.. code-block:: text

   FAIL  crossings    14 of 16 items passed
         fail other/scan_en: scan_en: matches no crossing that an earlier entry has not taken
         fail static/scan_occ_wave: scan_occ_wave, scan_occ_tone: matches no crossing that an earlier entry has not taken
         note: scan_en is taken as 0, so paths along the scan chains are not searched
         note: scan_occ_tone is taken as 0, so paths along the scan chains are not searched
   FAIL  sdc          fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns
   FAIL  constrained  fail crossings/shift: clk_scan to clk_wave: no bound on the paths to
         u_clocks.u_occ_wave.capture_start/RESET_B ...

The crossing search holds the scan ports at 0 by itself once a mode leaves ``scan_en`` free, and so no longer found
the capture requests' crossing into the OCC gates in capture (2,472 crossing rows in capture before, 165 after).
The modes' constraints therefore stay as in release 2.0, and the bound is checked by the project's own timing run
with constraints of its own for each test mode.

With a reference pin on ``scan_en``'s input delay, the timer's path search from ``scan_en`` in shift did not end in
ten minutes, because ``scan_en`` enables the lane gates ahead of registers in the tree. The shift constraints of
the check count the window from the registers' mean clock arrival as a value instead.

The flow with the tighter bound
-------------------------------

``make signoff`` in a clean clone of 53fde24, on 8 threads, set ``scan_en``'s latest change in the flow's own
constraints at 27.668 ns in place of 20. The synthesized netlist and the floorplan were release 2.0's, but global
placement, which is timing driven, differed: the unbuffered ``scan_en`` net had a new, worse slack there. The
layout that followed started the timing ECO at -0.49 ns, against -0.10 ns in release 2.0, and the ECO stopped in
``repair_timing``:

.. code-block:: text

   worst slack max -0.49
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_53822_/X' and net '_21666_' at grid
   (1400400, 1090800): found route to 1 pins, expected 2

The flow's constraints are back as they were for placement, and the bound moved to the tester window that the flow
adds from the clock tree on (run 31).
