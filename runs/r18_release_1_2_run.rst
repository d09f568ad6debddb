Run 18: release 1.2
===================

Run 18 is ``make signoff`` from a fresh clone of commit 8849594, with ``build/`` linked to an empty folder, on 8
threads. Synthesis, placement, the clock tree (with the sized buffers, the OCC chains and dummy loads removed),
global and detailed routing ran through. The timing ECO stopped after three rounds on one register output over its
capacitance limit on the routed wiring (``u_tone.u_coef.crosstalk_word[15]``, 0.31 pF against 0.30 pF at slow),
which ``repair_design`` had judged on placement estimates. The ECO gained a step that gives such a driver its
cell's next drive strength (commit f67e67c), and ``make signoff`` went on in the same clone and build folder. Every
stage before the ECO kept its database, because the content of its inputs had not changed. The ECO then upsized
five registers and ended clean in its first round.

.. code-block:: text

   [INFO FLW-1013] 58 balance buffers ahead of the OCC control registers removed
   [INFO FLW-1020] 504 dummy clock loads removed
   [INFO FLW-1018] clock buffers sized to their loads: sg13g2_buf_16>sg13g2_buf_2 282 sg13g2_buf_16>sg13g2_buf_4 571 sg13g2_buf_16>sg13g2_buf_8 171 sg13g2_buf_16>sg13g2_buf_16 108
   [INFO FLW-0989] sg13g2_sdfrbpq_1 of u_tone.u_coef.crosstalk_word\[15\]$_DFF_PN0_ over its capacitance limit, now sg13g2_sdfrbpq_2
   [INFO FLW-0996] round 1: 0 slew, 0 capacitance and 0 fanout violations at the limits
   [INFO FLW-0997] round 1: worst setup slack 0.140 ns, hold 0.020 ns

Sign-off in that ``make signoff`` passed 28 checks and failed ``crossings``: the clip toggles into their status
synchronizers had no entry, because release 1.1 held it in the ECO's configuration, which left main with the ECO.
With the entry (commit e97d5f2), ``signoff run signoff/xpc.toml --record`` ran again on the same build and ended
SIGNOFF PASS (29 checks passed), and ``--release`` beside it ended SIGNOFF PASS (30 checks passed, the record among them). ``make handoff
handoff-check handoff-bad-inputs`` passed on release 1.2's views, and each bad input failed the check. Every own check passed on
the final database in that ``make signoff``: the 0011 flush through all eight chains, the four-state simulation, the
OCC simulation on the RTL and the final netlist, the clock targets, the floorplan targets, the pin report with
every synchronizer's stages side by side, and the grid currents.

.. list-table:: Release 1.1 (run 16) and release 1.2 (run 18), sign-off figures
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 16
     - run 18
   * - power at the workload, func, typ (estimate)
     - 86.44 mW
     - 66.95 mW
   * - worst setup slack, every mode and corner
     - +0.077 ns
     - +0.148 ns
   * - worst hold slack, every mode and corner
     - +0.002 ns (shift, fast)
     - +0.026 ns
   * - routed wire length
     - 3.02 m
     - 3.10 m

.. list-table:: Clock targets at slow on sign-off's parasitics (``make signoff``'s own check)
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - run 16
     - run 18
   * - insertion, ``clk_wave`` / ``clk_tone``
     - 2.21 / 2.54 ns
     - 2.39 / 2.76 ns
   * - skew, ``clk_wave`` / ``clk_tone``
     - 0.24 / 0.35 ns
     - 0.37 / 0.49 ns

.. list-table:: Clock cells (flow log)
   :header-rows: 1
   :widths: 40 30 30

   * - cells
     - release 1.1
     - release 1.2
   * - tree buffers, ``sg13g2_buf_16`` / ``_8`` / ``_4`` / ``_2``
     - all ``sg13g2_buf_16``
     - 108 / 171 / 571 / 282 of those sized
   * - OCC balance chains
     - 51 cells (run 16 breakdown)
     - 0
   * - dummy loads
     - about 450 (run 16 breakdown)
     - 0
   * - registers behind bank clock gates
     - 0
     - 0

The worst setup path runs from a tone lane accumulator into a tone vector register (+0.148 ns). The 72 mW goal
holds without the bank clock gates and the SRAM port enables, which run 17 tried and left out. Not completed in this
run: the breakdown of the power by sign-off group and by instance against run 16 (``make power-breakdown`` with
``POWER_BEFORE``), which was not run, and a landing run of ``.ci/run`` after these commits.

.. image:: xpc_routed.png
