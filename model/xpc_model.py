ELECTRODES = 32
NEIGHBOURS = 8
TAPS = 8
COEFFICIENTS = ELECTRODES * NEIGHBOURS * TAPS
TONES = 16
LANES = 8

ELEC_CLEAR = 0x0
ELEC_SELECT_0 = 0x1
ELEC_SELECT_1 = 0x2
TONE_HOLD = 0x3
TONE_RELEASE = 0x4
TONE_CLEAR_CROSSTALK = 0x5
TONE_CLEAR_CUBIC = 0x6
TONE_LOAD_DONE = 0x7
CLEAR_ERRORS = 0x8

CROSSTALK = 0
CUBIC = 1


# number formats

def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def clip(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clip(value, -32768, 32767)


def sat17(value):
    return clip(value, -65536, 65535)


def satu16(value):
    return clip(value, 0, 65535)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_beat(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def unpack_beat(word):
    return [signed16(word >> (16 * index)) for index in range(4)]


# electrode arithmetic

def coef_address(electrode, neighbour, tap):
    return (electrode << 6) | (neighbour << 3) | tap


def split_address(address):
    return (address >> 6) & 31, (address >> 3) & 7, address & 7


def electrode_sums(page, history, frame_number):
    """Rounded sums of one frame, before saturation.

    page holds 2,048 coefficients by address {e, m, k}, history[k] is the frame accepted k
    frames before the current one and frame_number counts frames since the reset from 0.
    """
    sums = []
    for electrode in range(ELECTRODES):
        total = 0
        for tap in range(min(TAPS, frame_number + 1)):
            samples = history[tap]
            for neighbour in range(NEIGHBOURS):
                coef = page[coef_address(electrode, neighbour, tap)]
                if coef:
                    total += coef * samples[(electrode + neighbour - 3) % ELECTRODES]
        sums.append(round_shift(total, 15))
    return sums


def electrode_frame(page, history, frame_number):
    """Output codes of one frame."""
    return [sat16(total) for total in electrode_sums(page, history, frame_number)]


def clipped_passes(sums):
    """One flag for each pass (LANES electrodes, two output beats): a code was saturated."""
    return [any(sat16(total) != total for total in sums[first:first + LANES])
            for first in range(0, ELECTRODES, LANES)]


# tone arithmetic

def tone_detail(crosstalk, cubic, amplitudes):
    """Returns y, p, g and z of one frame and the set of points ("y", "p", "g", "z") that
    saturated a value; crosstalk and cubic are 16 x 16 row lists."""
    clipped = set()

    def limit(point, saturate, value):
        if saturate(value) != value:
            clipped.add(point)
        return saturate(value)

    y = [limit("y", sat17, round_shift(sum(crosstalk[row][col] * amplitudes[col] for col in range(TONES)), 14))
         for row in range(TONES)]
    p = [limit("p", satu16, round_shift(value * value, 15)) for value in y]
    g = [limit("g", sat17, 32768 + round_shift(sum(cubic[row][col] * p[col] for col in range(TONES)), 15))
         for row in range(TONES)]
    z = [limit("z", sat16, round_shift(y[row] * g[row], 15)) for row in range(TONES)]
    return y, p, g, z, clipped


def tone_frame(crosstalk, cubic, amplitudes):
    """Returns y, p, g and z of one frame."""
    return tone_detail(crosstalk, cubic, amplitudes)[:4]


def zero_matrix():
    return [[0] * TONES for _ in range(TONES)]


# ring packets

def status_read_packet():
    return [0x90, 0x00, 0x00]


def elec_write_packet(address, data):
    return [0xA0 | ((address >> 8) & 7), address & 0xFF, (data >> 8) & 0xFF, data & 0xFF]


def tone_write_packet(memory, row, col, data):
    return [0xB0 | memory, (row << 4) | col, (data >> 8) & 0xFF, data & 0xFF]


def command_packet(command):
    return [0xC0 | command]


PACKET_LENGTH = {0: 1, 1: 3, 2: 4, 3: 4, 4: 1, 5: 1, 6: 1, 7: 1}
RESERVED_OPCODES = (0, 5, 6, 7)


def undefined_header(header):
    """A reserved opcode, or a command code above CLEAR_ERRORS."""
    opcode = (header >> 4) & 7
    return opcode in RESERVED_OPCODES or (opcode == 4 and (header & 15) > CLEAR_ERRORS)


def split_packets(stream):
    """Yields (offset, bytes) for every packet in a byte stream taken from idle."""
    offset = 0
    while offset < len(stream):
        header = stream[offset]
        if header & 0x80:
            length = PACKET_LENGTH[(header >> 4) & 7]
            yield offset, stream[offset:offset + length]
            offset += length
        else:
            offset += 1


# register effects

class ElectrodeEngine:
    """Untimed register behaviour of the electrode engine.

    A page is a list of 2,048 coefficients, or None while its contents are unknown
    (after power-up, or after a clear stopped by a reset).
    """

    def __init__(self):
        self.pages = [None, None]
        self.history = [[0] * ELECTRODES for _ in range(TAPS)]
        self.page = 0
        self.clearing = False
        self.clips = 0
        self.passes = [False] * (ELECTRODES // LANES)
        self.reset()

    def reset(self):
        if self.clearing:
            self.pages[1 - self.page] = None
        self.page = 0
        self.valid = False
        self.clearing = False
        self.pending = None
        self.error = False
        self.frames = 0
        self.running = False

    @property
    def busy(self):
        return self.clearing or self.pending is not None

    @property
    def shadow(self):
        return 1 - self.page

    def _refuse(self):
        if self.busy:
            self.error = True
            return True
        return False

    def write(self, address, data):
        if self._refuse():
            return False
        if self.pages[self.shadow] is not None:
            self.pages[self.shadow][address] = signed16(data)
        return True

    def clear(self):
        if self._refuse():
            return False
        self.pages[self.shadow] = [0] * COEFFICIENTS
        self.clearing = True
        return True

    def clear_done(self):
        self.clearing = False

    def select(self, page):
        if self._refuse():
            return False
        if self.running:
            self.pending = page
        else:
            self.page = page
            self.valid = True
        return True

    def clear_errors(self):
        self.error = False

    def command(self, command):
        if command == ELEC_CLEAR:
            return self.clear()
        if command in (ELEC_SELECT_0, ELEC_SELECT_1):
            return self.select(command - ELEC_SELECT_0)
        if command == CLEAR_ERRORS:
            self.clear_errors()
            return True
        return False

    def frame(self, samples):
        """Starts and computes one frame; a pending selection takes effect first."""
        if self.pending is not None:
            self.page = self.pending
            self.valid = True
            self.pending = None
        self.history = [list(samples)] + self.history[:TAPS - 1]
        number = self.frames
        self.frames += 1
        self.passes = [False] * (ELECTRODES // LANES)
        if not self.valid:
            return [0] * ELECTRODES
        page = self.pages[self.page]
        if page is None:
            raise ValueError("frame computed on a page of unknown contents")
        sums = electrode_sums(page, self.history, number)
        self.passes = clipped_passes(sums)
        self.clips += sum(self.passes)
        return [sat16(total) for total in sums]

    def idle(self):
        """The engine has no frame in hand, so a pending selection takes effect."""
        self.running = False
        if self.pending is not None:
            self.page = self.pending
            self.valid = True
            self.pending = None

    def status(self):
        return (int(self.valid) | (self.page << 1) | (int(self.busy) << 2)
                | (int(self.error) << 3))


class ToneEngine:
    """Untimed register behaviour of the tone engine; a memory of None is unknown."""

    def __init__(self):
        self.memories = [None, None]
        self.clearing = None
        self.clips = 0
        self.points = set()
        self.reset()

    def reset(self):
        if self.clearing is not None:
            self.memories[self.clearing] = None
        self.valid = False
        self.hold_bit = False
        self.held = False
        self.clearing = None
        self.error = False
        self.running = False

    @property
    def busy(self):
        return self.clearing is not None

    def _allowed(self):
        if self.held and not self.busy:
            return True
        self.error = True
        return False

    def hold(self):
        if not self.hold_bit:
            self.hold_bit = True
            if not self.running:
                self.held = True
        return True

    def grant(self):
        if self.hold_bit:
            self.held = True

    def release(self):
        if self.busy:
            self.error = True
            return False
        self.hold_bit = False
        self.held = False
        return True

    def write(self, memory, row, col, data):
        if not self._allowed():
            return False
        if self.memories[memory] is not None:
            self.memories[memory][row][col] = signed16(data)
        return True

    def clear(self, memory):
        if not self._allowed():
            return False
        self.memories[memory] = zero_matrix()
        self.clearing = memory
        return True

    def clear_done(self):
        self.clearing = None

    def load_done(self):
        if not self._allowed():
            return False
        self.valid = True
        return True

    def clear_errors(self):
        self.error = False

    def command(self, command):
        if command == TONE_HOLD:
            return self.hold()
        if command == TONE_RELEASE:
            return self.release()
        if command == TONE_CLEAR_CROSSTALK:
            return self.clear(CROSSTALK)
        if command == TONE_CLEAR_CUBIC:
            return self.clear(CUBIC)
        if command == TONE_LOAD_DONE:
            return self.load_done()
        if command == CLEAR_ERRORS:
            self.clear_errors()
            return True
        return False

    def frame(self, amplitudes):
        if self.held:
            raise ValueError("frame computed while the engine is held")
        self.points = set()
        if not self.valid:
            return [0] * TONES
        if None in self.memories:
            raise ValueError("frame computed on a tone memory of unknown contents")
        y, p, g, z, self.points = tone_detail(self.memories[CROSSTALK], self.memories[CUBIC], amplitudes)
        if self.points:
            self.clips += 1
        return z

    def status(self):
        return (int(self.valid) | (int(self.held) << 1) | (int(self.busy) << 2)
                | (int(self.error) << 3))


class Block:
    """Ring-level view: packets go to the engines as if every handshake were free, except
    that a packet for an engine whose domain is held in reset is refused.

    The clip bits are untimed too: a status read shows every clipping pass or frame that the
    engines computed before it, and clears the bits.
    """

    def __init__(self):
        self.elec = ElectrodeEngine()
        self.tone = ToneEngine()
        self.wave_dropped = False
        self.tone_dropped = False
        self.ring_overrun = False
        self.elec_clipped = False
        self.tone_clipped = False
        self.elec_clips_seen = 0
        self.tone_clips_seen = 0
        self.ring_undefined = False
        self.held_in_reset = set()

    # engine domains held in reset, "wave" or "tone"
    def hold_reset(self, domain):
        self.held_in_reset.add(domain)
        if domain == "wave":
            self.elec.reset()
        else:
            self.tone.reset()

    def release_reset(self, domain):
        self.held_in_reset.discard(domain)

    # Engine clip counts never reset, so no reset of an engine sets a bit.
    def collect_clips(self):
        if self.elec.clips != self.elec_clips_seen:
            self.elec_clipped = True
            self.elec_clips_seen = self.elec.clips
        if self.tone.clips != self.tone_clips_seen:
            self.tone_clipped = True
            self.tone_clips_seen = self.tone.clips

    def status(self):
        self.collect_clips()
        return (self.elec.status() | (self.tone.status() << 4)
                | (int(self.wave_dropped) << 8) | (int(self.tone_dropped) << 9)
                | (int(self.ring_overrun) << 10) | (int(self.tone.hold_bit) << 11)
                | (int(self.elec_clipped) << 12) | (int(self.tone_clipped) << 13)
                | (int(self.ring_undefined) << 14))

    def packet(self, data):
        """Performs one packet; returns the two reply bytes of a status read, else None."""
        header = data[0]
        opcode = (header >> 4) & 7
        if undefined_header(header):
            self.ring_undefined = True
            return None
        if opcode == 1:
            status = self.status()
            self.elec_clipped = False
            self.tone_clipped = False
            return [status >> 8, status & 0xFF]
        if self._refused(header):
            self.ring_overrun = True
            return None
        if opcode == 2:
            address = ((header & 7) << 8) | data[1]
            self.elec.write(address, (data[2] << 8) | data[3])
        elif opcode == 3:
            self.tone.write(header & 1, data[1] >> 4, data[1] & 15, (data[2] << 8) | data[3])
        elif opcode == 4:
            command = header & 15
            if command == CLEAR_ERRORS:
                self.elec.clear_errors()
                self.tone.clear_errors()
                self.clear_ring_errors()
                self.ring_undefined = False
            elif command <= ELEC_SELECT_1:
                self.elec.command(command)
            elif command <= TONE_LOAD_DONE:
                self.tone.command(command)
        return None

    # CLEAR_ERRORS needs both handshakes and is refused whole
    def _refused(self, header):
        opcode = (header >> 4) & 7
        command = header & 15
        domains = set()
        if opcode == 2 or (opcode == 4 and command <= ELEC_SELECT_1):
            domains.add("wave")
        if opcode == 3 or (opcode == 4 and TONE_HOLD <= command <= TONE_LOAD_DONE):
            domains.add("tone")
        if opcode == 4 and command == CLEAR_ERRORS:
            domains = {"wave", "tone"}
        return bool(domains & self.held_in_reset)

    def stream(self, data):
        """Performs every packet of a byte stream taken from idle; returns the replies."""
        return [reply for _, packet in split_packets(data)
                if (reply := self.packet(packet)) is not None]

    def clear_ring_errors(self):
        self.wave_dropped = False
        self.tone_dropped = False
        self.ring_overrun = False

    def reset_ring(self):
        self.clear_ring_errors()
        self.ring_undefined = False
        self.collect_clips()
        self.elec_clipped = False
        self.tone_clipped = False
