Run 11: clock sub-trees by SRAM channel and SRAM pin cells in the capture bands
===============================================================================

Run 11 is the flow from synthesis to detailed routing at commit 5161c62, judged at global route four times
before the route was started. Run 10 had left two classes of miss. A capture register below H3 was clocked from a
branch buffer in the channel above H3, so its clock net ran round the macro (284.6 ps of clock slew at typ
against 150). And SRAM pin nets were long enough that the ECO's re-route took one input over its slew limit and
one output over its capacitance limit. The pin report on run 10's final database showed the scale of both.

.. code-block:: text

   longest SRAM pin nets (um)
     1502.7 u_wave.u_coef.g_page\[1\].g_half\[1\].u_sram.u_macro/A_BM[48]
   SRAM pins whose driver or capture cell is outside the capture band: 562
   longest clock nets (um, pins)
     1775.7 clknet_6_62__leaf_ring_wave_bridge.far_clk_regs 5
   clock pins reached round a macro: 61

The first try put a buffer at each channel's mouth for every clock net with sinks in that channel, so that the
tree builder would build a sub-tree there. The tree builder skipped every such net instead
(``CTS-0105 Net "ring_wave_bridge.far_clk" already has clock buffer clkbuf_region_7``), because a buffer of the
tree's own cell with the timing source type counts as an existing tree. The mouth buffers now keep the netlist
source type, and the builder then reported a sub-tree under each (``CTS-0010 Clock net "clknet_region_7" has 63
sinks``) and balanced them with the rest of each domain.

Two things still took clock wires round macros. The builder moves a topology point that falls on a macro to the
macro's nearest edge, which put one leaf of the sub-tree under T1 in the channel above T1. And the first SRAM
capture bands, 24 um deep, did not end on a row edge, so the legalizer put cells in a row that was half outside.
After the tree, sub-tree buffers outside their region now move into it and other trees' buffers in a region move
out to its mouth. The band is now eight rows (30.24 um).

The band also held lane logic that the global placer put there, and the legalizer and the detailed placer's
wire-length pass pushed the SRAM pin cells at the macros' ends out of the band. Soft blockages now cover the whole
of each channel and the band under each column's lowest macro during global placement, so the bands hold only the
cells that the band script moves there. Global routing then carried 15% more wire, because lane logic that used
the channels now stands in the centre column, and still had no overflow.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - run 10, routed
     - 11, first bands
     - 11, eight rows
     - 11, channels blocked
   * - longest SRAM pin net (um)
     - 1,503
     - 60
     - 60
     - 54 (55 routed)
   * - SRAM pin cells outside their band
     - 562
     - 26
     - 15
     - 11 (1 routed)
   * - clock pins reached round a macro
     - 61
     - 0
     - 28
     - 0
   * - global-route wire length (um)
     - not read
     - 3,266,582
     - 3,280,982
     - 3,774,542
   * - global-route overflow
     - 0
     - 0
     - 0
     - 0

The clock targets on placement parasitics of the last tree: insertion 2.32 ns (clk_wave) and 2.79 ns (clk_tone)
at the slow corner, skew 0.30 and 0.48 ns, every mode within 3.0 and 0.6 ns. Detailed routing ended with no
violation in 10 minutes 53 seconds on 8 threads.

The one SRAM pin cell still outside its band after routing is the tie cell of H0's ``A_BM[30]``, 2.3 um past the
macro's east end, where legalization after the tree moved it. The band script runs again in the timing ECO, which
moves it back. The tone tree's skew on placement parasitics (0.48 ns) is nearer its 0.6 ns target than before.
