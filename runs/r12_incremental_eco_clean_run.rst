Run 12: incremental timing ECO, and make signoff from a clean checkout
=====================================================================

Run 12 is one ``make signoff`` at commit 37c0402, in a fresh clone with ``build/`` linked to an empty folder. It
ran in one piece, from synthesis to the project's own checks, in about 77 minutes on 8 threads (detailed routing
9.5 minutes, the timing ECO 27 minutes, sign-off 28 minutes). Its databases are identical to the development
run of run 11 up to the routed database (global-route wire length 3,774,542 um in both).

Incremental ECO routing
-----------------------

Run 10's ECO removed every signal wire and routed the block again, because an incremental route stopped on the
router's own wires:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(24.74, 438.61) end=(24.96, 438.48), layer Metal2 on net net13216

The error is reproduced on run 10's routed database with no edit at all, by extraction followed by a detailed
route, and a route without the extraction reads every wire cleanly. The extractor rewrites each wire as an
ordered tree (``odb::orderWires``), which turns the router's planar accesses to off-grid pins into a turn followed
by a point with an extension. The router's wire reader looks ahead for a turn only where the next point is a plain
point, so it overwrites the segment's end with the point after the turn and sees a diagonal. A replay of that
reader over every wire finds no misread segment as routed and 1,552 on 1,475 nets after extraction, 1,515 of them
at SRAM pin rows, which lie off the track grid. The cause is in the router's reader, triggered by the extraction.

The ECO now copies every wire into its net's global wire before each extraction and restores it afterwards, so the
router reads back exactly what it wrote. Detailed routing then runs only on nets whose pins changed or moved, and
on the clock nets that carry a non-default rule, which read back with spacing markers against the rails.

.. code-block:: text

   [INFO FLW-0970] eco: 29 nets with changed or moved pins routed again, and 123 with a non-default rule
   [INFO FLW-0976] routed: worst SRAM pin slew 0.322 ns of 0.595 (u_tone.u_coef.u_cubic.u_macro/A_REN), capacitance 12.8 fF of 64.0 (...A_DOUT[24]), 0 of 3940 checks over the margin
   [INFO FLW-0996] routed: 0 slew, 3 capacitance and 0 fanout violations at the limits
   [INFO FLW-0977] round 1: 28 new cells (0 at SRAM pins), 0 of them placed over an SRAM, moved at most 15.7 um by legalization
   [INFO FLW-0996] round 1: 0 slew, 0 capacitance and 0 fanout violations at the limits

The three capacitance violations were capture-register outputs in the bands (up to 306.9 fF against 300), which
the first repair round cleared. The ECO also scaled its fast-corner extraction by 0.786 before, because
``adjust_rc`` takes an absolute factor; it now uses 0.88.

Result
------

Sign-off ended SIGNOFF FAIL with one failing check, ``slack``: recovery at the slow corner in func mode, -0.668 ns
from the tone reset synchronizer to the capture registers of the crosstalk memory. The worst path runs through
``u_clocks.u_tone_reset.second`` (1.14 ns into 190 fF) and a tree of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells
at fanout 8 with slews near 1.1 ns. The flow repairs with recovery and removal checks off, and the ECO's
design-rule round moved the path from -0.14 ns in the ECO's own view to -0.67 ns. Every other check passed,
electrical and clocks included, and so did every own check (scan flush, four-state and OCC simulations, clock
targets, floorplan targets, pin report, worst-path excerpt, grid currents).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 10
     - run 12
   * - setup slack, every mode and corner
     - +0.112 ns
     - -0.668 ns (recovery, func, slow); +0.074 ns without it
   * - hold slack, every mode and corner
     - +0.034 ns
     - +0.005 ns (shift, fast)
   * - slew, capacitance and fanout misses
     - 1 slew and 1 capacitance, SRAM pins
     - none
   * - worst clock-pin slew at typ
     - 284.6 ps
     - 137.5 ps
   * - longest SRAM pin net
     - 1,502.7 um
     - 55.3 um
   * - longest clock net
     - 1,775.7 um
     - 1,413.8 um
   * - clock pins reached round a macro
     - 61
     - 0
   * - skew within each fast domain, slow
     - 0.52 ns (clk_wave), 0.38 ns (clk_tone)
     - 0.25 ns, 0.36 ns
   * - routed wire length
     - 2,419,216 um
     - 2,998,886 um
   * - power at the workload, typical (estimate)
     - 84.7 mW
     - 86.4 mW
   * - static drop, fed at both ends of every TopMetal1 strap
     - 0.48% (5.7 mV)
     - 0.48% (5.8 mV)
   * - cells placed, cell area, utilization
     - 44,637, 698,266 um2, 61.4%
     - 45,106, 701,224 um2, 61.5%

The ten worst clock-pin slews at typ (pin report on run 12):

.. code-block:: text

   137.5 u_wave.u_in.write_data[58]$_DFF_P_/CLK
   135.5 u_wave.u_in.write_data[49]$_DFF_P_/CLK
   133.2 u_wave.u_in.write_data[48]$_DFF_P_/CLK
   128.5 u_wave.u_in.write_data[56]$_DFF_P_/CLK
   125.2 u_wave.u_in.write_data[45]$_DFF_P_/CLK
   114.1 u_tone.u_coef.error$_DFFE_PN0P_/CLK
   104.4 ring_tone_bridge.cmd_payload[1]$_DFFE_PP_/CLK
    92.7 u_tone.u_vec.g_lane[0].y[43]$_DFFE_PN0P_/CLK
    90.0 u_wave.u_in.write_data[40]$_DFF_P_/CLK
    75.7 u_wave.u_hist.samples[52]$_DFF_P_/CLK

Run 10's list began 284.6 and 226.7 ps at two capture registers below H3 (``u_wave.u_hist.capture[127]`` and
``[57]``), then 188.0 ps at C3's clock pin. Sign-off's ``clock_skew_ns`` reads 0.768 ns. Its late end is an OCC
control register on the raw ``clk_tone`` clock, as the specification's clock-tree section describes, and no data
path joins it to the domain.

Worst paths
-----------

``make signoff-scripts`` writes the five worst setup paths of each mode at the slow corner and the five worst hold
paths of each mode at the fast corner to ``build/final/worst_paths.txt``. What limits the worst path of each:

.. code-block:: text

   func setup, slow: clock-to-output 1.14 ns (sg13g2_sdfrbpq_1), then 2 logic stages 0.70 ns and 8 buffers 5.76 ns,
     the slowest a sg13g2_buf_1 of 1.06 ns into 182 fF at fanout 8, into a 0.46 ns recovery time (-0.668 ns)
   func hold, fast: clock-to-output 0.15 ns, against a 0.10 ns hold time, capture clock 0.15 ns later (+0.050 ns,
     u_tone.g_lane[1].u_lane.product[28] to u_tone.u_out.tone_out_data[46])
   shift setup, slow: from the rst_tone_n pin, 4 logic stages 0.58 ns and 9 buffers 5.93 ns within its
     set_max_delay of 8 ns, the slowest the same sg13g2_buf_1 (+0.911 ns)
   shift hold, fast: clock-to-output 0.16 ns against a 0.10 ns hold time, capture clock 0.21 ns later (+0.005 ns)
   capture setup, slow: clock-to-output 0.72 ns (sg13g2_sdfrbpq_2), then 5 logic stages 2.10 ns and 10 buffers
     4.26 ns, the slowest a sg13g2_a22oi_1 of 1.28 ns into 122 fF (+0.074 ns)
   capture hold, fast: as func hold (+0.050 ns)

The func and capture setup paths other than recovery, and every hold path, are limited by the clock skew between
neighbouring leaves and by long nets that the bands and blocked channels made, not by logic depth.

Mutants
-------

Sign-off's mutant run catches 27 of 30 in the full draw and 19 of 20 in the control draw. Control mutant 101 (the
tone acknowledge synchronizer's first stage never reset) is now caught by the capture test, which resets the ring
alone in scan mode and reads the status after a capture. The other four survive, each with an argument that no
port shows them:

- 5, ``u_wave.u_seq.valid_step[2]`` stuck at 1, keeps the electrode lane clock gate open while the engine is idle.
  The lanes load their accumulators with the first product of every electrode, and the output takes the sums only
  on the pass's last edge, so the extra edges change power only.
- 7, bit 120 of lane 1's y register inverted on every write, is toggled by each of the eight writes of the
  crosstalk phase and is correct when the phase ends, before anything reads it.
- 15, ``u_wave.u_in.slot`` never reset, moves the first frame after a reset to another history slot. The
  sequencer reads taps relative to that slot and masks every tap older than the frames received since the reset,
  so only the absolute SRAM addresses change, and the bench may not reach the SRAM pins.
- 106, ``'!step[0]'`` stuck at 1 in the cubic memory's read enable, reads the same word twice with no write between,
  so only SRAM activity changes.

Not checked
-----------

The SRAM capture registers now drive long nets to the centre column, and the channels no longer hold lane logic,
which raised the routed wire length by 24% and the power estimate by 2%. The ECO's design-rule round repairs no
timing after it, which is how the recovery miss arose; the fix is run 13.
