Tocantins-XPC interface
=======================

This manual gives what is seen at the ports of the block ``xpc`` and at its registers. It is written so that
a testbench and a reference model can be built from it alone. The block has three functional clock domains
(``clk_wave``, ``clk_tone``, ``clk_ring``) and a test clock (``clk_scan``). Every input is sampled at the
rising edge of its clock, and every output changes only after a rising edge of its clock.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - port
     - dir
     - clock
     - function
   * - ``clk_wave``
     - in
     - 
     - electrode clock, 150 MHz (6.666 ns) or 137.5 MHz (7.272 ns) by speed grade
   * - ``clk_tone``
     - in
     - 
     - tone clock, 125 MHz (8.0 ns), asynchronous to the others
   * - ``clk_ring``
     - in
     - 
     - register ring clock, 25 MHz (40 ns), asynchronous to the others
   * - ``clk_scan``
     - in
     - 
     - test clock, 25 MHz, used only while ``scan_mode`` is 1
   * - ``rst_wave_n``, ``rst_tone_n``, ``rst_ring_n``
     - in
     - async
     - domain resets, active low
   * - ``elec_in_data[63:0]``
     - in
     - clk_wave
     - four electrode samples a beat
   * - ``elec_in_valid``
     - in
     - clk_wave
     - beat offered
   * - ``elec_in_ready``
     - out
     - clk_wave
     - beat accepted when valid and ready are both 1 at a rising edge
   * - ``elec_out_data[63:0]``
     - out
     - clk_wave
     - four DAC codes a beat
   * - ``elec_out_beat[2:0]``
     - out
     - clk_wave
     - beat index within the output frame
   * - ``elec_out_valid``
     - out
     - clk_wave
     - output beat present for exactly one cycle; there is no back-pressure
   * - ``tone_in_data[63:0]``
     - in
     - clk_tone
     - four tone amplitudes a beat
   * - ``tone_in_valid``
     - in
     - clk_tone
     - beat offered
   * - ``tone_in_ready``
     - out
     - clk_tone
     - beat accepted when valid and ready are both 1 at a rising edge
   * - ``tone_out_data[63:0]``
     - out
     - clk_tone
     - four corrected amplitudes a beat
   * - ``tone_out_valid``
     - out
     - clk_tone
     - output beat present for exactly one cycle; there is no back-pressure
   * - ``ring_in[7:0]``
     - in
     - clk_ring
     - register ring, one byte a cycle
   * - ``ring_out[7:0]``
     - out
     - clk_ring
     - register ring, forwarded bytes and replies
   * - ``scan_mode``
     - in
     - static
     - 1 selects the test modes
   * - ``scan_en``
     - in
     - clk_scan
     - 1 shifts the scan chains, 0 captures
   * - ``scan_occ_wave``, ``scan_occ_tone``
     - in
     - static
     - at-speed capture request for each fast domain
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - clk_scan
     - scan chain ends; the chains are stitched in the layout, so the RTL ties ``scan_out`` low

Number formats
--------------

Samples, amplitudes, coefficients and DAC codes are 16-bit two's complement. A beat carries four values,
value ``i`` in bits ``16 i + 15`` to ``16 i``. In the formulas below, ``round(x / 2^s)`` is
``floor((x + 2^(s-1)) / 2^s)``, ``sat16`` clips to -32,768 ... 32,767, ``sat17`` clips to -65,536 ... 65,535 and
``satu16`` clips to 0 ... 65,535. Each intermediate value is computed exactly before it is rounded and clipped.

Speed grades
------------

The block is made in one implementation that meets two speed grades. At the 150 MHz grade ``clk_wave`` runs at
6.666 ns, and at the 137.5 MHz grade, that of releases 1.0 to 1.4, at 7.272 ns. The grades differ in
``clk_wave``'s period alone. Every behaviour in this manual is counted in clock cycles and is the same at both
grades, so only the times in ns that follow from a cycle count differ.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - 150 MHz grade
     - 137.5 MHz grade
   * - ``clk_wave`` period
     - 6.666 ns
     - 7.272 ns
   * - electrode frame interval, 256 cycles
     - 1,706.5 ns (586 kS/s of frames)
     - 1,861.6 ns (537 kS/s of frames)
   * - electrode latency, 266 cycles
     - 1,773.2 ns
     - 1,934.4 ns
   * - ``clk_tone``, ``clk_ring``, ``clk_scan``
     - 8.0, 40, 40 ns
     - the same

The electrode latency is 266 cycles in release 2.0, as in release 1.4, and ``elec_in_ready`` falls for a frame's
last beat on the same cycles.

Electrode path
--------------

An electrode frame holds one sample ``x[e]`` for each of the 32 electrodes (``e`` = 0 ... 31) and takes eight
input beats. Input beat ``b`` carries electrodes ``4 b`` ... ``4 b + 3``. The first beat accepted after the
domain's reset is beat 0, and beats follow in order without a marker, so the hub's side of the port must be
reset with ``rst_wave_n``.

For the ``t``-th frame accepted since the reset (counting from 0), each electrode ``e`` gives

``y[e] = sat16(round(sum over m = 0..7, k = 0..7 of coef[e][m][k] * x_(t-k)[(e + m - 3) mod 32] / 2^15))``

where ``x_(t-k)`` is the frame accepted ``k`` frames before frame ``t``, and is taken as zero when ``k > t``. The
neighbour index ``m`` runs over electrodes ``e - 3`` ... ``e + 4``, and a coupling that does not exist is a zero
coefficient. Coefficients are signed with 15 fraction bits (1.0 is not representable; 32,767 is just below it).
While the electrode coefficient-valid bit is 0, every ``coef`` reads as zero and every output is the zero code
(0x0000), with the usual cadence and latency.

Each accepted frame gives exactly one output frame of eight beats, in order of acceptance. Output beat ``b``
carries ``y[4 b]`` ... ``y[4 b + 3]`` with ``elec_out_beat`` equal to ``b``, and beats leave in the order 0 ... 7.
Beats of one frame need not be on consecutive cycles. Between beats ``elec_out_data`` and ``elec_out_beat``
keep the values of the last beat, and both are 0 after the electrode reset.

Flow control
~~~~~~~~~~~~

``elec_in_ready`` is 1 for beats 0 to 6 of a frame, except that it is 0 at an edge at which beat 6 is due when, at
the edge before, ready was 1 and no beat was offered, and the engine could not start a frame whose beat 7 came at
this edge. This repeats every other cycle while ``elec_in_valid`` stays 0.
For beat 7 it is 1 only when the engine can start that frame two cycles after accepting it. The electrode latency, from the rising edge that
accepts beat 7 of a frame to the rising edge at which ``elec_out_valid`` is 1 with beat 7 of its output frame,
is therefore the same number of ``clk_wave`` cycles for every frame, and it is at most 268. The engine takes 256
cycles a frame, so frames offered back to back are accepted and leave every 256 cycles. ``elec_in_ready`` may
depend on ``elec_in_valid`` only through the beat count, never combinationally.

Tone path
---------

A tone frame holds 16 amplitudes ``a[j]`` and takes four input beats. Input beat ``b`` carries tones
``4 b`` ... ``4 b + 3``. The first beat accepted after the tone reset is beat 0. For each frame:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - value
     - definition
   * - ``y[i]``
     - ``sat17(round(sum over j of M[i][j] * a[j] / 2^14))``, crosstalk coefficients ``M`` with 14 fraction bits
   * - ``p[j]``
     - ``satu16(round(y[j] * y[j] / 2^15))``
   * - ``g[i]``
     - ``sat17(32768 + round(sum over j of C[i][j] * p[j] / 2^15))``, cubic coefficients ``C`` with 15 fraction bits
   * - ``z[i]``
     - ``sat16(round(y[i] * g[i] / 2^15))``

``y``, ``p`` and ``g`` have one bit of headroom, so a crosstalk correction that lifts an amplitude above full
scale (30,000 with 5% spillover from both neighbours gives 33,150) is clipped only at ``z``. While the tone
coefficient-valid bit is 0, ``M`` and ``C`` read as zero, so every output is 0.

Output beat ``b`` carries ``z[4 b]`` ... ``z[4 b + 3]``. The four beats of a frame leave in order 0 ... 3, each as
its tones complete. The tone output has no beat index, and the first output beat after the tone reset is beat 0. Between beats
``tone_out_data`` keeps the value of the last beat, and it is 0 after the tone reset.

``tone_in_ready`` follows the electrode rule. Beats 0 to 2 are accepted at any time, except as follows. Beat 0
is not accepted from the edge after the one that sets the hold bit to the edge after the one that clears it. A beat
0 accepted at the edge that sets the hold bit is followed by one edge of ready at 0, ahead of beat 1. Ready is 0 at
an edge at which beat 2 is due when, at the edge before, ready was 1 and no beat was offered, and beat 3 could not
have been taken at this edge; the same holds ahead of beat 3 at the edges at which beat 0 is not accepted.
Beat 3 is accepted only when the lanes can start that frame two cycles later. The tone latency, from the edge that
accepts beat 3 to the edge at which the frame's last output beat is valid, is the same for every frame and at most 300
``clk_tone`` cycles. Frames offered back to back are accepted at least every 320 cycles.

Register ring
-------------

The ring carries one byte a ``clk_ring`` cycle. The block forwards every byte from ``ring_in`` to ``ring_out``
one cycle later, except the reply bytes of a status read, which it replaces. A byte with bit 7 clear outside a
packet is idle (0x00 by convention). A packet starts with a header byte with bit 7 set. The header's bits 6 to
4 give the opcode, which fixes the packet's length, and its bits 3 to 0 belong to the packet. Bytes after the
header are counted as packet bytes whatever their value.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - opcode
     - header
     - bytes
     - packet
   * - 1
     - 0x90
     - 3
     - status read: header, two placeholder bytes. The block sends ``status[15:8]`` and ``status[7:0]`` in place
       of the placeholders.
   * - 2
     - 0xA0 + ``addr[10:8]``
     - 4
     - electrode coefficient write: header, ``addr[7:0]``, ``data[15:8]``, ``data[7:0]``. ``addr`` is
       ``{e[4:0], m[2:0], k[2:0]}``. Header bit 3 must be 0.
   * - 3
     - 0xB0 + ``mem``
     - 4
     - tone coefficient write: header, ``{row[3:0], col[3:0]}``, ``data[15:8]``, ``data[7:0]``. ``mem`` 0 is the
       crosstalk matrix ``M[row][col]``, 1 the cubic matrix ``C[row][col]``. Header bits 3 to 1 must be 0.
   * - 4
     - 0xC0 + ``cmd``
     - 1
     - command, below
   * - 0, 5, 6, 7
     - 
     - 1
     - reserved: forwarded, no effect, and from release 1.4 sets ``RING_UNDEFINED``

A header or byte that breaks a rule above (a nonzero must-be-zero bit) is taken as written, with the extra bits
ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - cmd
     - name
     - effect
   * - 0x0
     - ``ELEC_CLEAR``
     - clear the electrode shadow page to zero (256 ``clk_wave`` cycles)
   * - 0x1
     - ``ELEC_SELECT_0``
     - make page 0 the active electrode page at the next frame boundary
   * - 0x2
     - ``ELEC_SELECT_1``
     - make page 1 the active electrode page at the next frame boundary
   * - 0x3
     - ``TONE_HOLD``
     - set the tone hold bit
   * - 0x4
     - ``TONE_RELEASE``
     - clear the tone hold bit
   * - 0x5
     - ``TONE_CLEAR_CROSSTALK``
     - clear the crosstalk memory to zero (64 ``clk_tone`` cycles)
   * - 0x6
     - ``TONE_CLEAR_CUBIC``
     - clear the cubic memory to zero (64 ``clk_tone`` cycles)
   * - 0x7
     - ``TONE_LOAD_DONE``
     - set the tone coefficient-valid bit
   * - 0x8
     - ``CLEAR_ERRORS``
     - clear every sticky error bit (electrode, tone and ring)
   * - 0x9 to 0xF
     - 
     - forwarded, no effect, and from release 1.4 sets ``RING_UNDEFINED``

Electrode writes and commands 0x0 to 0x2 go to the electrode engine, tone writes and commands 0x3 to 0x7 to the tone
engine, and 0x8 to both. Each engine is reached through a request and acknowledge handshake across the clock boundary.
After a packet for an engine, the master must send at least three other bytes (idle or a status read) before the next
packet for the same engine. The handshake is then always free in time. A packet that finds it still busy is not
performed and sets ``RING_OVERRUN``. ``CLEAR_ERRORS`` needs both handshakes, and is refused as a whole when either is
busy. While the ring sees an engine's domain in reset, from the second to the fourth ``clk_ring`` edge after its reset
pin falls until the second to the fourth edge after the pin rises, its handshake counts as busy, so a packet for that
engine is refused in the same way. A packet that the ring takes after the pin falls but before it sees the reset can
be lost, and then sets ``WAVE_DROPPED`` or ``TONE_DROPPED``. A ring reset alone leaves both handshakes free, so a
packet for an engine is performed as soon as the ring domain runs again.

Status register
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - bit
     - name
     - meaning
   * - 0
     - ``ELEC_VALID``
     - electrode coefficient-valid bit
   * - 1
     - ``ELEC_PAGE``
     - active electrode page number
   * - 2
     - ``ELEC_BUSY``
     - an electrode clear runs or a page selection is pending
   * - 3
     - ``ELEC_ERROR``
     - sticky: an electrode write, clear or selection was refused
   * - 4
     - ``TONE_VALID``
     - tone coefficient-valid bit
   * - 5
     - ``TONE_HELD``
     - the tone engine has stopped for the hold
   * - 6
     - ``TONE_BUSY``
     - a tone memory clear runs
   * - 7
     - ``TONE_ERROR``
     - sticky: a tone write, clear, load-done or release was refused
   * - 8
     - ``WAVE_DROPPED``
     - sticky: a request to the electrode engine was abandoned by a reset, and may or may not have been performed
   * - 9
     - ``TONE_DROPPED``
     - sticky: the same for the tone engine
   * - 10
     - ``RING_OVERRUN``
     - sticky: a packet met a busy handshake and was not performed
   * - 11
     - ``TONE_HOLD``
     - tone hold bit as last written
   * - 12
     - ``ELEC_CLIPPED``
     - clear on read (release 1.1): an electrode pass saturated a DAC code
   * - 13
     - ``TONE_CLIPPED``
     - clear on read (release 1.1): a tone frame saturated ``y``, ``p``, ``g`` or ``z``
   * - 14
     - ``RING_UNDEFINED``
     - sticky (release 1.4): a header with a reserved opcode or an undefined command arrived
   * - 15
     - 
     - 0

``ELEC_PAGE`` and ``ELEC_VALID`` change when a selection takes effect, and ``ELEC_BUSY`` rises when it arrives.
Status bits 0 to 7 and 11 are brought from the engines' domains through synchronizers. A status read whose header
arrives at least eight ring cycles after the last byte of a packet for an engine shows that packet's effect on
bits 0 to 7 and 11, except that ``TONE_HELD`` and the end of ``ELEC_BUSY`` wait for the engine as described below.
A change that an engine makes by itself (a clear ends, a selection takes effect, the hold is granted) is shown by a
status read whose header arrives at least three ring cycles after it.

Bits 8 to 10 and, from release 1.4, bit 14 are the ring's sticky bits. A performed ``CLEAR_ERRORS`` clears them and
the ring reset clears them, but a refused ``CLEAR_ERRORS`` clears none of them and a status read leaves them as they
are. While an engine's domain is held in reset, every ``CLEAR_ERRORS`` is refused because that engine's handshake
counts as busy. Each attempt then sets ``RING_OVERRUN``, so bits 8 to 10 and 14 stay set until the ring reset, or
until a ``CLEAR_ERRORS`` that arrives once the handshake is free again (from the fourth ``clk_ring`` edge after the
engine's reset pin rises).

A ring reset that ends inside a packet leaves the node without the packet's boundary, so each remaining byte of
the cut packet with bit 7 set is read as a header. A data byte such as 0xFC then sets ``RING_UNDEFINED`` (opcode
7), and one such as 0xC8 performs a command (``CLEAR_ERRORS``). Software should therefore send ``CLEAR_ERRORS``
after a ring reset.

Clip bits
~~~~~~~~~

Release 1.0 reads 0 in bits 12 and 13. In release 1.1 they tell the software that an output was clipped, so that
the precompensation did not hold for that pass or frame.

- ``ELEC_CLIPPED`` is set by an electrode pass in which at least one of its eight codes is saturated, that is,
  in which the rounded sum of an electrode lies outside -32,768 ... 32,767 before ``sat16``. A pass is the group of
  eight electrodes that leaves in two consecutive output beats (beats 0 and 1, 2 and 3, and so on).
- ``TONE_CLIPPED`` is set by a tone frame in which at least one of its values is saturated at ``y``, ``p``, ``g``
  or ``z``: a rounded ``y`` or ``g`` (``g`` after adding 32768) outside -65,536 ... 65,535, a rounded ``p`` above
  65,535, or a rounded ``z`` outside -32,768 ... 32,767. A value that lands exactly on a limit is not saturated.
- A status read returns each bit and clears it. The bit is cleared at the edge at which the reply's first byte
  is loaded into ``ring_out``, the edge after the header leaves. A clip that reaches the ring node at that same
  edge is not in this reply but sets the bit again, so it is in the next one. No clip between two reads is lost.
- A status read whose header arrives at least eight ring cycles after the last output beat of the clipping pass
  or frame shows the bit. A clip nearer to the header than that is shown by this read or by the next one.
- ``CLEAR_ERRORS`` leaves bits 12 and 13 as they are.
- No clip sets a bit in scan mode (``scan_mode`` 1), because the registers that follow the toggles hold shifted
  bits there until the ring clock has run. A status read in capture returns 0 in bits 12 and 13.
- The ring reset clears both bits. A clip that reaches the ring node while the ring domain is in reset is lost. No
  reset sets them: not the ring reset when it ends, and not an engine reset,
  while it lasts or when it ends. A clip in the last four ring cycles before an engine's reset asserts inside the
  block can be lost. An engine whose domain is held in reset does not stop the other engine's bit.

Undefined headers
~~~~~~~~~~~~~~~~~

Release 1.3 and earlier read 0 in bit 14. In release 1.4 it tells the software that the ring carried a header that
the block does not define, which is still forwarded and has no other effect.

- ``RING_UNDEFINED`` is set at the edge after a header whose opcode is 0, 5, 6 or 7, or after a command header
  (opcode 4) whose code is 0x9 to 0xF. A status read whose header follows that header, even as the next byte,
  shows the bit.
- A byte with bit 7 set inside a packet is a packet byte, not a header, and sets nothing. A header with a nonzero
  must-be-zero bit is performed as before, with the extra bits ignored, and sets nothing. No engine reset sets or
  clears the bit.
- A performed ``CLEAR_ERRORS`` and the ring reset clear the bit. A refused ``CLEAR_ERRORS`` and a status read leave
  it set. ``CLEAR_ERRORS`` is itself a defined header, so setting and clearing never meet at one edge.
- The first reply byte of a status read carries the bit as its bit 6 (``status[14]``), and bit 15 stays 0.

Electrode coefficients
~~~~~~~~~~~~~~~~~~~~~~

The electrode coefficients are held in two pages of 2,048 values. The engine reads the active page, and the ring
writes only the other one (the shadow page). After a reset of the electrode domain the active page number is 0,
so the shadow page is page 1, and ``ELEC_VALID`` is 0.

- A write stores ``data`` as ``coef[e][m][k]`` of the shadow page.
- ``ELEC_CLEAR`` writes zero to every coefficient of the shadow page, one word a cycle for 256 cycles.
- ``ELEC_SELECT_p`` makes page ``p`` active at the next frame boundary and sets ``ELEC_VALID``. The frame boundary
  is the cycle in which the engine starts a frame. An idle engine, one computing no frame and holding no frame
  whose last beat has been accepted, is at a frame boundary, so the selection then takes effect at once. Every
  frame that starts after the selection takes effect uses page ``p``, and no frame mixes pages.
- While a clear runs or a selection is pending, ``ELEC_BUSY`` is 1. A write, clear or selection that arrives
  then is not performed and sets ``ELEC_ERROR``. ``CLEAR_ERRORS`` is always performed.
- After a selection the shadow page still holds the set that was active before it, so an update must rewrite
  every coefficient or clear the page first. Selecting the page that is already active is a valid selection.

Tone coefficients
~~~~~~~~~~~~~~~~~

The tone memories have no shadow page, so the engine must be held while they change.

- ``TONE_HOLD`` sets the hold bit. The input port then finishes the frame whose beat 0 it accepted at or before
  the edge that sets the bit (its other beats are accepted by the rule of Tone path) and accepts no further beat. The
  engine computes every frame that it has accepted, sends its output beats and then stops, and ``TONE_HELD`` rises.
  An idle engine stops at once. If a frame's beat 0 has been accepted, ``TONE_HELD`` waits until the hub sends the
  frame's other beats and that frame's output has left. ``TONE_HOLD`` while the hold bit is set has no effect.
- A tone write, ``TONE_CLEAR_CROSSTALK``, ``TONE_CLEAR_CUBIC`` and ``TONE_LOAD_DONE`` are performed only while
  ``TONE_HELD`` is 1 and ``TONE_BUSY`` is 0. Otherwise they are not performed and set ``TONE_ERROR``.
- A clear writes zero to all 256 coefficients of one memory in 64 cycles, with ``TONE_BUSY`` at 1.
- ``TONE_RELEASE`` while ``TONE_BUSY`` is 1 is not performed and sets ``TONE_ERROR``. Otherwise it clears the hold
  bit and ``TONE_HELD``, and the engine and the input port resume. A release that meets a hold that is not yet
  granted cancels it.
- ``TONE_LOAD_DONE`` sets ``TONE_VALID``, which only the tone reset clears.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests that meet
     - outcome
   * - electrode write during a clear
     - refused, ``ELEC_ERROR`` set, the clear completes, the page ends all zero
   * - electrode write, clear or selection during a pending selection
     - refused, ``ELEC_ERROR`` set, the pending selection takes effect as asked
   * - selection and a frame start in the same cycle
     - that frame uses the new page
   * - selection near a frame boundary, as seen from the ring
     - the order is free: the selection takes effect for the first or the second frame boundary after it reaches
       the engine, never within a frame
   * - tone write, clear or load-done with the hold bit clear, or set but not yet granted
     - refused, ``TONE_ERROR`` set
   * - tone write, clear, load-done or release during a tone clear
     - refused, ``TONE_ERROR`` set, the clear completes
   * - hold and the last input beat of a frame
     - the order is free: the frame is either computed before the hold is granted or waits until the release
   * - ring reset and a request crossing to an engine
     - performed at most once, as a whole or not at all; ring status is cleared by the ring reset
   * - engine reset and a request crossing to it
     - performed at most once; when it may have been lost, ``WAVE_DROPPED`` or ``TONE_DROPPED`` is set. A packet
       whose last byte reaches the ring at least five ring cycles before the engine's reset pin falls is performed
       and sets no DROPPED bit
   * - packet for an engine whose handshake is busy
     - refused, ``RING_OVERRUN`` set
   * - ready against the last beat
     - the last beat of a frame waits, with ready low, until the engine can start the frame two cycles later

Resets
------

Each reset pin is active low and may change at any time. Inside the block each reset asserts and releases
synchronously to its own domain's clock, at the second edge after the pin changes, or at the third when the pin
changes within the synchronizer's setup window. The ports that a reset clears are 0 from that edge, so the hub
samples 0 from the next one, the third edge after the pin falls (or the fourth). Registers that drive the
SRAMs therefore never change between clock edges, and the SRAM contents survive every reset, except that a clear
stopped by the reset leaves its page or memory partly cleared. Each reset pin must be held low for at least
160 ns (four ``clk_ring`` periods) with all three functional clocks running. That covers the domain's own
synchronizer and the synchronizers that take the reset to both sides of each ring handshake.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_wave_n`` alone
     - The electrode ports stop: ``elec_in_ready`` and ``elec_out_valid`` are 0 from the reset until it ends. Frames
       in flight are lost, the frame count restarts (history is masked again), the active page number returns
       to 0, and ``ELEC_VALID``, ``ELEC_BUSY`` and ``ELEC_ERROR`` clear, so outputs are the zero code until the
       ring selects a page. The coefficient pages and the history memory keep their contents. A request
       crossing to the engine is performed at most once, and ``WAVE_DROPPED`` is set when it may have been
       lost. The tone engine and the ring continue.
   * - ``rst_tone_n`` alone
     - The tone ports stop in the same way. ``TONE_VALID``, ``TONE_HOLD``, ``TONE_HELD``, ``TONE_BUSY`` and
       ``TONE_ERROR`` clear, the memories keep their contents, and outputs are zero until the ring sends
       ``TONE_HOLD``, ``TONE_LOAD_DONE`` and ``TONE_RELEASE``. ``TONE_DROPPED`` is set when a crossing request may
       have been lost. The electrode engine and the ring continue.
   * - ``rst_ring_n`` alone
     - The ring node returns to idle and ``ring_out`` is 0x00 from the reset until it ends. A packet being received is
       lost, and when the reset ends inside a packet its remaining bytes are read as headers (Status register).
       Bits 8 to 10 and 14 clear. Both engines keep running on the coefficients and valid bits that they have,
       and every packet whose last byte the ring took at an edge before the pin fell is performed.
   * - all together
     - all of the above
   * - end of a reset
     - the domain runs from the edge after its reset releases, the third edge of its clock after the pin rises (or the
       fourth). The ring node takes the byte sampled
       at that edge. An input port raises its ready register at that edge, so its first beat is taken at the
       fourth edge at the earliest.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - mode
     - inputs
     - behaviour
   * - functional
     - ``scan_mode`` 0, ``scan_en`` 0
     - as above; ``scan_occ_*`` and ``scan_in`` are ignored
   * - shift
     - ``scan_mode`` 1, ``scan_en`` 1
     - every flip-flop of every domain runs on ``clk_scan``; the resets come straight from their pins, so a reset
       pin held low clears its domain at once, with no clock edge
   * - capture
     - ``scan_mode`` 1, ``scan_en`` 0
     - the ``clk_wave`` domain receives exactly two ``clk_wave`` pulses if ``scan_occ_wave`` is 1 and none
       otherwise, and the ``clk_tone`` domain likewise; the ``clk_ring`` domain runs on ``clk_scan``

The tester changes ``scan_en`` at a fall of ``clk_scan``, changes ``scan_occ_*`` only while ``scan_en`` is 1,
and raises ``scan_en`` again no earlier than 16 functional clock periods after it fell. Each on-chip clock
controller synchronizes the fall of ``scan_en`` into its functional clock, passes exactly two full pulses, and
closes. It switches between ``clk_scan`` and the functional clock only while both are low, so no shortened pulse
enters or leaves shift, whatever the phase of ``scan_en`` against the functional clock.

Every register except the eight OCC control registers is on a scan chain, so each ``clk_scan`` edge in shift moves
the state of every domain, the output registers and the reset synchronizers included. The ports and the state are
undefined during and after shift until each domain has been reset. In scan mode a domain runs from the first edge
of its clock after its reset pin rises. The SRAMs are clocked during shift with whatever their input registers
hold, so their contents are lost too. A synchronizer that holds shifted bits can reset its domain, and the far half of its
ring bridge, for about two cycles when ``scan_mode`` falls, unless a capture pulse has cleared it first.
