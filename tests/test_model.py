import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import xpc_model as xm


def empty_page():
    return [0] * xm.COEFFICIENTS


def one_frame(page, samples):
    history = [samples] + [[0] * xm.ELECTRODES] * 7
    return xm.electrode_frame(page, history, 0)


def spillover_matrix():
    matrix = xm.zero_matrix()
    for row in range(xm.TONES):
        matrix[row][row] = 16466
        for col in (row - 1, row + 1):
            if 0 <= col < xm.TONES:
                matrix[row][col] = -819
    return matrix


# rounding and clipping

def test_round_negative_halves_go_up():
    assert xm.round_shift(-16384, 15) == 0
    assert xm.round_shift(-49152, 15) == -1
    assert xm.round_shift(16384, 15) == 1
    assert xm.round_shift(-16385, 15) == -1


def test_electrode_rounding_of_halves():
    page = empty_page()
    page[xm.coef_address(4, 3, 0)] = 1
    page[xm.coef_address(5, 3, 0)] = 3
    page[xm.coef_address(6, 3, 0)] = 1
    page[xm.coef_address(7, 3, 0)] = -1
    samples = [0] * 32
    samples[4:8] = [-16384, -16384, 16384, 16384]
    codes = one_frame(page, samples)
    assert codes[4:8] == [0, -1, 1, 0]


def test_electrode_saturates_at_both_rails():
    page = empty_page()
    page[xm.coef_address(0, 3, 0)] = 32767
    page[xm.coef_address(0, 4, 0)] = 32767
    page[xm.coef_address(1, 2, 0)] = -32768
    page[xm.coef_address(1, 3, 0)] = -32768
    page[xm.coef_address(2, 3, 0)] = -32768
    page[xm.coef_address(3, 3, 0)] = -32768
    samples = [0] * 32
    samples[0:4] = [32767, 32767, -32768, 32767]
    codes = one_frame(page, samples)
    # 2 x 32767^2 / 2^15 = 65532.0 and -2 x 32768 x 32767 / 2^15 = -65534
    assert codes[0] == 32767
    assert codes[1] == -32768
    # a single product of -1.0 by -1.0 is 1.0, one code above full scale
    assert codes[2] == 32767
    assert codes[3] == -32767


def test_neighbours_wrap_modulo_32():
    page = empty_page()
    page[xm.coef_address(0, 0, 0)] = 16384
    page[xm.coef_address(31, 7, 0)] = 16384
    samples = [0] * 32
    samples[29] = 1000
    samples[3] = -2000
    codes = one_frame(page, samples)
    assert codes[0] == 500
    assert codes[31] == -1000


# history masking

def test_taps_beyond_frames_since_reset_read_zero():
    page = empty_page()
    for tap in range(8):
        page[xm.coef_address(9, 3, tap)] = 4096
    engine = xm.ElectrodeEngine()
    engine.pages[1] = page
    engine.history = [[12345] * 32 for _ in range(8)]
    engine.select(1)
    samples = [0] * 32
    samples[9] = 32767
    results = [engine.frame(samples)[9] for _ in range(9)]
    # (t + 1) x 4096 x 32767 / 2^15, rounded
    assert results == [4096, 8192, 12288, 16384, 20479, 24575, 28671, 32767, 32767]


def test_reset_masks_history_again():
    page = empty_page()
    page[xm.coef_address(0, 3, 1)] = 32767
    engine = xm.ElectrodeEngine()
    engine.pages[1] = page
    engine.select(1)
    frame = [20000] * 32
    assert engine.frame(frame)[0] == 0
    assert engine.frame(frame)[0] == 19999
    engine.reset()
    engine.select(1)
    assert engine.frame(frame)[0] == 0


# tone headroom

def test_spillover_lifts_alternating_amplitudes_above_full_scale():
    amplitudes = [30000 if tone % 2 == 0 else -30000 for tone in range(xm.TONES)]
    y, p, g, z = xm.tone_frame(spillover_matrix(), xm.zero_matrix(), amplitudes)
    # 30,000 x (1.005 + 2 x 0.05) is 33,150; the 14-bit coefficients 16466 and -819
    # give 30,000 x 18,104 / 2^14 = 33,149.4
    assert y[5] == -33149
    assert y[6] == 33149
    assert y[0] == 31650
    assert p[6] == 33534
    assert g[6] == 32768
    assert z[6] == 32767
    assert z[5] == -32768
    assert z[0] == 31650


def test_tone_intermediate_clips():
    crosstalk = xm.zero_matrix()
    cubic = xm.zero_matrix()
    for col in range(4):
        crosstalk[14][col] = 32767
        crosstalk[15][col] = 32767
    crosstalk[12][12] = 16384
    cubic[12][14] = -32768
    cubic[12][15] = -32768
    cubic[14][15] = 32767
    amplitudes = [32767] * xm.TONES
    y, p, g, z = xm.tone_frame(crosstalk, cubic, amplitudes)
    assert y[14] == 65535 and y[15] == 65535
    assert p[14] == 65535
    assert g[12] == -65536
    assert g[14] == 65535
    assert z[12] == -32768
    assert z[14] == 32767


def test_cubic_gain_is_applied():
    crosstalk = xm.zero_matrix()
    cubic = xm.zero_matrix()
    crosstalk[0][0] = 16384
    cubic[0][0] = 16384
    amplitudes = [16384] + [0] * 15
    y, p, g, z = xm.tone_frame(crosstalk, cubic, amplitudes)
    assert (y[0], p[0], g[0], z[0]) == (16384, 8192, 36864, 18432)


# register effects

def test_invalid_coefficients_give_zero_codes():
    engine = xm.ElectrodeEngine()
    assert engine.frame([32767] * 32) == [0] * 32
    tone = xm.ToneEngine()
    assert tone.frame([32767] * 16) == [0] * 16


def test_electrode_busy_refuses_and_sets_error():
    engine = xm.ElectrodeEngine()
    assert engine.clear()
    assert engine.status() == 0b0100
    assert not engine.write(xm.coef_address(1, 2, 3), 5)
    assert not engine.select(1)
    assert engine.status() == 0b1100
    engine.clear_done()
    assert engine.pages[1] == empty_page()
    engine.running = True
    assert engine.select(1)
    assert not engine.write(0, 1)
    assert not engine.clear()
    assert engine.status() == 0b1100
    engine.frame([0] * 32)
    assert engine.status() == 0b1011
    engine.clear_errors()
    assert engine.status() == 0b0011


def test_idle_selection_takes_effect_at_once():
    engine = xm.ElectrodeEngine()
    engine.pages[1] = empty_page()
    assert engine.select(1)
    assert engine.status() == 0b0011
    assert engine.shadow == 0


def test_tone_rules():
    tone = xm.ToneEngine()
    assert not tone.write(xm.CROSSTALK, 0, 0, 1)
    assert not tone.load_done()
    assert tone.status() == 0b1000
    tone.clear_errors()
    tone.running = True
    tone.hold()
    assert not tone.clear(xm.CUBIC)
    tone.grant()
    tone.clear_errors()
    assert tone.clear(xm.CROSSTALK)
    assert not tone.write(xm.CROSSTALK, 1, 1, 1)
    assert not tone.release()
    assert tone.status() == 0b1110
    tone.clear_done()
    assert tone.clear(xm.CUBIC)
    tone.clear_done()
    assert tone.write(xm.CROSSTALK, 0, 0, 16384)
    assert tone.load_done()
    assert tone.release()
    assert tone.status() == 0b1001
    assert tone.frame([100] + [0] * 15)[0] == 100


def test_status_word_and_packets():
    block = xm.Block()
    stream = (xm.command_packet(xm.TONE_HOLD) + [0, 0, 0] + xm.command_packet(xm.TONE_CLEAR_CUBIC)
              + [0x7F] + xm.status_read_packet())
    replies = [block.packet(packet) for _, packet in xm.split_packets(stream)]
    assert replies[-1] == [0x08, 0x60]
    assert [offset for offset, _ in xm.split_packets(xm.elec_write_packet(0x7FF, 0x9090) + [0x90, 0xA0, 0])] == [0, 4]


@pytest.mark.parametrize("word", [0x8000_7FFF_0001_FFFF, 0x0123_4567_89AB_CDEF])
def test_beat_packing(word):
    assert xm.pack_beat(xm.unpack_beat(word)) == word


# clip flags

def test_electrode_pass_clips_only_beyond_the_rails():
    page = empty_page()
    for electrode in range(xm.ELECTRODES):
        for neighbour in (2, 3, 4):
            page[xm.coef_address(electrode, neighbour, 0)] = 16384
    samples = [0] * 32
    samples[1:3] = [32767, 32767]
    samples[18:21] = [32767, 32767, 1]
    samples[26:29] = [-32768, -32768, -1]
    sums = xm.electrode_sums(page, [samples] + [[0] * 32] * 7, 0)
    # 65,535 / 2 rounds up past the rail, -65,537 / 2 rounds up onto it
    assert sums[1] == 32767
    assert sums[19] == 32768
    assert sums[27] == -32768
    assert xm.clipped_passes(sums) == [False, False, True, False]


def test_gain_saturates_alone():
    crosstalk = xm.zero_matrix()
    cubic = xm.zero_matrix()
    for row in range(xm.TONES):
        crosstalk[row][row] = 16384
    cubic[3] = [32767] * xm.TONES
    amplitudes = [9051] * xm.TONES
    amplitudes[3] = 1000
    y, p, g, z, points = xm.tone_detail(crosstalk, cubic, amplitudes)
    assert points == {"g"}
    assert (y[3], p[3], g[3], z[3]) == (1000, 31, 65535, 2000)

    # one tone squared into g[3] just below the rail
    amplitudes = [0] * xm.TONES
    amplitudes[3] = 12000
    amplitudes[15] = 30000
    y, p, g, z, points = xm.tone_detail(crosstalk, cubic, amplitudes)
    assert points == set()
    assert (p[15], g[3], z[3]) == (27466, 64628, 23667)


def test_tone_saturation_points():
    alternating = [30000 if tone % 2 == 0 else -30000 for tone in range(xm.TONES)]
    assert xm.tone_detail(spillover_matrix(), xm.zero_matrix(), alternating)[4] == {"z"}

    identity = xm.zero_matrix()
    for row in range(xm.TONES):
        identity[row][row] = 16384
    y, p, g, z, points = xm.tone_detail(identity, xm.zero_matrix(), [32767, -32768] * 8)
    assert points == set()
    assert z[:2] == [32767, -32768]

    # p of a saturated y is always above its own rail
    squared = xm.zero_matrix()
    squared[0][0] = 32767
    squared[0][1] = 32767
    gain = xm.zero_matrix()
    gain[0][0] = -8200
    y, p, g, z, points = xm.tone_detail(squared, gain, [32767, 32767] + [0] * 14)
    assert points == {"y", "p"}
    assert (y[0], p[0], z[0]) == (65535, 65535, 32736)


def test_clip_bits_clear_on_read_and_survive_clear_errors():
    block = xm.Block()
    block.elec.pages[1] = empty_page()
    block.elec.pages[1][xm.coef_address(0, 3, 0)] = -32768
    block.elec.select(1)
    block.tone.memories = [spillover_matrix(), xm.zero_matrix()]
    block.tone.valid = True

    # -1.0 times -1.0 is one code above full scale
    assert block.elec.frame([-32768] + [0] * 31)[0] == 32767
    assert block.elec.passes == [True, False, False, False]
    block.tone.frame([30000 if tone % 2 == 0 else -30000 for tone in range(xm.TONES)])
    assert block.tone.points == {"z"}
    block.packet(xm.command_packet(xm.CLEAR_ERRORS))
    assert block.packet(xm.status_read_packet())[0] & 0x30 == 0x30
    assert block.packet(xm.status_read_packet())[0] & 0x30 == 0x00

    # resets set nothing, and the ring reset clears
    block.elec.reset()
    block.tone.reset()
    assert block.packet(xm.status_read_packet())[0] & 0x30 == 0x00
    block.elec.select(1)
    block.elec.frame([-32768] + [0] * 31)
    block.reset_ring()
    assert block.packet(xm.status_read_packet())[0] & 0x30 == 0x00


# undefined headers

UNDEFINED_BIT = 0x40


def undefined_shown(block):
    return bool(block.stream(xm.status_read_packet())[0][0] & UNDEFINED_BIT)


@pytest.mark.parametrize("opcode", xm.RESERVED_OPCODES)
@pytest.mark.parametrize("low", range(16))
def test_reserved_opcodes_set_the_bit(opcode, low):
    block = xm.Block()
    assert not undefined_shown(block)
    block.stream([0x80 | (opcode << 4) | low])
    assert undefined_shown(block)


@pytest.mark.parametrize("command", range(0x9, 0x10))
def test_undefined_commands_set_the_bit(command):
    block = xm.Block()
    block.stream(xm.command_packet(command))
    assert block.status() == 0x4000


def test_defined_packets_leave_the_bit_clear():
    block = xm.Block()
    block.tone.memories = [xm.zero_matrix(), xm.zero_matrix()]
    stream = xm.elec_write_packet(0x2FF, 0xFCC8) + xm.elec_write_packet(0x0A5, 0x9080) + xm.status_read_packet()
    stream += xm.tone_write_packet(xm.CUBIC, 15, 15, 0xF0F0)
    for command in range(xm.CLEAR_ERRORS + 1):
        stream += xm.command_packet(command) + [0, 0, 0]
    # must-be-zero bits of both write headers and placeholder bytes of a status read
    stream += [0xA8, 0x10, 0xDE, 0xAD, 0xBE, 0x20, 0xC9, 0xFF, 0x9F, 0xE0, 0xF0]
    block.stream(stream)
    assert not undefined_shown(block)


def test_bit_is_sticky_across_reads_and_cleared_by_clear_errors():
    block = xm.Block()
    block.stream([0xF3])
    assert block.stream(xm.status_read_packet() * 2) == [[0x40, 0x00], [0x40, 0x00]]
    block.stream(xm.command_packet(xm.CLEAR_ERRORS))
    assert block.status() == 0


def test_must_be_zero_bits_are_not_undefined():
    block = xm.Block()
    block.elec.pages[1] = empty_page()
    block.stream(xm.elec_write_packet(0x123, 0x8181))
    block.stream([0xA8 | 0x1, 0x23, 0x7F, 0x01, 0xB0 | 0xE, 0x11, 0x00, 0x01])
    assert not block.ring_undefined
    assert block.elec.pages[1][0x123] == 0x7F01
    assert block.tone.error


def test_ring_reset_clears_and_engine_resets_keep_the_bit():
    block = xm.Block()
    block.stream([0x80])
    block.elec.reset()
    block.tone.reset()
    block.hold_reset("wave")
    block.release_reset("wave")
    assert undefined_shown(block)
    block.reset_ring()
    assert block.status() == 0

    # no reset sets it
    block.hold_reset("tone")
    block.release_reset("tone")
    block.reset_ring()
    assert not undefined_shown(block)


def test_ring_reset_inside_a_write_reads_the_rest_as_headers():
    block = xm.Block()
    block.elec.pages[1] = empty_page()
    write = xm.elec_write_packet(0x0A5, 0xFC18)
    assert write == [0xA0, 0xA5, 0xFC, 0x18]

    # the reset cuts the write after its address byte
    block.reset_ring()
    block.stream(write[2:])
    assert undefined_shown(block)
    assert block.elec.pages[1] == empty_page()
    block.stream(xm.command_packet(xm.CLEAR_ERRORS))
    assert not undefined_shown(block)

    # 0xC8 as data high is then a performed CLEAR_ERRORS
    block.stream([0xF7])
    block.stream(xm.elec_write_packet(0x0A5, 0xC800)[2:])
    assert not undefined_shown(block)


def test_clear_errors_refused_while_tone_held_in_reset():
    block = xm.Block()
    block.hold_reset("tone")
    block.stream([0xD0])
    for _ in range(2):
        block.stream(xm.command_packet(xm.CLEAR_ERRORS))
        assert block.status() & 0x4400 == 0x4400
    block.release_reset("tone")
    block.stream(xm.command_packet(xm.CLEAR_ERRORS))
    assert block.status() & 0x4400 == 0


def test_ring_reset_clears_the_bit_while_tone_held_in_reset():
    block = xm.Block()
    block.hold_reset("tone")
    block.stream([0xD0] + xm.command_packet(xm.CLEAR_ERRORS))
    block.reset_ring()
    assert block.status() & 0x4400 == 0
    block.stream(xm.command_packet(xm.CLEAR_ERRORS))
    assert block.ring_overrun
    assert not block.ring_undefined
