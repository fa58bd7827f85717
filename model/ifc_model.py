#!/usr/bin/env python3
# cuyahoga-ifc reference model

import argparse
import sys

import numpy as np

MAX_DELAY = 240
LAG_MIN = -128
LAG_MAX = 128
WINDOW_FIRST = 128
WINDOW_LENGTH = 256
SNAPSHOT_LENGTH = 512


# Integer helpers

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def leading_one(value):
    if value <= 0:
        return 0
    return value.bit_length() - 1


def clamp_delay(delay):
    return min(delay & 0xFF, MAX_DELAY)


# Settings clamps

def clamp_err_latency(value):
    return max(8, min(32, value & 0x3F))


def clamp_track_window(value):
    return max(6, min(14, value & 0xF))


def clamp_power_shift(value):
    value &= 0xF
    if value == 0:
        return 1
    return min(12, value)


# Rounding to 8 bits

def round8(sample):
    return saturate((sample + 8) >> 4, 8)


# Farrow filter, one component

def farrow(a, b, c, e, mu):
    g3 = -a + 3 * b - 3 * c + e
    g2 = 3 * a - 6 * b + 3 * c
    g1 = -2 * a - 3 * b + 6 * c - e
    h2 = g2 + ((g3 * mu) >> 8)
    h1 = g1 + ((h2 * mu) >> 8)
    h0 = (h1 * mu) >> 8
    return saturate(b + ((h0 * 683) >> 12), 12)


def farrow_complex(taps, mu):
    a, b, c, e = taps
    f_i = farrow(a[0], b[0], c[0], e[0], mu)
    f_q = farrow(a[1], b[1], c[1], e[1], mu)
    return (f_i, f_q)


# Combiner

def combine(main, farrow_out, weight):
    m_i, m_q = main
    f_i, f_q = farrow_out
    w_i, w_q = weight
    re = m_i * 8 + ((w_i * f_i - w_q * f_q + 1024) >> 11)
    im = m_q * 8 + ((w_i * f_q + w_q * f_i + 1024) >> 11)
    return (saturate(re, 16), saturate(im, 16))


# Validity of output k after a restart

def first_valid_output(delay_main, delay_div):
    return max(clamp_delay(delay_main) + 1, clamp_delay(delay_div) + 3)


# Data path, output k

def output_sample(main, div, k, delay_main, delay_div, mu, weight, period=None):
    dm = clamp_delay(delay_main)
    dd = clamp_delay(delay_div)

    def pick(stream, index):
        if period is not None:
            index %= period
        return stream[index]

    m = pick(main, k - dm - 1)
    taps = [pick(div, k - dd - t) for t in range(4)]
    f = farrow_complex(taps, mu & 0xFF)
    return combine(m, f, weight)


def output_stream(main, div, delay_main, delay_div, mu, weight, period):
    return [output_sample(main, div, k, delay_main, delay_div, mu, weight, period)
            for k in range(period)]


# Slot stream as written into the buffers

def written_slots(samples):
    main = []
    div = []
    for main_valid, div_valid, m, d in samples:
        if not (main_valid or div_valid):
            continue
        main.append(m if main_valid else (0, 0))
        div.append(d if div_valid else (0, 0))
    return main, div


# Acquisition sweep

def correlate(main8, div8, lag):
    re = 0
    im = 0
    for n in range(WINDOW_FIRST, WINDOW_FIRST + WINDOW_LENGTH):
        m_i, m_q = main8[n]
        d_i, d_q = div8[n + lag]
        re += m_i * d_i + m_q * d_q
        im += m_q * d_i - m_i * d_q
    return re, im


def magnitude(re, im):
    a = abs(re)
    b = abs(im)
    return max(a, b) + (min(a, b) >> 1)


def sweep(main8, div8):
    main_i = np.array([s[0] for s in main8], dtype=np.int64)
    main_q = np.array([s[1] for s in main8], dtype=np.int64)
    div_i = np.array([s[0] for s in div8], dtype=np.int64)
    div_q = np.array([s[1] for s in div8], dtype=np.int64)
    window = slice(WINDOW_FIRST, WINDOW_FIRST + WINDOW_LENGTH)
    mags = {}
    for lag in range(LAG_MIN, LAG_MAX + 1):
        shifted = slice(WINDOW_FIRST + lag, WINDOW_FIRST + lag + WINDOW_LENGTH)
        re = int(np.sum(main_i[window] * div_i[shifted] + main_q[window] * div_q[shifted]))
        im = int(np.sum(main_q[window] * div_i[shifted] - main_i[window] * div_q[shifted]))
        mags[lag] = magnitude(re, im)
    return mags


def sweep_passes(lanes):
    return -(-(LAG_MAX - LAG_MIN + 1) // lanes)


def lane_lag(sweep_pass, lane, lanes):
    lag = LAG_MIN + sweep_pass * lanes + lane
    return lag, lag > LAG_MAX


def peak_search(mags):
    peak = LAG_MIN
    for lag in range(LAG_MIN, LAG_MAX + 1):
        if mags[lag] > mags[peak]:
            peak = lag
    previous = mags.get(peak - 1, 0)
    following = mags.get(peak + 1, 0)
    return peak, mags[peak], previous, following


def status_magnitude(mag):
    return (mag >> 11) & 0xFFFF


# Confirmation and delay split

def confirmed(first_peak, second_peak):
    return abs(second_peak - first_peak) <= 1


def confirm_delays(peak):
    tau = -peak * 256
    delay_main = max(0, peak) + 8
    delay_div = delay_main - peak
    return tau, delay_main, delay_div


def split_tau(tau, delay_main):
    delay_div = delay_main + (tau >> 8)
    mu = tau & 0xFF
    in_range = 0 <= delay_div <= MAX_DELAY
    return delay_div, mu, in_range


# Tracking discriminator and PI step

def discriminator(early, late):
    total = early + late
    if total == 0:
        return 0
    n = leading_one(total)
    return saturate(((late - early) << 8) >> n, 12)


def pi_step(error, integrator, tau, kp, ki):
    integrator = saturate(integrator + error, 20)
    step = (error >> kp) + (integrator >> ki)
    return integrator, tau - step, step


def loss_of_lock(errors):
    run = 0
    for error in errors:
        run = run + 1 if abs(error) >= 255 else 0
        if run >= 4:
            return True
    return False


def tracking_window(main_aligned, farrow_aligned, start, length, lag):
    re = 0
    im = 0
    for n in range(start, start + length):
        m_i, m_q = (round8(v) for v in main_aligned[n])
        d_i, d_q = (round8(v) for v in farrow_aligned[n + lag])
        re += m_i * d_i + m_q * d_q
        im += m_q * d_i - m_i * d_q
    return magnitude(re, im)


# Weight loop

def error_input(error, negate):
    if negate:
        return saturate(-error, 10)
    return error


def lms_step(accumulator, error, x, step):
    e_i, e_q = error
    x_i, x_q = x
    p_re = e_i * x_i + e_q * x_q
    p_im = e_q * x_i - e_i * x_q
    acc_i = saturate(accumulator[0] + (p_re << step), 32)
    acc_q = saturate(accumulator[1] + (p_im << step), 32)
    return (acc_i, acc_q)


def weight_of(accumulator):
    return (accumulator[0] >> 16, accumulator[1] >> 16)


def accumulator_from_weight(weight):
    return (weight[0] << 16, weight[1] << 16)


# Branch power and fade

def power_step(accumulator, sample, shift):
    i, q = sample
    p = i * i + q * q
    return accumulator + (((p << 8) - accumulator) >> clamp_power_shift(shift))


def power_of(accumulator):
    return (accumulator >> 16) & 0xFFFF


def power_trace(samples, shift, accumulator=0):
    trace = []
    for sample in samples:
        accumulator = power_step(accumulator, sample, shift)
        trace.append(power_of(accumulator))
    return trace, accumulator


class FadeDetector:
    def __init__(self, fade_level=256, recover_level=512, holdoff=1024):
        self.fade_level = fade_level
        self.recover_level = recover_level
        self.holdoff = holdoff
        self.fade = False
        self.count = 0

    def step(self, power_main, power_div):
        if not self.fade:
            if power_main < self.fade_level or power_div < self.fade_level:
                self.fade = True
                self.count = 0
        else:
            if power_main >= self.recover_level and power_div >= self.recover_level:
                self.count += 1
                if self.count >= self.holdoff:
                    self.fade = False
            else:
                self.count = 0
        return self.fade


# Hex files read by the testbench

def read_stream(path):
    samples = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            word = int(line, 16)
            samples.append(unpack_sample(word))
    return samples


def pack_sample(main_valid, div_valid, main, div):
    word = (int(main_valid) << 49) | (int(div_valid) << 48)
    word |= (main[1] & 0xFFF) << 36
    word |= (main[0] & 0xFFF) << 24
    word |= (div[1] & 0xFFF) << 12
    word |= div[0] & 0xFFF
    return word


def unpack_sample(word):
    main = (to_signed(word >> 24, 12), to_signed(word >> 36, 12))
    div = (to_signed(word, 12), to_signed(word >> 12, 12))
    return bool((word >> 49) & 1), bool((word >> 48) & 1), main, div


# Command line

def parse_pair(text):
    first, second = text.split(",")
    return int(first, 0), int(second, 0)


def command_farrow(arguments):
    taps = [parse_pair(t) for t in arguments.taps]
    print("F = %d %d" % farrow_complex(taps, arguments.mu))


def command_output(arguments):
    samples = read_stream(arguments.stream)
    main, div = written_slots(samples)
    period = len(main)
    weight = parse_pair(arguments.weight)
    first = first_valid_output(arguments.delay_main, arguments.delay_div)
    print("first valid output k = %d" % first)
    for k in range(arguments.first, arguments.first + arguments.count):
        y = output_sample(main, div, k, arguments.delay_main, arguments.delay_div,
                          arguments.mu, weight, period)
        print("%6d %7d %7d" % (k, y[0], y[1]))


def command_sweep(arguments):
    samples = read_stream(arguments.stream)
    main, div = written_slots(samples)
    period = len(main)
    start = arguments.start
    main8 = [tuple(round8(v) for v in main[(start + n) % period]) for n in range(SNAPSHOT_LENGTH)]
    div8 = [tuple(round8(v) for v in div[(start + n) % period]) for n in range(SNAPSHOT_LENGTH)]
    mags = sweep(main8, div8)
    peak, mag, previous, following = peak_search(mags)
    tau, delay_main, delay_div = confirm_delays(peak)
    print("peak %d mag %d prev %d next %d" % (peak, mag, previous, following))
    print("status mag 0x%04x prev 0x%04x next 0x%04x" %
          (status_magnitude(mag), status_magnitude(previous), status_magnitude(following)))
    print("on confirmation tau %d delay_main %d delay_div %d" % (tau, delay_main, delay_div))
    print("sweep of %d passes at %d lanes" % (sweep_passes(arguments.lanes), arguments.lanes))


def command_track(arguments):
    integrator = arguments.integrator
    tau = arguments.tau
    error = discriminator(arguments.early, arguments.late)
    integrator, tau, step = pi_step(error, integrator, tau, arguments.kp, arguments.ki)
    delay_div, mu, in_range = split_tau(tau, arguments.delay_main)
    print("e %d integ %d u %d tau %d delay_div %d mu %d%s" %
          (error, integrator, step, tau, delay_div, mu, "" if in_range else " out of range"))


def command_lms(arguments):
    weight = parse_pair(arguments.weight)
    error = parse_pair(arguments.error)
    error = (error_input(error[0], arguments.negate), error_input(error[1], arguments.negate))
    x = parse_pair(arguments.x)
    accumulator = lms_step(accumulator_from_weight(weight), error, x, arguments.step)
    print("acc %d %d weight %d %d" % (accumulator + weight_of(accumulator)))


def command_confirm(arguments):
    if confirmed(arguments.first, arguments.second):
        tau, delay_main, delay_div = confirm_delays(arguments.second)
        print("confirmed: tau %d delay_main %d delay_div %d" % (tau, delay_main, delay_div))
    else:
        print("not confirmed: sweep again with p1 = %d" % arguments.second)


def main(argv):
    parser = argparse.ArgumentParser(prog="ifc_model")
    commands = parser.add_subparsers(dest="command", required=True)

    farrow_parser = commands.add_parser("farrow", help="Farrow output of four taps")
    farrow_parser.add_argument("mu", type=int)
    farrow_parser.add_argument("taps", nargs=4, help="I,Q of a b c e")
    farrow_parser.set_defaults(run=command_farrow)

    output_parser = commands.add_parser("output", help="combined outputs of a stream file")
    output_parser.add_argument("stream")
    output_parser.add_argument("--delay-main", type=int, default=8)
    output_parser.add_argument("--delay-div", type=int, default=8)
    output_parser.add_argument("--mu", type=int, default=0)
    output_parser.add_argument("--weight", default="0,0")
    output_parser.add_argument("--first", type=int, default=0)
    output_parser.add_argument("--count", type=int, default=16)
    output_parser.set_defaults(run=command_output)

    sweep_parser = commands.add_parser("sweep", help="acquisition sweep of a stream file")
    sweep_parser.add_argument("stream")
    sweep_parser.add_argument("--start", type=int, default=0)
    sweep_parser.add_argument("--lanes", type=int, default=3)
    sweep_parser.set_defaults(run=command_sweep)

    track_parser = commands.add_parser("track", help="one tracking window end")
    track_parser.add_argument("early", type=int)
    track_parser.add_argument("late", type=int)
    track_parser.add_argument("--tau", type=int, default=0)
    track_parser.add_argument("--integrator", type=int, default=0)
    track_parser.add_argument("--kp", type=int, default=3)
    track_parser.add_argument("--ki", type=int, default=6)
    track_parser.add_argument("--delay-main", type=int, default=8)
    track_parser.set_defaults(run=command_track)

    lms_parser = commands.add_parser("lms", help="one weight update")
    lms_parser.add_argument("--weight", default="0,0")
    lms_parser.add_argument("--error", required=True)
    lms_parser.add_argument("--x", required=True)
    lms_parser.add_argument("--step", type=int, default=4)
    lms_parser.add_argument("--negate", action="store_true")
    lms_parser.set_defaults(run=command_lms)

    confirm_parser = commands.add_parser("confirm", help="confirmation rule of two peaks")
    confirm_parser.add_argument("first", type=int)
    confirm_parser.add_argument("second", type=int)
    confirm_parser.set_defaults(run=command_confirm)

    arguments = parser.parse_args(argv)
    arguments.run(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
