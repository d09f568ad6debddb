# Tocantins-XPC

Tocantins-XPC is the beam-crosstalk and electrode-waveform precompensator of one trap zone of a trapped-ion
control chip, in IHP SG13G2. Its tone path multiplies each frame of 16 AOD amplitudes by the inverse crosstalk
matrix and scales each tone for the RF amplifier's cubic cross-compression, on two MAC lanes. Its electrode path
filters 32 DC electrode samples through an 8-tap FIR over each electrode and seven neighbours, on eight lanes, and
saturates them to DAC code. A register ring loads the coefficient memories, swaps the electrode pages and reports
status. The block `xpc` is one flat level with ten SRAMs and three functional clocks (`clk_wave`, `clk_tone`
125 MHz, `clk_ring` 25 MHz) plus a scan clock. It comes in two speed grades from one layout: `clk_wave` at
150 MHz (6.666 ns) or at 137.5 MHz (7.272 ns).

![routed layout of release 2.0](runs/xpc_routed.png)

The current release is 2.1 (commit 39c7c7b). It is one implementation, closed at 150 MHz, whose final database is
signed off at both speed grades: `signoff/xpc_150.toml` at 150 MHz and `signoff/xpc.toml` at 137.5 MHz. Its
function is release 1.4's, and its final database and netlist are release 2.0's, byte for byte. Release 2.1 times
`scan_en` in both test modes with an own check and adds its bound to the flow's repair. Run 31 built it in a
clean clone, through the flow at commit 477b731, whose flow inputs 39c7c7b leaves unchanged, and then with
`make signoff` at 39c7c7b. It ended SIGNOFF PASS for both configurations, with every own check passing at the 150
MHz grade and the period-dependent ones at both. On the same build `signoff run --release` ended SIGNOFF PASS for
both configurations, and the hand-off views with the SDC of both grades passed their check. The release notes in `doc/` describe every release with its runs and its
tables of results.

## Targets and results

| target | required | 150 MHz grade | 137.5 MHz grade |
|---|---|---|---|
| `clk_wave` period | 6.666 ns, 7.272 ns | 6.666 ns | 7.272 ns |
| setup, every mode, slow, typical and fast | met | +0.255 ns (func, slow) | +0.255 ns (func, slow) |
| hold, every mode, slow, typical and fast | met | +0.050 ns (shift, fast) | +0.050 ns (shift, fast) |
| `scan_en`'s fall in capture, slow and fast | every scan enable and lane gate within two functional periods of its arrival at the clock controller, less setup and 1 ns | +3.458 ns against the bound from the pin (12.332 ns, wave, slow), +7.257 ns against the rule; latest arrival 10.051 ns | +4.580 ns (tone, slow; wave +4.670 ns at 13.544 ns), +8.469 ns against the rule |
| `scan_en` in shift against `clk_scan`, slow and fast | met | setup +8.357 ns (slow), hold +0.217 ns (fast) | the same |
| insertion delay from the block pin, at slow | 3.0 ns or less | 2.45 ns (clk_wave), 2.73 ns (clk_tone) | the same trees |
| skew within each fast domain, at slow | 0.6 ns or less | 0.55 ns (clk_wave), 0.50 ns (clk_tone) | the same trees |
| power at the workload, func, typical | 78.5 mW, 72 mW or less | 70.92 mW (estimate) | 66.20 mW (estimate) |
| electrode latency and frame interval | 268 cycles or less, 256 | 266 and 256 cycles | 266 and 256 cycles |
| tone latency and frame interval | 300 cycles or less, 320 or less | 281 and 272 cycles | the same |
| static IR drop | 3% a rail | 0.38% | 0.35% |
| outline, pins, pin order | release 1.4's | unchanged (2,272.80 x 1,149.12 um, 310 pins) | the same layout |
| clock-pin slew at typ | 150 ps or less | 98.1 ps | the same |
| routing, antennas, DRC, LVS | clean | clean | clean |
| line and branch coverage | 90% | 100% and 100% | bench only |
| mutants caught | every one, or an argument | 93.3% and 90% of the control draw; survivors 5, 17, 105 and 107, argued in the run 21 and run 24 records | not run |
| any placed cell to the nearest spare cluster or group | 150 um or less, round the macros | 136.0 um | the same layout |
| any register to the nearest unused spare flip-flop of its clock | 225 um or less, round the macros | 205.5 um | the same layout |
| cells, area, utilization | | 45,659 placed, 679,079 um2 of cells, 60.6% | the same |

Every figure comes from run 31 at commit 39c7c7b: sign-off's reports, and the clock targets and scan enable timing
of `make signoff` on sign-off's parasitics. Run 31's sign-off figures equal run 29's, since the final database is
the same. SRAM figures come from the kit's Liberty views. Power rests on activity from a zero-delay
simulation and is an estimate. The release notes (Release 2.0) hold the table of every mode and corner against
release 1.4.

## Releases

| release | commit | change | clean run |
|---|---|---|---|
| 1.0 | 60c84df | first release | run 14 |
| 1.1 | f948c1b | clip bits 12 and 13, a functional ECO on release 1.0's final database | run 16 |
| 1.2 | e97d5f2 | clock power recovery | run 19 (also run 18) |
| 1.3 | eb2bfc2 | spare cells for metal-only changes | runs 21 and 22 |
| 1.4 | b5505e7 | status bit 14, `RING_UNDEFINED`, a metal-only change on release 1.3's final database | run 24 |
| 2.0 | 5ac7c12 | 150 MHz speed grade, signed off at 150 MHz and 137.5 MHz from one final database | run 29 |
| 2.1 | 39c7c7b | `scan_en` timed in shift and capture by an own check and bounded in the flow's repair; release 2.0's final database | run 31 |

A release is rebuilt from its commit: in a clone of the repository, `git checkout 39c7c7b` followed by
`make signoff` rebuilds release 2.1 from synthesis to GDS and signs it off at both grades, and `make handoff` then
writes its views. Commit 5ac7c12 rebuilds release 2.0 in the same way. Releases 1.3 and 1.4 are both rebuilt from commit b5505e7, and the release notes say how each
earlier release is rebuilt.

## Sign-off and open items

Sign-off is the installed `signoff` command, which the project needs and does not copy or wrap (`signoff help`).
Only a run that ends SIGNOFF PASS is sign-off. `make signoff` runs it on the rebuilt block at both grades together
with the project's own checks. Open items stand in `signoff/pending`, which is empty, so it holds no row of the
project's own checks and no `tool:` row. The integration notes list the known weaknesses (Open items).

## Using it

The tools come from the machine: OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, the
IHP SG13G2 kit and `signoff`. `.ci/run` installs make and pytest and calls `make ci`, which is the project's test
command. `GRADE=150` (the default) or `GRADE=137` chooses the speed grade of the flow and of the own checks.

| command | what it does |
|---|---|
| `make ci` | the landing test: model tests and the clip cases against their generator, the lock, design and bench at both grades, coverage and mutants at the 150 MHz grade, the OCC and four-state simulations, the register-copy check, the flow through global placement with its checks, the grades' constraint comparison, the scan flush, each own check on its bad input, and the early sign-off run |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages at the grade chosen; each restarts from the database of the stage before and reruns only when the content of its inputs changes. `eco` is the timing ECO on the routed database, and `final` streams the GDS from it |
| `make signoff` | rebuilds the block to GDS at the 150 MHz grade and runs `signoff run` for `xpc_150` and `xpc` side by side (both recorded in `runs/signoff.csv`), then the own checks: scan flush, four-state simulation, OCC simulation on the RTL and the final netlist, clock insertion and skew on sign-off's parasitics, the floorplan targets, the SRAM pin, clock-net and synchronizer report, the worst paths of each mode, the grid currents and the scan enable timing with its bad input, and at the 137.5 MHz grade the OCC simulation, clock targets, worst paths and scan enable timing again |
| `make grade-sdc`, `bad-grade-sdc` | each mode's constraints written at both grades, the scan enable and the flow's tree-on constraints among them, must differ only in `clk_wave`'s period and uncertainty and in the scan enable bound; the check on a crossing left at 7.272 ns |
| `make copy-check`, `bad-copy-check` | the sequencer's register copies, one flip-flop each in the synthesized netlist; the check with `keep` removed from one copy |
| `make handoff` | the views for the chip's top level in `build/handoff/`: routed GDS, LEF abstract, Liberty of each mode at slow, typical and fast, netlists with and without physical cells, SPEF of each corner and the SDC of each mode at both grades; `make handoff-check` compares them with the block, and `make handoff-bad-inputs` shows that check failing |
| `make abstract-compare`, `bad-abstract-compare` | the LEF abstract's outline and every pin against release 1.4's pin table (`doc/generated/release_1_4_pins.tsv`); the comparison on an abstract with one pin moved |
| `make release-table RUN="run NN" RELEASE_BEFORE=...`, `bad-release-table` | the table of both grades against release 1.4 for a run record, from the sign-off reports |
| `make power-domains RUN="run NN"`, `bad-power-domains` | power at the workload by clock domain and by registers, clock network, other logic and SRAMs |
| `make power-breakdown`, `bad-power` | power by instance from the sign-off run: clock cells by domain, level and cell, chains, register banks, SRAM port duties |
| `make layout-picture` | writes `runs/xpc_routed.png`, the picture of the final layout |
| `make spare-picture`, `make spare-list RUN="run NN"` | the spare clusters and groups highlighted (`runs/xpc_spares.png`) and listed (`doc/generated/spares.rst`) |
| `make clock-tables RUN="run NN"` | the clock-skew and mean-arrival tables of the specification and the integration notes |
| `make function` | `signoff run` with lock, design, bench, coverage and mutants at the 150 MHz grade, and lock, design and bench at the 137.5 MHz grade |
| `python3 scripts/failing_endpoints.py` | the failing `clk_wave` endpoints of a globally routed database by class (the trial of the 150 MHz grade) |

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench and the own simulation benches |
| `model/` | the bit-exact reference model and the generators of `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`), the scan enable constraints of the test modes for the own check, the flow's own, and one file for each speed grade |
| `flow/` | flow settings and hook scripts |
| `scripts/` | own checks and generators: floorplan targets with the spare rules, OCC, four-state and scan simulations, clock-tree targets, pin report, worst paths, grid currents, scan enable timing, the grades' constraints, the register copies, the power breakdowns, the release table, and the hand-off views and their check |
| `signoff/` | sign-off configurations of both grades, their shared part, the locked limits and open items |
| `doc/` | specification, interface manual, integration notes, release notes, design review; `doc/generated/` holds tables written by scripts from a run |
| `runs/` | run table, run records, layout pictures |
