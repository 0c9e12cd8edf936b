NUM_SLOPES = 3
NUM_CHANNELS = 4

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
FRACTION_BITS = 14
GAIN_MAX = (1 << FRACTION_BITS) - 1
ROUNDING = 1 << (FRACTION_BITS - 1)
TAPS = 16

# (a1, a2) per corner
CORNERS = (
    (-32199, 15825),
    (-31631, 15285),
    (-30497, 14260),
    (-28242, 12412),
)
CORNER_STEPS = (2048, 4096, 8192)
ENERGY_SHIFT = 6

CHIRP_LEN_MIN = 64
CHIRP_LEN_MAX = 512             # rim_channel; RIM-L's is BlockSize(1024).chirp_max

# (SLOPE_COS, SLOPE_SIN) reset values for s = 0 to 4
SLOPE_RESETS = (
    (0x700E, 0xC003),
    (0x581A, 0xB00D),
    (0xAC35, 0xD81B),
    (0xD42B, 0xE817),
    (0xF42F, 0x1818),
)


# BLOCK SIZES

# Schedule in sample periods
FORWARD_DELAY = 40              # D
FORWARD_WRITE = 3               # f
SMOOTH_WRITE = 4                # s

MARCH_OPERATIONS = 10           # per address, March C-
BIST_OVERHEAD = 30              # core cycles of a pass besides the March
REVISIONS = {512: 3, 1024: 8}   # ID bits 7:4 by macro depth


class BlockSize:
    """Sizes that follow the macro depth: 512 words in rim_channel, 1024 in RIM-L."""

    def __init__(self, depth=512):
        if depth not in REVISIONS:
            raise ValueError(f"no block is built with {depth}-word macros")
        self.depth = depth
        self.chirp_max = depth
        self.chirp_min = CHIRP_LEN_MIN
        self.line_words = 3 * depth
        self.store_words = 2 * depth

        # one queue entry per shortest chirp that finishes its forward pass
        # while a longest one is smoothed, one list entry per shortest chirp
        # that the line-buffer ring holds
        self.queue_depth = depth // CHIRP_LEN_MIN
        self.list_depth = self.line_words // CHIRP_LEN_MIN

        self.length_bits = self.chirp_max.bit_length()
        self.word_bits = (depth - 1).bit_length()
        self.line_bits = (self.line_words - 1).bit_length()
        self.store_bits = (self.store_words - 1).bit_length()

        self.revision = REVISIONS[depth]
        self.march_cycles = MARCH_OPERATIONS * depth
        self.bist_cycles_max = self.march_cycles + BIST_OVERHEAD

    def clamp_length(self, data):
        # The whole 16-bit value is clamped, not its low bits.
        return max(self.chirp_min, min(self.chirp_max, data & 0xFFFF))

    def id_value(self, num_slopes):
        return 0x5200 | self.revision << 4 | num_slopes

    def readout_margin(self, length, wait=0):
        """Periods by which the fill trails the readout, counted as the
        specification counts them, for back-to-back chirps of one length."""
        return self.line_words + 1 - 2 * length - (FORWARD_DELAY + FORWARD_WRITE + SMOOTH_WRITE) - wait


# ARITHMETIC

def sat16(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def round14(value):
    return (value + ROUNDING) >> FRACTION_BITS


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# HIGHPASS

def highpass(samples, corner):
    a1, a2 = CORNERS[corner]
    x1 = x2 = 0
    y1 = y2 = 0
    result = []
    for x in samples:
        d = x - 2 * x1 + x2
        y = sat16(round14((d << FRACTION_BITS) - a1 * y1 - a2 * y2))
        result.append(y)
        x2, x1 = x1, x
        y2, y1 = y1, y
    return result


def corner_of(energy):
    return sum(1 for step in CORNER_STEPS if energy >= step)


class LowBandEnergy:
    """Running low-band energy of one channel over every accepted sample."""

    def __init__(self):
        self.previous = 0
        self.energy = 0
        self.count = 0
        self.recent = []    # E of the last three accepted samples, oldest first

    def update(self, sample):
        low_band = sample + self.previous
        self.energy += (abs(low_band) - self.energy) >> ENERGY_SHIFT
        self.previous = sample
        self.count += 1
        self.recent = (self.recent + [self.energy])[-3:]

    def start_energy(self):
        # E[t0 - 3] for a chirp whose first sample is the next one
        if self.count < 3:
            return 0
        return self.recent[0]

    def start_corner(self):
        return corner_of(self.start_energy())

    def latest_energy(self):
        # E of the last accepted sample, not used for the corner
        return self.energy


# DETECTOR

def correlate(window, template):
    return sum(-y if (template >> i) & 1 else y for i, y in enumerate(window))


def detector_hits(highpassed, slope_cos, slope_sin, threshold):
    limit = threshold << 4
    padded = [0] * (TAPS - 1) + list(highpassed)
    hits = []
    for n in range(len(highpassed)):
        window = padded[n:n + TAPS][::-1]
        hit = False
        for cos_template, sin_template in zip(slope_cos, slope_sin):
            c = correlate(window, cos_template)
            q = correlate(window, sin_template)
            if abs(c) + abs(q) > limit:
                hit = True
                break
        hits.append(hit)
    return hits


def mark_spans(hits, guard):
    length = len(hits)
    marks = []
    for j in range(length):
        first = max(0, j - guard)
        last = min(length - 1, j + TAPS - 1 + guard)
        marks.append(any(hits[first:last + 1]))
    return marks


# FORWARD FILTER

def forward_filter(highpassed, marks, alpha, beta):
    p = 0
    v = 0
    xf = []
    vf = []
    for z, marked in zip(highpassed, marks):
        if marked:
            cp, cv, cz, bz = 1 << FRACTION_BITS, 0, 0, 0
        else:
            cp, cv, cz, bz = (1 << FRACTION_BITS) - alpha - beta, -beta, alpha + beta, beta
        p_next = sat16(round14(cp * p + (v << FRACTION_BITS) + cz * z))
        v_next = sat16(round14(cv * p + (v << FRACTION_BITS) + bz * z))
        p, v = p_next, v_next
        xf.append(sat16(p - v))
        vf.append(v)
    return xf, vf


# SMOOTHER

def smoother(xf, vf, gain):
    length = len(xf)
    xs = [0] * length
    xs[length - 1] = xf[length - 1]
    for n in range(length - 2, -1, -1):
        pf = xf[n] + vf[n]
        xs[n] = sat16(round14(gain * xs[n + 1] + (xf[n] << FRACTION_BITS) - gain * pf))
    return xs


# CHANNEL REGISTERS

def channel_register_count(num_slopes=NUM_SLOPES):
    return 6 + 2 * num_slopes


def channel_register_resets(num_slopes=NUM_SLOPES):
    values = [4096, 1024, 8192, 0x2000, 4, 0]
    for s in range(num_slopes):
        values.extend(SLOPE_RESETS[s])
    return values


def clamp_channel_register(index, data):
    # Gains clamp the whole written value, so 0x4000 stores 16383 and not 0.
    data &= 0xFFFF
    if index <= 2:
        return min(data, GAIN_MAX)
    if index == 4:
        return data & 0xF
    if index == 5:
        return data & 1
    return data


class ChannelSettings:
    """One channel's active register set, as a chirp latches it."""

    def __init__(self, values):
        self.values = tuple(values)
        self.alpha = values[0]
        self.beta = values[1]
        self.smooth_gain = values[2]
        self.threshold = values[3]
        self.guard = values[4]
        self.output_select = values[5]
        self.slope_cos = tuple(values[6::2])
        self.slope_sin = tuple(values[7::2])


class ChirpResult:
    def __init__(self, raw, corner, settings):
        self.raw = list(raw)
        self.corner = corner
        self.settings = settings
        self.highpassed = highpass(self.raw, corner)
        self.hits = detector_hits(self.highpassed, settings.slope_cos, settings.slope_sin,
                                  settings.threshold)
        self.marks = mark_spans(self.hits, settings.guard)
        self.xf, self.vf = forward_filter(self.highpassed, self.marks, settings.alpha,
                                          settings.beta)
        self.xs = smoother(self.xf, self.vf, settings.smooth_gain)
        if settings.output_select:
            self.output = list(self.raw)
        else:
            self.output = [s if m else y for y, s, m in zip(self.highpassed, self.xs, self.marks)]


def clean_chirp(raw, corner, settings):
    return ChirpResult(raw, corner, settings).output


# REGISTER MAP

CTRL = 0x00
CHIRP_LEN = 0x01
COMMIT = 0x02
STATUS = 0x03
DROP_COUNT = 0x04
BIST_FAIL0 = 0x05
BIST_FAIL1 = 0x06
ID = 0x07
DISCARD_COUNT = 0x08
OUT_CHIRPS = 0x09
CHANNEL_BASE = 0x10
BROADCAST_BASE = 0x50

ALPHA = 0
BETA = 1
SMOOTH_GAIN = 2
THRESHOLD = 3
GUARD = 4
OUTPUT_SELECT = 5


def slope_cos_index(slope):
    return 6 + 2 * slope


def slope_sin_index(slope):
    return 7 + 2 * slope


def channel_address(channel, index):
    return CHANNEL_BASE + 16 * channel + index


def broadcast_address(index):
    return BROADCAST_BASE + index


STATUS_CAPTURE_DROP = 1 << 0
STATUS_OVERRUN = 1 << 1
STATUS_CHIRP_CUT = 1 << 2
STATUS_BIST_BUSY = 1 << 3
STATUS_BIST_DONE = 1 << 4
STATUS_BIST_ERROR = 1 << 5
STATUS_STICKY = STATUS_CAPTURE_DROP | STATUS_OVERRUN | STATUS_CHIRP_CUT | STATUS_BIST_DONE

REVISION = REVISIONS[512]
DISCARD_COUNT_MAX = 255
OUT_CHIRPS_MAX = 255


class RegisterFile:
    """Register map as seen from the register port, without BIST or capture drops."""

    def __init__(self, num_slopes=NUM_SLOPES, depth=512):
        self.num_slopes = num_slopes
        self.size = BlockSize(depth)
        self.run = 1
        self.chirp_length = self.size.chirp_max
        self.commit_pending = False
        self.status = 0
        self.discard_count = 0
        self.out_chirps = 0
        self.shadow = [channel_register_resets(num_slopes) for _ in range(NUM_CHANNELS)]
        self.active = [list(values) for values in self.shadow]    # same reset values

    def channel_target(self, address):
        if CHANNEL_BASE <= address < BROADCAST_BASE:
            channels = [(address - CHANNEL_BASE) // 16]
        elif BROADCAST_BASE <= address < BROADCAST_BASE + 16:
            channels = list(range(NUM_CHANNELS))
        else:
            return None, None
        index = address & 0xF
        if index >= channel_register_count(self.num_slopes):
            return None, None
        return channels, index

    def write(self, address, data):
        data &= 0xFFFF
        if address == CTRL:
            self.run = data & 1
        elif address == CHIRP_LEN:
            self.chirp_length = self.size.clamp_length(data)
        elif address == COMMIT:
            self.commit_pending = True
        elif address == STATUS:
            self.status &= ~(data & STATUS_STICKY)
        elif address == DISCARD_COUNT:
            self.discard_count = 0
        elif address == OUT_CHIRPS:
            self.out_chirps = 0
        else:
            channels, index = self.channel_target(address)
            if channels is None:
                return
            for channel in channels:
                self.shadow[channel][index] = clamp_channel_register(index, data)

    def read(self, address):
        if address == CTRL:
            return self.run
        if address == CHIRP_LEN:
            return self.chirp_length
        if address == COMMIT:
            return int(self.commit_pending)
        if address == STATUS:
            return self.status
        if address in (DROP_COUNT, BIST_FAIL0, BIST_FAIL1):
            return 0
        if address == ID:
            return self.size.id_value(self.num_slopes)
        if address == DISCARD_COUNT:
            return self.discard_count
        if address == OUT_CHIRPS:
            return self.out_chirps
        channels, index = self.channel_target(address)
        if channels is None:
            return 0
        return self.shadow[channels[0]][index]

    def discard_chirp(self, overrun=False, cut=False):
        # One chirp counts once, whichever causes it has.
        if overrun:
            self.status |= STATUS_OVERRUN
        if cut:
            self.status |= STATUS_CHIRP_CUT
        if overrun or cut:
            self.discard_count = min(self.discard_count + 1, DISCARD_COUNT_MAX)

    def chirp_sent(self):
        # The last word of a chirp was taken at the output stream.
        self.out_chirps = min(self.out_chirps + 1, OUT_CHIRPS_MAX)

    def cycle(self, address=None, data=0, overrun=False, cut=False, sent=False):
        # A write and a discard or sent chirp in one core cycle: the write acts
        # first, so the event survives a clearing write and its count reads 1.
        if address is not None:
            self.write(address, data)
        self.discard_chirp(overrun, cut)
        if sent:
            self.chirp_sent()

    def core_reset(self):
        self.__init__(self.num_slopes, self.size.depth)

    def chirp_start(self):
        if self.commit_pending:
            self.active = [list(values) for values in self.shadow]
            self.commit_pending = False
        return [ChannelSettings(values) for values in self.active]


# STREAM

class Chirp:
    def __init__(self, start_slot, length, corners, energies, latest, settings):
        self.start_slot = start_slot
        self.length = length
        self.corners = corners
        self.start_energies = energies
        self.latest_energies = latest
        self.settings = settings
        self.lanes = [[] for _ in range(NUM_CHANNELS)]
        self.results = None
        self.words = None

    def complete(self):
        return len(self.lanes[0]) == self.length

    def finish(self):
        self.results = [ChirpResult(self.lanes[c], self.corners[c], self.settings[c])
                        for c in range(NUM_CHANNELS)]
        self.words = pack_words([result.output for result in self.results])


def pack_words(lanes):
    words = []
    for samples in zip(*lanes):
        word = 0
        for channel, sample in enumerate(samples):
            word |= (sample & 0xFFFF) << (16 * channel)
        words.append(word)
    return words


def unpack_lanes(data):
    return [signed16(data >> (16 * channel)) for channel in range(NUM_CHANNELS)]


class Stream:
    """Sequencer and channels for a run in which nothing is dropped.

    CTRL writes are kept in the register file but do not stop the stream:
    chirps that RUN or BIST would discard stay in the expected list.
    """

    def __init__(self, num_slopes=NUM_SLOPES, depth=512):
        self.registers = RegisterFile(num_slopes, depth)
        self.energies = [LowBandEnergy() for _ in range(NUM_CHANNELS)]
        self.current = None
        self.chirps = []
        self.cut_chirps = []
        self.chirp_starts = []
        self.discarded_words = 0
        self.discarded_chirps = 0
        self.dispatched = 0

    def write_register(self, address, data):
        self.registers.write(address, data)

    def take_word(self, slot, first, data):
        # Only words dispatched into a chirp count in the low-band energy.
        if first:
            if self.current is not None:
                self.cut_chirps.append(self.current)
                self.discard_current(cut=True)
            self.start_chirp(slot)
        elif self.current is None:
            self.discarded_words += 1
            return
        lanes = unpack_lanes(data)
        for channel, sample in enumerate(lanes):
            self.current.lanes[channel].append(sample)
            self.energies[channel].update(sample)
        self.dispatched += 1
        if self.current.complete():
            self.current.finish()
            self.chirps.append(self.current)
            self.current = None

    def discard_current(self, overrun=False, cut=False):
        # Without a cause (a BIST start) the chirp goes uncounted.
        if self.current is None:
            return
        self.current = None
        if overrun or cut:
            self.discarded_chirps += 1
            self.registers.discard_chirp(overrun, cut)

    def overrun(self):
        self.discard_current(overrun=True)

    def adc_reset(self):
        # The core discards the chirp being filled and keeps the registers.
        self.discard_current(cut=True)

    def bist_start(self):
        self.discard_current()

    def start_chirp(self, slot):
        settings = self.registers.chirp_start()
        corners = [energy.start_corner() for energy in self.energies]
        energies = [energy.start_energy() for energy in self.energies]
        latest = [energy.latest_energy() for energy in self.energies]
        self.current = Chirp(slot, self.registers.chirp_length, corners, energies, latest,
                             settings)
        self.chirp_starts.append(slot)

    def run(self, slots, writes=()):
        """slots: (valid, first, data) per ADC slot; writes: (slot, address, data) in order."""
        pending = sorted(enumerate(writes), key=lambda item: (item[1][0], item[0]))
        position = 0
        for slot, (valid, first, data) in enumerate(slots):
            while position < len(pending) and pending[position][1][0] <= slot:
                _, (_, address, value) = pending[position]
                self.write_register(address, value)
                position += 1
            if valid:
                self.take_word(slot, first, data)
        for _, (_, address, value) in pending[position:]:
            self.write_register(address, value)
        return self.chirps


# SCHEDULE

class ChirpTiming:
    """Periods at which one chirp passes through the channel's memories."""

    def __init__(self, length, first):
        self.length = length
        self.first = first              # period of the chirp's first word
        self.discarded = False
        self.fills = []                 # fill write period of each sample
        self.line_base = 0
        self.store_base = 0
        self.queued = None              # the forward pass's last store write
        self.smooth_start = None
        self.ready = None               # the smoother's last line-buffer write
        self.load = None
        self.reads = []                 # readout read period of each sample

    def forward_read(self, index):
        last = self.length - 1
        if index + FORWARD_DELAY <= last:
            return self.fills[index + FORWARD_DELAY]
        return self.fills[last] + index + FORWARD_DELAY - last

    def wait(self):
        # L, the periods that the chirp waits in the queue for the smoother
        return self.smooth_start - self.queued - 1


class ScheduleResult:
    def __init__(self):
        self.chirps = []
        self.queue_needed = 0
        self.list_needed = 0
        self.ring_peak = 0
        self.fill_distance = None       # least periods from a readout read to the fill that reuses the word
        self.store_slack = None         # least periods from a smoother read to the forward write that reuses the word
        self.forward_collisions = 0

    def kept(self):
        return [chirp for chirp in self.chirps if not chirp.discarded]

    def overruns(self):
        return sum(1 for chirp in self.chirps if chirp.discarded)


class Schedule:
    """Sample-period timing of one channel's rings, chirp queue and readout list.

    Each phase-0 role (fill, forward read, forward write) and phase-1 role
    (smoother read, replacement write, readout read) acts once a period, as the
    port schedule allows. The ring count falls when the readout reads a word,
    a few cycles before the packer takes it, so it runs slightly below the
    sequencer's own count and the model absorbs a stall a few periods longer.
    """

    def __init__(self, depth=512, size=None):
        self.size = size if size is not None else BlockSize(depth)

    def run(self, chirps, stalls=()):
        """chirps: (idle periods before it, length) in input order;
        stalls: (first period, periods) in which the readout issues no read."""
        size = self.size
        slots = []
        for gap, length in chirps:
            if not size.chirp_min <= length <= size.chirp_max:
                raise ValueError(f"chirp of {length} samples outside {size.chirp_min} to {size.chirp_max}")
            slots.extend([None] * gap)
            slots.extend((length, n) for n in range(length))
        stalled = set()
        for first, periods in stalls:
            stalled.update(range(first, first + periods))

        result = ScheduleResult()
        ring_count = 0
        line_next = 0
        store_next = 0
        current = None
        queue = []
        listed = []
        smoother_free = 0
        reading = None
        forward_reads = set()
        line_fills = {}
        store_writes = {}
        period = 0
        while period < len(slots) or queue or listed or reading is not None or \
                any(chirp.ready is None for chirp in result.kept()):

            # INPUT AND FILL
            slot = slots[period] if period < len(slots) else None
            if slot is not None:
                length, n = slot
                if n == 0:
                    current = ChirpTiming(length, period)
                    current.line_base = line_next
                    result.chirps.append(current)
                if not current.discarded and ring_count >= size.line_words:
                    ring_count -= len(current.fills)
                    line_next = current.line_base
                    current.discarded = True
                if not current.discarded:
                    address = (current.line_base + n) % size.line_words
                    line_fills.setdefault(address, []).append((period, current, n))
                    current.fills.append(period)
                    ring_count += 1
                    line_next = (address + 1) % size.line_words
                    if n == length - 1:
                        self.forward_pass(current, store_next, forward_reads, store_writes, result)
                        store_next = (store_next + length) % size.store_words
                        queue.append(current)
            result.ring_peak = max(result.ring_peak, ring_count)

            # CHIRP QUEUE AND SMOOTHER
            if any(chirp.queued == period for chirp in queue):
                waiting = sum(1 for chirp in queue if chirp.queued < period)
                result.queue_needed = max(result.queue_needed, waiting + 1)
            if queue and period >= smoother_free and queue[0].queued < period:
                chirp = queue.pop(0)
                chirp.smooth_start = period
                chirp.ready = period + chirp.length - 1 + SMOOTH_WRITE
                smoother_free = period + chirp.length
                listed.append(chirp)

            # READOUT LIST AND READOUT
            if reading is None and listed and listed[0].ready < period:
                reading = listed.pop(0)
                reading.load = period
            if reading is not None and period not in stalled:
                reading.reads.append(period)
                ring_count -= 1
                if len(reading.reads) == reading.length:
                    reading = None
            if any(chirp.ready == period for chirp in listed):
                waiting = sum(1 for chirp in listed if chirp.ready < period)
                result.list_needed = max(result.list_needed, waiting + 1)

            period += 1

        self.reuse(line_fills, store_writes, result)
        return result

    def forward_pass(self, chirp, store_base, forward_reads, store_writes, result):
        chirp.store_base = store_base
        for index in range(chirp.length):
            read = chirp.forward_read(index)
            if read in forward_reads:
                result.forward_collisions += 1
            forward_reads.add(read)
            address = (store_base + index) % self.size.store_words
            store_writes.setdefault(address, []).append((read + FORWARD_WRITE, chirp, index))
        chirp.queued = chirp.forward_read(chirp.length - 1) + FORWARD_WRITE

    def reuse(self, line_fills, store_writes, result):
        # The next write to a word must come in a later period than the last
        # read of what it held, since writes come in phase 0 and reads in phase 1.
        for writes in line_fills.values():
            for (_, chirp, index), (reuse, _, _) in zip(writes, writes[1:]):
                if chirp.discarded:
                    continue
                distance = reuse - chirp.reads[index]
                if result.fill_distance is None or distance < result.fill_distance:
                    result.fill_distance = distance
        for writes in store_writes.values():
            writes.sort(key=lambda write: write[0])
            for (_, chirp, index), (reuse, _, _) in zip(writes, writes[1:]):
                read = chirp.smooth_start + chirp.length - 1 - index
                slack = reuse - read
                if result.store_slack is None or slack < result.store_slack:
                    result.store_slack = slack


# ACCESS TIMING

# An access started at slot S takes effect in the core domain no earlier than
# about S + 3 and is acknowledged by about S + 16. A first word offered at S - 8
# or earlier is dispatched before that, and one offered at S + 56 or later comes
# 40 slots after the acknowledge.
WRITE_CLEAR_BEFORE = 8
WRITE_CLEAR_AFTER = 56
COMMIT_AFTER_START = 40
WRITE_SPACING = 32


def check_write_timing(writes, chirp_starts):
    """Return the list of timing rules that the writes of a run break."""
    problems = []
    previous = None
    for slot, address, _ in writes:
        if slot == 0:
            continue
        if previous is not None and slot - previous < WRITE_SPACING:
            problems.append(f"write at slot {slot} follows the one at {previous} too closely")
        previous = slot
        for start in chirp_starts:
            if slot - WRITE_CLEAR_BEFORE < start < slot + WRITE_CLEAR_AFTER:
                problems.append(f"write of 0x{address:02x} at slot {slot} is too near "
                                f"the chirp start at slot {start}")
        if address == COMMIT:
            earlier = [start for start in chirp_starts if start <= slot]
            if earlier and slot - earlier[-1] < COMMIT_AFTER_START:
                problems.append(f"COMMIT at slot {slot} is too soon after the chirp start "
                                f"at slot {earlier[-1]}")
    return problems
