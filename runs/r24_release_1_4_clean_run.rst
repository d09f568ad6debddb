Run 24: make signoff from a clean checkout, releases 1.3 and 1.4
================================================================

Run 24 is one ``make signoff`` at commit b5505e7, in a fresh clone beside the project's lock folder with ``build/``
linked to an empty folder, on 8 threads. It rebuilt release 1.3 from synthesis to GDS and signed it off, ran
release 1.4's metal-only change on that final database (3 minutes) and signed off the changed database, with every
own check on both. The whole run took 83 minutes.

.. code-block:: text

   SIGNOFF PASS xpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   45427 nets held, 33 nets routed
   routing violations: 0
   wiring of 33 changed nets spliced in
   PASS  equiv        6 of 6 items passed
   PASS  frozen       18 of 18 items passed
   PASS  goals        12 of 12 items passed
   SIGNOFF PASS xpc_undefined: 30 passed; not applicable: rebuilt, levels, faults, record
   SCAN chain 3: length 145, flush after 145 shifts, 0 mismatches
   chain 3: 144 cells of build/final/6_final.v, new 1 (spare_c45_dff_0)

Every own check passed on both final databases: the scan flush (against release 1.3's chains for the change), the
four-state simulation, the OCC simulation on the RTL and on the final netlist, the clock targets, the floorplan
targets with the spare rules (12 used spares, read from the change's own list), the pin report, the worst-path
excerpt and the grid currents. Release 1.3's final database is byte for byte run 22's (sha256 380b2400...), and the
change's routed wiring is byte for byte that of run 23's last attempt.

On the same build:

- ``signoff run signoff/xpc_undefined.toml --release --out build/signoff/release_undefined`` ended SIGNOFF PASS (31
  checks passed, the record among them).
- ``make undefined-handoff`` wrote release 1.4's views, their own check passed, and each of its three bad inputs
  (a moved pin, the slow model as the fast one, a netlist without diodes) failed it.
- ``make undefined-bad-inputs bad-layer-xor`` passed: the change's first step stopped on a tap over the fanout limit
  (``ring_out[5]``), on a tap from the wrong driver and on a list of used spares that leaves one out, the splice
  stopped on wiring with a net missing, and the layer comparison stopped on a GDS with a moved cell.
- ``make undefined-table`` and ``bad-undefined-table`` passed, and ``make undefined-picture`` wrote the pictures
  below.

Spares used and changed nets
----------------------------

The mapping is the specification's (Release 1.4, Gates). Each spare's pins as joined by the change's first step:

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - cluster
     - cell
     - pins joined
   * - c50
     - ``spare_c50_nand2_0``
     - A ``_08744_``, B ``_30643_``, Y ``u_ring.undefined_header_b6_n``
   * - c50
     - ``spare_c50_nand2_1``
     - A ``_08750_``, B ``_34293_``, Y ``u_ring.undefined_opcode123``
   * - c50
     - ``spare_c50_nor2_0``
     - A ``_30643_``, B ``_30644_``, Y ``u_ring.undefined_opcode567``
   * - c50
     - ``spare_c50_nand3_0``
     - A ``_30644_``, B ``net4525``, C ``_30635_``, Y ``u_ring.undefined_command_n``
   * - c50
     - ``spare_c50_inv_0``
     - A ``u_ring.undefined_command_n``, Y ``u_ring.undefined_command``
   * - c50
     - ``spare_c50_nor2_1``
     - A ``u_ring.undefined_opcode567``, B ``u_ring.undefined_command``, Y ``u_ring.undefined_rest_n``
   * - c50
     - ``spare_c50_o21ai_0``
     - A1 ``u_ring.undefined_header_b6_n``, A2 ``u_ring.undefined_opcode123``, B1 ``u_ring.undefined_rest_n``,
       Y ``u_ring.undefined_header``
   * - c45
     - ``spare_c45_nor2_0``
     - A ``u_ring.undefined_sticky``, B ``u_ring.undefined_header``, Y ``u_ring.undefined_hold_n``
   * - c45
     - ``spare_c45_nor2_1``
     - A ``_34755_``, B ``u_ring.undefined_hold_n``, Y ``u_ring.undefined_next``
   * - c45
     - ``spare_c45_dff_0``
     - D ``u_ring.undefined_next``, RESET_B ``ring_rst_n``, SCE ``net16896``, SCD ``ring_tone_bridge.payload[7]``,
       Q ``u_ring.undefined_sticky`` (CLK stays on ``clknet_5_0__leaf_ring_clk``)
   * - c50
     - ``spare_c50_a21oi_0``
     - A1 ``_08748_``, A2 ``u_ring.undefined_sticky``, B1 ``_00692_``, Y ``u_ring.ring_out6_next_n``
   * - c50
     - ``spare_c50_inv_1``
     - A ``u_ring.ring_out6_next_n``, Y ``u_ring.ring_out6_next``

Two existing pins move: ``u_ring.ring_out[6]``'s D from ``_00692_`` to ``u_ring.ring_out6_next``, and
``ring_tone_bridge.payload[3]``'s scan input from ``ring_tone_bridge.payload[7]`` to ``u_ring.undefined_sticky``.

The 33 changed nets, each routed again and every other net held:

- tapped: ``_00692_``, ``_08744_``, ``_08748_``, ``_08750_``, ``_30635_``, ``_30643_``, ``_30644_``, ``_34293_``,
  ``_34755_``, ``net16896``, ``net4525``, ``ring_rst_n``, ``ring_tone_bridge.payload[7]``;
- tie nets left by the used spares: ``spare_c45_high_0``, ``spare_c45_low_0``, ``spare_c45_low_1``,
  ``spare_c50_high_0``, ``spare_c50_low_0``, ``spare_c50_low_1``, ``spare_c50_low_2``, ``spare_c50_low_3``;
- new: ``u_ring.undefined_header_b6_n``, ``u_ring.undefined_opcode123``, ``u_ring.undefined_opcode567``,
  ``u_ring.undefined_command_n``, ``u_ring.undefined_command``, ``u_ring.undefined_rest_n``,
  ``u_ring.undefined_header``, ``u_ring.undefined_hold_n``, ``u_ring.undefined_next``, ``u_ring.undefined_sticky``,
  ``u_ring.ring_out6_next_n``, ``u_ring.ring_out6_next``.

The frozen check passed on every routing and cut layer with these 33 nets excepted, and found no cell added,
removed, resized or moved. Its notes count the excepted changes that it found on each layer: Metal1 30, Metal2 33,
Metal3 30, Metal4 7, Metal5 2, Via1 30, Via2 29, Via3 7 and Via4 2, and none on TopMetal1 or TopVia1.

Masks
-----

A layer XOR of release 1.3's and release 1.4's GDS (``make undefined-layer-xor``) finds nine layers that differ,
the masks that a metal-only order of this change needs: Metal1 to Metal5 and Via1 to Via4. TopVia1, TopMetal1 and
every base layer are unchanged, and the cells below the top and their placements are equal in both files. Metal1
differs only by the landing pads of the new Via1 cuts.

.. include:: r24_layer_xor.rst

Against release 1.3
-------------------

Both columns come from run 24: release 1.3's sign-off and release 1.4's, the clock targets on each one's
parasitics, and the change's edit report. Power is sign-off's at the workload and rests on zero-delay activity at
the typical corner, so it is an estimate, and the workload sends no undefined header.

.. include:: r24_before_after.rst

Every slack, skew and power figure is release 1.3's to the picosecond or the microwatt, except ``clk_wave``'s
insertion in func and capture (2.432 to 2.433 ns). The new paths have room: hold at the fast corner is +0.305 ns
into ``spare_c45_dff_0``'s D and +0.242 ns into ``payload[3]``'s scan input, timed by hand on run 23's parasitics,
so no spare delay gate was needed. No antenna repair was needed either: sign-off's antenna check and the kit's deck
in its DRC passed with no diode used.

.. image:: xpc_undefined.png

The picture shows the final layout around the ring node, with the used spares in yellow (cluster c50 at the top
left, c45 below it) and the changed nets in pink. The longest changed nets are the tapped ``ring_rst_n`` and
``net4525`` (``ring_out[3]``, whose register stands about 330 um south of the ring node's decode).

Function
--------

The change's function checks ran on the patched copy (``eco/undefined/``): the bench (twelve runs, 18 items), line
and branch coverage of 100% and 100%, and mutants 28 of 30 and 18 of 20. Survivors 5, 17 and 107 are release 1.3's
and are argued in the run 21 record. Mutant 105 (``xpc_sram_1p256x64.sv`` line 13, ``write`` stuck at 1 in the read
enable) is set aside by sign-off's rule in release 1.3's configuration, as a mutant that changes only a RAM's idle
pins or unused reads. In the change's configuration the analysis behind that rule did not finish within its limit
in any run (three function runs, three development sign-offs and run 24), so it counts as a survivor. The SRAM wrapper and everything that it feeds are release 1.3's
unchanged RTL, and no test was written for it, because the rule found no port that it changes.

Every bench case that expects ``RING_UNDEFINED`` set failed on release 1.3's RTL when the patched bench was built
against it by hand (outside make, with sign-off's Verilator command): the reserved opcodes and undefined commands
of ``ring``, the headers before and after each reset in ``reset_wave``, ``reset_tone``, ``reset_ring`` and
``reset_all``, the cut write ending on 0xFC, and the undefined header and refused clears with an engine domain in
reset. Every case that expects the bit clear passed there.

The stricter antenna deck
-------------------------

The stricter reading of the kit's antenna deck (integration notes, Open items) was run outside make on release
1.4's GDS of this run (KLayout, 7 minutes, 31 rule categories). It found no gate over the ratio of 200, and none on
release 1.3's GDS of run 22 either, where release 1.0's GDS had 14 (run 14 record).

Not checked here
----------------

- Metal density, which sign-off leaves to the chip.
- The change's route step stops on any routing violation, but that stop was not seen on a bad input, since no
  small input makes the router leave one.
- The hand timing of the new paths used the functional constraints alone, without sign-off's port budgets.
