import argparse
import math
import random
import sys
from pathlib import Path

import rim_model as model
from rim_model import NUM_CHANNELS, NUM_SLOPES

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

WORKLOAD_THRESHOLD = 9600      # T << 4 = 153,600, above the noise's usual peak
LOW_THRESHOLD = 200            # T << 4 = 3,200, for inputs within +-1023
LOW_LIMIT = 1023               # |x[t] + x[t-1]| < 2048 keeps the corner at 0
GAP_SLOTS = 1500
DENSE_CHIRPS = 12              # three for each sign pair of each template tap pair
DENSE_SIGMA = 6                # small noise, so correlation magnitudes crowd the threshold
DENSE_OFFSET = 9000            # low band that holds the corner at 3, where the highpass is quiet
DENSE_ERROR = 8                # correlation error that the dense chirps must expose
DENSE_WINDOWS = 4              # exposing windows wanted per channel, slope, phase and sign
SHORT_STALL_CHIRPS = 30        # chirps of 64 to 68 samples at the end of the stalls run
BIST_DRAIN_DELAY = 4           # slots from a chirp's last word to the BIST write that meets its drain
BIST_RUN_CHIRPS = 15           # 256-sample chirps from the BIST write that lowers RUN, past the pass
RING_CHIRPS = 10               # 64-sample chirps behind the capacity run's last long chirp
TAIL_CUT_CHIRPS = 6            # one-word chirps cut right behind a chirp's last word, in frame_gap
STALL_GAP_SLOTS = 1200         # idle slots that drain the 512-sample block's ring in the stalls run
CORE_PERIOD = 8.695            # ns, the slower grade, which sets the BIST pass in ADC slots
ADC_PERIOD = 20.0              # ns

BASE = model.BlockSize(512)


class CaseError(Exception):
    pass


# STIMULUS

def gaussian(rng, sigma):
    return round((sum(rng.random() for _ in range(12)) - 6.0) * sigma)


def noise(rng, count, sigma):
    return [gaussian(rng, sigma) for _ in range(count)]


def pick_slope(rng):
    # The draw does not depend on NUM_SLOPES, so the other stimuli stay the same when it changes.
    return rng.randrange(60) % NUM_SLOPES


def add_interferer(samples, center, slope, amplitude, phase, half_width=24):
    """Sweep through the IF band at the rate of one slope template, centred anywhere."""
    rate = (slope + 1) / 32
    for n in range(max(0, math.floor(center) - half_width),
                   min(len(samples), math.ceil(center) + half_width + 1)):
        k = n - center
        envelope = max(0.0, min(1.0, (half_width + 1 - abs(k)) / 8))
        samples[n] += round(amplitude * envelope * math.cos(math.pi * rate * k * k + phase))


def add_tone(samples, amplitude, period, phase):
    for n in range(len(samples)):
        samples[n] += round(amplitude * math.sin(2 * math.pi * n / period + phase))


def clip(samples, limit=None):
    if limit is None:
        return [model.sat16(s) for s in samples]
    return [max(-limit, min(limit, s)) for s in samples]


def noisy_chirp(rng, length, sigma, amplitude, limit=None, center=None, bursts=None):
    """Noise with one interferer burst per lane; bursts gets the noise alone and the centres."""
    lanes = []
    noise_only = []
    centers = []
    for _ in range(NUM_CHANNELS):
        samples = noise(rng, length, sigma)
        noise_only.append(clip(samples, limit))
        where = rng.randrange(24, length - 24) if center is None else center(rng, length)
        where += rng.random()
        centers.append(where)
        add_interferer(samples, where, pick_slope(rng),
                       amplitude * rng.uniform(0.9, 1.1), rng.uniform(0, 2 * math.pi))
        lanes.append(clip(samples, limit))
    if bursts is not None:
        bursts.append((noise_only, centers))
    return lanes


def low_chirp(rng, length, tone_periods=None):
    """Input within +-LOW_LIMIT, so the low-band energy stays below 2048."""
    lanes = []
    for channel in range(NUM_CHANNELS):
        samples = noise(rng, length, 60)
        if tone_periods is not None:
            add_tone(samples, 120, tone_periods[channel], rng.uniform(0, 2 * math.pi))
        add_interferer(samples, rng.randrange(24, length - 24) + rng.random(), pick_slope(rng),
                       rng.uniform(630, 770), rng.uniform(0, 2 * math.pi))
        lanes.append(clip(samples, LOW_LIMIT))
    return lanes


def pack(lanes_at_index):
    word = 0
    for channel, sample in enumerate(lanes_at_index):
        word |= (sample & 0xFFFF) << (16 * channel)
    return word


def chirp_slots(lanes):
    return [(1, int(n == 0), pack(samples)) for n, samples in enumerate(zip(*lanes))]


def idle_slots(rng, count):
    # Idle slots carry junk with adc_valid low, including adc_first.
    return [(0, rng.randrange(2), rng.getrandbits(64)) for _ in range(count)]


def loose_slots(lanes):
    return [(1, 0, pack(samples)) for samples in zip(*lanes)]


class Case:
    def __init__(self, name, size=BASE):
        self.name = name
        self.size = size
        self.slots = []
        self.writes = []
        self.checks = []
        self.energy_limit = None

    def write(self, slot, address, data):
        self.writes.append((slot, address, data & 0xFFFF))

    def configure(self, address, data):
        self.writes.append((0, address, data & 0xFFFF))

    def chirp(self, lanes):
        start = len(self.slots)
        self.slots.extend(chirp_slots(lanes))
        return start


# RUNS

def run_workload(size=BASE):
    case = Case("workload", size)
    rng = random.Random(101)
    case.configure(model.broadcast_address(model.THRESHOLD), WORKLOAD_THRESHOLD)
    case.configure(model.COMMIT, 1)
    bursts = []
    for _ in range(6):
        case.chirp(noisy_chirp(rng, size.chirp_max, 6000, 24000, bursts=bursts))
    case.checks.append(lambda c, s: check_bursts_marked(c, s, bursts))
    return case


def run_capacity(size=BASE):
    # The workload's chirps, then short chirps at once behind the last long
    # one. With the input at one sample a period, eight of them finish their
    # forward pass while the long chirp is smoothed, which fills the forward
    # store ring, and the ninth writes the words that the smoother reads last.
    # RIM-L's queue holds twice as many, so the short chirps double with it.
    case = run_workload(size)
    case.name = "capacity"
    rng = random.Random(111)
    scale = size.depth // BASE.depth
    long_chirps = len(case.slots) // size.chirp_max
    case.write((long_chirps - 1) * size.chirp_max + model.COMMIT_AFTER_START, model.CHIRP_LEN, 64)
    for _ in range(scale * RING_CHIRPS):
        case.chirp(noisy_chirp(rng, 64, 6000, 24000))
    lengths = [size.chirp_max] * long_chirps + [64] * (scale * RING_CHIRPS)
    case.checks.append(lambda c, s: check_lengths(c, s, lengths))
    case.checks.append(lambda c, s: check_marked(c, s, long_chirps))
    return case


def run_short_chirps(size=BASE):
    case = Case("short_chirps", size)
    rng = random.Random(303)
    # a longest chirp followed by as many shortest ones as the chirp queue holds
    lengths = [size.chirp_max, 128, 128] + [64] * size.queue_depth + [100] * 3 + [size.chirp_max]
    case.configure(model.CHIRP_LEN, lengths[0])
    case.configure(model.broadcast_address(model.THRESHOLD), WORKLOAD_THRESHOLD)
    case.configure(model.COMMIT, 1)
    starts = []
    for index, length in enumerate(lengths):
        if index > 0 and length != lengths[index - 1]:
            # a 64-sample chirp leaves exactly one legal slot for the write
            delay = model.WRITE_CLEAR_BEFORE
            if lengths[index - 1] >= 96:
                delay = model.COMMIT_AFTER_START
            case.write(starts[-1] + delay, model.CHIRP_LEN, length)
        # Interferers anywhere, edges included, to reach the clipped mark windows.
        lanes = noisy_chirp(rng, length, 5000, 24000,
                            center=lambda r, n: r.randrange(-8, n + 8))
        starts.append(case.chirp(lanes))
    case.checks.append(lambda c, s: check_lengths(c, s, lengths))
    return case


def run_frame_gap(size=BASE):
    case = Case("frame_gap", size)
    rng = random.Random(505)
    case.configure(model.CHIRP_LEN, 256)
    case.configure(model.broadcast_address(model.THRESHOLD), WORKLOAD_THRESHOLD)
    case.configure(model.COMMIT, 1)

    for _ in range(6):
        case.chirp(noisy_chirp(rng, 256, 3000, 20000))
    case.slots.extend(idle_slots(rng, GAP_SLOTS))

    # late words ahead of the frame, strong low band that must not count
    strong = [[16000] * 40 for _ in range(NUM_CHANNELS)]
    case.slots.extend(loose_slots(strong))
    case.chirp(noisy_chirp(rng, 256, 1500, 20000))

    # early first: a cut chirp of strong low band, counted in the energy
    cut = noisy_chirp(rng, 150, 1500, 20000)
    for lane in cut:
        add_tone(lane, 12000, 300, 0.0)
    case.chirp([clip(lane) for lane in cut])
    following = noisy_chirp(rng, 256, 1500, 20000)
    start = len(case.slots)
    case.chirp(following)

    # input gaps inside a chirp and late words after it
    case.slots[start + 100:start + 100] = idle_slots(rng, 7)
    case.slots[start + 200:start + 200] = idle_slots(rng, 1)
    case.slots.extend(loose_slots([[-20000] * 25 for _ in range(NUM_CHANNELS)]))
    case.slots.extend(idle_slots(rng, 30))
    case.slots.extend(loose_slots([[-20000] * 5 for _ in range(NUM_CHANNELS)]))
    case.chirp(noisy_chirp(rng, 256, 1500, 20000))
    case.chirp(noisy_chirp(rng, 256, 1500, 20000))
    case.slots.extend(idle_slots(rng, 16))

    # Short chirps back to back, each followed by a one-word chirp that the
    # next first word cuts. Where the ADC and core clocks line up, the
    # sequencer sends such a last word, first word and abort in consecutive
    # periods, and the abort meets the last word in the detector's stages.
    # Each group moves the last word by one slot against the sample periods,
    # so that some groups line up at either clk_core period.
    case.write(len(case.slots), model.CHIRP_LEN, 64)
    case.slots.extend(idle_slots(rng, model.WRITE_CLEAR_AFTER))
    for _ in range(TAIL_CUT_CHIRPS):
        case.chirp(noisy_chirp(rng, 64, 1500, 20000))
        case.chirp([noise(rng, 1, 1500) for _ in range(NUM_CHANNELS)])
    case.chirp(noisy_chirp(rng, 64, 1500, 20000))
    case.slots.extend(idle_slots(rng, 16))
    case.checks.append(check_frame_gap)
    return case


def low_case(name, seed, chirps, length, marks=True, size=BASE):
    case = Case(name, size)
    rng = random.Random(seed)
    case.energy_limit = LOW_LIMIT
    if length != size.chirp_max:
        case.configure(model.CHIRP_LEN, length)
    if marks:
        case.configure(model.broadcast_address(model.THRESHOLD), LOW_THRESHOLD)
        case.configure(model.COMMIT, 1)
    for _ in range(chirps):
        case.chirp(low_chirp(rng, length))
    return case


def run_stalls(size=BASE):
    longest = size.chirp_max
    scale = size.depth // BASE.depth
    case = low_case("stalls", 404, 10, longest, size=size)
    rng = random.Random(414)
    # After an idle gap that drains the ring, short chirps pile up behind one
    # long stall of the bench. Lengths and OUTPUT_SELECT change every two
    # chirps, so a chirp that leaves with another's length or setting shows.
    # The first chirp of a pair has the OUTPUT_SELECT write, the second the
    # CHIRP_LEN write and the COMMIT, with 40 idle slots after it to fit them.
    # The lengths step through 64 to 68, so two pairs with the same length
    # and OUTPUT_SELECT lie ten pairs apart, and a chirp that waits while the
    # next few are smoothed differs from the last of them. The short chirps
    # and the gap grow with the readout list and the ring.
    offset = rng.randrange(5)
    lengths = []
    for pair in range(scale * SHORT_STALL_CHIRPS // 2):
        lengths += [64 + (offset + pair) % 5] * 2
    case.write(9 * longest + model.COMMIT_AFTER_START, model.CHIRP_LEN, lengths[0])
    case.slots.extend(idle_slots(rng, scale * STALL_GAP_SLOTS))
    for index, length in enumerate(lengths):
        start = case.chirp(low_chirp(rng, length))
        if index % 2 == 0:
            case.write(start + model.WRITE_CLEAR_BEFORE, model.broadcast_address(model.OUTPUT_SELECT),
                       (index // 2) % 2 == 0)
            continue
        if index + 1 < len(lengths):
            case.write(start + model.WRITE_CLEAR_BEFORE, model.CHIRP_LEN, lengths[index + 1])
        case.write(start + model.COMMIT_AFTER_START, model.COMMIT, 1)
        case.slots.extend(idle_slots(rng, 40))
    case.checks.append(lambda c, s: check_lengths(c, s, [longest] * 10 + lengths))
    return case


def run_overflow(size=BASE):
    case = Case("overflow", size)
    rng = random.Random(606)
    case.energy_limit = LOW_LIMIT
    case.configure(model.CHIRP_LEN, 256)
    case.configure(model.broadcast_address(model.THRESHOLD), LOW_THRESHOLD)
    case.configure(model.COMMIT, 1)
    # each lane keeps its own tone period, so a lane out of step shows
    periods = [7, 11, 17, 29]
    starts = [case.chirp(low_chirp(rng, 256, tone_periods=periods)) for _ in range(10)]
    case.write(starts[3] + 100, model.CTRL, 0)
    case.write(starts[3] + 300, model.CTRL, 1)
    return case


def run_regs(size=BASE):
    case = Case("regs", size)
    rng = random.Random(707)
    settings = {
        model.ALPHA: [4096, 6000, 2500, 9000],
        model.BETA: [1024, 1500, 300, 3000],
        model.SMOOTH_GAIN: [8192, 12000, 4000, 15000],
        model.THRESHOLD: [9600, 9000, 10400, 9800],
        model.GUARD: [4, 0, 8, 15],
        model.OUTPUT_SELECT: [0, 0, 0, 0],
    }
    resets = model.channel_register_resets()
    # complete initial set, so nothing written before slot 0 survives
    case.configure(model.CHIRP_LEN, 256)
    for channel in range(NUM_CHANNELS):
        for index in range(model.channel_register_count()):
            value = settings[index][channel] if index in settings else resets[index]
            case.configure(model.channel_address(channel, index), value)
    case.configure(model.COMMIT, 1)

    def chirp(length=256):
        return case.chirp(noisy_chirp(rng, length, 5000, 24000))

    def writes(start, items, length=256):
        slots = range(start + 40, start + length - model.WRITE_CLEAR_AFTER + 1,
                      model.WRITE_SPACING)
        if len(items) > len(slots):
            raise CaseError(f"regs: {len(items)} writes do not fit in one chirp")
        for slot, (address, value) in zip(slots, items):
            case.write(slot, address, value)

    chirp()
    start = chirp()
    writes(start, [
        (model.channel_address(0, model.ALPHA), 12000),
        (model.channel_address(1, model.BETA), 200),
        (model.channel_address(2, model.SMOOTH_GAIN), 0xFFFF),
        (model.channel_address(3, model.THRESHOLD), 7000),
        (model.broadcast_address(model.GUARD), 0x00F6),
    ])
    start = chirp()
    writes(start, [
        (model.channel_address(1, model.ALPHA), 0x9000),
        (model.channel_address(0, model.GUARD), 2),
        (model.COMMIT, 0),
    ])
    start = chirp()
    cos_template, sin_template = rng.getrandbits(16), rng.getrandbits(16)
    reserved = [0x08, 0x0F, 0x60, 0xFF]
    if model.channel_register_count() < 16:
        reserved.append(model.channel_address(2, model.channel_register_count()))
        reserved.append(model.broadcast_address(15))
    items = [
        (model.channel_address(0, model.slope_cos_index(0)), cos_template),
        (model.channel_address(0, model.slope_sin_index(0)), sin_template),
        (model.broadcast_address(model.slope_cos_index(1)), 0x0FF0),
        (model.channel_address(2, model.OUTPUT_SELECT), 0x0003),
        (model.channel_address(3, model.BETA), 0x4000),
    ]
    writes(start, items)
    # CHIRP_LEN above the longest chirp, 1000 in the 512-sample block
    start = chirp()
    writes(start, [(address, 0xFFFF) for address in reserved[:3]]
           + [(model.CHIRP_LEN, size.chirp_max + 488), (model.COMMIT, 0x1234)])
    start = chirp(size.chirp_max)
    writes(start, [(address, 0xFFFF) for address in reserved[3:]]
           + [(model.channel_address(2, model.OUTPUT_SELECT), 0x0002),
              (model.broadcast_address(model.THRESHOLD), 0x1800),
              (model.channel_address(1, model.GUARD), 0x0000),
              (model.CHIRP_LEN, 20),
              (model.COMMIT, 1)], length=size.chirp_max)
    start = chirp(64)
    case.write(start + model.WRITE_CLEAR_BEFORE, model.CHIRP_LEN, 256)
    start = chirp()
    writes(start, [
        (model.broadcast_address(model.THRESHOLD), 9600),
        (model.COMMIT, 1),
    ])
    chirp()
    start = chirp()

    # DENSE MARKS
    # Small noise, random templates and thresholds at the most sensitive
    # level, so that a small error in any correlation changes the marks.
    case.slots.extend(idle_slots(rng, 400))
    length = 256 + 400
    pairs = [[[rng.sample(range(4), 4) for _ in range(TAP_PAIRS)] for _ in range(2)]
             for _ in range(NUM_SLOPES)]
    dense = []
    for index in range(DENSE_CHIRPS):
        templates = dense_templates(pairs, index)
        lanes = [dense_lane(rng, 512) for _ in range(NUM_CHANNELS)]
        thresholds = sensitive_thresholds(case, lanes, templates, guard=0)
        items = [(model.broadcast_address(6 + k), value) for k, value in enumerate(templates)]
        items += [(model.channel_address(c, model.THRESHOLD), t) for c, t in enumerate(thresholds)]
        if index == 0:
            items += [(model.broadcast_address(model.GUARD), 0), (model.CHIRP_LEN, 512)]
        writes(start, items + [(model.COMMIT, 1)], length=length)
        start = case.chirp(lanes)
        dense.append(start)
        length = 512

    # OUTPUT_SELECT IN EACH CHANNEL
    items = [(model.broadcast_address(model.THRESHOLD), 9600),
             (model.broadcast_address(model.GUARD), 4), (model.CHIRP_LEN, 256)]
    for channel in range(NUM_CHANNELS + 1):
        if channel > 0:
            items.append((model.channel_address(channel - 1, model.OUTPUT_SELECT), 0))
        if channel < NUM_CHANNELS:
            items.append((model.channel_address(channel, model.OUTPUT_SELECT), 1))
        writes(start, items + [(model.COMMIT, 1)], length=length)
        start = chirp()
        length = 256
        items = []
    case.checks.append(check_regs)
    case.checks.append(lambda c, s: check_dense(c, s, dense))
    return case


def bist_extra_chirps(size):
    # 256-sample chirps that cover the pass's growth over the 512-sample block's
    slots = (size.bist_cycles_max - BASE.bist_cycles_max) * CORE_PERIOD / ADC_PERIOD
    return math.ceil(slots / 256)


def run_bist(size=BASE):
    extra = bist_extra_chirps(size)
    case = low_case("bist", 808, 17 + extra, 256, size=size)
    rng = random.Random(818)
    # BIST starts 100 words into the fourth chirp
    case.write(3 * 256 + 100, model.CTRL, 0x0003)

    # and again while the forward filter drains the chirp before an input gap
    last = len(case.slots) - 1
    case.slots.extend(idle_slots(rng, 300))
    case.write(last + BIST_DRAIN_DELAY, model.CTRL, 0x0003)
    for _ in range(12):
        case.chirp(low_chirp(rng, 256))

    # and once more 100 words into a chirp with RUN lowered by the same write,
    # raised again well after the pass has ended
    for index in range(BIST_RUN_CHIRPS + extra):
        start = case.chirp(low_chirp(rng, 256))
        if index == 0:
            case.write(start + 100, model.CTRL, 0x0002)
        if index == BIST_RUN_CHIRPS + extra - 4:
            case.write(start + 100, model.CTRL, 0x0001)
    return case


def corner_chirp(rng, length, amplitudes):
    """A low-band tone of one amplitude per lane sets each channel's energy."""
    lanes = []
    for amplitude in amplitudes:
        samples = noise(rng, length, 400)
        add_tone(samples, amplitude, 40, rng.uniform(0, 2 * math.pi))
        add_interferer(samples, rng.randrange(24, length - 24) + rng.random(), pick_slope(rng),
                       rng.uniform(20000, 24000), rng.uniform(0, 2 * math.pi))
        lanes.append(clip(samples))
    return lanes


def run_corner(size=BASE):
    case = Case("corner", size)
    rng = random.Random(909)
    case.configure(model.CHIRP_LEN, 256)
    case.configure(model.broadcast_address(model.THRESHOLD), WORKLOAD_THRESHOLD)
    case.configure(model.COMMIT, 1)
    levels = [1800, 9000, 600, 4500, 9000, 1800, 4500, 600, 9000]
    for index in range(len(levels)):
        amplitudes = [levels[(index + channel) % len(levels)] for channel in range(NUM_CHANNELS)]
        case.chirp(corner_chirp(rng, 256, amplitudes))
    finish_corner_boundary(case)
    case.checks.append(check_corner)
    return case


def finish_corner_boundary(case):
    """Turn the last two samples before one chirp start into the deciding pair."""
    stream = model.Stream(depth=case.size.depth)
    stream.run(case.slots, case.writes)
    for chirp in stream.chirps[1:]:
        for channel in range(NUM_CHANNELS):
            energy = chirp.start_energies[channel]
            corner = model.corner_of(energy)
            if corner == 3 or model.CORNER_STEPS[corner] - energy > 1500:
                continue
            # two full-scale samples of one sign lift E over the next step
            for slot in (chirp.start_slot - 2, chirp.start_slot - 1):
                valid, first, data = case.slots[slot]
                lanes = model.unpack_lanes(data)
                lanes[channel] = model.SAMPLE_MAX
                case.slots[slot] = (valid, first, pack(lanes))
            return
    raise CaseError("corner: no chirp start lies near a corner step")


def run_reset_core(size=BASE):
    return low_case("reset_core", 1010, 12, size.chirp_max, marks=False, size=size)


def run_reset_adc_reg(size=BASE):
    case = low_case("reset_adc_reg", 1111, 7, 256, size=size)
    rng = random.Random(1121)
    # an input gap for an ADC reset with no chirp in progress
    case.slots.extend(idle_slots(rng, 300))
    case.chirp(low_chirp(rng, 256))
    return case


def run_reset_all(size=BASE):
    return low_case("reset_all", 1212, 16, size.chirp_max, marks=False, size=size)


# CHECKS

def check_regs(case, stream):
    lengths = [chirp.length for chirp in stream.chirps]
    if lengths != [256] * 5 + [case.size.chirp_max, 64] + [256] * 3 + [512] * DENSE_CHIRPS + [256] * 5:
        raise CaseError(f"regs: chirp lengths {lengths}")
    sets = [tuple(s.values for s in chirp.settings) for chirp in stream.chirps]
    if len(set(sets)) < 12:
        raise CaseError(f"regs: only {len(set(sets))} distinct register sets")
    for channel in range(NUM_CHANNELS):
        selected = [chirp.settings[channel].output_select for chirp in stream.chirps]
        wanted = [0] * (10 + DENSE_CHIRPS) + [int(k == channel) for k in range(5)]
        if channel == 2:
            wanted[5] = 1
        if selected != wanted:
            raise CaseError(f"regs: OUTPUT_SELECT of channel {channel} per chirp {selected}")
        for index, chirp in enumerate(stream.chirps):
            result = chirp.results[channel]
            cleaned = [s if m else y for y, s, m in zip(result.highpassed, result.xs, result.marks)]
            if selected[index] and result.output == cleaned:
                raise CaseError(f"regs: OUTPUT_SELECT of channel {channel} does not show in chirp {index}")


def check_corner(case, stream):
    for channel in range(NUM_CHANNELS):
        used = {chirp.corners[channel] for chirp in stream.chirps}
        if used != {0, 1, 2, 3}:
            raise CaseError(f"corner: channel {channel} uses corners {sorted(used)}")
    deciding = [chirp for chirp in stream.chirps
                if [model.corner_of(e) for e in chirp.latest_energies] != chirp.corners]
    if not deciding:
        raise CaseError("corner: no chirp where the last two samples would change the choice")
    changes = sum(1 for before, after in zip(stream.chirps, stream.chirps[1:])
                  if before.corners != after.corners)
    print(f"corner: {len(deciding)} chirps decided without their last two samples, "
          f"{changes} corner changes")


def marked_fractions(chirps):
    return [[sum(result.marks) / len(result.marks) for result in chirp.results] for chirp in chirps]


def check_bursts_marked(case, stream, bursts):
    """Each burst centre is marked, and the noise alone leaves most of each chirp unmarked."""
    worst = 0.0
    for index, (chirp, (noise_only, centers)) in enumerate(zip(stream.chirps, bursts)):
        for channel, result in enumerate(chirp.results):
            if not result.marks[math.floor(centers[channel])]:
                raise CaseError(f"{case.name}: burst of chirp {index} channel {channel} "
                                f"is not marked")
            alone = model.ChirpResult(noise_only[channel], chirp.corners[channel],
                                      chirp.settings[channel])
            fraction = sum(alone.marks) / len(alone.marks)
            worst = max(worst, fraction)
            if fraction > 0.5:
                raise CaseError(f"{case.name}: noise alone marks {fraction:.0%} of chirp "
                                f"{index} channel {channel}")
    print(f"{case.name}: every burst marked, noise alone marks at most {worst:.0%} of a chirp")


def check_marked(case, stream, first):
    """Every chirp from the given one on has marks in every channel."""
    for index, chirp in enumerate(stream.chirps[first:], start=first):
        for channel, result in enumerate(chirp.results):
            if not any(result.marks):
                raise CaseError(f"{case.name}: chirp {index} channel {channel} has no marks")


def check_lengths(case, stream, lengths):
    got = [chirp.length for chirp in stream.chirps]
    if got != lengths:
        raise CaseError(f"{case.name}: chirp lengths {got}, wanted {lengths}")


def check_frame_gap(case, stream):
    if len(stream.cut_chirps) != 1 + TAIL_CUT_CHIRPS:
        raise CaseError(f"{case.name}: {len(stream.cut_chirps)} cut chirps")
    ends = {chirp.start_slot + chirp.length for chirp in stream.chirps}
    for cut in stream.cut_chirps[1:]:
        if len(cut.lanes[0]) != 1 or cut.start_slot not in ends or not case.slots[cut.start_slot + 1][1]:
            raise CaseError(f"{case.name}: the cut chirp at slot {cut.start_slot} does not follow "
                            f"a last word and meet a first word")
    if stream.discarded_words != 70:
        raise CaseError(f"{case.name}: {stream.discarded_words} late words")
    # the cut chirp must move the corner of the chirp that follows it
    energies = [model.LowBandEnergy() for _ in range(NUM_CHANNELS)]
    cut = stream.cut_chirps[0]
    kept = [c for c in stream.chirps if c.start_slot < cut.start_slot]
    for chirp in kept:
        for samples in zip(*chirp.lanes):
            for energy, sample in zip(energies, samples):
                energy.update(sample)
    following = stream.chirps[len(kept)]
    without_cut = [energy.start_corner() for energy in energies]
    if without_cut == following.corners:
        raise CaseError(f"{case.name}: the cut chirp does not change the next corner")

    # counting the late words would change a corner
    energies = [model.LowBandEnergy() for _ in range(NUM_CHANNELS)]
    differs = False
    for slot, (valid, first, data) in enumerate(case.slots):
        if not valid:
            continue
        if first:
            chirp = next(c for c in stream.chirps + stream.cut_chirps if c.start_slot == slot)
            differs |= [e.start_corner() for e in energies] != chirp.corners
        for energy, sample in zip(energies, model.unpack_lanes(data)):
            energy.update(sample)
    if not differs:
        raise CaseError(f"{case.name}: the late words would not change any corner")


def check_low_energy(case, stream):
    for chirp in stream.chirps + stream.cut_chirps:
        for lane in chirp.lanes:
            if max(abs(s) for s in lane) > LOW_LIMIT:
                raise CaseError(f"{case.name}: a sample is beyond +-{LOW_LIMIT}")
        if any(corner != 0 for corner in chirp.corners):
            raise CaseError(f"{case.name}: corner above 0")


# DENSE MARKS

TAP_PAIRS = model.TAPS // 2


def dense_templates(pairs, index):
    """Templates in register order; over four chirps each tap pair of each
    slope and phase takes every sign pair once."""
    templates = []
    for slope in range(NUM_SLOPES):
        for phase in range(2):
            value = 0
            for pair, order in enumerate(pairs[slope][phase]):
                value |= order[index % 4] << (2 * pair)
            templates.append(value)
    return templates


def dense_lane(rng, length):
    # The offset rises over 64 samples, so its start leaves no transient.
    lane = noise(rng, length, DENSE_SIGMA)
    for n in range(length):
        rise = 1.0 if n >= 64 else (1.0 - math.cos(math.pi * n / 64)) / 2.0
        lane[n] += round(DENSE_OFFSET * rise)
    return lane


def correlations(highpassed, template):
    padded = [0] * (model.TAPS - 1) + list(highpassed)
    return [model.correlate(padded[n:n + model.TAPS][::-1], template)
            for n in range(len(highpassed))]


class Detection:
    """Per-slope correlations of one channel's chirp, to try errors on."""

    def __init__(self, highpassed, slope_cos, slope_sin, threshold, guard):
        self.highpassed = highpassed
        self.limit = threshold << 4
        self.guard = guard
        self.sums = [(correlations(highpassed, c), correlations(highpassed, q))
                     for c, q in zip(slope_cos, slope_sin)]
        self.hits_by_slope = [[abs(c) + abs(q) > self.limit for c, q in zip(*pair)]
                              for pair in self.sums]
        self.hits = [any(column) for column in zip(*self.hits_by_slope)]
        self.marks = model.mark_spans(self.hits, guard)
        self.prefix = [0]
        for hit in self.hits:
            self.prefix.append(self.prefix[-1] + hit)

    def others_hit(self, slope, n):
        return any(hits[n] for s, hits in enumerate(self.hits_by_slope) if s != slope)

    def hit_with(self, slope, phase, n, value):
        # hit of window n with one correlation of slope s replaced by value
        if self.others_hit(slope, n):
            return True
        c, q = self.sums[slope]
        other = q[n] if phase == 0 else c[n]
        return abs(value) + abs(other) > self.limit

    def marks_change(self, n):
        # whether flipping the hit of window n alone changes any mark
        length = len(self.hits)
        for j in range(max(0, n - model.TAPS + 1 - self.guard), min(length, n + self.guard + 1)):
            first = max(0, j - self.guard)
            last = min(length - 1, j + model.TAPS - 1 + self.guard)
            if self.prefix[last + 1] - self.prefix[first] - self.hits[n] == 0:
                return True
        return False

    def exposed(self, slope, phase, error):
        """Windows whose hit flips, and whose marks change, for one correlation error."""
        sums = self.sums[slope][phase]
        return [n for n in range(len(sums))
                if self.hit_with(slope, phase, n, sums[n] + error) != self.hits[n]
                and self.marks_change(n)]


def output_with_hits(result, hits):
    settings = result.settings
    marks = model.mark_spans(hits, settings.guard)
    xf, vf = model.forward_filter(result.highpassed, marks, settings.alpha, settings.beta)
    xs = model.smoother(xf, vf, settings.smooth_gain)
    return [s if m else y for y, s, m in zip(result.highpassed, xs, marks)]


def sensitive_thresholds(case, lanes, templates, guard):
    """Per channel, the THRESHOLD at which the fewest exposed windows over
    all slopes, phases and error signs is largest, among those that mark at
    most 85% of the chirp if there are any."""
    stream = model.Stream(depth=case.size.depth)
    stream.run(case.slots, case.writes)
    corners = [energy.start_corner() for energy in stream.energies]
    thresholds = []
    for channel, lane in enumerate(lanes):
        highpassed = model.highpass(lane, corners[channel])
        sums = [correlations(highpassed, t) for t in templates]
        peaks = sorted(max(abs(sums[2 * s][n]) + abs(sums[2 * s + 1][n]) for s in range(NUM_SLOPES))
                       for n in range(len(lane)))
        best = None
        for quantile in range(30, 100, 2):
            threshold = peaks[len(peaks) * quantile // 100] >> 4
            detection = Detection(highpassed, templates[0::2], templates[1::2], threshold, guard)
            # Near-complete marking hides errors behind neighbouring hits.
            marked = sum(detection.marks) / len(detection.marks)
            counts = [len(detection.exposed(s, p, sign * DENSE_ERROR))
                      for s in range(NUM_SLOPES) for p in range(2) for sign in (1, -1)]
            score = (marked <= 0.85, min(counts), sum(counts))
            if best is None or score > best[0]:
                best = (score, threshold)
        thresholds.append(best[1])
    return thresholds


def check_dense(case, stream, starts):
    """A correlation error of DENSE_ERROR either way, or one tap pair of any
    template with other signs, must change the output in every channel,
    slope and phase."""
    chirps = [chirp for chirp in stream.chirps if chirp.start_slot in starts]
    exposing = {}
    marked = []
    for chirp in chirps:
        for channel, result in enumerate(chirp.results):
            settings = result.settings
            detection = Detection(result.highpassed, settings.slope_cos, settings.slope_sin,
                                  settings.threshold, settings.guard)
            if detection.hits != result.hits:
                raise CaseError(f"{case.name}: the detection replay disagrees with the model")
            marked.append(sum(result.marks) / len(result.marks))
            for slope in range(NUM_SLOPES):
                for phase in range(2):
                    for sign in (1, -1):
                        key = (channel, slope, phase, sign)
                        for n in detection.exposed(slope, phase, sign * DENSE_ERROR):
                            if exposing.get(key, 0) >= DENSE_WINDOWS:
                                break
                            hits = list(detection.hits)
                            hits[n] = not hits[n]
                            if output_with_hits(result, hits) != result.output:
                                exposing[key] = exposing.get(key, 0) + 1
    short = [key for key in ((c, s, p, sign) for c in range(NUM_CHANNELS)
                             for s in range(NUM_SLOPES) for p in range(2) for sign in (1, -1))
             if exposing.get(key, 0) < DENSE_WINDOWS]
    if short:
        raise CaseError(f"{case.name}: a correlation error of {DENSE_ERROR} shows in fewer than "
                        f"{DENSE_WINDOWS} windows for (channel, slope, phase, sign) {short[:4]}")
    check_template_pairs(case, chirps)
    print(f"{case.name}: dense chirps mark {min(marked):.0%} to {max(marked):.0%}, every "
          f"correlation error of {DENSE_ERROR} and every tap pair changes the output")


def check_template_pairs(case, chirps):
    """Each tap pair of each template, in each of its four sign pairs, must
    change the output of some dense chirp when its term is lost or negated."""
    missing = []
    for channel in range(NUM_CHANNELS):
        for slope in range(NUM_SLOPES):
            for phase in range(2):
                for pair in range(TAP_PAIRS):
                    for used in range(4):
                        if pair_shows(chirps, channel, slope, phase, pair, used) != {0, -1}:
                            missing.append((channel, slope, phase, pair, used))
    if missing:
        raise CaseError(f"{case.name}: {len(missing)} template tap pairs would go unseen, "
                        f"first (channel, slope, phase, pair, signs) {missing[0]}")


def pair_shows(chirps, channel, slope, phase, pair, used):
    """The term factors (0 for lost, -1 for negated) that change some output."""
    shown = set()
    for chirp in chirps:
        result = chirp.results[channel]
        settings = result.settings
        templates = settings.slope_cos if phase == 0 else settings.slope_sin
        if (templates[slope] >> (2 * pair)) & 3 != used:
            continue
        detection = Detection(result.highpassed, settings.slope_cos, settings.slope_sin,
                              settings.threshold, settings.guard)
        sums = detection.sums[slope][phase]
        padded = [0] * (model.TAPS - 1) + list(result.highpassed)
        terms = []
        for n in range(len(sums)):
            term = 0
            for bit in range(2):
                y = padded[n + model.TAPS - 1 - 2 * pair - bit]
                term += -y if (used >> bit) & 1 else y
            terms.append(term)
        for factor in (0, -1):
            if factor in shown:
                continue
            hits = [detection.hit_with(slope, phase, n, sums[n] + (factor - 1) * terms[n])
                    for n in range(len(sums))]
            if hits != detection.hits and output_with_hits(result, hits) != result.output:
                shown.add(factor)
    return shown


# OUTPUT

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(case, stream, folder):
    folder.mkdir(parents=True, exist_ok=True)
    adc = [(valid << 65) | (first << 64) | data for valid, first, data in case.slots]
    words = []
    chirps = []
    for chirp in stream.chirps:
        chirps.append((len(words) << 16) | chirp.length)
        for n, word in enumerate(chirp.words):
            words.append((int(n == chirp.length - 1) << 64) | word)
    regs = [(slot << 32) | (address << 16) | data for slot, address, data in case.writes]
    sizes = [len(adc), len(words), len(chirps), len(regs)]
    (folder / "sizes.hex").write_text(hex_lines(sizes, 8))
    (folder / "adc.hex").write_text(hex_lines(adc, 17))
    (folder / "out.hex").write_text(hex_lines(words, 17))
    (folder / "chirps.hex").write_text(hex_lines(chirps, 8))
    (folder / "regs.hex").write_text(hex_lines(regs, 16))


def summarize(case, stream):
    marks = marked_fractions(stream.chirps)
    corners = sorted({corner for chirp in stream.chirps for corner in chirp.corners})
    total = sum(len(chirp.words) for chirp in stream.chirps)
    marked = sum(sum(result.marks) for chirp in stream.chirps for result in chirp.results)
    print(f"{case.name}: {len(case.slots)} slots, {len(stream.chirps)} chirps, {total} words, "
          f"{len(case.writes)} writes, {len(stream.cut_chirps)} cut, "
          f"{stream.discarded_words} discarded words, corners {corners}, "
          f"marked {marked / max(1, total * NUM_CHANNELS):.1%}, "
          f"chirps without marks {sum(1 for row in marks for f in row if f == 0)}")


# BUILD

def build(case):
    stream = model.Stream(depth=case.size.depth)
    stream.run(case.slots, case.writes)
    if stream.current is not None:
        raise CaseError(f"{case.name}: the input ends inside a chirp")
    problems = model.check_write_timing(case.writes, stream.chirp_starts)
    if problems:
        raise CaseError(f"{case.name}: " + "; ".join(problems))
    if any(slot >= len(case.slots) for slot, _, _ in case.writes):
        raise CaseError(f"{case.name}: a write lies beyond the last slot")
    if case.energy_limit is not None:
        check_low_energy(case, stream)
    for check in case.checks:
        check(case, stream)
    return stream


RUNS = {
    "workload": run_workload,
    "capacity": run_capacity,
    "short_chirps": run_short_chirps,
    "frame_gap": run_frame_gap,
    "stalls": run_stalls,
    "overflow": run_overflow,
    "regs": run_regs,
    "bist": run_bist,
    "corner": run_corner,
    "reset_core": run_reset_core,
    "reset_adc_reg": run_reset_adc_reg,
    "reset_all": run_reset_all,
}


def main(names, depth=512, folder=CASES):
    size = model.BlockSize(depth)
    for name in names or list(RUNS):
        case = RUNS[name](size)
        stream = build(case)
        summarize(case, stream)
        write_case(case, stream, folder / name)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("names", nargs="*", help="runs to write, all by default")
    parser.add_argument("--depth", type=int, default=512, choices=sorted(model.REVISIONS),
                        help="macro depth in words, 1024 for RIM-L")
    parser.add_argument("--out", type=Path, default=CASES, help="folder for the case folders")
    arguments = parser.parse_args()
    try:
        main(arguments.names, arguments.depth, arguments.out)
    except CaseError as error:
        sys.exit(f"make_cases: {error}")
