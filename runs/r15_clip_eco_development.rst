Run 15: the clip ECO on a development build
===========================================

Run 15 is the development of the clip ECO (release 1.1) on release 1.0's final database. Its first attempts ran
on an earlier development build. The later ones ran on release 1.0 as ``make final`` rebuilt it from an empty
build folder at commit 5069eac (release 1.0's flow scripts, unchanged). Three attempts were followed by the final
database, GDS and a sign-off run of ``signoff/xpc_clip.toml``. None of it is from a clean checkout. Run 16 is
that run.

Setup at the electrode clip toggle
----------------------------------

The first attempt placed and routed the copied cones with no routing violation and no limit missed, but the
ECO's report after the route gave -0.084 ns of setup at ``u_wave.u_out.clip_toggle$_DFFE_PN0P_/D``, and the ECO
stopped (FLW-0956).
The lane test was written as ``overflow`` of the rounded sum, whose carry from bit 14 runs through a 16-input AND of
``sums[29:14]``. Synthesis, with release 1.0's area script, mapped it to a chain of about 20 NOR and inverter
stages. The toggle's capture clock was also 0.2 ns early, and its last wire was 40 fF long, because the placement
of new cells pulled the toggle towards its synchronizer at the ring node. Two changes followed:

- The lane test is written as a compare of the top ten bits, with the rounding carry decoded from
  ``sums[29:14]``. It was checked equal to the sum's overflow on every value of the bits it reads, and synthesis
  maps it shallower.
- A toggle's net into its synchronizer no longer pulls either end in the placement of new cells.

The next attempt ended at +0.071 ns of setup and +0.044 ns of hold in ``func`` on the ECO's own extraction, with
no cell of the cones among the worst paths.

Findings of sign-off
--------------------

The first sign-off run, on the second attempt's database and before the bench patch existed, failed ``bench``,
``gatesim``, ``power`` and ``ir`` on release 1.0's check that status bits 15 to 12 read 0 (design review, E5), and
also ``electrical`` and ``frozen``. Its failures that the bench did not cause were these:

.. code-block:: text

   FAIL  electrical   ...
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_ring.ring_out[5]$_DFF_PN0_/Q 9 (at most 8)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_tone_n, rst_wave_n
   FAIL  frozen       5 of 6 items passed
           fail clock_tree: 13 changes: ring_tone_bridge.g_status[5].u_status_sync.first$_DFF_P_ (added), ...
   FAIL  gatesim      19 of 24 items passed
           fail final/test=capture: ... status high byte in capture: ring_out 10, expected 00

- The edit gates in front of ``ring_out[4]`` and ``[5]`` were added after the leaf nets had been checked for
  room, so ``ring_out[5]`` drove nine loads. The ECO's own check did not see it, because the constraints set no
  fanout limit and STA then reports none. The edit now comes before the fanout taps, and the ECO counts every
  net against the Liberty limit of 8 itself. Run on the failing database, that count found the one net (9 loads)
  and nothing else, so it fails on that bad input.
- The 13 new registers are new sinks of the clock tree. They stand under the frozen table's ``except`` with their
  reason. Placement, ports, pins, pin order and outline held with no exception.
- After scan shift the ring node's copies of the toggles, which have no reset, held shifted bits, and the first
  capture edges after the resets set a clip bit. A change is no longer taken while ``scan_mode`` is 1 (RTL patch,
  interface manual, Clip bits).
- The sticky bits' cone held a copy of the far-reset bypass mux, which reads the reset pins in scan mode, so two
  copied gates sat on ``rst_tone_n`` and ``rst_wave_n`` with no buffer. With the gate from ``scan_mode`` the
  pins dropped out of the cone (524 copied cells, 245 tapped nets).

The second sign-off run, after the scan-mode change and with the bench patch, failed only ``electrical`` (the same
fanout) and ``frozen`` (the same 13 sinks).

The bench patch, written from the interface manual apart from the RTL patch, passed on the patched RTL in
``signoff run signoff/xpc_clip.toml --only lock,design,bench,coverage,mutants``: 18 of 18 bench items, line and
branch coverage 100%, mutants 28 of 30 and 19 of 20. The survivors are 5, 17 and 107, the same mutations as
release 1.0's survivors 5, 15 and 106 with the arguments of the run 12 record. Survivor 7, a bit of ``y``, which
had survived release 1.0's bench too, is caught by the bench's frames that drive ``g[3]`` near its limit.

After these fixes the ECO was run once more at the thread count of ``make`` (8):

.. code-block:: text

   [INFO FLW-0958] 1 cone taps moved to a buffered copy of their leaf, 15 leaves behind a new buffer with their slackest sinks, for fanout
   [INFO FLW-0965] cone taps: 244 frozen nets, 0 of them under 0.15 ns of setup slack behind a buffer
   [INFO FLW-0971] 549 new cells placed, moved at most 113.9 um by legalization (ring_wave_bridge.g_status\[4\].u_status_sync.first$_DFF_P_)
   [INFO FLW-0970] clip: 842 nets with changed or moved pins routed again, and 123 with a non-default rule
   [INFO FLW-0997] routed: worst setup slack 0.081 ns, hold 0.047 ns
   [INFO FLW-0997] after antenna repair: worst setup slack 0.077 ns, hold 0.039 ns
   [INFO FLW-0973] clip ECO: 568 cells added, 0 resized, 0 moved, 966 nets routed again

The farthest move by legalization is the electrode toggle's first synchronizer stage, whose place lay in a full
row beside the ring node. It ends 94 um (Manhattan) from its second stage, against 53 to 57 um for release 1.0's
status synchronizers of the same bridges. Setup on that hop is 40 ns less a few hundred picoseconds, so the
settling time of the synchronizer is not changed noticeably.

The third sign-off run, on that database, passed every check but ``frozen``, whose two patterns for the new
synchronizer stages used one-character wildcards for the bus brackets and matched no change, because the check
reads those brackets escaped. With wider wildcards ``signoff run --only frozen`` passed (7 of 7, 13 changes
excepted). The own checks of ``make clip-signoff-scripts`` passed on that database. Run 16 then built the same
databases from a clean checkout.

Not checked here
----------------

The patched design's bench list runs ``+test=clip +seed=6`` in place of release 1.0's second ``backpressure`` run
(seed 6), to stay within the twelve bench runs of the design file. Release 1.0's configuration still runs that
seed, on the unpatched RTL only.

The ECO repairs in ``func`` only, as release 1.0's timing ECO does. Shift and capture are judged by sign-off
alone. Sign-off's ``nets_rerouted`` (1,108 in the second sign-off run) exceeds the ECO's own count (966), because
the detailed router also routes again some neighbours of the nets that it must route. The goal's allowance for
them is derived from this run (specification, Targets of the ECO).
