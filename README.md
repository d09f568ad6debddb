# Tocantins-XPC

Tocantins-XPC is the beam-crosstalk and electrode-waveform precompensator of one trap zone of a trapped-ion
control chip, in IHP SG13G2. Its tone path multiplies each frame of 16 AOD amplitudes by the inverse crosstalk
matrix and scales each tone for the RF amplifier's cubic cross-compression, on two MAC lanes. Its electrode path
filters 32 DC electrode samples through an 8-tap FIR over each electrode and seven neighbours, on eight lanes, and
saturates them to DAC code. A register ring loads the coefficient memories, swaps the electrode pages and reports
status. The block `xpc` is one flat level with ten SRAMs and three functional clocks (`clk_wave` 137.5 MHz,
`clk_tone` 125 MHz, `clk_ring` 25 MHz) plus a scan clock.

![routed layout](runs/xpc_routed.png)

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

## Targets and results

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
| `make ci` | the landing test: model tests, the bench and mutants through `signoff`, the OCC and four-state simulations, the flow through global placement with its checks, the scan flush, each own check on its bad input, and the early sign-off run |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages; each restarts from the database of the stage before and reruns only when the content of its inputs changes. `eco` is the timing ECO on the routed database, and `final` streams the GDS from it |
| `make signoff` | rebuilds every stage to GDS, runs `signoff run signoff/xpc.toml` in full (recorded in `runs/signoff.csv`) and then the project's own checks on the same build: scan flush, four-state simulation, OCC simulation on the RTL and on the final netlist, clock insertion and skew on sign-off's parasitics, the floorplan targets, the SRAM pin and clock-net report, the worst paths of each mode and the grid currents |
| `make handoff` | the views for the chip's top level in `build/handoff/`: routed GDS, LEF abstract, Liberty of each mode at slow, typical and fast, netlists with and without physical cells, SPEF of each corner and the SDC of each mode; `make handoff-check` compares them with the block, and `make handoff-bad-inputs` shows that check failing |
| `make layout-picture` | writes `runs/xpc_routed.png`, the picture of the final layout, from the final database |
| `make function` | `signoff run signoff/xpc.toml --only lock,design,bench,coverage,mutants` |
| `make clock-targets` | insertion and skew by mode and corner on the tree database |

`.ci/run` installs what it needs and calls `make ci`, which is the project's test command. The tools come from
the machine: OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit.
The installed `signoff` command is the project's sign-off and is needed to run it.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench and the own simulation benches |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) and the flow's own |
| `flow/` | flow settings and hook scripts |
| `scripts/` | own checks: floorplan targets, OCC, four-state and scan simulations, clock-tree targets, pin report, worst paths, grid currents, and the hand-off views and their check |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface manual, integration notes, design review |
| `runs/` | run table, run records, layout picture |
