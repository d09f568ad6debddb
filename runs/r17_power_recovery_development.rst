Run 17: power recovery on development builds
============================================

Run 17 is the development of release 1.2 on development builds, from commit e16f47e (release 1.1's function in the
sources) to 8849594. It holds one flow run to global route, trials of the clock-tree step on placed databases and a
trial of global routing. No step of it was signed off; run 18 is the sign-off run.

Clock buffers sized to their loads
----------------------------------

The clock-tree step was first tried on release 1.1's placed and tree-built database from the sources, with the
OCC balance chains and the dummy loads removed and the buffers sized after the SRAM clock pins had joined. Clock power
is OpenROAD's own ``report_power`` at typ with default activity on placement parasitics, which is not sign-off's
figure (19.3 mW here against sign-off's 35.75 mW for release 1.1), so it only compares trees. Insertion and skew are
the clock-target script's at slow.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - sizing rule
     - clock power
     - insertion wave / tone
     - skew wave / tone
   * - none (release 1.1's tree)
     - 19.3 mW
     - 2.45 / 2.64 ns
     - 0.43 / 0.34 ns
   * - slew at most 0.150 ns at slow
     - 6.0 mW
     - 3.46 / 3.77 ns
     - 0.72 / 0.90 ns
   * - slew as above, delay within 30 ps (leaves) and 10 ps (branches) of ``sg13g2_buf_16``
     - 8.3 mW
     - 2.49 / 2.78 ns
     - 0.44 / 0.37 ns

The first trials of the bounded rule showed no effect, because resizing a cell drops the parasitics of the net that
drives it, so each branch was sized against its pins alone (a ``sg13g2_buf_2`` left with 0.5 ns of slew on 140 fF
of wire). The step now estimates parasitics again before each level. The flow takes the last rule.

Register bank clock gates
-------------------------

The RTL gained 50 ``xpc_clock_gate`` cells in front of 2,259 registers (commits 90169b8 and 3f3eee7), with the bench,
coverage, mutants, the OCC and four-state simulations passing. Four tree structures were built on the placed
database of the gated RTL, and none met the clock targets at slow on placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - tree
     - insertion wave / tone
     - skew wave / tone
     - delay buffers
   * - gates built by the tree builder
     - 3.06 / 4.60 ns
     - 1.25 / 1.63 ns
     - 238
   * - gates held off the tree builder, then driving leaf groups of their own two levels above their
       neighbours' leaves
     - 3.60 / 4.76 ns
     - 1.46 / 1.43 ns
     - 107
   * - as above, with a ``sg13g2_buf_16`` after each gate, three levels above the leaves
     - 3.21 / 4.33 ns
     - 1.04 / 1.05 ns
     - 107
   * - as above, with the gate and its buffer at the branch point that they join
     - 3.10 / 4.66 ns
     - 0.97 / 1.32 ns
     - 107

The gated registers were the latest sinks in each. ``sg13g2_slgcp_1`` drove a bank's eight leaves with 0.86 to 0.96
ns of slew. Behind a ``sg13g2_buf_16`` the gate still took 0.74 ns, most of it on the wire from the branch that it
joined. A first version that removed every latency-balancing chain as well reached 4.2 ns and 2.3 ns of skew. The
gates were then taken out of the RTL again (commit 3c79130), and the SRAM port enables (commit dc06d30) stayed.

.. code-block:: text

   [INFO FLW-1033] 50 bank clock gates set above their leaves; leaf level against the nearest leaf: 0 41 1 9
   func     slow    wave    clk_wave  2436  12  0.615  3.101  0.973  1.29  miss insertion skew
   func     slow    tone    clk_tone  2078   2  0.621  4.658  1.324  2.38  miss insertion skew

Global route
------------

The flow run on release 1.1's RTL from the sources, with the sized tree, stopped at global route (GRT-0116) with
an overflow of 60 (Metal5 38, Metal3 13, Metal4 9), all in the 60 um at the west mouth of the band under the lowest
east macro, where the south pins of ``tone_out_data`` and ``elec_in_data`` meet the band's nets. The overflow stopped
falling after 15 of the 30 extra iterations. Run 16 had routed the same region from release 1.0's RTL after 16. On
the same tree database, Metal3 at 0.4 and Metal4 to Metal5 at 0.1, in place of 0.5 and 0.15, routed with no
overflow after 15 extra iterations.

.. code-block:: text

   Metal3          327165        169460           51.80%             0 /  0 /  0
   Metal5          498671        121267           24.32%             0 /  0 /  0
   Total          1385783        425989           30.74%             0 /  0 /  0

Not run in run 17: detailed routing, the timing ECO and sign-off on any release 1.2 database. Power at the
workload was not measured on any of these trees.
