Run 21: make signoff from a clean checkout, release 1.3
=======================================================

Run 21 is one ``make signoff`` at commit e669074, in a fresh clone beside the project's lock folder with ``build/``
linked to an empty folder, on 8 threads. It built release 1.3, release 1.2's RTL with 53 spare clusters and 40
channel groups, from synthesis to GDS and ran sign-off and every own check in 60 minutes.

.. code-block:: text

   [INFO FLW-1038] 52 spare clusters on the grid, 3 moved to free sites, 68 points dropped
   [INFO FLW-1041] farthest cell 148 um from a spare cluster or group
   [INFO FLW-1044] farthest register 204 um from a spare flip-flop of its clock
   [INFO FLW-1045] 1619 spare cells in 53 clusters and 40 groups
   [INFO FLW-0997] round 1: worst setup slack 0.089 ns, hold 0.013 ns
   PASS  drc          3 of 3 items passed, 1261 s
   SIGNOFF PASS xpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN PASS: 0011 flush through every traced chain in 1408 shifts
   clock targets PASS: 0 misses, 0 errors
   floorplan check passed
   PIN REPORT PASS
   grid current PASS: 0 over, 0 errors

The lock check passed, and every own check passed on the final database: the scan flush, the four-state
simulation, the OCC simulation on the RTL and on the final netlist, the clock targets, the floorplan targets with
the spare rules, the pin report, the worst-path excerpt and the grid currents. The scan simulation names the 146
unused spare flip-flops as unchained with their reason.

On the same build ``signoff run signoff/xpc.toml --release --out build/signoff/release`` ended SIGNOFF PASS (30
checks passed), and ``make handoff handoff-check handoff-bad-inputs`` passed: the views of release 1.3 passed their
own check, and each of its three bad inputs (a moved pin, the slow model as the fast one, a netlist without diodes)
failed it.

Spare report of the floorplan check on the final database:

.. code-block:: text

   spares: 53 clusters, 40 groups, 1619 cells, 24681.3 um2, 0 used
   spare cells: dff 146, inv 106, nand2 146, nor2 146, xor2 53, mux2 53, a21oi 53, o21ai 53, nand3 53, buf 93, dly 186, diode 186, tielow 252, tiehigh 93
   spare flip-flops: clk_wave 81, clk_tone 58, clk_ring 7
   farthest cell from a cluster or group: 143.2 um, clkbuf_root_0 (limit 150)
   farthest register from a spare flip-flop of its clock: 201.3 um, u_tone.u_coef.clear_address[3]$_DFFE_PN0P_ on clk_tone (limit 225)
   floorplan check passed

Against release 1.2
-------------------

Run 19 is release 1.2's clean build. Power is sign-off's at the workload, from ``make power-breakdown`` with run 19
as the earlier run, and rests on zero-delay activity at the typical corner, so it is an estimate. Clock figures
come from the clock-target script on sign-off's parasitics, and sinks count register and SRAM clock pins after each
OCC mux.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.2 (run 19)
     - release 1.3 (run 21)
   * - spare cells (flip-flops, others)
     - none
     - 1,619 (146, 1,473)
   * - spare cells by type
     - none
     - ``sdfrbpq_1`` 146, ``inv_2`` 106, ``nand2_2`` 146, ``nor2_2`` 146, ``xor2_1``, ``mux2_2``, ``a21oi_2``,
       ``o21ai_1`` and ``nand3_1`` 53 each, ``buf_4`` 93, ``dlygate4sd3_1`` 186, ``antennanp`` 186, ``tielo``
       252, ``tiehi`` 93
   * - logic clusters, channel groups
     - none
     - 53, 40
   * - spare area
     - none
     - 24,681 um2
   * - placed cells, cell area, utilization
     - 44,662, 663,227 um2, 59.98%
     - 46,182, 687,222 um2, 60.93%
   * - clock sinks ``clk_wave``, ``clk_tone``, ``clk_ring``
     - 2,436 + 12 SRAM pins, 2,076 + 2, 144
     - 2,517 + 12, 2,134 + 2, 151
   * - clock cells, balance chain cells
     - 1,192, 35
     - 1,259, 33
   * - power: clock, registers, combinational, SRAMs
     - 16.27, 24.94, 5.65, 20.09 mW
     - 16.96, 25.73, 5.62, 20.09 mW
   * - power at the workload (goal 72 mW)
     - 66.94 mW
     - 68.41 mW
   * - insertion at slow, ``clk_wave`` / ``clk_tone``
     - 2.389 / 2.763 ns
     - 2.432 / 2.741 ns
   * - skew at slow, ``clk_wave`` / ``clk_tone``
     - 0.370 / 0.487 ns
     - 0.416 / 0.456 ns
   * - skew at fast, ``clk_wave`` / ``clk_tone``
     - 0.191 / 0.180 ns
     - 0.168 / 0.176 ns
   * - clock-pin slew at typ
     - 140.2 ps
     - 105.1 ps
   * - setup, func and capture / shift
     - +0.148 / +0.517 ns
     - +0.089 / +0.904 ns
   * - hold, every mode (fast)
     - +0.026 ns
     - +0.015 ns
   * - static IR drop
     - 0.34%
     - 0.35%
   * - global route overflow, wire
     - 0, 3,876,724 um
     - 0, 3,909,621 um
   * - detailed route violations, sign-off DRC
     - 0, pass
     - 0, pass

Global route ran with release 1.2's layer adjustments (Metal3 0.4, Metal4 and Metal5 0.1) and ended without
overflow, and no cluster stands in the hot spot at the west mouth of the band under H3.

The worst setup path runs from the tone sequencer's ``operand_index[2]`` to ``u_tone.g_lane[1].u_lane.operand_a[14]``
through nine buffers (4.36 ns of 7.27), because tone lane 1 stands at the south-east, under the band mouth of H3, far
from its sequencer. The hold minimum of +0.015 ns is one path at the fast corner, the same in every mode.

``clk_tone``'s skew at slow narrowed from 0.487 to 0.456 ns, because the sizing step chose ``sg13g2_buf_8`` for
the branch buffer above the tone domain's east half, where run 19 has ``sg13g2_buf_4``. In run 21 a ``sg13g2_buf_4``
there would give 0.103 ns of slew and 11.3 ps of delay against the 0.100 ns and 10 ps bounds, and in run 19 it
passed at 0.100 ns and 9.8 ps, so the choice is a borderline one. With ``sg13g2_buf_4`` the latest sink would arrive
at 2.820 ns and the skew would be 0.536 ns, still within 0.6 ns. None of the 58 spare flip-flops on ``clk_tone`` is
its earliest or latest sink (they arrive from 2.339 to 2.737 ns), and with their clock pins disconnected the latest
sink moves 3.7 ps earlier. The specification (Clock trees) names both ends and the cause.

``clk_wave``'s skew widened from 0.370 to 0.416 ns. Its earliest sink is now ``u_wave.u_hist.capture[80]`` in a
capture band (2.017 ns) and its latest ``u_wave.u_coef.capture[209]`` (2.432 ns). Spare flip-flops arrive within
1 ps of both ends (``spare_gH2c_dff_0`` and ``spare_gC3b_dff_0``) but are not the ends, and the paths were not traced
further. Both domains stay within the 0.6 ns target, with insertion within 3.0 ns.

Mutant survivors
----------------

Mutants 5, 17 and 107 survive, as in releases 1.0 to 1.2 (28 of 30 caught, 19 of 20 of the control draw). Bench
assertions on the lane clock gate, the cubic reads and the history slot cannot be written, because the bench sees
only the block's ports: sign-off's design check refuses a bench that reaches into the design, and the mutant runs
simulate the design as one flat netlist. A scratch build ran each mutated design beside the unmutated
one on the same inputs and compared every output port at every sample point of all four clocks: in the thirteen
bench runs and in 96 more runs of the reset and back-pressure tests with other seeds, no output differed for any
of the three, while caught mutants 1, 2 and 3 differed within the workload run. That comparison is not part of the
project.

- Mutant 5 holds the electrode sequencer's ``valid_step[2]`` at 1, so the lane clock gate stays open while the
  engine is idle. The extra edges reach lanes whose values no output reads, because each electrode's first product
  reloads the accumulator and ``wave_out`` reads the sums only at ``pass_done``. Only power changes.
- Mutant 17 leaves ``wave_in``'s write slot unreset, so after an electrode reset frames are written from the old
  slot rather than slot 0. The sequencer addresses every tap relative to the slot of the frame that it computes, so
  only the SRAM addresses change.
- Mutant 107 reads the cubic memory again on odd steps at the same address. Nothing can be written in between,
  because tone writes and clears wait for ``TONE_HELD``, so only the SRAM's read energy changes.

The specification now states the two rules that the first two rely on (Electrode engine, and Clocking and test).

Not run or not checked
----------------------

- The stricter antenna deck was not run on this GDS.
- ``clk_wave``'s earliest and latest sinks were not traced beyond their arrivals.
- The clock buffer sizing does not hold its own bounds exactly. After the tree the worst clock-pin slew below a
  sized leaf is 0.171 ns against its 0.150 ns bound at slow (``FLW-1019``), most likely because each candidate size
  is judged without the wire into the buffer. It was left as it is, since clock-pin slew at typ is 105.1 ps against
  the 150 ps limit.
