Run 26: release 2.0 on a development build
==========================================

Run 26 took the changes of release 2.0 through the whole flow on a development build at 8 threads, restarting
from the stage that each fix changed. It started at commit f169f39 with the multiply fix and ended at commit
369d07c. The attempts below were each stopped or failed at the step named, and the last one ran ``make signoff``
to the end.

Attempts
--------

1. f169f39, the multiply's register bank moved and the clock sizing judged per candidate with its wire. The
   spare stage stopped: a cell that global placement had left more than 50 um in over a macro found no grid node,
   and its distance was empty. The search for the nearest node off the macros now reaches 300 um.
2. 88f6c21. Legalization stopped (DPL-0033), because spare cluster c52 had been fixed on the ring reset
   synchronizer, whose stages are held FIRM through detailed placement.
3. be48721, synchronizer stages made obstacles for the spare clusters. The spare stage then found no place for a
   cluster near the synchronizers in the north and ended its search early, which left registers up to 888 um from
   a spare flip-flop of their clock (the same happened in a landing test at 4 threads). The rule was withdrawn.
4. The clock sizing with one parasitic estimate per candidate took about 0.3 s a candidate, so the tree step would
   have run for over 20 minutes, and the run was stopped. Judged level by level after a fresh estimate instead,
   1,383 of the 1,487 sized buffers took a larger size and a leaf ended at 0.465 ns, so that version was stopped
   too. The sizing is now release 1.3's, followed by passes that give each leaf over its bound the next size.
5. 95b24dd, a synchronizer pair that abuts under a fixed spare is moved instead of kept. The tree step stopped
   (ODB-0359) on moving the OCC's capture synchronizer, which is fixed from the tree on. The overlap test now leaves
   out the stages themselves and keeps a fixed pair in place.
6. 369d07c ran to the end.
