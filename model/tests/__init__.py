"""Model-level checks"""

import math
import os
from dataclasses import replace

import numpy as np

from .. import casefile, cases
from .. import tables as tb
from ..detector import (NOISE_WEIGHT, Config, Options, choose_candidate, cordic, estimate,
                        hop_accumulate, hop_shift, metric_code, run)
from ..signal import UE, generate

# Test-only fault injection, set by the runner
INJECT = set()
INJECTIONS = ["rotation", "rotation_sense", "rotation_range", "half_turn", "half_sum", "field_floor",
              "rotated_width"]


def options():
    return Options(hop_rotation="rotation" not in INJECT,
                   rotation_sense="rotation_sense" not in INJECT,
                   rotation_fold="rotation_range" not in INJECT,
                   rotation_half_turn="half_turn" in INJECT,
                   offset_candidate="half_sum" not in INJECT,
                   offset_rounding="field_floor" not in INJECT,
                   rotated_bits=24 if "rotated_width" in INJECT else 26)


def timing_errors(ues, result):
    errors = {}
    for ue in ues:
        found = [d for d in result.detections if d.carrier == ue.carrier and d.preamble == ue.preamble]
        errors[(ue.carrier, ue.preamble)] = (found[0].timing_advance - 2 * ue.delay) if found else None
    return errors


# Tables and arithmetic

def check_tables():
    if tb.TWIDDLE_C[0] != 2047 or tb.TWIDDLE_S[128] != 2047 or tb.TWIDDLE_C[256] != -2047:
        return False, "twiddle table corners"
    tones = tb.tone_pattern(123, 512)
    types = tb.hop_types(tones)
    for p in range(tb.PREAMBLES):
        band = tones[:, p] // tb.BAND
        if (band != p // tb.BAND).any():
            return False, f"preamble {p} leaves its band"
    for g in range(0, 512, 4):
        if sorted(set(tones[g])) != list(range(48)):
            return False, f"group {g} tones collide"
        kinds = types[g + 1:g + 4]
        if not ((kinds == tb.U1).sum(axis=0) == 1).all() or not ((kinds == tb.D1).sum(axis=0) == 1).all():
            return False, f"repetition {g // 4} lacks one up and one down 1-tone hop"
    return True, "twiddles, band limits, one U1 and one D1 per repetition over 128 repetitions"


def check_cordic():
    rng = np.random.RandomState(11)
    x = rng.randint(-(1 << 24), 1 << 24, 20000)
    y = rng.randint(-(1 << 24), 1 << 24, 20000)
    magnitude, angle = cordic(x, y)
    gain = np.prod([math.sqrt(1 + 4.0 ** -i) for i in range(16)])
    exact = np.hypot(x, y) * gain
    magnitude_error = np.max(np.abs(magnitude - exact) / np.maximum(exact, 1))
    turn = (np.arctan2(y, x) / (2 * np.pi) * 65536) % 65536
    angle_error = np.max(np.abs(((angle - turn + 32768) % 65536) - 32768))
    message = f"magnitude error {magnitude_error:.2e}, angle error {angle_error:.1f} units"
    return magnitude_error < 1e-3 and angle_error < 4, message


def check_metric_code():
    pairs = {0: 0x00, 1: 0x00, 2: 0x08, 3: 0x0C, 5: 0x12, 15: 0x1F, 16: 0x20, 1000: 0x4F,
             (1 << 27) - 1: 0xD7}
    wrong = [m for m, code in pairs.items() if metric_code(m) != code]
    return not wrong, "metric codes" if not wrong else f"wrong codes for {wrong}"


def check_candidates():
    """Edges of the -8 to 200 sample range and the tie rule."""
    table = [
        (61440, [5, 5, 0], (-4096, 0)),
        (61440, [4, 5, 0], (61440, 1)),
        (61439, [9, 1, 9], (61439, 1)),
        (36863, [0, 1, 1], (36863, 1)),
        (36863, [0, 1, 2], (102399, 2)),
        (36864, [0, 1, 9], (36864, 1)),
        (0, [3, 0, 3], (0, 0)),
        (0, [3, 0, 4], (65536, 2)),
        (32767, [9, 0, 1], (32767, 0)),
        (65535, [1, 0, 0], (-1, 0)),
    ]
    wrong = [(coarse, metrics, choose_candidate(coarse, metrics)) for coarse, metrics, expected
             in table if choose_candidate(coarse, metrics) != expected]
    message = f"{len(table)} edge and tie cases" if not wrong else f"wrong choices {wrong}"
    return not wrong, message


# Signal model of the window sums

def check_window_phase():
    worst_phase = 0.0
    worst_gain = 0.0
    for delay in (0.0, 37.0, 64.0, 150.25):
        ue = UE(5, 0, delay, 0.0, amplitude=1000.0)
        samples_i, samples_q = generate([ue], 0, 0, 1, noise_rms=0)
        result = run(samples_i, samples_q, Config(), keep=True)
        win_i, win_q = result.stages["windows"]
        tones = result.stages["tones"][:, 5]
        w = int(delay // 64)
        reference = None
        for g in range(4):
            k = tones[g] - 24
            value = complex(win_i[0, g, w, tones[g]], win_q[0, g, w, tones[g]])
            expected = (1000 * 1280 / 128 * np.exp(2j * np.pi * k * (64 * w - delay) / 256)
                        * np.exp(-1j * np.pi * (delay + 64) / 256)
                        * np.exp(-1j * np.pi * 1344 * g / 256))
            ratio = value / expected
            if reference is None:
                reference = ratio / abs(ratio)
            worst_phase = max(worst_phase, abs(np.angle(ratio / reference, deg=True)))
            worst_gain = max(worst_gain, abs(abs(ratio) - 1))
    message = f"worst phase {worst_phase:.2f} deg, worst gain {worst_gain * 100:.2f} %"
    return worst_phase < 0.5 and worst_gain < 0.01, message


# Case folders

def check_cases():
    root = cases.CASE_ROOT
    problems = []
    built = 0
    for make in cases.CASES + cases.FINAL_CASES:
        case = make()
        folder = os.path.join(root, case.name)
        if not os.path.isdir(folder):
            problems.append(f"{case.name} missing")
            continue
        samples_i, samples_q, config, expected = casefile.load_case(folder)
        fresh_i, fresh_q = case.samples()
        if not (np.array_equal(samples_i, fresh_i) and np.array_equal(samples_q, fresh_q)):
            problems.append(f"{case.name} samples differ from the generator")
        if config != case.config:
            problems.append(f"{case.name} config differs")
        result = run(samples_i, samples_q, config, options())
        if result.reports != expected:
            problems.append(f"{case.name} reports differ from expected.hex")

        # Rebuild the final revision's words of a base case
        if not config.final:
            final = run(samples_i, samples_q, casefile.final_at_reset(config), options())
            expected_final = casefile.load_expected_final(folder)
            if expected_final is None:
                problems.append(f"{case.name} has no expected_final.hex")
            elif final.reports != expected_final:
                problems.append(f"{case.name} reports differ from expected_final.hex")
        built += 1
    if problems:
        return False, "; ".join(problems)
    return True, (f"{built} case folders rebuild exactly and match expected.hex, and the "
                  f"{len(cases.CASES)} of the base revision match expected_final.hex")


def check_leakage():
    folder = os.path.join(cases.CASE_ROOT, "leakage")
    samples_i, samples_q, config, expected = casefile.load_case(folder)
    result = run(samples_i, samples_q, config, options(), keep=True)
    loose = Config(config.cell_id, config.log2_rep, config.threshold, 7)
    echo = run(samples_i, samples_q, loose, options())

    # the echo must pass the threshold and fail only the leakage rule
    stage = result.stages["estimator"][0]
    decision = stage["decisions"][1]
    metric = decision["metrics"][decision["window"]]
    margin = NOISE_WEIGHT * metric / (config.threshold * stage["noise"])
    message = (f"{len(result.reports)} report at LEAKAGE {config.leak_shift}, "
               f"{len(echo.reports)} at LEAKAGE 7, echo in window {decision['window']} "
               f"{margin:.1f} times the threshold at THRESHOLD 0x{config.threshold:02X}")
    good = (len(result.reports) == 1 and result.detections[0].preamble == 0
            and decision["above"] and not decision["clean"] and len(echo.reports) == 2
            and echo.detections[1].preamble == 1)
    return good, message


# Group phase and the (-1 - j) rotation

def check_group_phase():
    ues = [UE(15 * band + 1, carrier, delay, 0.0, amplitude=600.0)
           for carrier, delay in ((0, 0.0), (1, 30.5)) for band in range(4)]
    bad = []
    worst = 0
    for log2_rep in (0, 1):
        samples_i, samples_q = generate(ues, log2_rep, 17, 1, noise_rms=0)
        result = run(samples_i, samples_q, Config(cell_id=17, log2_rep=log2_rep), options(),
                     keep=True)

        # hop products of a UE at delay 0 must all have angle 0
        acc_i, acc_q = result.stages["accumulators"]
        for ue in ues[:4]:
            present = (acc_i[0, 0, ue.preamble] != 0) | (acc_q[0, 0, ue.preamble] != 0)
            _, angle = cordic(acc_i[0, 0, ue.preamble][present], acc_q[0, 0, ue.preamble][present])
            error = int(np.max(np.abs(((angle + 32768) % 65536) - 32768)))
            worst = max(worst, error)
            if error > 364:
                bad.append(f"R={1 << log2_rep} preamble {ue.preamble} hop angle {error}")
        for key, error in timing_errors(ues[4:], result).items():
            if error is None or abs(error) > 1:
                bad.append(f"R={1 << log2_rep} preamble {key[1]} TA error {error}")
    if bad:
        return False, ", ".join(bad)
    return True, (f"hop angles at delay 0 within {worst} units (2 degrees allowed), TA at delay "
                  "30.5 samples within 1 unit, R = 1 and 2")


# Delay sweeps

def delay_sweep(snr, seed, delays):
    ues_all = []
    errors = []
    for start in range(0, len(delays), 24):
        chunk = delays[start:start + 24]
        ues = []
        for index, delay in enumerate(chunk):
            band = (index // 2) % 4
            preamble = 12 * band + 4 * (index // 8) + (start // 24) % 4
            ues.append(UE(preamble, index % 2, float(delay), 0.0, snr))
        samples_i, samples_q = generate(ues, 0, 7 + start, seed + start)
        result = run(samples_i, samples_q, Config(cell_id=7 + start), options())
        found = timing_errors(ues, result)
        for ue in ues:
            ues_all.append(ue)
            errors.append(found[(ue.carrier, ue.preamble)])
    return ues_all, errors


def classify(ues, errors):
    """Split detections by TA error, 7 units being the 3.646 us tolerance."""
    detected = [e for e in errors if e is not None]
    alias = [(u.delay, e) for u, e in zip(ues, errors) if e is not None and abs(e) > 128]
    wrong = [(u.delay, e) for u, e in zip(ues, errors) if e is not None and 7 < abs(e) <= 128]
    good = [e for e in detected if abs(e) <= 7]
    rms = math.sqrt(sum(e * e for e in good) / len(good)) if good else float("nan")
    return detected, alias, wrong, rms


def check_sweep_high_snr():
    delays = list(range(0, 192)) + [0.0] * 24 + [191.9] * 24
    ues, errors = delay_sweep(10.0, 8100, delays)
    detected, alias, wrong, rms = classify(ues, errors)
    message = (f"{len(detected)}/{len(ues)} detected at 10 dB, {len(alias)} 128-sample aliases "
               f"at delays {sorted(set(d for d, _ in alias))}, {len(wrong)} other TA errors, "
               f"rms error of the rest {rms:.2f} units")
    return len(detected) == len(ues) and not alias and not wrong, message


def check_sweep_threshold():
    delays = [d + 0.5 * (d % 2) for d in range(0, 192)] * 2
    ues, errors = delay_sweep(-14.0, 8200, delays)
    detected, alias, wrong, rms = classify(ues, errors)
    edge = [d for d, _ in alias if d < 8 or d > 184]
    rate = (len(alias) + len(wrong)) / max(len(detected), 1)
    message = (f"{len(detected)}/{len(ues)} detected at -14 dB, TA error rate {100 * rate:.1f} % "
               f"({len(alias)} 128-sample aliases, {len(edge)} of them within 8 samples of 0 or "
               f"192, {len(wrong)} other errors), rms of the rest {rms:.2f} units")
    return len(detected) >= 0.9 * len(ues) and rate <= 0.05, message


# Noise only

def check_false_alarms(occasions=300):
    threshold = Config().threshold
    lower = threshold - 8
    alarms = 0
    alarms_lower = 0
    for index in range(occasions):
        samples_i, samples_q = generate([], 0, index % 504, 90000 + index)
        config = Config(cell_id=index % 504)
        result = run(samples_i, samples_q, config, options(), keep=True)
        alarms += len(result.reports)
        for stage in result.stages["estimator"]:
            for decision in stage["decisions"]:
                metric = decision["metrics"][decision["window"]]
                if decision["clean"] and NOISE_WEIGHT * metric > lower * stage["noise"]:
                    alarms_lower += 1
        if (index + 1) % 100 == 0:
            print(f"  {index + 1} occasions, {alarms} false reports", flush=True)
    rate = alarms / (2 * occasions)
    message = (f"{alarms} false reports in {occasions} noise-only occasions at R = 1, "
               f"{100 * rate:.2f} % per carrier and occasion at THRESHOLD 0x{threshold:02X}, "
               f"{100 * alarms_lower / (2 * occasions):.2f} % at 0x{lower:02X} "
               "(limit 0.1 %)")
    return rate <= 0.001, message


# Weak UE beside a strong one

def check_near_far(occasions=20):
    strong = UE(4, 0, 50.0, 0.0, 0.0)
    weak = UE(29, 0, 120.0, 0.0, -14.0)
    found = {"pair": 0, "alone": 0}
    strong_found = 0
    extra = 0
    errors = []
    for index in range(occasions):
        config = Config(cell_id=25 * index)
        for label, ues in (("pair", [strong, weak]), ("alone", [weak])):
            samples_i, samples_q = generate(ues, 0, config.cell_id, 12000 + index)
            result = run(samples_i, samples_q, config, options())
            timing = timing_errors(ues, result)
            extra += sum(1 for d in result.detections if (d.carrier, d.preamble) not in timing)
            if label == "pair":
                strong_found += timing[(0, 4)] is not None
            if timing[(0, 29)] is not None:
                found[label] += 1
                errors.append(abs(timing[(0, 29)]))
    message = (f"UE at -14 dB and 14 dB below another UE in a different band of its carrier "
               f"detected in {found['pair']} of {occasions} occasions, alone in {found['alone']}, "
               f"stronger UE in {strong_found}, {extra} other reports, worst TA error of the "
               f"weak UE {max(errors) if errors else '-'} units")
    good = (strong_found == occasions and found["pair"] >= found["alone"] - 1 and extra == 0
            and all(e <= 7 for e in errors))
    return good, message


# Full scale and the 40 ms gap at R = 128

def check_full_scale_r128():
    strong = UE(30, 1, 40.0, 0.0, amplitude=2047.0)
    weak = UE(7, 0, 100.0, 30.0, -25.0)
    samples_i, samples_q = generate([strong, weak], 7, 44, 9)
    config = Config(cell_id=44, log2_rep=7)
    result = run(samples_i, samples_q, config, options(), keep=True)
    clipped = int((samples_i[4:] == 2047).sum() + (samples_i[4:] == -2048).sum())
    win_i, win_q = result.stages["windows"]
    window_peak = int(max(np.abs(win_i).max(), np.abs(win_q).max()))

    # rebuild the unsaturated sums of the strong preamble
    trace = []
    hop_accumulate(win_i, win_q, result.stages["tones"], result.stages["types"], hop_shift(7),
                   options().hop_rotation, trace)
    types = result.stages["types"]
    plain = np.zeros((3, 4, 2), dtype=np.int64)
    for g, antenna, h_i, h_q in trace:
        plain[:, types[g, 30], 0] += h_i[1, :, 30]
        plain[:, types[g, 30], 1] += h_q[1, :, 30]
    acc_i, acc_q = result.stages["accumulators"]
    model = np.stack([acc_i[1, :, 30, :], acc_q[1, :, 30, :]], axis=-1)
    over = np.abs(plain) > (1 << 23) - 1
    railed = np.where(plain > 0, (1 << 23) - 1, -(1 << 23))
    wrapped = int((model[over] != railed[over]).sum())
    errors = timing_errors([strong, weak], result)

    # clipping products may be reported, but only well below the strong preamble
    strong_metric = max([d.metric for d in result.detections if d.preamble == 30 and d.carrier == 1],
                        default=0)
    spurs = [d for d in result.detections
             if (d.carrier, d.preamble) not in ((1, 30), (0, 7))]
    spur_ratio = max([d.metric / strong_metric for d in spurs], default=0.0) if strong_metric else 1.0
    message = (f"{clipped} clipped inputs, window peak {window_peak}, {int(over.sum())} of 24 "
               f"accumulators past 24 bits, {wrapped} not at the rail of their sign, TA errors "
               f"{errors[(1, 30)]} (strong) and {errors[(0, 7)]} (weak), "
               f"{len(result.reports)} reports")
    if spurs:
        message += (f", {len(spurs)} of them clipping products on preambles "
                    f"{sorted(d.preamble for d in spurs)}, the largest "
                    f"{-10 * math.log10(spur_ratio):.1f} dB below the strong metric")
    good = (clipped > 0 and window_peak < 32767 and over.sum() > 0 and wrapped == 0
            and errors[(1, 30)] is not None and abs(errors[(1, 30)]) <= 6
            and errors[(0, 7)] is not None and abs(errors[(0, 7)]) <= 4
            and all(d.carrier == 1 for d in spurs) and spur_ratio < 1 / 16)
    return good, message


def check_gap_r128():
    full = UE(21, 0, 100.0, 0.0, -24.0)
    half = UE(21, 0, 100.0, 0.0, -24.0, repetitions=64)
    config = Config(cell_id=301, log2_rep=7)
    metrics = []
    errors = []
    for ue in (full, half):
        samples_i, samples_q = generate([ue], 7, config.cell_id, 31)
        result = run(samples_i, samples_q, config, options())
        found = [d for d in result.detections if d.preamble == 21 and d.carrier == 0]
        metrics.append(found[0].metric if found else 0)
        errors.append(found[0].timing_advance - 200 if found else None)
    ratio = metrics[0] / max(metrics[1], 1)
    message = (f"128-repetition UE TA error {errors[0]}, metric {metrics[0]}, "
               f"{ratio:.2f} times that of the same UE silent after the gap")
    return errors[0] is not None and abs(errors[0]) <= 2 and 1.7 < ratio < 2.3, message


# Frequency offset and the 6-tone hop mix, limits of the base revision

OFFSET_CELL = 0
OFFSET_PREAMBLE = 10
OFFSET_DELAY = 40


def six_tone_hops(log2_rep):
    types = tb.hop_types(tb.tone_pattern(OFFSET_CELL, 4 << log2_rep))[:, OFFSET_PREAMBLE]
    return int((types == tb.U6).sum()), int((types == tb.D6).sum())


def offset_errors(log2_rep, offsets):
    config = Config(cell_id=OFFSET_CELL, log2_rep=log2_rep)
    errors = {}
    for offset in offsets:
        ue = UE(OFFSET_PREAMBLE, 0, float(OFFSET_DELAY), offset, amplitude=600.0)
        samples_i, samples_q = generate([ue], log2_rep, OFFSET_CELL, 5, noise_rms=0)
        result = run(samples_i, samples_q, config, options())
        found = [d for d in result.detections if d.carrier == 0 and d.preamble == OFFSET_PREAMBLE]
        if not found:
            errors[offset] = None
            print(f"  R = {1 << log2_rep}, {offset:+.0f} Hz: missed", flush=True)
            continue
        errors[offset] = found[0].timing_advance - 2 * OFFSET_DELAY
        unrounded = found[0].delay / 256 - 2 * OFFSET_DELAY
        print(f"  R = {1 << log2_rep}, {offset:+.0f} Hz: TA error {errors[offset]:+d} "
              f"({unrounded:+.2f} before rounding)", flush=True)
    return errors


def listed(errors):
    return ", ".join(f"{'missed' if error is None else f'{error:+d}'} at {offset:+.0f} Hz"
                     for offset, error in errors.items())


def within(error, low, high):
    return error is not None and low <= abs(error) <= high


def check_offset_equal_hops():
    up, down = six_tone_hops(1)
    errors = offset_errors(1, (0.0, 100.0, -100.0, 150.0, -150.0, 200.0, -200.0))
    message = (f"preamble {OFFSET_PREAMBLE} of cell {OFFSET_CELL} at R = 2 "
               f"with {up} up and {down} down 6-tone hops, TA errors "
               f"{listed(errors)}. C6 changes sign above 178.6 Hz, and the final revision's "
               "offset correction removes the error")
    good = ((up, down) == (1, 1)
            and all(within(errors[offset], 0, 2) for offset in (0.0, 100.0, -100.0, 150.0, -150.0))
            and all(within(errors[offset], 35, 50) for offset in (200.0, -200.0)))
    verdict = "base limit reproduced" if good else "base limit not reproduced"
    return good, f"{verdict}, {message}"


def check_offset_unequal_hops():
    up, down = six_tone_hops(2)
    errors = offset_errors(2, (0.0, 100.0, -100.0))
    single = offset_errors(0, (56.0, -56.0, 70.0, -70.0))
    message = (f"preamble {OFFSET_PREAMBLE} of cell {OFFSET_CELL} at R = 4 "
               f"with {up} up and {down} down 6-tone hops, TA errors "
               f"{listed(errors)}, at R = 1 {listed(single)}. The final revision's offset "
               "correction removes these errors")
    good = (sorted((up, down)) == [1, 3]
            and within(errors[0.0], 0, 2)
            and all(within(errors[offset], 5, 10) for offset in (100.0, -100.0))
            and all(within(single[offset], 0, 7) for offset in (56.0, -56.0))
            and all(within(single[offset], 8, 10) for offset in (70.0, -70.0)))
    verdict = "base limit reproduced" if good else "base limit not reproduced"
    return good, f"{verdict}, {message}"


# Final revision, residual frequency-offset correction

UNITS_PER_HZ = 65536 * 1344 / 960000.0
HZ_PER_FIELD = 1024 / UNITS_PER_HZ


def final_config(log2_rep=0, enable=1, limit=0x20, cell_id=OFFSET_CELL):
    return Config(cell_id=cell_id, log2_rep=log2_rep, final=True, offset_enable=enable,
                  offset_limit=limit)


def signed_field(value):
    return value - 64 if value >= 32 else value


def true_field(offset):
    return signed_field(round(offset * UNITS_PER_HZ / 1024) % 64)


def offset_detection(config, offset, delay=OFFSET_DELAY):
    """Detection of preamble 10 of cell 0 without noise, as in the F-3 checks of the base."""
    ue = UE(OFFSET_PREAMBLE, 0, float(delay), offset, amplitude=600.0)
    samples_i, samples_q = generate([ue], config.log2_rep, config.cell_id, 5, noise_rms=0)
    result = run(samples_i, samples_q, config, options())
    found = [d for d in result.detections if d.carrier == 0 and d.preamble == OFFSET_PREAMBLE]
    return found[0] if found else None


def ta_error(detection, delay=OFFSET_DELAY):
    return None if detection is None else detection.timing_advance - 2 * int(delay)


def spread(index):
    """Carrier and preamble of UE number index (0 to 23), three UEs per band and carrier."""
    return index % 2, 12 * ((index // 2) % 4) + 4 * (index // 8)


def offset_occasions(pairs, snr, log2_rep, seed, configs, per_occasion=24):
    """(delay, offset) pairs as UEs, up to 24 per occasion, run once per config."""
    results = []
    for start in range(0, len(pairs), per_occasion):
        ues = []
        for index, (delay, offset) in enumerate(pairs[start:start + per_occasion]):
            carrier, preamble = spread(index)
            ues.append(UE(preamble, carrier, float(delay), float(offset), snr))
        cell_id = 40 + start
        samples_i, samples_q = generate(ues, log2_rep, cell_id, seed + start)
        outcome = [run(samples_i, samples_q, replace(config, cell_id=cell_id, log2_rep=log2_rep),
                       options(), keep=True) for config in configs]
        results.append((ues, outcome))
    return results


def matched(ue, result):
    found = [d for d in result.detections if d.carrier == ue.carrier and d.preamble == ue.preamble]
    return found[0] if found else None


def check_final_rotation():
    good = True
    rows = []
    for offset in (100.0, -100.0, 300.0, -300.0):
        corrected = offset_detection(final_config(), offset, 60)
        plain = offset_detection(final_config(enable=0), offset, 60)
        error = ta_error(corrected, 60)
        field = signed_field(corrected.offset) if corrected else None
        print(f"  {offset:+.0f} Hz: TA error {error} corrected, {ta_error(plain, 60)} uncorrected, "
              f"offset field {field}", flush=True)
        rows.append(f"{error:+d} at {offset:+.0f} Hz (uncorrected {ta_error(plain, 60):+d})"
                    if error is not None else f"missed at {offset:+.0f} Hz")
        good = good and error is not None and abs(error) <= 1 and field == true_field(offset)
    message = (f"preamble {OFFSET_PREAMBLE} of cell {OFFSET_CELL}, R = 1, delay 60 samples, one "
               f"down 6-tone hop, TA errors {', '.join(rows)}")
    return good, message


def check_final_field():
    expected = {100.0: 9, -100.0: -9, 0.0: 0, 400.0: -28}
    fields = {}
    for offset in expected:
        detection = offset_detection(final_config(), offset)
        fields[offset] = signed_field(detection.offset) if detection else None

    # fields of UEs at 0 Hz with noise
    pairs = [(8.0 * index, 0.0) for index in range(24)]
    ues, (result,) = offset_occasions(pairs, 10.0, 0, 6100, [final_config()])[0]
    noisy = [signed_field(matched(ue, result).offset) for ue in ues if matched(ue, result)]
    counts = {value: noisy.count(value) for value in sorted(set(noisy))}
    message = (", ".join(f"{fields[o]} at {o:+.0f} Hz (expected {v})" for o, v in expected.items())
               + f", {len(noisy)} UEs at 0 Hz and 10 dB read {counts}")
    good = fields == expected and len(noisy) == len(ues) and set(noisy) == {0}
    return good, message


def check_final_base_limits():
    good = True
    all_same = True
    rows = []
    for log2_rep, offset in ((1, 200.0), (1, -200.0), (2, 100.0), (2, -100.0), (0, 200.0),
                             (0, -200.0)):
        base = offset_detection(Config(cell_id=OFFSET_CELL, log2_rep=log2_rep), offset)
        plain = offset_detection(final_config(log2_rep, enable=0), offset)
        corrected = offset_detection(final_config(log2_rep), offset)
        if None in (base, plain, corrected):
            good = False
            rows.append(f"R = {1 << log2_rep} {offset:+.0f} Hz missed")
            continue
        same = plain.word & ~0x3F == base.word and plain.offset == corrected.offset
        all_same = all_same and same
        print(f"  R = {1 << log2_rep}, {offset:+.0f} Hz: TA error {ta_error(corrected):+d} "
              f"corrected, {ta_error(plain):+d} with the correction off "
              f"({'equal to' if same else 'different from'} the base), offset field "
              f"{signed_field(corrected.offset):+d}", flush=True)
        rows.append(f"R = {1 << log2_rep} {offset:+.0f} Hz {ta_error(corrected):+d} "
                    f"(off {ta_error(plain):+d})")
        good = good and same and abs(ta_error(corrected)) <= 1 and abs(ta_error(plain)) >= 7
    message = (f"preamble {OFFSET_PREAMBLE} of cell {OFFSET_CELL}, delay {OFFSET_DELAY} samples, "
               f"TA errors {', '.join(rows)}, reports with the correction off "
               f"{'equal to' if all_same else 'different from'} the base but for the offset field")
    return good, message


def synthetic_accumulators(delay, phi, one_tone, up, down):
    """Accumulators of preamble 0 on carrier 0 without noise, phi in 2^-16 turn per group."""
    acc_i = np.zeros((tb.CARRIERS, tb.WINDOWS, tb.PREAMBLES, 4), dtype=np.int64)
    acc_q = np.zeros_like(acc_i)
    window = int(delay // 64)
    d = 512 * (delay - 64 * window)
    angles = {tb.U1: -d / 2, tb.D1: d / 2, tb.U6: -3 * d, tb.D6: 3 * d}
    sizes = {tb.U1: one_tone, tb.D1: one_tone, tb.U6: up, tb.D6: down}
    for kind, angle in angles.items():
        value = sizes[kind] * np.exp(2j * np.pi * (angle + phi) / 65536)
        acc_i[0, window, 0, kind] = min(max(round(value.real), -(1 << 23)), (1 << 23) - 1)
        acc_q[0, window, 0, kind] = min(max(round(value.imag), -(1 << 23)), (1 << 23) - 1)
    return acc_i, acc_q


def check_final_width():
    config = final_config()
    cases = [(64.0, synthetic_accumulators(64.0, 0.0, 3000000, 6000000, 0))]
    for delay in (40.0, 100.0, 170.0):
        for offset in range(-300, 301, 100):
            cases.append((delay, synthetic_accumulators(delay, offset * UNITS_PER_HZ, 8300000,
                                                        8388000, 8388000)))

    # every accumulator of window 1 at the negative rail, turned by 135 degrees onto the x axis
    acc_i = np.zeros((tb.CARRIERS, tb.WINDOWS, tb.PREAMBLES, 4), dtype=np.int64)
    acc_i[0, 1, 0, :] = -(1 << 23)
    cases.append((64.0, (acc_i, acc_i.copy())))

    errors = []
    rotated = []
    sums = []
    for delay, (acc_i, acc_q) in cases:
        stages = {}
        detections = estimate(acc_i, acc_q, config, stages, options())
        if len(detections) != 1:
            errors.append(None)
            continue
        decision = stages["estimator"][0]["decisions"][0]
        u6, d6 = decision["u6"], decision["d6"]
        rotated.append(max(abs(value) for value in u6 + d6))
        sums.append(max(abs(u6[0] + d6[0]), abs(u6[1] - d6[1])))
        errors.append(detections[0].timing_advance - 2 * int(delay))
    known = [e for e in errors if e is not None]
    message = (f"U6 = (6000000, 0) at delay 64 samples and 0 Hz rotates to a largest component of "
               f"{rotated[0]}, TA error {errors[0]}; |U6| = |D6| = 8388000 at delays 40, 100 and "
               f"170 samples and -300 to +300 Hz, TA errors {min(known[1:-1])} to "
               f"{max(known[1:-1])}; all four sums at (-2^23, -2^23), TA error {errors[-1]}, "
               f"rotated component {rotated[-1]} ({rotated[-1].bit_length() + 1} bits), C6 "
               f"component {sums[-1]} ({sums[-1].bit_length() + 1} bits)")
    good = len(known) == len(cases) and all(abs(e) <= 1 for e in known)
    return good, message


def check_offset_resolution():
    delays = (0.1, 20.0, 63.9, 64.1, 100.0, 127.9, 128.1, 160.0, 191.9)
    offsets = (-330.0, -300.0, -250.0, -150.0, 150.0, 250.0, 300.0, 330.0)
    pairs = [(delay, offset) for delay in delays for offset in offsets] * 2
    results = offset_occasions(pairs, 10.0, 0, 6300, [final_config()], per_occasion=8)
    count = detected = 0
    alias = []
    wrong = []
    wrong_field = []
    below = above = half_off = 0
    for ues, (result,) in results:
        for ue in ues:
            count += 1
            detection = matched(ue, result)
            if detection is None:
                continue
            detected += 1
            error = detection.timing_advance - 2 * ue.delay
            field_error = signed_field((detection.offset - true_field(ue.offset)) % 64)
            if abs(error) > 128:
                alias.append((ue.delay, ue.offset, field_error))
                continue
            if abs(error) > 7:
                wrong.append((ue.delay, ue.offset, round(error, 1)))
            if abs(field_error) > 1:
                wrong_field.append((ue.delay, ue.offset, signed_field(detection.offset)))

            # count where the half-sum of the signed 1-tone angles is half a turn off
            stage = result.stages["estimator"][ue.carrier]
            decision = stage["decisions"][ue.preamble]
            if decision["candidate"] < 65536:
                below += 1
            else:
                above += 1
            angles = stage["angle"][decision["window"], ue.preamble]
            a_u, a_d = int(angles[tb.U1]), int(angles[tb.D1])
            half = ((a_u + 32768) % 65536 + (a_d + 32768) % 65536 - 65536) >> 1
            if abs(((half - decision["phi"] + 32768) % 65536) - 32768) > 16384:
                half_off += 1
    inner = [a for a in alias if abs(a[1]) <= 300]
    message = (f"{detected}/{count} detected at 10 dB, one UE per band, R = 1, delays 0.1 to 191.9 "
               f"samples, offsets +-150 to +-330 Hz, winning candidates {below} below and {above} "
               f"above 128 samples, {half_off} with the half-sum of the 1-tone angles half a turn "
               f"off, {len(wrong)} TA errors beyond 7 units, {len(wrong_field)} offset fields more "
               f"than 1 off, {len(alias)} with a 128-sample alias ({len(inner)} within +-300 Hz) "
               f"and an offset field error of {sorted(set(a[2] for a in alias))}")
    good = (detected == count and not wrong and not wrong_field and not inner and below > 0
            and above > 0 and half_off > 0)
    return good, message


def check_offset_limit():
    good = True
    rows = []
    for offset in (250.0, -250.0):
        phi = offset * UNITS_PER_HZ
        words = {}
        for limit in (0x20, 0x3F, 0x10, 0x08, 0x00):
            detection = offset_detection(final_config(limit=limit), offset)
            if detection is None:
                good = False
                rows.append(f"missed at LIMIT 0x{limit:02X}")
                continue
            words[limit] = detection.word
            measured = detection.delay / 256 - 2 * OFFSET_DELAY
            bound = 1024 * limit
            predicted = abs(phi - min(max(phi, -bound), bound)) / 768
            field = signed_field(detection.offset)
            print(f"  {offset:+.0f} Hz, OFFSET_LIMIT 0x{limit:02X}: TA error {measured:+.2f} before "
                  f"rounding, {predicted:.2f} expected from the residual "
                  f"{max(abs(offset) - limit * HZ_PER_FIELD, 0.0):.1f} Hz, offset field "
                  f"{field:+d}", flush=True)
            rows.append(f"{measured:+.1f} at 0x{limit:02X}")
            good = good and abs(abs(measured) - predicted) <= 0.5 and field == true_field(offset)
        good = good and words.get(0x20) == words.get(0x3F)
    message = (f"preamble {OFFSET_PREAMBLE}, R = 1, +-250 Hz, TA errors before rounding "
               f"{', '.join(rows)}, required within 0.5 units of the residual beyond the limit, "
               "with 0x3F equal to 0x20 and the offset field unlimited")
    return good, message


def check_offset_sweep():
    rng = np.random.RandomState(6400)
    offsets = list(range(-300, 301, 25))
    configs = [final_config(), final_config(enable=0)]
    figures = []
    good = True
    for log2_rep in (0, 1):
        pairs = [(round(rng.uniform(0.0, 191.9), 2), offsets[index % len(offsets)])
                 for index in range(96)]
        results = offset_occasions(pairs, -8.0, log2_rep, 6500 + log2_rep, configs)
        tally = []
        for which in range(2):
            ues = [ue for group, _ in results for ue in group]
            errors = []
            for group, outcome in results:
                for ue in group:
                    detection = matched(ue, outcome[which])
                    errors.append(None if detection is None
                                  else detection.timing_advance - 2 * ue.delay)
            tally.append(classify(ues, errors))
            if which == 0:
                missed = sorted(ue.offset for ue, e in zip(ues, errors) if e is None)
        (detected, alias, wrong, rms), (_, alias_off, wrong_off, rms_off) = tally
        figures.append(f"R = {1 << log2_rep}: {len(detected)}/{len(pairs)} detected "
                       f"(missed at {missed} Hz), "
                       f"{len(alias)} 128-sample aliases, {len(wrong)} other TA errors beyond "
                       f"7 units, rms of the rest {rms:.2f} (correction off: {len(alias_off)} "
                       f"aliases, {len(wrong_off)} other errors, rms {rms_off:.2f})")
        print(f"  {figures[-1]}", flush=True)
        rate = (len(alias) + len(wrong)) / max(len(detected), 1)
        good = good and len(detected) >= 0.9 * len(pairs) and not wrong and rate <= 0.05
    return good, "-8 dB, offsets -300 to +300 Hz, random delays, " + "; ".join(figures)


CHECKS = [
    ("tables", check_tables),
    ("cordic", check_cordic),
    ("metric code", check_metric_code),
    ("delay candidates", check_candidates),
    ("window phase", check_window_phase),
    ("case folders", check_cases),
    ("leakage case", check_leakage),
    ("group phase", check_group_phase),
    ("DR-06 sweep at 10 dB", check_sweep_high_snr),
    ("DR-06 sweep near threshold", check_sweep_threshold),
    ("noise-only false alarms", check_false_alarms),
    ("weak UE beside a strong one", check_near_far),
    ("DR-05 full scale at R = 128", check_full_scale_r128),
    ("40 ms gap at R = 128", check_gap_r128),
    ("F-3 offset, equal hop counts at R = 2 (base limit)", check_offset_equal_hops),
    ("F-3 offset, unequal hop counts at R = 4 and 1 (base limit)", check_offset_unequal_hops),
    ("final: F-1 rotation sense and range", check_final_rotation),
    ("final: F-2 offset field", check_final_field),
    ("final: F-3 base limits corrected", check_final_base_limits),
    ("final: F-4 rotated sum width", check_final_width),
    ("final: offset_resolution (R2-4)", check_offset_resolution),
    ("final: OFFSET_LIMIT register", check_offset_limit),
    ("final: offset sweep with noise", check_offset_sweep),
]
