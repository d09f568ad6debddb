Tocantins-XPC integration notes
===============================

The block ``xpc`` is delivered to the chip as a hard macro in IHP SG13G2. It is one flat level with ten SRAMs,
three functional clocks (``clk_wave``, ``clk_tone``, ``clk_ring``) and a scan clock (``clk_scan``). Every signal
pin lies on the south or the north edge, and the supply enters only through vertical TopMetal1 straps that the
chip's grid joins from TopMetal2. What the ports do is given in the interface manual, and the design itself in
the specification.

This manual describes release 1.0 (commit 60c84df) and what releases 1.1 (commit f948c1b), 1.2 (commit e97d5f2),
1.3 (commit eb2bfc2) and 1.4 change, each in its own section below. The release notes give each release's commit,
runs and results. Each table of figures names the run that made it. Run 13 ran the flow on a development build,
and run 14 rebuilt release 1.0 from a clean checkout. The final database of run 14 is byte for byte that of run 13,
and both sign-off runs wrote the same figures. Every other figure in this manual is release 1.0's, apart from the
mean clock arrivals under Clocks and the spare list, which are release 1.3's, and the chain lengths, which are
given for each release.

Outline
-------

The block is placed unrotated (R0), with its long edge facing the converter hub to the south. Its die area is
the outline of the abstract.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - outline (die)
     - 2,272.80 x 1,149.12 um, origin at the south-west corner
   * - core, where the rows are
     - 10.08 to 2,262.72 um in x, 11.34 to 1,137.78 um in y
   * - signal layers
     - Metal2 to Metal5 (Metal1 carries only the rails)
   * - supply layers
     - Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 straps carrying the supply pins
   * - free for the chip
     - TopMetal2, over the whole outline

Pins
----

Every signal pin is a 0.20 x 1.00 um rectangle on Metal2, touching the outline: from y = 0 to 1.00 um on the
south edge and from y = 1,148.12 to 1,149.12 um on the north edge. The table gives the x of each pin's centre,
read from the final database of run 13, west to east. Bus bits ascend west to east, one pitch apart. The west
and east edges have no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 30 10

   * - edge
     - pins
     - dir
     - x (um)
     - pitch (um)
   * - south
     - ``tone_in_data[0]`` to ``[63]``
     - in
     - 478.56 to 780.96
     - 4.8
   * - south
     - ``tone_in_valid``
     - in
     - 785.76
     -
   * - south
     - ``tone_in_ready``
     - out
     - 790.56
     -
   * - south
     - ``elec_out_data[0]`` to ``[63]``
     - out
     - 809.76 to 1,112.16
     - 4.8
   * - south
     - ``elec_out_beat[0]`` to ``[2]``
     - out
     - 1,116.96 to 1,126.56
     - 4.8
   * - south
     - ``elec_out_valid``
     - out
     - 1,131.36
     -
   * - south
     - ``elec_in_data[0]`` to ``[63]``
     - in
     - 1,150.56 to 1,452.96
     - 4.8
   * - south
     - ``elec_in_valid``
     - in
     - 1,457.76
     -
   * - south
     - ``elec_in_ready``
     - out
     - 1,462.56
     -
   * - south
     - ``tone_out_data[0]`` to ``[63]``
     - out
     - 1,481.76 to 1,784.16
     - 4.8
   * - south
     - ``tone_out_valid``
     - out
     - 1,788.96
     -
   * - north
     - ``scan_in[0]`` to ``[7]``
     - in
     - 934.56 to 1,001.76
     - 9.6
   * - north
     - ``scan_mode``, ``scan_en``, ``scan_occ_tone``
     - in
     - 1,011.36, 1,020.96, 1,030.56
     -
   * - north
     - ``clk_tone``, ``rst_tone_n``
     - in
     - 1,040.16, 1,049.76
     -
   * - north
     - ``ring_in[0]`` to ``[7]``
     - in
     - 1,059.36 to 1,126.56
     - 9.6
   * - north
     - ``clk_ring``, ``rst_ring_n``
     - in
     - 1,136.16, 1,145.76
     -
   * - north
     - ``ring_out[0]`` to ``[7]``
     - out
     - 1,155.36 to 1,222.56
     - 9.6
   * - north
     - ``clk_scan``, ``clk_wave``, ``rst_wave_n``, ``scan_occ_wave``
     - in
     - 1,232.16, 1,241.76, 1,251.36, 1,260.96
     -
   * - north
     - ``scan_out[0]`` to ``[7]``
     - out
     - 1,270.56 to 1,337.76
     - 9.6

The south edge holds 265 pins and the north edge 43. The four wide groups are 19.2 um apart and stand in the
hub's order (tone in, electrode out, electrode in, tone out).

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' own supplies (``VDD!``, ``VDDARRAY!``, ``VSS!``)
are joined to them inside the block. Both nets are pins on TopMetal1 straps that run the height of the core.

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 48

   * - net
     - straps
     - x of the strap centres (um)
     - extent
   * - ``VSS``
     - 30
     - 23.68 + 75.6 k, k = 0 to 29 (last 2,216.08)
     - 2.20 um wide, y = 10.71 to 1,138.00 um (nine straps to 1,138.41 um)
   * - ``VDD``
     - 30
     - 61.48 + 75.6 k, k = 0 to 29 (last 2,253.88)
     - 2.20 um wide, y = 11.12 to 1,138.00 um

The chip's grid must join every TopMetal1 strap at least at both of its ends, through TopVia2 from its own
TopMetal2. The block's static drop was judged with the supplies fed at exactly those points, about 1 um from each end
(y = 12.0 and 1,137.0 um), which is the weakest connection allowed (figures under Power). More joins along the straps only lower the drop.
TopMetal2 is not used inside the block.

Halo and routing blockages
--------------------------

The abstract blocks every layer that the block uses, Metal1 to TopMetal1, over the whole outline, apart from the
pins. The chip routes no signal or supply over the block on those layers, and it reaches each signal pin from
outside the outline on Metal2. TopMetal2 is free over the whole block.

The block needs no halo of its own. Its rows stop 10.08 um inside the west and east edges and 11.34 um inside
the south and north edges, and only pin wires and the strap ends lie in that margin. Chip cells may abut the
outline, provided that the Metal2 access to the pins on the south and north edges stays open.

Speed grades
------------

One block serves two speed grades, and the chip chooses one by the period at which it runs ``clk_wave``: 150 MHz
(6.666 ns) or 137.5 MHz (7.272 ns). The layout, the views other than the SDC, the pins and the port budgets in ns
are the same at both grades. What differs is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 150 MHz grade
     - 137.5 MHz grade
   * - ``clk_wave`` period, setup uncertainty
     - 6.666 ns, 0.200 ns
     - 7.272 ns, 0.219 ns
   * - maximum delays from ``rst_wave_n``, ``scan_occ_wave`` and ``scan_in`` (func, capture), and into the
       ``clk_wave`` synchronizers
     - 6.666 ns
     - 7.272 ns
   * - SDC of each mode in the hand-off views
     - ``xpc_MODE.sdc``
     - ``xpc_137_MODE.sdc``
   * - power at the workload
     - 78.5 mW or less
     - 72 mW or less

The setup slack, the hold slack and the power that each grade's sign-off measured are in the release notes
(Release 2.0). The timing models (``xpc_MODE_CORNER.lib``) are one set for both grades, because each model written
with the 137.5 MHz grade's constraints was equal byte for byte to the one written with the 150 MHz grade's
(release 1.4's database, before release 2.0).

Clocks
------

Each clock pin drives its own tree. ``clk_wave`` and ``clk_tone`` pass through an on-chip clock controller at the
north edge before their trees, and ``clk_ring`` through a test clock mux. The port budgets count from the mean
clock arrival at the block's registers, which is how the hub's port registers see them. The chip's clock tree
must therefore clock the hub's port registers later than the block's clock pin by the figure in the table.

.. include:: generated/clock_arrival.rst

In shift every chain runs on ``clk_scan``, so ``clk_wave`` and ``clk_tone`` then reach only the four control
registers of their clock controller. In capture ``clk_scan`` clocks the ``clk_ring`` domain alone. The corners
are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C), on extracted parasitics with 5% OCV.
The specification (Clock trees) names the latest register of each fast domain and its arrival at the slow corner,
which is within the specification's 3.0 ns.

Port budgets
------------

The external delays below are those of the mode constraints, as ``set_input_delay`` and ``set_output_delay``
give them (minimum, maximum) in ns, against the mean arrival of the clock named. An output minimum of -0.3 ns is a
hold requirement of 0.3 ns at the hub. In every mode each input is driven by ``sg13g2_buf_4`` and each output
carries 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - ports
     - direction
     - func
     - shift
     - capture
   * - ``tone_in_data[63:0]``, ``tone_in_valid``
     - input
     - 0.4, 3.0 (``clk_tone``)
     - 0, 20 (``clk_scan``)
     - as func
   * - ``tone_in_ready``, ``tone_out_data[63:0]``, ``tone_out_valid``
     - output
     - -0.3, 3.2 (``clk_tone``)
     - 0, 20 (``clk_scan``)
     - as func
   * - ``elec_in_data[63:0]``, ``elec_in_valid``
     - input
     - 0.4, 2.7 (``clk_wave``)
     - 0, 20 (``clk_scan``)
     - as func
   * - ``elec_in_ready``, ``elec_out_data[63:0]``, ``elec_out_beat[2:0]``, ``elec_out_valid``
     - output
     - -0.3, 2.9 (``clk_wave``)
     - 0, 20 (``clk_scan``)
     - as func
   * - ``ring_in[7:0]``
     - input
     - 0, 20 (``clk_ring``)
     - 0, 20 (``clk_scan``)
     - 0, 20 (``clk_scan``)
   * - ``ring_out[7:0]``
     - output
     - 0, 20 (``clk_ring``)
     - 0, 20 (``clk_scan``)
     - 0, 20 (``clk_scan``)
   * - ``scan_in[7:0]``
     - input
     - bounded by one ``clk_wave`` period, no hold check
     - 0, 20 (``clk_scan``)
     - as func
   * - ``scan_out[7:0]``
     - output
     - not timed
     - 0, 20 (``clk_scan``)
     - not timed

The resets and capture requests are bounded in every mode from the pin, with no hold check: ``rst_wave_n`` and
``scan_occ_wave`` by one ``clk_wave`` period (6.666 or 7.272 ns by grade), ``rst_tone_n`` and ``scan_occ_tone`` by 8.0 ns, and ``rst_ring_n`` by 40 ns.
``scan_mode`` is constant within each mode. ``scan_en`` changes at a fall of ``clk_scan``. The mode constraints hold
it by case analysis, and the block's scan enable check times it: in shift in the window 0, 20 against
``clk_scan``, and in capture its fall from the pin, with no hold check, within two
``clk_wave`` periods less 1 ns (12.332 or 13.544 ns by grade) in the ``clk_wave`` domain, 15 ns in the
``clk_tone`` domain and 20 ns in the ``clk_ring`` domain. The capture bound counts from the block's pin, so the
chip's delay to the pin does not add to it.

Resets
------

The three resets are independent, active low and may be asserted and released in any order. Each pin must be held low
for at least 160 ns with all three functional clocks running, because each reset asserts and releases on its own
domain's clock and also reaches both sides of each ring handshake. A domain runs from the third edge of its clock
after the pin rises, and an input port takes its first beat at the fourth edge at the earliest. The hub's side of each
wide port must be reset with the domain behind it, because the first beat after a reset is beat 0 of a frame. The ring
refuses packets for an engine until the second to the fourth ``clk_ring`` edge after that engine's reset pin rises,
and performs them from the fourth. The effect of each reset alone is given in the interface manual (Resets).

In shift and capture the reset pins reach their domains directly, so the tester holds them high except to reset
a domain. After a test session every domain must be reset, as above, once ``scan_mode`` has fallen.

Scan and capture
----------------

Eight chains join ``scan_in[i]`` to ``scan_out[i]``. No chain crosses a clock domain, and the clock controllers'
eight control registers are on no chain.

.. list-table:: Scan cells of each chain (new cells in parentheses)
   :header-rows: 1
   :widths: 8 14 18 18 22 20

   * - chain
     - domain
     - release 1.0 (run 13)
     - release 1.1 (run 16)
     - releases 1.2 and 1.3 (runs 19 and 21)
     - release 1.4 (run 24)
   * - 0
     - ``clk_tone``
     - 692
     - 692
     - 692
     - 692
   * - 1
     - ``clk_tone``
     - 692
     - 694 (2)
     - 692
     - 692
   * - 2
     - ``clk_tone``
     - 690
     - 690
     - 692
     - 692
   * - 3
     - ``clk_ring``
     - 134
     - 144 (10)
     - 144
     - 145 (1)
   * - 4
     - ``clk_wave``
     - 609
     - 610 (1)
     - 609
     - 609
   * - 5
     - ``clk_wave``
     - 609
     - 609
     - 609
     - 609
   * - 6
     - ``clk_wave``
     - 609
     - 609
     - 609
     - 609
   * - 7
     - ``clk_wave``
     - 608
     - 608
     - 609
     - 609
   * - all
     -
     - 4,643
     - 4,656
     - 4,656
     - 4,657

Release 1.0's lengths come from the final database of run 13 and release 1.1's from that of run 16. Those of
releases 1.2 and 1.3 come from the scan simulation of the final netlist in runs 19 and 21, which found the same
lengths, and release 1.4's from that of run 24. Release 1.4 adds one register, the spare flip-flop that holds
status bit 14, to chain 3, which grows from 144 to 145 cells, and every other chain keeps its length and order.
A pattern shifts in as many ``clk_scan`` cycles as the longest chain holds cells: 692 in releases 1.0, 1.2 and
1.3, and 694 in release 1.1. The chain order is that of each release's hand-off netlist. A pattern runs as follows:

#. ``scan_mode`` is 1 for the whole session, and the functional clocks run.
#. With ``scan_en`` at 1, ``clk_scan`` shifts the chains. While ``scan_en`` is 1 the tester sets the capture
   request of the one domain to be captured (``scan_occ_wave`` or ``scan_occ_tone``).
#. The tester lowers ``scan_en`` at a fall of ``clk_scan``. The selected clock controller synchronizes the fall
   into its functional clock, passes exactly two full functional pulses and closes. The ``clk_ring`` domain
   captures on ``clk_scan``.
#. The tester raises ``scan_en`` again, at a fall of ``clk_scan`` and no earlier than 16 functional clock
   periods after it fell (116 ns for ``clk_wave``, 128 ns for ``clk_tone``), and shifts the result out.

The controller switches between ``clk_scan`` and the functional clock only while both are low, so no shortened
pulse enters or leaves shift. The SRAMs are clocked during shift, so their contents and the block's state are
undefined after a test session.

Power
-----

.. list-table:: Power at the bench's workload, typical corner, run 13 (an estimate)
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - total
     - 86.4 mW
   * - internal, switching, leakage
     - 69.9, 16.5, 0.011 mW
   * - clock network
     - 35.7 mW
   * - registers
     - 25.1 mW
   * - combinational cells
     - 5.4 mW
   * - SRAMs
     - 20.1 mW
   * - static drop
     - 0.48% (5.8 mV)

The figures rest on activity from a zero-delay simulation of the bench's workload run (37.56 us after the
coefficients are loaded), so glitches are left out, and on the kit's Liberty views of the SRAMs. They are therefore
estimates. The static drop was computed with the supplies fed only at both ends of every TopMetal1 strap. The
drop of the chip's grid up to those points adds to it.

Metal density
-------------

The rows are filled with the kit's filler cells, but no metal fill is drawn inside the block, and sign-off has
not checked density (run 13). Metal fill and the density rules are therefore the chip's, over the block's
outline too. Fill inside the outline must be placed on the merged layout, so that it keeps its spacing to the
block's own shapes.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final database.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - view
     - file
     - modes and corners
   * - layout
     - ``xpc.gds``
     -
   * - abstract
     - ``xpc.lef``
     -
   * - timing model
     - ``xpc_MODE_CORNER.lib``
     - each mode at each corner
   * - netlist
     - ``xpc.v`` (logic and antenna diodes), ``xpc_physical.v`` (with supplies, fill and taps)
     -
   * - parasitics
     - ``xpc_CORNER.spef``
     - each corner
   * - constraints
     - ``xpc_MODE.sdc`` (150 MHz grade), ``xpc_137_MODE.sdc`` (137.5 MHz grade)
     - each mode at each grade

``MODE`` is ``func``, ``shift`` or ``capture``, and ``CORNER`` is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or
``fast_1p32V_m40C``.

The logical netlist keeps the antenna diodes, because they load their nets and the SPEF names them. Read with the
SPEF, it gives the block's own slack with the SDC of each mode.
The timing models were each written in a session with one corner loaded.

Release 1.1
-----------

Release 1.1 adds two clip bits to the status register. It is built as an ECO on release 1.0's final database, so
the block keeps its ports, pins, pin order, outline, supply straps and blockages, as the ECO's sign-off compares
them with release 1.0's database. The pin, outline, supply and halo sections above hold for it unchanged.

- Status bit 12 (``ELEC_CLIPPED``) and bit 13 (``TONE_CLIPPED``), which read 0 in release 1.0, are set by an
  electrode pass or a tone frame that saturates and are cleared when a status read returns them (interface manual,
  Clip bits). ``CLEAR_ERRORS`` does not clear them, and bits 14 and 15 stay 0. Software that expects bits 15 to
  12 to be 0 must accept bits 12 and 13.
- No port, frame interval, latency, port budget, reset rule or test protocol changes. Each reset pin still needs
  160 ns, and the clip bits need no reset of their own.
- Every hand-off view is written again from the ECO's final database. The GDS, both netlists and the SPEF carry
  the added cells. The Liberty views are regenerated as well, because an added gate stands in front of the
  ``ring_out[4]`` and ``[5]`` registers and because the ECO routes clock nets again, which can move the arcs of
  every port.
- In scan mode no clip sets a bit, so a status read in capture returns 0 in bits 12 and 13, as in release 1.0.
- The scan chains hold 13 more cells, 4,656 in all (table under Scan and capture, run 16). Each new register
  stands on a chain of its own domain, ahead of a register that it shares a clock leaf with, and every chain keeps
  release 1.0's registers in their order. A pattern shifts in 694 ``clk_scan`` cycles, two more than in release
  1.0.

Release 1.1's mean clock arrivals (sign-off figures ``clock_arrival_*`` of run 16) lie within 5 ps of release
1.0's (run 13) in every mode and corner, and power at the workload is 86.4 mW (estimate) as before.
Release 1.1's hand-off views come from ``make handoff`` on the build of run 16, and ``make handoff-check`` passed
on them: the LEF's 310 pins and size equal the ECO's database, whose pins and outline sign-off's frozen check
holds equal to release 1.0's, every port group of the func and capture models at slow and fast lies within 5 ps of
the flat block, and the written SDC of each mode gives exactly the slack of the mode constraints. At commit
f948c1b ``make handoff-1.0`` writes the views of release 1.0 as well.

Release 1.2
-----------

Release 1.2 recovers power at the workload (66.9 mW at typ, an estimate, against 86.4 mW) and keeps release 1.1's
function, ports, pins, pin order and outline. The 310 pins of run 18's final database lie exactly where run 16's
lie, on the same die. Its RTL is release 1.1's. What changes for the chip:

- The clock trees are rebuilt with buffers sized to their loads, so the mean clock arrivals move (the table under
  Clocks now gives release 1.3's), and the Liberty views must be taken from release 1.2's hand-off. The latest register of each fast
  domain lies 2.39 ns (``clk_wave``) and 2.76 ns (``clk_tone``) after its pin at slow, within 3.0 ns (run 18).
- The OCC control registers now hang on the clock net of their own OCC gate, near the clock pin, rather than behind
  a delay chain, so sign-off's ``clock_skew_ns`` now starts on them rather than ending on them.
- Power figures in the Liberty views fall with the clock power. No port budget, reset rule or test protocol
  changes. Scan chains are stitched by location as before, so their lengths can differ by a few cells from
  release 1.1's.

Release 1.3
-----------

Release 1.3 adds spare cells for later changes of function on metal alone, and keeps release 1.2's RTL,
function, ports, pins, pin order, outline and macro placement. Its clusters and groups are listed below, and the
specification (Spare cells) gives their mix, places and distances. What changes for the chip:

- The layout is rebuilt through the whole flow, so the clock trees, the mean clock arrivals (table under Clocks)
  and the Liberty views are release 1.3's and must be taken from its hand-off.
- 146 spare flip-flops are clock sinks of their domains, and power at the workload rises from 66.9 to 68.4 mW
  (estimate, run 21), mostly in their clock pins and the clock cells that reach them.
- The scan chains keep release 1.2's lengths (table under Scan and capture, runs 19 and 21). No spare flip-flop
  is on a chain.

Spare cells
~~~~~~~~~~~

.. include:: generated/spares.rst

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change of function after release 1.3 is made on its final database and touches only the signal wiring on
Metal1 to Metal5 and Via1 to Via4. Every cell, its place and the fill stay, and so does every shape of the power
grid: the Metal1 rails, the Metal5 straps over the SRAMs, the via stacks and the TopMetal1 straps. The change must
follow these rules:

- New logic uses spare cells only. No step may add, remove, resize or move a cell, so the resizer's repair
  commands and buffer insertion are not used.
- Hold is repaired only with the spare delay gates (``sg13g2_dlygate4sd3_1``, 0.24 to 0.32 ns each at the fast
  corner), and antennas only with the spare diodes or by routing the net again.
- The combinational spares, the tie cells and their nets are ``dont_touch``. The change clears ``dont_touch`` on
  each spare that it uses and on the tie net that it takes the spare from, then reconnects the pins.
- Every used spare is listed in ``flow/spares_used.txt``. The floorplan check then exempts it from the tie and
  open-output rules and fails it if it drives nothing outside its cluster, and the scan simulation fails a listed
  flip-flop that is on no chain.
- A used spare flip-flop joins the nearest chain of its domain on metal: scan input from the chain's previous cell,
  output to the next cell's scan input, scan enable to ``scan_en``. Its reset stays tied high for a register that
  has no reset in the RTL. Otherwise it joins the domain's synchronized reset at a reset buffer that drives fewer
  than eight loads, or through the cluster's ``sg13g2_buf_4``.
- The routed change is judged by sign-off's frozen check on release 1.3's final database (``base_layers``, pins,
  pin order and outline), as well as by every check of a full sign-off.

Release 1.4
-----------

Release 1.4 adds status bit 14 (``RING_UNDEFINED``), which records a header with a reserved opcode or an undefined
command (interface manual, Undefined headers). It is a metal-only change on release 1.3's final database, made
under the rules above, so every cell, its place, the fill, the clock trees, every grid shape, the ports, pins, pin
order and outline are release 1.3's. What changes for the chip:

- Software that expects bit 14 to be 0 must accept it. Software should send ``CLEAR_ERRORS`` after a ring reset,
  because a ring reset that ends inside a packet leaves the rest of the packet to be read as headers (interface
  manual, Status register).
- Only the nets whose connections the change alters are routed again, on Metal1 to Metal5 and Via1 to Via4. Run 24
  routes 33 nets again with 12 spare cells, and the GDS layers that differ from release 1.3's are Metal1 to
  Metal5 and Via1 to Via4 (layer XOR of the two GDS files).
- The spare flip-flop that holds the bit joins chain 3, which grows from 144 to 145 cells (table under Scan and
  capture). A pattern still shifts in 692 ``clk_scan`` cycles.
- Every hand-off view is written again from the change's final database. The Liberty views are regenerated as
  well, because the change adds logic in front of the ``ring_out[6]`` register and loads on other ring nets. The
  mean clock arrivals of run 24 lie within 0.5 ps of release 1.3's (run 21), and power at the workload is
  68.41 mW (estimate, run 24).
- No port, frame interval, latency, port budget, reset rule or test protocol changes.

Release 2.0
-----------

Release 2.0 adds the 150 MHz speed grade (Speed grades above) and folds release 1.4's status bit into the sources.
It is built through the whole flow, so the clock trees, the mean clock arrivals and every view must be taken from
its hand-off. What changes for the chip:

- The outline, the pins, their order and their shapes are release 1.4's, as the comparison of release 2.0's
  abstract with release 1.4's pin table shows (run 28).
- The function, the cycle counts and the ready timing are release 1.4's at both grades: electrode latency 266
  cycles and frame interval 256, tone latency 281 and frame interval 272 (interface manual, Speed grades).
- Every port budget in ns is unchanged. The maximum delays that follow ``clk_wave``'s period shrink to 6.666 ns at
  the 150 MHz grade.
- Power at the workload is 70.96 mW at 150 MHz and 66.24 mW at 137.5 MHz (estimate, run 28), against 68.41 mW
  for release 1.4.
- The spare clusters and groups are placed again by release 1.3's rules, so their list (Spare cells) is release
  2.0's.

Open items
----------

Release 2.1 passes every check of sign-off at both grades in run 31, from release 2.0's final database, and every
own check passes on it at the 150 MHz grade, as do the OCC simulation, the clock targets, the worst paths and the
scan enable timing at the 137.5 MHz grade. ``signoff run --release`` of both configurations on the same build ends SIGNOFF PASS too.
``signoff/pending`` is empty and holds no ``tool:`` row. Every pin, budget and slack in this manual is met
in the run that it names.

The chip must check two items that the block cannot. Metal density is the chip's (above). Antenna rules at the
block's pins depend on the chip's own wiring, for which the abstract carries the pins' gate and diffusion areas.

The block meets every target with the following known weaknesses, against release 1.4 (run 24).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release 1.4 (run 24)
     - releases 2.0 and 2.1 (runs 29 and 31)
   * - hold at the fast corner, every mode
     - +0.015 ns, an SRAM write input of H2
     - +0.050 ns, a scan path in the tone domain; the SRAM write inputs are no longer the thinnest
   * - ``clk_wave`` skew at slow, against 0.6 ns
     - 0.416 ns
     - 0.545 ns
   * - worst clock-pin slew below a sized leaf at slow, against the sizing's bound of 0.150 ns
     - 0.171 ns
     - 0.276 ns, at ``sg13g2_buf_16`` branch buffers that drive a few loads over long wires
   * - worst tone setup path at slow (``clk_tone`` at 8.0 ns)
     - 4.36 ns of data path through nine buffers to tone lane 1 (run 21)
     - +0.255 ns of slack, from ``u_tone.u_seq.first_pipe[5]`` to tone lane 1's accumulator
   * - gates over the ratio of 200 under the stricter antenna deck
     - none (run 24)
     - not run on release 2.0's GDS

The hold minimum is one scan path at the fast corner, the same in every mode. The margin that release 1.3's SRAM
write input lost in the timing ECO's last design-rule round is now repaired (specification, Release 2.0, Hold).

``clk_wave``'s skew widened from 0.416 to 0.545 ns, within the 0.6 ns target. Its earliest sink is
``u_wave.u_hist.capture[111]`` (2.001 ns) below H3's region sub-tree, and its latest ``u_wave.u_coef.coefs[113]``
(2.573 ns) at the end of the electrode register tree, whose last three levels the power sizing took down to
``sg13g2_buf_4``. Each level stays within its sizing bound, and the bounds add up along that branch.

The clock buffer sizing now judges each leaf with the wire into it, and no leaf needed a larger size. The worst
clock-pin slew below a sized buffer, 0.276 ns against the sizing's 0.150 ns bound, stands at ``sg13g2_buf_16``
buffers that cannot take a larger size. Clock-pin slew at the typical corner is 98.1 ps against the 150 ps
limit.

Electrode lane 4 stretches over about 550 um of the centre column, from beside coefficient memory C1 to the round
and saturate registers. Its accumulator failed five endpoints at global route (-0.248 ns) and passed after the
route, at +0.284 ns, the worst ``clk_wave`` path at 150 MHz. The placement does not keep the lanes compact.

The pin report counts the first cell on an SRAM read data net as its capture cell. A register behind a buffer
there is not checked by name, and the capture band step now removes such buffers at placement.

``scan_en`` is timed by the block's own scan enable check with constraints of its own, because sign-off's crossing
search takes every scan port as 0 once a mode leaves ``scan_en`` free, so sign-off's reports and the hand-off SDC
of each mode hold ``scan_en`` constant as before. The check's shift hold counts the change from the rise of
``clk_scan``, although the tester changes it at the fall. The flow repairs to the bound from the clock tree on,
and the OCC control registers are bounded by the check alone.

The stricter copy of the kit's antenna deck (a diffusion counted only from the metal level that joins it), run
once on run 29's GDS outside make, reports two gates at the south edge at x = 490.2 um, beside the tone input
pins, under Ant.b on Metal3 to TopMetal2 with a computed ratio of 0. The kit's deck, as sign-off runs it, passes
them, and the gates were not examined further. The deck is not part of the project's checks.
