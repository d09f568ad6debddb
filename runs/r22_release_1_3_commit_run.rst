Run 22: make signoff from a clean checkout of release 1.3's commit
==================================================================

Run 22 is one ``make signoff`` at commit eb2bfc2, release 1.3's commit, in a fresh clone beside the project's
lock folder with ``build/`` linked to an empty folder, on 8 threads (58 minutes). Commit eb2bfc2 differs from run
21's commit e669074 in documents, the generators of the spare list, the clock tables and the spare picture with
their make targets, and one bad input of the landing test, none of which ``make signoff`` runs.

.. code-block:: text

   SIGNOFF PASS xpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN PASS: 0011 flush through every traced chain in 1408 shifts
   clock targets PASS: 0 misses, 0 errors
   floorplan check passed
   PIN REPORT PASS
   grid current PASS: 0 over, 0 errors

The lock check passed and every own check passed. The final database is byte for byte run 21's (``6_final.odb``),
the GDS differs only in the date of its header, and every sign-off figure but the RTL simulation time equals run
21's, so ``runs/signoff.csv`` is unchanged. The ``--release`` run and the hand-off check of run 21 therefore hold for
this database, and they were not repeated on this build.
