"""Model-level checks"""

import math
import os

import numpy as np

from .. import casefile, cases
from .. import tables as tb
from ..detector import (NOISE_WEIGHT, Config, Options, choose_candidate, cordic, hop_accumulate,
                        hop_shift, metric_code, run)
from ..signal import UE, generate

# Test-only fault injection, set by the runner
INJECT = set()


def options():
    return Options(hop_rotation="rotation" not in INJECT)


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
    for make in cases.CASES:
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
        built += 1
    if problems:
        return False, "; ".join(problems)
    return True, f"{built} case folders rebuild exactly and match expected.hex"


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
]
