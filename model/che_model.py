from collections import namedtuple

# REGISTER RESET VALUES
THRESH_RESET = 0x00000004
BLEND_RESET = 0x000000C0
TAPS_RESET = 0x00400080
CHAN_EN_RESET = 0x000000FF

Descriptor = namedtuple("Descriptor", "channel order subcarriers symbols")
MinislotResult = namedtuple("MinislotResult", "dec_beats rc_beats excluded pilot_kept c2")


# NUMBER FORMATS
def round_shift(value, shift):
    if shift <= 0:
        return value * (1 << -shift)
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    if bits < 1:
        raise ValueError(f"saturation width {bits} is not positive")
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def clz(value, width):
    if value < 0 or value >= 1 << width:
        raise ValueError(f"{value} does not fit in {width} unsigned bits")
    return width - value.bit_length()


def to_signed(code, bits):
    code &= (1 << bits) - 1
    return code - (1 << bits) if code >> (bits - 1) else code


def check_code(value, bits, name):
    if not -(1 << (bits - 1)) <= value < 1 << (bits - 1):
        raise ValueError(f"{name} = {value} is not a {bits}-bit two's complement code")


# CONFIGURATION
class Config:
    def __init__(self, thresh=THRESH_RESET, blend=BLEND_RESET, taps=TAPS_RESET, chan_en=CHAN_EN_RESET):
        self.registers = (thresh & 0xF, blend & 0x1FF, taps & 0x01FF01FF, chan_en & 0xFF)

    @property
    def thresh(self):
        return self.registers[0]

    @property
    def blend(self):
        return min(self.registers[1], 256)

    @property
    def tap0(self):
        return self.registers[2] & 0x1FF

    @property
    def tap1(self):
        return (self.registers[2] >> 16) & 0x1FF

    def enabled(self, channel):
        return (self.registers[3] >> channel) & 1 == 1


# DESCRIPTOR
def parse_descriptor(word):
    channel = word & 0x7
    code = (word >> 4) & 0x7
    order = min(max(code, 1), 6)
    subcarriers = ((word >> 8) & 0xF) + 1
    symbols = ((word >> 12) & 0xF) + 1
    return Descriptor(channel, order, subcarriers, symbols)


def make_descriptor(channel, order_code, subcarriers, symbols, reserved=0):
    word = channel | (order_code << 4) | ((subcarriers - 1) << 8) | ((symbols - 1) << 12)
    return word | (reserved & 0xFFFF0088)


# EQUALIZER
def equalize(c, y):
    c_i, c_q = c
    y_i, y_q = y
    x_i = sat(round_shift(c_i * y_i - c_q * y_q, 16), 12)
    x_q = sat(round_shift(c_i * y_q + c_q * y_i, 16), 12)
    return x_i, x_q


# SLICER
def slice_axis(v, m):
    width = 1 << (12 - m)
    half = 1 << (m - 1)
    cell = v // width
    if not -half <= cell < half:
        raise ValueError(f"axis value {v} lies outside the 12-bit range")
    offset = v - cell * width
    if cell == -half:
        distance = width - 1 - offset
    elif cell == half - 1:
        distance = offset
    else:
        distance = min(offset, width - 1 - offset)
    reliability = min(15, distance >> (7 - m))
    return cell + half, reliability, 2 * cell + 1


def slice(x, m):
    label_i, reliability_i, point_i = slice_axis(x[0], m)
    label_q, reliability_q, point_q = slice_axis(x[1], m)
    label = (label_q << m) | label_i
    return label, min(reliability_i, reliability_q), (point_i, point_q)


# RE-ESTIMATOR
def energy_reciprocal(e):
    z = clz(e, 13)
    return z, (1 << 25) // (e << z)


def estimate_sample(y, point, m):
    y_i, y_q = y
    a, b = point
    q_i = y_i * a + y_q * b
    q_q = y_q * a - y_i * b
    z, u = energy_reciprocal(a * a + b * b)
    shift = 24 - z - m
    return sat(round_shift(q_i * u, shift), 20), sat(round_shift(q_q * u, shift), 20)


def reestimate_subcarrier(samples, decisions, m, thresh):
    total_i = 0
    total_q = 0
    used = 0
    for y, (label, reliability, point) in zip(samples, decisions):
        if reliability < thresh:
            continue
        g_i, g_q = estimate_sample(y, point, m)
        total_i += g_i
        total_q += g_q
        used += 1
    return total_i, total_q, used


def count_reciprocal(n):
    return ((1 << 17) + n) // (2 * n)


def average(total, n):
    if not 1 <= n <= 16:
        raise ValueError(f"average over {n} samples")
    scale = count_reciprocal(n)
    return sat(round_shift(total[0] * scale, 20), 16), sat(round_shift(total[1] * scale, 20), 16)


# RECIPROCAL
def recip(z):
    z_i, z_q = z
    energy = z_i * z_i + z_q * z_q
    if energy == 0:
        return 32767, 0
    k = clz(energy, 32)
    mantissa = (energy << k) >> 20
    r = (1 << 23) // mantissa
    t = 19 - k
    return sat(round_shift(z_i * r, t), 16), sat(round_shift(-z_q * r, t), 16)


# COEFFICIENT GENERATOR
def coef_gen(c1, averages, config, channel):
    count = len(c1)
    pilot = [recip(c) for c in c1]
    chosen = [h if h is not None else p for h, p in zip(averages, pilot)]
    refined = []
    for j in range(count):
        left = chosen[max(j - 1, 0)]
        right = chosen[min(j + 1, count - 1)]
        smooth = tuple(
            sat(round_shift(config.tap0 * chosen[j][k] + config.tap1 * (left[k] + right[k]), 8), 16)
            for k in range(2))
        if averages[j] is None:
            blended = pilot[j]
        else:
            weight = config.blend
            blended = tuple(
                sat(round_shift(weight * smooth[k] + (256 - weight) * pilot[j][k], 8), 16)
                for k in range(2))
        refined.append(recip(blended) if config.enabled(channel) else c1[j])
    return refined


# BEAT PACKING
def pack_pair(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def unpack_pair(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_decision(x, label, reliability):
    return (x[0] & 0xFFF) | ((x[1] & 0xFFF) << 12) | (label << 24) | (reliability << 36)


def pack_beats(words, width):
    beats = []
    for start in range(0, len(words), 4):
        beat = 0
        for position, word in enumerate(words[start:start + 4]):
            beat |= word << (width * position)
        beats.append(beat)
    return beats


def unpack_beats(beats, width, count):
    mask = (1 << width) - 1
    return [(beats[j // 4] >> (width * (j % 4))) & mask for j in range(count)]


# MINISLOT
def process_minislot(desc, samples, c1, config):
    channel, m, subcarriers, symbols = parse_descriptor(desc)
    if len(samples) != subcarriers * symbols:
        raise ValueError(f"{len(samples)} samples for a {subcarriers} x {symbols} minislot")
    if len(c1) != subcarriers:
        raise ValueError(f"{len(c1)} first-pass coefficients for {subcarriers} subcarriers")
    for value in list(samples) + list(c1):
        check_code(value[0], 16, "I")
        check_code(value[1], 16, "Q")

    # first pass
    first = [slice(equalize(c1[j // symbols], y), m) for j, y in enumerate(samples)]

    # re-estimate
    averages = []
    excluded = 0
    for sub in range(subcarriers):
        rows = range(sub * symbols, (sub + 1) * symbols)
        total_i, total_q, used = reestimate_subcarrier(
            [samples[j] for j in rows], [first[j] for j in rows], m, config.thresh)
        excluded += symbols - used
        averages.append(average((total_i, total_q), used) if used else None)
    pilot_kept = averages.count(None)

    c2 = coef_gen(c1, averages, config, channel)

    # second pass
    decisions = []
    for j, y in enumerate(samples):
        x = equalize(c2[j // symbols], y)
        label, reliability, point = slice(x, m)
        decisions.append(pack_decision(x, label, reliability))

    dec_beats = pack_beats(decisions, 40)
    rc_beats = pack_beats([pack_pair(c) for c in c2], 32)
    return MinislotResult(dec_beats, rc_beats, excluded, pilot_kept, c2)
