Run 13: recovery repaired in the timing ECO
===========================================

Run 13 is the timing ECO of commit 591dd6b on run 12's routed database, which the flow rebuilds identically
(the routed databases of the development build and of run 12's clean checkout are byte for byte the same), then
the final database, GDS and a full sign-off run with ``--record`` on 14 threads, and ``make signoff-scripts``.
It was not run from a clean checkout, because a full ``make signoff`` from one takes about 77 minutes on 8 threads.

Run 12 missed recovery by 0.668 ns. With recovery and removal checks on, the ECO's own extraction put that path at
+0.064 ns after its first repair and route, so the miss arose in the design-rule round that followed, which
rebuffered nets with no timing repair after it. Each round now repairs setup and hold again before its route, and
the loop also runs while timing is missed.

.. code-block:: text

   [INFO FLW-0996] routed: 0 slew, 3 capacitance and 0 fanout violations at the limits
   [INFO FLW-0997] routed: worst setup slack 0.064 ns, hold 0.046 ns
   [INFO FLW-0977] round 1: 31 new cells (0 at SRAM pins), 0 of them placed over an SRAM, moved at most 15.7 um by legalization
   [INFO FLW-0970] round 1: 74 nets with changed or moved pins routed again, and 123 with a non-default rule
   [INFO FLW-0996] round 1: 0 slew, 0 capacitance and 0 fanout violations at the limits
   [INFO FLW-0997] round 1: worst setup slack 0.073 ns, hold 0.035 ns

Sign-off ended SIGNOFF PASS: 29 checks passed, with frozen, rebuilt, levels, faults and record not applicable
(``--record`` wrote 19 figures to ``runs/signoff.csv``). The project's own checks on the same build passed: the
0011 flush through all eight chains of the final netlist, the four-state simulation, the OCC simulation on the RTL
and on the final netlist, the clock targets, the floorplan targets, the pin report, the worst-path excerpt and the
grid currents. The worst paths: func and capture setup at slow (+0.073 ns) is 0.72 ns of clock-to-output, five
logic stages (2.10 ns, the slowest a ``sg13g2_a22oi_1`` of 1.28 ns into 122 fF) and ten buffers (4.26 ns); func
and capture hold at fast is an SRAM data input against its 0.35 ns hold time; shift hold at fast (+0.004 ns) is a
register pair with its capture clock 0.21 ns later. Sign-off's ``clock_skew_ns`` reads 0.767 ns, ending on an OCC
control register as in run 12.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 12
     - run 13
   * - setup slack, every mode and corner
     - -0.668 ns (recovery, func, slow)
     - +0.073 ns (func and capture, slow)
   * - hold slack, every mode and corner
     - +0.005 ns (shift, fast)
     - +0.004 ns (shift, fast)
   * - clock insertion to the latest sink, slow (clk_wave, clk_tone)
     - 2.21, 2.54 ns
     - 2.21, 2.54 ns
   * - skew within each fast domain, slow
     - 0.25, 0.36 ns
     - 0.25, 0.36 ns
   * - worst clock-pin slew at typ
     - 137.5 ps
     - 137.5 ps
   * - longest SRAM pin net, longest clock net
     - 55.3 um, 1,413.8 um
     - 55.3 um, 1,413.8 um
   * - power at the workload, typical (estimate)
     - 86.4 mW
     - 86.4 mW

The hand-off views were built from run 13's final database (``make handoff``, 3 threads). Their check passed for
the LEF (310 pins, none different), the GDS and every port group of the func and capture models at slow and fast
(within 5 ps of the flat block). It failed on the SDC re-read: the written constraints on the logical netlist
and the slow SPEF give -0.164 ns of hold at ``u_wave.u_hist.g_bank[2]`` ``A_DIN[15]``, against +0.169 ns from the
mode constraints on the database. On the netlist the SRAM's hold time there reads 0.926 ns. The database
session's path was not read, and the cause was not found in this run. The check's bad inputs (a slow model labelled fast, a moved pin) still fail it.
