Run 26: release 2.0 on a development build
==========================================

Run 26 took the changes of release 2.0 through the flow on a development build at 8 threads, restarting from the
stage that each fix changed. It started at commit f169f39 with the multiply fix and reached the timing ECO at
commit 369d07c. It was not signed off, because the ECO showed a class that run 27 had to fix first.

Attempts
--------

1. f169f39, with the multiply fix and the clock sizing judged per candidate with its wire. The spare stage
   stopped: a cell that global placement had left more than 50 um in over a macro found no grid node, so its
   distance was empty. The search for the nearest node off the macros now reaches 300 um (88f6c21).
2. 88f6c21. Legalization stopped (DPL-0033), because spare cluster c52 had been fixed on the ring reset
   synchronizer, whose stages are held FIRM through detailed placement.
3. be48721, with synchronizer stages as obstacles for the spare clusters. The tree step judged each candidate
   size after a fresh estimate of its two nets, about 0.3 s a candidate, so it would have run for over 20 minutes,
   and the run was stopped.
4. d92bd4d, with the first-product flag copied and the sizing judged level by level. The sizing gave 1,383 of the
   1,487 buffers a larger size and left a leaf at 0.465 ns, so the run was stopped. The spare stage of this
   attempt, and a landing test at the same commit, had also found no place for a cluster near the synchronizers
   in the north, ended its search early and left registers up to 888 um from a spare flip-flop of their clock.
5. 95b24dd, with the obstacle rule withdrawn, a pair that abuts under a fixed spare moved instead, and the sizing
   back to release 1.3's followed by a pass over the leaves. The tree step stopped (ODB-0359) on moving the OCC's
   capture synchronizer, which is fixed from the tree on.
6. 369d07c, with the overlap test leaving out the stages themselves and a fixed pair kept in place, ran to the
   timing ECO.

Attempt 6
---------

The spare stage placed 53 clusters, with every cell within 134 um of a spare cluster or group and every register
within 204 um of a spare flip-flop of its clock. No leaf took a larger size once judged with its wire, and the
worst clock-pin slew below a sized leaf stayed at 0.172 ns, at a ``sg13g2_buf_16`` that cannot be upsized.
Global route ended without overflow (26.95% of the resources). The multiply's second stage no longer has an
endpoint within 0.1 ns of failing.

.. include:: ../doc/generated/run26_classes.rst

The SRAM read class now failed. After the route the ECO repaired every other class, and three SRAM read endpoints
stayed short through its three rounds:

.. code-block:: text

   [INFO FLW-0997] routed: worst setup slack -0.021 ns, hold 0.053 ns
   [INFO FLW-0997] round 1: worst setup slack -0.029 ns, hold 0.021 ns
   [INFO FLW-0997] round 3: worst setup slack -0.029 ns, hold 0.053 ns
   [WARNING FLW-0998] setup or hold still missed after 3 rounds

The worst runs from C3's ``A_DOUT[48]`` through ``place16629``, a buffer that the timing-driven placement added,
into ``u_wave.u_coef.capture[240]``. The buffer stood in C3's band at x = 2,089 um, and the capture register at
x = 806 um, 1,283 um away beside C2. The capture band step moves each read data pin's load into the band, and it
took the buffer for the pin cell, so the register behind it was free to drift. Run on this database, the fixed
step removes 26 such buffers. The clock of C3 also arrives 0.35 ns after that of its capture registers, one buffer
level of which is the split of the region net over the fanout limit (``clkbuf_split_11``).

The ECO's hold test at half its margin sent round 2 after round 1 had left hold at +0.021 ns, and round 3 ended
at +0.053 ns.

Not run or not checked
----------------------

- Run 26 was stopped after the ECO and not signed off. Run 27 carries its fixes and the capture band fix.
