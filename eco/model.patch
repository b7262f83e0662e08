--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -36,6 +36,7 @@
 TRIM_MAX = (1 << TRIM_BITS) - 1
 TRIM_RESET = 0x80000
 CONFIG_RESET = 0x00245081
+NO_CELL_BIN = 7
 REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 PACKAGE_PATH = os.path.join(REPO, "rtl", "acq_tables_pkg.sv")
 
@@ -61,6 +62,7 @@
     "gain": (9, 6),
     "ki": (16, 4),
     "kp": (20, 4),
+    "threshold": (24, 8),
 }
 
 
@@ -328,6 +330,10 @@
     return int(order[best]), best // lanes, best % lanes
 
 
+def bin_field(metric, bin_index, threshold):
+    return NO_CELL_BIN if metric < 4 * threshold else bin_index
+
+
 def peak_word(metric, cell, bin_index, exponent, tag=0):
     return (metric & 0x3FF) | (cell << 10) | (bin_index << 21) | ((exponent & 0x1F) << 24) \
         | ((tag & 0x7) << 29)
@@ -400,6 +406,7 @@
             metrics_per_pass.append(metrics.copy())
     metric, cell, bin_index = find_peak(accumulator.metrics)
     exponent = accumulator.pass_exponent
+    field = bin_field(metric, bin_index, fields["threshold"])
     trim, _ = fll_run(pilots, fields["ki"], fields["kp"])
     result = {
         "lanes": lanes,
@@ -408,8 +415,9 @@
         "metric": metric,
         "cell": cell,
         "bin": bin_index,
+        "bin_field": field,
         "exponent": exponent,
-        "peak": peak_word(metric, cell, bin_index, exponent),
+        "peak": peak_word(metric, cell, field, exponent),
         "metric_sum": metric_sum(accumulator.metrics),
         "metrics": accumulator.metrics,
         "gains": gains,
@@ -424,11 +432,25 @@
 
 
 # FILES
+def threshold_peak(result, threshold):
+    field = bin_field(result["metric"], result["bin"], threshold)
+    return peak_word(result["metric"], result["cell"], field, result["exponent"])
+
+
 def read_hex(path):
     with open(path) as handle:
         return [int(line.split()[0], 16) for line in handle if line.strip()]
 
 
+# Pairs of THRESHOLD and the peak word (tag 0) that a run with that threshold must give.
+def read_thresholds(case_dir):
+    path = os.path.join(case_dir, "threshold.hex")
+    if not os.path.exists(path):
+        return []
+    with open(path) as handle:
+        return [tuple(int(word, 16) for word in line.split()[:2]) for line in handle if line.strip()]
+
+
 def read_case(case_dir):
     fe = read_hex(os.path.join(case_dir, "fe.hex"))
     fe_i = [sign_extend(word, 12) for word in fe]
@@ -522,11 +544,16 @@
     print(f"LANES          {lanes}", file=out)
     print(f"captures       {result['captures']}", file=out)
     print(f"CONFIG         0x{result['config']:08x}  " +
-          " ".join(f"{name}={value}" for name, value in fields.items()), file=out)
+          " ".join(f"{name}={value}" for name, value in fields.items() if value or name != "threshold"),
+          file=out)
     print(f"PEAK           0x{result['peak']:08x}", file=out)
     print(f"  metric       {result['metric']}", file=out)
     print(f"  cell         {result['cell']}", file=out)
-    print(f"  bin          {result['bin']} ({bin_frequency(lanes, result['bin']):+.2f} kHz)", file=out)
+    if result["bin_field"] == result["bin"]:
+        print(f"  bin          {result['bin']} ({bin_frequency(lanes, result['bin']):+.2f} kHz)", file=out)
+    else:
+        print(f"  bin          {result['bin_field']} (no cell, metric below {4 * fields['threshold']}; "
+              f"best bin {result['bin']})", file=out)
     print(f"  exponent     {result['exponent']}", file=out)
     print(f"METRIC_SUM     0x{result['metric_sum']:06x} ({result['metric_sum']})", file=out)
     print("fe_gain        " + " ".join(str(g) for g in result["gains"])
@@ -686,6 +713,33 @@
     check(find_peak(metrics) == (9, 5, 1), "a tie goes to the lower cell, then the lower bin")
     check(peak_word(1023, 1199, 6, 31) == 0x1FD2BFFF, "peak word packing")
 
+    # detection threshold
+    check(config_unpack(CONFIG_RESET)["threshold"] == 0 and config_pack(threshold=0xA5) == CONFIG_RESET | 0xA5000000
+          and config_unpack(CONFIG_RESET | 0xA5000000)["threshold"] == 0xA5, "THRESHOLD is CONFIG[31:24], reset 0")
+    boundary = all(bin_field(4 * t, 2, t) == 2 and (t == 0 or bin_field(4 * t - 1, 2, t) == NO_CELL_BIN)
+                   for t in range(256))
+    check(boundary, "bin 7 below 4 x THRESHOLD, the best bin at 4 x THRESHOLD exactly")
+    check(all(bin_field(m, 4, 0) == 4 for m in range(METRIC_MAX + 1))
+          and [bin_field(m, 4, 255) for m in (1019, 1020, 1023)] == [NO_CELL_BIN, 4, 4],
+          "THRESHOLD 0 never gives bin 7, THRESHOLD 255 compares with 1020")
+    zeros = np.zeros(CAPTURE_SAMPLES * DECIMATION, dtype=np.int64)
+    silent = [run(zeros, zeros, config_pack(captures=0, threshold=t), 5)["peak"] for t in (0, 1)]
+    check(silent == [0, peak_word(0, 0, NO_CELL_BIN, 0)],
+          "a capture of zero samples gives bin 0 at THRESHOLD 0 and bin 7 at THRESHOLD 1")
+    noise = np.random.default_rng(2)
+    fe_i = noise.integers(-400, 401, CAPTURE_SAMPLES * DECIMATION)
+    fe_q = noise.integers(-400, 401, CAPTURE_SAMPLES * DECIMATION)
+    plain = run(fe_i, fe_q, config_pack(captures=0, shift=0), 5)
+    weak = plain["metric"] // 4
+    cut = {t: run(fe_i, fe_q, config_pack(captures=0, shift=0, threshold=t), 5) for t in (weak, weak + 1, 0x80)}
+    check(all(cut[t]["metric_sum"] == plain["metric_sum"] and cut[t]["peak"] == threshold_peak(plain, t)
+              for t in cut)
+          and cut[weak]["peak"] == plain["peak"]
+          and cut[weak + 1]["peak"] == plain["peak"] & ~0xE00000 | NO_CELL_BIN << 21
+          and cut[0x80]["peak"] == cut[weak + 1]["peak"],
+          f"a run below 4 x THRESHOLD changes only the bin field (metric {plain['metric']}, "
+          f"THRESHOLD {weak}, {weak + 1} and 128)")
+
     # frequency-locked loop
     check(fll_error(-32768, -32768) == 32768 and fll_error(-32768, 32767) == -32767,
           "pilot error spans -32767..32768 (17 bits)")
@@ -763,6 +817,7 @@
     describe(result)
     if args.dump:
         dump(args.dump, fe_i, fe_q, result, lanes)
+    agrees = True
     expected = meta_lines(result, len(fe_i))
     if meta != expected:
         names = ["fe lines", "captures", "CONFIG", "PEAK", "METRIC_SUM", "pilots", "FLL T"] + \
@@ -771,9 +826,19 @@
             got = meta[index] if index < len(meta) else None
             if got != expected[index]:
                 print(f"meta.hex differs at [{index}] {name}: file {got} model {expected[index]}")
-        return 1
-    print("meta.hex agrees with the model")
-    return 0
+        agrees = False
+    else:
+        print("meta.hex agrees with the model")
+
+    thresholds = read_thresholds(args.case)
+    for threshold, peak in thresholds:
+        if threshold_peak(result, threshold) != peak:
+            print(f"threshold.hex differs at THRESHOLD {threshold}: file {peak:08x} "
+                  f"model {threshold_peak(result, threshold):08x}")
+            agrees = False
+    if thresholds and agrees:
+        print("threshold.hex agrees with the model")
+    return 0 if agrees else 1
 
 
 if __name__ == "__main__":
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -132,6 +132,12 @@
         "agc": dict(captures=4, cell=650, fraction=0.0, bin=centre, snr=10.0, rms=900,
                     shift=3, agc=1, gain=2, ki=0, kp=0, seed=17,
                     pilots=(256, 0.5, 32767, 2000)),
+        "threshold": dict(captures=1, cell=412, fraction=0.0, bin=centre + 1, snr=6.0, rms=400,
+                          shift=0, agc=0, gain=31, ki=4, kp=2, seed=20,
+                          pilots=(32, 0.02, 9000, 900), thresholds="boundary"),
+        "noise": dict(captures=1, cell=None, fraction=0.0, bin=None, snr=0.0, rms=400,
+                      shift=0, agc=0, gain=31, ki=4, kp=2, seed=30,
+                      pilots=(32, -0.02, 9000, 900), npss=False, thresholds=(0x80,)),
     }
 
 
@@ -142,9 +148,14 @@
 
 def build_case(name, spec, lanes):
     rng = np.random.default_rng(spec["seed"])
-    hypothesis = 2 * spec["cell"] + spec["fraction"]
-    frequency = model.bin_frequency(lanes, spec["bin"])
-    signal = add_noise(downlink(hypothesis, frequency, rng), spec["snr"], rng)
+    if spec.get("npss", True):
+        hypothesis = 2 * spec["cell"] + spec["fraction"]
+        frequency = model.bin_frequency(lanes, spec["bin"])
+        signal = add_noise(downlink(hypothesis, frequency, rng), spec["snr"], rng)
+    else:
+        hypothesis = None
+        frequency = None
+        signal = add_noise(np.zeros(PERIOD, dtype=complex), spec["snr"], rng)
     fe_i, fe_q = quantize(signal, spec["rms"])
     if "ceiling" in spec:
         spec = dict(spec)
@@ -158,9 +169,13 @@
                                gain=spec["gain"], ki=spec["ki"], kp=spec["kp"])
     pilots = make_pilots(*spec["pilots"], rng)
     result = model.run(fe_i, fe_q, config, lanes, pilots, keep=True)
+    # THRESHOLD values for the testbench, each with the peak word that it gives
+    thresholds = spec.get("thresholds", ())
+    if thresholds == "boundary":
+        thresholds = (result["metric"] // 4, result["metric"] // 4 + 1)
     return {"name": name, "spec": spec, "lanes": lanes, "hypothesis": hypothesis,
             "frequency": frequency, "fe_i": fe_i, "fe_q": fe_q, "pilots": pilots,
-            "config": config, "result": result}
+            "config": config, "result": result, "thresholds": thresholds}
 
 
 # INTENT CHECKS
@@ -171,7 +186,7 @@
     lanes = case["lanes"]
     notes = []
     problems = []
-    if (result["cell"], result["bin"]) != (spec["cell"], spec["bin"]):
+    if spec.get("npss", True) and (result["cell"], result["bin"]) != (spec["cell"], spec["bin"]):
         problems.append(f"best cell {result['cell']} bin {result['bin']}, "
                         f"expected cell {spec['cell']} bin {spec['bin']}")
 
@@ -239,6 +254,23 @@
                      f"{int(result['metrics'][0, spec['cell']])} in bin 0 and "
                      f"{int(result['metrics'][lanes - 1, spec['cell']])} in bin {lanes - 1}.")
 
+    if name == "threshold":
+        low, high = case["thresholds"]
+        if result["metric"] != 4 * low:
+            problems.append(f"metric {result['metric']} is not a multiple of 4, so THRESHOLD {low} "
+                            f"is not on the boundary")
+        notes.append(f"THRESHOLD {low} puts 4 x THRESHOLD exactly on the metric {result['metric']}, so the "
+                     f"run reports bin {result['bin']}. THRESHOLD {high} puts it 4 above, and the run reports "
+                     f"bin 7 with every other field unchanged.")
+
+    if name == "noise":
+        for threshold in case["thresholds"]:
+            if result["metric"] >= 4 * threshold:
+                problems.append(f"metric {result['metric']} of noise alone reaches 4 x THRESHOLD {threshold}")
+        notes.append(f"The capture holds noise alone. Its best metric {result['metric']} at cell "
+                     f"{result['cell']}, bin {result['bin']} lies below 4 x THRESHOLD for every THRESHOLD in "
+                     f"threshold.hex, which therefore gives bin 7.")
+
     if name == "half_sample":
         notes.append(f"The first NPSS symbol starts halfway between hypotheses {2 * spec['cell']} and "
                      f"{2 * spec['cell'] + 1}, which both belong to cell {spec['cell']}.")
@@ -265,6 +297,10 @@
     with open(os.path.join(directory, "meta.hex"), "w") as handle:
         for value in meta:
             handle.write(f"{value:x}\n")
+    if case["thresholds"]:
+        with open(os.path.join(directory, "threshold.hex"), "w") as handle:
+            for threshold in case["thresholds"]:
+                handle.write(f"{threshold:02x} {model.threshold_peak(result, threshold):08x}\n")
 
     lanes = case["lanes"]
     with open(os.path.join(directory, "expect.txt"), "w") as handle:
@@ -278,15 +314,22 @@
                   file=handle)
         else:
             print(f"fe.hex         {len(case['fe_i'])} lines, exactly one capture", file=handle)
-        print(f"true timing    hypothesis {case['hypothesis']:.2f} (cell {spec['cell']}), first NPSS "
-              f"symbol's useful part at fe sample {timing_position(case['hypothesis']):.1f} of every "
-              f"{FRAME}-sample frame", file=handle)
-        print(f"true frequency {case['frequency']:+.2f} kHz (bin {spec['bin']})", file=handle)
-        print(f"signal         SNR {spec['snr']:+.1f} dB in 180 kHz, fe RMS {spec['rms']} LSB per part, "
-              f"QPSK data in every other symbol, seed {spec['seed']}", file=handle)
+        if case["hypothesis"] is None:
+            print(f"signal         noise alone, no NPSS, fe RMS {spec['rms']} LSB per part, seed {spec['seed']}",
+                  file=handle)
+        else:
+            print(f"true timing    hypothesis {case['hypothesis']:.2f} (cell {spec['cell']}), first NPSS "
+                  f"symbol's useful part at fe sample {timing_position(case['hypothesis']):.1f} of every "
+                  f"{FRAME}-sample frame", file=handle)
+            print(f"true frequency {case['frequency']:+.2f} kHz (bin {spec['bin']})", file=handle)
+            print(f"signal         SNR {spec['snr']:+.1f} dB in 180 kHz, fe RMS {spec['rms']} LSB per part, "
+                  f"QPSK data in every other symbol, seed {spec['seed']}", file=handle)
         count, error, amplitude, noise = spec["pilots"]
         print(f"pilots         {count}, phase step {error:+.3f} rad, amplitude {amplitude}, "
               f"noise {noise} RMS per part, T from 0x80000 with e_prev 0", file=handle)
+        for threshold in case["thresholds"]:
+            print(f"THRESHOLD {threshold:<4d} PEAK 0x{model.threshold_peak(result, threshold):08x} "
+                  f"(threshold.hex)", file=handle)
         print("", file=handle)
         for note in notes:
             print(note, file=handle)
