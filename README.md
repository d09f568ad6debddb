# Tocantins-XPC

Tocantins-XPC is the beam-crosstalk and electrode-waveform precompensator of one trap zone of a trapped-ion
control chip, in IHP SG13G2. Its tone path multiplies each frame of 16 AOD amplitudes by the inverse crosstalk
matrix and scales each tone for the RF amplifier's cubic cross-compression, on two MAC lanes. Its electrode path
filters 32 DC electrode samples through an 8-tap FIR over each electrode and seven neighbours, on eight lanes, and
saturates them to DAC code. A register ring loads the coefficient memories, swaps the electrode pages and reports
status. The block `xpc` is one flat level with ten SRAMs and three functional clocks (`clk_wave` 137.5 MHz,
`clk_tone` 125 MHz, `clk_ring` 25 MHz) plus a scan clock.

![routed layout](runs/xpc_routed.png)

Release 1.3 is commit eb2bfc2, tagged `v1.3`. It adds spare cells, so that a later change of function can
be made on the signal wiring of Metal1 to Metal5 alone: 53 logic clusters over the logic and 40 channel groups
under the SRAMs' capture bands, 1,619 cells (146 scan flip-flops among them) and 24,681 um2. Its RTL, function,
ports, pins, pin order, outline and macro placement are release 1.2's. The spares are inserted after global
placement by `flow/spares.tcl`, tied, fixed and clocked by their place, every placed cell lies within 143.2 um of
a cluster or group and every register within 201.3 um of a spare flip-flop of its clock, measured round the
macros (specification, Spare cells). The integration notes list the clusters and groups and give the rules of a
metal-only change. Run 21 built it with one `make signoff` from a clean checkout of commit e669074 on 8 threads (60
minutes): `signoff run signoff/xpc.toml --record` ended SIGNOFF PASS (29 checks passed, the lock among them) and
every own check passed, the spare rules of the floorplan check and the scan simulation included. On that build
`signoff run signoff/xpc.toml --release` ended SIGNOFF PASS (30 checks passed), and `make handoff handoff-check
handoff-bad-inputs` passed, each bad input failing the check.
Power at the workload is 68.4 mW (estimate), against 66.9 mW for release 1.2 and the goal of 72 mW. The commits
from e669074 to eb2bfc2 change documents, add the generators of the spare list, the clock tables and the spare
picture, which `make signoff` does not run, and rewrite one bad input of the landing test. Run 22 repeated `make
signoff` from a clean checkout of eb2bfc2 (58 minutes): SIGNOFF PASS (29 checks passed, the lock among them), every
own check passed, and the final database is byte for byte run 21's.

![routed layout with the spare clusters in yellow and the channel groups in green](runs/xpc_spares.png)

Release 1.2 is commit e97d5f2, tagged `v1.2`. It recovers power at the bench's workload: 66.9 mW at the typical corner
(estimate), against release 1.1's 86.4 mW and the goal of 72 mW. Function, ports, pins, pin order and outline are
release 1.1's, and the RTL is release 1.1's too. The savings come from the clock tree: every clock buffer is sized
to its load after the SRAM clock pins join their leaves, the latency-balancing chains ahead of the OCC control
registers and the tree builder's dummy loads are removed, and the timing ECO repairs hold in shift as well as in
func. Clock gates on the register banks that load in few cycles and idle SRAM port enables were built and left out
(specification, Register bank clock gates and Power; run 17 record). Run 18 built it from a clean checkout of
commit 8849594 on 8 threads. The timing ECO stopped on one register output at 0.31 pF against its 0.30 pF limit, the
ECO gained a drive-strength step for such drivers (commit f67e67c), and `make signoff` went on in the same build
folder, where every earlier stage kept its database because its inputs' content had not changed. Sign-off then
failed only on the crossings check, because the clip toggles' crossing entry had stayed in release 1.1's ECO
configuration. With that entry (commit e97d5f2) `signoff run signoff/xpc.toml --record` ran again on the same build and
ended SIGNOFF PASS (29 checks passed). `signoff run signoff/xpc.toml --release` on that build ended SIGNOFF PASS
(30 checks passed, the record among them).
`make handoff handoff-check handoff-bad-inputs` passed on release 1.2's views, each bad input failing the check.
Every own check passed on the final database. Run 19 then built release 1.2 with one `make signoff` from a clean
checkout of commit 8f5e758, which differs from e97d5f2 only in documents (71 minutes on 8 threads): SIGNOFF PASS
(29 checks passed, the lock among them) and every own check passed, on a final database byte for byte run 18's. The
run 18 and run 19 records give the figures and the before-and-after tables.

Release 1.0 is commit 60c84df, tagged `v1.0`. Run 14 built it with one `make signoff` from a clean checkout
(72 minutes on 8 threads): `signoff run signoff/xpc.toml --record` ended SIGNOFF PASS (29 checks passed) and
every own check passed on the same build. On that build `signoff run signoff/xpc.toml --release` ended SIGNOFF
PASS (30 checks passed, the record among them), and `make handoff-check` passed on the hand-off views, with each
of its bad inputs failing it. Signed off are function, timing in the func, shift and capture modes at the slow,
typical and fast corners, clocks, electrical rules, routing, DRC, LVS, antennas, IR drop, power and the outline
goal. `signoff/pending` is empty. Open, and left to the chip: metal density, which sign-off does not check, and
antenna ratios across the block's edge, which depend on the chip's routing (see the integration notes, Open
items). A stricter reading of the kit's antenna deck finds two nets inside the block at up to 202.9 against the
ratio of 200, which the kit's deck passes (run 14 record). The RTL is frozen. Its last change is commit fb83cb4.

Release 1.1 is commit f948c1b, tagged `v1.1`. It adds two clear-on-read status bits, `ELEC_CLIPPED` (bit 12)
and `TONE_CLIPPED` (bit 13), which tell the software that an electrode pass or a tone frame was saturated
(interface manual, Clip bits). It is a functional ECO on release 1.0's final database: release 1.0's RTL, bench,
model and flow scripts are unchanged, so `make` still rebuilds release 1.0, and the RTL, bench and model changes are
patches in `eco/clip/` that `make` applies to a copy under `build/clip/src`. The ECO stage copies the new logic's
cones from the patched synthesis into the routed database, places the 564 added cells in free sites with every
release 1.0 cell locked, stitches the 13 new registers into chains of their own domains, and routes the changed nets
and the clock nets with a non-default rule again. No port, pin, pin order, outline, frame interval or latency
changes. Run 16 built both releases with one `make signoff` from a clean checkout (81 minutes on 8 threads): `signoff run
signoff/xpc.toml` and `signoff run signoff/xpc_clip.toml` each ended SIGNOFF PASS, the ECO's frozen check held
release 1.0's ports, pins, pin order, outline, placement and clock tree (13 new sinks excepted with their reason),
and every own check passed on both final databases. The clone stood apart from the lock folder, so sign-off marked
its lock check not applicable there, and `signoff lock` passed in the project's checkout. On the same build
`signoff run signoff/xpc_clip.toml --release` ended SIGNOFF PASS (30 checks passed, the record among them), and
`make handoff-check` passed on release 1.1's views, with each of its bad inputs failing it. `signoff/pending`
stays empty. The specification (Release 1.1) derives the ECO's goals, and
the run 15 and run 16 records give the ECO's development and its figures before and after.

![cells added by the clip ECO, highlighted](runs/xpc_clip_eco.png)

## Release 1.3 targets and results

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
same final database and figures. SRAM figures come from the kit's Liberty views.
Power rests on activity from a zero-delay simulation and is an estimate. The run 21 record compares release 1.3
with release 1.2 (run 19) figure by figure.

## Release 1.2 targets and results

| target | required | release 1.1 (run 16) | release 1.2 (run 18) | release 1.2 (run 19, clean build) |
|---|---|---|---|---|
| power at the workload, func, typical | 72 mW or less | 86.4 mW | 66.9 mW (estimate) | 66.9 mW (estimate) |
| setup, every mode and corner | met | +0.077 ns | +0.148 ns | +0.148 ns |
| hold, every mode and corner | met | +0.002 ns (shift, fast) | +0.026 ns | +0.026 ns |
| insertion delay at slow, wave / tone | 3.0 ns or less | 2.21 / 2.54 ns | 2.39 / 2.76 ns | 2.39 / 2.76 ns |
| skew at slow, wave / tone | 0.6 ns or less | 0.24 / 0.35 ns | 0.37 / 0.49 ns | 0.37 / 0.49 ns |
| frame intervals and latencies | 256, 268, 320, 300 cycles or less | 256, 266, 272, 281 | 256, 266, 272, 281 | 256, 266, 272, 281 |
| synchronizer stages side by side | 25 um or less apart (pin report) | 94 um at most | pass | pass |
| ports, pins, pin order, outline | release 1.1's | | unchanged | unchanged |

Run 18's figures come from `make signoff` and the sign-off runs named in its record. Run 19 is one `make signoff`
from a clean checkout, whose final database is byte for byte run 18's. Power rests on zero-delay activity and is an
estimate.

## Release 1.1 targets and results

| target | required | measured | run |
|---|---|---|---|
| electrode and tone frame interval, latency | 256, 268, 320, 300 cycles or less | 256, 266, 272, 281 | bench `workload`, sign-off, run 16 |
| clip bits | as the interface manual gives them | bench `clip` and every status read of the other runs pass, on the RTL and on the final netlist | sign-off `bench` and `gatesim`, run 16 |
| outline, ports, pins, pin order | release 1.0's | unchanged | sign-off `frozen`, run 16 |
| placement and clock tree of release 1.0's cells | unchanged | unchanged; 13 new clock sinks excepted | sign-off `frozen`, run 16 |
| cells added | 587 or less | 564 | sign-off `frozen` and `goals`, run 16 |
| nets routed again | 1,265 or less | 1,108 | as above |
| cells removed, resized, moved | 0 | 0, 0, 0 | as above |
| setup, every mode, slow, typical and fast | met | +0.077 ns (func and capture, slow) | sign-off, run 16 |
| hold, every mode, slow, typical and fast | met | +0.002 ns (shift, fast) | sign-off, run 16 |
| insertion delay from the block pin | 3.0 ns or less | 2.21 ns (clk_wave), 2.54 ns (clk_tone), latest sink at slow | `make clip-signoff-scripts`, run 16 |
| skew within each fast domain | 0.6 ns or less | 0.24 ns (clk_wave), 0.35 ns (clk_tone) at slow, every mode | as above |
| clock-pin slew at typ | 150 ps or less | 137.6 ps | sign-off, run 16 |
| slew, capacitance, fanout | Liberty and SDC limits | no miss | sign-off, run 16 |
| routing, antennas, DRC, LVS | clean | clean | sign-off, run 16 |
| static IR drop | 3% a rail | 0.48% (5.8 mV) | sign-off, run 16 |
| power at the workload | reported | 86.4 mW (estimate) | sign-off, run 16 (typical corner) |
| line and branch coverage | 90% | 100% and 100% | sign-off, run 16 |
| mutants caught | every one, or an argument | 28 of 30 and 19 of 20; survivors 5, 17 and 107 are release 1.0's 5, 15 and 106, argued in the run 12 record | sign-off, run 16 |
| OCC simulation, RTL and final netlist | two full pulses, no runt | pass over 32 captures each | `make clip-signoff-scripts`, run 16 |
| scan shift, 0011 flush | every chain, release 1.0's order kept | pass, 8 chains, 13 new cells (chains 1, 3 and 4) | as above |
| four-state simulation | no unknown control output after reset | pass | as above |

## Release 1.0 targets and results

| target | required | measured | run |
|---|---|---|---|
| electrode frame interval | 256 clk_wave cycles | 256 | bench `workload`, sign-off, run 14 |
| electrode latency | 268 cycles or less | 266 | as above |
| tone frame interval | 320 clk_tone cycles | 272 | as above |
| tone latency | 300 cycles or less | 281 | as above |
| outline | 2,612,000 um2 or less | 2,611,720 um2 (2,272.80 x 1,149.12 um) | sign-off, run 14 |
| size | about 31,000 cells | 33,214 logic cells | sign-off, run 14 |
| setup, every mode, slow, typical and fast | met | +0.073 ns (func and capture, slow) | sign-off, run 14 |
| hold, every mode, slow, typical and fast | met | +0.004 ns (shift, fast) | sign-off, run 14 |
| insertion delay from the block pin | 3.0 ns or less | 2.21 ns (clk_wave), 2.54 ns (clk_tone), latest sink at slow | `make signoff-scripts`, run 14, on sign-off's parasitics |
| skew within each fast domain | 0.6 ns or less | 0.25 ns (clk_wave), 0.36 ns (clk_tone) at slow, every mode | as above |
| clock-pin slew at typ | 150 ps or less | 137.5 ps (284.6 ps in run 10) | sign-off, run 14 |
| slew, capacitance, fanout | Liberty and SDC limits | no miss; SRAM pins at most 0.32 ns of 0.595 and 13 fF of 64 at slow | sign-off, run 14 |
| SRAM pin cells in their capture bands | every one | every one; longest SRAM pin net 55 um (1,503 um in run 10) | pin report, run 14 |
| clock nets round a macro | none | none (61 clock pins in run 10) | pin report, run 14 |
| routing, antennas, DRC, LVS | clean | clean | sign-off, run 14 |
| static IR drop | 3% a rail | 0.48% (5.8 mV) | sign-off, run 14, fed at both ends of every TopMetal1 strap |
| power at the workload | reported | 86.4 mW (estimate) | sign-off, run 14 (typical corner) |
| line and branch coverage | 90% | 100% and 100% | sign-off, run 14 |
| mutants caught | every one, or an argument | 27 of 30 and 19 of 20; survivors 5, 7, 15 and 106 argued in the run 12 record | sign-off, run 14 |
| OCC simulation, RTL and final netlist | two full pulses, no runt | pass over 32 captures each | `make signoff-scripts`, run 14 |
| scan shift, 0011 flush | every chain | pass, 8 chains, final netlist | `make signoff-scripts`, run 14 |
| four-state simulation | no unknown control output after reset | pass | `make signoff-scripts`, run 14 |

Every figure in the table comes from run 14 at commit 60c84df. SRAM figures come from the kit's Liberty views. Power rests on activity from a zero-delay simulation and is an
estimate. Sign-off's `clock_skew_ns` (0.77 ns) is not the domain skew above: its late end is an OCC control
register on the raw clock, as the specification's clock-tree section explains.

## Using it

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

Each release rebuilds from its own tag. `git checkout v1.0` (commit 60c84df) and `make signoff`
rebuild release 1.0 and sign it off. `git checkout v1.1` (commit f948c1b) and `make signoff` rebuild release 1.0,
run the clip ECO on its final database and sign both off, and `make handoff` there writes release 1.1's views.
`git checkout v1.2` (commit e97d5f2) and `v1.3` (commit eb2bfc2) each rebuild and sign off their release
with `make signoff`, and `make handoff` writes its views. Tags are local to the repository in which they were made,
so the commits are named as well.

A metal-only change of release 1.3 lists the spares that it uses in `flow/spares_used.txt`, which the floorplan
check and the scan simulation read (integration notes, Metal-only changes).

`.ci/run` installs what it needs and calls `make ci`, which is the project's test command. The tools come from
the machine: OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit.
The installed `signoff` command is the project's sign-off and is needed to run it.

The bench holds twelve runs, the most that sign-off takes, and the clip run took the place of the second
back-pressure run (seed 6). That run stands in `signoff/xpc.toml` as an extra bench of the same bench with its
plusargs, so it counts for coverage and mutants in every sign-off run, and it does not run at `--release`, where
sign-off takes the design file's twelve runs alone.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench and the own simulation benches |
| `model/` | the bit-exact reference model and the generators of `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) and the flow's own |
| `flow/` | flow settings and hook scripts |
| `scripts/` | own checks: floorplan targets with the spare rules, OCC, four-state and scan simulations, clock-tree targets, pin report, worst paths, grid currents, the power breakdown, the generators of `doc/generated/`, and the hand-off views and their check |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface manual, integration notes, design review; `doc/generated/` holds tables written by scripts from a run |
| `runs/` | run table, run records, layout pictures |
