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
     - 7.272 ns, 8.0 ns, 40 ns, 40 ns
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
``n``-th frame started since reset (``n`` saturating at 7) reads as zero when ``k > n``.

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

The lane multiply is written as Booth partial products and a carry-save tree in its first stage and a 32-bit add
in its second. The select that loads the first product of an electrode sits after the accumulator's adder, so its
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
low. The lane clock gates have ``scan_en`` as their test enable.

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

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - figure
     - sinks
     - run 11, sign-off's parasitics
   * - clock-target script
     - register and SRAM clock pins after the OCC mux, for each domain and mode (2,435 registers and 12 SRAM
       pins on ``clk_wave``, 2,074 and 2 on ``clk_tone``)
     - 0.25 ns ``clk_wave`` and 0.36 ns ``clk_tone`` at slow, 0.13 and 0.19 ns at fast, in every mode
   * - ``clock_skew_ns``
     - register clock pins reached by each clock, OCC control registers included
     - 0.767 ns at slow, 0.375 ns at fast

The 0.767 ns of run 11 is ``clk_tone`` in func and capture at the slow corner, from
``u_tone.g_lane[1].u_lane.operand_b[14]`` at 2.182 ns to ``u_clocks.u_occ_tone.capture_start`` at 2.950 ns. The
latest sink of the tone domain is ``ring_tone_bridge.cmd_payload[10]`` at 2.542 ns, 0.41 ns before the OCC
register. On ``clk_wave`` the sign-off spread is 0.608 ns and also ends on an OCC register
(``u_clocks.u_occ_wave.capture_start`` at 2.569 ns), 0.36 ns after the domain's latest sink
``u_wave.u_hist.samples[1]``. In shift the spread under ``clk_scan`` is 0.577 ns at slow, from
``u_wave.u_coef.capture[103]`` in the wave domain to ``ring_tone_bridge.cmd_payload[10]`` in the tone domain.

The OCC control registers run on the raw functional clock ahead of the OCC gate. The tree builder's latency
balancing puts a chain of ``sg13g2_buf_16`` cells ahead of them (23 on ``clk_wave`` and 26 on ``clk_tone`` in run
11, about 0.1 ns each at the slow corner), so they are clocked later than every sink of their domain. They are
left out of the domain's skew because no data path joins them to a register of the domain. Their inputs are a
constant, ``scan_en`` as their clear and each other's outputs. Their outputs reach only each other and the enable
of the OCC clock gate, which is checked against the gate's own clock pin on the raw clock. In func ``scan_mode``
holds that enable at 1, and in capture at the slow corner it meets the gate with at least 3.7 ns of setup slack
and 2.8 ns of hold slack.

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

The routed database then passes through a timing ECO with extracted parasitics and the functional constraints. A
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
design-rule miss is left. The ECO times recovery and removal too, which the flow's own repair leaves out, because
the tone reset tree missed recovery at the crosstalk memory's capture registers by 0.67 ns after a design-rule
round that repaired no timing (run 12). Antenna repair
rounds follow, judged the same way.

Release 1.1: clip flags
-----------------------

Release 1.1 adds two status bits, ``ELEC_CLIPPED`` (bit 12) and ``TONE_CLIPPED`` (bit 13), which tell the software
that a pass or frame saturated an output. What they show at the ring is given in the interface manual (Clip bits).
The change is a functional ECO on release 1.0's final database. Release 1.0's RTL, bench, model and flow scripts
stay as they are, so ``make`` still rebuilds release 1.0, and the change is a set of patches in ``eco/clip/`` that
``make`` applies to a copy under ``build/clip/src``. The ECO has a sign-off configuration of its own,
``signoff/xpc_clip.toml``, with the locked limits, a design file that names the patched RTL and bench, a
``[frozen]`` table whose start is release 1.0's final database, and the goals derived below.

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

.. list-table:: Ports changed by release 1.1
   :header-rows: 1
   :widths: 20 80

   * - module
     - release 1.1
   * - ``wave_engine``
     - ``status[4:0]``, with ``status[4]`` the clip toggle
   * - ``tone_engine``
     - ``status[5:0]``, with ``status[5]`` the clip toggle
   * - ``ring_bridge``
     - adds the output ``far_reset_ring_n``
   * - ``ring_node``
     - ``wave_status[4:0]`` and ``tone_status[5:0]``; adds the inputs ``wave_reset_n``, ``tone_reset_n`` and
       ``scan_mode``

Cones
~~~~~

No tool computes a functional patch. The patched copy is synthesized with release 1.0's settings, and
``flow/clip_cones.py`` traces the D cone of each new register in that netlist down to registers, macros and ports.
Register names are the same in both netlists while gate and net names are not, so the cones are copied gate by
gate and joined to the frozen database only at the output pins of the registers and ports where they end. The
buffers that synthesis puts in are passed through, as release 1.0's flow removes them at the floorplan, so no
copied cell is a buffer. The same script compares the support of every register with that of release 1.0's
synthesis to find the changed registers.

.. list-table:: Cone plan of the patched synthesis
   :header-rows: 1
   :widths: 24 12 12 52

   * - cone
     - new registers
     - copied cells
     - frozen leaves
   * - electrode clip toggle
     - 1
     - 436
     - 209: ``acc[39:14]`` of the eight lanes (208) and ``pass_done`` (``u_wave.u_seq.last_step[6]``)
   * - tone ``frame_clipped`` and clip toggle
     - 2
     - 74
     - 27: ``acc[39:30]`` of both lanes (20), ``write_index[2:0]``, ``phase_pipe[10]``, ``phase_pipe[11]``,
       ``valid_pipe[6]`` and ``last_pipe[6]`` of ``u_tone.u_seq``
   * - ring node sticky bits
     - 2
     - 14
     - 9: ``ring_out[7:4]``, ``expected[1:0]``, ``u_far_reset_ring.second`` of both bridges, and the port
       ``scan_mode``
   * - status synchronizers, ``*_clip_late``, ``*_clip_seen``
     - 8
     - 0
     - none, each reads a new register
   * - total
     - 13
     - 524
     - 244 register outputs and 1 port

The electrode cone repeats the round-and-compare logic of every lane: the rounding carry out of ``sums[29:14]``
and the test of the top ten bits. Release 1.0's gates that compute ``overflow`` cannot be found by name, so all 26
bits of each lane are leaves.

The two changed registers are ``ring_out[4]`` and ``ring_out[5]``, which gain the clip bits. One more register,
``u_tone.g_lane[1].u_lane.partial_middle[22]``, differs in support only because resynthesis dropped three inputs
that do not change its value. Its release 1.0 logic is left as it is, and sign-off's equivalence check with the
patched synthesis covers it.

A leaf net takes the new input pins of the copied gates that it feeds. The kit's Liberty limits fanout to 8, so a
leaf net that would exceed it hands its new loads and its frozen sinks with the most setup slack to an
``sg13g2_buf_2`` beside its driver, and its critical sinks keep their load. A leaf whose driver pin has less than
0.15 ns of setup slack (slow corner, ``func``, release 1.0's extracted parasitics) would feed the copy through an
``sg13g2_buf_1`` beside its driver. Setup and hold must stay non-negative in every mode and corner.

Edit, placement, scan and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ring_out[4]`` and ``[5]`` keep their release 1.0 input logic. An ``sg13g2_a21o_1`` in front of each D pin ORs the
frozen D net with ``status_high_next`` AND the sticky bit. In the cycle that loads the reply's first byte, release
1.0's logic loads status bits 12 and 13, which are 0, so the register takes the sticky bit, and in every other
cycle it takes the frozen D net. ``status_high_next`` is rebuilt from ``expected[1:0]`` and ``ring_out[7:4]`` by an
``sg13g2_nor4_1`` (``expected[1]``, ``expected[0]``, ``ring_out[6]``, ``ring_out[5]``) and an ``sg13g2_and3_1``
(with ``ring_out[7]`` and ``ring_out[4]``), which is a status header in ``ring_out`` with no packet byte due. No
start cell goes dead.

The new registers are ``sg13g2_sdfrbpq_1`` scan cells with the names of the patched synthesis. The eight without a
reset (four synchronizer stages and the four copies) each get an ``sg13g2_tiehi`` on ``RESET_B``, as every register
without a reset has in release 1.0. Each new register takes its clock, reset and scan enable from the nets of the
nearest scan cell that shares them in the patched synthesis and whose clock and scan enable nets have fewer than
eight sinks, because repair adds no buffer on a clock net.

Each new cell is placed at the mean of the frozen pins that it joins, refined over the new cells, and legalized
in free sites with every start cell locked. A toggle's net into its synchronizer crosses the block, so it pulls
neither end: the toggle stays beside its cone and the synchronizer beside the ring node. Each new register enters
the chain of its clock peer just ahead of it, a synchronizer's second stage follows its first, and no peer is a
synchronizer's second stage, so no new register ends a chain and none enters between two stages of a
synchronizer.

Detailed routing covers every net whose pins changed or moved and, as in release 1.0's timing ECO, every clock net
with a non-default rule (123 in release 1.0's final database), because the router reads their wires back with
spacing markers. The ECO then extracts and judges slew, capacitance, fanout, setup and hold on the extracted
parasitics. Where any is missed it repairs design rules and hold by adding buffers only, for up to three rounds,
and it stops if setup is missed. Antenna repair, fill and GDS follow.

Targets of the ECO
~~~~~~~~~~~~~~~~~~

The goals of ``signoff/xpc_clip.toml`` are sign-off's ``cells_added`` and ``nets_rerouted``, together with
``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0. They are derived from the cone plan and from release
1.0's final database. ``F``, the leaf nets at the fanout limit, is read from that database (15).

.. list-table:: Cells added
   :header-rows: 1
   :widths: 70 30

   * - item
     - cells
   * - new registers (``sg13g2_sdfrbpq_1``)
     - 13
   * - copied cone cells, the electrode round-and-compare copy included
     - 524
   * - edit in front of ``ring_out[4]`` and ``[5]``: ``sg13g2_nor4_1``, ``sg13g2_and3_1``, two ``sg13g2_a21o_1``
     - 4
   * - ``sg13g2_tiehi`` on the ``RESET_B`` of the eight registers without a reset
     - 8
   * - fanout buffers, one for each leaf net at the limit (``F``)
     - 15
   * - allowance for hold repair, one buffer for each new register
     - 13
   * - allowance for antenna repair
     - 10
   * - total
     - 587

Every new cell has one output, so the cells above bring as many new nets. The nets routed again also hold the
frozen nets whose pins change and the clock nets with a non-default rule. The detailed router rips up and routes
again some neighbours of the nets that it must route, and sign-off counts those too. The development run of the
ECO (run 15) routed 142 such nets beside 966 that the ECO changed (15%). A quarter of the planned nets is allowed
for them.

.. list-table:: Nets routed again
   :header-rows: 1
   :widths: 70 30

   * - item
     - nets
   * - outputs of the new registers, copied cells, edit cells, ties and fanout buffers
     - 564
   * - tapped frozen nets: 244 register outputs and the port ``scan_mode``
     - 245
   * - former D nets of ``ring_out[4]`` and ``[5]``, now on the edit gates
     - 2
   * - scan nets into the ``SCD`` pin of a clock peer: two synchronizer pairs and nine single registers
     - 11
   * - reset nets that five new registers join (two on the ring reset, three on the engines' resets)
     - 5
   * - scan enable nets that the new registers join
     - at most 13
   * - clock leaf nets that the new registers join (none of them has a non-default rule)
     - at most 13
   * - clock nets with a non-default rule, in release 1.0's final database
     - 123
   * - allowance for repair: two nets for each hold buffer, one for each diode
     - 36
   * - planned total
     - 1,012
   * - allowance for neighbours that the router routes again, a quarter of the planned total
     - 253
   * - total
     - 1,265

The hold allowance is one buffer for each new register. The short paths that end at new registers are the six
register-to-register hops of the ring domain (each new synchronizer's second stage and the two copies behind it)
and the 13 scan hops into new registers. A scan hop into a new register has the clocks of the release 1.0 hop that
it splits, and the hop out of it shares one leaf clock net. Frozen paths keep their clocks, apart from the clock
nets that are routed again. The antenna allowance follows from release 1.0's final database (run 14), which holds
129 diodes on 45,197 nets (0.29%). At that rate the 1,000 nets routed again would need about three. The allowance
is ten, because the two toggle nets run from their engines to the ring node at the north edge and the electrode
cone gathers all eight lanes, so these nets are longer than the block's mean.

The worst setup and hold slack of each mode, before and after the ECO, are recorded with the run that built
release 1.1. The ECO does not judge shift and capture itself. It repairs in ``func`` only, as release 1.0's timing
ECO does, and sign-off judges every mode.
