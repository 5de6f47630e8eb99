#!/usr/bin/env python3
"""Unit bench results against the reference model

Usage: tests/unit/model_check.py cordic|estimator

Reads what tests/unit/<unit>_tb.sv wrote under build/unit/<unit>/ and
recomputes it with model.detector. Exits non-zero on any difference.
"""

import sys
from pathlib import Path

import numpy as np

root = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(root))

from model import detector  # noqa: E402


def check_cordic():
    path = root / "build/unit/cordic/vectors.txt"
    rows = np.loadtxt(path, dtype=np.int64, ndmin=2)
    print(f"cordic: {len(rows)} vectors from {path.relative_to(root)}")
    magnitude, angle = detector.cordic(rows[:, 0], rows[:, 1])
    wrong = np.flatnonzero((magnitude != rows[:, 2]) | (angle != rows[:, 3]))
    for index in wrong[:10]:
        x, y, got_magnitude, got_angle = rows[index]
        print(f"FAIL ({x}, {y}): bench {got_magnitude} {got_angle}, "
              f"model {magnitude[index]} {angle[index]}")
    print(f"- {len(rows) - len(wrong)} agree, {len(wrong)} differ")
    return len(wrong) == 0


def signed24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def read_runs(path):
    """Runs as (threshold, leak_shift, words[2][432], events)."""
    runs = []
    lines = iter(path.read_text().split("\n"))
    for line in lines:
        if not line.startswith("run "):
            continue
        _, threshold, leak_shift = line.split()
        words = [[int(next(lines), 16) for _ in range(432)] for _ in range(2)]
        events = []
        for event in lines:
            if event == "end":
                break
            kind, value = event.split()
            events.append((kind, int(value, 16)))
        runs.append((int(threshold), int(leak_shift), words, events))
    return runs


def accumulators(words):
    acc_i = np.zeros((2, 3, 48, 4), dtype=np.int64)
    acc_q = np.zeros_like(acc_i)
    for carrier in range(2):
        for window in range(3):
            for preamble in range(48):
                record_number = 48 * window + preamble
                record = 0
                for j in range(3):
                    record |= words[carrier][3 * record_number + j] << (64 * j)
                for kind in range(4):
                    acc_i[carrier, window, preamble, kind] = signed24(record >> (48 * kind))
                    acc_q[carrier, window, preamble, kind] = signed24(record >> (48 * kind + 24))
    return acc_i, acc_q


def check_estimator():
    path = root / "build/unit/estimator/runs.txt"
    runs = read_runs(path)
    print(f"estimator: {len(runs)} runs from {path.relative_to(root)}")
    failures = 0
    for number, (threshold, leak_shift, words, events) in enumerate(runs):
        acc_i, acc_q = accumulators(words)
        config = detector.Config(threshold=threshold, leak_shift=leak_shift)
        expected = [d.word for d in detector.estimate(acc_i, acc_q, config)]
        agree = len(expected) == len(events)
        if agree:
            for word, (kind, value) in zip(expected, events):
                if kind == "push" and value != word:
                    agree = False
        pushed = sum(1 for kind, _ in events if kind == "push")
        status = "ok  " if agree else "FAIL"
        print(f"{status} run {number}: T {threshold} L {leak_shift}, model {len(expected)} reports, "
              f"bench {pushed} pushed and {len(events) - pushed} dropped")
        if not agree:
            failures += 1
            print(f"  model {[hex(w) for w in expected[:8]]}")
            print(f"  bench {[(k, hex(v)) for k, v in events[:8]]}")
    print(f"- {len(runs) - failures} agree, {failures} differ")
    return failures == 0


if __name__ == "__main__":
    checks = {"cordic": check_cordic, "estimator": check_estimator}
    if len(sys.argv) != 2 or sys.argv[1] not in checks:
        sys.exit(__doc__)
    sys.exit(0 if checks[sys.argv[1]]() else 1)
