#!/usr/bin/env python3
import filecmp
import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_vectors
import stw_model as model

CASES = os.path.join(gen_vectors.PROJECT, "tests", "cases")
BUILD = os.path.join(gen_vectors.PROJECT, "build", "model", "cases")

failures = []


def check(name, condition, detail=""):
    if condition:
        print("PASS %s" % name)
    else:
        print("FAIL %s%s" % (name, ": " + detail if detail else ""))
        failures.append(name)


def read_vectors(name, widths):
    """Split each vector of a committed file back into its fields."""
    rows = []
    with open(os.path.join(CASES, name)) as handle:
        for text in handle:
            text = text.strip()
            if not text or text.startswith("//"):
                continue
            fields = []
            for width in widths:
                digits = (width + 3) // 4
                fields.append(int(text[:digits], 16))
                text = text[digits:]
            if text:
                raise ValueError("%s: line longer than its format" % name)
            rows.append(fields)
    return rows


def signed(value, width):
    return model.wrap_signed(value, width)


def angle_error(theta, c, s):
    exact = math.atan2(s, c) / (2 * math.pi) * 65536
    return (theta - exact + 32768) % 65536 - 32768


# COMMITTED VECTORS

def check_regenerated():
    names = gen_vectors.write_files(BUILD)
    missing = [n for n in names if not os.path.exists(os.path.join(CASES, n))]
    differing = [n for n in names if n not in missing
                 and not filecmp.cmp(os.path.join(CASES, n), os.path.join(BUILD, n), shallow=False)]
    check("vectors regenerate byte for byte", not missing and not differing,
          "missing %s, differing %s" % (missing, differing))


# CORDIC

def check_cordic():
    axes = {(32767, 0): 0, (0, 32767): 0x4000, (-32768, 0): 0x8000, (0, -32768): 0xC000,
            (23170, 23170): 0x2000, (-23170, -23170): 0xA000}
    wrong = [(c, s) for (c, s), theta in axes.items()
             if abs(signed(model.cordic(c, s) - theta, 16)) > 2]
    check("cordic axes and diagonals within 2 LSB", not wrong, str(wrong))

    # Table rounding alone adds up to 3.4 LSB, so full scale is held to 4 LSB, and the
    # datapath truncation is allowed to grow as 1 / magnitude below that.
    rng = random.Random(11)
    worst = 0.0
    squares = []
    mean = []
    for _ in range(20000):
        angle = rng.uniform(0, 2 * math.pi)
        magnitude = rng.uniform(4096, 32767)
        c = round(magnitude * math.cos(angle))
        s = round(magnitude * math.sin(angle))
        error = angle_error(model.cordic(c, s), c, s)
        worst = max(worst, abs(error) - 32768 / magnitude)
        if magnitude >= 16384:
            squares.append(error * error)
            mean.append(error)
    check("cordic error within 4 + 32768 / magnitude LSB", worst <= 4, "excess %.2f" % worst)
    rms = math.sqrt(sum(squares) / len(squares))
    bias = sum(mean) / len(mean)
    check("cordic full-scale rms below 1.25 LSB and bias below 0.25 LSB",
          rms < 1.25 and abs(bias) < 0.25, "rms %.2f, bias %.2f" % (rms, bias))

    rows = read_vectors("cordic.hex", (16, 16, 16))
    quadrants = {(signed(c, 16) >= 0, signed(s, 16) >= 0) for c, s, _ in rows}
    far = [abs(angle_error(t, signed(c, 16), signed(s, 16))) > 4
           for c, s, t in rows if math.hypot(signed(c, 16), signed(s, 16)) >= 16384]
    check("cordic.hex covers four quadrants, stays within 4 LSB at full scale",
          len(rows) >= 400 and len(quadrants) == 4 and not any(far))


# DEMODULATOR

def check_demod():
    unity = all(model.correct_sample(f, 0, 0x4000) == 16 * f for f in range(-2048, 2048))
    check("demod unity gain scales by 16", unity)
    top = model.correct_sample(2047, -2048, 0xFFFF)
    bottom = model.correct_sample(-2048, 2047, 0xFFFF)
    check("demod saturates both ways", top == 32767 and bottom == -32768)
    check("demod rounds toward minus infinity", model.correct_sample(-1, 0, 1) == -1)

    demodulator = model.Demodulator()
    position = demodulator.pair(0, 1000)
    position = demodulator.pair(1000, 0)
    check("demodulator pair gives a quarter fringe", position == 0x4000, hex(position))


# UNWRAP

def check_unwrap():
    rows = read_vectors("unwrap.hex", (16, 32))
    previous = 0
    total = 0
    consistent = True
    for theta, position in rows:
        step = signed(position - previous, 32)
        total += step
        consistent &= (position & 0xFFFF) == theta and -32768 <= step <= 32767
        consistent &= position == total & 0xFFFFFFFF
        previous = position
    lows = [signed(p, 32) for _, p in rows]
    check("unwrap fraction equals theta, steps within half a fringe", consistent)
    check("unwrap.hex crosses fringes both ways and below zero",
          len(rows) >= 300 and min(lows) < 0 and max(lows) > 0x20000)


# PHASE CODE AND NCO

def check_phase_code():
    rows = read_vectors("phase_code.hex", (32, 32, 4))
    exact = all(code == math.floor(Fraction(8 * r, inc)) for inc, r, code in rows)
    compare = all(code == model.phase_code_by_compare(inc, r) for inc, r, code in rows)
    edges = any(inc == 1 << 31 for inc, _, _ in rows) and any(r == inc - 1 for inc, r, _ in rows)
    check("phase code equals floor(8 r / inc) and the seven compares", exact and compare and edges)

    rows = read_vectors("nco_open.hex", (32, 8, 1, 4))
    timed = True
    counts = {}
    for inc, cycle, strobe, code in rows:
        crossed = (cycle + 1) * inc >> 32
        counts[inc] = crossed
        edge_time = Fraction(crossed << 32, inc)
        new_edge = crossed > cycle * inc >> 32
        timed &= strobe == int(new_edge)
        if strobe:
            timed &= code == math.floor(8 * (cycle + 1 - edge_time))
        else:
            timed &= code == 0
    check("nco strobes and codes match exact bit edge times", timed)
    check("nco strobe count equals cycles * inc / 2^32",
          all(counts[inc] == 200 * inc >> 32 for inc in gen_vectors.NCO_INCREMENTS))

    # the timebase loads TB_NOMINAL in its first cycle, so it runs one cycle behind
    matched = True
    for inc in gen_vectors.NCO_INCREMENTS:
        timebase = model.Timebase(nominal=inc)
        timebase.step()
        expected = [(s, c) for i, _, s, c in rows if i == inc]
        produced = [tuple(map(int, timebase.step()[:2])) for _ in range(len(expected))]
        matched &= produced == expected
    check("open-loop timebase follows nco_open.hex", matched)

    timebase = model.Timebase(nominal=1 << 31, rev_bits=5, slot_inc=0x01000000)
    starts = []
    for cycle in range(24):
        strobe, _, start = timebase.step()
        if start:
            starts.append(cycle)
    check("revolution start every rev_bits strobes, slot phase clears",
          starts == [10, 20] and timebase.slot_phase == 0x01000000 * (timebase.bit_count),
          str(starts))


def check_sine():
    table = model.SINE_TABLE
    shape = table[0] == 0 and table[64] == 127 and table[192] == -127
    odd = all(table[(p + 128) % 256] == -table[p] for p in range(256))
    close = all(abs(table[p] - 127 * math.sin(2 * math.pi * p / 256)) <= 0.5 for p in range(256))
    rows = read_vectors("sine.hex", (8,))
    check("sine table odd, within half an LSB, sine.hex matches",
          shape and odd and close and [signed(v, 8) for v, in rows] == table)

    phases = [model.reference_phase(bc, 0, 3) for bc in range(8)]
    check("reference phase turns once per 2^k bits", phases == [0, 32, 64, 96, 128, 160, 192, 224])


def check_lock():
    # a clock head 0.2 % slower than nominal, one sample every second cycle
    for k, inc_true, kp in ((3, 1 << 30, 6), (0, 3 << 29, 4)):
        timebase = model.Timebase(nominal=inc_true * 1002 // 1000, kp=kp, ki=0, k=k,
                                  loop_closed=True)
        phase = 0.0
        total = 0
        for cycle in range(150000):
            phase += inc_true / 2 ** (32 + k)
            h = round(100 * math.sin(2 * math.pi * phase)) if cycle % 2 == 0 else None
            timebase.step(h)
            if cycle >= 100000:
                total += timebase.inc
        error = abs(total / 50000 - inc_true) / inc_true
        check("closed loop locks at k = %d, increment %#x" % (k, inc_true),
              error < 2e-5 and not timebase.lock_lost, "relative error %.1e" % error)


# LOOP FILTER

def check_loop_filter():
    rows = read_vectors("loop_filter.hex", (16, 5, 5, 32, 32, 32, 32, 1))
    consistent = True
    high = low = 0
    for product, kp, ki, nominal, integ_in, integ_out, inc, clamped in rows:
        product = signed(product, 16)
        integ_expected = min(max(signed(integ_in, 32) + (product << ki), -(1 << 31)), (1 << 31) - 1)
        raw = nominal + (product << kp) + integ_expected
        consistent &= signed(integ_out, 32) == integ_expected and 0 <= inc <= 1 << 31
        if -(1 << 34) <= raw < 1 << 34:
            consistent &= clamped == int(raw < 0 or raw > 1 << 31)
            consistent &= inc == min(max(raw, 0), 1 << 31)
        high += clamped and inc == 1 << 31
        low += clamped and inc == 0
    check("loop filter integrator, clamp and clamped flag", consistent)
    check("loop_filter.hex clamps both ways", high > 0 and low > 0)

    check("loop filter at 2^31 is not clamped",
          model.loop_filter(0, 0, 0, 1 << 31, 0) == (0, 1 << 31, False))
    check("open loop ignores product and integrator",
          model.loop_filter(1000, 10, 10, 0x90000000, 5000, loop_closed=False)
          == (0, 1 << 31, True))


# ACTUATOR

def bench_delays():
    """Read the actuator delays that the bench's package declares."""
    found = {}
    with open(os.path.join(gen_vectors.PROJECT, "tb", "stw_model_pkg.sv")) as handle:
        for line in handle:
            words = line.replace("=", " ").replace(";", " ").split()
            if words[:2] == ["localparam", "int"] and words[2] in ("ACT_PERIOD", "ACT_CODE_EDGE", "POSITION_DELAY"):
                found[words[2]] = int(words[3])
    return found


def check_actuator():
    known = [
        ((100, 0, 0, 0, 0, 3, 2, -1, 2, 50, 40), (150, 100, 0x8087)),
        ((0x10000, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0), (0x10000, 0x10000, 0xFFFF)),
        ((-0x10000, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0), (-0x10000, -0x10000, 0x0000)),
        ((0, 0, 0, -1, 1, 1, 0, 0, 0, 0, 0), (-1, -1, 0x7FFF)),
        ((-1, 0, 0, 0, 0, 1, 0, 0, 4, 0, 0), (-1, -1, 0x7FFF)),
        ((0, 0x100, 0x300, 0x100, 0x8000, 0, 0, 0, 0, 0, 0), (0x280, 0x280, 0x8000)),
    ]
    wrong = [case for case, result in known if model.actuator_update(*case) != result]
    check("actuator hand-worked updates", not wrong, str(wrong))
    halfway = (37 << 23) | (1 << 22)
    check("correction interpolates half a slope halfway through a slot",
          model.slot_of(halfway) == 37 and model.fraction_of(halfway) == 0x8000
          and model.correction(-1000, -300, model.fraction_of(halfway)) == -1150)
    check("actuator open loop gives 0x8000",
          model.actuator_update(5, 0, 0, 0, 0, 1, 1, 1, 0, 7, 9, loop_closed=False) == (0, 0, 0x8000))

    cosines = list(range(4, 400, 4))
    check("update 0 sees no pair and its frame waits for dac_sclk",
          model.update_schedule(0, cosines, 3) == (0, 19) and model.update_schedule(0, cosines, 16) == (0, 16))
    check("update 1 sees the pairs whose cosine came by edge 99",
          model.update_schedule(1, cosines, 2) == (24, 138))
    check("the bench's actuator delays equal the model's", bench_delays() == {
        "ACT_PERIOD": model.ACT_PERIOD, "ACT_CODE_EDGE": model.ACT_CODE_EDGE,
        "POSITION_DELAY": model.POSITION_DELAY}, str(bench_delays()))

    rows = read_vectors("actuator.hex", (32, 32, 32, 16, 16, 16, 16, 16, 5, 24, 24, 24, 24, 16))
    saturated_error = any(abs(signed(r[12], 24)) >= (1 << 23) - 1 for r in rows)
    saturated_code = {r[13] for r in rows} >= {0, 0xFFFF}
    check("actuator.hex saturates error and code both ways", saturated_error and saturated_code)


# TEMPLATES AND HEADS

def check_templates():
    word = model.template_word
    template = [word(1, 4, 0xA5F0), word(2, 4, 0), word(3, 3, 0), word(4, 3, 0x2),
                word(4, 3, 0x1), word(1, 1, 0x8000), word(0, 0, 0), word(1, 4, 0xFFFF)]
    expected = [1, 0, 1, 0, 0, 1, 1, 1, 1, 0, 1, 1, 0, 1, 0, 0, 0, 1, 0]
    check("template fields by hand", model.window_bits(template, 5, 6) == expected)
    check("track field longer than 16 bits leads with zeros",
          model.window_bits([word(2, 18, 0)], 0xFFFF, 0) == [0, 0, 1] + [0] * 15)

    rows = read_vectors("template_cases.hex", (16, 10, 24))
    matched = len(rows) >= 3
    for number, (track_id, sector, count) in enumerate(rows):
        image = [w for w, in read_vectors("template_%d.hex" % number, (32,))]
        bits = [b for b, in read_vectors("template_%d_bits.hex" % number, (1,))]
        matched &= len(image) == 512 and len(bits) == count
        matched &= model.window_bits(image, track_id, sector) == bits
    check("template files and bit sequences agree", matched)


def run_head(head, cycles, strobe_every=2, rev_bits=1000, enable=lambda cycle: True):
    """Drive one head with a regular strobe; return per-cycle (window, level, strobe)."""
    bit_count = 0
    trace = []
    for cycle in range(cycles):
        strobe = cycle % strobe_every == 0
        start = False
        if strobe:
            bit_count += 1
            if bit_count == rev_bits:
                bit_count = 0
                start = True
        window, level = head.step(strobe, start, enable(cycle))
        trace.append((window, level, strobe, bit_count))
    return trace


def windows_of(trace):
    """Return (first bit count, per-strobe levels) of each window."""
    found = []
    for index, (window, level, strobe, bit_count) in enumerate(trace):
        if window and (index == 0 or not trace[index - 1][0]):
            found.append((bit_count, []))
        if window and strobe:
            found[-1][1].append(level)
    return found


def check_heads():
    track_id, _, fields = gen_vectors.template_cases()[0]
    image = fields + [0] * (512 - len(fields))

    head = model.HeadChannel(image, head_offset=10, wedge_period=300, wedge_count=3,
                             track_id=track_id)
    found = windows_of(run_head(head, 2 * 2500))
    starts = [start for start, _ in found]
    expected = [10, 310, 610] * 2 + [10, 310]
    sectors = [0, 1, 2] * 2 + [0, 1]
    check("wedges start at head offset plus period, up to wedge count", starts == expected,
          str(starts))
    check("window carries the template of its sector",
          all(bits == model.window_bits(image, track_id, sector)
              for (_, bits), sector in zip(found, sectors)))

    head = model.HeadChannel(image, head_offset=10, wedge_period=60, wedge_count=8,
                             track_id=track_id)
    found = windows_of(run_head(head, 2 * 1000))
    check("wedge start inside a window is ignored, sector still advances",
          [s for s, _ in found] == [10, 130, 250, 370]
          and found[1][1] == model.window_bits(image, track_id, 2))

    head = model.HeadChannel(image, head_offset=10, wedge_period=300, wedge_count=3,
                             track_id=track_id)
    trace = run_head(head, 2 * 1000, enable=lambda cycle: not 2 * 40 <= cycle < 2 * 400)
    found = windows_of(trace)
    check("disable closes the window at once, next wedge opens again",
          not trace[80][0] and trace[79][0] and [s for s, _ in found] == [10, 610])

    cases = [
        (((1, 1, 0, 0), (0, 0, 1, 5)), (1, 0b11, 5)),
        (((0, 0, 1, 3), (1, 0, 0, 0)), (1, 0b00, 3)),
        (((0, 0, 0, 0), (1, 1, 0, 0)), (1, 0b11, 0)),
        (((0, 0, 0, 0), (0, 0, 1, 6)), (0, 0b00, 6)),
        (((1, 0, 0, 0), (1, 1, 1, 2)), (1, 0b10, 2)),
    ]
    check("head word gate, edge data and phase", all(model.pack_word(*a) == b for a, b in cases))

    # end to end at the top rate and at a rate with uneven strobes
    clean = True
    for inc in (1 << 31, 3 << 29, 0x12345678):
        timebase = model.Timebase(nominal=inc, rev_bits=700)
        head = model.HeadChannel(image, head_offset=3, wedge_period=200, wedge_count=3,
                                 track_id=track_id)
        cycles = []
        for _ in range(4000):
            strobe, code, start = timebase.step()
            window, level = head.step(strobe, start, True)
            cycles.append((window, level, strobe, code))
        for earlier, later in zip(cycles[0::2], cycles[1::2]):
            gate, data, _ = model.pack_word(earlier, later)
            if gate and not (earlier[0] and later[0]):
                clean &= data in (0b00, 0b11)
            if not gate:
                clean &= data == 0
    check("no word holds two edges, window edges add no transition", clean)


def main():
    check_regenerated()
    check_cordic()
    check_demod()
    check_unwrap()
    check_phase_code()
    check_sine()
    check_lock()
    check_loop_filter()
    check_actuator()
    check_templates()
    check_heads()

    if failures:
        print("%d check(s) failed" % len(failures))
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
