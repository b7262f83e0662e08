#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acq_model as model
import gen_cases as cases

CELL = 600
NPSS_PART_RMS = 220.0
SHIFT = 2
TIMING_OFFSETS = (0.0, 0.25, 0.5)
TEST_FREQUENCIES = (-30.0, -18.0, 18.0, 30.0)
LANE_OFFSETS = [model.DECIMATION * offset for offset in model.SYMBOL_OFFSETS]


# TEST SIGNAL
def npss_signal(hypothesis, frequency, npss_offsets=None):
    # NPSS alone and without noise, scaled to a fixed level per part during the symbols
    signal = cases.downlink(hypothesis, frequency, None, data=False, npss_offsets=npss_offsets)
    return signal * NPSS_PART_RMS / math.sqrt(5.5)


def to_front_end(signal):
    fe_i = np.clip(np.round(signal.real), -2047, 2047).astype(np.int64)
    fe_q = np.clip(np.round(signal.imag), -2047, 2047).astype(np.int64)
    return fe_i, fe_q


# FLOATING-POINT LANE
def float_tables():
    references = [model.reference_float(-15.0), model.reference_float(15.0)]
    peak = max(max(abs(v.real), abs(v.imag)) for ref in references for v in ref)
    return {"minus": np.array(references[0]) * 7 / peak, "plus": np.array(references[1]) * 7 / peak}


FLOAT_TABLES = float_tables()


def float_values(signal, lanes, bin_index, turn_back=True):
    count = model.CAPTURE_SAMPLES * model.DECIMATION
    x = signal[:count].reshape(model.CAPTURE_SAMPLES, model.DECIMATION).sum(axis=1) / 128
    reference = FLOAT_TABLES["minus" if model.bin_minus_set(lanes, bin_index) else "plus"]
    n = np.arange(model.HYPOTHESES)[:, None] + np.arange(16)[None, :]
    segments = (x[n] * np.conj(reference)).reshape(model.HYPOTHESES, 4, 4).sum(axis=2) / 16
    offset = model.residual_offset(lanes, bin_index)
    weights = 64 * np.exp(-2j * np.pi * offset * np.arange(4) / 60)
    m = (segments * weights).sum(axis=1) / 2 ** (6 + SHIFT)
    turn = np.exp(-2j * np.pi * model.bin_frequency(lanes, bin_index) / 240) if turn_back else 1
    h = np.arange(model.TIMINGS)
    z = np.zeros(model.TIMINGS, dtype=complex)
    for index, ((a, c), sign) in enumerate(zip(model.PAIRS, model.PAIR_SIGNS)):
        product = m[h + model.HISTORY - a] * np.conj(m[h + model.HISTORY - c])
        z += sign * (product * turn if index == model.TURNED_PAIR else product)
    larger = np.maximum(np.abs(z.real), np.abs(z.imag))
    smaller = np.minimum(np.abs(z.real), np.abs(z.imag))
    mag = larger + smaller / 2
    return np.maximum(mag[0::2], mag[1::2]) / 64


def exact_values(signal, lanes, bin_index):
    fe_i, fe_q = to_front_end(signal)
    i, q = model.decimate(fe_i, fe_q)
    return model.lane_pass(i[:model.CAPTURE_SAMPLES], q[:model.CAPTURE_SAMPLES], lanes, bin_index, SHIFT)


# TIMING LOSS
def timing_rows(lanes):
    bin_index = lanes // 2
    frequency = model.bin_frequency(lanes, bin_index)
    ideal = npss_signal(2 * CELL, frequency, LANE_OFFSETS)
    ideal_exact = exact_values(ideal, lanes, bin_index)[CELL]
    ideal_float = float_values(ideal, lanes, bin_index)[CELL]
    rows = []
    for offset in TIMING_OFFSETS:
        signal = npss_signal(2 * CELL + offset, frequency)
        rows.append((offset, exact_values(signal, lanes, bin_index)[CELL] / ideal_exact,
                     float_values(signal, lanes, bin_index)[CELL] / ideal_float))
    return frequency, int(ideal_exact), rows


# BIN CHOICE
def bin_rows(lanes):
    rows = []
    for frequency in TEST_FREQUENCIES:
        signal = npss_signal(2 * CELL, frequency)
        nearest = int(np.argmin([abs(model.bin_frequency(lanes, b) - frequency) for b in range(lanes)]))
        exact = np.stack([exact_values(signal, lanes, b) for b in range(lanes)])
        floating = np.stack([float_values(signal, lanes, b) for b in range(lanes)])
        metric, cell, winner = model.find_peak(exact)
        second = np.sort(exact[:, cell])[-2]
        float_winner = int(np.argmax(floating.max(axis=1)))
        unturned = float_values(signal, lanes, nearest, turn_back=False)[CELL]
        rows.append((frequency, nearest, winner, cell, metric, int(second), float_winner,
                     unturned / floating[nearest, CELL]))
    return rows


def report(lanes):
    frequency, ideal, rows = timing_rows(lanes)
    print(f"LANES {lanes}: metric kept against symbols placed exactly on the lane offsets "
          f"(bin {lanes // 2} at {frequency:+.1f} kHz, cell {CELL}, ideal bit-exact metric {ideal})")
    print("  timing offset   bit-exact   floating point")
    for offset, exact, floating in rows:
        print(f"  {offset:5.2f} sample    {exact:8.2f}    {floating:8.2f}")
    print(f"LANES {lanes}: winning bin, NPSS alone at cell {CELL}")
    print("  offset kHz  nearest bin  bit-exact bin (cell, metric, next bin)  float bin  "
          "kept without turn back")
    for frequency, nearest, winner, cell, metric, second, float_winner, unturned in bin_rows(lanes):
        print(f"  {frequency:+6.1f}      {nearest:6d}       {winner:6d} ({cell}, {metric:3d}, {second:3d})"
              f"           {float_winner:6d}     {unturned:8.2f}")
    print()


def main():
    parser = argparse.ArgumentParser(
        description="Usage: detection.py [--lanes N]. "
                    "Prints the timing loss and the winning bins for LANES = 6 and N.")
    parser.add_argument("--lanes", type=int, default=model.default_lanes())
    args = parser.parse_args()
    for lanes in sorted({6, args.lanes}):
        report(lanes)


if __name__ == "__main__":
    main()
