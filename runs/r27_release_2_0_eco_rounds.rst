Run 27: release 2.0 from a clean checkout, stopped in the timing ECO
====================================================================

Run 27 was meant to be release 2.0's clean run: one ``make signoff`` from a clean clone of commit c629f34, with
run 26's fixes and the capture band fix, on 8 threads. It was stopped in the timing ECO's third round, and the ECO
was then run again on its routed database with the fix below (commit 11c7f3b) to check that fix ahead of run 28.

Placement and global route
--------------------------

At placement the capture band step removed 26 buffers between SRAM read data pins and their capture registers and
moved the registers into their bands. The spare stage placed 53 clusters, with every cell within 134 um of a spare
cluster or group and every register within 204 um of a spare flip-flop of its clock. Global route ended without
overflow (27.46% of the resources). The SRAM read class had no endpoint within 0.1 ns of failing, and lane 4's
accumulator failed five endpoints.

.. include:: ../doc/generated/run27_classes.rst

Timing ECO
----------

After the detailed route the ECO found no setup endpoint short of its 0.05 ns margin, and two nets over their
capacitance limit on the extracted wiring. That sent a round of design-rule repair, whose ``repair_design`` judged
the nets on placement estimates, found 42 capacitance misses there and added 24 buffers in 46 nets. Routed again,
the block lost 0.68 ns of setup:

.. code-block:: text

   [INFO FLW-0996] routed: 0 slew, 2 capacitance and 0 fanout violations at the limits
   [INFO FLW-0997] routed: worst setup slack 0.114 ns, hold 0.048 ns
   [INFO RSZ-0038] Inserted 24 buffers in 46 nets.
   [INFO FLW-0997] round 1: worst setup slack -0.569 ns, hold 0.054 ns
   [INFO FLW-0997] round 2: worst setup slack -0.123 ns, hold 0.053 ns

The ECO already gives a driver that stays over its capacitance limit on the routed wiring the next drive strength.
A first round for capacitance alone now does only that, and ``repair_design`` runs in a round only for an SRAM pin
miss, a slew or fanout miss, or a capacitance miss that a round has already tried.

With the fix, the ECO's first round only gave the two drivers (``u_tone.u_coef.crosstalk_word[31]`` and
``u_wave.u_coef.capture[110]``) the next drive strength and ended at +0.114 ns of setup and +0.053 ns of hold at
150 MHz:

.. code-block:: text

   [INFO FLW-0989] sg13g2_sdfrbpq_1 of u_tone.u_coef.crosstalk_word\[31\]$_DFF_PN0_ over its capacitance limit, now sg13g2_sdfrbpq_2
   [INFO FLW-0989] sg13g2_sdfrbpq_1 of u_wave.u_coef.capture\[110\]$_DFF_P_ over its capacitance limit, now sg13g2_sdfrbpq_2
   [INFO FLW-0996] round 1: 0 slew, 0 capacitance and 0 fanout violations at the limits
   [INFO FLW-0997] round 1: worst setup slack 0.114 ns, hold 0.053 ns

Sign-off of that database ended SIGNOFF PASS for ``xpc_150`` and ``xpc`` (29 checks each), with setup at +0.116 ns
and hold at +0.052 ns at both grades and power at 70.96 and 66.24 mW. Two own checks failed:

.. code-block:: text

   FAIL cluster c51 at (891.8, 1130.2) lies 99.8 um from an OCC cell
   WORST PATHS FAIL /work/r27/signoff/xpc.toml names no mode

The spare stage kept clusters 100 um from the OCC cells at global placement, and legalization then moved an OCC
cell closer. The worst-path excerpt read only the grade's own configuration file, whose modes now stand in the
included ``signoff/xpc_block.toml``. Run 28, a clean run of commit 11c7f3b started beside this one, would have met
the same two failures and was stopped in its timing ECO. Both are fixed for run 29.
