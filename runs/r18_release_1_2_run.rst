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
holds without the bank clock gates and the SRAM port enables, which run 17 tried and left out. ``.ci/run`` with an empty ``HOME`` passed in a fresh clone of commit 2edbca0, in under 15 minutes on 7 cores.

Power by sign-off's groups and clock cells by kind, run 16 against run 18, as ``make power-breakdown`` with run 16's
sign-off folder as ``POWER_BEFORE`` wrote it on run 18's build (``build/final/power/before_after.rst``). The table
below is that file.

.. list-table::
   :header-rows: 1
   :widths: 14 30 9 9 9 9 10 10

   * - part
     - item
     - before count
     - before mW
     - this run count
     - this run mW
     - change mW
     - change %
   * - sign-off group
     - clock
     -
     - 35.751
     -
     - 16.266
     - -19.485
     - -54.5
   * - sign-off group
     - sequential
     -
     - 25.140
     -
     - 24.940
     - -0.200
     - -0.8
   * - sign-off group
     - combinational
     -
     - 5.464
     -
     - 5.650
     - +0.186
     - +3.4
   * - sign-off group
     - macro
     -
     - 20.089
     -
     - 20.089
     - +0.000
     - +0.0
   * - sign-off group
     - total
     -
     - 86.444
     -
     - 66.945
     - -19.499
     - -22.6
   * - clock cells
     - buf_2
     - 0
     - 0.000
     - 279
     - 1.671
     - +1.671
     - -
   * - clock cells
     - buf_4
     - 0
     - 0.000
     - 571
     - 6.189
     - +6.189
     - -
   * - clock cells
     - buf_8
     - 0
     - 0.000
     - 171
     - 3.299
     - +3.299
     - -
   * - clock cells
     - buf_16
     - 1222
     - 33.980
     - 164
     - 5.068
     - -28.912
     - -85.1
   * - clock cells
     - inverters
     - 0
     - 0.000
     - 0
     - 0.000
     - +0.000
     - -
   * - clock cells
     - dummy loads
     - 450
     - 1.728
     - 0
     - 0.000
     - -1.728
     - -100.0
   * - clock cells
     - clock gates
     - 4
     - 0.028
     - 4
     - 0.024
     - -0.004
     - -13.9
   * - clock cells
     - muxes and other cells
     - 3
     - 0.015
     - 3
     - 0.015
     - -0.000
     - -0.7
   * - clock cells
     - all
     - 1679
     - 35.751
     - 1192
     - 16.266
     - -19.485
     - -54.5
   * - clock gates
     - gates with registers behind them
     - 2
     - 0.019
     - 2
     - 0.015
     - -0.004
     - -20.2
   * - clock gates
     - clock cells between gates and registers
     - 428
     - 11.296
     - 382
     - 4.636
     - -6.660
     - -59.0
   * - clock gates
     - registers behind gates
     - 1408
     - 8.229
     - 1408
     - 8.157
     - -0.072
     - -0.9
   * - clock gates
     - registers behind no gate
     - 3256
     - 16.911
     - 3256
     - 16.783
     - -0.129
     - -0.8
   * - buffer chains
     - OCC control chain cells
     - 51
     - 1.167
     - 0
     - 0.000
     - -1.167
     - -100.0
   * - buffer chains
     - balance chain cells
     - 33
     - 0.817
     - 35
     - 0.819
     - +0.001
     - +0.2
   * - buffer chains
     - shift delay chain cells
     - 12
     - 0.054
     - 12
     - 0.055
     - +0.001
     - +1.6
   * - SRAMs
     - 1P_256x64
     - 4
     - 13.569
     - 4
     - 13.569
     - -0.000
     - -0.0
   * - SRAMs
     - 1P_64x64
     - 2
     - 0.445
     - 2
     - 0.445
     - -0.000
     - -0.0
   * - SRAMs
     - 2P_256x32
     - 4
     - 6.074
     - 4
     - 6.074
     - +0.001
     - +0.0
   * - SRAMs
     - all
     - 10
     - 20.089
     - 10
     - 20.089
     - +0.000
     - +0.0



.. image:: xpc_routed.png
