Run 7: first detailed route, GDS and full sign-off run
=======================================================

The flow was rebuilt from an empty build folder at commit 306301a, with 80 um channels and repeaters on the clock
roots. Global routing converged after 13 extra iterations with no overflow. Detailed routing ended with no
violation and no antenna fault, and the GDS was streamed. The whole flow took about 20 minutes on 8 threads.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2423334 um.
   [INFO ANT-0002] Found 0 net violations.

The full sign-off run (23 minutes, most of it DRC) passed DRC, LVS, routing, antennas, the grid, equivalence with
the synthesized netlist and with the RTL, placement, macros, corners, parasitics and the constraint checks. It
failed as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - finding
     - cause
   * - slack, setup
     - -4.08 ns at slow in func and capture, 24 endpoints, all coefficient registers of lanes 4 to 7
     - the page mux between the C1 and C3 capture registers was placed in both channels, so its nets ran round
       C3 (354 fF on one two-pin net). Global route had estimated 155 fF, because the platform's Metal5
       capacitance is half the extracted one.
   * - electrical
     - 174 slew and 24 capacitance misses at slow, SRAM pins over their limits at every corner
     - the same underestimate, so repair at global route did not buffer the detours
   * - slack, hold in shift
     - -0.69 ns at slow, 55 endpoints, every ring-to-wave and ring-to-tone request and payload bit, and ring_out
     - in shift every domain runs on clk_scan, and the ring tree (1.11 ns) is a third as deep as the wave and
       tone trees (2.23 and 2.34 ns)
   * - slack, hold at typ and fast
     - -0.05 to -0.08 ns at six SRAM inputs
     - the flow repaired hold at slow and fast only
   * - clocks
     - 160.8 ps clock slew at typ at one capture register (limit 150 ps)
     - a branch net under C3 drives leaves in the channel under C1, round C3
   * - crossings
     - unlisted crossings to scan_out in func and capture; the reset synchronizer of clk_tone ended chain 2
     - the scan outputs follow the chains' last registers, and synthesis merged two status registers under
       other names
   * - gatesim
     - the capture run fails on the final netlist
     - the bench expects functional behaviour on clk_scan edges while scan_en is high, when every register of the
       stitched netlist shifts

The measured figures on extracted wiring were 84.1 mW at the workload (typical corner), a static drop of 0.14%
fed over the whole TopMetal1 pins, insertion 2.38 ns (clk_wave) and 2.50 ns (clk_tone) and skew 0.50 and 0.54 ns at
slow (own clock-target script on sign-off's parasitics).

The fixes went into run 8: per-layer wire capacitance fitted to the extraction (flow/layer_rc.tcl), the typical
corner in the flow's repair, 20% slew and capacitance margins, a 10-repeater delay on the ring tree, chains that
end on ordinary registers, and the crossing entries for the scan outputs and the merged names.
