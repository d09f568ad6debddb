Run 29: make signoff from a clean checkout, release 2.0
=======================================================

Run 29 is release 2.0's clean run: one ``make signoff`` from a clean clone of commit 5ac7c12 with ``build/`` linked
to an empty folder, on 8 threads, in 65 minutes. It built the block through the whole flow at the 150 MHz grade
and signed off the one final database at both grades. A first start at commit 612e028 was stopped at placement,
because the spare clusters' new 110 um keep-out round the OCC cells left the OCC corner 161 um from a spare; the
keep-out is 103 um.

Result
------

.. code-block:: text

   SIGNOFF PASS xpc_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS xpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed at the 150 MHz grade: the scan flush (8 chains, 1,412 shifts), the four-state
simulation, the OCC simulation on the RTL and on the final netlist, the clock targets on sign-off's parasitics, the
floorplan targets (every cell within 136.0 um of a spare cluster or group, every register within 205.5 um of an
unused spare flip-flop of its clock), the pin report, the worst paths and the grid currents. The OCC simulation,
the clock targets and the worst paths passed at the 137.5 MHz grade as well.

Flow
----

At placement the capture band step removed 26 buffers between SRAM read data pins and their capture registers.
The spare stage placed 55 clusters, with every cell within 142 um and every register within
204 um of a spare at global placement. Global route ended without overflow (27.40% of the resources).
Lane 4's accumulator failed five endpoints there (-0.248 ns), and no other class failed.

.. include:: ../doc/generated/run29_classes.rst

After the detailed route the timing ECO found setup at +0.257 ns and hold at +0.052 ns on the extracted wiring,
and six drivers over their capacitance limit, which its first round gave the next drive strength:

.. code-block:: text

   [INFO FLW-0996] routed: 0 slew, 6 capacitance and 0 fanout violations at the limits
   [INFO FLW-0997] routed: worst setup slack 0.257 ns, hold 0.052 ns
   [INFO FLW-0996] round 1: 0 slew, 0 capacitance and 0 fanout violations at the limits
   [INFO FLW-0997] round 1: worst setup slack 0.255 ns, hold 0.050 ns

Against release 1.4
-------------------

.. include:: ../doc/generated/release_2_0_table.rst

The worst ``clk_wave`` setup path at 150 MHz is lane 4's accumulate, ``u_wave.g_lane[4].u_lane.acc[1]`` to
``acc[13]`` (+0.284 ns, func and capture at slow). The worst of every mode at 150 MHz:

.. code-block:: text

   func     slow  setup +0.255  u_tone.u_seq.first_pipe[5] -> u_tone.g_lane[1].u_lane.acc[39]
   capture  slow  setup +0.255  u_tone.u_seq.first_pipe[5] -> u_tone.g_lane[1].u_lane.acc[39]
   shift    slow  setup +0.992  rst_tone_n -> u_tone.u_coef.crosstalk_word[9]
   func     fast  hold  +0.050  u_tone.g_lane[0].u_lane.partial_middle[21] -> u_tone.u_in.buffer[75] (scan input)
   shift    fast  hold  +0.050  the same
   capture  fast  hold  +0.050  the same

.. list-table:: Clock insertion and skew at slow, func (clock targets on sign-off's parasitics)
   :header-rows: 1

   * - domain
     - insertion, release 1.4 (run 24)
     - insertion, run 29
     - skew, release 1.4 (run 24)
     - skew, run 29
   * - ``clk_wave``
     - 2.43 ns
     - 2.45 ns
     - 0.416 ns
     - 0.545 ns
   * - ``clk_tone``
     - 2.74 ns
     - 2.73 ns
     - 0.456 ns
     - 0.498 ns

.. include:: ../doc/generated/power_domains_150.rst

.. include:: ../doc/generated/power_domains_137.rst

.. image:: r29_lanes.png

The picture shows the final layout with the eight electrode lanes in their own colours. The README's picture is
``xpc_routed.png``.

Known weaknesses, before and after
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - weakness
     - before
     - run 29
   * - thinnest hold path, fast corner
     - +0.015 ns, ``u_wave.u_in.write_data[23]`` into H2's write port (release 1.3, run 21)
     - +0.050 ns on a tone scan path; the electrode domain's worst is +0.054 ns
   * - tone domain's worst setup path
     - sequencer's operand index to tone lane 1 through nine buffers, 4.36 ns of data path (run 21); +0.073 ns
       in run 25
     - +0.255 ns, ``u_tone.u_seq.first_pipe[5]`` to tone lane 1's accumulator
   * - ``clk_wave`` skew at slow
     - 0.416 ns, ends not traced (release 1.3)
     - 0.545 ns, ends traced (specification, Release 2.0, Clock trees at release 2.0)
   * - worst clock-pin slew below a sized buffer, against 0.150 ns
     - 0.171 ns (release 1.3), 0.279 ns (run 25)
     - 0.276 ns; no leaf needed a larger size once judged with its wire

The hold and tone figures moved as intended. The skew grew, because the power sizing's per-level delay bounds add
up along the electrode register tree, and the slew bound is still missed, because the misses stand at buffers
already at the largest size. Neither was fixed in this release.

Not run or not checked
----------------------

- ``signoff run --release`` of both configurations and ``make handoff`` with its checks ran on this build after
  the run; their results are under Release runs below.
- The stricter antenna deck ran once outside make (integration notes, Open items).
- Mutant 105 survives in the control draw as in release 1.4, and 5, 17 and 107 as before. No new test was written.
- Lane 4's stretch and the clock skew's growth are listed in the integration notes' open items.

Release runs
------------

On the same build, after the run:

.. code-block:: text

   signoff run signoff/xpc_150.toml --release   SIGNOFF PASS xpc_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/xpc.toml --release       SIGNOFF PASS xpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make handoff handoff-check handoff-bad-inputs   HANDOFF PASS, and each bad input fails the check
   make abstract-compare bad-abstract-compare      ABSTRACT PASS; the abstract with clk_ring moved fails
   make bad-worst-paths bad-power bad-release-table bad-power-domains bad-clock-tables   each fails on its bad input

The hand-off views hold the SDC of every mode at both grades (``xpc_MODE.sdc`` and ``xpc_137_MODE.sdc``), and the
check read each grade's SDC back on the netlist. The abstract comparison found the outline and every one of the
310 pins, with its direction, layer, shape and place, equal to release 1.4's table, and the pin order along each
edge unchanged. A first attempt at the hand-off ran beside ``make layout-picture`` in the same build, and the two
makes raced on a stage stamp (``rm: cannot remove .../grt.sha.new``), so the GDS view was not written. Run alone,
the hand-off passed as above, and the picture was written directly from the final database with
``scripts/layout_picture.tcl``.
