#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

import numpy as np

# CONSTANTS
DECIMATION = 8
CAPTURE_SAMPLES = 3072
CAPTURE_PERIOD = 4800
CAPTURE_WORDS = 1536
CAPTURE_MACROS = 3
HYPOTHESES = 2571
HISTORY = 171
TIMINGS = 2400
CELLS = 1200
METRIC_WORDS = 400
METRIC_MAX = 1023
METRIC_LIMIT = 511
ZC_ROOT = 5
COVER_CODE = (1, 1, 1, 1, -1, -1, 1, 1, 1, -1, 1)
SYMBOL_OFFSETS = (0, 17, 34, 51, 69, 86, 103, 120, 137, 154, 171)
PAIRS = ((154, 171), (137, 154), (120, 137), (102, 120), (85, 102),
         (68, 85), (51, 68), (34, 51), (17, 34), (0, 17))
PAIR_SIGNS = (1, 1, 1, -1, 1, -1, 1, 1, -1, -1)
TURNED_PAIR = 3
M_LIMIT = 31
V_MAX = 450
GAIN_MAX = 63
AGC_HIGH = 96
AGC_LOW = 32
TRIM_BITS = 20
TRIM_MAX = (1 << TRIM_BITS) - 1
TRIM_RESET = 0x80000
CONFIG_RESET = 0x00245081
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_PATH = os.path.join(REPO, "rtl", "acq_tables_pkg.sv")


def clamp(value, low, high):
    return max(low, min(high, value))


def round_half_up(value):
    return int(math.floor(value + 0.5))


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# CONFIG FIELDS
CONFIG_FIELDS = {
    "captures": (0, 5),
    "shift": (5, 3),
    "agc": (8, 1),
    "gain": (9, 6),
    "ki": (16, 4),
    "kp": (20, 4),
}


def config_unpack(word):
    return {name: (word >> low) & ((1 << width) - 1)
            for name, (low, width) in CONFIG_FIELDS.items()}


def config_pack(**fields):
    word = config_unpack(CONFIG_RESET)
    word.update(fields)
    packed = 0
    for name, (low, width) in CONFIG_FIELDS.items():
        if not 0 <= word[name] < (1 << width):
            raise ValueError(f"CONFIG field {name} out of range: {word[name]}")
        packed |= word[name] << low
    return packed


# BINS AND TABLES
def bin_frequency(lanes, bin_index):
    return -30.0 + 60.0 * bin_index / (lanes - 1)


def bin_minus_set(lanes, bin_index):
    return bin_frequency(lanes, bin_index) < 0


def residual_offset(lanes, bin_index, single_reference=False):
    frequency = bin_frequency(lanes, bin_index)
    if single_reference:
        return frequency
    return frequency + 15.0 if bin_minus_set(lanes, bin_index) else frequency - 15.0


def npss_symbol():
    symbol = []
    for t in range(16):
        total = 0j
        for k in range(11):
            total += complex(math.cos(-math.pi * ZC_ROOT * k * (k + 1) / 11),
                             math.sin(-math.pi * ZC_ROOT * k * (k + 1) / 11)) \
                * complex(math.cos(2 * math.pi * (k - 5.5) * t / 16),
                          math.sin(2 * math.pi * (k - 5.5) * t / 16))
        symbol.append(total)
    return symbol


def reference_float(turn_khz):
    turned = []
    for t, value in enumerate(npss_symbol()):
        angle = 2 * math.pi * turn_khz * t / 240
        turned.append(value * complex(math.cos(angle), math.sin(angle)))
    return turned


def quantize_references(references):
    # p is the largest magnitude of any real or imaginary part of the set
    peak = max(max(abs(v.real), abs(v.imag)) for ref in references for v in ref)
    scale = 7.0 / peak
    return [[(round_half_up(v.real * scale), round_half_up(v.imag * scale)) for v in ref]
            for ref in references]


def compute_reference_tables():
    minus, plus = quantize_references([reference_float(-15.0), reference_float(15.0)])
    return {"minus": minus, "plus": plus}


def compute_single_reference():
    return quantize_references([reference_float(0.0)])[0]


def unit_phasor(angle):
    return (round_half_up(64 * math.cos(angle)), round_half_up(64 * math.sin(angle)))


def compute_segment_weights(lanes, bin_index, single_reference=False):
    offset = residual_offset(lanes, bin_index, single_reference)
    return [unit_phasor(-2 * math.pi * offset * s / 60) for s in range(4)]


def compute_turn_back(lanes, bin_index):
    return unit_phasor(-2 * math.pi * bin_frequency(lanes, bin_index) / 240)


REFERENCE_TABLES = compute_reference_tables()


def reference_table(minus, single_reference=False):
    if single_reference:
        return compute_single_reference()
    return REFERENCE_TABLES["minus" if minus else "plus"]


def corrupt_reference_table():
    real, imag = REFERENCE_TABLES["plus"][5]
    REFERENCE_TABLES["plus"][5] = (real + 1 if real < 7 else real - 1, imag)


def print_tables(lanes_list=(4, 5, 6, 7), out=sys.stdout):
    print("t   R-[t]       R+[t]", file=out)
    for t in range(16):
        minus = REFERENCE_TABLES["minus"][t]
        plus = REFERENCE_TABLES["plus"][t]
        print(f"{t:<3} {minus[0]:3d} {minus[1]:+3d}j   {plus[0]:3d} {plus[1]:+3d}j", file=out)
    for lanes in lanes_list:
        print(f"\nLANES {lanes}", file=out)
        print("bin  f_b kHz  set    W[0]        W[1]        W[2]        W[3]        R", file=out)
        for b in range(lanes):
            weights = compute_segment_weights(lanes, b)
            turn = compute_turn_back(lanes, b)
            text = "  ".join(f"{w[0]:4d}{w[1]:+4d}j" for w in weights)
            set_name = "minus" if bin_minus_set(lanes, b) else "plus "
            print(f"{b:<4} {bin_frequency(lanes, b):+7.2f}  {set_name}  {text}  "
                  f"{turn[0]:4d}{turn[1]:+4d}j", file=out)


# DECIMATION AND CAPTURE
def decimate(fe_i, fe_q):
    fe_i = np.asarray(fe_i, dtype=np.int64)
    fe_q = np.asarray(fe_q, dtype=np.int64)
    count = len(fe_i) // DECIMATION
    i = fe_i[:count * DECIMATION].reshape(count, DECIMATION).sum(axis=1) >> 7
    q = fe_q[:count * DECIMATION].reshape(count, DECIMATION).sum(axis=1) >> 7
    return i, q


def capture_window(i, q, capture):
    # The stream repeats cyclically when it is shorter than the run.
    index = (CAPTURE_PERIOD * capture + np.arange(CAPTURE_SAMPLES)) % len(i)
    return i[index], q[index]


def capture_words(i, q):
    words = []
    for w in range(CAPTURE_WORDS):
        word = ((int(q[2 * w + 1]) & 0xFF) << 24) | ((int(i[2 * w + 1]) & 0xFF) << 16) \
            | ((int(q[2 * w]) & 0xFF) << 8) | (int(i[2 * w]) & 0xFF)
        words.append((w % CAPTURE_MACROS, w // CAPTURE_MACROS, word))
    return words


def capture_peak(i, q):
    return int(max(np.abs(i).max(), np.abs(q).max()))


def agc_step(gain, peak, enabled):
    if not enabled:
        return gain
    if peak >= AGC_HIGH and gain > 0:
        return gain - 1
    if peak < AGC_LOW and gain < GAIN_MAX:
        return gain + 1
    return gain


# MATCHED FILTER
def segment_sums(i, q, table):
    n = np.arange(HYPOTHESES)[:, None] + np.arange(16)[None, :]
    x_re = i[n]
    x_im = q[n]
    r_re = np.array([v[0] for v in table], dtype=np.int64)
    r_im = np.array([v[1] for v in table], dtype=np.int64)
    s_re = (x_re * r_re + x_im * r_im).reshape(HYPOTHESES, 4, 4).sum(axis=2)
    s_im = (x_im * r_re - x_re * r_im).reshape(HYPOTHESES, 4, 4).sum(axis=2)
    return s_re >> 4, s_im >> 4


# BIN LANE
def lane_output(b_re, b_im, weights, shift):
    w_re = np.array([w[0] for w in weights], dtype=np.int64)
    w_im = np.array([w[1] for w in weights], dtype=np.int64)
    a_re = (b_re * w_re - b_im * w_im).sum(axis=1)
    a_im = (b_re * w_im + b_im * w_re).sum(axis=1)
    m_re = np.clip(a_re >> (6 + shift), -M_LIMIT, M_LIMIT)
    m_im = np.clip(a_im >> (6 + shift), -M_LIMIT, M_LIMIT)
    return m_re, m_im


def differential_sum(m_re, m_im, turn):
    h = np.arange(TIMINGS)
    z_re = np.zeros(TIMINGS, dtype=np.int64)
    z_im = np.zeros(TIMINGS, dtype=np.int64)
    for index, ((a, c), sign) in enumerate(zip(PAIRS, PAIR_SIGNS)):
        ar = m_re[h + HISTORY - a]
        ai = m_im[h + HISTORY - a]
        cr = m_re[h + HISTORY - c]
        ci = m_im[h + HISTORY - c]
        p_re = ar * cr + ai * ci
        p_im = ai * cr - ar * ci
        if index == TURNED_PAIR:
            p_re, p_im = ((p_re * turn[0] - p_im * turn[1]) >> 6,
                          (p_re * turn[1] + p_im * turn[0]) >> 6)
        z_re += sign * p_re
        z_im += sign * p_im
    return z_re, z_im


def magnitude(z_re, z_im):
    a_re = np.abs(z_re)
    a_im = np.abs(z_im)
    return np.maximum(a_re, a_im) + (np.minimum(a_re, a_im) >> 1)


def cell_values(mag):
    return np.maximum(mag[0::2], mag[1::2]) >> 6


def lane_pass(i, q, lanes, bin_index, shift, single_reference=False, turn_back=True, detail=False):
    minus = bin_minus_set(lanes, bin_index)
    b_re, b_im = segment_sums(i, q, reference_table(minus, single_reference))
    weights = compute_segment_weights(lanes, bin_index, single_reference)
    m_re, m_im = lane_output(b_re, b_im, weights, shift)
    turn = compute_turn_back(lanes, bin_index) if turn_back else (64, 0)
    z_re, z_im = differential_sum(m_re, m_im, turn)
    mag = magnitude(z_re, z_im)
    values = cell_values(mag)
    if not detail:
        return values
    return {"b_re": b_re, "b_im": b_im, "m_re": m_re, "m_im": m_im,
            "z_re": z_re, "z_im": z_im, "mag": mag, "v": values}


def capture_pass(i, q, lanes, shift, single_reference=False, turn_back=True):
    return np.stack([lane_pass(i, q, lanes, b, shift, single_reference, turn_back) for b in range(lanes)])


# ACCUMULATION AND PEAK
class Accumulator:
    def __init__(self, lanes):
        self.metrics = np.zeros((lanes, CELLS), dtype=np.int64)
        self.exponent = 0
        self.halve = False
        self.passes = 0
        self.pass_exponent = 0

    def add(self, values):
        self.pass_exponent = self.exponent
        if self.passes == 0:
            self.metrics = values.astype(np.int64).copy()
        else:
            stored = self.metrics >> 1 if self.halve else self.metrics
            self.metrics = stored + (values >> self.exponent)
        self.passes += 1
        self.halve = bool((self.metrics > METRIC_LIMIT).any())
        if self.halve:
            self.exponent += 1
        return self.metrics


def fixed_shift_metrics(values_per_capture, shift):
    total = None
    for values in values_per_capture:
        part = values >> shift
        total = part if total is None else total + part
    return np.minimum(total, METRIC_MAX)


def find_peak(metrics):
    # Cell-major order lets argmax return the lowest cell, then the lowest bin, on a tie.
    order = metrics.T.reshape(-1)
    best = int(np.argmax(order))
    lanes = metrics.shape[0]
    return int(order[best]), best // lanes, best % lanes


def peak_word(metric, cell, bin_index, exponent, tag=0):
    return (metric & 0x3FF) | (cell << 10) | (bin_index << 21) | ((exponent & 0x1F) << 24) \
        | ((tag & 0x7) << 29)


def metric_sum(metrics):
    return int(metrics.sum()) & 0xFFFFFF


def metric_words(metrics_lane):
    words = []
    for a in range(METRIC_WORDS):
        cells = metrics_lane[3 * a:3 * a + 3]
        words.append(int(cells[0]) | (int(cells[1]) << 10) | (int(cells[2]) << 20))
    return words


# FREQUENCY-LOCKED LOOP
def fll_error(real, imag):
    return (real * imag) >> 15


def fll_step(trim, previous, real, imag, ki, kp):
    error = fll_error(real, imag)
    trim = clamp(trim + (error >> ki) + ((error - previous) >> kp), 0, TRIM_MAX)
    return trim, error


def fll_run(pilots, ki, kp, trim=TRIM_RESET, previous=0):
    for real, imag in pilots:
        trim, previous = fll_step(trim, previous, real, imag, ki, kp)
    return trim, previous


# SLEEP UNIT
def temperature_step(trim, reference, temp, slopes):
    if reference < temp:
        trim = clamp(trim + slopes[reference >> 6], 0, TRIM_MAX)
        reference += 1
    elif reference > temp:
        trim = clamp(trim - slopes[(reference - 1) >> 6], 0, TRIM_MAX)
        reference -= 1
    return trim, reference


def temperature_run(trim, reference, temps, slopes):
    for temp in temps:
        trim, reference = temperature_step(trim, reference, temp, slopes)
    return trim, reference


# RUN
def run(fe_i, fe_q, config, lanes, pilots=(), single_reference=False, turn_back=True, keep=False):
    fields = config_unpack(config)
    captures = fields["captures"] + 1
    i_all, q_all = decimate(fe_i, fe_q)
    accumulator = Accumulator(lanes)
    gain = fields["gain"]
    gains = []
    values_per_capture = []
    metrics_per_pass = []
    for k in range(captures):
        gains.append(gain)
        i, q = capture_window(i_all, q_all, k)
        gain = agc_step(gain, capture_peak(i, q), fields["agc"])
        values = capture_pass(i, q, lanes, fields["shift"], single_reference, turn_back)
        metrics = accumulator.add(values)
        if keep:
            values_per_capture.append(values)
            metrics_per_pass.append(metrics.copy())
    metric, cell, bin_index = find_peak(accumulator.metrics)
    exponent = accumulator.pass_exponent
    trim, _ = fll_run(pilots, fields["ki"], fields["kp"])
    result = {
        "lanes": lanes,
        "captures": captures,
        "config": config,
        "metric": metric,
        "cell": cell,
        "bin": bin_index,
        "exponent": exponent,
        "peak": peak_word(metric, cell, bin_index, exponent),
        "metric_sum": metric_sum(accumulator.metrics),
        "metrics": accumulator.metrics,
        "gains": gains,
        "gain_after": gain,
        "pilots": len(pilots),
        "trim": trim,
    }
    if keep:
        result["values"] = values_per_capture
        result["metrics_per_pass"] = metrics_per_pass
    return result


# FILES
def read_hex(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle if line.strip()]


def read_case(case_dir):
    fe = read_hex(os.path.join(case_dir, "fe.hex"))
    fe_i = [sign_extend(word, 12) for word in fe]
    fe_q = [sign_extend(word >> 12, 12) for word in fe]
    pilots = [(sign_extend(word, 16), sign_extend(word >> 16, 16))
              for word in read_hex(os.path.join(case_dir, "pilots.hex"))]
    meta = read_hex(os.path.join(case_dir, "meta.hex"))
    return fe_i, fe_q, pilots, meta


def rtl_lanes(repo=REPO):
    path = os.path.join(repo, "rtl", "barrow_acq.sv")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+barrow_acq\b(.*?)\)\s*;", text, re.S)
    if module is None:
        return None
    match = re.search(r"\bLANES\s*=\s*(\d+)", module.group(1))
    return int(match.group(1)) if match else None


def default_lanes():
    return rtl_lanes() or 6


def case_lanes(case_dir):
    path = os.path.join(case_dir, "expect.txt")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*LANES\s+(\d+)", line)
                if match:
                    return int(match.group(1))
    return default_lanes()


def meta_lines(result, fe_lines):
    return [fe_lines, result["captures"], result["config"], result["peak"],
            result["metric_sum"], result["pilots"], result["trim"]] + result["gains"]


def write_lines(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(row + "\n")


def dump(directory, fe_i, fe_q, result, lanes):
    os.makedirs(directory, exist_ok=True)
    fields = config_unpack(result["config"])
    i_all, q_all = decimate(fe_i, fe_q)
    last = result["captures"] - 1
    for k in sorted({0, last}):
        i, q = capture_window(i_all, q_all, k)
        write_lines(os.path.join(directory, f"capture{k}_samples.txt"),
                    ["# s I Q"] + [f"{s} {int(i[s])} {int(q[s])}" for s in range(CAPTURE_SAMPLES)])
        write_lines(os.path.join(directory, f"capture{k}_words.txt"),
                    ["# w macro address word"] + [f"{w} {macro} {address} {word:08x}"
                     for w, (macro, address, word) in enumerate(capture_words(i, q))])
        for b in range(lanes):
            detail = lane_pass(i, q, lanes, b, fields["shift"], detail=True)
            write_lines(os.path.join(directory, f"capture{k}_lane{b}_B.txt"),
                        ["# n B0re B0im B1re B1im B2re B2im B3re B3im"]
                        + [f"{n} " + " ".join(f"{int(detail['b_re'][n, s])} {int(detail['b_im'][n, s])}"
                                            for s in range(4)) for n in range(HYPOTHESES)])
            write_lines(os.path.join(directory, f"capture{k}_lane{b}_M.txt"),
                        ["# n Mre Mim"] + [f"{n} {int(detail['m_re'][n])} {int(detail['m_im'][n])}"
                         for n in range(HYPOTHESES)])
            write_lines(os.path.join(directory, f"capture{k}_lane{b}_Z.txt"),
                        ["# h Zre Zim mag"]
                        + [f"{h} {int(detail['z_re'][h])} {int(detail['z_im'][h])} {int(detail['mag'][h])}"
                         for h in range(TIMINGS)])
    for b in range(lanes):
        write_lines(os.path.join(directory, f"lane{b}_v.txt"),
                    ["# cell v_c per capture"]
                    + [f"{c} " + " ".join(str(int(values[b, c])) for values in result["values"])
                     for c in range(CELLS)])
        write_lines(os.path.join(directory, f"lane{b}_metrics.txt"),
                    ["# cell metric after each pass"]
                    + [f"{c} " + " ".join(str(int(metrics[b, c])) for metrics in result["metrics_per_pass"])
                     for c in range(CELLS)])
        write_lines(os.path.join(directory, f"lane{b}_words.txt"),
                    ["# address word"] + [f"{a} {word:08x}" for a, word in enumerate(metric_words(result["metrics"][b]))])


def describe(result, out=sys.stdout):
    lanes = result["lanes"]
    fields = config_unpack(result["config"])
    print(f"LANES          {lanes}", file=out)
    print(f"captures       {result['captures']}", file=out)
    print(f"CONFIG         0x{result['config']:08x}  " +
          " ".join(f"{name}={value}" for name, value in fields.items()), file=out)
    print(f"PEAK           0x{result['peak']:08x}", file=out)
    print(f"  metric       {result['metric']}", file=out)
    print(f"  cell         {result['cell']}", file=out)
    print(f"  bin          {result['bin']} ({bin_frequency(lanes, result['bin']):+.2f} kHz)", file=out)
    print(f"  exponent     {result['exponent']}", file=out)
    print(f"METRIC_SUM     0x{result['metric_sum']:06x} ({result['metric_sum']})", file=out)
    print("fe_gain        " + " ".join(str(g) for g in result["gains"])
          + f" (after the run {result['gain_after']})", file=out)
    print(f"pilots         {result['pilots']}", file=out)
    print(f"FLL T          0x{result['trim']:05x}", file=out)


# SELF-TEST
def package_tables(path=PACKAGE_PATH):
    if not os.path.exists(path):
        raise AssertionError(f"{path} is missing, run model/gen_tables.py")
    with open(path) as handle:
        text = handle.read()
    entries = {}
    for key, name, negative, value in re.findall(
            r"^\s*(\d+)\s*:\s*(\w+)\s*=\s*(-?)\d+'s?d(\d+)\s*;", text, re.M):
        numbers = (int(key),) if name.startswith("ref_") else tuple(int(digit) for digit in key)
        entries[(name, numbers)] = -int(value) if negative else int(value)
    return entries


def selftest():
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)
        print(("ok   " if condition else "FAIL ") + message)

    # reference tables
    reference = compute_reference_tables()
    parts = [p for name in ("minus", "plus") for v in REFERENCE_TABLES[name] for p in v]
    check(REFERENCE_TABLES == reference, "reference tables in use equal a fresh computation")
    check(max(abs(p) for p in parts) == 7 and all(-7 <= p <= 7 for p in parts),
          "reference parts lie in -7..7 and reach 7")
    peak = max(max(abs(v.real), abs(v.imag)) for ref in (reference_float(-15.0), reference_float(15.0))
               for v in ref)
    margins = [abs((x * 7 / peak) % 1 - 0.5) for ref in (reference_float(-15.0), reference_float(15.0))
               for v in ref for x in (v.real, v.imag)]
    for lanes in range(4, 8):
        for b in range(lanes):
            for s in range(4):
                angle = -2 * math.pi * residual_offset(lanes, b) * s / 60
                margins += [abs((64 * math.cos(angle)) % 1 - 0.5), abs((64 * math.sin(angle)) % 1 - 0.5)]
            angle = -2 * math.pi * bin_frequency(lanes, b) / 240
            margins += [abs((64 * math.cos(angle)) % 1 - 0.5), abs((64 * math.sin(angle)) % 1 - 0.5)]
    check(min(margins) > 1e-6, f"no table value within 1e-6 of a rounding tie (closest {min(margins):.3g})")

    # package against model
    try:
        entries = package_tables()
        mismatches = []
        for t in range(16):
            for name, label in (("minus", "-"), ("plus", "+")):
                value = REFERENCE_TABLES[name][t]
                if entries.get((f"ref_{name}_re", (t,))) != value[0] or \
                        entries.get((f"ref_{name}_im", (t,))) != value[1]:
                    mismatches.append(f"R{label}[{t}]")
        for lanes in range(4, 8):
            for b in range(lanes):
                if entries.get(("bin_minus_set", (lanes, b)), 0) != int(bin_minus_set(lanes, b)):
                    mismatches.append(f"set({lanes},{b})")
                for s, w in enumerate(compute_segment_weights(lanes, b)):
                    if entries.get(("seg_cos", (lanes, b, s))) != w[0] or \
                            entries.get(("seg_sin", (lanes, b, s))) != w[1]:
                        mismatches.append(f"W({lanes},{b},{s})")
                turn = compute_turn_back(lanes, b)
                if entries.get(("turn_cos", (lanes, b))) != turn[0] or \
                        entries.get(("turn_sin", (lanes, b))) != turn[1]:
                    mismatches.append(f"R({lanes},{b})")
        check(not mismatches, "rtl/acq_tables_pkg.sv matches the model"
              + (f" (differs at {', '.join(mismatches[:6])})" if mismatches else ""))
    except AssertionError as error:
        check(False, str(error))

    # decimation range
    i, q = decimate([2047] * 8 + [-2048] * 8, [-2048] * 8 + [2047] * 8)
    check(list(i) == [127, -128] and list(q) == [-128, 127], "decimation spans -128..127 without saturation")

    # capture word packing
    words = capture_words(np.array([1, -1] * 1536), np.array([-128, 127] * 1536))
    check(words[4] == (1, 1, 0x7FFF8001) and words[2] == (2, 0, 0x7FFF8001),
          "capture word w sits in macro w mod 3 at address w div 3")

    # full-scale bound of v_c
    bound = (10 * 2 * M_LIMIT * M_LIMIT + (10 * 2 * M_LIMIT * M_LIMIT >> 1)) >> 6
    check(bound == V_MAX, f"v_c bound from the widths is {bound}")
    rng = np.random.default_rng(1)
    largest_v = 0
    largest_b = 0
    largest_m = 0
    for lanes in (4, 5, 6, 7):
        for trial in range(3):
            if trial == 0:
                phase = np.cumsum(rng.choice([0, 1], CAPTURE_SAMPLES)) % 4
                i = np.array([127, -128, -128, 127])[phase]
                q = np.array([127, 127, -128, -128])[phase]
            else:
                i = rng.choice([-128, 127], CAPTURE_SAMPLES)
                q = rng.choice([-128, 127], CAPTURE_SAMPLES)
            for b in range(lanes):
                detail = lane_pass(i.astype(np.int64), q.astype(np.int64), lanes, b, 0, detail=True)
                largest_v = max(largest_v, int(detail["v"].max()))
                largest_b = max(largest_b, int(np.abs(detail["b_re"]).max()), int(np.abs(detail["b_im"]).max()))
                largest_m = max(largest_m, int(np.abs(detail["m_re"]).max()), int(np.abs(detail["m_im"]).max()))
    check(largest_b <= 448 and largest_m == M_LIMIT,
          f"full-scale input keeps B within 10 bits (largest {largest_b}) and M clamps at 31")
    check(largest_v <= V_MAX, f"full-scale input keeps v_c at most {V_MAX} (largest seen {largest_v})")
    corners = [(31, 31), (-31, 31), (-31, -31), (31, -31)]
    peak_mag = 0
    for lanes in (4, 5, 6, 7):
        for b in range(lanes):
            turn = compute_turn_back(lanes, b)
            for pattern in range(4 ** 4):
                m_re = np.zeros(HYPOTHESES, dtype=np.int64)
                m_im = np.zeros(HYPOTHESES, dtype=np.int64)
                phase = 0
                for index, offset in enumerate(SYMBOL_OFFSETS):
                    phase = (phase + ((pattern >> (2 * (index % 4))) & 3)) % 4 if index else 0
                    m_re[offset] = corners[phase][0] * COVER_CODE[index]
                    m_im[offset] = corners[phase][1] * COVER_CODE[index]
                z_re, z_im = differential_sum(m_re, m_im, turn)
                peak_mag = max(peak_mag, int(magnitude(z_re[:1], z_im[:1])[0]))
    check(peak_mag >> 6 <= V_MAX, f"corner histories keep v_c at most {V_MAX} (largest {peak_mag >> 6})")

    # accumulation limits
    worst = 0
    exponent_ok = True
    for trial in range(200):
        accumulator = Accumulator(2)
        for k in range(32):
            if trial == 0:
                values = np.full((2, CELLS), V_MAX, dtype=np.int64)
            else:
                values = rng.integers(0, V_MAX + 1, (2, CELLS)) * (rng.random((2, CELLS)) < 0.5)
            stored_before = accumulator.metrics.copy()
            halve = accumulator.halve
            accumulator.add(values)
            if k and not halve:
                exponent_ok &= bool((stored_before <= METRIC_LIMIT).all())
            worst = max(worst, int(accumulator.metrics.max()))
    check(worst <= METRIC_MAX and exponent_ok,
          f"a metric never exceeds {METRIC_MAX} (largest {worst}) and unhalved metrics stay at 511 or less")
    accumulator = Accumulator(1)
    for k in range(3):
        accumulator.add(np.full((1, CELLS), 300, dtype=np.int64))
    check(accumulator.metrics[0, 0] == (600 >> 1) + (300 >> 1) and accumulator.pass_exponent == 1
          and accumulator.exponent == 1 and not accumulator.halve,
          "halving and exponent follow the pass that crossed 511")

    # peak tie rule
    metrics = np.zeros((3, CELLS), dtype=np.int64)
    metrics[2, 5] = 9
    metrics[1, 5] = 9
    metrics[0, 7] = 9
    check(find_peak(metrics) == (9, 5, 1), "a tie goes to the lower cell, then the lower bin")
    check(peak_word(1023, 1199, 6, 31) == 0x1FD2BFFF, "peak word packing")

    # frequency-locked loop
    check(fll_error(-32768, -32768) == 32768 and fll_error(-32768, 32767) == -32767,
          "pilot error spans -32767..32768 (17 bits)")
    trim, _ = fll_run([(32767, 32767)] * 64, 0, 0)
    check(trim == TRIM_MAX, "trim clamps at 2^20 - 1")
    trim, _ = fll_run([(-32768, 32767)] * 64, 0, 0)
    check(trim == 0, "trim clamps at 0")
    trim, previous = fll_step(TRIM_RESET, 0, 1000, -3000, 4, 2)
    check((trim, previous) == (TRIM_RESET + (-92 >> 4) + (-92 >> 2), -92), "one loop step by hand")

    # temperature correction
    slopes = [int(s) for s in rng.integers(-2048, 2048, 16)]
    undone = True
    for t in range(1023):
        start = 400000
        up, reference = temperature_step(start, t, t + 1, slopes)
        down, reference = temperature_step(up, reference, t, slopes)
        undone &= down == start and reference == t
    check(undone, "a step down undoes the same step up at every code")
    slopes_edge = [0] * 16
    slopes_edge[0] = 10
    slopes_edge[1] = 12
    trim = TRIM_RESET
    reference = 63
    temps = [64, 63] * 300
    trim, reference = temperature_run(trim, reference, temps, slopes_edge)
    check(trim == TRIM_RESET and reference == 63, "dither across codes 63 and 64 returns the trim exactly")
    # Slopes stay within 400 so that a full sweep can not reach the clamp.
    gentle = [int(s) for s in rng.integers(-400, 401, 16)]
    sweep, reference = temperature_run(TRIM_RESET, 0, [1023] * 1100, gentle)
    back, reference = temperature_run(sweep, reference, [0] * 1100, gentle)
    expected = TRIM_RESET + sum(gentle[t >> 6] for t in range(1023))
    check(back == TRIM_RESET and reference == 0, "a full sweep up and down returns the trim")
    check(sweep == expected, "the sweep adds the slope of the segment that holds each lower code")

    # two references
    same = True
    for lanes in (4, 5, 6, 7):
        same &= compute_segment_weights(lanes, 0, True) == compute_segment_weights(lanes, lanes - 1, True)
        same &= compute_segment_weights(lanes, 0) != compute_segment_weights(lanes, lanes - 1)
    check(same, "outer lanes share their weights with one reference and differ with two")

    print(f"{len(failures)} failure(s)")
    return not failures


def main():
    parser = argparse.ArgumentParser(
        description="Usage: acq_model.py CASE_DIR [--dump DIR] | --tables | --selftest. "
                    "Bit-exact model of the Barrow-ACQ arithmetic.")
    parser.add_argument("case", nargs="?", help="case folder with fe.hex, pilots.hex and meta.hex")
    parser.add_argument("--lanes", type=int, help="LANES (default: the case's expect.txt, else the RTL)")
    parser.add_argument("--dump", metavar="DIR", help="write intermediate values for RTL debugging")
    parser.add_argument("--tables", action="store_true", help="print the constant tables")
    parser.add_argument("--selftest", action="store_true", help="run the unit checks")
    parser.add_argument("--corrupt-table", action="store_true",
                        help="change R+[5] by one before running, to show that the checks catch it")
    args = parser.parse_args()

    if args.corrupt_table:
        corrupt_reference_table()
    if args.tables:
        print_tables()
    if args.selftest:
        if not selftest():
            return 1
    if args.case is None:
        if not (args.tables or args.selftest):
            parser.error("give a case folder, --tables or --selftest")
        return 0

    lanes = args.lanes or case_lanes(args.case)
    fe_i, fe_q, pilots, meta = read_case(args.case)
    result = run(fe_i, fe_q, meta[2], lanes, pilots, keep=args.dump is not None)
    describe(result)
    if args.dump:
        dump(args.dump, fe_i, fe_q, result, lanes)
    expected = meta_lines(result, len(fe_i))
    if meta != expected:
        names = ["fe lines", "captures", "CONFIG", "PEAK", "METRIC_SUM", "pilots", "FLL T"] + \
            [f"fe_gain {k}" for k in range(result["captures"])]
        for index, name in enumerate(names):
            got = meta[index] if index < len(meta) else None
            if got != expected[index]:
                print(f"meta.hex differs at [{index}] {name}: file {got} model {expected[index]}")
        return 1
    print("meta.hex agrees with the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
