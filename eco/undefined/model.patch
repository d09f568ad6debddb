--- a/model/xpc_model.py
+++ b/model/xpc_model.py
@@ -146,6 +146,13 @@
 
 
 PACKET_LENGTH = {0: 1, 1: 3, 2: 4, 3: 4, 4: 1, 5: 1, 6: 1, 7: 1}
+RESERVED_OPCODES = (0, 5, 6, 7)
+
+
+def undefined_header(header):
+    """A reserved opcode, or a command code above CLEAR_ERRORS."""
+    opcode = (header >> 4) & 7
+    return opcode in RESERVED_OPCODES or (opcode == 4 and (header & 15) > CLEAR_ERRORS)
 
 
 def split_packets(stream):
@@ -387,7 +394,8 @@
 
 
 class Block:
-    """Ring-level view: packets go to the engines as if every handshake were free.
+    """Ring-level view: packets go to the engines as if every handshake were free, except
+    that a packet for an engine whose domain is held in reset is refused.
 
     The clip bits are untimed too: a status read shows every clipping pass or frame that the
     engines computed before it, and clears the bits.
@@ -403,6 +411,19 @@
         self.tone_clipped = False
         self.elec_clips_seen = 0
         self.tone_clips_seen = 0
+        self.ring_undefined = False
+        self.held_in_reset = set()
+
+    # engine domains held in reset, "wave" or "tone"
+    def hold_reset(self, domain):
+        self.held_in_reset.add(domain)
+        if domain == "wave":
+            self.elec.reset()
+        else:
+            self.tone.reset()
+
+    def release_reset(self, domain):
+        self.held_in_reset.discard(domain)
 
     # Engine clip counts never reset, so no reset of an engine sets a bit.
     def collect_clips(self):
@@ -418,17 +439,24 @@
         return (self.elec.status() | (self.tone.status() << 4)
                 | (int(self.wave_dropped) << 8) | (int(self.tone_dropped) << 9)
                 | (int(self.ring_overrun) << 10) | (int(self.tone.hold_bit) << 11)
-                | (int(self.elec_clipped) << 12) | (int(self.tone_clipped) << 13))
+                | (int(self.elec_clipped) << 12) | (int(self.tone_clipped) << 13)
+                | (int(self.ring_undefined) << 14))
 
     def packet(self, data):
         """Performs one packet; returns the two reply bytes of a status read, else None."""
         header = data[0]
         opcode = (header >> 4) & 7
+        if undefined_header(header):
+            self.ring_undefined = True
+            return None
         if opcode == 1:
             status = self.status()
             self.elec_clipped = False
             self.tone_clipped = False
             return [status >> 8, status & 0xFF]
+        if self._refused(header):
+            self.ring_overrun = True
+            return None
         if opcode == 2:
             address = ((header & 7) << 8) | data[1]
             self.elec.write(address, (data[2] << 8) | data[3])
@@ -440,12 +468,31 @@
                 self.elec.clear_errors()
                 self.tone.clear_errors()
                 self.clear_ring_errors()
+                self.ring_undefined = False
             elif command <= ELEC_SELECT_1:
                 self.elec.command(command)
             elif command <= TONE_LOAD_DONE:
                 self.tone.command(command)
         return None
 
+    # CLEAR_ERRORS needs both handshakes and is refused whole
+    def _refused(self, header):
+        opcode = (header >> 4) & 7
+        command = header & 15
+        domains = set()
+        if opcode == 2 or (opcode == 4 and command <= ELEC_SELECT_1):
+            domains.add("wave")
+        if opcode == 3 or (opcode == 4 and TONE_HOLD <= command <= TONE_LOAD_DONE):
+            domains.add("tone")
+        if opcode == 4 and command == CLEAR_ERRORS:
+            domains = {"wave", "tone"}
+        return bool(domains & self.held_in_reset)
+
+    def stream(self, data):
+        """Performs every packet of a byte stream taken from idle; returns the replies."""
+        return [reply for _, packet in split_packets(data)
+                if (reply := self.packet(packet)) is not None]
+
     def clear_ring_errors(self):
         self.wave_dropped = False
         self.tone_dropped = False
@@ -453,6 +500,7 @@
 
     def reset_ring(self):
         self.clear_ring_errors()
+        self.ring_undefined = False
         self.collect_clips()
         self.elec_clipped = False
         self.tone_clipped = False
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -320,3 +320,120 @@
     block.elec.frame([-32768] + [0] * 31)
     block.reset_ring()
     assert block.packet(xm.status_read_packet())[0] & 0x30 == 0x00
+
+
+# undefined headers
+
+UNDEFINED_BIT = 0x40
+
+
+def undefined_shown(block):
+    return bool(block.stream(xm.status_read_packet())[0][0] & UNDEFINED_BIT)
+
+
+@pytest.mark.parametrize("opcode", xm.RESERVED_OPCODES)
+@pytest.mark.parametrize("low", range(16))
+def test_reserved_opcodes_set_the_bit(opcode, low):
+    block = xm.Block()
+    assert not undefined_shown(block)
+    block.stream([0x80 | (opcode << 4) | low])
+    assert undefined_shown(block)
+
+
+@pytest.mark.parametrize("command", range(0x9, 0x10))
+def test_undefined_commands_set_the_bit(command):
+    block = xm.Block()
+    block.stream(xm.command_packet(command))
+    assert block.status() == 0x4000
+
+
+def test_defined_packets_leave_the_bit_clear():
+    block = xm.Block()
+    block.tone.memories = [xm.zero_matrix(), xm.zero_matrix()]
+    stream = xm.elec_write_packet(0x2FF, 0xFCC8) + xm.elec_write_packet(0x0A5, 0x9080) + xm.status_read_packet()
+    stream += xm.tone_write_packet(xm.CUBIC, 15, 15, 0xF0F0)
+    for command in range(xm.CLEAR_ERRORS + 1):
+        stream += xm.command_packet(command) + [0, 0, 0]
+    # must-be-zero bits of both write headers and placeholder bytes of a status read
+    stream += [0xA8, 0x10, 0xDE, 0xAD, 0xBE, 0x20, 0xC9, 0xFF, 0x9F, 0xE0, 0xF0]
+    block.stream(stream)
+    assert not undefined_shown(block)
+
+
+def test_bit_is_sticky_across_reads_and_cleared_by_clear_errors():
+    block = xm.Block()
+    block.stream([0xF3])
+    assert block.stream(xm.status_read_packet() * 2) == [[0x40, 0x00], [0x40, 0x00]]
+    block.stream(xm.command_packet(xm.CLEAR_ERRORS))
+    assert block.status() == 0
+
+
+def test_must_be_zero_bits_are_not_undefined():
+    block = xm.Block()
+    block.elec.pages[1] = empty_page()
+    block.stream(xm.elec_write_packet(0x123, 0x8181))
+    block.stream([0xA8 | 0x1, 0x23, 0x7F, 0x01, 0xB0 | 0xE, 0x11, 0x00, 0x01])
+    assert not block.ring_undefined
+    assert block.elec.pages[1][0x123] == 0x7F01
+    assert block.tone.error
+
+
+def test_ring_reset_clears_and_engine_resets_keep_the_bit():
+    block = xm.Block()
+    block.stream([0x80])
+    block.elec.reset()
+    block.tone.reset()
+    block.hold_reset("wave")
+    block.release_reset("wave")
+    assert undefined_shown(block)
+    block.reset_ring()
+    assert block.status() == 0
+
+    # no reset sets it
+    block.hold_reset("tone")
+    block.release_reset("tone")
+    block.reset_ring()
+    assert not undefined_shown(block)
+
+
+def test_ring_reset_inside_a_write_reads_the_rest_as_headers():
+    block = xm.Block()
+    block.elec.pages[1] = empty_page()
+    write = xm.elec_write_packet(0x0A5, 0xFC18)
+    assert write == [0xA0, 0xA5, 0xFC, 0x18]
+
+    # the reset cuts the write after its address byte
+    block.reset_ring()
+    block.stream(write[2:])
+    assert undefined_shown(block)
+    assert block.elec.pages[1] == empty_page()
+    block.stream(xm.command_packet(xm.CLEAR_ERRORS))
+    assert not undefined_shown(block)
+
+    # 0xC8 as data high is then a performed CLEAR_ERRORS
+    block.stream([0xF7])
+    block.stream(xm.elec_write_packet(0x0A5, 0xC800)[2:])
+    assert not undefined_shown(block)
+
+
+def test_clear_errors_refused_while_tone_held_in_reset():
+    block = xm.Block()
+    block.hold_reset("tone")
+    block.stream([0xD0])
+    for _ in range(2):
+        block.stream(xm.command_packet(xm.CLEAR_ERRORS))
+        assert block.status() & 0x4400 == 0x4400
+    block.release_reset("tone")
+    block.stream(xm.command_packet(xm.CLEAR_ERRORS))
+    assert block.status() & 0x4400 == 0
+
+
+def test_ring_reset_clears_the_bit_while_tone_held_in_reset():
+    block = xm.Block()
+    block.hold_reset("tone")
+    block.stream([0xD0] + xm.command_packet(xm.CLEAR_ERRORS))
+    block.reset_ring()
+    assert block.status() & 0x4400 == 0
+    block.stream(xm.command_packet(xm.CLEAR_ERRORS))
+    assert block.ring_overrun
+    assert not block.ring_undefined
