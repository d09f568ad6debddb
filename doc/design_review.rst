Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through
it. A second pass over the plan added R18 to R23, and the clip-flag change of release 1.1 had the same review
before its RTL was written (E1 to E7), as did the power recovery of release 1.2 before its RTL and flow changes (P1
to P5) the spare cells of release 1.3 before their flow stage (S1 to S8), and the metal-only change of release 1.4
before its mapping was written (U1 to U5), and the 150 MHz speed grade of release 2.0 before its trial run (G1 to
G6). Each row gives the failing case, its severity, the change made or the
reason for none, and the test or run that covers it. Bench runs are named by their ``+test`` argument, and the
clip cases of release 1.1 by what they test.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Coefficient pages and tone memories power up random, so the first frames after power-up leave with
       arbitrary codes while the ring loads a page.
     - serious
     - A coefficient-valid bit in each engine, cleared by its own reset and set by a page selection or by
       load-done. While it is clear the coefficient operands are zero.
     - ``unloaded``, gate-level runs from random starts
   * - R2
     - A wave reset alone returns the page select to page 0 while the ring believes page 1 is live.
     - serious
     - The ring selects a page by number, and the wave reset clears the valid bit, so outputs stay at zero until
       the next selection.
     - ``reset_wave``
   * - R3
     - A clear erases a write that arrives during it, and a write during a pending selection lands in the page
       about to go live.
     - serious
     - ``ELEC_BUSY`` covers a running clear and a pending selection. A write, clear or selection arriving then is
       refused and sets ``ELEC_ERROR``.
     - ``elec_coef``
   * - R4
     - The tone memories have no shadow page, so a new matrix loaded over the ring mixes old and new rows over
       several frames.
     - serious
     - Tone hold: the engine stops after the frames it has accepted, and tone writes and clears are performed
       only while it is held.
     - ``tone_coef``
   * - R5
     - With history masked by frames received, frames queued back to back after reset read stale slots.
     - serious
     - Tap ``k`` of the ``n``-th frame started since reset reads as zero when ``k > n``.
     - ``unloaded``, gate-level runs from random starts
   * - R6
     - Reset synchronizer flops on a scan chain reset their domain every few shift cycles.
     - serious
     - In ``scan_mode`` each domain reset comes from its pin through a bypass. The reset crossing entry covers
       ``func`` only.
     - scan shift simulation with a 0011 flush
   * - R7
     - With an input queue, two frames back to back exceed the latency bound (514 cycles against 268, about 569
       against 300).
     - serious
     - The last beat of a frame is accepted only when its engine can start it two cycles later, so every frame
       sees the same latency.
     - ``workload`` (latency figures)
   * - R8
     - A tone OCC in the south-west with the tone half of the ring handshake at the north gives about 3.3 ns of
       insertion against 3.0.
     - serious
     - Each handshake half sits with its own domain, and each OCC sits on its trunk near the north pins.
     - skew and insertion script, every mode and corner
   * - R9
     - Wide-port budgets bound only ``func``, and clock, reset and test inputs had no driver or load.
     - serious
     - Wide ports are held in ``func`` and ``capture``. Every port has ``sg13g2_buf_4`` and 20 fF in every mode,
       and scan ports have their own budgets.
     - ``signoff run --early`` in CI, every mode
   * - R10
     - Output hold at the fast corner misses 0.3 ns by about 0.16 ns.
     - minor
     - A hold delay cell may stand between an output register and its pin.
     - hold at the fast corner, every mode
   * - R11
     - Crosstalk correction lifts an amplitude above full scale (33,150) and clips ``y`` before the cubic stage.
     - minor
     - ``y``, ``p`` and ``g`` carry one bit of headroom, and the model clips at the same points.
     - ``ring`` (saturation cases), model tests
   * - R12
     - A request that meets a reset after it is performed but before it is acknowledged is both done and flagged
       as dropped.
     - minor
     - The handshake performs a request at most once, and the dropped flag means that it may have been lost.
     - ``reset_ring``, ``reset_wave``, ``reset_tone`` (reset in each cycle of a transfer)
   * - R13
     - Without a frame marker, a hub that is not reset with the domain stays off by some beats.
     - minor
     - The hub's side of each port is reset with the domain, and the first beat after a reset is beat 0.
     - ``reset_wave``, ``reset_tone``
   * - R14
     - At 4 lanes the lane-to-macro mapping of the floorplan does not hold.
     - minor
     - ``LANES`` is 8, because 4 lanes cannot meet the 256-cycle frame interval.
     - placement run
   * - R15
     - After a selection the shadow page holds the set from two loads back, so a partial update leaves stale words.
     - minor
     - The interface manual states it, and an update rewrites or clears the whole page. There is no hardware copy.
     - interface manual
   * - R16
     - The size ceiling of 62,000 cells lets a runaway synthesis pass.
     - not taken
     - The ceiling guards against runaway synthesis. The size target is the estimate of 31,000 cells, reported at
       first synthesis.
     - cell count in the run records
   * - R17
     - The sign-off figures for clock latency and skew were asked to carry the insertion and skew targets.
     - not taken
     - Those figures count the bounding box and one level's registers, not insertion from the block pin per
       domain and mode. The project's own script measures the targets.
     - skew and insertion script
   * - R18
     - An asynchronous reset assertion moves SRAM address and enable registers inside the macro's hold window
       (up to 1.38 ns of 7.27 ns), which can disturb stored words that the interface promises survive.
     - serious
     - Each domain reset asserts and releases on its own clock through ``xpc_reset_sync``, so registers that drive
       SRAM pins change only just after clock edges. The minimum reset length includes the synchronizer.
     - ``reset_wave``, ``reset_tone``, reset timing (recovery and removal) at sign-off
   * - R19
     - A ring reset alone clears the ring half of a handshake between ``clk_wave`` edges while the electrode side
       samples it, so busy can stick or a write can land at a wrong address.
     - serious
     - Each handshake half is reset by its own reset and by the other side's reset synchronized to its own clock,
       so a request already presented to an engine completes as a whole.
     - ``reset_ring`` (reset in each cycle of a transfer)
   * - R20
     - Tone load-done acting at once can enable the coefficients in the middle of a frame, so one frame leaves
       neither zero nor corrected.
     - serious
     - Load-done is performed only while the engine is held, otherwise it is refused and sets ``TONE_ERROR``.
     - ``tone_coef``
   * - R21
     - With no frames flowing, a page selection waits for a frame boundary that never comes, and a tone hold is
       never granted.
     - serious
     - An idle engine counts as being at a frame boundary, so a selection takes effect at once and a hold is
       granted at once.
     - ``elec_coef``, ``tone_coef``
   * - R22
     - The OCC's own clock gate, with ``scan_en`` as its test enable, lets the functional clock into the OCC mux
       around shift, and a third or shortened pulse can follow capture.
     - serious
     - The OCC gate's test enable is tied low, and ``scan_en`` drives only the lane gates. The OCC simulation
       sweeps the phase of ``scan_en`` across a functional period.
     - OCC simulation on the RTL and on the final netlist (run 10), ``capture``
   * - R23
     - A tone write during a tone memory clear is lost without an error, and a release during the clear lets the
       engine read a memory being cleared.
     - serious
     - ``TONE_BUSY`` covers a running clear. A write, clear, load-done or release arriving then is refused and
       sets ``TONE_ERROR``.
     - ``tone_coef``
   * - E1
     - With clip flags kept in the engines and cleared by ``CLEAR_ERRORS``, a pass that clips in the 230 ns between
       a status read and the ``CLEAR_ERRORS`` that it prompts is erased unread. While ``rst_tone_n`` is low every
       ``CLEAR_ERRORS`` is refused, so ``ELEC_CLIPPED`` could not be cleared.
     - serious
     - Each engine toggles an event register once for each clipping pass or frame. The ring node sets a sticky bit
       on each change of the synchronized toggle and clears it at the edge that loads the status reply, a change
       at that edge winning. ``CLEAR_ERRORS`` leaves bits 12 and 13 alone.
     - ``clip`` (its parts ``clip_cases``, ``clip_sweep`` and ``clip_resets``): an electrode pass that clips;
       clear on read; ``CLEAR_ERRORS`` between a clip and the read; clips from ten ring cycles before a read to the
       next read, at half-cycle steps through the reply edge; the tone domain held in reset while the electrode
       path clips; each domain's reset and the ring reset alone with a toggle at 1, which must set no bit. Every
       other run checks bits 12 to 15 of each reply.
   * - E2
     - The plan named ``s`` as a saturation point, but the RTL saturates ``g = 32768 + s``. With a diagonal
       ``M``, every ``a`` at 9,051 except ``a[3]`` = 1,000 and ``C[3][j]`` = 32,767, ``g[3]`` = 70,298 is
       clipped to 65,535 and ``z[3]`` reads 2,000 for 2,145, while no ``y``, ``p`` or ``z`` saturates.
     - serious
     - ``TONE_CLIPPED`` is set at ``y``, ``p``, ``g`` and ``z``, the points of the interface manual's tone table.
     - ``clip_cases``, built from the model: a frame in which only ``g`` saturates (this case), frames in which
       only ``p`` or only ``z`` does, frames that saturate ``y`` (a saturated ``y`` always saturates ``p`` too),
       and full-scale frames that land on the limits and set no bit
   * - E3
     - ``ring_out[4]`` and ``[5]`` change function, and removing their old input gates fails the frozen placement,
       which counts a removed start cell.
     - serious
     - The edit stands in front of each D pin, so no start cell goes dead. A start cell removed all the same is
       listed under the frozen table's ``except`` with its reason.
     - sign-off ``frozen`` on the ECO's database
   * - E4
     - The routed database reads back the clock nets with a non-default rule with spacing markers, so every route
       of release 1.0's timing ECO also routes 123 clock nets again. A goal that counts only changed nets fails,
       and a route of only those nets stops on the markers.
     - serious
     - The ECO routes the changed nets and the clock nets with a non-default rule, its goals count both, and skew
       and hold are judged again.
     - sign-off ``goals`` (``cells_added``, ``nets_rerouted``); skew and insertion script on the ECO's database
   * - E5
     - The sign-off checks ``rtl``, ``bench`` and ``gatesim`` read the design file, which names release 1.0's RTL
       and bench. ``rtl`` then fails at ``ring_out[4]``, and the saturation run trips the bench's check that
       status bits 15 to 12 are 0.
     - serious
     - The ECO's configuration has a design file of its own that names the patched RTL and bench.
     - sign-off ``rtl``, ``bench`` and ``gatesim`` of the ECO's configuration
   * - E6
     - Registering the clip condition from its inputs loads the same tight nets, 208 accumulator bits for the
       electrode path.
     - minor
     - The copied gates load the leaf nets directly. A leaf net at the fanout limit hands its new loads and its
       sinks with the most slack to a buffer beside its driver, and a leaf with under 0.15 ns of setup slack would
       feed the copy through a buffer of its own. Slack stays non-negative everywhere.
     - sign-off ``slack`` of the ECO; worst-path excerpt on both databases
   * - E7
     - The copied cones repeat the lanes' round-and-compare logic. The crossing entries name status registers one
       by one. A synchronizer stage may not end a chain. A qualifier by the coefficient-valid bit had no effect.
       The own checks read only release 1.0's database.
     - minor
     - The cells-added goal counts the copied logic. The crossing entries name both toggles. New synchronizer
       stages enter a chain ahead of a peer, the second after the first. The qualifier is dropped.
       ``make signoff`` runs the own checks on both final databases.
     - sign-off ``goals`` and ``crossings`` of the ECO; scan shift simulation with a 0011 flush on the ECO's
       final netlist, against release 1.0's chains
   * - P1
     - A gate beside its bank of 16 or more registers needs a buffer level below it under the fanout limit of 8,
       which makes the bank about 0.43 ns later at slow (gate 0.23 ns, ``sg13g2_buf_2`` leaf 0.20 ns, against the
       old leaf's 0.13 ns). Gating ``ring_tone_bridge.cmd_payload``, already the tone domain's latest sink at
       2.54 ns, gives 2.97 ns of insertion and 0.79 ns of skew. Balancing the rest of the domain to it spends the
       power saved.
     - serious
     - Each gate was to stand one level above its bank's leaves, in the place of a branch buffer, with bridge
       payloads and ring-domain registers left ungated. No tree built with the kit's gate cells met it: in four
       structures the gated banks came 1.0 to 1.6 ns later than their domains at slow. The gates are left out of
       release 1.2 (specification, Register bank clock gates).
     - clock targets on the four trees with gates (specification, Register bank clock gates); clock targets and
       sign-off ``clocks`` on the tree without them
   * - P2
     - The 72 mW target rested on buffer sizing that the plan did not count, and its SRAM item saved nothing: the
       memories already enable only on access, and their 20.1 mW is read energy.
     - serious
     - Clock cells counted by level, cell and domain in run 16's per-instance power before any edit, each fix's
       saving derived in the specification (Power) and measured after the run. The SRAM item was reduced to idle
       port enables and then left out, since with them the global placement stopped converging. The gates were extended to the banks that hold most cycles and then left out (P1); the
       clock buffers sized to their loads, the balance chains and the dummy loads carry the target.
     - power breakdown of run 16's database (``scripts/power_breakdown.py``); sign-off ``power`` and its groups
       before and after
   * - P3
     - A ``sg13g2_buf_1`` leaf sized for six capture registers (99 ps at typ) reaches 163 ps once a two-port
       macro's two clock pins 55 um away join it after the tree is built. At slow the same sizing takes about
       0.1 ns from the worst setup path.
     - minor
     - Buffers are sized after the SRAM clock pins join their leaves, never below ``sg13g2_buf_2``, within a slew
       bound of 0.150 ns at slow and a delay bound against ``sg13g2_buf_16``.
     - sign-off clock-pin slew at typ; worst paths of each mode
   * - P4
     - Chains are stitched by location, so a scan hop from an ungated register into a gated one captures about
       0.17 ns late at fast, about -0.16 ns of shift hold, which a func-only repair does not see.
     - minor
     - Hold is repaired in shift as well as in func, after the tree and in the timing ECO. With the gates left out
       (P1) no gated bank exists, and chains stay stitched by location.
     - sign-off hold in shift at fast; scan flush on the final netlist
   * - P5
     - Resizing the ten ring delay buffers shortens the shift crossing whose hold was +0.002 ns by about 0.04 ns
       to save 0.04 mW, and gating ring-domain registers saves under 0.07 mW.
     - minor
     - Both left out: the ring delay chain keeps ``sg13g2_buf_16`` and the ring domain has no gate.
     - sign-off hold in shift
   * - S1
     - Clusters kept out of macros, halos, bands and channels cannot reach the capture registers. From C0's
       ``A_DOUT[0]`` capture the nearest allowed site is about 745 um away, and about 240 capture registers would
       miss the 225 um target. No signal layer crosses a macro, so a route from T0's band to a cluster below T1
       runs about 1,400 um through the channel mouth.
     - serious
     - Channel groups, each with a spare flip-flop on the macro's clock, a ``sg13g2_buf_4``, two inverting gates,
       two delay gates, two diodes and a tie pair, in the two rows under each band, four to a macro and at most
       196 um apart. Both distances count along a path round the macros.
     - floorplan check, both distances on the final database (run 21); bad input with group ``gC0b`` removed
   * - S2
     - A metal-only change can add no cell, yet release 1.1's clip change needed four more antenna diodes after
       routing again, and a new direct hop at fast can miss hold by more than a ``sg13g2_buf_4`` gives (run 12's
       hop passed by 0.005 ns).
     - serious
     - Two ``sg13g2_dlygate4sd3_1`` and two ``sg13g2_antennanp`` in every cluster and group. A metal-only change
       repairs hold and antennas only with them or by routing again.
     - floorplan check, cell mix (run 21); integration notes, Metal-only changes; the sign-off of the first
       metal-only change
   * - S3
     - The first use of a spare fails the project's own checks: a used spare flip-flop stitched into a chain reads
       as neither new nor moved against the previous release's chains, and a used spare breaks the tie and output
       rules.
     - serious
     - A list of used spares, ``flow/spares_used.txt``, empty in release 1.3 and read by the floorplan check and
       the scan simulation. A used spare flip-flop counts as a new register, and the distances count unused spares
       only.
     - floorplan check and scan simulation on a bad input with ``spare_c00_dff_0`` listed as used and left
       unconnected
   * - S4
     - The step that removes dummy clock loads deletes any register whose clock is on a clock net and whose output
       has no net, so it would delete every spare flip-flop.
     - minor
     - Spares are netlist cells, and the removal passes over ``spare_*`` by name.
     - floorplan check, cell mix of every cluster and group on the final database (run 21)
   * - S5
     - A reset joined to a reset buffer that already drives eight loads fails the fanout limit, and a register
       without reset in the RTL fails equivalence if its spare's reset is joined.
     - minor
     - The reset stays tied for a register without reset. Otherwise it joins a buffer with a spare load or goes
       through the cluster's ``sg13g2_buf_4``.
     - integration notes, Metal-only changes; the sign-off of the first metal-only change
   * - S6
     - Metal1, Metal5 and the vias carry grid shapes (rails, straps over the SRAMs, via stacks).
     - minor
     - A metal-only change touches signal wiring on Metal1 to Metal5 and Via1 to Via4, and every grid shape stays.
     - integration notes, Metal-only changes; sign-off's frozen check (``base_layers``) of the first metal-only
       change
   * - S7
     - Band and channel cells lie within 75 um of most grid points over the macro columns, so the keep rule would
       pile about 45 extra clusters at the channel mouths.
     - minor
     - Points on a macro, halo, band or channel are dropped, and the channel groups cover those areas.
     - floorplan check, cluster places (run 21)
   * - S8
     - A cluster near the north pins takes a fast clock from the OCC control and reset registers, and the tree
       builder then delays its flip-flops to the domain's insertion with chains of about 25 ``sg13g2_buf_16``.
     - minor
     - The clock vote counts functional registers only, the spare flip-flops join their domain's root net, and no
       cluster stands within 100 um of an OCC's cells.
     - floorplan check, spare flip-flop clocks and OCC clearance; clock targets and sign-off ``clocks`` (run 21)
   * - U1
     - ``[frozen]`` holds every layer that it names unchanged, so naming Metal1 to Metal5 and Via1 to Via4 as the
       layers that may change fails the change itself, whose about 40 changed nets are new wire on those layers.
     - serious
     - ``layers`` names every routing and cut layer of the block, ``except`` names exactly the 33 changed nets with
       their reason, and the nets-rerouted goal is that list's length, so the check also proves every held net and
       grid shape unchanged.
     - sign-off ``frozen`` and ``goals`` of ``xpc_undefined`` (runs 23 and 24)
   * - U2
     - A ring reset that ends inside the electrode write 0xA0 0xA5 0xFC 0x18 leaves the node to read 0xFC as a
       header with opcode 7, which sets ``RING_UNDEFINED``, and 0xC8 there would perform a command.
     - minor
     - The interface manual states that a cut packet's remaining bytes are read as headers and advises
       ``CLEAR_ERRORS`` after a ring reset.
     - ``reset_ring`` seed 3, the ring reset ending on 0xFC (bit set) and on 0x18 (bit clear) of the cut write;
       the model tests cover 0xC8 as a cut packet's data byte
   * - U3
     - Joining the spare flip-flop "between two registers that share its clock leaf" allows first stage, spare,
       second stage of a ring-side synchronizer, whose first stage would then feed the spare's scan input.
     - minor
     - The spare follows a plain register, ``ring_tone_bridge.payload[7]``, at position 52 of the ``clk_ring``
       chain, and ``payload[3]`` follows it.
     - sign-off ``crossings`` and the scan flush against release 1.3's chains (runs 23 and 24)
   * - U4
     - With ``rst_tone_n`` held low every ``CLEAR_ERRORS`` is refused, so a mistaken 0xD0 leaves bit 14 set until
       the ring reset, and each attempt sets ``RING_OVERRUN``.
     - minor
     - Kept as for bits 8 to 10, since a refused ``CLEAR_ERRORS`` clears nothing, and stated in the interface
       manual beside them.
     - ``reset_tone`` seed 2 (header 0xD0 and two refused clears with the tone domain in reset), ``reset_wave``
       seed 1 for the electrode domain
   * - U5
     - The nets that gain a load may already drive eight, the fanout limit, and a cluster has one ``buf_4``.
     - minor
     - Every tapped net's loads are counted on release 1.3's final netlist by the change's first step, which stops
       on a net that would exceed eight. The decode is taken from header-qualified nets, and none reaches more
       than eight, so no ``buf_4`` is used.
     - sign-off ``electrical`` of ``xpc_undefined``; the change's bad input with ``ring_out[5]`` tapped (run 24)
   * - G1
     - The flow synthesizes flat, and synthesis merges two flip-flops with equal type, inputs and reset unless both
       carry ``keep``. Copies of a sequencer register, one for each lane group, would come out as one register that
       still drives all the lanes, and the placement would find one name.
     - serious
     - Each copy's process carries ``keep``: the first-product flag's copies ``first_lanes_0_3`` and
       ``first_lanes_4_7``, and the tone operand index's ``operand_index_lane0`` and ``operand_index_lane1``.
     - ``make copy-check`` on the synthesized netlist, and ``make bad-copy-check`` with ``keep`` removed from one
       copy (both in ``make ci``)
   * - G2
     - The 72 mW goal at 137.5 MHz binds the same database as the 78.5 mW goal at 150 MHz. Added registers and
       stages cost about 9 uW a register, 2.3 mW a stage across the coefficient and sample path and 4.3 mW a
       carry-save stage, which two stages and the sizing would spend.
     - serious
     - No stage is added. The multiply's first register bank moves along its path and 88 registers go. Each
       change's power is estimated in the specification (Release 2.0) before the change and measured after.
     - sign-off power at both grades; the power by domain and group in the clean run's record
   * - G3
     - Release 1.3's netlist was mapped and repaired at 7.272 ns, so at 6.666 ns every repaired path shows about
       -0.54 ns, and classing those endpoints would spend latency and power on paths that the tools close.
     - serious
     - The classes come from a trial of release 1.4's RTL synthesized and repaired at 6.666 ns through global
       route. Only the multiply's second stage failed on logic depth, and only it reached the RTL.
     - run 25 with ``scripts/failing_endpoints.py`` and its classes table
   * - G4
     - The period of ``clk_wave`` stands in eleven places of the constraints, with four uncertainties, the
       synthesis period and three own benches. One left at 7.272 ns would hold the 150 MHz grade to the slower bound.
     - minor
     - One grade file sets the period and uncertainty for all of them.
     - ``make grade-sdc``, and ``make bad-grade-sdc`` with one crossing left at 7.272 ns (both in ``make ci``)
   * - G5
     - The history memories' clock-to-output is about 5.33 ns at the capture load and leaf slew (5.60 ns
       derated), which leaves about 0.55 ns for setup, the band wire and the skew at 6.666 ns.
     - minor
     - The SRAM read class was judged with these figures. In the trial its worst endpoint passed by 0.034 ns
       (coefficient memory C2) and the history's by 0.049 ns, so no change was made.
     - run 25's SRAM read class; sign-off setup at both grades
   * - G6
     - An added stage moves the electrode latency from 266 towards 268 cycles and may move when ``elec_in_ready``
       falls for a frame's last beat, which the chip's pulse sequencer schedules against.
     - minor
     - No stage is added, so the latency stays 266 cycles and the ready timing is release 1.4's. The interface
       manual states both grades' latency in cycles and ns.
     - the locked bench's latency figures at both grades (266 and 281 cycles)
