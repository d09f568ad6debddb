Run 16: make signoff from a clean checkout, releases 1.0 and 1.1
================================================================

Run 16 is one ``make signoff`` at commit f948c1b (tag ``v1.1``), in a fresh clone with ``build/`` linked to an
empty folder, on 8 threads. It rebuilt release 1.0 to GDS and signed it off, ran the clip ECO on release 1.0's
final database, signed the ECO off, and ran every own check on both final databases. It took 81 minutes from
synthesis to the end of the own checks. The clone did not stand beside the project's lock folder, so sign-off
marked its lock check not applicable; ``signoff lock`` in the project's checkout passed (every locked file
equal).

.. code-block:: text

   [INFO FLW-0958] 1 cone taps moved to a buffered copy of their leaf, 15 leaves behind a new buffer with their slackest sinks, for fanout
   [INFO FLW-0965] cone taps: 244 frozen nets, 0 of them under 0.15 ns of setup slack behind a buffer
   [INFO FLW-0971] 549 new cells placed, moved at most 113.9 um by legalization (ring_wave_bridge.g_status\[4\].u_status_sync.first$_DFF_P_)
   [INFO FLW-0970] clip: 842 nets with changed or moved pins routed again, and 123 with a non-default rule
   [INFO FLW-0997] routed: worst setup slack 0.081 ns, hold 0.047 ns
   [INFO FLW-0997] after antenna repair: worst setup slack 0.077 ns, hold 0.039 ns
   [INFO FLW-0973] clip ECO: 568 cells added, 0 resized, 0 moved, 966 nets routed again
   SIGNOFF PASS xpc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS xpc_clip: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 13 changes
   PASS  goals        10 of 10 items passed

Release 1.0's sign-off figures equal run 14's (setup +0.073 ns, hold +0.004 ns), and both final databases are
byte for byte those of the development build of run 15, whose last ECO attempt ran at the same thread count. Every own check passed on both databases: the 0011 flush through all eight chains (on the
ECO's netlist also against release 1.0's chains, which keep their registers and order), the four-state
simulation, the OCC simulation on the RTL and on the final netlist, the clock targets, the floorplan targets, the
pin report, the worst-path excerpt and the grid currents.

The ECO
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (sign-off)
     - goal
     - run 16
   * - cells added
     - 587 or less
     - 564
   * - cells removed, resized, moved
     - 0
     - 0, 0, 0
   * - nets routed again
     - 1,265 or less
     - 1,108

The ECO's own count of added cells (568) also holds the four antenna diodes of its repair round, which sign-off
does not count. Its count of nets routed again (966) holds only the nets that it released for the router, and
sign-off's also holds the neighbours that the detailed router routed again. The new cells lie beside their cones
(``runs/xpc_clip_eco.png``, new cells highlighted): the electrode cone among the eight electrode lanes, the tone
cone beside the tone lanes at the south, and the ring node's cells, the synchronizers and the edit gates at the
north edge.

.. image:: xpc_clip_eco.png

Before and after
----------------

Worst slack of each mode over the slow, typical and fast corners, from sign-off on extracted parasitics with 5%
OCV:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - release 1.0
     - release 1.1
   * - setup, func and capture
     - +0.073 ns (slow)
     - +0.077 ns (slow)
   * - setup, shift
     - +3.334 ns (slow)
     - +3.346 ns (slow)
   * - hold, func and capture
     - +0.043 ns (fast)
     - +0.039 ns (fast)
   * - hold, shift
     - +0.004 ns (fast)
     - +0.002 ns (fast)
   * - clock-pin slew at typ
     - 137.5 ps
     - 137.6 ps
   * - insertion to the latest sink, slow (clk_wave, clk_tone)
     - 2.21, 2.54 ns
     - 2.21, 2.54 ns
   * - skew within each fast domain, slow (clk_wave, clk_tone)
     - 0.25, 0.36 ns
     - 0.24, 0.35 ns
   * - static IR drop
     - 0.484%
     - 0.485%
   * - power at the workload, typical (estimate)
     - 86.37 mW
     - 86.44 mW
   * - cell area
     - 701,273 um2
     - 706,215 um2
   * - wire length
     - 2,999,169 um
     - 3,023,856 um

The worst paths are release 1.0's in both databases. No path through a cell of the ECO is among them. The worst
setup path in func and capture (the tone lane's operand register) gained 4 ps, and the worst shift hold path
(``ring_tone_bridge.request`` into its synchronizer, a hop that shift mode times on ``clk_scan``) lost 2 ps, through
the clock nets with a non-default rule that the ECO routed again. The mean clock arrival of every clock, mode and
corner moved by at most 4.1 ps.

A stricter reading of the kit's antenna deck (the one of the run 14 record) was run once on the ECO's GDS of run
15 (outside make, 9 minutes). It finds
the same 14 gates on the same two nets as in release 1.0, and none on a net of the ECO.

Release run and hand-off
------------------------

On the same build, ``signoff run signoff/xpc_clip.toml --release`` (8 threads, 8 minutes) ended SIGNOFF PASS with
30 checks passed, the record against ``runs/signoff.csv`` among them (21 of 21 figures), and lock, rebuilt, levels
and faults not applicable. Beside it, ``make -j3 handoff``, ``make handoff-check`` and ``make handoff-bad-inputs``
wrote release 1.1's views and passed:

.. code-block:: text

   LEF PINS 310 compared, 0 differ
   xpc_func.sdc on the netlist at slow: worst setup 0.0768 hold 0.1673, constraints on the database 0.0768 and 0.1673
   xpc_shift.sdc on the netlist at slow: worst setup 1.4143 hold 0.1672, constraints on the database 1.4143 and 0.1672
   HANDOFF PASS

Every port group of the func and capture models at slow and fast lies within 5 ps of the flat block, and each of
the three bad inputs fails the check. Release 1.0 was not released again in this run: its release run is run 14's.

Not checked here
----------------

The ECO repairs in ``func`` only, and the other modes rest on sign-off's judgement alone. Metal density and antenna ratios across the block's edge are
left to the chip, as for release 1.0.
