Run 23: the RING_UNDEFINED change on a development build
=========================================================

Run 23 developed release 1.4's change stage (``flow/undefined_eco.py`` with the mapping ``flow/undefined_map.py``)
on a copy of run 22's build, whose final database is release 1.3's. Each attempt below restarted from that final
database, or from the edited database of the attempt before when only the route changed. Routing ran on 8
threads and each development sign-off on 8 jobs.

Mapping
-------

The first mapping took the opcode bits from release 1.3's inverted copies of ``ring_out[4]`` to ``ring_out[6]``
(``_31125_``, ``_31122_``, ``_31119_``) and built the reserved-opcode test from an exclusive-OR, all in cluster c45.
A function search over the final netlist (random simulation of every net in the ring node's cone against the
wanted functions) found the header (``_08744_``), the command header (``_30644_``), ``status_high_next``
(``_08748_``), the performed clear (``_34755_``) and the header qualified by each opcode group, so the second
mapping uses only header-qualified decode nets (specification, Release 1.4). Both mappings were checked against
the patch by the same simulation before they were routed, and by sign-off's equivalence check after.

The spare flip-flop had to sit on a ``clk_ring`` leaf shared by two neighbours in the chain. Of the seven spare
flip-flops on ``clk_ring``, only c45's share a leaf (``clknet_5_0__leaf_ring_clk``) with two consecutive chain
registers, ``ring_tone_bridge.payload[7]`` and ``payload[3]`` at positions 52 and 53.

Route
-----

1. Routing on the final database, with every other net's wire set aside and its shapes held as special wiring.
   The router first stopped on the stored guides of nets that it does not route (DRT-0218), so their guides are
   cleared. It then left two Metal2 spacing markers, ``_31119_`` against ``net4522`` and ``_31122_`` against
   ``net13690``, each at an old pin of the tapped net, and crashed with signal 11 in its update of the pin access
   points (``drt::io::Writer::updateDbAccessPoints``).
2. Keeping the tapped nets' old wires and routing only the new pins left 45 violations after a few iterations,
   and the run was stopped.
3. A probe rerouted 29 candidate nets with nothing changed. Four left markers at their old pins against held
   neighbours (``_31122_``, ``_30639_``, ``net4528``, ``net4526``), so a rerouted net can lose the way into an old pin
   that its neighbour was routed round in release 1.3.
4. The route moved to a scratch database read from the edited DEF, as the stage does now. It did not crash, and
   the first mapping left the same two markers.
5. The second mapping routed with no violation. Its development sign-off (``undef_dev1``) passed equivalence, the
   RTL check, the frozen check, timing and gate simulation, and failed routing, DRC and LVS: a short of ``_08748_``
   to ``_34718_`` and five Metal2 spacing errors. The router had taken the pins of the held (special) nets for
   free metal.
6. With every held net's pin shapes added to its special wiring, the short stayed (``undef_dev2``). The path
   iterator that builds the special wiring leaves out a wire's patches, and the router had laid ``_08748_`` on a
   Metal2 patch of ``_34718_``. The patches are now read from the raw wire and held as well.
7. With pins and patches held, the route had no violation and the development sign-off (``undef_dev3``) passed
   every check but ``record``, which needs a run with ``--record`` (run 24).

.. code-block:: text

   fail shorts: 1 shorts: _08748_ [_41298_/Y (877.20, 1082.97)] with _34718_ [_70284_/Y (876.96, 1086.75)]
   fail rule/M2.b: 5 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (861.60, 1082.55) in xpc, ...

Result of the last attempt
--------------------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 66 s
   PASS  frozen       18 of 18 items passed, 142 s
   PASS  routing      6 of 6 items passed, 239 s
   PASS  lvs          12 of 12 items passed, 395 s
   PASS  drc          3 of 3 items passed, 1207 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF FAIL xpc_undefined (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The frozen check held every cell, its place, the fill and the clock tree, and every routing and cut layer of every
net but the 33 listed ones. Setup and hold by mode and corner, skew, insertion, power and IR drop equal run 22's
to the picosecond, except ``clk_wave``'s insertion in func and capture (2.432 to 2.433 ns). The own checks on the
changed database passed: the scan flush with chain 3 at 145 cells and the spare register as its only new cell,
the four-state and OCC simulations of the patched design, the clock targets, the floorplan check with the 12 used
spares, the pin report, the worst paths and the grid currents.

The new paths, timed by hand on the development sign-off's parasitics with the functional constraints, have room
at both corners. Hold at the fast corner is +0.305 ns into ``spare_c45_dff_0``'s D and +0.242 ns into
``payload[3]``'s scan input (+0.217 ns in release 1.3). The hand-timed ``ring_out[6]`` D path from ``ring_in[6]``
reads negative in that script in both releases (-0.418 ns in release 1.3, -0.324 ns in release 1.4), because the
script leaves out sign-off's port budgets. Sign-off passes it in both.

The stricter antenna deck, run outside make on the GDS of the fifth attempt (7 minutes), found no gate over the
ratio. It is run again on run 24's GDS.
