Run 19: make signoff from a clean checkout, release 1.2
=======================================================

Run 19 is one ``make signoff`` at commit 8f5e758, in a fresh clone beside the project's lock folder with ``build/``
linked to an empty folder, on 8 threads. Commit 8f5e758 differs from release 1.2's commit e97d5f2 only in documents.
It took 71 minutes from synthesis to the end of the own checks.

.. code-block:: text

   [INFO FLW-0996] round 1: 0 slew, 0 capacitance and 0 fanout violations at the limits
   [INFO FLW-0997] round 1: worst setup slack 0.140 ns, hold 0.020 ns
   PASS  drc          3 of 3 items passed, 1227 s
   SIGNOFF PASS xpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN PASS: 0011 flush through every traced chain in 1408 shifts
   clock targets PASS: 0 misses, 0 errors
   PIN REPORT PASS
   grid current PASS: 0 over, 0 errors

The lock check passed. Every own check passed on the final database: the scan flush, the four-state simulation,
the OCC simulation on the RTL and on the final netlist, the clock targets, the floorplan targets, the pin report,
the worst-path excerpt and the grid currents. The final database is byte for byte run 18's (``6_final.odb``), and
sign-off's figures equal run 18's: power at the workload 66.94 mW, setup +0.148 ns, hold +0.026 ns. The ``--release``
run and the hand-off check of run 18 therefore hold for this database, and they were not repeated on this build.
