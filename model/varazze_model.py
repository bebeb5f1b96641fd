import math

FIR_TAPS = 3


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def field(word, low, width, signed=False):
    value = (word >> low) & ((1 << width) - 1)
    return wrap(value, width) if signed else value


def round_half_up(value):
    return int(math.floor(value + 0.5))


# tables

SINE_TABLE = [round_half_up(32767 * math.sin(2 * math.pi * (i + 0.5) / 2048)) for i in range(512)]
PILOT_TABLE = [round_half_up(65 * math.sin(2 * math.pi * (i + 0.5) / 256)) for i in range(64)]
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def quarter_wave(table, index, bits):
    quarter = len(table)
    low = index & (quarter - 1)
    quadrant = (index >> (bits - 2)) & 3
    if quadrant == 0:
        return table[low]
    if quadrant == 1:
        return table[quarter - 1 - low]
    if quadrant == 2:
        return -table[low]
    return -table[quarter - 1 - low]


def nco_sin(angle):
    return quarter_wave(SINE_TABLE, angle & 2047, 11)


def nco_cos(angle):
    return nco_sin((angle + 512) & 2047)


def pilot_sin(phase):
    return quarter_wave(PILOT_TABLE, phase & 255, 8)


def pilot_cos(phase):
    return pilot_sin((phase + 64) & 255)


def pilot_value(phase32):
    index = (phase32 >> 24) & 255
    return pilot_cos(index), pilot_sin(index)


# memory images

def seg_word(samples):
    word = 0
    for lane, (i, q) in enumerate(samples):
        word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * lane)
    return word


def seg_samples(word):
    return [(field(word, 32 * lane, 16, True), field(word, 32 * lane + 16, 16, True)) for lane in range(4)]


def plan_band(freq, taps):
    word = freq & 0xFFFFFFFF
    for j, h in enumerate(taps):
        word |= (h & 0xFFFF) << (32 + 16 * j)
    return word


def plan_word(band0, band1):
    return band0 | (band1 << 128)


def plan_fields(word, band):
    part = (word >> (128 * band)) & ((1 << 128) - 1)
    freq = part & 0xFFFFFFFF
    taps = [field(part, 32 + 16 * j, 16, True) for j in range(4)]
    return freq, taps


def seq_entry(start, length, loops, plan):
    return (start & 255) | ((length & 255) << 8) | ((loops & 63) << 16) | ((plan & 63) << 22)


def seq_fields(entry):
    return field(entry, 0, 8), field(entry, 8, 8), field(entry, 16, 6), field(entry, 22, 6)


# sequencer

def play_order(seq_table, first, last, repeat, limit=100000):
    order = []
    entry = first
    while True:
        order.append(entry)
        if len(order) >= limit:
            break
        if entry == last:
            if not repeat:
                break
            entry = first
        else:
            entry = (entry + 1) & 63
    return order


def entry_words(entry_value):
    start, length, loops, _ = seq_fields(entry_value)
    if length == 0 and loops == 0:
        loops = 1
    words = []
    for _ in range(loops + 1):
        for w in range(length + 1):
            words.append((start + w) & 255)
    return words


def playback_samples(order, seq_table, segment_memories, plan_memory):
    stream = []
    for entry in order:
        value = seq_table[entry]
        plan = plan_memory[seq_fields(value)[3]]
        first = True
        for word_address in entry_words(value):
            lanes = [seg_samples(memory[word_address]) for memory in segment_memories]
            for lane in range(4):
                stream.append({"x": [lanes[band][lane] for band in range(2)], "plan": plan, "first": first})
                first = False
    return stream


# band sample path

class BandState:
    def __init__(self):
        self.history = [(0, 0)] * (FIR_TAPS - 1)
        self.taps = [0, 0, 0, 0]
        self.freq = 0
        self.phase = 0
        self.correction_phase = 0


def fir_sum(taps, window):
    middle = (FIR_TAPS + 1) // 2
    total = 0
    for j in range(middle - 1):
        total += taps[j] * (window[j] + window[FIR_TAPS - 1 - j])
    total += taps[middle - 1] * window[middle - 1]
    return total


def band_step(state, x, plan, band, correction=0):
    if plan is not None:
        state.freq, state.taps = plan_fields(plan, band)
    sample = x if x is not None else (0, 0)
    window = [sample] + state.history
    state.history = window[:FIR_TAPS - 1]

    rails = []
    for rail in range(2):
        total = fir_sum(state.taps, [s[rail] for s in window])
        rails.append(sat((total + (1 << 13)) >> 14, 16))
    y_i, y_q = rails

    angle = ((state.phase + state.correction_phase) & 0xFFFFFFFF) >> 21
    cosine = nco_cos(angle)
    sine = nco_sin(angle)
    d_i = (y_i * cosine - y_q * sine + (1 << 18)) >> 19
    d_q = (y_i * sine + y_q * cosine + (1 << 18)) >> 19

    state.phase = (state.phase + state.freq) & 0xFFFFFFFF
    state.correction_phase = (state.correction_phase + correction) & 0xFFFFFFFF
    return d_i, d_q


# x is None while the sequencer is stopped
IDLE_SAMPLE = {"x": [None, None], "plan": None, "first": False}


def band_outputs(stream, states, head=8, tail=8):
    rows = []
    for sample in [IDLE_SAMPLE] * head + stream + [IDLE_SAMPLE] * tail:
        row = [band_step(states[band], sample["x"][band], sample["plan"], band) for band in range(2)]
        rows.append((row, sample["first"]))
    return rows


# DAC words are offset binary: the two's complement word with bit 11 inverted
def offset_binary(value):
    return (value & 0xFFF) ^ 0x800


def output_word(data, pilots):
    d_i, d_q = data
    p_i = sum(p[0] for p in pilots)
    p_q = sum(p[1] for p in pilots)
    return offset_binary(sat(d_i + p_i, 12)), offset_binary(sat(d_q + p_q, 12))


# estimator

def goertzel(samples, coef_c, coef_s, shift):
    s1 = 0
    s2 = 0
    for value in samples:
        x = value >> shift
        s0 = wrap(x + ((coef_c * s1) >> 10) - s2, 20)
        s2 = s1
        s1 = s0
    re = wrap(s1 - ((coef_c * s2) >> 11), 22)
    im = wrap((coef_s * s2) >> 11, 22)
    return re, im


def cordic(re, im):
    x = wrap(re, 24)
    y = wrap(im, 24)
    z = 0
    if x < 0:
        x = wrap(-x, 24)
        y = wrap(-y, 24)
        z = 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = wrap(x + (y >> i), 24), wrap(y - (x >> i), 24), (z + angle) & 0xFFFF
        else:
            x, y, z = wrap(x - (y >> i), 24), wrap(y + (x >> i), 24), (z - angle) & 0xFFFF
    return z, (x >> 8) & 0xFFFF


def bin_results(window, coefs, shift):
    results = []
    for coef_c, coef_s in coefs:
        re, im = goertzel(window, coef_c, coef_s, shift)
        results.append(cordic(re, im))
    return results


class TrackingLoop:
    def __init__(self):
        self.enable = [0, 0]
        self.started = [False, False]
        self.difference = [0, 0]
        self.integrator = [0, 0]
        self.err = [0, 0]
        self.corr = [0, 0]
        self.held = [1, 1]
        self.refs = [0, 0, 0, 0]
        self.mag_min = [0, 0]
        self.kp = [0, 0]
        self.ki = [0, 0]

    def set_enable(self, band, value):
        if value and not self.enable[band]:
            self.started[band] = False
        self.enable[band] = value

    def clear(self, band):
        self.integrator[band] = 0

    def update(self, results):
        for band in range(2):
            phase1, mag1 = results[2 * band]
            phase2, mag2 = results[2 * band + 1]
            live = self.enable[band] and mag1 >= self.mag_min[band] and mag2 >= self.mag_min[band]
            if live:
                e1 = wrap(phase1 - self.refs[2 * band], 16)
                e2 = wrap(phase2 - self.refs[2 * band + 1], 16)
                if not self.started[band]:
                    self.difference[band] = wrap(e2 - e1, 16) & 0x1FFFF
                    self.started[band] = True
                else:
                    step = wrap(e2 - e1 - (self.difference[band] & 0xFFFF), 16)
                    self.difference[band] = (self.difference[band] + step) & 0x1FFFF
                err = wrap(e1 + (self.difference[band] >> 1), 16)
            else:
                err = 0
            self.integrator[band] = sat(self.integrator[band] + err * self.ki[band], 40)
            u = err * self.kp[band] + self.integrator[band]
            self.corr[band] = sat(-(u >> 16), 24)
            self.err[band] = err
            self.held[band] = 0 if live else 1
        return list(self.corr)
