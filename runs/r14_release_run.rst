Run 14: make signoff from a clean checkout, release 1.0
=======================================================

Run 14 is one ``make signoff`` at commit 60c84df (tag ``v1.0``), in a fresh clone with ``build/`` linked to an
empty folder, on 8 threads. It took 72 minutes from synthesis to the end of the project's own checks. On the same
build, ``make handoff handoff-check handoff-bad-inputs`` (3 threads) and ``signoff run signoff/xpc.toml --release``
(8 threads) then ran side by side in 12 minutes. An earlier clean run at commit d72c96a was stopped during
detailed routing when the hand-off fix below was committed, so it decided nothing.

.. code-block:: text

   [INFO FLW-0996] round 1: 0 slew, 0 capacitance and 0 fanout violations at the limits
   [INFO FLW-0997] round 1: worst setup slack 0.073 ns, hold 0.035 ns
   SIGNOFF PASS xpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock targets PASS: 0 misses, 0 errors
   PIN REPORT PASS
   SIGNOFF PASS xpc: 30 passed; not applicable: frozen, rebuilt, levels, faults      (--release)
   HANDOFF PASS

The final database is byte for byte that of run 13, which ran the same flow on a development build. The GDS
differs only in the write times of its structure headers, and ``--record`` wrote the same 19 figures to
``runs/signoff.csv``. Every own check of ``make signoff`` passed: the 0011 flush through all eight chains, the
four-state simulation, the OCC simulation on the RTL and on the final netlist, the clock targets, the floorplan
targets, the pin report, the worst-path excerpt (the same paths as in run 13) and the grid currents. The release
run also passed the record check against that file. Its DRC ran without the kit's extra rules, which sign-off
leaves out of a release of over 10,000 cells, while the run of ``make signoff`` ran them and passed.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 13
     - run 14
   * - setup slack, every mode and corner
     - +0.073 ns
     - +0.073 ns (func and capture, slow)
   * - hold slack, every mode and corner
     - +0.004 ns
     - +0.004 ns (shift, fast)
   * - clock insertion to the latest sink, slow (clk_wave, clk_tone)
     - 2.21, 2.54 ns
     - 2.21, 2.54 ns
   * - skew within each fast domain, slow (clk_wave, clk_tone)
     - 0.25, 0.36 ns
     - 0.25, 0.36 ns
   * - worst clock-pin slew at typ
     - 137.5 ps
     - 137.5 ps
   * - longest SRAM pin net, longest clock net
     - 55.3 um, 1,413.8 um
     - 55.3 um, 1,413.8 um
   * - static IR drop
     - 0.48% (5.8 mV)
     - 0.48% (5.8 mV)
   * - power at the workload, typical (estimate)
     - 86.4 mW
     - 86.4 mW

Hand-off check
--------------

Run 13's views failed the re-read of the written SDC on the logical netlist: -0.164 ns of hold at
``u_wave.u_hist.g_bank[2]`` ``A_DIN[15]``, against +0.169 ns from the mode constraints on the database. The two
paths differ in the driver's load, not in the constraints:

.. code-block:: text

   database:  4  0.1610  0.8335  0.8326  2.8980 v u_wave.u_in.write_data[15]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   netlist:   3  0.0710  0.3722  0.5454  2.6108 v u_wave.u_in.write_data[15]$_DFF_P_/Q (sg13g2_sdfrbpq_1)

The logical netlist left out the antenna diodes with the other physical cells, while the SPEF names them.
OpenSTA could not find 129 diode pins named in it (warning 1648, which the check did not read, beside warning
1650, which the check suppressed) and timed the nets behind them on pin loads alone. The data edge then reached the SRAM 0.44 ns earlier (2.840 against 3.276 ns), against a hold time of 0.93 ns. The logical
netlist now keeps the diodes, and any SPEF line that a session cannot read fails the check. A netlist without
its diodes is a new bad input, and the check fails on it with 1,276 warnings over its two reads of the SPEF. In run 14 every port group of
the func and capture models at slow and fast lies within 5 ps of the flat block, the LEF's 310 pins and size
equal the database's, and the written SDC of each mode gives exactly the slack of the mode constraints
(func and capture +0.0731 and +0.1689 ns, shift +1.4023 and +0.1688 ns at slow). The three bad inputs (a slow
model labelled fast, a netlist without diodes, a moved pin) fail it.

A stricter reading of the kit's antenna deck was run once on run 14's GDS, outside make (KLayout, 9 minutes): it
counts a net's diffusion only from the metal level that joins it, where the kit's deck counts it on every level.
It finds 14 gates on two nets over the 200 of Ant.b, at 201.3 to 202.9. Twelve lie in the crosstalk memory's capture
registers ``u_tone.u_coef.crosstalk_word[27]`` and ``[28]``, on the one net that the two share, their reset
``net17982`` (156.9 on Metal3 and 40.2 on Metal4), and two a hold buffer on ``u_wave.u_hist.g_bank[1]`` ``a_wdata[4]``. The
kit's deck, as sign-off runs it, passes them. They were left as they are for this release. The stricter deck is
not part of the project's checks.

Not checked here: metal density, which sign-off leaves to the chip, and antenna ratios at the chip's level
across the block's edge, which depend on the chip's routing.
