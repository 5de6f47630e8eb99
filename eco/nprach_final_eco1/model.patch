--- a/model/cases.py
+++ b/model/cases.py
@@ -9,9 +9,9 @@
 
 import numpy as np
 
-from . import casefile
+from . import casefile, search
 from . import tables as tb
-from .detector import Config, Options, run
+from .detector import Config, Options, estimate, run
 from .signal import UE, generate, true_timing_advance
 
 COMMAND = "python3 -m model.cases"
@@ -29,6 +29,7 @@
     silent_carriers: tuple = ()
     variants: dict = field(default_factory=dict)
     widths: bool = False
+    limit_zero: bool = False
 
     def samples(self):
         return generate(self.ues, self.config.log2_rep, self.config.cell_id, self.seed,
@@ -243,6 +244,33 @@
                 seed=9700, notes=notes, variants=MATRIX_VARIANTS, widths=True)
 
 
+# OFFSET_LIMIT 0 after metal-only change 1, from the occasions of the search (python3 -m
+# model.search) with the most preambles, and with the largest difference, whose TA at OFFSET_LIMIT 0
+# differs between the final revision and the base
+LIMIT_ZERO_OCCASIONS = {"eco1_limit0": (889, "the most preambles have"),
+                        "eco1_limit0_ambiguity": (163, "a preamble has the largest difference in")}
+
+
+def eco1_limit0(name="eco1_limit0"):
+    index, reason = LIMIT_ZERO_OCCASIONS[name]
+    ues, log2_rep, cell_id, seed = search.occasion(index)
+    notes = ["expected_disabled.hex holds the words of the same samples with OFFSET_ENABLE 0, and "
+             "expected_limit0.hex those with OFFSET_LIMIT 0. The other registers are those of "
+             "config.hex. After metal-only change 1 the two files are equal.",
+             f"The samples are those of occasion {index} of the search ('{search.COMMAND}'), the "
+             f"occasion in which {reason} a timing advance at OFFSET_LIMIT 0 in the final revision "
+             "other than the base revision's.",
+             "The folder is written by the model of metal-only change 1, which the patches of "
+             "eco/nprach_final_eco1 add to the copy in build/nprach_final_eco1/src. Run the "
+             "command there with --root set to this folder's parent."]
+    return Case(name, f"Metal-only change 1, R = {1 << log2_rep}, 24 UEs from -10 to 0 dB, "
+                "three per band and carrier, with random delays and offsets up to +-300 Hz. The "
+                "correction is enabled at the largest OFFSET_LIMIT.",
+                ues, Config(cell_id=cell_id, log2_rep=log2_rep, final=True, offset_enable=1,
+                            offset_limit=MATRIX_LIMIT),
+                seed=seed, notes=notes, variants=MATRIX_VARIANTS, limit_zero=True)
+
+
 # Strong preambles at +-330 Hz just past the start of window 1, final revision
 
 WINDOW_CHECK_UES = {
@@ -280,6 +308,40 @@
                functools.partial(final_offsets, 2), final_limit, final_full_scale,
                functools.partial(final_window_check, 0), functools.partial(final_window_check, 1)]
 
+# Cases of metal-only change 1
+ECO1_CASES = [functools.partial(eco1_limit0, name) for name in LIMIT_ZERO_OCCASIONS]
+
+
+def limit_zero_detections(case):
+    """Detections of the base, the final revision at OFFSET_LIMIT 0 and this level at 0."""
+    samples_i, samples_q = case.samples()
+    base_config = Config(cell_id=case.config.cell_id, log2_rep=case.config.log2_rep)
+    base = run(samples_i, samples_q, base_config, keep=True)
+    acc_i, acc_q = base.stages["accumulators"]
+    limit0 = replace(case.config, offset_limit=0)
+    final = estimate(acc_i, acc_q, replace(limit0, limit_zero_off=False))
+    changed = estimate(acc_i, acc_q, limit0)
+    return base.detections, final, changed
+
+
+def limit_zero_lines(case):
+    """Lines of case.txt on the TAs at OFFSET_LIMIT 0 of the final revision and of this level."""
+    base, final, changed = limit_zero_detections(case)
+    fine = sum(a.delay != b.delay for a, b in zip(base, final))
+    lines = [f"At OFFSET_LIMIT 0 the final revision turns the 6-tone sums by a zero angle. Its "
+             f"fine delay differs from the base revision's for {fine} of the {len(base)} reports, "
+             "and its TA for the reports below. This level takes the base's C6 at OFFSET_LIMIT 0 "
+             "and gives the base's TA for every report. Fine delays in units of 1/512 sample:", "",
+             f"{'preamble':>8} {'carrier':>7} {'base TA':>7} {'final TA':>8} {'this TA':>7} "
+             f"{'base fine':>9} {'final fine':>10}"]
+    for plain, turned, level in zip(base, final, changed):
+        if plain.timing_advance == turned.timing_advance:
+            continue
+        lines.append(f"{plain.preamble:>8} {plain.carrier:>7} {plain.timing_advance:>7} "
+                     f"{turned.timing_advance:>8} {level.timing_advance:>7} {plain.delay:>9} "
+                     f"{turned.delay:>10}")
+    return lines + [""]
+
 
 def signed_bits(value):
     return abs(value).bit_length() + 1
@@ -381,7 +443,7 @@
             lines.append(f"{ue.preamble:>8} {ue.carrier:>7} {ue.delay:>8.2f} {ue.offset:>+7.0f} "
                          f"{round(ue.snr_db(), 1) + 0.0:>6.1f} {truth:>7.1f} {reported}")
         lines.append("")
-    corrected = case.config.final and case.config.offset_enable
+    corrected = case.config.corrected
     if any(row[3] is not None and abs(row[3]) > 4 for row in rows) and corrected:
         lines += ["An error near 256 is a 128-sample alias of the 1-tone delay. An offset beyond "
                   "OFFSET_LIMIT biases the TA by about 0.12 units per Hz beyond the limit "
@@ -412,6 +474,8 @@
         lines.append("")
     if case.widths:
         lines += turned_sums(case)
+    if case.limit_zero:
+        lines += limit_zero_lines(case)
     detected = sum(1 for row in rows if row[2] is not None)
     count = len(result.detections)
     lines.append(f"The model reports {count} preamble{'' if count == 1 else 's'}: {detected} of "
@@ -459,7 +523,7 @@
     parser.add_argument("--root", default=CASE_ROOT, help="folder that receives the cases")
     parser.add_argument("--show", action="store_true", help="print case.txt of each case")
     args = parser.parse_args(argv)
-    known = {make().name: make for make in CASES + FINAL_CASES + MATRIX_CASES}
+    known = {make().name: make for make in CASES + FINAL_CASES + MATRIX_CASES + ECO1_CASES}
     names = args.names or list(known)
     for name in names:
         if name not in known:
--- a/model/detector.py
+++ b/model/detector.py
@@ -16,11 +16,20 @@
     final: bool = False
     offset_enable: int = 0
     offset_limit: int = 0x20
+    # Metal-only change 1: OFFSET_LIMIT 0 turns the correction off. Clear it for the final revision.
+    limit_zero_off: bool = True
 
     @property
     def repetitions(self):
         return 1 << self.log2_rep
 
+    @property
+    def corrected(self):
+        """Whether the occasion turns the 6-tone sums by the offset."""
+        if not (self.final and self.offset_enable):
+            return False
+        return self.offset_limit != 0 or not self.limit_zero_off
+
     def registers(self):
         values = [self.cell_id & 0x1FF, self.log2_rep & 0x7, self.threshold & 0xFF, self.leak_shift & 0x7]
         if self.final:
@@ -460,7 +469,7 @@
 
             # 6-tone refinement
             a6 = int(angle6[v, p])
-            if config.final and config.offset_enable:
+            if config.corrected:
                 bound = config.offset_limit << 10
                 applied = min(max(signed16(phi), -bound), bound)
                 a6, u6, d6 = corrected_angle6(acc_i[carrier], acc_q[carrier], v, p, applied, options)
--- a/model/search.py
+++ b/model/search.py
@@ -0,0 +1,144 @@
+"""OFFSET_LIMIT 0 search"""
+
+import argparse
+import sys
+import time
+from dataclasses import dataclass, replace
+
+import numpy as np
+
+from . import tables as tb
+from .detector import Config, estimate, run
+from .signal import UE, generate
+
+COMMAND = "python3 -m model.search"
+SEED = 12000
+OCCASIONS = 1000
+UES_PER_OCCASION = 24
+
+
+@dataclass
+class Finding:
+    occasion: int
+    carrier: int
+    preamble: int
+    base_fine: int
+    final_fine: int
+    base_ta: int
+    final_ta: int
+
+
+def occasion(index):
+    """UEs, R and cell of search occasion index, 24 UEs, three per band and carrier."""
+    rng = np.random.RandomState(SEED + index)
+    log2_rep = index % 2
+    cell_id = int(rng.randint(0, 504))
+    ues = []
+    for slot in range(UES_PER_OCCASION):
+        carrier = slot % 2
+        band = (slot // 2) % 4
+        preamble = 12 * band + 4 * (slot // 8) + int(rng.randint(0, 4))
+        delay = round(float(rng.uniform(0.0, 191.9)), 2)
+        offset = float(round(rng.uniform(-300.0, 300.0)))
+        snr = round(float(rng.uniform(-10.0, 0.0)), 1)
+        ues.append(UE(preamble, carrier, delay, offset, snr))
+    return ues, log2_rep, cell_id, SEED + index
+
+
+def compare(index, limit_zero_off=True):
+    """Detections of one occasion: base, final revision and this level at OFFSET_LIMIT 0."""
+    ues, log2_rep, cell_id, seed = occasion(index)
+    samples_i, samples_q = generate(ues, log2_rep, cell_id, seed)
+    base_config = Config(cell_id=cell_id, log2_rep=log2_rep)
+    base = run(samples_i, samples_q, base_config, keep=True)
+    acc_i, acc_q = base.stages["accumulators"]
+    limit0 = replace(base_config, final=True, offset_enable=1, offset_limit=0,
+                     limit_zero_off=limit_zero_off)
+    final = estimate(acc_i, acc_q, replace(limit0, limit_zero_off=False))
+    changed = estimate(acc_i, acc_q, limit0)
+    disabled = estimate(acc_i, acc_q, replace(limit0, offset_enable=0))
+    return base.detections, final, changed, disabled
+
+
+def search(occasions=OCCASIONS, verbose=True, limit_zero_off=True):
+    """Findings, detection count and the problems of this level over the search occasions."""
+    findings = []
+    fine_moved = 0
+    detected = 0
+    problems = []
+    start = time.time()
+    for index in range(occasions):
+        base, final, changed, disabled = compare(index, limit_zero_off)
+        detected += len(base)
+
+        # this level at OFFSET_LIMIT 0 must give the disabled words and the base's TA
+        differences = []
+        if [d.word for d in changed] != [d.word for d in disabled]:
+            differences.append("OFFSET_ENABLE 0")
+        if [d.word & ~0x3F for d in changed] != [d.word for d in base]:
+            differences.append("the base")
+        if differences:
+            problems.append(f"occasion {index}: words at OFFSET_LIMIT 0 differ from "
+                            f"{' and '.join(differences)}")
+
+        # the final revision at OFFSET_LIMIT 0 against the base
+        for plain, turned in zip(base, final):
+            if (plain.carrier, plain.preamble) != (turned.carrier, turned.preamble):
+                problems.append(f"occasion {index}: detections differ")
+                break
+            fine_moved += plain.delay != turned.delay
+            if plain.timing_advance != turned.timing_advance:
+                findings.append(Finding(index, plain.carrier, plain.preamble, plain.delay,
+                                        turned.delay, plain.timing_advance,
+                                        turned.timing_advance))
+        if verbose and (index + 1) % 50 == 0:
+            print(f"search: {index + 1} occasions, {detected} detections, {fine_moved} fine delays "
+                  f"and {len(findings)} TAs of the final revision other than the base's "
+                  f"({time.time() - start:.0f} s)", flush=True)
+    return findings, detected, fine_moved, problems
+
+
+def best_occasion(findings):
+    """Occasion with the most findings, the lowest on a tie."""
+    counts = {}
+    for finding in findings:
+        counts[finding.occasion] = counts.get(finding.occasion, 0) + 1
+    return max(sorted(counts), key=lambda index: counts[index]) if counts else None
+
+
+def widest_occasion(findings):
+    """Occasion with the largest TA difference, the lowest on a tie."""
+    if not findings:
+        return None
+    widest = max(findings, key=lambda f: (abs(f.final_ta - f.base_ta), -f.occasion))
+    return widest.occasion
+
+
+def main(argv=None):
+    parser = argparse.ArgumentParser(prog=COMMAND, description="Search for preambles whose TA at "
+                                     "OFFSET_LIMIT 0 differs between the final revision and the "
+                                     "base.")
+    parser.add_argument("--occasions", type=int, default=OCCASIONS)
+    args = parser.parse_args(argv)
+    start = time.time()
+    findings, detected, fine_moved, problems = search(args.occasions)
+    ues = args.occasions * UES_PER_OCCASION
+    print(f"search: {args.occasions} occasions (R = 1 and 2 alternately, seeds {SEED} to "
+          f"{SEED + args.occasions - 1}), {ues} UEs, {detected} detected preambles", flush=True)
+    print(f"search: final revision at OFFSET_LIMIT 0: {fine_moved} fine delays and "
+          f"{len(findings)} TAs other than the base's", flush=True)
+    for finding in findings:
+        print(f"  occasion {finding.occasion} carrier {finding.carrier} preamble "
+              f"{finding.preamble}: TA {finding.final_ta} against {finding.base_ta} of the base, "
+              f"fine delay {finding.final_fine} against {finding.base_fine}")
+    print(f"search: occasion with the most: {best_occasion(findings)}, with the largest "
+          f"difference: {widest_occasion(findings)}")
+    for problem in problems:
+        print(f"  {problem}")
+    print(f"search: this level at OFFSET_LIMIT 0: {len(problems)} occasions off the disabled "
+          f"words or the base's TA ({time.time() - start:.0f} s)")
+    return 1 if problems else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- a/model/tests/__init__.py
+++ b/model/tests/__init__.py
@@ -6,7 +6,7 @@
 
 import numpy as np
 
-from .. import casefile, cases
+from .. import casefile, cases, search
 from .. import tables as tb
 from ..detector import (NOISE_WEIGHT, Config, Options, choose_candidate, cordic, estimate,
                         hop_accumulate, hop_shift, metric_code, run)
@@ -15,7 +15,7 @@
 # Test-only fault injection, set by the runner
 INJECT = set()
 INJECTIONS = ["rotation", "rotation_sense", "rotation_range", "half_turn", "half_sum", "field_floor",
-              "rotated_width", "delay_check", "neighbour_leakage"]
+              "rotated_width", "limit_zero", "delay_check", "neighbour_leakage"]
 
 
 def options():
@@ -132,7 +132,7 @@
     root = cases.CASE_ROOT
     problems = []
     built = 0
-    for make in cases.CASES + cases.FINAL_CASES:
+    for make in cases.CASES + cases.FINAL_CASES + cases.ECO1_CASES:
         case = make()
         folder = os.path.join(root, case.name)
         if not os.path.isdir(folder):
@@ -1024,6 +1024,86 @@
     return not problems, message
 
 
+# Metal-only change 1: OFFSET_LIMIT 0 turns the correction off
+
+def level_config(config):
+    """This level's registers, or the final revision's under the limit_zero injection."""
+    return replace(config, limit_zero_off="limit_zero" not in INJECT)
+
+
+def check_limit_zero_folders():
+    problems = []
+    reports = folders = fine_moved = 0
+    final_moved = []
+    makers = cases.MATRIX_CASES + [cases.final_full_scale] + cases.ECO1_CASES
+    for make in makers:
+        case = make()
+        folder = os.path.join(cases.CASE_ROOT, case.name)
+        if not os.path.isdir(folder):
+            problems.append(f"{case.name} has no folder")
+            continue
+        folders += 1
+        samples_i, samples_q, config, expected = casefile.load_case(folder)
+
+        # compare a folder of this level with the generator
+        if case.limit_zero:
+            generated_i, generated_q = case.samples()
+            if not (np.array_equal(samples_i, generated_i) and np.array_equal(samples_q, generated_q)):
+                problems.append(f"{case.name} samples differ from the generator")
+            if config.registers() != case.config.registers():
+                problems.append(f"{case.name} config.hex differs from the generator")
+            if run(samples_i, samples_q, config, options()).reports != expected:
+                problems.append(f"{case.name} reports differ from expected.hex")
+
+        # correlate once, then estimate at both settings and in the base revision
+        base = run(samples_i, samples_q, Config(cell_id=config.cell_id, log2_rep=config.log2_rep),
+                   options(), keep=True)
+        acc_i, acc_q = base.stages["accumulators"]
+        zero = estimate(acc_i, acc_q, level_config(replace(config, offset_limit=0)), None, options())
+        off = estimate(acc_i, acc_q, level_config(replace(config, offset_enable=0)), None, options())
+        zero_words = [d.word for d in zero]
+        reports += len(zero_words)
+        if zero_words != [d.word for d in off]:
+            problems.append(f"{case.name} words at OFFSET_LIMIT 0 differ from OFFSET_ENABLE 0")
+        limit0_file = casefile.read_reports(os.path.join(folder, "expected_limit0.hex"))
+        if zero_words != limit0_file:
+            problems.append(f"{case.name} words at OFFSET_LIMIT 0 differ from expected_limit0.hex")
+        if casefile.read_reports(os.path.join(folder, "expected_disabled.hex")) != limit0_file:
+            problems.append(f"{case.name} expected_disabled.hex differs from expected_limit0.hex")
+        if [word & ~0x3F for word in zero_words] != base.reports:
+            problems.append(f"{case.name} words at OFFSET_LIMIT 0 differ from the base but for "
+                            "bits 5:0")
+        fine_moved += sum(a.delay != b.delay for a, b in zip(zero, base.detections))
+
+        # the final revision at OFFSET_LIMIT 0 against the base
+        if case.limit_zero:
+            plain, turned, _ = cases.limit_zero_detections(case)
+            moved = [f"{case.name} preamble {b.preamble} carrier {b.carrier} TA {a.timing_advance} "
+                     f"against {b.timing_advance}"
+                     for a, b in zip(turned, plain) if a.timing_advance != b.timing_advance]
+            final_moved += moved
+            if not moved:
+                problems.append(f"{case.name} has no TA at OFFSET_LIMIT 0 of the final revision "
+                                "other than the base's")
+    message = (f"{folders} folders, {reports} words at OFFSET_LIMIT 0 held to those at "
+               f"OFFSET_ENABLE 0, to expected_limit0.hex and to the base, {fine_moved} fine delays "
+               f"other than the base's; final revision at OFFSET_LIMIT 0: "
+               f"{', '.join(final_moved) or 'base TAs'}")
+    if problems:
+        message += "; " + "; ".join(problems[:12])
+    return folders == len(makers) and not problems, message
+
+
+def check_limit_zero_search(occasions=50):
+    findings, detected, fine_moved, problems = search.search(occasions, verbose=False,
+                                                             limit_zero_off="limit_zero" not in INJECT)
+    message = (f"first {occasions} occasions of the search, {detected} detected preambles, final "
+               f"revision at OFFSET_LIMIT 0 with {fine_moved} fine delays and {len(findings)} TAs "
+               f"other than the base's, this level with {len(problems)} occasions off the disabled "
+               "words or the base's TA")
+    return not problems and len(findings) > 0, message
+
+
 CHECKS = [
     ("tables", check_tables),
     ("cordic", check_cordic),
@@ -1051,4 +1131,6 @@
     ("final: offset sweep with noise", check_offset_sweep),
     ("final: final_matrix of offsets and delays at R = 1, 2 and 4", check_final_matrix),
     ("final: F-4 at full scale, case final_full_scale", check_final_full_scale),
+    ("eco1: OFFSET_LIMIT 0 as OFFSET_ENABLE 0 in the case folders", check_limit_zero_folders),
+    ("eco1: OFFSET_LIMIT 0 search", check_limit_zero_search),
 ]
