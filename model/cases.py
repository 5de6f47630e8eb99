"""Test case generator"""

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

from . import casefile
from . import tables as tb
from .detector import Config, run
from .signal import UE, generate, true_timing_advance

COMMAND = "python3 -m model.cases"
CASE_ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


@dataclass
class Case:
    name: str
    summary: str
    ues: list
    config: Config
    seed: int
    notes: list = field(default_factory=list)
    silent_carriers: tuple = ()

    def samples(self):
        return generate(self.ues, self.config.log2_rep, self.config.cell_id, self.seed,
                        silent_carriers=self.silent_carriers)


def workload():
    ues = [
        UE(2, 0, 0.0, 120.0, -8.0),
        UE(17, 0, 47.25, -150.0, -9.0),
        UE(29, 0, 101.5, 60.0, -8.0),
        UE(44, 0, 163.0, -90.0, -10.0),
        UE(9, 1, 12.0, -40.0, -10.0),
        UE(22, 1, 75.75, 150.0, -8.0),
        UE(31, 1, 138.0, -110.0, -9.0),
        UE(38, 1, 190.0, 30.0, -8.0),
    ]
    return Case("workload", "Eight UEs, four per carrier in different bands, at moderate SNR.",
                ues, Config(cell_id=211, log2_rep=0), seed=1101)


def delay_sweep():
    delays = [0, 9, 18, 27, 36, 45, 54, 63, 64, 65, 74, 83, 92, 101, 110, 119, 127, 128, 129, 140,
              151, 162, 173, 191]
    ues = []
    for index, delay in enumerate(delays):
        carrier = index % 2
        band = (index // 2) % 4
        slot = index // 8
        preamble = 12 * band + 4 * slot + (index // 2) % 3
        ues.append(UE(preamble, carrier, float(delay), 0.0, -14.0))
    return Case("delay_sweep", "Twenty-four UEs near the detection limit with delays from 0 to 191 "
                "samples, including both sides of the window edges at 64 and 128.",
                ues, Config(cell_id=5, log2_rep=0), seed=2202)


def noise_only():
    return Case("noise_only", "Noise only, no UE.", [], Config(cell_id=77, log2_rep=0), seed=3303)


def full_scale():
    ues = [
        UE(3, 0, 20.0, 0.0, amplitude=1900.0),
        UE(26, 0, 100.0, 50.0, amplitude=1900.0),
        UE(14, 1, 0.0, 0.0, amplitude=2047.0),
        UE(40, 1, 150.0, -50.0, amplitude=1500.0),
    ]
    return Case("full_scale", "Strong UEs whose sum clips the 12-bit input on both carriers.",
                ues, Config(cell_id=301, log2_rep=0), seed=4404,
                notes=["The other reports are intermodulation products of the clipped input on "
                       "tones of other preambles, 22 to 24 dB below the UEs. The noise sum leaves "
                       "out each band's strongest preamble, so it does not rise with the UEs and "
                       "the products pass the threshold. They disappear when the UE amplitudes "
                       "are halved."])


def leakage():
    ues = [UE(0, 0, 0.0, 0.0, 10.0)]
    return Case("leakage", "One strong UE on preamble 0, tones 0, 1, 7, 6 in groups 0 to 3, at "
                "delay 0. Window 2 of preamble 1 (tones 1, 0, 6, 7) sees its echo.",
                ues, Config(cell_id=0, log2_rep=0), seed=5505, silent_carriers=(1,),
                notes=["Preamble 0 has tones 0, 1, 7, 6 in the first repetition for every cell "
                       "identity, because u(0) = n_init mod 12 and the next three tones follow "
                       "from it.",
                       "THRESHOLD keeps its reset value 0x40. The noise sum leaves out preamble 0 "
                       "as the strongest of its band, so the echo on preamble 1 passes the "
                       "threshold about seven times over and only the leakage rule removes it. "
                       "With LEAKAGE 7 the echo is reported. Carrier 1 carries zeros, without "
                       "noise, so that it gives no report at all."])


def offsets():
    ues = [
        UE(6, 0, 10.0, 200.0, -8.0),
        UE(30, 0, 60.0, -200.0, -8.0),
        UE(16, 1, 10.0, -200.0, -8.0),
        UE(42, 1, 60.0, 200.0, -8.0),
    ]
    return Case("offsets", "Four UEs with frequency offsets of 200 Hz of either sign at delays of "
                "10 and 60 samples.", ues, Config(cell_id=99, log2_rep=0), seed=6606)


def repetitions():
    ues = [
        UE(1, 0, 30.0, 50.0, -12.0),
        UE(35, 0, 140.0, -80.0, -12.0),
        UE(19, 1, 70.0, 0.0, -12.0),
        UE(46, 1, 5.0, 100.0, -12.0),
    ]
    return Case("repetitions", "Two repetitions (r = 1) with four UEs, so that the hopping runs "
                "across the repetition boundary.", ues, Config(cell_id=150, log2_rep=1), seed=7707)


CASES = [workload, noise_only, delay_sweep, full_scale, leakage, offsets, repetitions]


def outcome(case, result):
    """Match reports to UEs, per UE and for reports that match none."""
    rows = []
    matched = set()
    for ue in case.ues:
        found = [d for d in result.detections if d.carrier == ue.carrier and d.preamble == ue.preamble]
        truth = true_timing_advance(ue)
        if found:
            matched.add((ue.carrier, ue.preamble))
            rows.append((ue, truth, found[0], found[0].timing_advance - truth))
        else:
            rows.append((ue, truth, None, None))
    extra = [d for d in result.detections if (d.carrier, d.preamble) not in matched]
    return rows, extra


def describe(case, result):
    rows, extra = outcome(case, result)
    lines = [f"Generated by '{COMMAND} {case.name}' with the .hex files of this folder. "
             "Do not edit.", "", f"Case {case.name}. {case.summary}", ""]
    lines += [f"Noise seed {case.seed}, 128 LSB rms per component. SNR is the tone power over "
              "the noise power in the 180 kHz carrier.", ""]
    registers = case.config.registers()
    lines.append(f"Configuration: CELL_ID {registers[0]}, REPETITION {registers[1]} "
                 f"(R = {case.config.repetitions}), THRESHOLD 0x{registers[2]:02X}, "
                 f"LEAKAGE {registers[3]}.")
    lines += [f"Each stream carries {tb.samples_per_stream(case.config.repetitions)} samples.", ""]
    for note in case.notes:
        lines += [note, ""]
    if rows:
        header = (f"{'preamble':>8} {'carrier':>7} {'delay':>8} {'offset':>7} {'SNR':>6} "
                  f"{'true TA':>7} {'report':>6} {'TA':>5} {'error':>6}")
        lines += ["UEs, delay in samples, offset in Hz, SNR in dB, TA in units of 16 Ts:", "", header]
        for ue, truth, found, error in rows:
            if found is None:
                reported = f"{'missed':>6} {'':>5} {'':>6}"
            else:
                reported = f"{'yes':>6} {found.timing_advance:>5} {error:>+6.1f}"
            lines.append(f"{ue.preamble:>8} {ue.carrier:>7} {ue.delay:>8.2f} {ue.offset:>+7.0f} "
                         f"{ue.snr_db():>6.1f} {truth:>7.1f} {reported}")
        lines.append("")
    if any(row[3] is not None and abs(row[3]) > 4 for row in rows):
        lines += ["An error near 256 is a 128-sample alias of the 1-tone delay, and one near 85 "
                  "a 6-tone ambiguity. A frequency offset f biases the TA by about f / 8 units "
                  "whenever U6 and D6 differ in size, as they do at R = 1, because the base "
                  "revision does not remove it.", ""]
    detected = sum(1 for row in rows if row[2] is not None)
    count = len(result.detections)
    lines.append(f"The model reports {count} preamble{'' if count == 1 else 's'}: {detected} of "
                 f"{len(rows)} UEs and {len(extra)} other{'' if len(extra) == 1 else 's'}.")
    for d in extra:
        lines.append(f"Other report: preamble {d.preamble}, carrier {d.carrier}, window {d.window}, "
                     f"TA {d.timing_advance}, metric {d.metric}.")
    return "\n".join(lines) + "\n"


def build(case, root=CASE_ROOT, verbose=True):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    samples_i, samples_q = case.samples()
    result = run(samples_i, samples_q, case.config)
    casefile.write_samples(os.path.join(folder, "samples.hex"), samples_i, samples_q)
    casefile.write_config(os.path.join(folder, "config.hex"), case.config)
    casefile.write_reports(os.path.join(folder, "expected.hex"), result.reports)
    text = describe(case, result)
    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write(text)
    if verbose:
        clipped = int((np.abs(samples_i) >= 2047).sum() + (np.abs(samples_q) >= 2047).sum())
        print(f"{case.name}: {len(result.reports)} reports, {clipped} clipped components, "
              f"written to {folder}", flush=True)
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(prog=COMMAND, description="Write the case folders.")
    parser.add_argument("names", nargs="*", help="cases to build, all if none")
    parser.add_argument("--root", default=CASE_ROOT, help="folder that receives the cases")
    parser.add_argument("--show", action="store_true", help="print case.txt of each case")
    args = parser.parse_args(argv)
    known = {make().name: make for make in CASES}
    names = args.names or list(known)
    for name in names:
        if name not in known:
            parser.error(f"unknown case {name}, known: {', '.join(known)}")
        case = known[name]()
        result = build(case, args.root)
        if args.show:
            print(describe(case, result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
