Tocantins-XPC releases
======================

The block ``xpc`` has been released seven times. Each release is named by its commit. Releases 1.0, 1.2, 1.3 and 2.0
were built through the whole flow. Release 1.1 is a functional ECO on release 1.0's final database, and release 1.4
is a metal-only change on release 1.3's final database. Every release keeps the ports, pins, pin order and outline
of release 1.0. Release 2.0 is the first to be signed off at two speed grades, with ``clk_wave`` at 150 MHz and at
137.5 MHz. Release 2.1 keeps release 2.0's final database and times ``scan_en`` in the test modes.

.. list-table::
   :header-rows: 1
   :widths: 10 12 50 28

   * - release
     - commit
     - change
     - clean run
   * - 1.0
     - 60c84df
     - first release
     - run 14
   * - 1.1
     - f948c1b
     - clip bits 12 and 13, a functional ECO on release 1.0's final database
     - run 16
   * - 1.2
     - e97d5f2
     - clock power recovery
     - run 19 (also run 18)
   * - 1.3
     - eb2bfc2
     - spare cells for metal-only changes
     - runs 21 and 22
   * - 1.4
     - b5505e7
     - status bit 14 (``RING_UNDEFINED``), a metal-only change on release 1.3's final database
     - run 24
   * - 2.0
     - 5ac7c12
     - 150 MHz speed grade, signed off at 150 MHz and at 137.5 MHz from one final database
     - run 29
   * - 2.1
     - 39c7c7b
     - ``scan_en`` timed in shift and capture by an own check, and bounded in the flow's repair; release 2.0's
       final database
     - run 31

Rebuilding a release
--------------------

A release is rebuilt from its commit in a clone of the repository, with ``build/`` empty or linked to an empty
folder. ``git checkout 60c84df`` followed by ``make signoff`` rebuilds release 1.0 from synthesis to GDS and signs
it off, and ``make handoff`` then writes its views. Commits e97d5f2 and eb2bfc2 rebuild releases 1.2 and 1.3 in
the same way. At commit f948c1b ``make signoff`` rebuilds release 1.0, runs the clip ECO on its final database and
signs both off, ``make handoff`` writes release 1.1's views, and ``make handoff-1.0`` writes release 1.0's.

Releases 1.3 and 1.4 are rebuilt from commit b5505e7. There ``make signoff`` rebuilds release 1.3, runs release
1.4's change on its final database and signs both off, ``make handoff`` writes release 1.3's views, and ``make
undefined-handoff`` writes release 1.4's. From release 2.0 the change's function is in the sources, and its stage,
configuration and patches are no longer on the main line. At release 2.0's commit ``make signoff`` builds release
2.0 and signs it off at both grades, and ``make handoff`` writes its views. Release 2.1's commit does the same for
release 2.1, whose final database is release 2.0's. The runs below name the commit at which each one was started.

Release 1.0
-----------

Release 1.0 is commit 60c84df. Run 14 built it with one ``make signoff`` from a clean checkout of that commit in 72
minutes on 8 threads. ``signoff run signoff/xpc.toml --record`` ended SIGNOFF PASS (29 checks passed), and every own
check passed on the same build. On that build ``signoff run signoff/xpc.toml --release`` ended SIGNOFF PASS (30
checks passed, the record among them), and ``make handoff-check`` passed on the hand-off views, with each of its bad
inputs failing it. Signed off are function, timing in the func, shift and capture modes at the slow, typical and
fast corners, clocks, electrical rules, routing, DRC, LVS, antennas, IR drop, power and the outline goal.
``signoff/pending`` was empty.

Two items were left open for the chip: metal density, which sign-off does not check, and antenna ratios across the
block's edge, which depend on the chip's routing (integration notes, Open items). A stricter reading of the kit's
antenna deck finds two nets inside the block at up to 202.9 against the ratio of 200, which the kit's deck passes
(run 14 record). The RTL of release 1.0 was frozen, and its last change is commit fb83cb4.

.. list-table:: Release 1.0 targets and results
   :header-rows: 1
   :widths: 28 22 30 20

   * - target
     - required
     - measured
     - run
   * - electrode frame interval
     - 256 clk_wave cycles
     - 256
     - bench ``workload``, sign-off, run 14
   * - electrode latency
     - 268 cycles or less
     - 266
     - as above
   * - tone frame interval
     - 320 clk_tone cycles
     - 272
     - as above
   * - tone latency
     - 300 cycles or less
     - 281
     - as above
   * - outline
     - 2,612,000 um2 or less
     - 2,611,720 um2 (2,272.80 x 1,149.12 um)
     - sign-off, run 14
   * - size
     - about 31,000 cells
     - 33,214 logic cells
     - sign-off, run 14
   * - setup, every mode, slow, typical and fast
     - met
     - +0.073 ns (func and capture, slow)
     - sign-off, run 14
   * - hold, every mode, slow, typical and fast
     - met
     - +0.004 ns (shift, fast)
     - sign-off, run 14
   * - insertion delay from the block pin
     - 3.0 ns or less
     - 2.21 ns (clk_wave), 2.54 ns (clk_tone), latest sink at slow
     - ``make signoff-scripts``, run 14, on sign-off's parasitics
   * - skew within each fast domain
     - 0.6 ns or less
     - 0.25 ns (clk_wave), 0.36 ns (clk_tone) at slow, every mode
     - as above
   * - clock-pin slew at typ
     - 150 ps or less
     - 137.5 ps (284.6 ps in run 10)
     - sign-off, run 14
   * - slew, capacitance, fanout
     - Liberty and SDC limits
     - no miss; SRAM pins at most 0.32 ns of 0.595 and 13 fF of 64 at slow
     - sign-off, run 14
   * - SRAM pin cells in their capture bands
     - every one
     - every one; longest SRAM pin net 55 um (1,503 um in run 10)
     - pin report, run 14
   * - clock nets round a macro
     - none
     - none (61 clock pins in run 10)
     - pin report, run 14
   * - routing, antennas, DRC, LVS
     - clean
     - clean
     - sign-off, run 14
   * - static IR drop
     - 3% a rail
     - 0.48% (5.8 mV)
     - sign-off, run 14, fed at both ends of every TopMetal1 strap
   * - power at the workload
     - reported
     - 86.4 mW (estimate)
     - sign-off, run 14 (typical corner)
   * - line and branch coverage
     - 90%
     - 100% and 100%
     - sign-off, run 14
   * - mutants caught
     - every one, or an argument
     - 27 of 30 and 19 of 20; survivors 5, 7, 15 and 106 argued in the run 12 record
     - sign-off, run 14
   * - OCC simulation, RTL and final netlist
     - two full pulses, no runt
     - pass over 32 captures each
     - ``make signoff-scripts``, run 14
   * - scan shift, 0011 flush
     - every chain
     - pass, 8 chains, final netlist
     - ``make signoff-scripts``, run 14
   * - four-state simulation
     - no unknown control output after reset
     - pass
     - ``make signoff-scripts``, run 14


Every figure in the table comes from run 14 at commit 60c84df. SRAM figures come from the kit's Liberty views.
Power rests on activity from a zero-delay simulation and is an estimate. Sign-off's ``clock_skew_ns`` (0.77 ns) is
not the domain skew above, because its late end is an OCC control register on the raw clock (specification, Clock
trees).

Release 1.1
-----------

Release 1.1 is commit f948c1b. It adds two clear-on-read status bits, ``ELEC_CLIPPED`` (bit 12) and
``TONE_CLIPPED`` (bit 13), which tell the software that an electrode pass or a tone frame was saturated
(interface manual, Clip bits). It is a functional ECO on release 1.0's final database. Release 1.0's RTL, bench,
model and flow scripts are unchanged at that commit, so ``make`` still rebuilds release 1.0, and the RTL, bench
and model changes are patches in ``eco/clip/`` that ``make`` applies to a copy under ``build/clip/src``. The ECO
stage copies the new logic's cones from the patched synthesis into the routed database, places the 564 added cells
in free sites with every release 1.0 cell locked, stitches the 13 new registers into chains of their own domains,
and routes the changed nets and the clock nets with a non-default rule again. No port, pin, pin order, outline,
frame interval or latency changes.

Run 16 built both releases with one ``make signoff`` from a clean checkout of commit f948c1b in 81 minutes on 8
threads. ``signoff run signoff/xpc.toml`` and ``signoff run signoff/xpc_clip.toml`` each ended SIGNOFF PASS. The
ECO's frozen check held release 1.0's ports, pins, pin order, outline, placement and clock tree (13 new sinks
excepted with their reason), and every own check passed on both final databases. The clone stood apart from the lock
folder, so sign-off marked its lock check not applicable there, and ``signoff lock`` passed in the project's
checkout. On the same build ``signoff run signoff/xpc_clip.toml --release`` ended SIGNOFF PASS (30 checks passed,
the record among them), and ``make handoff-check`` passed on release 1.1's views, with each of its bad inputs
failing it. ``signoff/pending`` stayed empty.

The specification's section Release 1.1: clip flags derives the ECO's goals. That section was written after commit
f948c1b and can be read at commit a629347. From release 1.2 the clip logic is part of the RTL, the specification
describes it under Clip flags, and ``eco/clip/``, ``make clip-signoff-scripts`` and ``make handoff-1.0`` are found
at commit f948c1b and in no later release. The run 15 and run 16 records give the ECO's development and its figures
before and after.

.. image:: ../runs/xpc_clip_eco.png
   :alt: cells added by the clip ECO, highlighted

.. list-table:: Release 1.1 targets and results
   :header-rows: 1
   :widths: 28 22 30 20

   * - target
     - required
     - measured
     - run
   * - electrode and tone frame interval, latency
     - 256, 268, 320, 300 cycles or less
     - 256, 266, 272, 281
     - bench ``workload``, sign-off, run 16
   * - clip bits
     - as the interface manual gives them
     - bench ``clip`` and every status read of the other runs pass, on the RTL and on the final netlist
     - sign-off ``bench`` and ``gatesim``, run 16
   * - outline, ports, pins, pin order
     - release 1.0's
     - unchanged
     - sign-off ``frozen``, run 16
   * - placement and clock tree of release 1.0's cells
     - unchanged
     - unchanged; 13 new clock sinks excepted
     - sign-off ``frozen``, run 16
   * - cells added
     - 587 or less
     - 564
     - sign-off ``frozen`` and ``goals``, run 16
   * - nets routed again
     - 1,265 or less
     - 1,108
     - as above
   * - cells removed, resized, moved
     - 0
     - 0, 0, 0
     - as above
   * - setup, every mode, slow, typical and fast
     - met
     - +0.077 ns (func and capture, slow)
     - sign-off, run 16
   * - hold, every mode, slow, typical and fast
     - met
     - +0.002 ns (shift, fast)
     - sign-off, run 16
   * - insertion delay from the block pin
     - 3.0 ns or less
     - 2.21 ns (clk_wave), 2.54 ns (clk_tone), latest sink at slow
     - ``make clip-signoff-scripts``, run 16
   * - skew within each fast domain
     - 0.6 ns or less
     - 0.24 ns (clk_wave), 0.35 ns (clk_tone) at slow, every mode
     - as above
   * - clock-pin slew at typ
     - 150 ps or less
     - 137.6 ps
     - sign-off, run 16
   * - slew, capacitance, fanout
     - Liberty and SDC limits
     - no miss
     - sign-off, run 16
   * - routing, antennas, DRC, LVS
     - clean
     - clean
     - sign-off, run 16
   * - static IR drop
     - 3% a rail
     - 0.48% (5.8 mV)
     - sign-off, run 16
   * - power at the workload
     - reported
     - 86.4 mW (estimate)
     - sign-off, run 16 (typical corner)
   * - line and branch coverage
     - 90%
     - 100% and 100%
     - sign-off, run 16
   * - mutants caught
     - every one, or an argument
     - 28 of 30 and 19 of 20; survivors 5, 17 and 107 are release 1.0's 5, 15 and 106, argued in the run 12 record
     - sign-off, run 16
   * - OCC simulation, RTL and final netlist
     - two full pulses, no runt
     - pass over 32 captures each
     - ``make clip-signoff-scripts``, run 16
   * - scan shift, 0011 flush
     - every chain, release 1.0's order kept
     - pass, 8 chains, 13 new cells (chains 1, 3 and 4)
     - as above
   * - four-state simulation
     - no unknown control output after reset
     - pass
     - as above


The bench holds twelve runs, the most that sign-off takes, and from release 1.1 on the clip run takes the place of
the second back-pressure run (seed 6). That back-pressure run stands in ``signoff/xpc.toml`` as an extra bench of
the same bench with its plusargs, so it counts for coverage and mutants in every sign-off run. It does not run at
``--release``, where sign-off takes the design file's twelve runs alone.

Release 1.2
-----------

Release 1.2 is commit e97d5f2. It recovers power at the bench's workload: 66.9 mW at the typical corner
(estimate), against release 1.1's 86.4 mW and the goal of 72 mW. Function, ports, pins, pin order and outline are
release 1.1's, and the RTL is release 1.1's too. The savings come from the clock tree. Every clock buffer is sized
to its load after the SRAM clock pins join their leaves, the latency-balancing chains ahead of the OCC control
registers and the tree builder's dummy loads are removed, and the timing ECO repairs hold in shift as well as in
func. Clock gates on the register banks that load in few cycles and idle SRAM port enables were built and left out
(specification, Register bank clock gates and Power; run 17 record).

Run 18 built it from a clean checkout of commit 8849594 on 8 threads. The timing ECO stopped on one register
output at 0.31 pF against its 0.30 pF limit, the ECO gained a drive-strength step for such drivers (commit
f67e67c), and ``make signoff`` went on in the same build folder, where every earlier stage kept its database
because its inputs' content had not changed. Sign-off then failed only on the crossings check, because the clip
toggles' crossing entry had stayed in release 1.1's ECO configuration. With that entry (commit e97d5f2)
``signoff run signoff/xpc.toml --record`` ran again on the same build and ended SIGNOFF PASS (29 checks passed).
``signoff run signoff/xpc.toml --release`` on that build ended SIGNOFF PASS (30 checks passed, the record among
them). ``make handoff handoff-check handoff-bad-inputs`` passed on release 1.2's views, each bad input failing the
check. Every own check passed on the final database.

Run 19 then built release 1.2 with one ``make signoff`` from a clean checkout of commit 8f5e758, which differs from
e97d5f2 only in documents, in 71 minutes on 8 threads. It ended SIGNOFF PASS (29 checks passed, the lock among
them) and every own check passed, on a final database byte for byte run 18's. The run 18 and run 19 records give
the figures and the before-and-after tables.

.. list-table:: Release 1.2 targets and results
   :header-rows: 1
   :widths: 24 16 20 20 20

   * - target
     - required
     - release 1.1 (run 16)
     - release 1.2 (run 18)
     - release 1.2 (run 19, clean build)
   * - power at the workload, func, typical
     - 72 mW or less
     - 86.4 mW
     - 66.9 mW (estimate)
     - 66.9 mW (estimate)
   * - setup, every mode and corner
     - met
     - +0.077 ns
     - +0.148 ns
     - +0.148 ns
   * - hold, every mode and corner
     - met
     - +0.002 ns (shift, fast)
     - +0.026 ns
     - +0.026 ns
   * - insertion delay at slow, wave / tone
     - 3.0 ns or less
     - 2.21 / 2.54 ns
     - 2.39 / 2.76 ns
     - 2.39 / 2.76 ns
   * - skew at slow, wave / tone
     - 0.6 ns or less
     - 0.24 / 0.35 ns
     - 0.37 / 0.49 ns
     - 0.37 / 0.49 ns
   * - frame intervals and latencies
     - 256, 268, 320, 300 cycles or less
     - 256, 266, 272, 281
     - 256, 266, 272, 281
     - 256, 266, 272, 281
   * - synchronizer stages side by side
     - 25 um or less apart (pin report)
     - 94 um at most
     - pass
     - pass
   * - ports, pins, pin order, outline
     - release 1.1's
     -
     - unchanged
     - unchanged


Run 18's figures come from ``make signoff`` and the sign-off runs named in its record. Run 19 is one ``make
signoff`` from a clean checkout, whose final database is byte for byte run 18's. Power rests on zero-delay activity
and is an estimate.

Release 1.3
-----------

Release 1.3 is commit eb2bfc2. It adds spare cells, so that a later change of function can be made on the signal
wiring of Metal1 to Metal5 alone. It holds 53 logic clusters over the logic and 40 channel groups under the SRAMs'
capture bands, 1,619 cells (146 scan flip-flops among them) and 24,681 um2. Its RTL, function, ports, pins, pin
order, outline and macro placement are release 1.2's. The spares are inserted after global placement by
``flow/spares.tcl``, and they are tied, fixed and clocked by their place. Every placed cell lies within 143.2 um of
a cluster or group and every register within 201.3 um of a spare flip-flop of its clock, measured round the macros
(specification, Spare cells). The integration notes list the clusters and groups and give the rules of a
metal-only change (integration notes, Metal-only changes). Such a change lists the spares that it uses in
``flow/spares_used.txt``, which the floorplan check and the scan simulation read.

Run 21 built it with one ``make signoff`` from a clean checkout of commit e669074 on 8 threads, in 60 minutes.
``signoff run signoff/xpc.toml --record`` ended SIGNOFF PASS (29 checks passed, the lock among them), and every own
check passed, the spare rules of the floorplan check and the scan simulation included. On that build ``signoff run
signoff/xpc.toml --release`` ended SIGNOFF PASS (30 checks passed), and ``make handoff handoff-check
handoff-bad-inputs`` passed, each bad input failing the check. Power at the workload is 68.4 mW (estimate), against
66.9 mW for release 1.2 and the goal of 72 mW.

The commits from e669074 to eb2bfc2 change documents, add the generators of the spare list, the clock tables and
the spare picture, which ``make signoff`` does not run, and rewrite one bad input of the landing test. Run 22
repeated ``make signoff`` from a clean checkout of eb2bfc2 in 58 minutes. It ended SIGNOFF PASS (29 checks passed,
the lock among them), every own check passed, and the final database is byte for byte run 21's.

.. image:: ../runs/xpc_spares.png
   :alt: routed layout with the spare clusters in yellow and the channel groups in green

.. list-table:: Release 1.3 targets and results
   :header-rows: 1
   :widths: 28 22 30 20

   * - target
     - required
     - measured
     - run
   * - electrode frame interval
     - 256 clk_wave cycles
     - 256
     - bench ``workload``, sign-off, run 21
   * - electrode latency
     - 268 cycles or less
     - 266
     - as above
   * - tone frame interval
     - 320 clk_tone cycles
     - 272
     - as above
   * - tone latency
     - 300 cycles or less
     - 281
     - as above
   * - outline
     - 2,612,000 um2 or less
     - 2,611,720 um2 (2,272.80 x 1,149.12 um)
     - sign-off, run 21
   * - ports, pins, pin order, outline, macro placement
     - release 1.2's
     - unchanged (the final DEF's pins, die and macros equal run 19's)
     - run 21
   * - size
     - about 31,000 cells
     - 33,057 logic cells, 1,619 spare cells
     - sign-off and floorplan check, run 21
   * - spare clusters and channel groups
     - clusters over the logic, groups in every channel at most 200 um apart
     - 53 clusters, 40 groups (four a macro, at most 196 um apart), 24,681 um2
     - floorplan check, run 21
   * - any placed cell to the nearest spare cluster or group
     - 150 um or less, round the macros
     - 143.2 um
     - as above
   * - any register to the nearest unused spare flip-flop of its clock
     - 225 um or less, round the macros
     - 201.3 um
     - as above
   * - setup, every mode, slow, typical and fast
     - met
     - +0.089 ns (func and capture, slow)
     - sign-off, run 21
   * - hold, every mode, slow, typical and fast
     - met
     - +0.015 ns (fast, every mode)
     - sign-off, run 21
   * - insertion delay from the block pin
     - 3.0 ns or less
     - 2.43 ns (clk_wave), 2.74 ns (clk_tone), latest sink at slow
     - ``make signoff-scripts``, run 21, on sign-off's parasitics
   * - skew within each fast domain
     - 0.6 ns or less
     - 0.42 ns (clk_wave), 0.46 ns (clk_tone) at slow, every mode, spare flip-flops included
     - as above
   * - clock-pin slew at typ
     - 150 ps or less
     - 105.1 ps
     - sign-off, run 21
   * - slew, capacitance, fanout
     - Liberty and SDC limits
     - no miss
     - sign-off, run 21
   * - SRAM pin cells in their capture bands
     - every one
     - every one
     - pin report, run 21
   * - clock nets round a macro
     - none
     - none
     - pin report, run 21
   * - synchronizer stages side by side
     - 25 um or less apart
     - every one
     - pin report, run 21
   * - routing, antennas, DRC, LVS
     - clean
     - clean
     - sign-off, run 21
   * - static IR drop
     - 3% a rail
     - 0.35% (4.2 mV)
     - sign-off, run 21, fed at both ends of every TopMetal1 strap
   * - power at the workload, func, typical
     - 72 mW or less
     - 68.4 mW (estimate; release 1.2 66.9 mW)
     - sign-off, run 21
   * - line and branch coverage
     - 90%
     - 100% and 100%
     - sign-off, run 21
   * - mutants caught
     - every one, or an argument
     - 28 of 30 and 19 of 20; survivors 5, 17 and 107 show no difference at any port, argued in the run 21 record
     - sign-off, run 21
   * - OCC simulation, RTL and final netlist
     - two full pulses, no runt
     - pass over 32 captures each
     - ``make signoff-scripts``, run 21
   * - scan shift, 0011 flush
     - every chain, unused spares named
     - pass, 8 chains, 146 unused spare flip-flops unchained
     - as above
   * - four-state simulation
     - no unknown control output after reset
     - pass
     - as above


Every figure in the table comes from run 21 at commit e669074, and run 22 at release 1.3's commit eb2bfc2 gave the
same final database and figures. SRAM figures come from the kit's Liberty views. Power rests on activity from a
zero-delay simulation and is an estimate. The run 21 record compares release 1.3 with release 1.2 (run 19) figure
by figure.

Release 1.4
-----------

Release 1.4 adds status bit 14, ``RING_UNDEFINED``, which records a header with a reserved opcode or an undefined
command (interface manual, Undefined headers). It is a metal-only change on release 1.3's final database that uses
spare cells only. Release 1.3's RTL, bench, model and flow scripts stay as they are, so ``make`` still rebuilds
release 1.3. The RTL, bench and model changes are patches in ``eco/undefined/`` that ``make undefined-src`` applies
to a copy under ``build/undefined/src``, and the change has its own sign-off configuration
(``signoff/xpc_undefined.toml``). Run 23 developed the change on run 22's final database.

Release 1.4 is commit b5505e7. Run 24 built it with one ``make signoff`` from a clean checkout of that commit in 83
minutes on 8 threads. It rebuilt release 1.3, whose final database is byte for byte run 22's, ran the change on it
and signed off both: SIGNOFF PASS for ``xpc`` (29 checks) and for ``xpc_undefined`` (30 checks), with every own
check passing on both final databases. On the same build ``signoff run signoff/xpc_undefined.toml --release``
ended SIGNOFF PASS (31 checks), and ``make undefined-handoff`` wrote release 1.4's views, which passed their own
check while each of its bad inputs failed it.

The change wires 12 spare cells of clusters c45 and c50 to the ring node and routes exactly 33 nets again. It adds,
removes, resizes and moves no cell, and every other net and every grid shape keeps its wiring on every routing and
cut layer, as sign-off's frozen check proves. A layer XOR of the two GDS files finds Metal1 to Metal5 and Via1 to
Via4 changed, the masks of the order. Every slack, skew, insertion and power figure is release 1.3's to the
picosecond or the microwatt, except ``clk_wave``'s insertion in func and capture (2.432 to 2.433 ns). The clk_ring
scan chain grows from 144 to 145 cells. The run 24 record lists the spares, their pins and the changed nets, the
layers that differ and the table against release 1.3, and the README's table of targets is release 1.4's.

.. image:: ../runs/xpc_undefined.png

Derivation of the change
^^^^^^^^^^^^^^^^^^^^^^^^

The text below is the derivation that the specification held for release 1.4. The stage, its configuration and
the patches are in commit b5505e7, and ``make`` at that commit rebuilds both releases 1.3 and 1.4.

Status bit 14, ``RING_UNDEFINED``, records that the ring carried a header with a reserved opcode or an undefined
command, which the block forwards without effect (interface manual, Status register). Release 1.4 adds it to
release 1.3's final database by the signal wiring alone, as a chip team does once the base layers are taped out.
No cell is added, removed, resized or moved, and only the nets whose connections change are routed again. Release
1.3's sources, flow scripts and sign-off configuration stay as they are, so ``make`` still rebuilds release 1.3,
and the change is a stage of its own on release 1.3's ``6_final.odb`` that writes the flow variant ``undefined``.

Patch
"""""

The RTL, bench and model changes are patches in ``eco/undefined/``, which ``make undefined-src`` applies to a copy
in ``build/undefined/src``. The RTL patch touches ``ring_node`` alone, in the ``clk_ring`` domain, so the change
adds no crossing.

- ``undefined_header`` is a header whose opcode is 0, 5, 6 or 7, or a command header (opcode 4) whose code is 9 or
  more.
- ``undefined_sticky`` is set by it and cleared where ``RING_OVERRUN`` is cleared by a performed ``CLEAR_ERRORS``
  (``clear_errors & ~refused``), and by the ring reset.
- ``status[14]`` is ``undefined_sticky``. The first reply byte of a status read loads ``status[15:8]``, so
  ``ring_out[6]`` gains the term ``status_high_next & undefined_sticky``, and bit 15 stays 0.

Gates
"""""

The register's next state is built as ``~clear_performed & (sticky | set)``. It equals the RTL's
``set | (sticky & ~clear_performed)`` because a performed ``CLEAR_ERRORS`` is itself a defined command and never
meets ``set``. ``set`` is taken from decode nets that release 1.3 already has, each qualified by the header, so no
bit of ``ring_out`` is tapped directly.

- Opcode 0 is a header with bit 6 low that is neither opcode 1 nor opcodes 2 and 3.
- Opcodes 5 to 7 are a header with bit 6 high that is not opcode 4.
- Commands 0x9 to 0xF are a command header with code bit 3 high and a code other than 8.

.. list-table:: Tapped nets, loads counted on release 1.3's final netlist (run 22)
   :header-rows: 1
   :widths: 22 14 26 28 10

   * - role
     - net
     - driver
     - function
     - loads
   * - header
     - ``_08744_``
     - ``_41294_`` (``nor3_1``)
     - ``header``
     - 6 to 7
   * - header_b6_n
     - ``_30643_``
     - ``_64408_`` (``nand2_1``)
     - ``~(header & ring_out[6])``
     - 2 to 4
   * - command
     - ``_30644_``
     - ``_64409_`` (``nor3_1``)
     - header with opcode 4
     - 1 to 3
   * - opcode1_n
     - ``_08750_``
     - ``_41300_`` (``inv_1``)
     - ``~(header with opcode 1)``
     - 4 to 5
   * - opcode23_n
     - ``_34293_``
     - ``_69650_`` (``nand3_1``)
     - ``~(header with opcode 2 or 3)``
     - 2 to 3
   * - code_b3
     - ``net4525``
     - ``u_ring.ring_out[3]``
     - ``ring_out[3]``
     - 7 to 8
   * - code_not_8
     - ``_30635_``
     - ``_64400_`` (``nand3_1``)
     - ``~(ring_out[3:0] == 8)``
     - 4 to 5
   * - clear_performed
     - ``_34755_``
     - ``_70343_`` (``nor2_1``)
     - ``clear_errors & ~refused``
     - 2 to 3
   * - status_high_next
     - ``_08748_``
     - ``_41298_`` (``nor3_1``)
     - header with opcode 1
     - 5 to 6
   * - ring_out_next6
     - ``_00692_``
     - ``_41303_`` (``a21oi_1``)
     - release 1.3's D of ``ring_out[6]``
     - 1 to 1
   * - ring_reset
     - ``ring_rst_n``
     - ``_64379_`` (``inv_1``)
     - the ring domain's synchronized reset
     - 7 to 8
   * - scan_enable
     - ``net16896``
     - ``place16897`` (``buf_1``)
     - ``scan_en``
     - 5 to 6
   * - chain_before
     - ``ring_tone_bridge.payload[7]``
     - its register
     - ``clk_ring`` chain position 52
     - 3 to 3

No tapped net goes over Liberty's fanout limit of 8, so no spare ``sg13g2_buf_4`` is needed. The reset and the scan
enable join at drivers with fewer than eight loads.

.. list-table:: Spares used (``flow/undefined_map.py``)
   :header-rows: 1
   :widths: 24 16 40 20

   * - spare
     - cell
     - inputs
     - output
   * - ``spare_c50_nand2_0``
     - ``nand2_2``
     - A header, B header_b6_n
     - ``u_ring.undefined_header_b6_n``
   * - ``spare_c50_nand2_1``
     - ``nand2_2``
     - A opcode1_n, B opcode23_n
     - ``u_ring.undefined_opcode123``
   * - ``spare_c50_nor2_0``
     - ``nor2_2``
     - A header_b6_n, B command
     - ``u_ring.undefined_opcode567``
   * - ``spare_c50_nand3_0``
     - ``nand3_1``
     - A command, B code_b3, C code_not_8
     - ``u_ring.undefined_command_n``
   * - ``spare_c50_inv_0``
     - ``inv_2``
     - A ``undefined_command_n``
     - ``u_ring.undefined_command``
   * - ``spare_c50_nor2_1``
     - ``nor2_2``
     - A ``undefined_opcode567``, B ``undefined_command``
     - ``u_ring.undefined_rest_n``
   * - ``spare_c50_o21ai_0``
     - ``o21ai_1``
     - A1 ``undefined_header_b6_n``, A2 ``undefined_opcode123``, B1 ``undefined_rest_n``
     - ``u_ring.undefined_header``
   * - ``spare_c45_nor2_0``
     - ``nor2_2``
     - A ``undefined_sticky``, B ``undefined_header``
     - ``u_ring.undefined_hold_n``
   * - ``spare_c45_nor2_1``
     - ``nor2_2``
     - A clear_performed, B ``undefined_hold_n``
     - ``u_ring.undefined_next``
   * - ``spare_c45_dff_0``
     - ``sdfrbpq_1``
     - D ``undefined_next``, RESET_B ring_reset, SCE scan_enable, SCD chain_before
     - ``u_ring.undefined_sticky``
   * - ``spare_c50_a21oi_0``
     - ``a21oi_2``
     - A1 status_high_next, A2 ``undefined_sticky``, B1 ring_out_next6
     - ``u_ring.ring_out6_next_n``
   * - ``spare_c50_inv_1``
     - ``inv_2``
     - A ``ring_out6_next_n``
     - ``u_ring.ring_out6_next``, to ``u_ring.ring_out[6]`` D

Cluster c50 lies about 65 um north-west of the ring node's decode and c45 about 100 um south-west of it. The flip-flop is
``spare_c45_dff_0``, already on the ``clk_ring`` leaf ``clknet_5_0__leaf_ring_clk``, so the clock tree keeps its cells,
places and sinks. It joins the ``clk_ring`` chain between positions 52 and 53, ``ring_tone_bridge.payload[7]`` and
``payload[3]``, which share its leaf. The earlier one is a plain register, never a synchronizer's first stage, so
the crossings rule holds. The chain grows from 144 to 145 and every other chain keeps its cells and order.
``payload[3]``'s scan input moves from ``payload[7]`` to the new register's output.

Changed nets
""""""""""""

The change alters the connections of 33 nets, and exactly these are routed again:

- the 13 tapped nets of the first table. Each gains a load, ``_00692_`` trades ``ring_out[6]``'s D for the
  ``a21oi``'s B1, and ``ring_tone_bridge.payload[7]`` trades ``payload[3]``'s scan input for the new register's.
- the 8 tie nets that the used spares leave: ``spare_c45_high_0``, ``spare_c45_low_0``, ``spare_c45_low_1``,
  ``spare_c50_high_0`` and ``spare_c50_low_0`` to ``spare_c50_low_3``.
- the 12 new nets between the used spares, named in the second table.

Route
"""""

The stage (``flow/undefined_eco.py``) runs in three steps, and the route's thread count is pinned at 8 so that it
repeats exactly.

1. ``edit`` reads release 1.3's final database, checks each tap's driver and counts its loads, and stops if the
   list of used spares (``eco/undefined/spares_used.txt``) differs from the mapping. It clears ``dont_touch`` on
   the used spares and their tie nets only, joins the pins, destroys the changed nets' wiring and writes the edited
   database with its DEF.
2. ``route`` reads that DEF with the LEFs into a scratch database. Every other net's wiring, its patches and its
   pin shapes are turned into special wiring of its own net, which the router treats as fixed, because the router
   otherwise moves neighbours and clock trunks. The pins and patches matter, since the router takes a special
   net's pins for free metal and the wire iterator leaves patches out. The 33 nets are routed globally and in
   detail, and a single routing violation stops the stage. The route cannot run on the final database itself,
   because the router's update of the pin access points crashes on one that already holds them.
3. ``splice`` writes the new wiring into the edited database through the wire decoder and encoder, so every held
   net keeps its own wire object.

No resizer, antenna-insertion or fill command runs. A hold miss would be repaired with the clusters' delay gates,
and an antenna with their diodes or a new route. The ORFS finish and GDS steps then run on the variant.

Goals
"""""

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - goal
   * - cells added, removed, resized, moved
     - 0 each
   * - nets rerouted
     - 33, the list above
   * - held layers
     - Metal1 to Metal5, TopMetal1, Via1 to Via4 and TopVia1 of every other net and every grid shape unchanged
   * - locked limits and the requirements' targets
     - met as in release 1.3, on the changed database
   * - ``clk_ring`` chain
     - 145 cells, every other chain as in release 1.3

The change's sign-off configuration (``signoff/xpc_undefined.toml``) includes the locked limits, names the patched
design file and keeps release 1.3's modes, macros, crossings and port budgets. Its ``[frozen]`` table starts from
release 1.3's final database of the same build and keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree``. ``layers`` names every routing and cut layer of the block, because a named layer is
held unchanged, and ``except`` names the 33 nets, so the check proves every held net and every grid shape
unchanged. The equivalence check compares the final netlist with the patched RTL's synthesis, and the RTL check
with the patched RTL. The floorplan check and the scan simulation read the change's list of used spares, while
release 1.3's list stays empty.

Release 2.0
-----------

Release 2.0 adds the 150 MHz speed grade. It is one implementation, closed with ``clk_wave`` at 6.666 ns, whose
final database is signed off at 150 MHz (``signoff/xpc_150.toml``, against the 150 MHz grade's locked limits) and at
137.5 MHz (``signoff/xpc.toml``). Release 1.4's status bit is folded into the RTL, bench and model, and the
metal-only change's stage left the main line. One grade file sets ``clk_wave``'s period and uncertainty for the
constraints, the synthesis and the own benches (specification, Release 2.0).

Run 25 was the trial of release 1.4's RTL at 6.666 ns. Two endpoints of electrode lane 4 failed at global route,
in the multiply's second stage (-0.408 ns) and the accumulate (-0.038 ns). The fixes, derived in the
specification, are:

- the multiply's first register bank moved past the low half of the carry-propagate add (88 registers fewer);
- the first-product flag copied for each group of four lanes, and the tone operand index for each tone lane, each
  copy with ``keep`` and checked by name in the synthesized netlist;
- a repair buffer between an SRAM read data pin and its capture register removed at placement, so the register
  stands in the band (26 of them in runs 26 to 29);
- the shift-mode hold check restored at the synchronizer inputs and qualified payloads in the flow's constraints,
  and hold under half the margin repaired again by the timing ECO;
- a first ECO round for capacitance alone that upsizes the drivers instead of rebuffering;
- clock leaves judged again with their wire after sizing, and fixes to the spare and synchronizer placement.

No stage is added, and every cycle count is release 1.4's. Run 26 developed the fixes on a development build, and
run 27, started as the clean run, found the ECO's capacitance round and two own-check failures that run 29 carries
the fixes for. Release 2.0 is commit 5ac7c12. Run 29 built it with one ``make signoff`` from a clean
checkout of that commit in 65 minutes on 8 threads and ended SIGNOFF PASS for ``xpc_150`` and for ``xpc`` (29
checks each), with every own check passing at the 150 MHz grade and the OCC simulation, clock targets and worst
paths at both. Setup is +0.255 ns and hold +0.050 ns at both grades, the worst setup path at 150 MHz in
``clk_wave`` is +0.284 ns, and power at the workload is 70.92 mW at 150 MHz and 66.20 mW at 137.5 MHz. The table
below is release 2.0 against release 1.4 (run 24).

.. include:: ../doc/generated/release_2_0_table.rst

The worst setup path at both grades is in the tone domain, at 8.0 ns, so the 150 MHz grade's ``clk_wave`` paths
have more margin than it. Power by clock domain at the workload, from sign-off's per-instance power (estimates):

.. include:: ../doc/generated/power_domains_150.rst

.. include:: ../doc/generated/power_domains_137.rst


Release 2.1
-----------

Release 2.1 times ``scan_en`` in the test modes. Sign-off's modes hold it by case analysis, so its fall, which
starts each capture, had been bounded only by the tester's window in the flow. Each OCC passes its first capture
pulse two functional periods after the fall reaches it, and every scan enable and lane gate of its domain must see
the fall by then. The own scan enable check bounds the fall from the pin by two periods less 1 ns in the wave and
tone domains and by 20 ns in the ring domain, and measures the slack against the rule itself too. It times the
rise in shift against ``clk_scan`` and holds the OCC mux select within ``clk_scan``'s low phase, at the slow and
fast corners and at both grades (specification, Clocking and test). The flow repairs to a tighter bound from the
clock tree on, and its placement is unchanged.

Release 2.1 is commit 39c7c7b. Run 31 built it in a clean clone, through the flow at 477b731, whose flow inputs
39c7c7b leaves unchanged, and with ``make signoff`` at 39c7c7b. The final database, DEF and netlist are release
2.0's byte for byte, so every sign-off figure is release 2.0's (Release 2.0). Sign-off ended SIGNOFF PASS for
``xpc_150`` and ``xpc``, and every own check passed. On the same build ``signoff run --release`` ended SIGNOFF
PASS for both configurations, and the hand-off views of both grades passed their check. The scan enable slack at 150 MHz is +3.458 ns against the
bound (wave domain, slow) and +7.257 ns against the rule, at 137.5 MHz +4.580 ns and +8.469 ns, and shift hold is
+0.217 ns at fast. Run 30 rebuilt release 2.0, tried the bound in sign-off's own modes, which the crossing check
did not accept, and ran the flow once with the bound in its placement constraints, which moved the whole layout.
