# Tocantins-XPC

Tocantins-XPC is the beam-crosstalk and electrode-waveform precompensator of one trap zone of a trapped-ion
control chip, in IHP SG13G2. Its tone path multiplies each frame of 16 AOD amplitudes by the inverse crosstalk
matrix and scales each tone for the RF amplifier's cubic cross-compression, on two MAC lanes. Its electrode path
filters 32 DC electrode samples through an 8-tap FIR over each electrode and seven neighbours, on eight lanes, and
saturates them to DAC code. A register ring loads the coefficient memories, swaps the electrode pages and reports
status. The block `xpc` is one flat level with ten SRAMs and three functional clocks (`clk_wave` 137.5 MHz,
`clk_tone` 125 MHz, `clk_ring` 25 MHz) plus a scan clock.

![routed layout](runs/xpc_routed.png)

The design is routed to GDS and not yet signed off. The last full sign-off run (run 10) ends SIGNOFF OPEN: it
passes every check but two, which stand in `signoff/pending`: one SRAM input 3% over its slew limit and one SRAM output 8% over its
capacitance limit at the slow corner, and two capture registers whose clock slew at the typical corner is 285 ps
against 150. Setup and hold are met in every mode at the slow, typical and fast corners on extracted parasitics.
The RTL is frozen. Its last change is commit fb83cb4, and no run since has called for another.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| electrode frame interval | 256 clk_wave cycles | 256 | bench `workload` (sign-off, run 10) |
| electrode latency | 268 cycles or less | 266 | bench `workload` (sign-off, run 10) |
| tone frame interval | 320 clk_tone cycles | 272 | bench `workload` (sign-off, run 10) |
| tone latency | 300 cycles or less | 281 | bench `workload` (sign-off, run 10) |
| size | about 31,000 cells | 33,214 logic cells, 4,651 registers | sign-off, run 10 |
| setup and hold, every mode, slow, typical and fast | met | +0.112 ns setup, +0.034 ns hold | sign-off, run 10 |
| insertion delay from the block pin | 3.0 ns or less | 2.51 ns (clk_wave), 2.39 ns (clk_tone), latest sink at slow | `make signoff-scripts`, run 10, on sign-off's parasitics |
| skew within each fast domain | 0.6 ns or less | 0.52 ns (clk_wave), 0.38 ns (clk_tone) at slow | as above |
| clock-pin slew at typ | 150 ps or less | 285 ps at two of 4,651 pins | sign-off, run 10 (open) |
| slew, capacitance, fanout | Liberty and SDC limits | one slew and one capacitance miss at SRAM pins | sign-off, run 10 (open) |
| routing, antennas, DRC, LVS | clean | clean | sign-off, run 10 |
| static IR drop | 3% a rail | 0.48% (5.7 mV) | sign-off, run 10, fed at both ends of every TopMetal1 strap |
| power at the workload | reported | 84.7 mW (estimate) | sign-off, run 10 (typical corner) |
| line and branch coverage | 90% | 100% and 100% | sign-off, run 10 |
| OCC simulation, RTL and final netlist | two full pulses, no runt | pass over 32 captures each | `make signoff-scripts`, run 10 |
| scan shift, 0011 flush | every chain | pass, 8 chains, final netlist | `make signoff-scripts`, run 10 |
| four-state simulation | no unknown control output after reset | pass | `make signoff-scripts` |

SRAM figures come from the kit's Liberty views. Power rests on activity from a zero-delay simulation and is an
estimate. Open items are listed in `signoff/pending`.

## Using it

| command | what it does |
|---|---|
| `make ci` | the landing test: model tests, the bench and mutants through `signoff`, the OCC and four-state simulations, the flow through global placement with its checks, the scan flush, each own check on its bad input, and the early sign-off run |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages; each restarts from the database of the stage before and reruns only when the content of its inputs changes. `eco` is the timing ECO on the routed database, and `final` streams the GDS from it |
| `make signoff` | rebuilds every stage to GDS, runs `signoff run signoff/xpc.toml` in full (recorded in `runs/signoff.csv`) and then the project's own checks on the same build: scan flush, four-state simulation, OCC simulation on the RTL and on the final netlist, clock insertion and skew on sign-off's parasitics, and the floorplan targets |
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
| `scripts/` | own checks: floorplan targets, OCC, four-state and scan simulations, clock-tree targets |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface manual, design review |
| `runs/` | run table, run records, layout picture |
