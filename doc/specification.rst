Tocantins-XPC specification
===========================

Tocantins-XPC is the precompensator of one trap zone of a trapped-ion control chip. Its tone path corrects each
frame of 16 AOD amplitudes for beam crosstalk and for the RF amplifier's cubic cross-compression. Its electrode
path filters the 32 DC electrode samples through an 8-tap FIR over each electrode and seven coupled neighbours
before they reach the DACs. A register ring loads the coefficients and reports status. The block ``xpc`` is one
flat level in IHP SG13G2 with ten SRAM macros. What is seen at its ports and registers is given in the
interface manual, which also gives the arithmetic that the reference model follows.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - target
     - value
   * - ``clk_wave``, ``clk_tone``, ``clk_ring``, ``clk_scan``
     - 6.666 ns (150 MHz grade) or 7.272 ns (137.5 MHz grade), 8.0 ns, 40 ns, 40 ns
   * - sign-off corners
     - slow (1.08 V, 125 C) with maximum RC, fast with minimum RC, 5% OCV
   * - setup uncertainty, hold uncertainty
     - 3% of the period, 50 ps
   * - skew within each fast domain, every mode
     - 0.6 ns
   * - insertion delay from the block pin, every mode
     - 3.0 ns
   * - electrode latency at 8 lanes
     - 268 ``clk_wave`` cycles
   * - tone latency
     - 300 ``clk_tone`` cycles
   * - electrode frame interval, tone frame interval
     - 256 and 320 cycles
   * - power at the workload, func, typical corner
     - 78.5 mW at the 150 MHz grade, 72 mW at the 137.5 MHz grade
   * - static IR drop
     - 3% a rail
   * - size
     - about 31,000 cells, ten SRAMs

Units
-----

The top module ``xpc`` holds five parts: the clock and reset unit, the electrode engine, the tone engine, the
ring node and the two ring handshakes. Each engine is a module that joins its units, so the top wires only
ports, clocks, resets and the two command channels.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - module
     - clock
     - contents
   * - ``xpc``
     - all
     - top; ties ``scan_out`` low until the chains are stitched
   * - ``xpc_clocks``
     - all
     - ``xpc_occ`` for ``clk_wave`` and ``clk_tone``, ``xpc_clock_mux`` for ``clk_ring``, three ``xpc_reset_sync``
   * - ``wave_engine``
     - clk_wave
     - ``wave_in``, ``wave_hist``, ``wave_coef``, ``wave_seq``, ``wave_lane`` x 8, ``wave_out``
   * - ``tone_engine``
     - clk_tone
     - ``tone_in``, ``tone_seq``, ``tone_lane`` x 2, ``tone_vec``, ``tone_out``, ``tone_coef``
   * - ``ring_node``
     - clk_ring
     - byte forwarding, packet decode, status register, sticky ring bits
   * - ``ring_bridge``
     - both
     - request and acknowledge handshake with held payload, status synchronizers; instances
       ``ring_wave_bridge`` and ``ring_tone_bridge``
   * - ``xpc_sram_1p256x64``, ``xpc_sram_2p256x32``, ``xpc_sram_1p64x64``
     - 
     - SRAM wrappers, BIST inputs inactive, ``*_DLY`` tied to 1
   * - ``xpc_clock_gate``, ``xpc_clock_mux``, ``xpc_sync``, ``xpc_reset_sync``
     - 
     - clock gate on ``sg13g2_slgcp_1``, clock mux on ``sg13g2_mux2_2``, two-flop synchronizer, reset synchronizer

``LANES`` is 8, set in ``xpc_pkg``. The locked electrode frame interval of 256 cycles is 2,048 products over 8
lanes, so 4 lanes (512 cycles) cannot meet it.

Module ports
~~~~~~~~~~~~

Every module below has the reset ``rst_n`` of its own domain, already synchronized. Command channels carry a
one-cycle ``cmd_valid`` with ``cmd_op``, ``cmd_addr`` and ``cmd_data`` held in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - module
     - ports
   * - ``wave_engine``
     - ``clk``, ``rst_n``, ``scan_en``; the ``elec_in_*`` and ``elec_out_*`` ports; ``cmd_valid``,
       ``cmd_op[1:0]`` (0 write, 1 clear, 2 select with the page in ``cmd_data[0]``, 3 clear error),
       ``cmd_addr[10:0]`` (``{e, m, k}``), ``cmd_data[15:0]``; ``status[3:0]`` =
       ``{error, busy, page, valid}``
   * - ``tone_engine``
     - ``clk``, ``rst_n``, ``scan_en``; the ``tone_in_*`` and ``tone_out_*`` ports; ``cmd_valid``,
       ``cmd_op[2:0]`` (0 write, 1 clear with the memory in ``cmd_addr[8]``, 2 hold, 3 release, 4 load-done,
       5 clear error), ``cmd_addr[8:0]`` (``{mem, row, col}``), ``cmd_data[15:0]``; ``status[4:0]`` =
       ``{hold, error, busy, held, valid}``
   * - ``ring_node``
     - ``clk``, ``rst_n``, ``ring_in[7:0]``, ``ring_out[7:0]``; for each engine ``X`` in ``wave``, ``tone``:
       ``X_req_valid``, ``X_req_payload`` (``{op, addr, data}``: 29 bits for wave, 28 for tone), ``X_busy``,
       ``X_dropped``, ``X_status``
   * - ``ring_bridge``
     - parameters ``PAYLOAD`` and ``STATUS``; ``ring_clk``, ``ring_rst_n``, ``far_clk``, ``far_rst_n``,
       ``scan_mode``; ``req_valid``, ``req_payload``, ``busy``, ``dropped`` (ring side); ``cmd_valid``,
       ``cmd_payload`` (far side); ``far_status`` in, ``ring_status`` out
   * - ``xpc_clocks``
     - the clock, reset and test input ports; ``wave_clk``, ``tone_clk``, ``ring_clk``, ``wave_rst_n``,
       ``tone_rst_n``, ``ring_rst_n``
   * - ``xpc_occ``
     - ``clk_func``, ``clk_scan``, ``scan_mode``, ``scan_en``, ``capture_enable``, ``clk_out``
   * - ``xpc_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``xpc_clock_mux``
     - ``clk0``, ``clk1``, ``select``, ``clk_out`` (``clk1`` when ``select`` is 1)
   * - ``xpc_sync``
     - ``clk``, ``rst_n``, ``d``, ``q``; two flip-flops
   * - ``xpc_reset_sync``
     - ``clk``, ``rst_in_n``, ``scan_mode``, ``rst_out_n``
   * - ``xpc_sram_1p256x64``, ``xpc_sram_1p64x64``
     - ``clk``, ``enable``, ``write``, ``addr``, ``wdata[63:0]``, ``wmask[63:0]``, ``rdata[63:0]``
   * - ``xpc_sram_2p256x32``
     - ``clk``; port A (write): ``a_enable``, ``a_addr[7:0]``, ``a_wdata[31:0]``; port B (read): ``b_enable``,
       ``b_addr[7:0]``, ``b_rdata[31:0]``

Electrode engine
----------------

The lanes work on consecutive electrodes. In pass ``q`` (0 to 3) lane ``j`` computes electrode ``8 q + j``. Within
a pass the taps run oldest first (``k`` = 7 down to 0), and within a tap the neighbours run ``m`` = 0 to 7, so
engine cycle ``c`` (0 to 255) of a frame is ``{q, 7 - k, m}``. Each lane accumulates its 64 products in one 40-bit
register that the first product of an electrode loads, so frames follow each other with no idle cycle.

The history memory is one ring of 256 words of 128 bits over four two-port macros. Word ``{slot[5:0],
group[1:0]}`` holds electrodes ``8 group`` ... ``8 group + 7`` of one frame, two electrodes a macro. An input beat
writes half a word through port A, and the engine reads whole words through port B. For a pass and tap the
engine reads the three aligned words ``group = q - 1, q, q + 1`` (modulo 4) and shifts the 24-electrode window
one electrode a cycle, so lane ``j`` at neighbour ``m`` takes window position ``j + m + 5``. A slot is written only
while it is outside the eight frames in use, so ports A and B never address the same word. Tap ``k`` of the
``n``-th frame started since reset (``n`` saturating at 7) reads as zero when ``k > n``. The electrode reset
returns the write slot to 0, and the first frame after the reset is written to slot 0. The engine addresses every
tap relative to the slot of the frame that it computes, so the slot numbers are not seen at the ports.

A coefficient page is 256 words of 128 bits over two macros: page 0 is C0 (lanes 0 to 3) and C1 (lanes 4 to 7),
page 1 is C2 and C3. Word ``c`` holds, for lane ``j``, ``coef[8 q + j][m][k]`` at bits ``16 (j mod 4)`` of the
lane's macro. A ring write of ``{e, m, k}`` is therefore word ``{e[4:3], 7 - k, m}`` with the bit mask of lane
``e[2:0]``.

SRAM clock-to-output is 5.15 to 5.57 ns at the slow corner, so read data goes straight into a capture register
at the macro pins, and the page select and window come one stage later. The lane multiply takes two stages.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - electrode latency, ``clk_wave`` cycles after the last input beat is accepted
     - cycles
   * - history write, address of coefficient word 0
     - 1
   * - 256 reads of the active page
     - 256
   * - SRAM capture, window and page select, multiply (two stages), accumulate
     - 5
   * - round and saturate, output beats 6 and 7
     - 3
   * - total, against 268 (the hub samples beat 7 at the next edge)
     - 265

The lane multiply is written as Booth partial products, a carry-save tree and the low 16 bits of the
carry-propagate add in its first stage, and the upper 16 bits with the low half's carry in its second (Release
2.0). The select that loads the first product of an electrode sits after the accumulator's adder, so its
fanout stays off the adder path. The 40-bit accumulate loop meets the clock only with the flow's parallel-prefix
adder map and its delay-driven mapping script, which synthesis keeps. Ring writes reach the SRAM in the cycle
that they arrive, so a reset one edge later cannot lose a write that the handshake has already delivered.
Coefficient reads happen only while a frame is computed.

Tone engine
-----------

Two lanes take rows ``2 r`` and ``2 r + 1``. A frame is four phases: ``y = M a`` (128 cycles), the squares (8
cycles), ``s = C p`` (128 cycles) and ``z = y g`` (8 cycles), 544 products in 272 cycles. The lanes multiply 17 by
17 bits into a 40-bit accumulator, which covers the headroom bit of ``y``, ``p`` and ``g``. A 64-bit word of either
tone memory holds the 2 x 2 coefficients that both lanes need for two cycles: word ``{r[2:0], c[2:0]}`` holds
``X[2r][2c]``, ``X[2r][2c+1]``, ``X[2r+1][2c]``, ``X[2r+1][2c+1]`` in bits 15:0, 31:16, 47:32 and 63:48. Each memory is
therefore read every second cycle.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - tone latency, ``clk_tone`` cycles after the last input beat
     - cycles
   * - port register, buffer swap
     - 2
   * - ``y = M a``, squares, ``s = C p`` and ``z = y g`` issued back to back (128 + 8 + 128 + 8)
     - 272
   * - SRAM capture alignment, operand register, multiply (two stages), accumulate, output register
     - 7
   * - total, against 300
     - 281

Each phase reads only results that are already registered, so the four phases follow each other with no idle
cycle and the lanes are busy 272 of every 272 cycles. Frames offered back to back are accepted every 272 cycles,
against the requirement of one frame every 320. The accumulator's clear loads a rounding constant for each phase
(2^13 for ``y``, 2^14 for ``p`` and ``z``, 2^30 + 2^14 for ``g``, where 2^30 is the added 32,768 at the output
scale), so rounding costs no stage. Each lane multiplier splits its second operand into slices of 7, 7 and 5 bits
and adds the partial products in the second stage.

Clocking and test
-----------------

Every clock is created on its own port. There is no generated clock and no multicycle or false path inside a
clock domain.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - mode
     - case analysis
     - ``clk_wave`` domain
     - ``clk_tone`` domain
     - ``clk_ring`` domain
   * - func
     - ``scan_mode`` 0, ``scan_en`` 0
     - ``clk_wave``
     - ``clk_tone``
     - ``clk_ring``
   * - shift
     - ``scan_mode`` 1, ``scan_en`` 1
     - ``clk_scan`` through the OCC
     - ``clk_scan`` through the OCC
     - ``clk_scan`` through the mux
   * - capture
     - ``scan_mode`` 1, ``scan_en`` 0
     - two ``clk_wave`` pulses
     - two ``clk_tone`` pulses
     - ``clk_scan`` through the mux

Each OCC is the root of its domain. Its clock gate passes the functional clock while ``scan_mode`` is 0. In
capture its control registers, which run on the raw functional clock and are held clear while ``scan_en`` is 1,
synchronize the fall of ``scan_en`` and open the gate for exactly two cycles when ``capture_enable`` is 1. The
gate's own test enable is tied low, so the functional input of the OCC's mux stays low through shift. The mux
selects ``clk_scan`` while ``scan_mode`` and ``scan_en`` are both 1, so it switches only while both inputs are
low. The lane clock gates have ``scan_en`` as their test enable. Each lane gate is enabled only while products of
a frame are in its engine's lanes, from the first operand register to the last accumulate, so the lanes are not
clocked while their engine is idle. This changes power only, because every sum starts by loading its
accumulator, so no port shows it.

Sign-off's modes hold ``scan_en`` by case analysis, so ``scan_en`` itself is timed by an own check, which reads
each test mode's constraints and then the mode's scan enable constraints (``xpc_shift_scan_enable.sdc``,
``xpc_capture_scan_enable.sdc``). These free ``scan_en`` and hold the OCC mux selects instead. Freed in a sign-off
mode, ``scan_en`` makes the crossing search take every scan port as 0, which drops the capture requests'
crossing from it. The tester changes ``scan_en`` at a fall of ``clk_scan``. In shift it has the tester's window of
the other test inputs against ``clk_scan``, counted from the registers' mean clock arrival as a value, because
``scan_en`` enables the lane gates ahead of registers in the tree and a reference pin there leaves the timer's
path search without end. In capture its fall has no input delay and is bounded from the pin to every register and
lane gate by the capturing clock:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - domain
     - bound from the pin
     - reason
   * - ``clk_wave``
     - 2 x 6.666 - 1 = 12.332 ns (13.544 ns at 137.5 MHz)
     - the OCC's first pulse comes two periods after the fall reaches it
   * - ``clk_tone``
     - 2 x 8 - 1 = 15 ns
     - as ``clk_wave``
   * - ``clk_ring``
     - 20 ns
     - captured by the rise of ``clk_scan`` after the fall at which ``scan_en`` changed

An OCC's control registers take the fall at a functional edge, set ``capture_start`` at the next, which opens the
gate, and pass the first pulse at the edge after that, so every scan enable and lane gate of the domain must see
the fall within two periods of its arrival at the OCC, less setup. The bound counts from the pin and leaves out
clock latency, so it is tighter than that rule by the fall's own arrival at the OCC and by the domain's insertion
delay behind the OCC's registers, which run on the raw clock. The 1 ns margin holds the clock's setup uncertainty,
which a path delay does not subtract, and the removal window of the first control register (at most 0.03 ns at
slow), in which it can still take the fall at that edge. There is no hold check in capture: the fall comes 20 ns
after the last shift edge, which shift times, and the rise comes after both OCCs have closed. The check measures,
at slow and fast on sign-off's parasitics, the latest arrival of each domain, the slack against the bound, the
slack against the rule itself (from the fall's earliest arrival at the first control register, with the
registers' clock arrivals) and shift's setup and hold, and holds the OCC mux select driver within the 20 ns for
which ``clk_scan`` stays low after the fall.

From the clock tree on, the flow adds a bound on ``scan_en`` to the shift tester window that it repairs with:
20 ns after the edge, where the tester's window ends, plus the ``clk_wave`` bound (32.332 ns), with
``clk_scan``'s 1.2 ns setup uncertainty applied. That uncertainty exceeds any register's clock arrival above the
mean, so the flow repairs the tree to a tighter bound than the check's. The OCC control registers run on the
functional clocks, which ``clk_scan`` does not reach, so their clear is bounded by the check only. Placement keeps
the tester's window alone: with the tighter bound in the flow's own constraints, the new slack on the still
unbuffered ``scan_en`` net reweighted the timing-driven global placement, and the whole layout moved (run 30).

Each reset pin passes through ``xpc_reset_sync`` in its own domain: two flip-flops without an asynchronous clear,
so the domain reset asserts and releases on the domain's clock. In ``scan_mode`` the domain reset comes from its
pin through a bypass mux, so shifting through the synchronizer never resets the domain. Each half of a ring
handshake is reset by its own domain's reset and by the other domain's reset synchronized to its own clock, so
both halves are in reset while either side is, and a reset never clears a register in a running domain between
its clock edges.

Clock crossings are limited to the ring handshakes, the status synchronizers and the reset synchronizers. The
payload of a handshake is held stable from the request until the acknowledge returns, so it is sampled by the far
domain only after a synchronized request. Each crossing is bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``.

Floorplan
---------

The core is sized from the first synthesis at 53% utilization, cells and macros together. The cells without buffers
and ties take 485,500 um2 and the ten SRAMs 859,000 um2, so the core is 2,536,800 um2. At 2:1 with the long edge
south that is 2,252.64 x 1,126.44 um (4,693 sites by 298 rows), inside a die of 2,272.80 x 1,149.12 um.

The SRAMs block Metal1 to Metal4 and have every signal pin on their lower edge, so a row of them across the die
would cut every vertical route. They are stacked in two columns against the west and east core edges, unrotated
with their pins facing south, and each has an 80 um channel below it for its capture registers, its input drivers
and its clock sub-tree. Each channel opens sideways into the centre column, which is 683 um wide between the
coefficient macros.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - column
     - north to south
     - height with channels
   * - west
     - C0, C2, H0, T0, T1
     - 2 x 118.78 + 136.97 + 2 x 64.36 + 5 x 80 = 903.25 um
   * - east
     - C1, C3, H1, H2, H3
     - 2 x 118.78 + 3 x 136.97 + 5 x 80 = 1,048.47 um

Both columns fit the 1,126.44 um core height. The flow finds each macro by its master and instance name and places
it from the north edge down. Lanes 0 to 3 take their coefficients from the west column and lanes 4 to 7 from the
east.

The south edge holds the four wide ports at a 4.8 um pitch with 19.2 um between groups, in the hub's order west to
east (tone in, electrode out, electrode in, tone out) and with data bits ascending. The electrode groups are
centred under the centre column. The north edge holds the clocks, resets, ring and test ports above the centre
column, with the tone clock and the test inputs to the west, the ring in the middle and the wave clock to the
east. Each OCC's gate and mux are fixed in the top row directly below their clock pin before placement, so the gate
drives only its mux and each tree starts at the north edge.

The top 30.24 um of each channel (eight rows), and as much under the lowest macro of each column, is the macro's
capture band. After global placement, every SRAM pin's capture register, tie cell and input driver is moved into
the band, within one band depth of its pin along the edge. A driver that also feeds other loads, such as the
coefficient write bus shared by four macros, gets a ``sg13g2_buf_2`` of its own in the band, so that no SRAM pin
net leaves its band. The move is made again after each repair, for the hold and repair buffers that then drive SRAM
pins. Soft blockages keep the global placer out of the channels and the lowest bands, because lane logic placed
there overflowed the channel mouths at global route and pushed SRAM pin cells out of the bands at legalization.
Legalization and repair can still use those rows.

No signal layer crosses an SRAM upright, so a net from one channel to another channel of the same column runs out
through both mouths, while the global placer prices it as a straight line through the macro.

The two stages of every synchronizer stand side by side in one row. This covers the reset synchronizers, the
request, acknowledge and status synchronizers of both ring handshakes, and each OCC's ``capture_sync`` and
``capture_start``, 24 pairs in all. After global placement, and before the chains are stitched, each first stage is
moved to the site beside its second stage, on the side from which it came. The placement improver that follows
legalization pulls a first stage back towards its driver in the other domain. On run 16's placement it left 11 of
the 22 pairs of release 1.0 no longer abutting, one of them 24.9 um apart, so both stages are held fixed for that
step and released after it. The move is made again after the repair that follows the clock tree.

The pin report fails when the centres of a synchronizer's stages lie more than 25 um apart, counted as x plus y.
Two abutting scan flip-flops stand 16.8 um apart, and 20.6 um when legalization puts one of them in the next row,
so the limit allows that step and nothing more. Release 1.1's final database has 11 synchronizers beyond it, the
farthest 145.9 um apart.

Power grid
----------

The grid has Metal1 followpin rails 0.44 um wide and vertical TopMetal1 straps 2.2 um wide, one VDD and one VSS
strap every 75.6 um (30 of each), which carry the block's supply pins. Every crossing of a rail with a strap of its
own net holds a via stack from Metal1 to TopMetal1, with five cuts on each of Via1 to Via4 and two TopVia1 cuts.
Over every SRAM, Metal5 horizontal straps 2.0 um wide at a 24 um pitch cross the macro's upright Metal4 supply pins
(VDD!, VDDARRAY!, VSS!) and join the TopMetal1 straps. TopMetal2 is left to the chip. Signals are routed on Metal2
to Metal5.

The chip's grid must join every TopMetal1 strap at least at both of its ends. The static drop is judged with the
supplies fed at exactly those points, 1 um inside the core, which is the weakest connection that the chip may make.

The sizes follow from the current at the workload. In run 10 the block draws 84.7 mW at the typical corner, with
activity from a zero-delay simulation, so every current and drop in this section is an estimate. Divided by the
1.08 V supply of the slow corner, that is 78.5 mA on each net, 11% more than at the typical corner's 1.2 V. The drop
budget is 3% of 1.08 V, which is 32.4 mV on each net.

The straps set the drop. Each strap is fed from both ends of its 1,125 um length, so with an even load its drop
peaks in the middle at one eighth of its current times its resistance, which is 10.7 ohm at 2.2 um. At the mean
load of 2.6 mA a strap that is 3.5 mV, and the heaviest strap of run 10 (centre column, 3.6 mA) drops 5.2 mV. The
drop grows with the ratio of pitch to width, and on its own it would allow about six times that ratio.

The width follows from the stacks rather than from the drop or the current density. The heaviest strap end carries
2.0 mA, for which 0.27 um of TopMetal1 would do at 125 C. A strap of 2.2 um holds two TopVia1 cuts across a rail,
which need 2.10 um (two 0.42 um cuts 0.42 um apart inside 0.42 um of TopMetal1 enclosure, SG13G2 Layout Rules,
section 5.21), and it leaves room for five cuts on each lower level. A stack is then 18 ohm, four levels of
five 20 ohm cuts and two 4 ohm TopVia1 cuts.

The pitch follows from the rails. A rail between two straps of its net carries at most the current of the cells on
that span, and that grows with the pitch. The heaviest span of run 10 lies in the top row under the ``clk_wave``
pin, where the tree's root buffers and the OCC's delay buffers stand. It draws 0.186 mA, which is 84% of the rail's
limit at 125 C. In run 12, with the SRAM pin cells in their bands, the heaviest span (on VSS, in the top rows
of the centre column) reads 90% of it. A span's load grows with its length, so a pitch above about 90 um would take the rails there past
their limit. A narrower pitch costs vertical routing, because each stack blocks about six Metal2 and Metal4 tracks
in every row, and the 60 straps already take 7% of the vertical tracks.

Sign-off's static analysis of run 10, fed at the strap ends, gives 5.71 mV on VDD and 5.62 mV on VSS at 1.2 V.
Scaled to 78.5 mA these are 6.35 mV and 6.24 mV, 0.59% of 1.08 V against 3%. The straps of the centre column take
5.2 mV of it, and the stacks and rails the rest. The block thus uses a fifth of the 3% and leaves the rest to the
chip's grid between its pads and the strap ends.

The standard-cell area has no Metal5 straps. There Metal5 is the top signal layer, and in run 10 it carries 578 mm
of signal wire, a quarter of the total, all but 32 um of it outside the SRAMs. Half of it runs in the 80 um
channels under the SRAMs, where it fills 21% of the Metal5 tracks against 11% elsewhere, and straps in the pattern
of the SRAM grids would take another 20%. They would also gain little. Horizontal straps run parallel to the rails
and meet the TopMetal1 straps where these stand at nearly one voltage, so at most they could even out the centre
straps (5.2 mV) against the outer ones (2.5 to 2.7 mV), about 3 mV of the 32.4 mV budget. The via stacks alone keep
every rail, cut and strap within its limit, as the table below shows.

The kit's DC limits (SG13G2 Process Specification, section 2.15) hold for 11 years at 105 C, and the technology LEF
carries the same figures, those of the cut layers as mA a cut. They are 1 mA/um for Metal1 wider than 0.36 um,
2 mA/um for Metal2 to Metal5 wider than 0.3 um, 15 mA/um for TopMetal1, 0.4 mA a cut for Via1 to Via4 and 1.4 mA
a cut for TopVia1. The slow corner runs at 125 C, where Black's equation with a current exponent of 2 and an
activation energy of 0.9 eV allows half those currents for the same life. Both values are assumed, since the kit
gives none, and the table is judged against the half.

.. list-table::
   :header-rows: 1
   :widths: 34 30 16 20

   * - layer
     - worst load at 78.5 mA
     - kit limit at 105 C
     - share of half the limit
   * - Metal1 rail, 0.44 um
     - 0.42 mA/um (0.186 mA)
     - 1 mA/um
     - 84%
   * - Via1 to Via4 in a stack, five cuts
     - 0.043 mA a cut (0.214 mA)
     - 0.4 mA
     - 21%
   * - Metal4 SRAM supply pins, 2.81 um
     - 0.066 mA/um
     - 2 mA/um
     - 7%
   * - Metal5 SRAM straps, 2.0 um
     - 0.078 mA/um
     - 2 mA/um
     - 8%
   * - TopVia1 in a stack, two cuts
     - 0.107 mA a cut
     - 1.4 mA
     - 15%
   * - TopVia1 in the SRAM grids, two cuts
     - 0.117 mA a cut
     - 1.4 mA
     - 17%
   * - TopMetal1 strap, 2.2 um
     - 0.91 mA/um (2.0 mA)
     - 15 mA/um
     - 12%

The rail and stack rows are bounds from the cells' power, each rail span carrying all that its cells draw and each
stack both spans beside it. The other rows are the currents of sign-off's static analysis, scaled from 1.2 V to
1.08 V. The analysis' own rail currents are not used, because they do not balance at every node.
``scripts/grid_current.py`` gives the table from the routed database and sign-off's output, and fails when a load
passes half the kit's limit.

Scan
----

Scan cells replace the flip-flops at the floorplan, before the power grid, and eight chains are stitched by
location after global placement. No chain crosses a clock domain, so no lockup latch is needed. Each scan output is
driven by a buffer from the last register of its chain, and each scan input reaches its chain through a buffer. The flip-flops
split as about 2,430 on ``clk_wave``, 2,075 on ``clk_tone`` and 134 on ``clk_ring``, which gives four chains of
608 or 609 cells, three of 690 to 692 and one of 134. Each synchronizer's second stage follows its first on the
chain. A chain never ends on a synchronizer stage, since its scan output would then load that stage outside its
domain in every mode, so any synchronizer cells at the end of a chain move to its head. The OCC control registers
are not on a chain.

Clock trees
-----------

Each fast domain's tree is built from its OCC output. The OCC gate and mux stand in the top row directly below the
domain's clock pin, fixed before placement, so the gate drives only its mux. The tree builder would otherwise put
the SRAM clock pins and the lane clock gates on one separate tree and delay every register to balance it, so the
SRAM clock pins are left off while the tree is built.

No clock wire may run round a macro, but the tree builder clusters sinks as if a wire could cross one. Before the
tree is built, every clock net with sinks in an SRAM channel, or in the band under the lowest macro of a column,
therefore drives them through a ``sg13g2_buf_16`` of its own at that region's mouth, just below the capture band,
and the tree builder builds a sub-tree under each such buffer. Its latency balancing then matches the sub-trees to
the rest of the domain. After the tree, every buffer of a sub-tree that the builder left outside its region moves
into it, and every other clock buffer in a region moves to the centre just outside the mouth.

Each SRAM is then clocked from the nearest sink net of its own domain's sub-tree in the region under it, through
buffers only, so no clock gate stands in front of it. That net also clocks the macro's capture registers. Where
every sink net there is at the fanout limit of 8, a branch of as many buffers as the levels climbed leaves the
first net above with room, so the macro keeps the depth of its registers.

Tree buffers stand 300 um apart. At 100 um the intrinsic delay of ``sg13g2_buf_16`` sets the trunk delay, about
0.65 ns/mm at the slow corner, against about 0.5 ns/mm at 300 um. The longest trunk runs from the north pins to
the tone memories at the bottom of the west column, about 1.9 mm. A net that the wider spacing leaves above the
fanout limit (the small ``clk_ring`` tree) is split by position under buffers of the same cell.

The tree builder puts each domain's first buffer at the centre of its sinks, so each OCC mux drives a chain of
``sg13g2_buf_16`` repeaters, the first beside the mux and then one every 300 um towards that buffer.

In shift mode every domain runs on ``clk_scan``. The ring tree is a third as deep as the wave and tone trees, so
without correction the ring side of each handshake is clocked about 1.2 ns early at the slow corner, which breaks
hold on every request and payload bit and at ``ring_out``. Ten ``sg13g2_buf_16`` cells after the ring mux, about
0.12 ns each at the slow corner, delay the ring tree to the others. The ring's port budgets count from its own
mean arrival, so the delay costs the ring nothing in functional mode.

The skew target holds for the sinks of one fast domain, which are every register and SRAM clock pin in the fan-out
of the domain's OCC mux. The clock-target script measures it in each mode and at the slow and fast corners, with
each arrival taken midway between its early and late value and counted from the clock's port. The sign-off figure
``clock_skew_ns`` counts by clock instead. It takes every register clock pin that a clock reaches, leaves out SRAM
clock pins and clock gates, and reports the widest spread over all clocks, modes and corners. It therefore also
counts the four OCC control registers of each fast domain, and in shift it counts all three domains under
``clk_scan`` as one.

``make clock-tables`` writes the tables below from a sign-off run, the final database that it read and the
clock targets on its parasitics.

.. include:: generated/clock_skew.rst

In run 21 the earliest ``clk_tone`` sink at slow in func, ``u_tone.u_vec.g_lane[1].p[15]`` at the south end of the
centre column, hangs directly on the ``sg13g2_buf_16`` branch buffer
``clkbuf_5_16__f_ring_tone_bridge.far_clk_regs``, so it skips the leaf level through which the 35 clock pins below
the six leaf buffers on the same net arrive at 2.45 to 2.47 ns. The latest, ``u_tone.u_vec.g_lane[0].y[113]``,
stands in the band under the lowest east macro (``u_wave.u_hist.g_bank[3]``), 1.9 mm from the OCC mux along the
axes against 1.3 mm, behind the band's region mouth buffer ``clkbuf_region_10`` and twelve buffers after the last
root repeater against nine. Among them are six of the tree builder's balancing buffers (two on the earliest sink's
path), the buffer ``clkbuf_split_6`` that the fanout split added in the band's sub-tree and five buffers sized to
``sg13g2_buf_8`` or ``sg13g2_buf_4``. Most of the difference is the sizing, because on sign-off's parasitics these
five cost the latest sink 0.275 ns against ``sg13g2_buf_16``, while the one sized buffer on the earliest sink's
path (``clkbuf_regs_3_clk_tone``, ``sg13g2_buf_2``) costs it 0.055 ns. Both ends are built as in run 19, and the
skew is 0.031 ns narrower (0.456 ns against 0.487 ns). Counted from the last root repeater, which both paths share,
the latest sink's branch is 0.037 ns faster than in run 19 and the earliest sink's 0.006 ns faster. The gain comes
from the branch buffer ``clkbuf_0_ring_tone_bridge.far_clk`` above the east half of the tree, which is sized to
``sg13g2_buf_8`` where run 19 has ``sg13g2_buf_4``, because on placement parasitics a ``sg13g2_buf_4`` there gives
0.103 ns of slew and 11.3 ps of delay against the branch bounds of 0.100 ns and 10 ps (run 19's passed at 0.100 ns
and 9.8 ps). With a ``sg13g2_buf_4`` in its place the latest sink of run 21 would arrive at 2.820 ns and the skew
would be 0.536 ns, because with that buffer its branch is 0.042 ns slower than in run 19. Of that, 0.024 ns lies in
the split and leaf stages of the band's sub-tree, where ``clkbuf_split_6`` drives five ``sg13g2_buf_8`` and three
``sg13g2_buf_4`` leaves against eight ``sg13g2_buf_4`` in run 19. The 58 spare flip-flops on ``clk_tone`` are
neither the earliest nor the latest sink and arrive at 2.339 ns (``spare_gT1b_dff_0``) to 2.737 ns
(``spare_c12_dff_1``). ``spare_c12_dff_1`` is one of the seven clock pins on the latest sink's own leaf,
``clkbuf_4_6_0_clknet_region_10``, and the ten spare flip-flops of clusters ``c10`` to ``c14`` stand in the same
band's sub-tree. With every spare clock pin disconnected on sign-off's parasitics the latest sink arrives 3.7 ps
earlier and the earliest does not move, so the spare flip-flops' own pin loads widen the skew by 0.004 ns.

The OCC control registers run on the raw functional clock ahead of the OCC gate. No data path joins them to a
register of their domain. Their inputs are a constant, ``scan_en`` as their clear and each other's outputs, and
their outputs reach only each other and the enable of the OCC clock gate, which is checked against the gate's own
clock pin. The tree builder's latency balancing put a chain of ``sg13g2_buf_16`` cells ahead of them (23 on
``clk_wave`` and 26 on ``clk_tone`` in release 1.1), which only burned power and made them the latest clock pins of
sign-off's ``clock_skew_ns``. After the tree they therefore join the net of their own OCC gate's clock pin, and the
chain and the small tree below it are removed. The enable then meets the gate with several nanoseconds of setup
slack in capture and about a tenth of a nanosecond of hold slack at the fast corner, since launch and capture
share one net. Near the clock pin they are now the earliest clock pins of ``clock_skew_ns``, so that figure runs
from them to the latest register of their domain, a pair that no data path joins.

The tree builder also evens out branch loads with dummy loads, cells whose outputs are left open (451 in release
1.1, 2.45 mW at the workload). Every buffer is sized to its own load after the tree, so they are removed first.

Clock buffers sized to their loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder gives every branch and leaf the strongest buffer, ``sg13g2_buf_16``. After the SRAM clock pins
have joined their leaves, each buffer of the tree is sized from the leaves up to the smallest of ``sg13g2_buf_2``,
``_4``, ``_8`` and ``_16`` that keeps two bounds at the slow corner on placement parasitics: the slew at every pin
that it drives, and the delay to those pins against the same buffer as ``sg13g2_buf_16``. A leaf that also clocks
SRAM pins is therefore sized with their capacitance in place (design review, P3), and no leaf is smaller than
``sg13g2_buf_2``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - buffers
     - slew at slow
     - delay against ``sg13g2_buf_16``
     - reason
   * - leaves
     - 0.150 ns
     - +30 ps
     - about 105 ps at typ against the 150 ps limit on clock pins, which leaves room for extracted wiring
   * - branches above the leaves
     - 0.100 ns
     - +10 ps
     - a branch's delay reaches every sink below it, so its bound is tighter

Sized by slew alone, release 1.1's tree reached 3.8 ns of insertion and 1.1 ns of skew at slow. With both bounds it
gave 2.49 ns (``clk_wave``) and 2.78 ns (``clk_tone``) of insertion and 0.44 and 0.37 ns of skew, on placement
parasitics. The root repeaters, the region mouth buffers and the ring delay chain keep ``sg13g2_buf_16``, because
they drive the long trunk wires and set the ring tree's delay in shift (design review, P5). Non-default rules stay
where the tree builder puts them, on the root nets of each tree.

Register bank clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

The power breakdown (Power, below) found about 2,200 registers in banks that load in under a fifth of the
workload's cycles: the tone input buffers (512), the tone vectors y, p and g (800), the tone coefficient captures
(128), the frame ring captures and staging (368), the coefficient page captures (256) and the electrode codes and
output registers (195). Gating them with ``xpc_clock_gate`` cells in place of their enable muxes, at most 64
registers to a gate, was estimated at 12.8 mW. The block carries no such gate. Each gate would have to stand one
level above its bank's leaves, in the place of a branch buffer, so that its bank arrives within about 0.1 ns of its
ungated place (design review, P1). With the kit's only gate cells, ``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1``, no
tree structure that was built reached that. The gate drives a bank's spread leaves with up to 0.96 ns of slew, and
with a ``sg13g2_buf_16`` after it the gate's input wire from the branch it joins still cost 0.7 ns.

.. list-table:: Trees built with the bank gates, on placement parasitics at slow
   :header-rows: 1
   :widths: 52 16 16 16

   * - tree
     - insertion ``clk_wave`` / ``clk_tone``
     - skew ``clk_wave`` / ``clk_tone``
     - delay buffers of the tree builder
   * - gates built by the tree builder, which balances the domain to them
     - 3.06 / 4.60 ns
     - 1.25 / 1.63 ns
     - 238
   * - gates held off the tree builder, each then driving leaf groups of its own from the net two levels above
       its neighbours' leaves
     - 3.60 / 4.76 ns
     - 1.46 / 1.43 ns
     - 107
   * - as above, with a ``sg13g2_buf_16`` after each gate, three levels above the leaves
     - 3.21 / 4.33 ns
     - 1.04 / 1.05 ns
     - 107
   * - as above, with the gate and its buffer at the branch point that they join
     - 3.10 / 4.66 ns
     - 0.97 / 1.32 ns
     - 107

The targets are 3.0 ns and 0.6 ns, and the tree without gates meets them (Clock buffers sized to their loads). The
power target holds without the gates (Power, Measured saving), so release 1.2 leaves them out. A gate cell with a
stronger output, or gating inside the register cell, would be needed first.

Timing closure
--------------

The flow repairs at the slow, typical and fast corners, with slew and capacitance margins of 20% and setup and
hold margins of 0.05 ns. Global routing estimates wire capacitance per layer from a fit to the kit's extraction
rules on a routed run (Metal2 0.142, Metal3 0.158, Metal4 0.144 and Metal5 0.178 fF/um, scaled by 1.12 at the slow
corner and 0.88 at the fast one, as sign-off scales them). The platform's own Metal5 figure is half the extracted
one, and with it the repair at global route left the long Metal5 detours round the SRAMs unbuffered.

After the tree, the flow adds the shift mode's tester window on the data ports against ``clk_scan`` to its own
constraints, so that repair also meets hold at the port registers in shift, where the tester's clock reaches them
through the wave and tone trees.

The routed database then passes through a timing ECO with extracted parasitics, the flow's own constraints and the
shift mode's tester window, so that it repairs hold in shift as well as in func. Repaired in func alone, release
1.1 kept +0.002 ns of shift hold at the fast corner. A
cell of a failing setup path that sits in an SRAM channel and has a pin in another channel of its column moves to
its channel's mouth, setup and hold are repaired, and the SRAM pin cells are moved into their bands again. Only
those cells move, because moving every such cell after global placement crowded the mouths until global routing
failed. Detailed routing then runs on the nets whose pins changed or moved, and every other net keeps its wires.

Extraction rewrites each wire as an ordered tree, and the router's reader does not follow a turn whose next point
carries an extension, so it read its own planar accesses to the SRAM and block pins back as diagonal wires
(DRT-1010) and stopped. The ECO therefore keeps a copy of every wire across each extraction and puts the wire back
as the router wrote it.

After the route the ECO extracts again and judges every SRAM pin against the flow's 20% slew and capacitance
margins, and every net against its slew, capacitance and fanout limits at every corner. Where either is missed, or setup or hold is, it
repairs design rules on the routed parasitics, puts a buffer at each SRAM pin still over its margin, repairs
timing again, routes the changes and extracts again, for up to three rounds, and it stops with an error if a
design-rule miss is left. Hold under half the repair margin counts as missed. A first round that is sent by
capacitance misses alone only gives each driver over its limit the next drive strength, because ``repair_design``
judges on placement estimates and rebuffered 46 nets for two such misses in run 27, at a cost of 0.68 ns of
setup. The ECO times recovery and removal too, which the flow's own repair leaves out, because
the tone reset tree missed recovery at the crosstalk memory's capture registers by 0.67 ns after a design-rule
round that repaired no timing (run 12). Antenna repair
rounds follow, judged the same way.

Spare cells
-----------

The block carries spare cells so that a later change of function can be made on the signal wiring alone, with
every cell, its place, the fill and the power grid left as they are. The spares stand in logic clusters over the
centre and south logic and in channel groups in the rows under each SRAM's capture band. A used spare is wired to
the logic on Metal1 to Metal5 and Via1 to Via4, and the integration notes give the rules for such a change.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - cell
     - cluster
     - group
     - use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 1
     - a register stage, a scan cell with reset so that shift still reaches it
   * - ``sg13g2_inv_2``
     - 2
     - none
     - a missing inversion
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - 1 each
     - a qualifier or a changed select
   * - ``sg13g2_xor2_1``, ``sg13g2_mux2_2``, ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``, ``sg13g2_nand3_1``
     - 1 each
     - none
     - a parity or compare bit, a select, a small decode
   * - ``sg13g2_buf_4``
     - 1
     - 1
     - a stronger driver, or a reset branch where the nearest reset buffer already drives eight loads
   * - ``sg13g2_dlygate4sd3_1``
     - 2
     - 2
     - hold repair of a new hop, 0.24 to 0.32 ns each at the fast corner
   * - ``sg13g2_antennanp``
     - 2
     - 2
     - antenna repair of a new long wire
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4, 1
     - 1, 1
     - the ties of the cluster's own inputs

No cell can be added by a metal-only change, so the change must also carry its own repairs. A direct scan hop at
the fast corner passed hold by only 0.005 ns in run 12, and release 1.1's clip change needed four more diodes after
its nets were routed again, so every cluster and group holds two delay gates and two diodes.

Every input of a spare is tied inside its own cluster or group. Reset pins and NAND2 inputs are tied high and
every other input low, and each tie cell drives at most eight pins, which is Liberty's default fanout limit for the
kit. A cluster therefore holds four ``sg13g2_tielo`` and one ``sg13g2_tiehi`` (23 cells, 91.7 um of row), and a
group one of each (10 cells, 41.8 um). No output of a spare and no diode pin has a net. The combinational spares,
the tie cells and their nets are ``dont_touch``, so no repair resizes, removes or uses them. The spare flip-flops
are left free, because the tree builder must connect their clock pins.

Placement
~~~~~~~~~

The spares are inserted after global placement and the scan stitch (``flow/spares.tcl``), as netlist cells named
``spare_<cluster>_<role>_<index>``. A cluster's name is ``c`` and two digits, a group's ``g``, its SRAM and a
letter (``gH3a``). Each cluster and group stands in two adjacent rows and is fixed when it is created, so that
legalization moves the logic round it. Placed like logic, legalization spread some clusters over seven rows and
pushed groups into their capture bands.

Candidate cluster points lie on a 150 um grid over the core, starting 75 um inside its south-west corner. A point
on a macro or its halo, a capture band or a channel is dropped, and so is a point with no placed cell within
75 um. Each kept point moves to the nearest free place whose cells lie at least 100 um from every cell of both
OCCs, above the 40 um of rows next to the south edge that hold the port registers, and outside the west mouth of
the band under H3, where global route overflowed in release 1.2's development (50 um round a 60 um mouth). The
grid keeps 52 points. The farthest cell from any spare then gets a cluster of its own at the nearest free place,
until every cell lies within 135 um, which adds one cluster beside the OCCs. The stage measures on a 10 um grid
of the core, stepping round the macros, which reads a few microns longer than the floorplan check's exact paths. The margin of 15 um is for the cells
that the tree and repair still add and move. Beside the OCCs no free place comes nearer than 148 um to the farthest
cell.

The SRAMs cover nearly the whole height of both core edges and no signal layer crosses them, so no cluster can
reach a capture register in a band. Each channel therefore holds ``ceil(width / 200 um)`` groups in the two rows
just below its capture band, evenly along it, which puts four under every macro, 176 to 196 um apart.

.. list-table:: Spares of release 1.3 (run 21)
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - logic clusters, channel groups
     - 53, 40
   * - spare cells
     - 1,619 (146 flip-flops, 1,473 others), 4.9% of the 33,200 logic cells
   * - spare area
     - 24,681 um2, 5.1% of the 485,500 um2 of logic cells
   * - spare flip-flops by clock
     - 81 on ``clk_wave``, 58 on ``clk_tone``, 7 on ``clk_ring``

Distances
~~~~~~~~~

A distance counts along a path that a route can take. No signal layer crosses an SRAM, so a path goes round a
macro's outline and never across it. It is the straight line where that is clear of every macro, and otherwise the
shortest path through macro corners. A slot under 5 um between a macro and the core edge counts as closed.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - distance
     - target
     - run 21
   * - any placed cell to the nearest cluster or group (fill, tap and spares left out)
     - 150 um
     - 143.2 um (``clkbuf_root_0``, the first root repeater of ``clk_wave``, beside its OCC mux)
   * - any functional register to the nearest unused spare flip-flop of its own clock
     - 225 um
     - 201.3 um (``u_tone.u_coef.clear_address[3]``)

The floorplan check (``scripts/check_floorplan.py``) holds both, counted over unused spares, together with each
cluster's and group's cell mix, its two rows and its spread (every cell within the mix's width of the others), the
ties, the open outputs, ``dont_touch``, the places above and each spare flip-flop's clock.

Cost
~~~~

Against release 1.2 (run 19), run 21 places 46,182 cells in 687,222 um2 (59.98% to 60.93% of the core) and draws
68.41 mW at the workload against 66.94 mW, an estimate on zero-delay activity at the typical corner. Of the
1.46 mW, 0.79 mW is in the registers, nearly all of it the 146 spare flip-flops' clock pins, and 0.70 mW in the
clock network, which grows from 1,192 to 1,259 cells to reach the new sinks. The spare combinational cells have no
switching inputs and draw only leakage. No balance chain is built for a spare flip-flop (33 chain cells against 35
in run 19). Setup at the slow corner is +0.089 ns against +0.148 ns, and hold +0.015 ns against +0.026 ns.

Spare flip-flops and the clock trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flip-flop's D, scan input and scan enable are tied low and its reset high, so it holds 0. Its clock pin
joins its domain's root net before the tree is built, and the tree builder balances it with its neighbours, so it
needs no balance chain and a later change finds its clock in place. In shift it runs on ``clk_scan`` and in
capture it takes each OCC's two pulses, as every register of its domain does.

A group's flip-flop takes the clock of its channel's macro. A cluster's flip-flops take the clock of the
functional registers most numerous within 75 um of the cluster's centre, without the OCC control registers and the
reset synchronizers, which run on the raw clock. A cluster with no register in reach takes the clock of the nearest
register. The ring registers are a minority everywhere among the wave and tone logic at the north and lose every
vote, and some wave and tone registers in the south lie in the other domain's majority. Where a register would lie
more than 205 um from a spare flip-flop of its clock, the nearest cluster whose two flip-flops share a clock gives
its second flip-flop to that register's clock. Seven clusters do so (three to ``clk_ring``). The floorplan check
accepts a second flip-flop on the vote's clock, or on a clock for which it is the nearest unused spare flip-flop of
some register.

The scan simulation names every unused spare flip-flop as unchained, with the reason, and still fails on any other
unchained scan cell.

Used spares
~~~~~~~~~~~

A metal-only change lists every spare that it uses in a list of its own, one instance name to a line, which the
change's own checks read (release 1.4's list is in commit b5505e7). The list of a full build,
``flow/spares_used.txt``, stays empty. The floorplan check exempts a listed spare from the tie and open-output rules and fails it
if it drives nothing outside its own cluster, and the scan simulation fails a listed spare flip-flop that is on no
chain and counts it as a new register of its chain. The distances count unused spares only.

A used spare flip-flop must join the nearest chain of its domain on metal: its scan input from the chain's previous
cell, its output to the next cell's scan input and its scan enable to ``scan_en``. Its reset stays tied high for a
register that has no reset in the RTL, because joining it would fail equivalence. Otherwise the reset joins the
domain's synchronized reset at a reset buffer with a spare load, or through the cluster's ``sg13g2_buf_4`` where the
nearest buffer already drives eight.

Power
-----

The power of ``xpc`` is judged at the bench's ``workload`` run, in mode ``func`` at ``typ_1p20V_25C``, as sign-off
measures it (``power_mw``). Release 1.1 (run 16) draws 86.44 mW there, and release 1.2 must draw 72 mW or less with
the same bench, workload files, mode and corner. The workload window runs from 51,558 ns to 89,118 ns. In it the
electrode engine passes 20 frames and the tone engine 15, with ``clk_wave`` at 7.272 ns, ``clk_tone`` at 8.0 ns
and ``clk_ring`` at 40 ns.

Every figure in this section comes from run 16's final database, sign-off's per-instance power of it and the
zero-delay activity of the workload run at the typical corner only. Each is therefore an estimate, and each table
names run 16 as its source. ``scripts/power_breakdown.py`` produces the tables from sign-off's output folder of a
level (``power/instances.tsv``, ``power/clocks.log``, the Liberty list in ``power/power.tcl``, the activity and the
typical SPEF) and the final database, which it reads in ``openroad -python``. It fails on a missing or malformed
input, and ``tests/cases/power_truncated_instances.py`` writes its bad input, an ``instances.tsv`` cut inside a
line.

.. list-table:: Power at the workload by sign-off's groups (run 16, estimate)
   :header-rows: 1
   :widths: 28 14 16 16 14 12

   * - group
     - instances
     - internal mW
     - switching mW
     - leakage mW
     - mW
   * - clock network
     - 1,679
     - 24.30
     - 11.45
     - 0.002
     - 35.75
   * - registers (sequential)
     - 4,664
     - 24.11
     - 1.03
     - 0.003
     - 25.14
   * - combinational
     - 124,244
     - 1.43
     - 4.03
     - 0.005
     - 5.46
   * - SRAM macros
     - 10
     - 20.07
     - 0.02
     - 0.002
     - 20.09
   * - total
     - 130,597
     - 69.90
     - 16.53
     - 0.011
     - 86.44

The groups are sign-off's own. The clock group holds every cell with an output on a functional clock, which
includes the OCC gates and muxes, the two lane gates and the dummy loads, and a trace of the database from the
clock ports finds exactly the same 1,679 cells. The combinational count includes fill, tap and antenna cells.

Clock network
~~~~~~~~~~~~~

Each domain's tree starts at its root, the OCC mux ``u_clocks.u_occ_wave.u_mux.u_cell`` or
``u_clocks.u_occ_tone.u_mux.u_cell`` or the ring's test mux ``u_clocks.u_ring_mux.u_cell``. The cells between a
clock port and its root (the OCC gate, its trunk buffers and the chain to the OCC's control registers) are counted
with that port. A leaf is a clock cell that drives register or SRAM clock pins. Every buffer in run 16's trees is
``sg13g2_buf_16``, leaves included.

.. list-table:: Clock cells by domain (run 16, estimate)
   :header-rows: 1
   :widths: 16 12 12 12 14 14 20

   * - domain
     - cells
     - leaves
     - dummy loads
     - wire pF
     - sink pins pF
     - mW
   * - ``clk_wave``
     - 1,032
     - 546
     - 313
     - 12.1
     - 7.2
     - 22.48
   * - ``clk_tone``
     - 571
     - 321
     - 111
     - 10.8
     - 6.1
     - 13.02
   * - ``clk_ring``
     - 76
     - 32
     - 26
     - 0.7
     - 0.4
     - 0.25
   * - ``clk_scan`` (not a clock of ``func``)
     - 4
     - 0
     - 1
     - 0.0
     - 0.0
     - 0.00

Wire is the typical SPEF's capacitance of the cells' output nets, and sink pins are the register and SRAM clock
pins. Of the 35.75 mW, 34.71 mW is spent in ``sg13g2_buf_16`` cells and 22.85 mW in the 899 leaves alone. A leaf
drives 4.5 sinks and 35 fF on ``clk_wave`` on average, 6.5 sinks and 41 fF on ``clk_tone`` and 4.5 sinks and 30 fF
on ``clk_ring``, which a ``sg13g2_buf_2`` drives within 100 ps.

.. list-table:: Clock cells other than dummy loads by level below the root (run 16, estimate)
   :header-rows: 1
   :widths: 13 9 9 11 9 9 11 9 9 11

   * - level
     - wave cells
     - wave leaves
     - wave mW
     - tone cells
     - tone leaves
     - tone mW
     - ring cells
     - ring leaves
     - ring mW
   * - ahead of the root
     - 30
     - 2
     - 0.687
     - 33
     - 2
     - 0.716
     -
     -
     -
   * - 0 (root)
     - 1
     - 0
     - 0.007
     - 1
     - 0
     - 0.007
     - 1
     - 0
     - 0.001
   * - 1 to 4
     - 7
     - 0
     - 0.217
     - 7
     - 0
     - 0.207
     - 4
     - 0
     - 0.017
   * - 5
     - 4
     - 0
     - 0.086
     - 4
     - 0
     - 0.081
     - 1
     - 0
     - 0.004
   * - 6
     - 4
     - 0
     - 0.147
     - 5
     - 0
     - 0.114
     - 1
     - 0
     - 0.004
   * - 7
     - 8
     - 0
     - 0.368
     - 6
     - 0
     - 0.158
     - 1
     - 0
     - 0.004
   * - 8
     - 26
     - 0
     - 0.966
     - 8
     - 0
     - 0.225
     - 1
     - 0
     - 0.004
   * - 9
     - 77
     - 20
     - 3.014
     - 14
     - 1
     - 0.535
     - 1
     - 0
     - 0.005
   * - 10
     - 280
     - 256
     - 7.422
     - 63
     - 53
     - 1.497
     - 1
     - 0
     - 0.004
   * - 11
     - 96
     - 82
     - 3.319
     - 19
     - 0
     - 0.641
     - 1
     - 0
     - 0.005
   * - 12
     - 186
     - 186
     - 4.848
     - 35
     - 6
     - 1.748
     - 1
     - 0
     - 0.005
   * - 13
     -
     -
     -
     - 217
     - 211
     - 5.543
     - 1
     - 0
     - 0.007
   * - 14
     -
     -
     -
     - 48
     - 48
     - 1.209
     - 4
     - 0
     - 0.039
   * - 15
     -
     -
     -
     -
     -
     -
     - 32
     - 32
     - 0.152

Level 5 of each fast domain holds its lane gate (``sg13g2_slgcp_1``), and the cells ahead of each fast root
include its OCC gate. Apart from those gates and the three root muxes, every cell in the table is a
``sg13g2_buf_16``. Levels 1 to 12 of ``clk_ring`` are the ten ring delay buffers and the two ring root buffers in
series. The script also writes the per-cell listing (domain, level, cell, leaf, sinks, wire and power) as
``clock_cells.tsv`` and the sizing of each buffer as ``sizing.tsv``.

.. list-table:: Dummy loads of the trees, cells whose output is unconnected (run 16, estimate)
   :header-rows: 1
   :widths: 16 44 12 14 14

   * - domain
     - cells
     - input pF
     - own mW
     - mW with the drivers' nets
   * - ``clk_wave``
     - 29 ``buf_16``, 61 ``buf_8``, 84 ``inv_4``, 68 ``inv_2``, 60 ``inv_1``, 10 ``inv_8``, 1 ``inv_16``
     - 2.79
     - 1.389
     - 1.941
   * - ``clk_tone``
     - 9 ``buf_16``, 12 ``buf_8``, 33 ``inv_4``, 19 ``inv_2``, 36 ``inv_1``, 1 ``inv_8``, 1 ``inv_16``
     - 0.90
     - 0.335
     - 0.499
   * - ``clk_ring``
     - 26 ``inv_1``
     - 0.07
     - 0.002
     - 0.005

The tree builder placed the dummy loads to balance branches. The flow now removes them before the buffers are sized
(Clock trees), but none of the savings below counts them, although a tree
built from sized buffers will balance with different ones.

Balance chains
~~~~~~~~~~~~~~

A chain is a run of clock buffers in which each drives exactly one clock buffer and nothing else. The OCC's
control registers (``capture_sync``, ``capture_start``, ``pulse_first`` and ``pulse_second``) run on the raw
functional clock ahead of the root, and the tree builder delayed them to the domain's insertion through a chain of
``delaybuf_*`` cells on a non-default-rule net.

.. list-table:: Chains of clock buffers (run 16, estimate)
   :header-rows: 1
   :widths: 40 12 14 10 12 12

   * - chain
     - domain
     - kind
     - cells
     - mW
     - sinks fed
   * - ``delaybuf_11_clk_wave`` to ``clkbuf_regs_0_clk_wave``
     - ``clk_wave``
     - OCC control
     - 24
     - 0.566
     - 4
   * - ``delaybuf_15_clk_tone`` to ``clkbuf_regs_2_clk_tone``
     - ``clk_tone``
     - OCC control
     - 27
     - 0.600
     - 4
   * - ``clkbuf_ring_delay_0`` to ``clkbuf_root_5``
     - ``clk_ring``
     - shift delay
     - 12
     - 0.054
     - 144
   * - five chains of 2 to 4 cells, mostly ``delaybuf_*``
     - ``clk_wave``
     - balance
     - 12
     - 0.327
     - 33 to 981
   * - five chains of 2 to 7 cells, mostly ``delaybuf_*``
     - ``clk_tone``
     - balance
     - 21
     - 0.491
     - 31 to 1,468

Each OCC control chain holds 23 (``clk_wave``) or 26 (``clk_tone``) ``delaybuf`` cells and the buffer that feeds the
registers' own two-leaf tree. Every cell of every chain is a ``sg13g2_buf_16``.

Registers
~~~~~~~~~

A bank is one RTL register, with the copies of a generate loop (such as the lanes) counted as one bank. Its load
fraction is the share of its domain's root clock cycles in the workload window in which at least one of its
registers changes. The fraction comes from an RTL simulation of the bench's ``workload`` run in Verilator, with the
bench copied unchanged and a monitor bound to it that samples every bank at the falling edge of its domain's root
clock. A register that loads its own value is not counted, so the fraction is a lower bound of the enable's duty.
For the 78 banks of a single register it equals the Q toggle rate of sign-off's gate-level activity.

.. list-table:: Register banks of 16 or more registers (run 16, estimate)
   :header-rows: 1
   :widths: 46 14 12 12 16

   * - bank
     - domain
     - registers
     - mW
     - load fraction %
   * - ``u_wave.g_lane[*].u_lane.acc``
     - ``clk_wave``
     - 320
     - 1.676
     - 23.6
   * - ``u_wave.g_lane[*].u_lane.partial_sum``
     - ``clk_wave``
     - 256
     - 1.628
     - 44.4
   * - ``u_wave.g_lane[*].u_lane.partial_carry``
     - ``clk_wave``
     - 224
     - 1.409
     - 44.3
   * - ``u_wave.g_lane[*].u_lane.product``
     - ``clk_wave``
     - 256
     - 1.641
     - 36.8
   * - ``u_wave.u_hist.window``
     - ``clk_wave``
     - 240
     - 2.027
     - 82.5
   * - ``u_wave.u_hist.staging``
     - ``clk_wave``
     - 240
     - 1.259
     - 32.3
   * - ``u_wave.u_hist.capture``
     - ``clk_wave``
     - 128
     - 0.991
     - 31.2
   * - ``u_wave.u_coef.capture``
     - ``clk_wave``
     - 256
     - 1.655
     - 44.5
   * - ``u_wave.u_coef.coefs``
     - ``clk_wave``
     - 128
     - 0.833
     - 44.5
   * - ``u_wave.u_in.data_q``
     - ``clk_wave``
     - 64
     - 0.344
     - 8.8
   * - ``u_wave.u_out.codes``
     - ``clk_wave``
     - 128
     - 0.592
     - 1.5
   * - ``u_wave.u_out.elec_out_data``
     - ``clk_wave``
     - 64
     - 0.300
     - 3.1
   * - ``ring_wave_bridge.cmd_payload``
     - ``clk_wave``
     - 29
     - 0.174
     - 0.0
   * - ``u_tone.u_in.buffer``
     - ``clk_tone``
     - 512
     - 2.225
     - 1.3
   * - ``u_tone.u_in.port_data``
     - ``clk_tone``
     - 64
     - 0.322
     - 20.0
   * - ``u_tone.u_vec.g_lane[*].y``
     - ``clk_tone``
     - 272
     - 1.151
     - 2.6
   * - ``u_tone.u_vec.g_lane[*].p``
     - ``clk_tone``
     - 256
     - 1.104
     - 2.6
   * - ``u_tone.u_vec.g_lane[*].g``
     - ``clk_tone``
     - 272
     - 1.304
     - 2.6
   * - ``u_tone.u_coef.crosstalk_word``
     - ``clk_tone``
     - 64
     - 0.340
     - 9.3
   * - ``u_tone.u_coef.cubic_word``
     - ``clk_tone``
     - 64
     - 0.334
     - 6.4
   * - ``u_tone.u_out.tone_out_data``
     - ``clk_tone``
     - 64
     - 0.272
     - 1.3
   * - ``u_tone.u_out.first_pair``
     - ``clk_tone``
     - 32
     - 0.136
     - 1.2
   * - ``u_tone.g_lane[*].u_lane``, seven banks
     - ``clk_tone``
     - 352
     - 1.875
     - 23.5 to 83.9
   * - ``u_tone.u_seq.index_pipe``
     - ``clk_tone``
     - 18
     - 0.083
     - 35.8
   * - ``ring_tone_bridge.cmd_payload``
     - ``clk_tone``
     - 28
     - 0.152
     - 0.0
   * - ``ring_wave_bridge.payload``, ``ring_tone_bridge.payload``
     - ``clk_ring``
     - 57
     - 0.063
     - 0.0
   * - 118 banks of fewer than 16 registers
     - all
     - 276
     - 1.24
     - 0.0 to 99.1
   * - total
     -
     - 4,664
     - 25.14
     -

``u_wave.u_hist.window`` includes the 128 registers that synthesis named ``u_wave.u_hist.samples``. An idle
register costs 4.6 to 6.0 uW on ``clk_wave``, 4.2 to 5.5 uW on ``clk_tone`` and about 1 uW on ``clk_ring``, almost
all of it at its clock pin, and the spread follows the static probabilities of its D and Q. The lanes change in
fewer cycles than they load because many coefficients of the workload are zero. Their clock is already gated, and
their enable is high in every cycle of a frame.

SRAMs
~~~~~

Every SRAM clock runs in every cycle, and each port's power depends on the state of its enables at the clock's
rising edge. A cycle without access is one in which ``MEN`` is low.

.. list-table:: SRAM power and enable duty in the workload window, in % of ``clk_wave`` or ``clk_tone`` cycles (run 16, estimate)
   :header-rows: 1
   :widths: 34 10 8 8 8 8 12 12

   * - instance
     - mW
     - port
     - MEN
     - WEN
     - REN
     - WEN without access
     - REN without access
   * - ``u_wave.u_coef.g_page[1].g_half[0..1]`` (active page, each)
     - 6.712
     - A
     - 99.1
     - 0.0
     - 99.1
     - 0.0
     - 0.0
   * - ``u_wave.u_coef.g_page[0].g_half[0..1]`` (shadow page, each)
     - 0.073
     - A
     - 0.0
     - 100.0
     - 0.0
     - 100.0
     - 0.0
   * - ``u_wave.u_hist.g_bank[0..3]`` (each)
     - 1.519
     - A
     - 1.5
     - 100.0
     - 0.0
     - 98.5
     - 0.0
   * -
     -
     - B
     - 37.2
     - 0.0
     - 100.0
     - 0.0
     - 62.8
   * - ``u_tone.u_coef.u_crosstalk``, ``u_cubic`` (each)
     - 0.223
     - A
     - 20.4
     - 0.0
     - 20.4
     - 0.0
     - 0.0

The duties agree with the static probabilities of the same pins in sign-off's gate-level activity. The workload
runs on page 1. The shadow page's whole 0.073 mW per macro is its ``WEN`` held high without access, and the two-port
macros' port A ``WEN`` and port B ``REN`` are tied high in the wrapper.

Estimation
~~~~~~~~~~

The savings below are taken from the platform's typical Liberty, the copy that sign-off reads. The kit's later
revision gives the same figures for the cells used here. The timer sums a pin's internal power over every table
without a condition and over each conditional table in the share of time that its condition holds, with each pin
at its static probability. A register's clock pin has both kinds of table, so an idle ``sg13g2_sdfrbpq_1``
register is charged 0.0423 pJ a cycle, twice the 0.021 pJ of its unconditional table, and the estimates follow the
timer because the target is measured with it.

.. list-table:: Liberty figures at typ with a 100 ps input slew
   :header-rows: 1
   :widths: 34 18 14 17 17

   * - cell
     - pJ a cycle at 20 fF
     - input fF
     - slew at 20 fF, ps
     - slew at 100 fF, ps
   * - ``sg13g2_buf_2``
     - 0.0193
     - 2.62
     - 54
     - 212
   * - ``sg13g2_buf_4``
     - 0.0360
     - 3.70
     - 40
     - 114
   * - ``sg13g2_buf_8``
     - 0.0719
     - 8.57
     - 27
     - 65
   * - ``sg13g2_buf_16``
     - 0.1427
     - 17.05
     - 23
     - 42
   * - ``sg13g2_slgcp_1``, open
     - 0.0292
     - 4.98
     - 93
     - 413
   * - ``sg13g2_sdfrbpq_1`` clock pin, idle
     - 0.0423
     - 2.93
     -
     -

Each cell's own cycle rate in run 16 is its internal power over its internal energy a cycle, which gives 138 to 145
MHz on ``clk_wave``, 109 to 132 MHz on ``clk_tone`` (below 113 MHz under the tone lane gate) and 25 to 26 MHz on
``clk_ring``. Each saving is taken at that rate.

Expected saving of each fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Clock buffers sized to their loads.** Each clock buffer below a root is given the smallest of ``sg13g2_buf_2``,
``buf_4``, ``buf_8`` and ``buf_16`` whose output slew stays at or below 100 ps at typ for a 100 ps input slew, a
margin of 50 ps below the 150 ps clock-pin slew limit. Its load is its net's wire capacitance in the typical SPEF
plus the pin capacitance of its loads, after those are sized, so buffers are sized from the leaves up. Leaves with
SRAM clock pins are ``buf_2`` or larger by this rule. The buffers on non-default-rule trunks, ``clkbuf_root_*`` and
``clkbuf_region_*``, the chains above and the lane gates stay as they are (89 cells). The saving is the difference of
internal energy of the old and new cell at the buffer's load and of its input capacitance on the parent's net.

.. list-table:: Clock buffers sized to their loads (run 16, estimate)
   :header-rows: 1
   :widths: 14 10 10 36 14 16

   * - domain
     - role
     - buffers
     - sized to
     - largest load fF
     - saving mW
   * - ``clk_wave``
     - leaf
     - 544
     - 510 ``buf_2``, 27 ``buf_4``, 6 ``buf_8``, 1 ``buf_16``
     - 193
     - 10.72
   * - ``clk_wave``
     - inner
     - 106
     - 59 ``buf_2``, 43 ``buf_4``, 3 ``buf_8``, 1 ``buf_16``
     - 262
     - 2.00
   * - ``clk_tone``
     - leaf
     - 319
     - 277 ``buf_2``, 39 ``buf_4``, 2 ``buf_8``, 1 ``buf_16``
     - 242
     - 5.55
   * - ``clk_tone``
     - inner
     - 69
     - 9 ``buf_2``, 45 ``buf_4``, 13 ``buf_8``, 2 ``buf_16``
     - 270
     - 1.02
   * - ``clk_ring``
     - leaf and inner
     - 36
     - 30 ``buf_2``, 6 ``buf_4``
     - 63
     - 0.13
   * - total
     -
     - 1,074
     - 885 ``buf_2``, 160 ``buf_4``, 24 ``buf_8``, 5 ``buf_16``
     -
     - 19.41

The flow's rule (Clock trees, Clock buffers sized to their loads) bounds the delay of each buffer as well as its
slew, at the slow corner on placement parasitics, so it keeps more strength than this estimate on long branches and
saves somewhat less. Smaller buffers are slower. Before the tree is balanced again, the sized cells add up to 0.30 ns (mean 0.22 ns) to
the insertion delay of ``clk_wave`` at the slow corner and up to 0.41 ns (mean 0.28 ns) to that of ``clk_tone``,
from the slow Liberty with a 150 ps input slew and without wire delay. The leaves alone add at most 0.09 ns and
0.10 ns. The inner levels therefore cost most of the delay for 3.0 mW of the saving. Run 16's clock targets give
``clk_tone`` 2.54 ns of insertion at slow (2.67 ns with the late derate) and ``clk_wave`` 2.21 ns, so the inner
levels of ``clk_tone`` have little room under the 3.0 ns cap. Inner levels are sized only as far as the insertion
budget of each domain allows.

**OCC balance chains removed.** The OCC control registers share no data path with their domain, so they are left
out of latency balancing. The 24 and 27 buffers of the two chains then go, and the registers' own two-leaf trees
hang on the clock port's net. This saves the chains' 1.17 mW.

**Clock gates on banks that load in few cycles.** Each listed bank gets an ``xpc_clock_gate`` in place of its
enable mux. A gate drives at most eight leaf buffers of its bank, so the bank's leaves stop with it. In a cycle in
which the gate is closed, the registers' clock-pin energy (at each register's own static probabilities in
sign-off's activity) and the bank's share of its sized leaves (internal energy, output net and input pin) are
saved. Each gate costs its clock pin and input capacitance every cycle and its output with 10 fF of wire when open.
No credit is taken for the enable muxes that the gates replace. The enable duty is the share of root clock cycles in
the window in which the RTL enable is high, from the same simulation as the load fractions. A capture register
behind an SRAM read loads one cycle after the read, so its gate takes the read enable of the cycle before.

.. list-table:: Clock gates on banks that load in few cycles (run 16, estimate)
   :header-rows: 1
   :widths: 30 10 30 10 8 12

   * - bank
     - registers
     - gate enable (RTL)
     - enable %
     - gates
     - saving mW
   * - ``u_tone.u_in.buffer``
     - 512
     - ``accept``
     - 1.3
     - 11
     - 2.804
   * - ``u_tone.u_vec.g_lane[*].y``
     - 272
     - ``write_y``
     - 2.6
     - 8
     - 1.587
   * - ``u_tone.u_vec.g_lane[*].p``
     - 256
     - ``write_p``
     - 2.6
     - 6
     - 1.393
   * - ``u_tone.u_vec.g_lane[*].g``
     - 272
     - ``write_g``
     - 2.6
     - 7
     - 1.623
   * - ``u_tone.u_coef.crosstalk_word``
     - 64
     - ``crosstalk_enable & ~memory_write``, a cycle earlier
     - 20.4
     - 2
     - 0.337
   * - ``u_tone.u_coef.cubic_word``
     - 64
     - ``cubic_enable & ~memory_write``, a cycle earlier
     - 20.4
     - 2
     - 0.348
   * - ``u_tone.u_out.first_pair``
     - 32
     - ``write_z & ~second_pair``
     - 1.3
     - 3
     - 0.166
   * - ``u_tone.u_out.tone_out_data``
     - 64
     - ``write_z & second_pair``
     - 1.3
     - 4
     - 0.341
   * - ``u_wave.u_hist.capture``
     - 128
     - ``read_enable``, a cycle earlier
     - 37.2
     - 4
     - 0.522
   * - ``u_wave.u_hist.staging``, words 0 to 2
     - 48
     - ``stage_load[0]``
     - 12.4
     - 2
     - 0.262
   * - ``u_wave.u_hist.staging``, words 3 to 10
     - 128
     - ``stage_load[1]``
     - 12.4
     - 7
     - 0.743
   * - ``u_wave.u_hist.staging``, words 11 to 14
     - 64
     - ``stage_load[2]``
     - 12.4
     - 4
     - 0.366
   * - ``u_wave.u_coef.capture``, page 0 (shadow in the workload)
     - 128
     - ``read`` of page 0, a cycle earlier
     - 0.0
     - 5
     - 1.029
   * - ``u_wave.u_coef.capture``, page 1 (active in the workload)
     - 128
     - ``read`` of page 1, a cycle earlier
     - 99.1
     - 4
     - -0.019
   * - ``u_wave.u_out.codes``
     - 128
     - ``pass_done``
     - 1.5
     - 4
     - 0.869
   * - ``u_wave.u_out.elec_out_data``, ``elec_out_beat``
     - 67
     - ``low_beat | high_beat``
     - 3.1
     - 3
     - 0.429
   * - total
     - 2,355
     -
     -
     - 76
     - 12.80

Of the 12.80 mW, register clock pins give 9.19 mW and leaf buffers 3.86 mW, and the gates cost 0.25 mW. The capture
of each page is gated, because either page can be the shadow one. The gate count is an upper bound taken from the
leaves that the banks occupy in run 16, and a tree built for the gates needs fewer.

**Idle SRAM port enables.** A port whose write or read enable stays high without access still takes energy at each
rising clock edge, and none with every enable low. Tying the two-port macros' ``A_WEN`` and ``B_REN`` to their
port's access, and the shadow page's ``WEN`` to its writes, removes that energy.

.. list-table:: Idle SRAM port enables (run 16, estimate)
   :header-rows: 1
   :widths: 36 12 16 16 20

   * - macros
     - enable
     - pJ an idle cycle
     - idle cycles %
     - saving mW
   * - ``u_wave.u_coef.g_page[0]`` (2)
     - ``A_WEN``
     - 0.5268
     - 100.0
     - 0.145
   * - ``u_wave.u_hist.g_bank[0..3]`` (4)
     - ``A_WEN``
     - 0.5036
     - 98.5
     - 0.273
   * - ``u_wave.u_hist.g_bank[0..3]`` (4)
     - ``B_REN``
     - 0.3024
     - 62.8
     - 0.105
   * - total
     -
     -
     -
     - 0.522

The tone memories and the active page already enable only on access, and their power is read energy.

Derivation of the target
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Expected power after the fixes (run 16, estimate)
   :header-rows: 1
   :widths: 70 30

   * - item
     - mW
   * - run 16 at the workload
     - 86.44
   * - clock buffers sized to their loads, leaves
     - -16.38
   * - clock buffers sized to their loads, inner levels
     - -3.03
   * - OCC balance chains removed
     - -1.17
   * - clock gates on banks that load in few cycles
     - -12.80
   * - idle SRAM port enables
     - -0.52
   * - expected
     - 52.55
   * - target
     - 72.0
   * - margin
     - 19.45

With the inner levels left at ``sg13g2_buf_16`` the expected figure is 55.58 mW and the margin 16.42 mW. The leaf
sizing alone gives 70.06 mW, and with the gates 57.26 mW, so the target holds even if the gates save half of their
estimate. The margin covers what the estimate leaves out, which is the buffers and dummy loads that the tree
builder adds to balance slower branches, hold buffers on the gated banks, the gates' enable logic and a rebuilt
tree's different wire. The measured saving of each fix replaces these estimates after the run.

Release 1.2 leaves out the bank clock gates (Clock trees, Register bank clock gates) and the idle SRAM port
enables. With the enables tied to their access, the block's global placement stopped converging in two runs
(overflow held at 0.38 to 0.40 for 24,000 iterations), and they were worth 0.5 mW. Without both, the same estimate
gives 86.44 - 16.38 - 3.03 - 1.17 = 65.86 mW, and 63.41 mW with the 2.45 mW of dummy loads that the flow also
removes, a margin of 6.1 to 8.6 mW against the target. The 72 mW target is 17% below release 1.1's 86.4 mW. The estimate above reaches it with any one of the gates or the
inner levels' sizing left out. The breakdown rests on run 16's sign-off output and final database and on an RTL
simulation of the bench's workload with a load monitor, whose window and bench figures match sign-off's. Wire delay
is not counted in the insertion-delay growth of the sizing.

Measured saving
~~~~~~~~~~~~~~~

Run 18 measured 66.95 mW at the workload in sign-off's power check, against run 16's 86.44 mW, a saving of 19.5 mW
from the sized clock buffers, the OCC chains and the dummy loads together. The estimate above gave 23.0 mW for the
same fixes. By sign-off's groups (``make power-breakdown`` with run 16 as ``POWER_BEFORE``) the clock network fell
from 35.75 to 16.27 mW (1,222 ``sg13g2_buf_16`` at 33.98 mW became 279 ``sg13g2_buf_2``, 571 ``_4``, 171 ``_8`` and
164 ``_16`` at 16.23 mW, and the 450 dummy loads' 1.73 mW went), registers from 25.14 to 24.94 mW and combinational
cells rose from 5.46 to 5.65 mW, while the SRAMs stayed at 20.09 mW. The run 18 record holds the whole table.

Clip flags
----------

Two status bits, ``ELEC_CLIPPED`` (bit 12) and ``TONE_CLIPPED`` (bit 13), tell the software that a pass or frame
saturated an output. What they show at the ring is given in the interface manual (Clip bits). They came with
release 1.1 as a functional ECO on release 1.0's final database, and that release's commit holds the ECO stage, its
configuration and the derivation of its goals. From release 1.2 the clip logic is part of the RTL and goes through
the whole flow with the rest of the block.

Clip logic
~~~~~~~~~~

Each engine toggles one event register of its own domain for each pass or frame that clips. An electrode pass is
64 ``clk_wave`` cycles (465 ns) and a tone frame 272 ``clk_tone`` cycles (2.2 us), so a toggle changes at most once
in eleven ring cycles and every change survives its two-flop synchronizer.

- ``wave_out`` toggles ``u_wave.u_out.clip_toggle`` at ``pass_done`` when the rounded sum of any lane overflows,
  the same ``overflow`` that selects the saturated code. The lane test is written as a compare of the top bits,
  with the rounding carry decoded from ``sums[29:14]``, which is equal to the sum's overflow and shallower.
- ``tone_engine`` sets ``u_tone.frame_clipped`` on any ``y``, ``p`` or ``g`` row write that saturates
  (``tone_vec``) and on any ``z`` write that saturates (``tone_out``). At the frame's last ``z`` write
  (``write_index`` 7) it clears ``frame_clipped`` and toggles ``u_tone.clip_toggle`` if the frame clipped, that
  last write included.
- Each bridge carries its toggle as one more status bit (``STATUS`` 4 to 5 for ``ring_wave_bridge``, 5 to 6 for
  ``ring_tone_bridge``), through ``g_status[4].u_status_sync`` and ``g_status[5].u_status_sync``. It also exports
  its synchronized far reset ``far_reset_ring_n`` to the ring node.
- The ring node follows each synchronized toggle with two more registers (``u_ring.elec_clip_late`` and
  ``elec_clip_seen``, ``tone_clip_late`` and ``tone_clip_seen``) that have no reset. A difference between the two
  sets the sticky bit (``u_ring.elec_clipped``, ``tone_clipped``) while the engine's reset as the ring sees it is
  high and ``scan_mode`` is 0. The sticky bit clears at the edge at which ``status_high_next`` loads the reply's
  first byte, and a change at that edge sets it again. The ring reset clears it.

An engine's domain reset clears its toggle at the moment that it reaches the input of the bridge's far-reset
synchronizer. The toggle then passes three ring registers before ``*_clip_late`` changes, and the reset two, so the
synchronized reset is low no later than the edge at which the copy changes, one ring cycle before the sticky bit
samples the change. No engine reset therefore sets a bit. The copies follow the toggles through a ring reset, so a
toggle left at 1 sets nothing when the ring domain runs again. ``CLEAR_ERRORS`` does not reach the clip bits.

In scan mode the resets come from their pins and can clear a domain with every clock stopped, while the
synchronizer stages and copies, which have no reset, still hold shifted bits. A change is therefore not taken while
``scan_mode`` is 1, so a status read after the resets in capture returns 0 in bits 12 and 13, as in release 1.0.
The ring runs at least four edges in capture before the tester leaves scan mode, and these flush the copies. The
gate from ``scan_mode`` leaves the change detector untested by capture, which costs the faults of its two
exclusive-OR gates.

.. list-table:: Ports that the clip flags changed
   :header-rows: 1
   :widths: 20 80

   * - module
     - ports
   * - ``wave_engine``
     - ``status[4:0]``, with ``status[4]`` the clip toggle
   * - ``tone_engine``
     - ``status[5:0]``, with ``status[5]`` the clip toggle
   * - ``ring_bridge``
     - adds the output ``far_reset_ring_n``
   * - ``ring_node``
     - ``wave_status[4:0]`` and ``tone_status[5:0]``; adds the inputs ``wave_reset_n``, ``tone_reset_n`` and
       ``scan_mode``

Release 1.4: RING_UNDEFINED
---------------------------

Status bit 14, ``RING_UNDEFINED`` (interface manual, Status register), was added to release 1.3's final database
as a metal-only change in release 1.4 (commit b5505e7), which used 12 spare cells and routed 33 nets again. From
release 2.0 its logic is part of the RTL of ``ring_node``, the bench and the reference model, and it is
synthesized, placed and routed with the rest of the block. The derivation of the metal-only change is kept in the
release notes (Release 1.4).

Release 2.0: 150 MHz speed grade
--------------------------------

Release 2.0 is one implementation that meets two speed grades from the same final database. The 150 MHz grade
runs ``clk_wave`` at 6.666 ns, which gives 586 kS/s of electrode frames at 8 lanes for a chip whose electrode DAC
oscillator runs at 150 MHz. The 137.5 MHz grade is that of releases 1.0 to 1.4. Only ``clk_wave``'s period and its
setup uncertainty differ between the grades. The other clocks, the port budgets in ns, the insertion and skew
limits, the cycle counts, the outline, the pins and their order, the macro places and the spare rules are the
same, and so is the function, which is release 1.4's. The flow closes at the 150 MHz grade, the harder one.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - 150 MHz grade
     - 137.5 MHz grade
     - where it is set
   * - ``clk_wave`` period
     - 6.666 ns
     - 7.272 ns
     - ``constraints/grade_150.sdc``, ``grade_137.sdc``
   * - ``clk_wave`` setup uncertainty (3% of the period)
     - 0.200 ns
     - 0.219 ns
     - the same files
   * - sign-off configuration and design file
     - ``xpc_150``, ``design_150.json``
     - ``xpc``, ``design.json``
     - ``signoff/``
   * - power at the workload, at most
     - 78.5 mW
     - 72 mW
     - the locked limits

Speed grade setting
~~~~~~~~~~~~~~~~~~~

A grade file sets the Tcl globals ``::xpc_wave_period`` and ``::xpc_wave_setup_uncertainty``, and each mode's
constraints read them. The period stands in eleven places: the four ``create_clock`` commands of ``clk_wave`` (func,
shift, capture and the flow's constraints), the maximum delays from ``rst_wave_n`` and ``scan_occ_wave``, from
``scan_in`` in func and capture, and the three crossings into ``clk_wave`` (the request and ring reset
synchronizers and the command payload). The uncertainty stands in the four modes' clock uncertainties. A sign-off
mode lists the grade file ahead of its constraints, and the flow reads the file that ``GRADE`` names (150 by
default). The synthesis period (``ABC_CLOCK_PERIOD_IN_PS``) and the ``clk_wave`` of the OCC, scan and four-state
benches are taken from the same file, and the bench of sign-off takes its period from the design file's first
clock.

``make grade-sdc`` writes each mode's constraints at both grades as the timer reads them and fails unless they
differ only where ``clk_wave``'s period and setup uncertainty stand, the 150 MHz grade's files hold no 7.272 ns, and
the two design files differ only in that period. The written files differ in 17 lines over func, shift, capture
and the flow's constraints, because the timer writes the three port maximum delays of a mode as one command.
``make bad-grade-sdc`` leaves one crossing at 7.272 ns and must see the check fail.

Note that the flow's synthesis script (``ABC_AREA = 1``) maps with ``map -B 0.9``, which takes no delay target,
so the synthesis period does not change the netlist. Mapped with a period of 5,000 ps instead of 6,666 ps, the
netlist's cell area was the same to the square micron. The speed script (``ABC_AREA = 0``) gave 3.3% more area and
a slower accumulate loop (0.58 ns short of 6.666 ns at the slow corner before any wire), so it is not used.

Where the time goes at 6.666 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's database cannot say where the time goes, because its repair stopped each path at about +0.05 ns
of the 7.272 ns period. The classes therefore come from a trial run (run 25): release 1.4's RTL with the status
bit folded in, synthesized at the 150 MHz grade and taken through the present floorplan, placement, tree, repair
and global route at 6.666 ns. ``scripts/failing_endpoints.py`` reads every ``clk_wave`` setup endpoint of func and
capture at the slow corner on the global-route parasitics and puts it in a class by its start and end. An endpoint
in no class fails the script.

.. include:: generated/trial_classes.rst

Two endpoints fail, both in electrode lane 4, and the SRAM read, band, sequencer, port, reset and crossing classes
have none. The netlist alone, timed at the slow corner with ideal clocks and no wire, shows why the lanes are the
class that fails: the carry-save tree of the first multiply stage leaves 2.74 ns of the period unused, while the
32-bit add of the second stage leaves 0.48 ns, the 40-bit accumulate 0.45 ns and the round and saturate 0.51 ns.
A lane whose stages are placed far apart, as lane 4's are (its carry-save registers beside coefficient memory C1
and its accumulator 450 um south), has no room for the wire.

.. list-table:: Fix chosen for each class
   :header-rows: 1
   :widths: 34 66

   * - class
     - fix
   * - multiply, second stage
     - The first stage's register bank moves along the path past the low 16 bits of the carry-propagate add.
       The bank then holds the low product bits with their carry and the upper halves of the sum and carry (49
       registers a lane instead of 60), and the second stage adds only the upper 16 bits. No stage is added, the
       latency stays 266 cycles, and 88 registers fewer are clocked.
   * - 40-bit accumulate with clear
     - No change to the loop, which stays one cycle. Its only failing endpoint is lane 4's, caused by distance.
       With the multiply fix the netlist alone leaves 0.99 ns for it, against 0.45 ns. In run 27 lane 4 still
       failed five endpoints at global route (-0.125 ns), and after the detailed route the timing ECO found no
       setup endpoint short of its 0.05 ns margin. Lane 4's stretch is not fixed in the placement.
   * - SRAM read into the capture bands
     - No endpoint failed in the trial. With the other fixes in place, run 26 failed 8 endpoints at global route
       (-0.074 ns) and 3 after the route (-0.021 ns, C3's ``rdata[48]`` into ``u_wave.u_coef.capture[240]``). The
       timing-driven placement had put a buffer between 26 read data pins and their capture registers, and the
       capture band step moved the buffer, which it took for the pin cell, while the register drifted up to
       1,283 um away. At placement the capture band step now removes such a buffer and moves the register into the
       band. This is a fix of distance, in placement, with no change to the RTL.
   * - capture band to window, sequencer, round and saturate, ports, resets and crossings
     - No endpoint fails. No change.

The sequencer's first-product flag selects 40 accumulator bits in each of the eight lanes, 320 loads. It is
copied once for each group of four lanes (``first_lanes_0_3`` and ``first_lanes_4_7``), so that each copy can be
placed with its group. The trial had no sequencer endpoint within 0.1 ns of failing, so the copies do not fix a
failing class. They halve the flag's fanout for one more register. Synthesis merges equal registers unless they
carry ``keep``, so each copy's process carries it, and ``make copy-check`` finds each copy by name as a flip-flop of
its own in the synthesized netlist. ``make bad-copy-check`` removes ``keep`` from one copy and must see the check
fail. The flow's repair at global route, the timing ECO after the route and their margins stay as they are, except
for the two hold changes under Hold below.

The tone domain's worst setup path ran from the tone sequencer's operand index through nine buffers to tone lane
1 in release 1.3 (4.36 ns of data path, run 21), and in run 25 through nine buffers of the index's fanout tree
(3.7 ns of them) to ``u_tone.g_lane[1].u_lane.operand_a[2]``, +0.073 ns at 8.0 ns. The index selects a
row of each lane's vector registers (``tone_vec``), which stand along the south edge, beside the tone output pins.
It is copied once for each tone lane (``operand_index_lane0`` and ``operand_index_lane1``, with ``keep``), so each
lane's row selects have a register of their own placed with them and half the fanout. ``make copy-check`` finds
these eight flip-flops too.

.. list-table:: Power of each change at the workload, estimated before the change (typical corner)
   :header-rows: 1
   :widths: 52 16 16 16

   * - change
     - registers
     - 137.5 MHz (mW)
     - 150 MHz (mW)
   * - first multiply stage's bank moved past the low half of the add
     - -88
     - -0.79
     - -0.86
   * - first-product flag copied for each lane group
     - +1
     - +0.01
     - +0.01
   * - tone operand index copied for each tone lane
     - +8
     - +0.04
     - +0.04
   * - clock buffers sized with the wire into them
     - 0
     - +0.3
     - +0.3
   * - hold repaired in shift at the synchronizer inputs, and to half the margin after the ECO's last round
     - 0
     - +0.02
     - +0.02

A register that loads in most cycles costs about 9 uW at the workload at 137.5 MHz (7 uW of its own and 2 to 3 of
its share of the clock network), and 9.8 uW at 150 MHz. The lanes run in about 99% of the workload, so the removed
registers save nearly their whole figure. The sizing figure is the clock power of the leaves that move up one size
where the wire into them was missed. Each figure is an estimate, and the measured power of release 2.0 stands in
Measured power below.

Hold
~~~~

Two changes to the flow give hold its margin where it was thin.

- In shift every chain runs on ``clk_scan``, so the paths into the synchronizers' first stages and the qualified
  payload registers have a hold check at sign-off, while the functional constraints free them of hold. The flow's
  own constraints reach these registers through both clock muxes, so ``constraints/xpc_flow_shift.sdc`` restores
  the check for ``clk_scan`` alone and the flow repairs it. Run 25 missed one such path by 0.019 ns at sign-off, a
  ring request register beside its tone synchronizer.
- Release 1.3's thinnest hold path, +0.015 ns at the fast corner, ran from ``u_wave.u_in.write_data[23]`` into the
  write port of history memory H2, whose hold time at the fast corner is 0.39 ns. The timing ECO had repaired it
  to the 0.05 ns margin, and its design-rule round that followed left it at +0.013 ns in the ECO's own view. The
  rounds ended there, because only a negative slack counted as missed. The ECO now counts hold under half its
  margin as missed, so another round repairs it.

Latency
~~~~~~~

No stage is added, so every cycle count is release 1.4's at both grades. The multiply's register bank moved along
its path, and each lane still has two multiply stages and one accumulate stage.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - cycles
     - 150 MHz grade (ns)
     - 137.5 MHz grade (ns)
   * - electrode latency, against 268 cycles
     - 266
     - 1,773.2
     - 1,934.4
   * - electrode frame interval
     - 256
     - 1,706.5
     - 1,861.6
   * - tone latency (``clk_tone``), against 300 cycles
     - 281
     - 2,248.0
     - 2,248.0
   * - tone frame interval (``clk_tone``)
     - 272
     - 2,176.0
     - 2,176.0

The locked bench measures the cycle counts at both grades (``bench_wave_latency_cycles`` and the others of
sign-off).

Measured power
~~~~~~~~~~~~~~

Run 29 measured 70.92 mW at 150 MHz and 66.20 mW at 137.5 MHz at the workload, against the trial's 73.33 and
68.41 mW (run 25) and release 1.4's 68.41 mW at 137.5 MHz (run 24). The estimates above gave about -0.4 mW for the
changes together, and the measured saving is larger, 2.41 mW at 150 MHz and 2.21 mW at 137.5 MHz. By
sign-off's groups at 137.5 MHz the clock network fell from 16.96 to 15.76 mW and the registers from 25.73 to
25.20 mW, while the SRAMs stayed at 20.09 mW. The net effect of the changes in the clock tree, the placement
and the 88 fewer registers is not separated further. The release notes (Release 2.0) give the power by clock
domain at both grades.

Clock trees at release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees keep release 1.3's structure. Three of the known weaknesses of release 1.3 were traced in run 29.

- ``clk_wave``'s skew at slow is 0.545 ns, against 0.416 ns in release 1.3. Its earliest sink is
  ``u_wave.u_hist.capture[111]`` at 2.001 ns, the last of three levels below the mouth of H3's region sub-tree.
  Its latest is ``u_wave.u_coef.coefs[113]`` at 2.573 ns, at the end of the register tree of the electrode domain,
  whose last three levels the sizing took down to ``sg13g2_buf_4`` (0.24, 0.23 and 0.21 ns against about 0.13 ns
  for ``sg13g2_buf_16``). Each size stays within its bound of 10 ps (branches) or 30 ps (leaves) later than
  ``sg13g2_buf_16``, so the bounds add up along a deep branch. ``scripts/clock_path.tcl`` lists both paths.
- The sizing of the clock buffers now judges the leaves again with the wire into them, and no leaf needed a
  larger size (``FLW-1017``). The worst clock-pin slew below a sized buffer is still 0.276 ns against the
  sizing's own 0.150 ns bound. It stands at ``sg13g2_buf_16`` buffers above the lane clock gates and the region
  roots, which drive a few loads over long wires and cannot take a larger size. Clock-pin slew at the typical
  corner is 98.1 ps against the 150 ps limit.
- The thinnest hold path of release 1.3 had its margin taken by the ECO's last design-rule round (Hold above).
  Hold at the fast corner is +0.050 ns in run 29, on a scan path in the tone domain, and the SRAM write inputs
  are no longer the thinnest (the electrode domain's worst is +0.054 ns).
