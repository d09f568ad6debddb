--- a/model/xpc_model.py
+++ b/model/xpc_model.py
@@ -3,6 +3,7 @@
 TAPS = 8
 COEFFICIENTS = ELECTRODES * NEIGHBOURS * TAPS
 TONES = 16
+LANES = 8
 
 ELEC_CLEAR = 0x0
 ELEC_SELECT_0 = 0x1
@@ -66,13 +67,13 @@
     return (address >> 6) & 31, (address >> 3) & 7, address & 7
 
 
-def electrode_frame(page, history, frame_number):
-    """Output codes of one frame.
+def electrode_sums(page, history, frame_number):
+    """Rounded sums of one frame, before saturation.
 
     page holds 2,048 coefficients by address {e, m, k}, history[k] is the frame accepted k
     frames before the current one and frame_number counts frames since the reset from 0.
     """
-    codes = []
+    sums = []
     for electrode in range(ELECTRODES):
         total = 0
         for tap in range(min(TAPS, frame_number + 1)):
@@ -81,21 +82,45 @@
                 coef = page[coef_address(electrode, neighbour, tap)]
                 if coef:
                     total += coef * samples[(electrode + neighbour - 3) % ELECTRODES]
-        codes.append(sat16(round_shift(total, 15)))
-    return codes
+        sums.append(round_shift(total, 15))
+    return sums
+
+
+def electrode_frame(page, history, frame_number):
+    """Output codes of one frame."""
+    return [sat16(total) for total in electrode_sums(page, history, frame_number)]
+
+
+def clipped_passes(sums):
+    """One flag for each pass (LANES electrodes, two output beats): a code was saturated."""
+    return [any(sat16(total) != total for total in sums[first:first + LANES])
+            for first in range(0, ELECTRODES, LANES)]
 
 
 # tone arithmetic
 
-def tone_frame(crosstalk, cubic, amplitudes):
-    """Returns y, p, g and z of one frame; crosstalk and cubic are 16 x 16 row lists."""
-    y = [sat17(round_shift(sum(crosstalk[row][col] * amplitudes[col] for col in range(TONES)), 14))
+def tone_detail(crosstalk, cubic, amplitudes):
+    """Returns y, p, g and z of one frame and the set of points ("y", "p", "g", "z") that
+    saturated a value; crosstalk and cubic are 16 x 16 row lists."""
+    clipped = set()
+
+    def limit(point, saturate, value):
+        if saturate(value) != value:
+            clipped.add(point)
+        return saturate(value)
+
+    y = [limit("y", sat17, round_shift(sum(crosstalk[row][col] * amplitudes[col] for col in range(TONES)), 14))
          for row in range(TONES)]
-    p = [satu16(round_shift(value * value, 15)) for value in y]
-    g = [sat17(32768 + round_shift(sum(cubic[row][col] * p[col] for col in range(TONES)), 15))
+    p = [limit("p", satu16, round_shift(value * value, 15)) for value in y]
+    g = [limit("g", sat17, 32768 + round_shift(sum(cubic[row][col] * p[col] for col in range(TONES)), 15))
          for row in range(TONES)]
-    z = [sat16(round_shift(y[row] * g[row], 15)) for row in range(TONES)]
-    return y, p, g, z
+    z = [limit("z", sat16, round_shift(y[row] * g[row], 15)) for row in range(TONES)]
+    return y, p, g, z, clipped
+
+
+def tone_frame(crosstalk, cubic, amplitudes):
+    """Returns y, p, g and z of one frame."""
+    return tone_detail(crosstalk, cubic, amplitudes)[:4]
 
 
 def zero_matrix():
@@ -150,6 +175,8 @@
         self.history = [[0] * ELECTRODES for _ in range(TAPS)]
         self.page = 0
         self.clearing = False
+        self.clips = 0
+        self.passes = [False] * (ELECTRODES // LANES)
         self.reset()
 
     def reset(self):
@@ -226,12 +253,16 @@
         self.history = [list(samples)] + self.history[:TAPS - 1]
         number = self.frames
         self.frames += 1
+        self.passes = [False] * (ELECTRODES // LANES)
         if not self.valid:
             return [0] * ELECTRODES
         page = self.pages[self.page]
         if page is None:
             raise ValueError("frame computed on a page of unknown contents")
-        return electrode_frame(page, self.history, number)
+        sums = electrode_sums(page, self.history, number)
+        self.passes = clipped_passes(sums)
+        self.clips += sum(self.passes)
+        return [sat16(total) for total in sums]
 
     def idle(self):
         """The engine has no frame in hand, so a pending selection takes effect."""
@@ -252,6 +283,8 @@
     def __init__(self):
         self.memories = [None, None]
         self.clearing = None
+        self.clips = 0
+        self.points = set()
         self.reset()
 
     def reset(self):
@@ -338,11 +371,15 @@
     def frame(self, amplitudes):
         if self.held:
             raise ValueError("frame computed while the engine is held")
+        self.points = set()
         if not self.valid:
             return [0] * TONES
         if None in self.memories:
             raise ValueError("frame computed on a tone memory of unknown contents")
-        return tone_frame(self.memories[CROSSTALK], self.memories[CUBIC], amplitudes)[3]
+        y, p, g, z, self.points = tone_detail(self.memories[CROSSTALK], self.memories[CUBIC], amplitudes)
+        if self.points:
+            self.clips += 1
+        return z
 
     def status(self):
         return (int(self.valid) | (int(self.held) << 1) | (int(self.busy) << 2)
@@ -350,7 +387,11 @@
 
 
 class Block:
-    """Ring-level view: packets go to the engines as if every handshake were free."""
+    """Ring-level view: packets go to the engines as if every handshake were free.
+
+    The clip bits are untimed too: a status read shows every clipping pass or frame that the
+    engines computed before it, and clears the bits.
+    """
 
     def __init__(self):
         self.elec = ElectrodeEngine()
@@ -358,11 +399,26 @@
         self.wave_dropped = False
         self.tone_dropped = False
         self.ring_overrun = False
+        self.elec_clipped = False
+        self.tone_clipped = False
+        self.elec_clips_seen = 0
+        self.tone_clips_seen = 0
+
+    # Engine clip counts never reset, so no reset of an engine sets a bit.
+    def collect_clips(self):
+        if self.elec.clips != self.elec_clips_seen:
+            self.elec_clipped = True
+            self.elec_clips_seen = self.elec.clips
+        if self.tone.clips != self.tone_clips_seen:
+            self.tone_clipped = True
+            self.tone_clips_seen = self.tone.clips
 
     def status(self):
+        self.collect_clips()
         return (self.elec.status() | (self.tone.status() << 4)
                 | (int(self.wave_dropped) << 8) | (int(self.tone_dropped) << 9)
-                | (int(self.ring_overrun) << 10) | (int(self.tone.hold_bit) << 11))
+                | (int(self.ring_overrun) << 10) | (int(self.tone.hold_bit) << 11)
+                | (int(self.elec_clipped) << 12) | (int(self.tone_clipped) << 13))
 
     def packet(self, data):
         """Performs one packet; returns the two reply bytes of a status read, else None."""
@@ -370,6 +426,8 @@
         opcode = (header >> 4) & 7
         if opcode == 1:
             status = self.status()
+            self.elec_clipped = False
+            self.tone_clipped = False
             return [status >> 8, status & 0xFF]
         if opcode == 2:
             address = ((header & 7) << 8) | data[1]
@@ -381,14 +439,20 @@
             if command == CLEAR_ERRORS:
                 self.elec.clear_errors()
                 self.tone.clear_errors()
-                self.reset_ring()
+                self.clear_ring_errors()
             elif command <= ELEC_SELECT_1:
                 self.elec.command(command)
             elif command <= TONE_LOAD_DONE:
                 self.tone.command(command)
         return None
 
-    def reset_ring(self):
+    def clear_ring_errors(self):
         self.wave_dropped = False
         self.tone_dropped = False
         self.ring_overrun = False
+
+    def reset_ring(self):
+        self.clear_ring_errors()
+        self.collect_clips()
+        self.elec_clipped = False
+        self.tone_clipped = False
--- a/model/make_clip_cases.py
+++ b/model/make_clip_cases.py
@@ -0,0 +1,166 @@
+#!/usr/bin/env python3
+import argparse
+import pathlib
+import random
+import sys
+
+sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
+
+import xpc_model as xm
+from make_cases import elec_coef_words, frame_words, tone_coef_words
+
+HEADER = "// generated by model/make_clip_cases.py"
+POINTS = ("y", "p", "g", "z")
+
+
+def write_words(path, words):
+    lines = [HEADER] + [f"{word & 0xFFFFFFFF:08x}" for word in words]
+    path.write_text("\n".join(lines) + "\n")
+
+
+def triple(frame, centre, values):
+    for offset, value in zip((-1, 0, 1), values):
+        frame[(centre + offset) % xm.ELECTRODES] = value
+    return frame
+
+
+# Each electrode output is half the sum of its own sample and both nearest neighbours, so
+# three samples at full scale clip and two land exactly on a rail.
+def clip_case(rng):
+    elec = [(xm.coef_address(electrode, neighbour, 0), 16384)
+            for electrode in range(xm.ELECTRODES) for neighbour in (2, 3, 4)]
+
+    full = [32767, 32767, 0, 0, -32768, -32768, 0, 0] * 4
+    every = [0] * xm.ELECTRODES
+    for centre, value in ((3, 32767), (11, -32768), (19, 32767), (27, -32768)):
+        triple(every, centre, (value,) * 3)
+    elec_frames = [
+        (full, []),
+        (triple([0] * 32, 3, (32767,) * 3), [0]),
+        (triple([0] * 32, 11, (-32768,) * 3), [1]),
+        (triple([0] * 32, 19, (32767, 32767, 1)), [2]),
+        (triple([0] * 32, 27, (32767,) * 3), [3]),
+        (triple([0] * 32, 27, (-32768, -32768, -1)), []),
+        (every, [0, 1, 2, 3]),
+        ([rng.choice((-32768, 32767, rng.randint(-32768, 32767))) for _ in range(xm.ELECTRODES)], None),
+    ]
+
+    # tones 0 to 3 spill over, tone 4 squares above full scale, tones 5 and 6 add up past
+    # the headroom of y, and tones 8 to 15 pass straight through
+    tone = []
+    for row in range(4):
+        tone.append((xm.CROSSTALK, row, row, 16466))
+        for col in (row - 1, row + 1):
+            if 0 <= col < 4:
+                tone.append((xm.CROSSTALK, row, col, -819))
+    tone += [(xm.CROSSTALK, 4, 4, 32767), (xm.CUBIC, 4, 4, -8000)]
+    tone += [(xm.CROSSTALK, 5, 5, 32767), (xm.CROSSTALK, 5, 6, 32767), (xm.CUBIC, 5, 5, -8200)]
+    tone += [(xm.CROSSTALK, row, row, 16384) for row in range(8, 16)]
+
+    quiet = [0] * xm.TONES
+    tone_frames = [
+        ([32767] * 4 + [16000, 8000, 8000, 32767] + [32767, -32768] * 4, set()),
+        (quiet[:5] + [32767, 32767] + quiet[7:], {"y", "p"}),
+        (quiet[:5] + [-32768, -32768] + quiet[7:], {"y", "p"}),
+        (quiet[:4] + [25000] + quiet[5:], {"p"}),
+        ([30000, -30000, 30000, -30000] + quiet[4:], {"z"}),
+    ]
+    return elec, elec_frames, tone, tone_frames
+
+
+# A diagonal M, a = 9,051 except a[3] = 1,000 and C[3][j] = 32,767 saturate g[3] alone. The
+# other frames square one tone at a time into g[3] just below its rail, where a y that is two
+# codes off moves z[3].
+def clip_gain_case(rng):
+    tone = [(xm.CROSSTALK, row, row, 16384) for row in range(xm.TONES)]
+    tone += [(xm.CUBIC, 3, col, 32767) for col in range(xm.TONES)]
+    amplitudes = [9051] * xm.TONES
+    amplitudes[3] = 1000
+    tone_frames = [(amplitudes, {"g"})]
+    for tone_number in range(xm.TONES):
+        if tone_number != 3:
+            amplitudes = [0] * xm.TONES
+            amplitudes[3] = 12000
+            amplitudes[tone_number] = 30000
+            tone_frames.append((amplitudes, set()))
+    return [], [], tone, tone_frames
+
+
+CASES = {"clip": clip_case, "clip_gain": clip_gain_case}
+
+
+def loaded_block(elec_entries, tone_entries):
+    block = xm.Block()
+    block.packet(xm.command_packet(xm.ELEC_CLEAR))
+    block.elec.clear_done()
+    for address, data in elec_entries:
+        assert block.elec.write(address, data)
+    block.packet(xm.command_packet(xm.ELEC_SELECT_1))
+
+    block.packet(xm.command_packet(xm.TONE_HOLD))
+    block.packet(xm.command_packet(xm.TONE_CLEAR_CROSSTALK))
+    block.tone.clear_done()
+    block.packet(xm.command_packet(xm.TONE_CLEAR_CUBIC))
+    block.tone.clear_done()
+    for memory, row, col, data in tone_entries:
+        assert block.tone.write(memory, row, col, data)
+    block.packet(xm.command_packet(xm.TONE_LOAD_DONE))
+    block.packet(xm.command_packet(xm.TONE_RELEASE))
+    assert block.status() == 0x0013
+    return block
+
+
+def status_read(block):
+    high, low = block.packet(xm.status_read_packet())
+    return (high << 8) | low
+
+
+# Frames go one at a time, each followed by two status reads, as the bench sends them.
+def run(name, elec_entries, elec_frames, tone_entries, tone_frames):
+    block = loaded_block(elec_entries, tone_entries)
+    elec_out, elec_flags = [], []
+    for samples, intended in elec_frames:
+        elec_out.append(block.elec.frame(samples))
+        passes = [number for number, clipped in enumerate(block.elec.passes) if clipped]
+        if intended is not None and passes != intended:
+            raise SystemExit(f"{name}: electrode frame {len(elec_out) - 1} clips passes {passes}, not {intended}")
+        elec_flags.append(sum(1 << number for number in passes))
+        assert status_read(block) & 0x3000 == (0x1000 if passes else 0)
+        assert status_read(block) & 0x3000 == 0
+
+    tone_out, tone_flags = [], []
+    for amplitudes, intended in tone_frames:
+        tone_out.append(block.tone.frame(amplitudes))
+        if block.tone.points != intended:
+            raise SystemExit(f"{name}: tone frame {len(tone_out) - 1} saturates {sorted(block.tone.points)}, "
+                             f"not {sorted(intended)}")
+        tone_flags.append(sum(1 << index for index, point in enumerate(POINTS) if point in block.tone.points))
+        assert status_read(block) & 0x3000 == (0x2000 if intended else 0)
+        assert status_read(block) & 0x3000 == 0
+    return elec_out, elec_flags, tone_out, tone_flags
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--out", default="tests/cases")
+    parser.add_argument("--seed", type=int, default=20261)
+    arguments = parser.parse_args()
+    out = pathlib.Path(arguments.out)
+    out.mkdir(parents=True, exist_ok=True)
+
+    for name, build in CASES.items():
+        rng = random.Random(f"{arguments.seed}-{name}")
+        elec, elec_frames, tone, tone_frames = build(rng)
+        elec_out, elec_flags, tone_out, tone_flags = run(name, elec, elec_frames, tone, tone_frames)
+        write_words(out / f"{name}_elec_coef.hex", elec_coef_words(elec))
+        write_words(out / f"{name}_elec_in.hex", frame_words([samples for samples, _ in elec_frames]))
+        write_words(out / f"{name}_elec_out.hex", frame_words(elec_out))
+        write_words(out / f"{name}_elec_flags.hex", [len(elec_flags)] + elec_flags)
+        write_words(out / f"{name}_tone_coef.hex", tone_coef_words(tone))
+        write_words(out / f"{name}_tone_in.hex", frame_words([amplitudes for amplitudes, _ in tone_frames]))
+        write_words(out / f"{name}_tone_out.hex", frame_words(tone_out))
+        write_words(out / f"{name}_tone_flags.hex", [len(tone_flags)] + tone_flags)
+
+
+if __name__ == "__main__":
+    main()
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -231,3 +231,92 @@
 @pytest.mark.parametrize("word", [0x8000_7FFF_0001_FFFF, 0x0123_4567_89AB_CDEF])
 def test_beat_packing(word):
     assert xm.pack_beat(xm.unpack_beat(word)) == word
+
+
+# clip flags
+
+def test_electrode_pass_clips_only_beyond_the_rails():
+    page = empty_page()
+    for electrode in range(xm.ELECTRODES):
+        for neighbour in (2, 3, 4):
+            page[xm.coef_address(electrode, neighbour, 0)] = 16384
+    samples = [0] * 32
+    samples[1:3] = [32767, 32767]
+    samples[18:21] = [32767, 32767, 1]
+    samples[26:29] = [-32768, -32768, -1]
+    sums = xm.electrode_sums(page, [samples] + [[0] * 32] * 7, 0)
+    # 65,535 / 2 rounds up past the rail, -65,537 / 2 rounds up onto it
+    assert sums[1] == 32767
+    assert sums[19] == 32768
+    assert sums[27] == -32768
+    assert xm.clipped_passes(sums) == [False, False, True, False]
+
+
+def test_gain_saturates_alone():
+    crosstalk = xm.zero_matrix()
+    cubic = xm.zero_matrix()
+    for row in range(xm.TONES):
+        crosstalk[row][row] = 16384
+    cubic[3] = [32767] * xm.TONES
+    amplitudes = [9051] * xm.TONES
+    amplitudes[3] = 1000
+    y, p, g, z, points = xm.tone_detail(crosstalk, cubic, amplitudes)
+    assert points == {"g"}
+    assert (y[3], p[3], g[3], z[3]) == (1000, 31, 65535, 2000)
+
+    # one tone squared into g[3] just below the rail
+    amplitudes = [0] * xm.TONES
+    amplitudes[3] = 12000
+    amplitudes[15] = 30000
+    y, p, g, z, points = xm.tone_detail(crosstalk, cubic, amplitudes)
+    assert points == set()
+    assert (p[15], g[3], z[3]) == (27466, 64628, 23667)
+
+
+def test_tone_saturation_points():
+    alternating = [30000 if tone % 2 == 0 else -30000 for tone in range(xm.TONES)]
+    assert xm.tone_detail(spillover_matrix(), xm.zero_matrix(), alternating)[4] == {"z"}
+
+    identity = xm.zero_matrix()
+    for row in range(xm.TONES):
+        identity[row][row] = 16384
+    y, p, g, z, points = xm.tone_detail(identity, xm.zero_matrix(), [32767, -32768] * 8)
+    assert points == set()
+    assert z[:2] == [32767, -32768]
+
+    # p of a saturated y is always above its own rail
+    squared = xm.zero_matrix()
+    squared[0][0] = 32767
+    squared[0][1] = 32767
+    gain = xm.zero_matrix()
+    gain[0][0] = -8200
+    y, p, g, z, points = xm.tone_detail(squared, gain, [32767, 32767] + [0] * 14)
+    assert points == {"y", "p"}
+    assert (y[0], p[0], z[0]) == (65535, 65535, 32736)
+
+
+def test_clip_bits_clear_on_read_and_survive_clear_errors():
+    block = xm.Block()
+    block.elec.pages[1] = empty_page()
+    block.elec.pages[1][xm.coef_address(0, 3, 0)] = -32768
+    block.elec.select(1)
+    block.tone.memories = [spillover_matrix(), xm.zero_matrix()]
+    block.tone.valid = True
+
+    # -1.0 times -1.0 is one code above full scale
+    assert block.elec.frame([-32768] + [0] * 31)[0] == 32767
+    assert block.elec.passes == [True, False, False, False]
+    block.tone.frame([30000 if tone % 2 == 0 else -30000 for tone in range(xm.TONES)])
+    assert block.tone.points == {"z"}
+    block.packet(xm.command_packet(xm.CLEAR_ERRORS))
+    assert block.packet(xm.status_read_packet())[0] & 0x30 == 0x30
+    assert block.packet(xm.status_read_packet())[0] & 0x30 == 0x00
+
+    # resets set nothing, and the ring reset clears
+    block.elec.reset()
+    block.tone.reset()
+    assert block.packet(xm.status_read_packet())[0] & 0x30 == 0x00
+    block.elec.select(1)
+    block.elec.frame([-32768] + [0] * 31)
+    block.reset_ring()
+    assert block.packet(xm.status_read_packet())[0] & 0x30 == 0x00
