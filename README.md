# Tocantins-XPC

Tocantins-XPC is the beam-crosstalk and electrode-waveform precompensator of one trap zone of a trapped-ion
control chip, in IHP SG13G2. Its tone path multiplies each frame of 16 AOD amplitudes by the inverse crosstalk
matrix and scales each tone for the RF amplifier's cubic cross-compression, on two MAC lanes. Its electrode path
filters 32 DC electrode samples through an 8-tap FIR over each electrode and seven neighbours, on eight lanes, and
saturates them to DAC code. A register ring loads the coefficient memories, swaps the electrode pages and reports
status. The block `xpc` is one flat level with ten SRAMs and three functional clocks (`clk_wave` 137.5 MHz,
`clk_tone` 125 MHz, `clk_ring` 25 MHz) plus a scan clock.

![routed layout of release 1.4, with the spares that it uses and the nets that it routes again highlighted](runs/xpc_undefined_die.png)

The current release is 1.4 (commit b5505e7). It adds status bit 14, `RING_UNDEFINED`, which records a header with
a reserved opcode or an undefined command, to release 1.3 by a metal-only change on release 1.3's final database:
12 spare cells are wired in and exactly 33 nets are routed again, and no cell is added, removed, resized or moved.
The masks that differ are Metal1 to Metal5 and Via1 to Via4. Run 24 built both releases with one `make signoff`
from a clean checkout at that commit and ended SIGNOFF PASS for `xpc` (release 1.3) and `xpc_undefined` (release
1.4), with every own check passing on both final databases. The release notes in `doc/` describe every release
with its runs and its table of results.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| electrode frame interval | 256 clk_wave cycles | 256 | bench `workload`, sign-off of `xpc_undefined`, run 24 |
| electrode latency | 268 cycles or less | 266 | as above |
| tone frame interval | 320 clk_tone cycles | 272 | as above |
| tone latency | 300 cycles or less | 281 | as above |
| outline | 2,612,000 um2 or less | 2,611,720 um2 (2,272.80 x 1,149.12 um) | sign-off, run 24 |
| cells, places, fill, clock tree, ports, pins, pin order, outline against release 1.3 | unchanged | unchanged: 0 cells added, removed, resized and moved | sign-off's frozen check, run 24 |
| wiring against release 1.3 | only the nets that the change alters | 33 nets routed again, every other net and grid shape held on every routing and cut layer | as above |
| masks that differ from release 1.3's | metal and via layers only | Metal1 to Metal5, Via1 to Via4 | layer XOR of the two GDS files, run 24 |
| spare cells | spares for later changes | 12 of 1,619 used, 145 spare flip-flops unused | floorplan check, run 24 |
| any placed cell to the nearest spare cluster or group | 150 um or less, round the macros | 143.2 um | as above |
| any register to the nearest unused spare flip-flop of its clock | 225 um or less, round the macros | 201.3 um | as above |
| setup, every mode, slow, typical and fast | met | +0.089 ns (func and capture, slow) | sign-off, run 24 |
| hold, every mode, slow, typical and fast | met | +0.015 ns (fast, every mode) | sign-off, run 24 |
| insertion delay from the block pin | 3.0 ns or less | 2.43 ns (clk_wave), 2.74 ns (clk_tone), latest sink at slow | `make undefined-signoff-scripts`, run 24, on sign-off's parasitics |
| skew within each fast domain | 0.6 ns or less | 0.42 ns (clk_wave), 0.46 ns (clk_tone) at slow, every mode | as above |
| clock-pin slew at typ | 150 ps or less | 105.1 ps | sign-off, run 24 |
| slew, capacitance, fanout | Liberty and SDC limits | no miss; the tapped nets reach 8 loads at most | sign-off, run 24 |
| SRAM pin cells in their capture bands | every one | every one | pin report, run 24 |
| clock nets round a macro | none | none | pin report, run 24 |
| synchronizer stages side by side | 25 um or less apart | every one | pin report, run 24 |
| routing, antennas, DRC, LVS | clean | clean | sign-off, run 24 |
| static IR drop | 3% a rail | 0.35% (4.2 mV) | sign-off, run 24, fed at both ends of every TopMetal1 strap |
| power at the workload, func, typical | 72 mW or less | 68.4 mW (estimate, as release 1.3) | sign-off, run 24 |
| equivalence with the patched RTL | proved | proved, with scan held off | sign-off, run 24 |
| line and branch coverage | 90% | 100% and 100% | sign-off, run 24 |
| mutants caught | every one, or an argument | 28 of 30 and 18 of 20; survivors 5, 17, 105 and 107, argued in the run 21 and run 24 records | sign-off, run 24 |
| OCC simulation, RTL and final netlist | two full pulses, no runt | pass over 32 captures each | `make undefined-signoff-scripts`, run 24 |
| scan shift, 0011 flush | every chain, unused spares named | pass, 8 chains, chain 3 at 145 cells with the used spare flip-flop | as above |
| four-state simulation | no unknown control output after reset | pass | as above |

Every figure in the table comes from run 24 at commit b5505e7. Release 1.3's final database in run 24 is byte for
byte run 22's. SRAM figures come from the kit's Liberty views. Power rests on activity from a zero-delay simulation
and is an estimate.

## Releases

| release | commit | change | clean run |
|---|---|---|---|
| 1.0 | 60c84df | first release | run 14 |
| 1.1 | f948c1b | clip bits 12 and 13, a functional ECO on release 1.0's final database | run 16 |
| 1.2 | e97d5f2 | clock power recovery | run 19 (also run 18) |
| 1.3 | eb2bfc2 | spare cells for metal-only changes | runs 21 and 22 |
| 1.4 | b5505e7 | status bit 14, `RING_UNDEFINED`, a metal-only change on release 1.3's final database | run 24 |

A release is rebuilt from its commit. In a clone of the repository, `git checkout e97d5f2` followed by
`make signoff` rebuilds release 1.2 from synthesis to GDS and signs it off, and `make handoff` then writes its
views. The other releases are rebuilt the same way from their commits. At commit f948c1b, `make signoff`
rebuilds release 1.0 and runs the clip ECO on its final database, so both are signed off (release notes,
Rebuilding a release). From commit b5505e7, `make signoff` rebuilds release 1.3 and runs release 1.4's change on
its final database, so both are signed off, and `make undefined-handoff` writes release 1.4's views.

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
| `make ci` | the landing test: model tests and the clip cases against their generator, release 1.4's patched model tests, the bench, coverage and mutants through `signoff` for release 1.3 and for release 1.4's patched copy (with the extra back-pressure run), the OCC and four-state simulations, the flow through global placement with its checks, the scan flush, each own check on its bad input, and the early sign-off run |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages; each restarts from the database of the stage before and reruns only when the content of its inputs changes. `eco` is the timing ECO on the routed database, and `final` streams the GDS from it |
| `make signoff` | rebuilds release 1.3 to GDS, runs `signoff run signoff/xpc.toml` in full (recorded in `runs/signoff.csv`) and the project's own checks on the final database, then runs release 1.4's change and its sign-off and own checks the same way. The own checks are: scan flush, four-state simulation, OCC simulation on the RTL and on the final netlist, clock insertion and skew on sign-off's parasitics, the floorplan targets, the SRAM pin, clock-net and synchronizer report, the worst paths of each mode and the grid currents |
| `make power-breakdown`, `bad-power` | power by instance from the sign-off run: clock cells by domain, level and cell, chains, register banks with their load fractions, SRAM port duties, and with `POWER_BEFORE` and `POWER_BEFORE_ODB` a before-and-after table against an earlier run; the breakdown on a truncated instance list |
| `make handoff` | the views for the chip's top level in `build/handoff/`: routed GDS, LEF abstract, Liberty of each mode at slow, typical and fast, netlists with and without physical cells, SPEF of each corner and the SDC of each mode; `make handoff-check` compares them with the block, and `make handoff-bad-inputs` shows that check failing |
| `make layout-picture` | writes `runs/xpc_routed.png`, the picture of the final layout, from the final database |
| `make spare-picture`, `make spare-list RUN="run NN"` | the final layout with the spare clusters and groups highlighted (`runs/xpc_spares.png`), and the spare list of the integration notes (`doc/generated/spares.rst`); `make bad-spare-list` shows the list failing on a database without spares |
| `make clock-tables RUN="run NN"` | the clock-skew and mean-arrival tables of the specification and the integration notes (`doc/generated/`), from a sign-off run; `make bad-clock-tables` shows them failing on a report without a figure and a truncated timing file |
| `make function` | `signoff run signoff/xpc.toml --only lock,design,bench,coverage,mutants` |
| `make clock-targets` | insertion and skew by mode and corner on the tree database |
| `make undefined-src`, `undefined-synth`, `undefined-function`, `undefined-model-test` | release 1.4's patched copy of the RTL, bench and model in `build/undefined/src`, its synthesis, the function checks of its sign-off configuration and the patched model's tests |
| `make undefined-eco`, `undefined-final` | the change on release 1.3's final database (`flow/undefined_eco.py` with the mapping `flow/undefined_map.py`): spares joined, the changed nets routed with every other net held, then the finish and GDS steps of the flow variant `undefined` |
| `make undefined-signoff-run`, `undefined-signoff-scripts` | `signoff run signoff/xpc_undefined.toml` in full (recorded in `runs/signoff.csv`) and the own checks on the changed database, with the scan chains compared against release 1.3's |
| `make undefined-handoff` | release 1.4's views in `build/handoff_undefined/`, with their check and its bad inputs |
| `make undefined-layer-xor`, `undefined-table`, `undefined-picture` | the GDS layers that differ from release 1.3's, the before-and-after table against release 1.3 and the pictures of the change (`runs/xpc_undefined.png`, `runs/xpc_undefined_die.png`) |
| `make undefined-bad-inputs`, `bad-layer-xor`, `bad-undefined-table` | the change's own checks, the layer comparison and the table generator, each on its bad inputs |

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
