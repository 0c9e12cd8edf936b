import random

import numpy
import pytest

import make_cases
import rim_model as model
from rim_model import (CHIRP_LEN, COMMIT, DISCARD_COUNT, OUT_CHIRPS, STATUS, STATUS_CHIRP_CUT,
                       STATUS_OVERRUN, ChannelSettings, LowBandEnergy, RegisterFile, Stream)


def settings(**changes):
    values = model.channel_register_resets()
    names = ["alpha", "beta", "smooth_gain", "threshold", "guard", "output_select"]
    for name, value in changes.items():
        values[names.index(name)] = value
    return ChannelSettings(values)


def word_slots(samples, first=True):
    return [(1, int(first and n == 0), model.pack_words([[s]] * 4)[0])
            for n, s in enumerate(samples)]


# ARITHMETIC

def test_sat16_limits():
    assert model.sat16(32767) == 32767
    assert model.sat16(32768) == 32767
    assert model.sat16(-32768) == -32768
    assert model.sat16(-32769) == -32768


def test_rounding_adds_half_then_floors():
    assert model.round14(8191) == 0
    assert model.round14(8192) == 1
    assert model.round14(-8192) == 0
    assert model.round14(-8193) == -1
    assert model.round14(3 * 16384 - 8193) == 2
    assert model.round14(-3 * 16384 + 8192) == -2


# HIGHPASS

def test_highpass_impulse_by_hand():
    # y1 = (-200 * 16384 + 32199 * 100 + 8192) >> 14 = -48708 >> 14 = -3
    # y2 = (100 * 16384 + 32199 * -3 - 15825 * 100 + 8192) >> 14 = -32505 >> 14 = -2
    assert model.highpass([100, 0, 0], 0) == [100, -3, -2]


def test_highpass_corner_table_used():
    # y1 = (-200 * 16384 + 28242 * 100 + 8192) >> 14 = -444408 >> 14 = -28
    assert model.highpass([100, 0], 3) == [100, -28]


def test_highpass_saturates_both_rails():
    assert model.highpass([32767, -32768, 32767], 0) == [32767, -32768, 32767]


def test_highpass_step_settles_in_the_rounding_deadband():
    # Without input the rounded recursion stops where 0.5 outweighs the decay,
    # which at corner 3 is below 16384 / (2 * (16384 + a1 + a2)) = 15 LSB.
    y = model.highpass([1000] * 400, 3)
    assert y[0] == 1000
    assert y[-1] == y[-2] == y[-3]
    assert abs(y[-1]) < 15


# LOW-BAND ENERGY

def test_energy_by_hand():
    energy = LowBandEnergy()
    trace = []
    for x in [1000, 1000, -1000, -1000]:
        energy.update(x)
        trace.append(energy.energy)
    # 0 + 1000 >> 6 = 15, 15 + 1985 >> 6 = 46, 46 + (-46 >> 6) = 45, 45 + 1955 >> 6 = 75
    assert trace == [15, 46, 45, 75]


def test_energy_stays_within_17_bits():
    energy = LowBandEnergy()
    for _ in range(2000):
        energy.update(-32768)
    assert energy.energy <= 65536
    for _ in range(2000):
        energy.update(0)
    assert energy.energy == 0


def test_corner_steps():
    assert [model.corner_of(e) for e in (0, 2047, 2048, 4095, 4096, 8191, 8192, 65536)] == \
        [0, 0, 1, 1, 2, 2, 3, 3]


def test_corner_is_zero_for_the_first_three_samples():
    energy = LowBandEnergy()
    for _ in range(2):
        energy.update(32767)
        assert energy.start_energy() == 0
    energy.update(32767)
    assert energy.start_energy() == 511


def test_corner_latch_leaves_out_last_two_samples():
    stream = Stream()
    stream.write_register(CHIRP_LEN, 64)
    # E reaches about 1,240 over 62 samples, and two full-scale samples lift it past 2048
    slots = word_slots([1000] * 62 + [32767, 32767]) + word_slots([0] * 64)
    stream.run(slots)
    second = stream.chirps[1]
    assert second.start_energies[0] < 2048 <= second.latest_energies[0]
    assert second.corners == [0] * 4
    assert model.corner_of(second.latest_energies[0]) == 1


# DETECTOR

def test_correlation_signs_by_tap():
    window = [1, 2, 4, 8] + [0] * 12      # window[i] is y[n - i]
    assert model.correlate(window, 0x0000) == 15
    assert model.correlate(window, 0x0001) == 13
    assert model.correlate(window, 0x000A) == -5


def test_threshold_is_strict():
    y = [1000] + [0] * 40
    templates = ((0x0001,), (0x0000,))
    # |c| + |q| is 2000 while the impulse is in the window, n = 0 to 15
    hits = model.detector_hits(y, *templates, threshold=124)
    assert hits == [True] * 16 + [False] * 25
    assert not any(model.detector_hits(y, *templates, threshold=125))


def test_detector_matches_convolution():
    rng = numpy.random.default_rng(5)
    y = [int(v) for v in rng.integers(-32768, 32768, 200)]
    cos_template, sin_template = 0x581A, 0xB00D
    signs = [numpy.array([-1 if (t >> i) & 1 else 1 for i in range(16)], dtype=numpy.int64)
             for t in (cos_template, sin_template)]
    c, q = (numpy.convolve(numpy.array(y, dtype=numpy.int64), s)[:200] for s in signs)
    threshold = 5000
    expected = list(numpy.abs(c) + numpy.abs(q) > threshold * 16)
    assert model.detector_hits(y, (cos_template,), (sin_template,), threshold) == expected


def test_mark_window_at_chirp_start():
    hits = [True] + [False] * 63
    marks = model.mark_spans(hits, 4)
    assert [j for j, m in enumerate(marks) if m] == list(range(5))


def test_mark_window_at_chirp_end_is_closed():
    hits = [False] * 63 + [True]
    marks = model.mark_spans(hits, 4)
    assert [j for j, m in enumerate(marks) if m] == list(range(44, 64))


def test_mark_window_without_guard():
    hits = [False] * 64
    hits[30] = True
    assert [j for j, m in enumerate(model.mark_spans(hits, 0)) if m] == list(range(15, 31))
    assert [j for j, m in enumerate(model.mark_spans(hits, 15)) if m] == list(range(0, 46))


# FORWARD FILTER

def test_forward_filter_by_hand():
    xf, vf = model.forward_filter([1000, 1000], [False, False], 4096, 1024)
    # p = (5120 * 1000 + 8192) >> 14 = 313, v = (1024 * 1000 + 8192) >> 14 = 63
    # p = (11264 * 313 + 63 * 16384 + 5120 * 1000 + 8192) >> 14 = 9686016 >> 14 = 591
    # v = (-1024 * 313 + 63 * 16384 + 1024 * 1000 + 8192) >> 14 = 1743872 >> 14 = 106
    assert xf == [250, 485]
    assert vf == [63, 106]


def test_marked_samples_only_predict():
    rng = random.Random(3)
    z = [rng.randrange(-3000, 3000) for _ in range(60)]
    marks = [False] * 30 + [True] * 20 + [False] * 10
    xf, vf = model.forward_filter(z, marks, 4096, 1024)
    for n in range(30, 50):
        assert vf[n] == vf[n - 1]
        assert xf[n] == model.sat16(xf[n - 1] + vf[n - 1])
    other = z[:30] + [rng.randrange(-30000, 30000) for _ in range(20)] + z[50:]
    assert model.forward_filter(other, marks, 4096, 1024) == (xf, vf)


def test_prediction_saturates_in_a_marked_span():
    z = [1000 * n for n in range(30)] + [0] * 40
    marks = [False] * 30 + [True] * 40
    xf, vf = model.forward_filter(z, marks, 8192, 4096)
    assert vf[29] > 900
    # p' = p + v sticks at 32767, so xf = 32767 - v from then on
    assert xf[-1] == xf[-2] == 32767 - vf[-1]
    assert all(-32768 <= v <= 32767 for v in xf + vf)


# SMOOTHER

def test_smoother_by_hand():
    # xs0 = (8192 * 200 + 100 * 16384 - 8192 * 110 + 8192) >> 14 = 2383872 >> 14 = 145
    assert model.smoother([100, 200], [10, 20], 8192) == [145, 200]


def test_smoother_sum_is_not_saturated():
    # pf = 32767 + 32767 is 17 bits; g = 0 leaves xs = xf
    assert model.smoother([32767, 32767], [32767, 32767], 0) == [32767, 32767]
    # g = 16383 makes xs follow xs[n + 1] - pf + xf
    assert model.smoother([-32768, 32767], [-32768, 0], 16383)[0] == 32767


# CHIRP OUTPUT

def test_output_replaces_only_marked_samples():
    rng = random.Random(11)
    raw = [rng.randrange(-500, 500) for _ in range(128)]
    make_cases.add_interferer(raw, 64, 1, 20000, 0.3)
    result = model.ChirpResult(raw, 1, settings(threshold=3000))
    assert any(result.marks) and not all(result.marks)
    for n, marked in enumerate(result.marks):
        assert result.output[n] == (result.xs[n] if marked else result.highpassed[n])


def test_output_select_sends_raw():
    raw = list(range(-50, 50))
    assert model.clean_chirp(raw, 2, settings(output_select=1)) == raw


def test_pack_lanes():
    assert model.pack_words([[1], [-1], [0x1234], [-32768]]) == [0x8000_1234_FFFF_0001]
    assert model.unpack_lanes(0x8000_1234_FFFF_0001) == [1, -1, 0x1234, -32768]


# REGISTERS

def test_register_resets_and_id():
    registers = RegisterFile()
    assert registers.read(model.CTRL) == 1
    assert registers.read(CHIRP_LEN) == 512
    assert registers.read(model.ID) == 0x5230 + model.NUM_SLOPES
    assert registers.read(DISCARD_COUNT) == 0
    assert registers.read(OUT_CHIRPS) == 0
    assert registers.read(model.channel_address(3, model.THRESHOLD)) == 0x2000
    assert registers.read(model.channel_address(1, model.slope_sin_index(2))) == 0xD81B


def test_register_clamping():
    registers = RegisterFile()
    registers.write(model.channel_address(0, model.ALPHA), 0xFFFF)
    registers.write(model.channel_address(0, model.BETA), 0x4000)
    registers.write(model.channel_address(0, model.GUARD), 0x00F6)
    registers.write(model.channel_address(0, model.OUTPUT_SELECT), 0x0002)
    assert registers.read(model.channel_address(0, model.ALPHA)) == 0x3FFF
    assert registers.read(model.channel_address(0, model.BETA)) == 0x3FFF
    assert registers.read(model.channel_address(0, model.GUARD)) == 6
    assert registers.read(model.channel_address(0, model.OUTPUT_SELECT)) == 0
    registers.write(CHIRP_LEN, 20)
    assert registers.read(CHIRP_LEN) == 64
    registers.write(CHIRP_LEN, 1000)
    assert registers.read(CHIRP_LEN) == 512
    # the whole written value is clamped, not its bits 9:0
    registers.write(CHIRP_LEN, 0x0400)
    assert registers.read(CHIRP_LEN) == 512


def test_broadcast_and_reserved():
    registers = RegisterFile()
    registers.write(model.broadcast_address(model.THRESHOLD), 0x1111)
    assert all(registers.read(model.channel_address(c, model.THRESHOLD)) == 0x1111
               for c in range(4))
    registers.write(model.channel_address(0, model.THRESHOLD), 0x2222)
    assert registers.read(model.broadcast_address(model.THRESHOLD)) == 0x2222
    reserved = [0x0A, 0x0F, 0x60, 0xFF]
    if model.channel_register_count() < 16:
        reserved.append(model.channel_address(1, 15))
    for address in reserved:
        registers.write(address, 0xFFFF)
        assert registers.read(address) == 0
    expected = RegisterFile()
    for channel in range(4):
        expected.shadow[channel][model.THRESHOLD] = 0x1111
    expected.shadow[0][model.THRESHOLD] = 0x2222
    assert registers.shadow == expected.shadow


def test_slope_registers_follow_num_slopes():
    for count in (3, 4, 5):
        registers = RegisterFile(num_slopes=count)
        assert registers.read(model.ID) == 0x5230 + count
        last = model.slope_sin_index(count - 1)
        assert registers.read(model.channel_address(0, last)) == model.SLOPE_RESETS[count - 1][1]
        if last + 1 < 16:
            registers.write(model.channel_address(0, last + 1), 0x5555)
            assert registers.read(model.channel_address(0, last + 1)) == 0


def test_status_write_one_to_clear():
    registers = RegisterFile()
    registers.status = STATUS_CHIRP_CUT | model.STATUS_OVERRUN | model.STATUS_BIST_BUSY
    registers.write(STATUS, STATUS_CHIRP_CUT)
    assert registers.read(STATUS) == model.STATUS_OVERRUN | model.STATUS_BIST_BUSY
    registers.write(STATUS, 0xFFFF)
    assert registers.read(STATUS) == model.STATUS_BIST_BUSY


def test_id_holds_revision_three():
    value = RegisterFile().read(model.ID)
    assert value == 0x5233
    assert value >> 8 == 0x52 and (value >> 4) & 0xF == 3 and value & 0xF == model.NUM_SLOPES


def test_discard_counts_each_chirp_once():
    registers = RegisterFile()
    registers.discard_chirp(overrun=True)
    assert registers.read(DISCARD_COUNT) == 1
    assert registers.read(STATUS) == STATUS_OVERRUN
    registers.discard_chirp(cut=True)
    assert registers.read(DISCARD_COUNT) == 2
    registers.discard_chirp(overrun=True, cut=True)
    assert registers.read(DISCARD_COUNT) == 3
    assert registers.read(STATUS) == STATUS_OVERRUN | STATUS_CHIRP_CUT
    registers.discard_chirp()
    assert registers.read(DISCARD_COUNT) == 3


def test_discard_count_saturates_with_bits_15_to_8_clear():
    registers = RegisterFile()
    for n in range(1, 301):
        registers.discard_chirp(cut=n % 2 == 0, overrun=n % 2 == 1)
        assert registers.read(DISCARD_COUNT) == min(n, 255)
    assert registers.read(DISCARD_COUNT) == 0x00FF


def test_any_write_clears_discard_count():
    registers = RegisterFile()
    for data in (0x0000, 0x0001, 0x00FF, 0x1234, 0xFFFF):
        for _ in range(7):
            registers.discard_chirp(cut=True)
        assert registers.read(DISCARD_COUNT) == 7
        registers.write(DISCARD_COUNT, data)
        assert registers.read(DISCARD_COUNT) == 0
    registers.write(DISCARD_COUNT, 0xFFFF)
    assert registers.read(DISCARD_COUNT) == 0


def test_discard_with_clearing_write_in_one_cycle_leaves_one():
    registers = RegisterFile()
    for _ in range(300):
        registers.cycle(cut=True)
    assert registers.read(DISCARD_COUNT) == 255
    registers.cycle(DISCARD_COUNT, 0xFFFF, overrun=True)
    assert registers.read(DISCARD_COUNT) == 1
    registers.cycle(DISCARD_COUNT, 0x0000)
    assert registers.read(DISCARD_COUNT) == 0
    registers.cycle(cut=True)
    registers.cycle(DISCARD_COUNT, 0x0000, overrun=True, cut=True)
    assert registers.read(DISCARD_COUNT) == 1


def test_other_writes_and_reads_keep_discard_count():
    registers = RegisterFile()
    for _ in range(5):
        registers.discard_chirp(cut=True)
    for address in (model.CTRL, CHIRP_LEN, COMMIT, STATUS, model.DROP_COUNT, model.ID, 0x09,
                    0x0F, model.channel_address(0, model.THRESHOLD),
                    model.broadcast_address(model.THRESHOLD)):
        registers.write(address, 0xFFFF)
        assert registers.read(DISCARD_COUNT) == 5
    assert registers.read(STATUS) == 0
    assert registers.read(DISCARD_COUNT) == 5


def test_core_reset_clears_discard_count():
    registers = RegisterFile()
    for _ in range(40):
        registers.discard_chirp(overrun=True)
    registers.core_reset()
    assert registers.read(DISCARD_COUNT) == 0
    assert registers.read(STATUS) == 0


def test_out_chirps_saturates_with_bits_15_to_8_clear():
    registers = RegisterFile()
    for n in range(1, 301):
        registers.chirp_sent()
        assert registers.read(OUT_CHIRPS) == min(n, 255)
    assert registers.read(OUT_CHIRPS) == 0x00FF
    assert registers.read(DISCARD_COUNT) == 0 and registers.read(STATUS) == 0


def test_any_write_clears_out_chirps():
    registers = RegisterFile()
    for data in (0x0000, 0x0001, 0x00FF, 0x8001, 0xFFFF):
        for _ in range(9):
            registers.chirp_sent()
        assert registers.read(OUT_CHIRPS) == 9
        registers.write(OUT_CHIRPS, data)
        assert registers.read(OUT_CHIRPS) == 0
    registers.write(OUT_CHIRPS, 0xFFFF)
    assert registers.read(OUT_CHIRPS) == 0


def test_chirp_sent_with_clearing_write_in_one_cycle_leaves_one():
    registers = RegisterFile()
    for _ in range(260):
        registers.cycle(sent=True)
    assert registers.read(OUT_CHIRPS) == 255
    registers.cycle(OUT_CHIRPS, 0xFFFF, sent=True)
    assert registers.read(OUT_CHIRPS) == 1
    registers.cycle(OUT_CHIRPS, 0x0000)
    assert registers.read(OUT_CHIRPS) == 0
    registers.cycle(sent=True)
    registers.cycle(OUT_CHIRPS, 0x1234, cut=True, sent=True)
    assert registers.read(OUT_CHIRPS) == 1 and registers.read(DISCARD_COUNT) == 1


def test_other_writes_keep_out_chirps():
    registers = RegisterFile()
    for _ in range(6):
        registers.chirp_sent()
    registers.discard_chirp(cut=True)
    for address in (model.CTRL, CHIRP_LEN, COMMIT, STATUS, model.DROP_COUNT, model.ID,
                    DISCARD_COUNT, 0x0A, 0x0F, model.channel_address(0, model.THRESHOLD),
                    model.broadcast_address(model.THRESHOLD)):
        registers.write(address, 0xFFFF)
        assert registers.read(OUT_CHIRPS) == 6
    assert registers.read(DISCARD_COUNT) == 0
    registers.discard_chirp(overrun=True)
    registers.write(OUT_CHIRPS, 0xFFFF)
    assert registers.read(DISCARD_COUNT) == 1 and registers.read(OUT_CHIRPS) == 0


def test_core_reset_clears_out_chirps_and_adc_reset_keeps_it():
    stream = Stream()
    stream.write_register(CHIRP_LEN, 64)
    stream.run(word_slots([4] * 64) + word_slots([4] * 64) + word_slots([4] * 30))
    for _ in range(2):
        stream.registers.chirp_sent()
    stream.adc_reset()
    assert stream.registers.read(OUT_CHIRPS) == 2
    assert stream.registers.read(DISCARD_COUNT) == 1
    assert stream.registers.read(STATUS) == STATUS_CHIRP_CUT
    assert stream.current is None
    stream.run(word_slots([4] * 20, first=False) + word_slots([4] * 64))
    assert stream.discarded_words == 20 and len(stream.chirps) == 3
    stream.registers.chirp_sent()
    assert stream.registers.read(OUT_CHIRPS) == 3
    stream.registers.core_reset()
    assert stream.registers.read(OUT_CHIRPS) == 0
    stream.registers.chirp_sent()
    assert stream.registers.read(OUT_CHIRPS) == 1


def test_commit_waits_for_chirp_start():
    registers = RegisterFile()
    registers.write(model.channel_address(2, model.ALPHA), 100)
    assert registers.chirp_start()[2].alpha == 4096
    registers.write(COMMIT, 0)
    assert registers.read(COMMIT) == 1
    registers.write(model.channel_address(2, model.ALPHA), 200)
    assert registers.chirp_start()[2].alpha == 200
    assert registers.read(COMMIT) == 0
    registers.write(model.channel_address(2, model.ALPHA), 300)
    assert registers.chirp_start()[2].alpha == 200


# STREAM

def test_words_outside_a_chirp_are_discarded_and_not_counted():
    stream = Stream()
    stream.write_register(CHIRP_LEN, 64)
    stream.run(word_slots([30000] * 10, first=False) + word_slots([5] * 64)
               + word_slots([30000] * 10, first=False))
    assert stream.discarded_words == 20
    assert stream.dispatched == 64
    assert len(stream.chirps) == 1
    alone = LowBandEnergy()
    for x in [5] * 64:
        alone.update(x)
    assert stream.energies[0].energy == alone.energy


def test_early_first_cuts_and_counts_in_energy():
    stream = Stream()
    stream.write_register(CHIRP_LEN, 64)
    stream.run(word_slots([8000] * 40) + word_slots([7] * 64))
    assert len(stream.chirps) == 1 and len(stream.cut_chirps) == 1
    assert stream.registers.status & STATUS_CHIRP_CUT
    assert stream.chirps[0].start_slot == 40
    assert stream.chirps[0].corners == [2] * 4


def test_every_first_word_cuts_and_counts_one_chirp():
    stream = Stream()
    stream.run([(1, 1, n) for n in range(300)])
    assert stream.discarded_chirps == 299 and len(stream.cut_chirps) == 299
    assert stream.registers.read(DISCARD_COUNT) == 255
    assert stream.current is not None and stream.chirps == []


def test_stream_counts_overrun_but_not_bist_start():
    stream = Stream()
    stream.write_register(CHIRP_LEN, 64)
    stream.run(word_slots([3] * 30))
    stream.overrun()
    assert stream.registers.read(STATUS) == STATUS_OVERRUN
    stream.run(word_slots([3] * 20, first=False) + word_slots([3] * 30))
    assert stream.discarded_words == 20
    stream.bist_start()
    stream.overrun()
    stream.bist_start()
    assert stream.discarded_chirps == 1 and stream.current is None
    assert stream.registers.read(DISCARD_COUNT) == 1
    stream.run(word_slots([3] * 10) + word_slots([3] * 64))
    assert stream.discarded_chirps == 2 and len(stream.chirps) == 1
    assert stream.registers.read(DISCARD_COUNT) == 2
    assert stream.registers.read(STATUS) == STATUS_OVERRUN | STATUS_CHIRP_CUT


def test_chirp_len_latched_at_start():
    stream = Stream()
    stream.run(word_slots([1] * 600), writes=[(100, CHIRP_LEN, 64)])
    assert [c.length for c in stream.chirps] == [512]
    assert stream.discarded_words == 88


def test_commit_applies_at_a_chirp_that_is_later_cut():
    stream = Stream()
    writes = [(0, CHIRP_LEN, 64), (0, model.broadcast_address(model.GUARD), 9), (0, COMMIT, 1)]
    stream.run(word_slots([1] * 10) + word_slots([1] * 64), writes)
    assert stream.cut_chirps[0].settings[0].guard == 9
    assert stream.chirps[0].settings[0].guard == 9


def test_chirp_keeps_its_own_set():
    stream = Stream()
    writes = [(0, CHIRP_LEN, 64), (10, model.channel_address(1, model.OUTPUT_SELECT), 1),
              (20, COMMIT, 1)]
    rng = random.Random(12)
    samples = [rng.randrange(-5000, 5000) for _ in range(64)]
    stream.run(word_slots(samples) + word_slots(samples), writes)
    first, second = stream.chirps
    assert first.settings[1].output_select == 0 and second.settings[1].output_select == 1
    assert [model.signed16(w >> 16) for w in second.words] == samples
    assert [model.signed16(w >> 16) for w in first.words] != samples


def test_result_is_independent_of_ring_position():
    rng = random.Random(21)
    chirp = [rng.randrange(-1000, 1000) for _ in range(100)]
    alone = Stream()
    alone.write_register(CHIRP_LEN, 100)
    alone.run(word_slots(chirp))
    shifted = Stream()
    shifted.write_register(CHIRP_LEN, 100)
    lead = [rng.randrange(-1000, 1000) for _ in range(337)]
    slots = (word_slots(lead[:100]) + word_slots(lead[100:150]) + word_slots(lead[150:250])
             + word_slots(chirp) + word_slots(lead[250:337]))
    shifted.run(slots)
    assert shifted.chirps[2].words == alone.chirps[0].words


def test_later_chirp_does_not_change_earlier_one():
    rng = random.Random(22)
    first = [rng.randrange(-20000, 20000) for _ in range(64)]
    outputs = []
    for _ in range(2):
        stream = Stream()
        stream.write_register(CHIRP_LEN, 64)
        stream.run(word_slots(first) + word_slots([rng.randrange(-32768, 32768) for _ in range(64)]))
        outputs.append(stream.chirps[0].words)
    assert outputs[0] == outputs[1]


# CASE RULES

def test_write_timing_rules():
    assert model.check_write_timing([(100, CHIRP_LEN, 64)], [0, 156]) == []
    assert model.check_write_timing([(100, CHIRP_LEN, 64)], [0, 155])
    assert model.check_write_timing([(100, CHIRP_LEN, 64)], [93, 300])
    assert model.check_write_timing([(100, COMMIT, 1)], [70, 300])
    assert model.check_write_timing([(100, CHIRP_LEN, 64), (120, CHIRP_LEN, 64)], [0, 300])


def test_workload_check_rejects_bad_thresholds():
    case = make_cases.run_workload()
    case.writes = [(0, model.broadcast_address(model.THRESHOLD), 0xFFFF), (0, COMMIT, 1)]
    with pytest.raises(make_cases.CaseError, match="not marked"):
        make_cases.build(case)
    case.writes = [(0, model.broadcast_address(model.THRESHOLD), 2000), (0, COMMIT, 1)]
    with pytest.raises(make_cases.CaseError, match="noise alone"):
        make_cases.build(case)


def test_frame_gap_check_rejects_a_gap_before_a_cut():
    case = make_cases.run_frame_gap()
    stream = make_cases.build(case)
    cut = stream.cut_chirps[-1].start_slot
    case.slots[cut:cut] = make_cases.idle_slots(random.Random(1), 1)
    with pytest.raises(make_cases.CaseError, match="does not follow"):
        make_cases.build(case)


# RIM-L, 1024-WORD MACROS

LONG = 1024


def test_block_sizes_of_both_depths():
    base = model.BlockSize()
    long = model.BlockSize(LONG)
    rows = [
        ("chirp_max", 512, 1024),
        ("line_words", 1536, 3072),
        ("store_words", 1024, 2048),
        ("queue_depth", 8, 16),
        ("list_depth", 24, 48),
        ("length_bits", 10, 11),
        ("word_bits", 9, 10),
        ("line_bits", 11, 12),
        ("store_bits", 10, 11),
        ("revision", 3, 8),
        ("march_cycles", 5120, 10240),
        ("bist_cycles_max", 5150, 10270),
    ]
    for name, at_512, at_1024 in rows:
        assert (getattr(base, name), getattr(long, name)) == (at_512, at_1024), name
    assert long.chirp_min == base.chirp_min == 64
    assert base.id_value(3) == 0x5233 and long.id_value(3) == 0x5283


def test_only_built_depths_are_taken():
    for depth in (256, 768, 2048):
        with pytest.raises(ValueError):
            model.BlockSize(depth)


def test_long_block_chirp_len_clamp_and_id():
    registers = RegisterFile(depth=LONG)
    assert registers.read(CHIRP_LEN) == 1024
    assert registers.read(model.ID) == 0x5283
    for written, stored in [(20, 64), (63, 64), (64, 64), (512, 512), (1000, 1000), (1024, 1024),
                            (1025, 1024), (0x0800, 1024), (0x8000, 1024), (0xFFFF, 1024)]:
        registers.write(CHIRP_LEN, written)
        assert registers.read(CHIRP_LEN) == stored, written
    registers.core_reset()
    assert registers.read(CHIRP_LEN) == 1024 and registers.read(model.ID) == 0x5283
    for count in (3, 4, 5):
        assert RegisterFile(num_slopes=count, depth=LONG).read(model.ID) == 0x5280 + count


def test_long_block_takes_chirps_of_1024_samples():
    rng = random.Random(31)
    samples = [rng.randrange(-3000, 3000) for _ in range(1024)]
    long = Stream(depth=LONG)
    long.run(word_slots(samples))
    assert [c.length for c in long.chirps] == [1024] and long.discarded_words == 0
    base = Stream()
    base.run(word_slots(samples))
    assert [c.length for c in base.chirps] == [512] and base.discarded_words == 512
    assert long.chirps[0].words[:512] == base.chirps[0].words[:512]


def innovation_form(highpassed, marks, alpha, beta, gain):
    """The forward filter and smoother as the RTL computes them."""
    p = v = 0
    xf, vf = [], []
    for z, marked in zip(highpassed, marks):
        cz, bz = (0, 0) if marked else (alpha + beta, beta)
        innovation = z - p
        p, v = (model.sat16((((p + v) << 14) + cz * innovation + 8192) >> 14),
                model.sat16(((v << 14) + bz * innovation + 8192) >> 14))
        assert abs(innovation) < 1 << 17
        xf.append(model.sat16(p - v))
        vf.append(v)
    xs = list(xf)
    for n in range(len(xf) - 2, -1, -1):
        pf = xf[n] + vf[n]
        xs[n] = model.sat16(((xf[n] << 14) + gain * (xs[n + 1] - pf) + 8192) >> 14)
    return xf, vf, xs


def test_1024_sample_chirp_against_per_sample_math():
    rng = random.Random(41)
    raw = [rng.randrange(-4000, 4000) for _ in range(1024)]
    for center in (100, 600, 1010):
        make_cases.add_interferer(raw, center + 0.3, 1, 24000, 0.7)
    raw = [model.sat16(x) for x in raw]
    chosen = settings(threshold=6000, guard=6, alpha=5000, beta=1500, smooth_gain=11000)
    result = model.ChirpResult(raw, 2, chosen)
    assert 0 < sum(result.marks) < 1024 and result.marks[1023]

    # highpass against its difference equation, written out again
    a1, a2 = model.CORNERS[2]
    y = []
    for n, x in enumerate(raw):
        d = x - 2 * (raw[n - 1] if n > 0 else 0) + (raw[n - 2] if n > 1 else 0)
        y1 = y[n - 1] if n > 0 else 0
        y2 = y[n - 2] if n > 1 else 0
        y.append(model.sat16(((d << 14) - a1 * y1 - a2 * y2 + 8192) >> 14))
    assert result.highpassed == y

    xf, vf, xs = innovation_form(y, result.marks, 5000, 1500, 11000)
    assert (result.xf, result.vf, result.xs) == (xf, vf, xs)
    assert result.output == [s if m else h for h, s, m in zip(y, xs, result.marks)]

    stream = Stream(depth=LONG)
    stream.write_register(model.broadcast_address(model.THRESHOLD), 6000)
    stream.write_register(model.broadcast_address(model.GUARD), 6)
    stream.write_register(model.broadcast_address(model.ALPHA), 5000)
    stream.write_register(model.broadcast_address(model.BETA), 1500)
    stream.write_register(model.broadcast_address(model.SMOOTH_GAIN), 11000)
    stream.write_register(COMMIT, 1)
    # a lead-in chirp of strong low band moves the second chirp off corner 0
    lead = [12000 if n % 2 else 12500 for n in range(1024)]
    stream.run(word_slots(lead) + word_slots(raw))
    second = stream.chirps[1]
    assert second.length == 1024 and second.corners == [3] * 4
    expected = model.ChirpResult(raw, second.corners[0], chosen).output
    assert [model.signed16(w) for w in second.words] == expected


def test_queue_fills_behind_the_longest_chirp():
    for depth in (512, LONG):
        size = model.BlockSize(depth)
        result = model.Schedule(depth).run([(0, depth)] + [(0, 64)] * (3 * depth // 64))
        assert result.queue_needed == size.queue_depth
        waits = [chirp.wait() for chirp in result.kept()]
        assert waits[0] == 0 and all(wait == depth - 64 for wait in waits[1:])
        assert result.store_slack == 1 and result.forward_collisions == 0
    # the chirp that leaves the long one ends its readout at period 3,118
    long = model.Schedule(LONG).run([(0, LONG)] + [(0, 64)] * 40).kept()[0]
    assert (long.queued, long.smooth_start, long.ready, long.load, long.reads[-1]) == \
        (1066, 1067, 2094, 2095, 3118)


def test_smoother_wait_is_bounded_by_depth_less_length():
    rng = random.Random(51)
    schedule = model.Schedule(LONG)
    for _ in range(40):
        chirps = [(rng.choice([0, 0, 0, rng.randrange(300)]), rng.choice([64, 64, 1024, rng.randrange(64, 1025)]))
                  for _ in range(24)]
        result = schedule.run(chirps)
        kept = result.kept()
        assert result.overruns() == 0 and result.forward_collisions == 0
        assert result.queue_needed <= 16 and result.list_needed <= 48
        assert result.store_slack >= 1 and result.fill_distance >= 1
        for chirp in kept:
            assert chirp.wait() + chirp.length <= LONG
        for before, after in zip(kept, kept[1:]):
            if after.first == before.first + before.length:
                assert after.wait() + after.length == max(after.length, before.wait() + before.length)


def test_forward_store_one_word_short_is_overwritten():
    size = model.BlockSize(LONG)
    assert model.Schedule(size=size).run([(0, LONG)] * 4).store_slack == 1
    size.store_words -= 1
    assert model.Schedule(size=size).run([(0, LONG)] * 4).store_slack <= 0


def test_readout_list_under_a_long_stall():
    for depth in (512, LONG):
        size = model.BlockSize(depth)
        result = model.Schedule(depth).run([(0, depth)] + [(0, 64)] * 200, stalls=[(2 * depth + 1200, 30000)])
        # the ring holds list_depth shortest chirps, and the readout has taken one of them
        assert result.list_needed == size.list_depth - 1
        assert result.ring_peak == size.line_words
        assert result.overruns() > 0 and result.fill_distance >= 1


def test_readout_margin_of_back_to_back_longest_chirps():
    assert model.BlockSize(512).readout_margin(512) == 466
    assert model.BlockSize(LONG).readout_margin(1024) == 978
    assert model.BlockSize(LONG).readout_margin(512) == 2002
    schedule = model.Schedule(LONG)
    result = schedule.run([(0, LONG)] * 8)
    assert [chirp.load - chirp.first for chirp in result.kept()] == [2 * LONG + 47] * 8
    # the schedule counts one period fewer than the formula
    assert result.fill_distance == 977
    assert schedule.run([(0, LONG)] * 10, stalls=[(4200, 976)]).overruns() == 0
    assert schedule.run([(0, LONG)] * 10, stalls=[(4200, 977)]).overruns() == 1


def test_cases_of_the_512_sample_block_unchanged(tmp_path):
    for name in ("workload", "short_chirps"):
        case = make_cases.RUNS[name]()
        make_cases.write_case(case, make_cases.build(case), tmp_path / name)
        paths = sorted((make_cases.CASES / name).glob("*.hex"))
        assert len(paths) == 5
        for path in paths:
            assert (tmp_path / name / path.name).read_bytes() == path.read_bytes(), path


def test_long_block_cases_fill_the_queue():
    size = model.BlockSize(LONG)
    case = make_cases.run_short_chirps(size)
    stream = make_cases.build(case)
    assert [chirp.length for chirp in stream.chirps] == [1024, 128, 128] + [64] * 16 + [100] * 3 + [1024]
    case = make_cases.run_workload(size)
    assert [chirp.length for chirp in make_cases.build(case).chirps] == [1024] * 6
    case = make_cases.run_capacity(size)
    assert [chirp.length for chirp in make_cases.build(case).chirps] == [1024] * 6 + [64] * 20
    assert make_cases.bist_extra_chirps(size) == 9 and make_cases.bist_extra_chirps(make_cases.BASE) == 0
