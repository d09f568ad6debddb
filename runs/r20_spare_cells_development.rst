Run 20: spare cells on a development build
==========================================

Run 20 developed the spare stage (``flow/spares.tcl``) on release 1.2's flow, in a development build folder
on 8 threads. Synthesis, floorplan and global placement are release 1.2's, since the spares are inserted after
global placement and the scan stitch. Each attempt below restarted from the stage that changed.

First attempt (commit 902c053)
------------------------------

The stage placed 53 logic clusters and 40 channel groups (1,619 cells) as ordinary placed cells, to be fixed after
legalization. The floorplan check, run on the placed and clock-tree databases, failed on two faults of the stage:

- The spare flip-flops' clock pins had no net. The tie loop passed over every input whose type is not a signal,
  and a flip-flop's clock pin has the type CLOCK, so the line that joins it to the domain's root never ran. All
  146 spare flip-flops were unclocked, and the tree builder did not see them.
- Legalization spread 81 clusters and groups over three to seven rows, pushed nine groups into their capture bands,
  moved cluster c09 onto the hot spot at H3's band mouth and left c46 90.7 um from an OCC cell.

.. code-block:: text

   FAIL 146 spare flip-flops with their clock on no tree
   group gC0a at (97.4, 979.0) is not in the 4 rows under the capture band of C0

Global route had no overflow, and its repair ended at -0.158 ns of setup (two endpoints in tone lane 1's
accumulator, under H3's band mouth), against +0.039 ns in release 1.2. The run was stopped during detailed routing.

Second attempt (commit e48798a)
-------------------------------

The clock pins are joined to their domain's root net when the flip-flops are created, and every spare is fixed
at creation, so that legalization moves the logic round it. The floorplan check then passed on the placed
database (farthest cell 141.9 um from a spare, farthest register 201.3 um from a spare flip-flop of its clock).
Global route had no overflow with release 1.2's adjustments (3,911,616 um of wire, against 3,876,724 um in run
19), and its repair ended at +0.013 ns of setup. The clock tree and the rest of the flow ran to the final
database, and ``make signoff`` failed on two checks:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 61 s
           fail pins: 2946 supply pins are on no net of their kind (global_connect ties cells that were added late)
   ERROR ir           0 of 1 items passed, 250 s
   SIGNOFF FAIL xpc (not signed off): 27 passed; failed: grid, ir

``global_connect`` passes over a ``dont_touch`` cell, so the 1,473 spares other than the flip-flops had no supply
nets. LVS and DRC passed, since the rails join the cells physically. Commit 0862432 joins the supply pins when the
spares are created. Every other check passed, with power at the workload 68.41 mW, setup +0.096 ns and hold
+0.035 ns (shift, fast).

On the same final database the floorplan check failed once more:

.. code-block:: text

   FAIL cluster c52 at (1105.4, 1035.7) lies 76.6 um from an OCC cell

The cell was ``u_clocks.u_occ_tone.u_gate.u_cell_9``, the tie of the tone OCC gate's test enable. It stood in the
top row at global placement and the root buffers of the clock tree pushed it 48 um down the core. Cluster c52 was
added to cover exactly that corner, where no free place comes nearer than 148 um to the farthest cell. Commit
e669074 fixes every OCC cell from the clock tree on. With that change the tree, its repair and the clock
targets on placement parasitics were unchanged (insertion 2.49 and 2.79 ns, skew 0.41 and 0.46 ns at slow), and
the floorplan check passed after the tree. The scan simulation and every bad input of the landing test passed on
this build.

A clearance of 110 um from the OCCs at insertion was tried on the way. With it no free place came within 180 um
of a cell beside the OCCs, so the clearance stays at 100 um and the OCC cells are fixed instead.
