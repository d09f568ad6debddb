# Tocantins-XPC

Tocantins-XPC is the beam-crosstalk and electrode-waveform precompensator of one trap zone of a trapped-ion
control chip, in IHP SG13G2. Its tone path multiplies each frame of 16 AOD amplitudes by the inverse crosstalk
matrix and scales each tone for the RF amplifier's cubic cross-compression, on two MAC lanes. Its electrode path
filters 32 DC electrode samples through an 8-tap FIR over each electrode and seven neighbours, on eight lanes, and
saturates them to DAC code. A register ring loads the coefficient memories, swaps the electrode pages and reports
status. The block `xpc` is one flat level with ten SRAMs and three functional clocks (`clk_wave` 137.5 MHz,
`clk_tone` 125 MHz, `clk_ring` 25 MHz) plus a scan clock.

![routed layout of release 1.3](runs/xpc_routed.png)

The current release is 1.3 (commit eb2bfc2), the block with spare cells for metal-only changes. Run 21 built it
with one `make signoff` from a clean checkout and ended SIGNOFF PASS with every own check passing, and run 22
repeated that at commit eb2bfc2 with the same final database. Release 1.4, which adds status bit 14
(`RING_UNDEFINED`) by a metal-only change on release 1.3's final database, is in progress. The release notes in
`doc/` describe every release with its runs and its table of results.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| electrode frame interval | 256 clk_wave cycles | 256 | bench `workload`, sign-off, run 21 |
| electrode latency | 268 cycles or less | 266 | as above |
| tone frame interval | 320 clk_tone cycles | 272 | as above |
| tone latency | 300 cycles or less | 281 | as above |
| outline | 2,612,000 um2 or less | 2,611,720 um2 (2,272.80 x 1,149.12 um) | sign-off, run 21 |
| ports, pins, pin order, outline, macro placement | release 1.2's | unchanged (the final DEF's pins, die and macros equal run 19's) | run 21 |
| size | about 31,000 cells | 33,057 logic cells, 1,619 spare cells | sign-off and floorplan check, run 21 |
| spare clusters and channel groups | clusters over the logic, groups in every channel at most 200 um apart | 53 clusters, 40 groups (four a macro, at most 196 um apart), 24,681 um2 | floorplan check, run 21 |
| any placed cell to the nearest spare cluster or group | 150 um or less, round the macros | 143.2 um | as above |
| any register to the nearest unused spare flip-flop of its clock | 225 um or less, round the macros | 201.3 um | as above |
| setup, every mode, slow, typical and fast | met | +0.089 ns (func and capture, slow) | sign-off, run 21 |
| hold, every mode, slow, typical and fast | met | +0.015 ns (fast, every mode) | sign-off, run 21 |
| insertion delay from the block pin | 3.0 ns or less | 2.43 ns (clk_wave), 2.74 ns (clk_tone), latest sink at slow | `make signoff-scripts`, run 21, on sign-off's parasitics |
| skew within each fast domain | 0.6 ns or less | 0.42 ns (clk_wave), 0.46 ns (clk_tone) at slow, every mode, spare flip-flops included | as above |
| clock-pin slew at typ | 150 ps or less | 105.1 ps | sign-off, run 21 |
| slew, capacitance, fanout | Liberty and SDC limits | no miss | sign-off, run 21 |
| SRAM pin cells in their capture bands | every one | every one | pin report, run 21 |
| clock nets round a macro | none | none | pin report, run 21 |
| synchronizer stages side by side | 25 um or less apart | every one | pin report, run 21 |
| routing, antennas, DRC, LVS | clean | clean | sign-off, run 21 |
| static IR drop | 3% a rail | 0.35% (4.2 mV) | sign-off, run 21, fed at both ends of every TopMetal1 strap |
| power at the workload, func, typical | 72 mW or less | 68.4 mW (estimate; release 1.2 66.9 mW) | sign-off, run 21 |
| line and branch coverage | 90% | 100% and 100% | sign-off, run 21 |
| mutants caught | every one, or an argument | 28 of 30 and 19 of 20; survivors 5, 17 and 107 show no difference at any port, argued in the run 21 record | sign-off, run 21 |
| OCC simulation, RTL and final netlist | two full pulses, no runt | pass over 32 captures each | `make signoff-scripts`, run 21 |
| scan shift, 0011 flush | every chain, unused spares named | pass, 8 chains, 146 unused spare flip-flops unchained | as above |
| four-state simulation | no unknown control output after reset | pass | as above |

Every figure in the table comes from run 21 at commit e669074, and run 22 at release 1.3's commit eb2bfc2 gave the
same final database and figures. SRAM figures come from the kit's Liberty views. Power rests on activity from a
zero-delay simulation and is an estimate.

## Releases

| release | commit | change | clean run |
|---|---|---|---|
| 1.0 | 60c84df | first release | run 14 |
| 1.1 | f948c1b | clip bits 12 and 13, a functional ECO on release 1.0's final database | run 16 |
| 1.2 | e97d5f2 | clock power recovery | run 19 (also run 18) |
| 1.3 | eb2bfc2 | spare cells for metal-only changes | runs 21 and 22 |
| 1.4 | pending | status bit 14, `RING_UNDEFINED`, a metal-only change on release 1.3's final database | pending |

A release is rebuilt from its commit. In a clone of the repository, `git checkout e97d5f2` followed by
`make signoff` rebuilds release 1.2 from synthesis to GDS and signs it off, and `make handoff` then writes its
views. The other releases are rebuilt the same way from their commits. At commit f948c1b, `make signoff`
rebuilds release 1.0 and runs the clip ECO on its final database, so both are signed off (release notes,
Rebuilding a release).

## Sign-off and open items

Sign-off is the installed `signoff` command, which the project needs and does not copy or wrap (`signoff help`).
Only a run that ends SIGNOFF PASS is sign-off. `make signoff` runs it on the rebuilt block together with the
project's own checks. Open items stand in `signoff/pending`, which is empty, so it holds no row of the project's
own checks and no `tool:` row.

## Using it

The tools come from the machine: OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, the
IHP SG13G2 kit and `signoff`. `.ci/run` installs make and pytest and calls `make ci`, which is the project's test
command.

| command | what it does |
|---|---|
| `make ci` | the landing test: model tests and the clip cases against their generator, the bench, coverage and mutants through `signoff` (with the extra back-pressure run), the OCC and four-state simulations, the flow through global placement with its checks, the scan flush, each own check on its bad input, and the early sign-off run |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages; each restarts from the database of the stage before and reruns only when the content of its inputs changes. `eco` is the timing ECO on the routed database, and `final` streams the GDS from it |
| `make signoff` | rebuilds the block to GDS, runs `signoff run signoff/xpc.toml` in full (recorded in `runs/signoff.csv`) and the project's own checks on the final database: scan flush, four-state simulation, OCC simulation on the RTL and on the final netlist, clock insertion and skew on sign-off's parasitics, the floorplan targets, the SRAM pin, clock-net and synchronizer report, the worst paths of each mode and the grid currents |
| `make power-breakdown`, `bad-power` | power by instance from the sign-off run: clock cells by domain, level and cell, chains, register banks with their load fractions, SRAM port duties, and with `POWER_BEFORE` and `POWER_BEFORE_ODB` a before-and-after table against an earlier run; the breakdown on a truncated instance list |
| `make handoff` | the views for the chip's top level in `build/handoff/`: routed GDS, LEF abstract, Liberty of each mode at slow, typical and fast, netlists with and without physical cells, SPEF of each corner and the SDC of each mode; `make handoff-check` compares them with the block, and `make handoff-bad-inputs` shows that check failing |
| `make layout-picture` | writes `runs/xpc_routed.png`, the picture of the final layout, from the final database |
| `make spare-picture`, `make spare-list RUN="run NN"` | the final layout with the spare clusters and groups highlighted (`runs/xpc_spares.png`), and the spare list of the integration notes (`doc/generated/spares.rst`); `make bad-spare-list` shows the list failing on a database without spares |
| `make clock-tables RUN="run NN"` | the clock-skew and mean-arrival tables of the specification and the integration notes (`doc/generated/`), from a sign-off run; `make bad-clock-tables` shows them failing on a report without a figure and a truncated timing file |
| `make function` | `signoff run signoff/xpc.toml --only lock,design,bench,coverage,mutants` |
| `make clock-targets` | insertion and skew by mode and corner on the tree database |
| `make undefined-src`, `undefined-synth`, `undefined-function` | release 1.4's patched copy of the RTL, bench and model in `build/undefined/src`, its synthesis, and the function checks of its sign-off configuration |

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench and the own simulation benches |
| `model/` | the bit-exact reference model and the generators of `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) and the flow's own |
| `flow/` | flow settings and hook scripts |
| `scripts/` | own checks: floorplan targets with the spare rules, OCC, four-state and scan simulations, clock-tree targets, pin report, worst paths, grid currents, the power breakdown, the generators of `doc/generated/`, and the hand-off views and their check |
| `eco/` | release 1.4's patches and design file |
| `signoff/` | sign-off configurations of the block and of release 1.4's change, locked limits, open items |
| `doc/` | specification, interface manual, integration notes, release notes, design review; `doc/generated/` holds tables written by scripts from a run |
| `runs/` | run table, run records, layout pictures |
