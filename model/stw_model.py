import math


# BIT HELPERS

def wrap_signed(value, width):
    half = 1 << (width - 1)
    return ((value + half) & ((1 << width) - 1)) - half


def wrap_unsigned(value, width):
    return value & ((1 << width) - 1)


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


# RESET AND REGISTER TIMING
# Rising edges counted from the release of rst_n, or from the clk edge at
# which a CONTROL write takes effect.

WRITE_EDGE = 4              # clk edges from the 48th spi_sclk edge of a frame
CLK_RELEASE_EDGE = 3        # forwarded clocks, first DAC frame, SPI ready
ADC_RELEASE_EDGE = 3        # adc_clk edge writing the first valid entry
ADC_RESET_EDGE = 1          # adc_clk edge writing the first invalid entry


def first_edge_after(edge_times, time):
    """Index of the first edge later than time."""
    return next(index for index, edge in enumerate(edge_times) if edge > time)


def adc_reset_samples(adc_edge_times, set_time, clear_time):
    """First invalid and first valid sample of a CONTROL.adc_reset pulse.

    Edge m writes the sample that stands on the pins at that edge, which is
    the one presented after edge m - 1.
    """
    first_invalid = first_edge_after(adc_edge_times, set_time) + ADC_RESET_EDGE - 2
    first_valid = first_edge_after(adc_edge_times, clear_time) + ADC_RELEASE_EDGE - 2
    return first_invalid, first_valid


# DEMODULATOR

def correct_sample(sample, offset, gain):
    difference = wrap_signed(sample, 12) - wrap_signed(offset, 12)
    return saturate((difference * wrap_unsigned(gain, 16)) >> 10, 16)


def round_half_up(value):
    return math.floor(value + 0.5)


CORDIC_ANGLES = [round_half_up(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]


def cordic(c, s):
    x = wrap_signed(c, 16)
    y = wrap_signed(s, 16)
    if x < 0:
        x, y, z = -x, -y, 0x8000
    else:
        z = 0

    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        x = wrap_signed(x, 18)
        y = wrap_signed(y, 18)
        z = wrap_unsigned(z, 16)

    return z


def unwrap(position, theta):
    difference = wrap_signed(theta - position, 16)
    return wrap_unsigned(position + difference, 32)


class Demodulator:
    def __init__(self, offset_sin=0, offset_cos=0, gain_sin=0x4000, gain_cos=0x4000):
        self.offset_sin = offset_sin
        self.offset_cos = offset_cos
        self.gain_sin = gain_sin
        self.gain_cos = gain_cos
        self.position = 0

    def pair(self, f_sin, f_cos):
        s = correct_sample(f_sin, self.offset_sin, self.gain_sin)
        c = correct_sample(f_cos, self.offset_cos, self.gain_cos)
        theta = cordic(c, s)
        self.position = unwrap(self.position, theta)
        return self.position


# TIMEBASE

SINE_TABLE = [round_half_up(127 * math.sin(2 * math.pi * p / 256)) for p in range(256)]

INCREMENT_LIMIT = 1 << 31


def reference_phase(bit_count, acc, k):
    return ((((bit_count & 0xFF) << 8) | (acc >> 24)) >> k) & 0xFF


def mixer(h, bit_count, acc, k):
    return wrap_signed(wrap_signed(h, 8) * SINE_TABLE[reference_phase(bit_count, acc, k)], 16)


def loop_filter(product, kp, ki, nominal, integ, loop_closed=True):
    """Return (integ, inc, clamped) after one product."""
    product = wrap_signed(product, 16)
    integ = wrap_signed(integ, 32)
    if loop_closed:
        integ = saturate(integ + (product << ki), 32)
        raw = wrap_signed(wrap_unsigned(nominal, 32) + (product << kp) + integ, 35)
    else:
        integ = 0
        raw = wrap_unsigned(nominal, 32)
    inc = min(max(raw, 0), INCREMENT_LIMIT)
    clamped = raw < 0 or raw > INCREMENT_LIMIT
    return integ, inc, clamped


def phase_code(inc, remainder):
    return (8 * remainder) // inc


def phase_code_by_compare(inc, remainder):
    return sum(1 for j in range(1, 8) if 8 * remainder >= j * inc)


def nco_step(acc, inc):
    total = acc + inc
    return wrap_unsigned(total, 32), total >> 32


def slot_of(slot_phase):
    return (slot_phase >> 23) & 0x1FF


def fraction_of(slot_phase):
    return (slot_phase >> 7) & 0xFFFF


class Timebase:
    """One call of step() is one clk edge of the released datapath."""

    def __init__(self, nominal=0x40000000, kp=0, ki=0, k=0, rev_bits=500000,
                 slot_inc=0, loop_closed=False):
        self.nominal = nominal
        self.kp = kp
        self.ki = ki
        self.k = k
        self.rev_bits = rev_bits
        self.slot_inc = slot_inc
        self.loop_closed = loop_closed

        self.acc = 0
        self.inc = 0
        self.integ = 0
        self.bit_count = 0
        self.slot_phase = 0
        self.product = 0
        self.product_new = False
        self.lock_lost = False
        self.clamped = False

    def step(self, h=None):
        # Every register below loads from the values before this edge.
        acc, carry = nco_step(self.acc, self.inc)
        strobe = carry == 1
        code = phase_code(self.inc, acc) if strobe else 0

        revolution_start = False
        bit_count = self.bit_count
        slot_phase = self.slot_phase
        if strobe:
            if bit_count == wrap_unsigned(self.rev_bits - 1, 24):
                bit_count = 0
                slot_phase = 0
                revolution_start = True
            else:
                bit_count = wrap_unsigned(bit_count + 1, 24)
                slot_phase = wrap_unsigned(slot_phase + self.slot_inc, 32)

        # The product term is held between samples, the integrator moves once per product.
        integ = self.integ
        if self.loop_closed:
            product = self.product
            if self.product_new:
                integ = saturate(integ + (product << self.ki), 32)
            raw = wrap_signed(self.nominal + (product << self.kp) + integ, 35)
        else:
            integ = 0
            raw = self.nominal
        inc = min(max(raw, 0), INCREMENT_LIMIT)
        self.clamped = raw < 0 or raw > INCREMENT_LIMIT
        self.lock_lost = self.lock_lost or self.clamped

        if h is not None:
            self.product = mixer(h, self.bit_count, self.acc, self.k)
        self.product_new = h is not None

        self.acc = acc
        self.inc = inc
        self.integ = integ
        self.bit_count = bit_count
        self.slot_phase = slot_phase
        return strobe, code, revolution_start


# CORRECTION AND ACTUATOR

def correction(offset, slope, fraction):
    return wrap_signed(offset, 32) + ((wrap_signed(slope, 16) * wrap_unsigned(fraction, 16)) >> 16)


# Update timing in clk edges from the datapath's release edge
ACT_PERIOD = 120
ACT_CODE_EDGE = 16
POSITION_DELAY = 20


def update_schedule(update, cosine_edges, sclk_rise):
    """Return (pairs seen, frame edge) of an update, given any edge at which dac_sclk rises."""
    sample_edge = ACT_PERIOD * update
    seen = sum(1 for edge in cosine_edges if edge + POSITION_DELAY < sample_edge)
    ready = sample_edge + ACT_CODE_EDGE
    return seen, ready + (sclk_rise - ready) % 4


def actuator_update(target, position, offset, slope, fraction, kp, ki, kd, shift,
                    integ, error_prev, loop_closed=True):
    """Return (integ, error, code) of one update."""
    if not loop_closed:
        return 0, 0, 0x8000

    total = wrap_signed(target, 32) + correction(offset, slope, fraction) - wrap_signed(position, 32)
    error = saturate(wrap_signed(total, 34), 24)
    integ = saturate(wrap_signed(integ, 24) + error, 24)
    derivative = saturate(error - wrap_signed(error_prev, 24), 24)
    u = wrap_signed(error * wrap_signed(kp, 16) + integ * wrap_signed(ki, 16)
                    + derivative * wrap_signed(kd, 16), 42)
    code = wrap_unsigned(saturate(u >> (shift & 0x1F), 16) + 0x8000, 16)
    return integ, error, code


# HEAD TEMPLATES

FIELD_END = 0
FIELD_LITERAL = 1
FIELD_TRACK = 2
FIELD_SECTOR = 3
FIELD_BURST = 4


def template_word(field, length, argument):
    return ((field & 0xF) << 28) | ((length & 0xFFF) << 16) | (argument & 0xFFFF)


def field_of(word):
    return (word >> 28) & 0xF


def length_of(word):
    return max((word >> 16) & 0xFFF, 2)


def gray(value):
    return value ^ (value >> 1)


def field_bit(word, i, track_id, sector):
    field = field_of(word)
    argument = word & 0xFFFF
    length = length_of(word)
    if field == FIELD_LITERAL:
        return (argument >> (15 - (i % 16))) & 1
    if field in (FIELD_TRACK, FIELD_SECTOR):
        code = gray(track_id & 0xFFFF) if field == FIELD_TRACK else gray(sector & 0x3FF)
        position = length - 1 - i
        return (code >> position) & 1 if position <= 15 else 0
    if field == FIELD_BURST:
        return 1 - (i & 1) if (argument >> (track_id & 3)) & 1 else 0
    raise ValueError("word %08x closes the window" % word)


def is_field(word):
    return FIELD_LITERAL <= field_of(word) <= FIELD_BURST


def window_bits(template, track_id, sector):
    bits = []
    for word in template:
        if not is_field(word):
            break
        bits.extend(field_bit(word, i, track_id, sector) for i in range(length_of(word)))
    return bits


class HeadChannel:
    """Wedge scheduler and template sequencer of one head, one call per core cycle."""

    def __init__(self, template, head_offset=0, wedge_period=0x1000, wedge_count=0x80,
                 track_id=0):
        self.template = list(template) + [0] * (512 - len(template))
        self.head_offset = head_offset
        self.wedge_period = wedge_period
        self.wedge_count = wedge_count
        self.track_id = track_id

        self.bit_count = 0
        self.sector = 0
        self.next_start = head_offset
        self.window = False
        self.word_index = 0
        self.bit_index = 0
        self.wedge_sector = 0

    def level(self):
        if not self.window:
            return 0
        return field_bit(self.template[self.word_index], self.bit_index,
                         self.track_id, self.wedge_sector)

    def step(self, strobe, revolution_start, enable):
        """Return (window, level) of this core cycle."""
        if not enable:
            self.window = False

        if strobe:
            window_before = self.window
            if self.window:
                self.bit_index += 1
                if self.bit_index == length_of(self.template[self.word_index]):
                    self.bit_index = 0
                    self.word_index += 1
                    if self.word_index == 512 or not is_field(self.template[self.word_index]):
                        self.window = False

            if revolution_start:
                self.bit_count = 0
                self.sector = 0
                self.next_start = self.head_offset
            else:
                self.bit_count = wrap_unsigned(self.bit_count + 1, 24)

            if self.bit_count == self.next_start and self.sector < self.wedge_count:
                # A start at the strobe that closes the window is ignored, because the
                # window is still open before that strobe.
                if enable and not window_before and is_field(self.template[0]):
                    self.window = True
                    self.word_index = 0
                    self.bit_index = 0
                    self.wedge_sector = self.sector
                self.sector = wrap_unsigned(self.sector + 1, 10)
                self.next_start = wrap_unsigned(self.next_start + self.wedge_period, 24)

        return self.window, self.level()


# HEAD OUTPUT

def pack_word(earlier, later):
    """Pack two cycles (window, level, strobe, code) of one head into (gate, data, phase)."""
    window_a, level_a, strobe_a, code_a = earlier
    window_b, level_b, strobe_b, code_b = later
    if strobe_a and strobe_b:
        raise ValueError("two bit edges in one word")

    gate = window_a or window_b
    if gate:
        bit_a = level_a if window_a else level_b
        bit_b = level_b if window_b else level_a
    else:
        bit_a = bit_b = 0
    phase = code_a if strobe_a else code_b if strobe_b else 0
    return int(gate), bit_a | (bit_b << 1), phase
