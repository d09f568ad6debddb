Run 10: timing ECO on the routed database
=========================================

Run 10 is the flow at commit 7c8889f from the clock tree on, with the shift mode's tester window on the data ports
added to the flow's constraints after the tree, and the timing ECO on the routed database. Before the ECO,
sign-off's extraction gave -0.20 ns of setup and -0.06 ns of hold. The ECO moved the four cells of the two failing
setup paths that sat in one channel with pins in another to their channel mouths, resized one cell, added seven
hold buffers and routed the block again. Detailed routing converged to no violation, and three rounds of antenna
repair added eight diodes. The ECO took 17 minutes on 8 threads.

.. code-block:: text

   [INFO FLW-0972] 4 cells of failing paths moved to their channel mouths
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO FLW-0970] 44573 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The full sign-off run on the result (22 minutes on 12 threads, recorded in runs/signoff.csv) passed lock, design,
bench, gatesim, coverage, mutants, size, equivalence with the synthesized netlist and with the RTL, structure,
crossings, placement, macros, grid, routing, antennas, power, static drop, DRC, LVS, corners, parasitics, slack,
constraints and goals. Run again with the open items listed in signoff/pending, it ended SIGNOFF OPEN, with
clocks and electrical open and the record check within 2% of runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 8
     - run 10
   * - worst setup slack, every mode and corner
     - -1.25 ns
     - +0.112 ns
   * - worst hold slack, every mode and corner
     - -0.07 ns
     - +0.034 ns
   * - slew misses, slow
     - 2 pins
     - 1 pin (SRAM input, 0.614 ns against 0.595)
   * - capacitance misses, slow
     - none
     - 1 pin (SRAM output, 68.9 fF against 64)
   * - clock-pin slew at typ
     - not read
     - 284.6 ps at two of 4,651 pins, against 150
   * - cells placed, cell area
     - not read
     - 44,637, 698,266 um2 (61.4% of the core with the SRAMs)
   * - wire length, vias
     - 2,423,334 um
     - 2,419,216 um, 283,853
   * - power at the workload, typical corner (estimate, zero-delay activity)
     - 84.1 mW (run 7)
     - 84.7 mW, of which 34.5 mW clock and 20.1 mW SRAMs
   * - static drop, fed at both ends of every TopMetal1 strap
     - 0.47% (run 7)
     - 0.48% (5.7 mV)

The project's own checks on the same build (make signoff-scripts) passed: the 0011 flush through all eight chains
of the final netlist, the four-state simulation, the OCC simulation on the RTL and on the final netlist, the
floorplan targets (61.4% utilization) and the clock targets on sign-off's parasitics. Insertion at the slow corner
is 2.51 ns (clk_wave) and 2.39 ns (clk_tone) to the latest sink, and skew 0.52 and 0.38 ns. In shift, the ring tree
(2.07 ns) now sits between the wave and tone trees (2.24 and 2.12 ns). Sign-off's own clock_skew_ns figure reads
0.62 ns; it is not a judged item and has not been reconciled with the per-domain figures.

The slew and capacitance misses appeared only when the ECO routed the block again, and nothing repairs after that
route. The clock-slew miss is a branch buffer in the channel above H3 that drives leaves below H3, so its net runs
round the macro. All three are open in signoff/pending.
