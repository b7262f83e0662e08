#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acq_model as model

# FRAME LAYOUT
SAMPLE_RATE = 1920.0
PERIOD = 38400
FRAME = 19200
SUBFRAME = 1920
USEFUL = 128
NPSS_SUBFRAME = 5
NPSS_FIRST = 3
ONE_CAPTURE_LINES = model.CAPTURE_SAMPLES * model.DECIMATION
CASES_DIR = os.path.join(model.REPO, "tests", "cases")


def symbol_layout():
    layout = []
    position = 0
    for subframe in range(10):
        for symbol in range(14):
            prefix = 10 if symbol % 7 == 0 else 9
            layout.append((subframe, symbol, prefix, position + prefix))
            position += prefix + USEFUL
    return layout


LAYOUT = symbol_layout()
NPSS_USEFUL = [useful for subframe, symbol, prefix, useful in LAYOUT
               if subframe == NPSS_SUBFRAME and symbol >= NPSS_FIRST]
NPSS_OFFSETS = [useful - NPSS_USEFUL[0] for useful in NPSS_USEFUL]


def npss_sequence():
    k = np.arange(11)
    return np.exp(-1j * np.pi * model.ZC_ROOT * k * (k + 1) / 11)


def ofdm_symbol(signal, amplitudes, useful_start, prefix):
    # The prefix is the same sum of tones continued backwards, as for the NB-IoT downlink.
    first = math.ceil(useful_start - prefix)
    last = math.ceil(useful_start + USEFUL)
    time = np.arange(first, last)
    tones = np.arange(len(amplitudes)) - 5.5
    waveform = np.exp(2j * np.pi * np.outer(time - useful_start, tones) / USEFUL) @ amplitudes
    np.add.at(signal, time % len(signal), waveform)


def timing_position(hypothesis):
    # Decimated sample j is centred on front-end sample 8j + 3.5.
    return model.DECIMATION * hypothesis + (model.DECIMATION - 1) / 2


def downlink(hypothesis, frequency, rng, data=True, npss_offsets=None, length=PERIOD):
    signal = np.zeros(length, dtype=complex)
    npss = npss_sequence()
    first = timing_position(hypothesis)
    offsets = NPSS_OFFSETS if npss_offsets is None else npss_offsets
    frame_start = first - NPSS_USEFUL[0]

    for frame in range(length // FRAME):
        for index, offset in enumerate(offsets):
            amplitudes = np.zeros(12, dtype=complex)
            amplitudes[:11] = model.COVER_CODE[index] * npss
            prefix = 10 if NPSS_FIRST + index == 7 else 9
            ofdm_symbol(signal, amplitudes, first + frame * FRAME + offset, prefix)
        if not data:
            continue
        for subframe, symbol, prefix, useful in LAYOUT:
            if subframe == NPSS_SUBFRAME and symbol >= NPSS_FIRST:
                continue
            amplitudes = (rng.choice([-1.0, 1.0], 12) + 1j * rng.choice([-1.0, 1.0], 12)) / math.sqrt(2)
            ofdm_symbol(signal, amplitudes, frame_start + frame * FRAME + useful, prefix)

    time = np.arange(length)
    return signal * np.exp(2j * np.pi * frequency * time / SAMPLE_RATE)


def add_noise(signal, snr_db, rng):
    # SNR is the NPSS power (11 unit tones) over the noise power in 180 kHz.
    noise_power = 11.0 * (SAMPLE_RATE / 180.0) / 10 ** (snr_db / 10)
    noise = rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal))
    return signal + noise * math.sqrt(noise_power / 2)


def quantize(signal, rms):
    scale = rms * math.sqrt(2) / math.sqrt(np.mean(np.abs(signal) ** 2))
    fe_i = np.clip(np.round(signal.real * scale), -2047, 2047).astype(np.int64)
    fe_q = np.clip(np.round(signal.imag * scale), -2047, 2047).astype(np.int64)
    return fe_i, fe_q


def make_pilots(count, error, amplitude, noise, rng):
    values = amplitude * np.exp(1j * error) + noise * (rng.standard_normal(count)
                                                       + 1j * rng.standard_normal(count))
    real = np.clip(np.round(values.real), -32768, 32767).astype(int)
    imag = np.clip(np.round(values.imag), -32768, 32767).astype(int)
    return list(zip(real.tolist(), imag.tolist()))


# CASES
def case_table(lanes):
    centre = lanes // 2
    top = lanes - 1
    return {
        "workload": dict(captures=2, cell=517, fraction=0.0, bin=centre, snr=3.0, rms=150,
                         shift=0, agc=1, gain=40, ki=4, kp=2, seed=11,
                         pilots=(128, 0.03, 9000, 900)),
        "single": dict(captures=1, cell=1199, fraction=0.0, bin=1, snr=6.0, rms=500,
                       shift=2, agc=0, gain=22, ki=3, kp=1, seed=12,
                       pilots=(64, -0.05, 12000, 1500)),
        "runs32": dict(captures=32, cell=301, fraction=0.0, bin=top - 1, snr=-3.0, rms=130,
                       ceiling=31, shift=0, agc=1, gain=58, ki=5, kp=3, seed=13,
                       pilots=(256, -0.02, 8000, 2500)),
        "bin_p30": dict(captures=2, cell=844, fraction=0.0, bin=top, snr=6.0, rms=300,
                        shift=1, agc=0, gain=40, ki=4, kp=2, seed=14,
                        pilots=(96, 0.04, 10000, 1000)),
        "bin_m30": dict(captures=2, cell=95, fraction=0.0, bin=0, snr=6.0, rms=300,
                        shift=1, agc=0, gain=40, ki=0, kp=0, seed=15,
                        pilots=(200, -0.6, 30000, 3000)),
        "half_sample": dict(captures=2, cell=0, fraction=0.5, bin=centre - 1, snr=6.0, rms=300,
                            shift=1, agc=0, gain=17, ki=6, kp=4, seed=16,
                            pilots=(160, 0.01, 16000, 800)),
        "agc": dict(captures=4, cell=650, fraction=0.0, bin=centre, snr=10.0, rms=900,
                    shift=3, agc=1, gain=2, ki=0, kp=0, seed=17,
                    pilots=(256, 0.5, 32767, 2000)),
    }


def largest_value(fe_i, fe_q, shift, lanes):
    i, q = model.capture_window(*model.decimate(fe_i, fe_q), 0)
    return int(model.capture_pass(i, q, lanes, shift).max())


def build_case(name, spec, lanes):
    rng = np.random.default_rng(spec["seed"])
    hypothesis = 2 * spec["cell"] + spec["fraction"]
    frequency = model.bin_frequency(lanes, spec["bin"])
    signal = add_noise(downlink(hypothesis, frequency, rng), spec["snr"], rng)
    fe_i, fe_q = quantize(signal, spec["rms"])
    if "ceiling" in spec:
        spec = dict(spec)
        while largest_value(fe_i, fe_q, spec["shift"], lanes) > spec["ceiling"]:
            spec["rms"] = int(spec["rms"] * 0.95)
            fe_i, fe_q = quantize(signal, spec["rms"])
    if spec["captures"] == 1:
        fe_i = fe_i[:ONE_CAPTURE_LINES]
        fe_q = fe_q[:ONE_CAPTURE_LINES]
    config = model.config_pack(captures=spec["captures"] - 1, shift=spec["shift"], agc=spec["agc"],
                               gain=spec["gain"], ki=spec["ki"], kp=spec["kp"])
    pilots = make_pilots(*spec["pilots"], rng)
    result = model.run(fe_i, fe_q, config, lanes, pilots, keep=True)
    return {"name": name, "spec": spec, "lanes": lanes, "hypothesis": hypothesis,
            "frequency": frequency, "fe_i": fe_i, "fe_q": fe_q, "pilots": pilots,
            "config": config, "result": result}


# INTENT CHECKS
def check_case(case):
    name = case["name"]
    spec = case["spec"]
    result = case["result"]
    lanes = case["lanes"]
    notes = []
    problems = []
    if (result["cell"], result["bin"]) != (spec["cell"], spec["bin"]):
        problems.append(f"best cell {result['cell']} bin {result['bin']}, "
                        f"expected cell {spec['cell']} bin {spec['bin']}")

    i_all, q_all = model.decimate(case["fe_i"], case["fe_q"])
    peaks = [model.capture_peak(*model.capture_window(i_all, q_all, k)) for k in range(result["captures"])]
    notes.append("largest decimated |I| or |Q| per capture: " + " ".join(str(p) for p in peaks))

    if name == "workload" and result["gains"] != [spec["gain"], spec["gain"] + 1]:
        problems.append(f"gain should step up once, got {result['gains']}")

    if name == "agc":
        expected = [max(spec["gain"] - k, 0) for k in range(spec["captures"])]
        if result["gains"] != expected:
            problems.append(f"gain should step down to 0 and hold, got {result['gains']}")
        notes.append("The testbench repeats one capture period, so every capture has the same peak "
                     "and the gain can only step one way in a run. Here it steps down and holds at 0. "
                     "The workload case steps up and runs32 steps up to 63 and holds.")

    if name == "runs32":
        largest = max(int(values.max()) for values in result["values"])
        fixed = model.fixed_shift_metrics(result["values"], 5)
        metric, cell, bin_index = model.find_peak(fixed)
        if largest >= 32:
            problems.append(f"largest v_c is {largest}, a fixed shift by 5 would not clear it")
        if fixed.any():
            problems.append("a fixed shift by 5 leaves some metric above 0")
        notes.append(f"Largest v_c in any capture and lane is {largest}. A fixed shift by 5 "
                     f"(ceil(log2 32)) before accumulation leaves every metric at 0, so the peak word "
                     f"would read metric {metric}, cell {cell}, bin {bin_index} and METRIC_SUM 0.")
        true_values = [int(values[spec["bin"], spec["cell"]]) for values in result["values"]]
        second = result["metrics"].copy()
        second[spec["bin"], spec["cell"]] = -1
        runner = model.find_peak(second)
        notes.append(f"With the exponent the true cell's v_c of {true_values[0]} per capture ends at "
                     f"metric {result['metric']} with E = {result['exponent']}. The next best metric is "
                     f"{runner[0]} at cell {runner[1]}, bin {runner[2]}.")

    if name in ("bin_p30", "bin_m30"):
        outer = lanes - 1 if name == "bin_p30" else 0
        if result["bin"] != outer:
            problems.append(f"outermost bin {outer} should win, bin {result['bin']} did")
        single = model.run(case["fe_i"], case["fe_q"], case["config"], lanes, single_reference=True)
        i, q = model.capture_window(i_all, q_all, 0)
        shift = spec["shift"]
        low = model.lane_pass(i, q, lanes, 0, shift, single_reference=True, detail=True)
        high = model.lane_pass(i, q, lanes, lanes - 1, shift, single_reference=True, detail=True)
        same = np.array_equal(low["m_re"], high["m_re"]) and np.array_equal(low["m_im"], high["m_im"])
        if not same:
            problems.append("with one reference the outer lanes should produce the same M(n)")
        plain = model.run(case["fe_i"], case["fe_q"], case["config"], lanes,
                          single_reference=True, turn_back=False)
        tie = np.array_equal(plain["metrics"][0], plain["metrics"][lanes - 1])
        if not tie:
            problems.append("with one reference and no turn back the outer bins should tie")
        notes.append(f"With one unturned reference, lanes 0 and {lanes - 1} have the same segment weights "
                     f"and produce identical M(n) at all 2,571 hypotheses. Without the turned 18-sample "
                     f"product their metrics would also be identical in every cell (both "
                     f"{int(plain['metrics'][0, spec['cell']])} at cell {spec['cell']}), and the tie rule "
                     f"would report metric {plain['metric']} at cell {plain['cell']}, bin {plain['bin']}. "
                     f"With the turned product kept, the two lanes differ only through that one product "
                     f"({int(single['metrics'][0, spec['cell']])} in bin 0 and "
                     f"{int(single['metrics'][lanes - 1, spec['cell']])} in bin {lanes - 1} at cell "
                     f"{spec['cell']}).")
        notes.append(f"With the two references the metrics at cell {spec['cell']} are "
                     f"{int(result['metrics'][0, spec['cell']])} in bin 0 and "
                     f"{int(result['metrics'][lanes - 1, spec['cell']])} in bin {lanes - 1}.")

    if name == "half_sample":
        notes.append(f"The first NPSS symbol starts halfway between hypotheses {2 * spec['cell']} and "
                     f"{2 * spec['cell'] + 1}, which both belong to cell {spec['cell']}.")

    trim_moves = [model.fll_run(case["pilots"][:n], spec["ki"], spec["kp"])[0] for n in
                  (len(case["pilots"]) // 4, len(case["pilots"]) // 2)]
    if model.TRIM_MAX in trim_moves or 0 in trim_moves or result["trim"] in (0, model.TRIM_MAX):
        notes.append("The pilots drive T into its clamp.")
    return notes, problems


# OUTPUT
def write_case(case, notes, directory):
    os.makedirs(directory, exist_ok=True)
    result = case["result"]
    spec = case["spec"]
    with open(os.path.join(directory, "fe.hex"), "w") as handle:
        for i, q in zip(case["fe_i"], case["fe_q"]):
            handle.write(f"{((int(q) & 0xFFF) << 12) | (int(i) & 0xFFF):06x}\n")
    with open(os.path.join(directory, "pilots.hex"), "w") as handle:
        for real, imag in case["pilots"]:
            handle.write(f"{((imag & 0xFFFF) << 16) | (real & 0xFFFF):08x}\n")
    meta = model.meta_lines(result, len(case["fe_i"]))
    with open(os.path.join(directory, "meta.hex"), "w") as handle:
        for value in meta:
            handle.write(f"{value:x}\n")

    lanes = case["lanes"]
    with open(os.path.join(directory, "expect.txt"), "w") as handle:
        print(f"case           {case['name']}", file=handle)
        model.describe(result, out=handle)
        print("", file=handle)
        print("bins kHz       " + " ".join(f"{model.bin_frequency(lanes, b):+.2f}" for b in range(lanes)),
              file=handle)
        if len(case["fe_i"]) == PERIOD:
            print(f"fe.hex         {len(case['fe_i'])} lines, one capture period, repeated cyclically",
                  file=handle)
        else:
            print(f"fe.hex         {len(case['fe_i'])} lines, exactly one capture", file=handle)
        print(f"true timing    hypothesis {case['hypothesis']:.2f} (cell {spec['cell']}), first NPSS "
              f"symbol's useful part at fe sample {timing_position(case['hypothesis']):.1f} of every "
              f"{FRAME}-sample frame", file=handle)
        print(f"true frequency {case['frequency']:+.2f} kHz (bin {spec['bin']})", file=handle)
        print(f"signal         SNR {spec['snr']:+.1f} dB in 180 kHz, fe RMS {spec['rms']} LSB per part, "
              f"QPSK data in every other symbol, seed {spec['seed']}", file=handle)
        count, error, amplitude, noise = spec["pilots"]
        print(f"pilots         {count}, phase step {error:+.3f} rad, amplitude {amplitude}, "
              f"noise {noise} RMS per part, T from 0x80000 with e_prev 0", file=handle)
        print("", file=handle)
        for note in notes:
            print(note, file=handle)
    return meta


def main():
    parser = argparse.ArgumentParser(
        description="Usage: gen_cases.py [--lanes N] [--only CASE ...]. "
                    "Writes the testbench cases under tests/cases/ with their expected results.")
    parser.add_argument("--lanes", type=int, default=model.default_lanes(),
                        help="LANES (default: the barrow_acq parameter in rtl/barrow_acq.sv, else 6)")
    parser.add_argument("--only", nargs="*", help="case names to write")
    parser.add_argument("--output", default=CASES_DIR)
    args = parser.parse_args()
    if not 4 <= args.lanes <= 7:
        parser.error("LANES must be 4 to 7")

    failed = False
    for name, spec in case_table(args.lanes).items():
        if args.only and name not in args.only:
            continue
        case = build_case(name, spec, args.lanes)
        notes, problems = check_case(case)
        meta = write_case(case, notes, os.path.join(args.output, name))
        result = case["result"]
        status = "ok" if not problems else "FAIL " + "; ".join(problems)
        print(f"{name:<12} peak 0x{meta[3]:08x} cell {result['cell']:4d} bin {result['bin']} "
              f"E {result['exponent']:2d} sum {meta[4]:7d} gains {result['gains'][:6]} "
              f"T 0x{meta[6]:05x}  {status}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
