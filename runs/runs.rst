Runs
====

Each row is one run of the flow from a clean build folder at the commit given. Slack is setup at the slow
corner with 5% OCV, from the flow's own report at that stage (ideal clocks before the tree). Area is the design
area (cells and macros) that the flow reports.

.. list-table::
   :header-rows: 1
   :widths: 6 12 18 12 8 10 10 8 16

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - 1
     - d8938fa
     - clock tree, repaired
     - +0.05 (clk_wave)
     - 0
     - +0.05
     - not run
     - not run
     - 1,535,251
   * - 2
     - d8938fa
     - global route (failed)
     - +0.33 placed
     - 0
     - not read
     - 3,390
     - not run
     - 1,535,251

   * - 3
     - 662fe88
     - clock tree, scratch sessions
     - +0.10
     - 0
     - +0.05
     - not run
     - not run
     - not read
   * - 4
     - 662fe88
     - global route, own build folder
     - +0.03
     - 0
     - not read
     - 0
     - not run
     - not read
   * - 5
     - 089382d
     - global route, repaired
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read

   * - 6
     - c29cacc
     - global route (failed)
     - not read
     - not read
     - not read
     - 3
     - not run
     - not read
   * - 7
     - 306301a
     - GDS, full sign-off
     - -4.08 (sign-off)
     - -22.25
     - -0.69 (shift)
     - 0
     - 0
     - 688,458 (cells)
   * - 8
     - 3be02f4 without its channel move, port buffers and ECO
     - GDS, full sign-off
     - -1.25 (sign-off)
     - -1.25
     - -0.07 (shift)
     - 0
     - 0
     - not read
   * - 9
     - 3be02f4
     - global route (failed)
     - not read
     - not read
     - not read
     - congestion after repair
     - not run
     - not read
   * - 10
     - 7c8889f
     - GDS after the timing ECO, full sign-off
     - +0.112 (sign-off)
     - 0
     - +0.034
     - 0
     - 0
     - 698,266 (cells)
   * - 11
     - 5161c62
     - detailed route; sign-off on an earlier ECO
     - +0.065 (sign-off)
     - 0
     - +0.005 (shift)
     - 0
     - 0
     - 700,600 (cells)
   * - 12
     - 37c0402
     - make signoff from a clean checkout
     - -0.668 (recovery)
     - not read
     - +0.005 (shift)
     - 0
     - 0
     - 701,224 (cells)
   * - 13
     - 591dd6b
     - ECO on run 12's routed database, full sign-off, PASS
     - +0.073 (sign-off)
     - 0
     - +0.004 (shift)
     - 0
     - 0
     - 701,273 (cells)
   * - 14
     - 60c84df
     - make signoff from a clean checkout, PASS, and the release run, PASS
     - +0.073 (sign-off)
     - 0
     - +0.004 (shift)
     - 0
     - 0
     - 701,273 (cells)
   * - 15
     - 5069eac to f948c1b
     - clip ECO on a development build, four attempts and three sign-off runs, the last failing only on the frozen exception patterns
     - +0.077 (sign-off)
     - 0
     - +0.002 (shift)
     - 0
     - 0
     - 706,215 (cells)
   * - 16
     - f948c1b
     - make signoff from a clean checkout, release 1.0 and the clip ECO (release 1.1), both PASS
     - +0.073, +0.077 (sign-off)
     - 0
     - +0.004, +0.002 (shift)
     - 0
     - 0
     - 701,273, 706,215 (cells)
   * - 17
     - e16f47e to 8849594
     - power recovery on development builds: clock buffer sizing rules, four trees with bank clock gates, SRAM enables that stopped placement, global-route overflow
     - not routed
     - not routed
     - not routed
     - 60, then 0 after the layer adjustments
     - not routed
     - not measured
   * - 18
     - 8849594, f67e67c, e97d5f2
     - make signoff from a clean checkout, continued in the same build after the ECO's capacitance step and the crossing entry; 66.9 mW at the workload
     - +0.148 (sign-off)
     - 0
     - +0.026
     - 0
     - 0
     - not read
   * - 19
     - 8f5e758
     - make signoff from a clean checkout, release 1.2, SIGNOFF PASS; final database byte for byte run 18's
     - +0.148 (sign-off)
     - 0
     - +0.026
     - 0
     - 0
     - not read
   * - 20
     - 902c053, e48798a
     - spare cells on a development build: unclocked spare flip-flops and scattered clusters, then SIGNOFF FAIL on open spare supply pins (grid, ir)
     - +0.096 (sign-off)
     - 0
     - +0.035
     - 0
     - 0
     - not read
   * - 21
     - e669074
     - make signoff from a clean checkout, release 1.3 with 53 spare clusters and 40 channel groups, SIGNOFF PASS; 68.4 mW at the workload
     - +0.089 (sign-off)
     - 0
     - +0.015
     - 0
     - 0
     - not read
   * - 22
     - eb2bfc2
     - make signoff from a clean checkout, release 1.3's commit, SIGNOFF PASS; final database byte for byte run 21's
     - +0.089 (sign-off)
     - 0
     - +0.015
     - 0
     - 0
     - not read
   * - 23
     - b5505e7 and earlier
     - release 1.4's change on a copy of run 22's build, seven route attempts; the last passes every sign-off check but the record
     - +0.089 (sign-off)
     - 0
     - +0.015
     - 0
     - 0
     - not read
   * - 24
     - b5505e7
     - make signoff from a clean checkout, releases 1.3 and 1.4, SIGNOFF PASS for xpc and xpc_undefined; release 1.3's final database byte for byte run 22's, 33 nets rerouted and 0 cells changed by release 1.4
     - +0.089 (sign-off)
     - 0
     - +0.015
     - 0
     - 0
     - not read
   * - 25
     - c978642
     - trial of release 1.4's RTL at the 150 MHz grade: global route classed (2 failing endpoints, lane 4), then signed off at both grades as a development measure; one shift hold miss at both
     - -0.408 (global route), +0.045 (sign-off, 150 MHz)
     - 0
     - -0.019 (sign-off, shift)
     - 0
     - 0
     - not read
   * - 26
     - f169f39 to 369d07c
     - release 2.0's fixes on a development build, six attempts; the last reached the timing ECO, which left three SRAM read endpoints short
     - -0.074 (global route), -0.029 (ECO)
     - 0
     - +0.053 (ECO)
     - 0
     - not run
     - not read
   * - 27
     - c629f34, ECO at 11c7f3b
     - make signoff from a clean checkout, stopped in the timing ECO's rounds; with the capacitance-only round, SIGNOFF PASS for xpc_150 and xpc, two own checks failed
     - +0.116 (sign-off, both grades)
     - 0
     - +0.052
     - 0
     - 0
     - not read
   * - 28
     - 11c7f3b
     - make signoff from a clean checkout, stopped in the timing ECO once run 27 showed the own checks that it would fail
     - not reached
     - 
     - 
     - 0
     - not run
     - not read
   * - 29
     - 5ac7c12
     - make signoff from a clean checkout, release 2.0, SIGNOFF PASS for xpc_150 and xpc on one final database, every own check passing
     - +0.255 (sign-off, both grades)
     - 0
     - +0.050
     - 0
     - 0
     - not read
   * - 30
     - 24229af, 53fde24
     - release 2.0 rebuilt at 24229af, SIGNOFF PASS for both with run 29's figures, and the scan enable constraints tried on it; at 53fde24 the flow's tighter scan enable bound moved global placement, and the timing ECO stopped (RSZ-0074)
     - +0.255 (24229af, sign-off); -0.49 (53fde24, ECO start)
     - 0
     - +0.050 (24229af)
     - 0
     - 0 (24229af)
     - not read
   * - 31
     - 477b731 (flow), 39c7c7b (sign-off)
     - release 2.1: release 2.0's final database byte for byte, SIGNOFF PASS for xpc_150 and xpc, every own check passing, the scan enable timing among them
     - +0.255 (sign-off, both grades)
     - 0
     - +0.050
     - 0
     - 0
     - not read

Each run that decided something has a record beside this table: "Run 1: first synthesis, floorplan, placement and
clock tree", "Run 2: first global route", "Run 3: clock-tree insertion", "Run 4: global-route overflow at the
SRAM channels", "Run 5: the flow with the tree and channel fixes, to global route", "Run 6: the flow rebuilt from an
empty build folder, overflow at the C3 channel mouth", "Run 7: first detailed route, GDS and full sign-off run",
"Run 8: routing estimates fitted to extraction, the ring tree delayed", "Run 9: every cell that joins two channels
moved out after placement (failed)", "Run 10: timing ECO on the routed database", "Run 11: clock sub-trees by SRAM
channel and SRAM pin cells in the capture bands", "Run 12: incremental timing ECO, and make signoff from a clean
checkout", "Run 13: recovery repaired in the timing ECO", "Run 14: make signoff from a clean checkout, release
1.0", "Run 15: the clip ECO on a development build" and "Run 16: make signoff from a clean checkout, releases 1.0
and 1.1", "Run 17: power recovery on development builds", "Run 18: release 1.2", "Run 19: make signoff from a clean checkout, release 1.2", "Run 20: spare cells on a
development build", "Run 21: make signoff from a clean checkout, release 1.3", "Run 22: make signoff from a
clean checkout of release 1.3's commit", "Run 23: the RING_UNDEFINED change on a development build", "Run 24:
make signoff from a clean checkout, releases 1.3 and 1.4", "Run 25: release 1.4's RTL at the 150 MHz grade, trial to
global route", "Run 26: release 2.0 on a development build", "Run 27: release 2.0 from a clean checkout, stopped in the timing
ECO", "Run 29: make signoff from a clean checkout, release 2.0", "Run 30: scan enable timing on release 2.0's
database, and a flow run stopped in the ECO" and "Run 31: scan enable timed, release 2.1". Run 28 has no record of its own; the run 27
record says why it was stopped. From run 7 on, slack is
sign-off's, on extracted parasitics in every mode and corner.
