--- a/model/casefile.py
+++ b/model/casefile.py
@@ -1,6 +1,7 @@
 """Case folder files"""
 
 import os
+from dataclasses import replace
 
 import numpy as np
 
@@ -81,6 +82,10 @@
     return words
 
 
+def final_at_reset(config):
+    return replace(config, final=True, offset_enable=0, offset_limit=0x20)
+
+
 def load_case(folder):
     samples_i, samples_q = read_samples(os.path.join(folder, "samples.hex"))
     config = read_config(os.path.join(folder, "config.hex"))
@@ -91,6 +96,14 @@
     return samples_i, samples_q, config, expected
 
 
+def load_expected_final(folder):
+    """Reports of a base case on the final revision, None where the folder has none."""
+    path = os.path.join(folder, "expected_final.hex")
+    if not os.path.exists(path):
+        return None
+    return read_reports(path)
+
+
 def decode_report(word):
     return {
         "preamble": (word >> 26) & 0x3F,
--- a/model/cases.py
+++ b/model/cases.py
@@ -1,6 +1,7 @@
 """Test case generator"""
 
 import argparse
+import functools
 import os
 import sys
 from dataclasses import dataclass, field
@@ -121,6 +122,36 @@
 CASES = [workload, noise_only, delay_sweep, full_scale, leakage, offsets, repetitions]
 
 
+def final_offsets(log2_rep):
+    ues = [
+        UE(3, 0, 12.0, 300.0, -8.0),
+        UE(16, 0, 60.0, -250.0, -8.0),
+        UE(27, 0, 101.5, 180.0, -8.0),
+        UE(41, 0, 150.0, -100.0, -8.0),
+        UE(8, 1, 30.0, -300.0, -8.0),
+        UE(21, 1, 90.25, 200.0, -8.0),
+        UE(33, 1, 140.0, -180.0, -8.0),
+        UE(46, 1, 185.0, 60.0, -8.0),
+    ]
+    repetitions = 1 << log2_rep
+    return Case(f"final_offsets_r{repetitions}", f"Final revision, R = {repetitions}, eight UEs, one "
+                "per band, with offsets from -300 to +300 Hz, the correction enabled.",
+                ues, Config(cell_id=260 + log2_rep, log2_rep=log2_rep, final=True, offset_enable=1),
+                seed=8808 + log2_rep)
+
+
+def final_limit():
+    ues = [UE(10, 0, 40.0, 250.0, 0.0), UE(34, 0, 120.0, -250.0, 0.0), UE(5, 1, 80.0, 120.0, 0.0)]
+    return Case("final_limit", "Final revision, R = 1, OFFSET_LIMIT 0x10 (178.6 Hz), two UEs at "
+                "250 Hz of either sign whose offset is only partly removed and one at 120 Hz.",
+                ues, Config(cell_id=0, final=True, offset_enable=1, offset_limit=0x10), seed=8908)
+
+
+# Cases of the final revision, with OFFSET_ENABLE and OFFSET_LIMIT in config.hex
+FINAL_CASES = [functools.partial(final_offsets, 0), functools.partial(final_offsets, 1),
+               functools.partial(final_offsets, 2), final_limit]
+
+
 def outcome(case, result):
     """Match reports to UEs, per UE and for reports that match none."""
     rows = []
@@ -147,6 +178,9 @@
     lines.append(f"Configuration: CELL_ID {registers[0]}, REPETITION {registers[1]} "
                  f"(R = {case.config.repetitions}), THRESHOLD 0x{registers[2]:02X}, "
                  f"LEAKAGE {registers[3]}.")
+    if case.config.final:
+        lines[-1] = (lines[-1][:-1] + f", OFFSET_ENABLE {registers[4]}, "
+                     f"OFFSET_LIMIT 0x{registers[5]:02X}, final revision.")
     lines += [f"Each stream carries {tb.samples_per_stream(case.config.repetitions)} samples.", ""]
     for note in case.notes:
         lines += [note, ""]
@@ -160,9 +194,14 @@
             else:
                 reported = f"{'yes':>6} {found.timing_advance:>5} {error:>+6.1f}"
             lines.append(f"{ue.preamble:>8} {ue.carrier:>7} {ue.delay:>8.2f} {ue.offset:>+7.0f} "
-                         f"{ue.snr_db():>6.1f} {truth:>7.1f} {reported}")
+                         f"{round(ue.snr_db(), 1) + 0.0:>6.1f} {truth:>7.1f} {reported}")
         lines.append("")
-    if any(row[3] is not None and abs(row[3]) > 4 for row in rows):
+    corrected = case.config.final and case.config.offset_enable
+    if any(row[3] is not None and abs(row[3]) > 4 for row in rows) and corrected:
+        lines += ["An error near 256 is a 128-sample alias of the 1-tone delay. An offset beyond "
+                  "OFFSET_LIMIT biases the TA by about 0.12 units per Hz beyond the limit "
+                  "whenever U6 and D6 differ in size.", ""]
+    elif any(row[3] is not None and abs(row[3]) > 4 for row in rows):
         lines += ["An error near 256 is a 128-sample alias of the 1-tone delay, and one near 85 "
                   "a 6-tone ambiguity. A frequency offset f biases the TA by about f / 8 units "
                   "whenever U6 and D6 differ in size, as they do at R = 1, because the base "
@@ -185,6 +224,12 @@
     casefile.write_samples(os.path.join(folder, "samples.hex"), samples_i, samples_q)
     casefile.write_config(os.path.join(folder, "config.hex"), case.config)
     casefile.write_reports(os.path.join(folder, "expected.hex"), result.reports)
+
+    # Write the final revision's words, which differ only in the offset field
+    if not case.config.final:
+        final = run(samples_i, samples_q, casefile.final_at_reset(case.config))
+        casefile.write_reports(os.path.join(folder, "expected_final.hex"), final.reports)
+
     text = describe(case, result)
     with open(os.path.join(folder, "case.txt"), "w") as handle:
         handle.write(text)
@@ -197,11 +242,12 @@
 
 def main(argv=None):
     parser = argparse.ArgumentParser(prog=COMMAND, description="Write the case folders.")
-    parser.add_argument("names", nargs="*", help="cases to build, all if none")
+    parser.add_argument("names", nargs="*",
+                        help="cases to build, all of them if none")
     parser.add_argument("--root", default=CASE_ROOT, help="folder that receives the cases")
     parser.add_argument("--show", action="store_true", help="print case.txt of each case")
     args = parser.parse_args(argv)
-    known = {make().name: make for make in CASES}
+    known = {make().name: make for make in CASES + FINAL_CASES}
     names = args.names or list(known)
     for name in names:
         if name not in known:
--- a/model/detector.py
+++ b/model/detector.py
@@ -13,23 +13,40 @@
     log2_rep: int = 0
     threshold: int = 0x40
     leak_shift: int = 5
+    final: bool = False
+    offset_enable: int = 0
+    offset_limit: int = 0x20
 
     @property
     def repetitions(self):
         return 1 << self.log2_rep
 
     def registers(self):
-        return [self.cell_id & 0x1FF, self.log2_rep & 0x7, self.threshold & 0xFF, self.leak_shift & 0x7]
+        values = [self.cell_id & 0x1FF, self.log2_rep & 0x7, self.threshold & 0xFF, self.leak_shift & 0x7]
+        if self.final:
+            values += [self.offset_enable & 0x1, self.offset_limit & 0x3F]
+        return values
 
     @classmethod
     def from_registers(cls, values):
-        return cls(values[0] & 0x1FF, values[1] & 0x7, values[2] & 0xFF, values[3] & 0x7)
+        config = cls(values[0] & 0x1FF, values[1] & 0x7, values[2] & 0xFF, values[3] & 0x7)
+        if len(values) > 4:
+            config.final = True
+            config.offset_enable = values[4] & 0x1
+            config.offset_limit = values[5] & 0x3F
+        return config
 
 
 @dataclass
 class Options:
     """Test-only switches that break the datapath on purpose."""
     hop_rotation: bool = True
+    rotation_sense: bool = True
+    rotation_fold: bool = True
+    rotation_half_turn: bool = False
+    offset_candidate: bool = True
+    offset_rounding: bool = True
+    rotated_bits: int = 26
 
 
 @dataclass
@@ -41,6 +58,7 @@
     delay: int
     timing_advance: int
     word: int
+    offset: int = 0
 
 
 @dataclass
@@ -240,6 +258,71 @@
     return x, z % 65536
 
 
+def cordic_rotate(x, y, angle, options=None):
+    """(x, y) turned by angle in 2^-16 turn, gain left in, scalar 28-bit integers."""
+    options = options or Options()
+    x = int(x)
+    y = int(y)
+    check_width(np.array([x, y]), 28)
+    z = angle % 65536
+
+    # fold the left half-plane into the right one, so that |z| <= 16384
+    if options.rotation_half_turn:
+        if x < 0:
+            x, y = -x, -y
+    elif options.rotation_fold and (z >> 15) != ((z >> 14) & 1):
+        x, y = -x, -y
+        z ^= 0x8000
+
+    for i, step in enumerate(tb.CORDIC_ANGLES):
+        if z >= 32768:
+            x, y = x + (y >> i), y - (x >> i)
+            z = (z + step) % 65536
+        else:
+            x, y = x - (y >> i), y + (x >> i)
+            z = (z - step) % 65536
+        check_width(np.array([x, y]), 28)
+    return x, y
+
+
+def wrap(value, bits):
+    value &= (1 << bits) - 1
+    return value - (1 << bits) if value >> (bits - 1) else value
+
+
+def signed16(value):
+    return value - 65536 if value >= 32768 else value
+
+
+def offset_angle(a_u, a_d, candidate, window, options):
+    """Offset per group in 2^-16 turn, resolved with the winning delay candidate."""
+    if not options.offset_candidate:
+        return ((signed16(a_u) + signed16(a_d)) >> 1) % 65536
+    return (a_u + ((candidate - 32768 * window) >> 1)) % 65536
+
+
+def offset_field(phi, options):
+    if not options.offset_rounding:
+        return phi >> 10
+    return ((phi + 512) % 65536) >> 10
+
+
+def corrected_angle6(acc_i, acc_q, v, p, applied, options):
+    """Angle of U6 + conj(D6) after turning U6 and D6 of window v by -applied."""
+    turn = -applied if options.rotation_sense else applied
+    u6 = list(cordic_rotate(acc_i[v, p, tb.U6], acc_q[v, p, tb.U6], turn, options))
+    d6 = list(cordic_rotate(acc_i[v, p, tb.D6], acc_q[v, p, tb.D6], turn, options))
+    check_width(np.array(u6 + d6), 26)
+    if options.rotated_bits < 26:
+        u6 = [wrap(value, options.rotated_bits) for value in u6]
+        d6 = [wrap(value, options.rotated_bits) for value in d6]
+    c6_i = u6[0] + d6[0]
+    c6_q = u6[1] - d6[1]
+    check_width(np.array([c6_i, c6_q]), 27)
+    _, angle6 = cordic(c6_i, c6_q)
+    return int(angle6), u6, d6
+
+
 def metric_code(metric):
     if metric == 0:
         return 0
@@ -251,8 +334,8 @@
     return (exponent << 3) | mantissa
 
 
-def report_word(preamble, carrier, timing_advance, code):
-    return (preamble << 26) | (carrier << 25) | (timing_advance << 14) | (code << 6)
+def report_word(preamble, carrier, timing_advance, code, offset=0):
+    return (preamble << 26) | (carrier << 25) | (timing_advance << 14) | (code << 6) | offset
 
 
 DELAY_LOW = -4096
@@ -279,7 +362,8 @@
 NOISE_WEIGHT = 2112
 
 
-def estimate(acc_i, acc_q, config, stages=None):
+def estimate(acc_i, acc_q, config, stages=None, options=None):
+    options = options or Options()
     detections = []
     for carrier in range(tb.CARRIERS):
         magnitude, angle = cordic(acc_i[carrier], acc_q[carrier])
@@ -328,8 +412,22 @@
             coarse = (32768 * best + d) % 65536
             candidate, v = choose_candidate(coarse, metrics)
 
+            # offset and its correction, final revision only
+            field = 0
+            if config.final:
+                a_u = int(angle[best, p, tb.U1])
+                a_d = int(angle[best, p, tb.D1])
+                phi = offset_angle(a_u, a_d, candidate, best, options)
+                field = offset_field(phi, options)
+                decision.update(phi=phi, offset=field)
+
             # 6-tone refinement
             a6 = int(angle6[v, p])
+            if config.final and config.offset_enable:
+                bound = config.offset_limit << 10
+                applied = min(max(signed16(phi), -bound), bound)
+                a6, u6, d6 = corrected_angle6(acc_i[carrier], acc_q[carrier], v, p, applied, options)
+                decision.update(applied=applied, u6=u6, d6=d6)
             error = (a6 + 3 * (candidate - 32768 * v)) % 65536
             if error >= 32768:
                 error -= 65536
@@ -337,10 +435,11 @@
             timing_advance = min(max((fine + 128) >> 8, 0), 2047)
 
             code = metric_code(metrics[best])
-            word = report_word(p, carrier, timing_advance, code)
+            word = report_word(p, carrier, timing_advance, code, field)
             decision.update(d=d, coarse=coarse, candidate=candidate, v=v, a6=a6, error=error,
                             fine=fine, timing_advance=timing_advance, word=word)
-            detections.append(Detection(carrier, p, best, metrics[best], fine, timing_advance, word))
+            detections.append(Detection(carrier, p, best, metrics[best], fine, timing_advance, word,
+                                        field))
         if stages is not None:
             stages.setdefault("estimator", []).append(carrier_stage)
     return detections
@@ -388,5 +487,5 @@
         stages["types"] = types
         stages["accumulators"] = (acc_i, acc_q)
 
-    detections = estimate(acc_i, acc_q, config, stages)
+    detections = estimate(acc_i, acc_q, config, stages, options)
     return Result(reports=[d.word for d in detections], detections=detections, stages=stages or {})
--- a/model/tests/__init__.py
+++ b/model/tests/__init__.py
@@ -2,21 +2,30 @@
 
 import math
 import os
+from dataclasses import replace
 
 import numpy as np
 
 from .. import casefile, cases
 from .. import tables as tb
-from ..detector import (NOISE_WEIGHT, Config, Options, choose_candidate, cordic, hop_accumulate,
-                        hop_shift, metric_code, run)
+from ..detector import (NOISE_WEIGHT, Config, Options, choose_candidate, cordic, estimate,
+                        hop_accumulate, hop_shift, metric_code, run)
 from ..signal import UE, generate
 
 # Test-only fault injection, set by the runner
 INJECT = set()
+INJECTIONS = ["rotation", "rotation_sense", "rotation_range", "half_turn", "half_sum", "field_floor",
+              "rotated_width"]
 
 
 def options():
-    return Options(hop_rotation="rotation" not in INJECT)
+    return Options(hop_rotation="rotation" not in INJECT,
+                   rotation_sense="rotation_sense" not in INJECT,
+                   rotation_fold="rotation_range" not in INJECT,
+                   rotation_half_turn="half_turn" in INJECT,
+                   offset_candidate="half_sum" not in INJECT,
+                   offset_rounding="field_floor" not in INJECT,
+                   rotated_bits=24 if "rotated_width" in INJECT else 26)
 
 
 def timing_errors(ues, result):
@@ -122,7 +131,7 @@
     root = cases.CASE_ROOT
     problems = []
     built = 0
-    for make in cases.CASES:
+    for make in cases.CASES + cases.FINAL_CASES:
         case = make()
         folder = os.path.join(root, case.name)
         if not os.path.isdir(folder):
@@ -137,10 +146,20 @@
         result = run(samples_i, samples_q, config, options())
         if result.reports != expected:
             problems.append(f"{case.name} reports differ from expected.hex")
+
+        # Rebuild the final revision's words of a base case
+        if not config.final:
+            final = run(samples_i, samples_q, casefile.final_at_reset(config), options())
+            expected_final = casefile.load_expected_final(folder)
+            if expected_final is None:
+                problems.append(f"{case.name} has no expected_final.hex")
+            elif final.reports != expected_final:
+                problems.append(f"{case.name} reports differ from expected_final.hex")
         built += 1
     if problems:
         return False, "; ".join(problems)
-    return True, f"{built} case folders rebuild exactly and match expected.hex"
+    return True, (f"{built} case folders rebuild exactly and match expected.hex, and the "
+                  f"{len(cases.CASES)} of the base revision match expected_final.hex")
 
 
 def check_leakage():
@@ -371,6 +390,367 @@
     return errors[0] is not None and abs(errors[0]) <= 2 and 1.7 < ratio < 2.3, message
 
 
+# Frequency offset and the 6-tone hop mix, limits of the base revision
+
+OFFSET_CELL = 0
+OFFSET_PREAMBLE = 10
+OFFSET_DELAY = 40
+
+
+def six_tone_hops(log2_rep):
+    types = tb.hop_types(tb.tone_pattern(OFFSET_CELL, 4 << log2_rep))[:, OFFSET_PREAMBLE]
+    return int((types == tb.U6).sum()), int((types == tb.D6).sum())
+
+
+def offset_errors(log2_rep, offsets):
+    config = Config(cell_id=OFFSET_CELL, log2_rep=log2_rep)
+    errors = {}
+    for offset in offsets:
+        ue = UE(OFFSET_PREAMBLE, 0, float(OFFSET_DELAY), offset, amplitude=600.0)
+        samples_i, samples_q = generate([ue], log2_rep, OFFSET_CELL, 5, noise_rms=0)
+        result = run(samples_i, samples_q, config, options())
+        found = [d for d in result.detections if d.carrier == 0 and d.preamble == OFFSET_PREAMBLE]
+        if not found:
+            errors[offset] = None
+            print(f"  R = {1 << log2_rep}, {offset:+.0f} Hz: missed", flush=True)
+            continue
+        errors[offset] = found[0].timing_advance - 2 * OFFSET_DELAY
+        unrounded = found[0].delay / 256 - 2 * OFFSET_DELAY
+        print(f"  R = {1 << log2_rep}, {offset:+.0f} Hz: TA error {errors[offset]:+d} "
+              f"({unrounded:+.2f} before rounding)", flush=True)
+    return errors
+
+
+def listed(errors):
+    return ", ".join(f"{'missed' if error is None else f'{error:+d}'} at {offset:+.0f} Hz"
+                     for offset, error in errors.items())
+
+
+def within(error, low, high):
+    return error is not None and low <= abs(error) <= high
+
+
+def check_offset_equal_hops():
+    up, down = six_tone_hops(1)
+    errors = offset_errors(1, (0.0, 100.0, -100.0, 150.0, -150.0, 200.0, -200.0))
+    message = (f"preamble {OFFSET_PREAMBLE} of cell {OFFSET_CELL} at R = 2 "
+               f"with {up} up and {down} down 6-tone hops, TA errors "
+               f"{listed(errors)}. C6 changes sign above 178.6 Hz, and the final revision's "
+               "offset correction removes the error")
+    good = ((up, down) == (1, 1)
+            and all(within(errors[offset], 0, 2) for offset in (0.0, 100.0, -100.0, 150.0, -150.0))
+            and all(within(errors[offset], 35, 50) for offset in (200.0, -200.0)))
+    verdict = "base limit reproduced" if good else "base limit not reproduced"
+    return good, f"{verdict}, {message}"
+
+
+def check_offset_unequal_hops():
+    up, down = six_tone_hops(2)
+    errors = offset_errors(2, (0.0, 100.0, -100.0))
+    single = offset_errors(0, (56.0, -56.0, 70.0, -70.0))
+    message = (f"preamble {OFFSET_PREAMBLE} of cell {OFFSET_CELL} at R = 4 "
+               f"with {up} up and {down} down 6-tone hops, TA errors "
+               f"{listed(errors)}, at R = 1 {listed(single)}. The final revision's offset "
+               "correction removes these errors")
+    good = (sorted((up, down)) == [1, 3]
+            and within(errors[0.0], 0, 2)
+            and all(within(errors[offset], 5, 10) for offset in (100.0, -100.0))
+            and all(within(single[offset], 0, 7) for offset in (56.0, -56.0))
+            and all(within(single[offset], 8, 10) for offset in (70.0, -70.0)))
+    verdict = "base limit reproduced" if good else "base limit not reproduced"
+    return good, f"{verdict}, {message}"
+
+
+# Final revision, residual frequency-offset correction
+
+UNITS_PER_HZ = 65536 * 1344 / 960000.0
+HZ_PER_FIELD = 1024 / UNITS_PER_HZ
+
+
+def final_config(log2_rep=0, enable=1, limit=0x20, cell_id=OFFSET_CELL):
+    return Config(cell_id=cell_id, log2_rep=log2_rep, final=True, offset_enable=enable,
+                  offset_limit=limit)
+
+
+def signed_field(value):
+    return value - 64 if value >= 32 else value
+
+
+def true_field(offset):
+    return signed_field(round(offset * UNITS_PER_HZ / 1024) % 64)
+
+
+def offset_detection(config, offset, delay=OFFSET_DELAY):
+    """Detection of preamble 10 of cell 0 without noise, as in the F-3 checks of the base."""
+    ue = UE(OFFSET_PREAMBLE, 0, float(delay), offset, amplitude=600.0)
+    samples_i, samples_q = generate([ue], config.log2_rep, config.cell_id, 5, noise_rms=0)
+    result = run(samples_i, samples_q, config, options())
+    found = [d for d in result.detections if d.carrier == 0 and d.preamble == OFFSET_PREAMBLE]
+    return found[0] if found else None
+
+
+def ta_error(detection, delay=OFFSET_DELAY):
+    return None if detection is None else detection.timing_advance - 2 * int(delay)
+
+
+def spread(index):
+    """Carrier and preamble of UE number index (0 to 23), three UEs per band and carrier."""
+    return index % 2, 12 * ((index // 2) % 4) + 4 * (index // 8)
+
+
+def offset_occasions(pairs, snr, log2_rep, seed, configs, per_occasion=24):
+    """(delay, offset) pairs as UEs, up to 24 per occasion, run once per config."""
+    results = []
+    for start in range(0, len(pairs), per_occasion):
+        ues = []
+        for index, (delay, offset) in enumerate(pairs[start:start + per_occasion]):
+            carrier, preamble = spread(index)
+            ues.append(UE(preamble, carrier, float(delay), float(offset), snr))
+        cell_id = 40 + start
+        samples_i, samples_q = generate(ues, log2_rep, cell_id, seed + start)
+        outcome = [run(samples_i, samples_q, replace(config, cell_id=cell_id, log2_rep=log2_rep),
+                       options(), keep=True) for config in configs]
+        results.append((ues, outcome))
+    return results
+
+
+def matched(ue, result):
+    found = [d for d in result.detections if d.carrier == ue.carrier and d.preamble == ue.preamble]
+    return found[0] if found else None
+
+
+def check_final_rotation():
+    good = True
+    rows = []
+    for offset in (100.0, -100.0, 300.0, -300.0):
+        corrected = offset_detection(final_config(), offset, 60)
+        plain = offset_detection(final_config(enable=0), offset, 60)
+        error = ta_error(corrected, 60)
+        field = signed_field(corrected.offset) if corrected else None
+        print(f"  {offset:+.0f} Hz: TA error {error} corrected, {ta_error(plain, 60)} uncorrected, "
+              f"offset field {field}", flush=True)
+        rows.append(f"{error:+d} at {offset:+.0f} Hz (uncorrected {ta_error(plain, 60):+d})"
+                    if error is not None else f"missed at {offset:+.0f} Hz")
+        good = good and error is not None and abs(error) <= 1 and field == true_field(offset)
+    message = (f"preamble {OFFSET_PREAMBLE} of cell {OFFSET_CELL}, R = 1, delay 60 samples, one "
+               f"down 6-tone hop, TA errors {', '.join(rows)}")
+    return good, message
+
+
+def check_final_field():
+    expected = {100.0: 9, -100.0: -9, 0.0: 0, 400.0: -28}
+    fields = {}
+    for offset in expected:
+        detection = offset_detection(final_config(), offset)
+        fields[offset] = signed_field(detection.offset) if detection else None
+
+    # fields of UEs at 0 Hz with noise
+    pairs = [(8.0 * index, 0.0) for index in range(24)]
+    ues, (result,) = offset_occasions(pairs, 10.0, 0, 6100, [final_config()])[0]
+    noisy = [signed_field(matched(ue, result).offset) for ue in ues if matched(ue, result)]
+    counts = {value: noisy.count(value) for value in sorted(set(noisy))}
+    message = (", ".join(f"{fields[o]} at {o:+.0f} Hz (expected {v})" for o, v in expected.items())
+               + f", {len(noisy)} UEs at 0 Hz and 10 dB read {counts}")
+    good = fields == expected and len(noisy) == len(ues) and set(noisy) == {0}
+    return good, message
+
+
+def check_final_base_limits():
+    good = True
+    all_same = True
+    rows = []
+    for log2_rep, offset in ((1, 200.0), (1, -200.0), (2, 100.0), (2, -100.0), (0, 200.0),
+                             (0, -200.0)):
+        base = offset_detection(Config(cell_id=OFFSET_CELL, log2_rep=log2_rep), offset)
+        plain = offset_detection(final_config(log2_rep, enable=0), offset)
+        corrected = offset_detection(final_config(log2_rep), offset)
+        if None in (base, plain, corrected):
+            good = False
+            rows.append(f"R = {1 << log2_rep} {offset:+.0f} Hz missed")
+            continue
+        same = plain.word & ~0x3F == base.word and plain.offset == corrected.offset
+        all_same = all_same and same
+        print(f"  R = {1 << log2_rep}, {offset:+.0f} Hz: TA error {ta_error(corrected):+d} "
+              f"corrected, {ta_error(plain):+d} with the correction off "
+              f"({'equal to' if same else 'different from'} the base), offset field "
+              f"{signed_field(corrected.offset):+d}", flush=True)
+        rows.append(f"R = {1 << log2_rep} {offset:+.0f} Hz {ta_error(corrected):+d} "
+                    f"(off {ta_error(plain):+d})")
+        good = good and same and abs(ta_error(corrected)) <= 1 and abs(ta_error(plain)) >= 7
+    message = (f"preamble {OFFSET_PREAMBLE} of cell {OFFSET_CELL}, delay {OFFSET_DELAY} samples, "
+               f"TA errors {', '.join(rows)}, reports with the correction off "
+               f"{'equal to' if all_same else 'different from'} the base but for the offset field")
+    return good, message
+
+
+def synthetic_accumulators(delay, phi, one_tone, up, down):
+    """Accumulators of preamble 0 on carrier 0 without noise, phi in 2^-16 turn per group."""
+    acc_i = np.zeros((tb.CARRIERS, tb.WINDOWS, tb.PREAMBLES, 4), dtype=np.int64)
+    acc_q = np.zeros_like(acc_i)
+    window = int(delay // 64)
+    d = 512 * (delay - 64 * window)
+    angles = {tb.U1: -d / 2, tb.D1: d / 2, tb.U6: -3 * d, tb.D6: 3 * d}
+    sizes = {tb.U1: one_tone, tb.D1: one_tone, tb.U6: up, tb.D6: down}
+    for kind, angle in angles.items():
+        value = sizes[kind] * np.exp(2j * np.pi * (angle + phi) / 65536)
+        acc_i[0, window, 0, kind] = min(max(round(value.real), -(1 << 23)), (1 << 23) - 1)
+        acc_q[0, window, 0, kind] = min(max(round(value.imag), -(1 << 23)), (1 << 23) - 1)
+    return acc_i, acc_q
+
+
+def check_final_width():
+    config = final_config()
+    cases = [(64.0, synthetic_accumulators(64.0, 0.0, 3000000, 6000000, 0))]
+    for delay in (40.0, 100.0, 170.0):
+        for offset in range(-300, 301, 100):
+            cases.append((delay, synthetic_accumulators(delay, offset * UNITS_PER_HZ, 8300000,
+                                                        8388000, 8388000)))
+
+    # every accumulator of window 1 at the negative rail, turned by 135 degrees onto the x axis
+    acc_i = np.zeros((tb.CARRIERS, tb.WINDOWS, tb.PREAMBLES, 4), dtype=np.int64)
+    acc_i[0, 1, 0, :] = -(1 << 23)
+    cases.append((64.0, (acc_i, acc_i.copy())))
+
+    errors = []
+    rotated = []
+    sums = []
+    for delay, (acc_i, acc_q) in cases:
+        stages = {}
+        detections = estimate(acc_i, acc_q, config, stages, options())
+        if len(detections) != 1:
+            errors.append(None)
+            continue
+        decision = stages["estimator"][0]["decisions"][0]
+        u6, d6 = decision["u6"], decision["d6"]
+        rotated.append(max(abs(value) for value in u6 + d6))
+        sums.append(max(abs(u6[0] + d6[0]), abs(u6[1] - d6[1])))
+        errors.append(detections[0].timing_advance - 2 * int(delay))
+    known = [e for e in errors if e is not None]
+    message = (f"U6 = (6000000, 0) at delay 64 samples and 0 Hz rotates to a largest component of "
+               f"{rotated[0]}, TA error {errors[0]}; |U6| = |D6| = 8388000 at delays 40, 100 and "
+               f"170 samples and -300 to +300 Hz, TA errors {min(known[1:-1])} to "
+               f"{max(known[1:-1])}; all four sums at (-2^23, -2^23), TA error {errors[-1]}, "
+               f"rotated component {rotated[-1]} ({rotated[-1].bit_length() + 1} bits), C6 "
+               f"component {sums[-1]} ({sums[-1].bit_length() + 1} bits)")
+    good = len(known) == len(cases) and all(abs(e) <= 1 for e in known)
+    return good, message
+
+
+def check_offset_resolution():
+    delays = (0.1, 20.0, 63.9, 64.1, 100.0, 127.9, 128.1, 160.0, 191.9)
+    offsets = (-330.0, -300.0, -250.0, -150.0, 150.0, 250.0, 300.0, 330.0)
+    pairs = [(delay, offset) for delay in delays for offset in offsets] * 2
+    results = offset_occasions(pairs, 10.0, 0, 6300, [final_config()], per_occasion=8)
+    count = detected = 0
+    alias = []
+    wrong = []
+    wrong_field = []
+    below = above = half_off = 0
+    for ues, (result,) in results:
+        for ue in ues:
+            count += 1
+            detection = matched(ue, result)
+            if detection is None:
+                continue
+            detected += 1
+            error = detection.timing_advance - 2 * ue.delay
+            field_error = signed_field((detection.offset - true_field(ue.offset)) % 64)
+            if abs(error) > 128:
+                alias.append((ue.delay, ue.offset, field_error))
+                continue
+            if abs(error) > 7:
+                wrong.append((ue.delay, ue.offset, round(error, 1)))
+            if abs(field_error) > 1:
+                wrong_field.append((ue.delay, ue.offset, signed_field(detection.offset)))
+
+            # count where the half-sum of the signed 1-tone angles is half a turn off
+            stage = result.stages["estimator"][ue.carrier]
+            decision = stage["decisions"][ue.preamble]
+            if decision["candidate"] < 65536:
+                below += 1
+            else:
+                above += 1
+            angles = stage["angle"][decision["window"], ue.preamble]
+            a_u, a_d = int(angles[tb.U1]), int(angles[tb.D1])
+            half = ((a_u + 32768) % 65536 + (a_d + 32768) % 65536 - 65536) >> 1
+            if abs(((half - decision["phi"] + 32768) % 65536) - 32768) > 16384:
+                half_off += 1
+    inner = [a for a in alias if abs(a[1]) <= 300]
+    message = (f"{detected}/{count} detected at 10 dB, one UE per band, R = 1, delays 0.1 to 191.9 "
+               f"samples, offsets +-150 to +-330 Hz, winning candidates {below} below and {above} "
+               f"above 128 samples, {half_off} with the half-sum of the 1-tone angles half a turn "
+               f"off, {len(wrong)} TA errors beyond 7 units, {len(wrong_field)} offset fields more "
+               f"than 1 off, {len(alias)} with a 128-sample alias ({len(inner)} within +-300 Hz) "
+               f"and an offset field error of {sorted(set(a[2] for a in alias))}")
+    good = (detected == count and not wrong and not wrong_field and not inner and below > 0
+            and above > 0 and half_off > 0)
+    return good, message
+
+
+def check_offset_limit():
+    good = True
+    rows = []
+    for offset in (250.0, -250.0):
+        phi = offset * UNITS_PER_HZ
+        words = {}
+        for limit in (0x20, 0x3F, 0x10, 0x08, 0x00):
+            detection = offset_detection(final_config(limit=limit), offset)
+            if detection is None:
+                good = False
+                rows.append(f"missed at LIMIT 0x{limit:02X}")
+                continue
+            words[limit] = detection.word
+            measured = detection.delay / 256 - 2 * OFFSET_DELAY
+            bound = 1024 * limit
+            predicted = abs(phi - min(max(phi, -bound), bound)) / 768
+            field = signed_field(detection.offset)
+            print(f"  {offset:+.0f} Hz, OFFSET_LIMIT 0x{limit:02X}: TA error {measured:+.2f} before "
+                  f"rounding, {predicted:.2f} expected from the residual "
+                  f"{max(abs(offset) - limit * HZ_PER_FIELD, 0.0):.1f} Hz, offset field "
+                  f"{field:+d}", flush=True)
+            rows.append(f"{measured:+.1f} at 0x{limit:02X}")
+            good = good and abs(abs(measured) - predicted) <= 0.5 and field == true_field(offset)
+        good = good and words.get(0x20) == words.get(0x3F)
+    message = (f"preamble {OFFSET_PREAMBLE}, R = 1, +-250 Hz, TA errors before rounding "
+               f"{', '.join(rows)}, required within 0.5 units of the residual beyond the limit, "
+               "with 0x3F equal to 0x20 and the offset field unlimited")
+    return good, message
+
+
+def check_offset_sweep():
+    rng = np.random.RandomState(6400)
+    offsets = list(range(-300, 301, 25))
+    configs = [final_config(), final_config(enable=0)]
+    figures = []
+    good = True
+    for log2_rep in (0, 1):
+        pairs = [(round(rng.uniform(0.0, 191.9), 2), offsets[index % len(offsets)])
+                 for index in range(96)]
+        results = offset_occasions(pairs, -8.0, log2_rep, 6500 + log2_rep, configs)
+        tally = []
+        for which in range(2):
+            ues = [ue for group, _ in results for ue in group]
+            errors = []
+            for group, outcome in results:
+                for ue in group:
+                    detection = matched(ue, outcome[which])
+                    errors.append(None if detection is None
+                                  else detection.timing_advance - 2 * ue.delay)
+            tally.append(classify(ues, errors))
+            if which == 0:
+                missed = sorted(ue.offset for ue, e in zip(ues, errors) if e is None)
+        (detected, alias, wrong, rms), (_, alias_off, wrong_off, rms_off) = tally
+        figures.append(f"R = {1 << log2_rep}: {len(detected)}/{len(pairs)} detected "
+                       f"(missed at {missed} Hz), "
+                       f"{len(alias)} 128-sample aliases, {len(wrong)} other TA errors beyond "
+                       f"7 units, rms of the rest {rms:.2f} (correction off: {len(alias_off)} "
+                       f"aliases, {len(wrong_off)} other errors, rms {rms_off:.2f})")
+        print(f"  {figures[-1]}", flush=True)
+        rate = (len(alias) + len(wrong)) / max(len(detected), 1)
+        good = good and len(detected) >= 0.9 * len(pairs) and not wrong and rate <= 0.05
+    return good, "-8 dB, offsets -300 to +300 Hz, random delays, " + "; ".join(figures)
+
+
 CHECKS = [
     ("tables", check_tables),
     ("cordic", check_cordic),
@@ -386,4 +766,13 @@
     ("weak UE beside a strong one", check_near_far),
     ("DR-05 full scale at R = 128", check_full_scale_r128),
     ("40 ms gap at R = 128", check_gap_r128),
+    ("F-3 offset, equal hop counts at R = 2 (base limit)", check_offset_equal_hops),
+    ("F-3 offset, unequal hop counts at R = 4 and 1 (base limit)", check_offset_unequal_hops),
+    ("final: F-1 rotation sense and range", check_final_rotation),
+    ("final: F-2 offset field", check_final_field),
+    ("final: F-3 base limits corrected", check_final_base_limits),
+    ("final: F-4 rotated sum width", check_final_width),
+    ("final: offset_resolution (R2-4)", check_offset_resolution),
+    ("final: OFFSET_LIMIT register", check_offset_limit),
+    ("final: offset sweep with noise", check_offset_sweep),
 ]
--- a/model/tests/__main__.py
+++ b/model/tests/__main__.py
@@ -4,13 +4,13 @@
 import sys
 import time
 
-from . import CHECKS, INJECT
+from . import CHECKS, INJECT, INJECTIONS
 
 
 def main(argv=None):
     parser = argparse.ArgumentParser(prog="python3 -m model.tests")
     parser.add_argument("names", nargs="*", help="run only checks whose name contains one of these")
-    parser.add_argument("--inject", action="append", default=[], choices=["rotation"],
+    parser.add_argument("--inject", action="append", default=[], choices=INJECTIONS,
                         help="break the model on purpose to see a check fail")
     args = parser.parse_args(argv)
     INJECT.update(args.inject)
