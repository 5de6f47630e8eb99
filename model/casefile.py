"""Case folder files"""

import os

import numpy as np

from . import tables as tb
from .detector import Config

SAMPLE_END = "FFFFFFF"
REPORT_END = "FFFFFFFF"


def write_samples(path, samples_i, samples_q):
    streams, length = samples_i.shape
    tags = np.arange(streams, dtype=np.int64)[None, :]
    words = (tags << 24) | ((samples_i.T & 0xFFF) << 12) | (samples_q.T & 0xFFF)
    with open(path, "w") as handle:
        handle.write("\n".join(f"{int(w):07X}" for w in words.reshape(-1)))
        handle.write("\n" + SAMPLE_END + "\n")


def read_samples(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.upper() == SAMPLE_END:
                break
            words.append(int(line, 16))
    words = np.array(words, dtype=np.int64)
    tags = (words >> 24) & 7
    values_i = (words >> 12) & 0xFFF
    values_q = words & 0xFFF
    values_i = np.where(values_i >= 2048, values_i - 4096, values_i)
    values_q = np.where(values_q >= 2048, values_q - 4096, values_q)

    # place each transfer by its own tag, in order of arrival
    count = np.bincount(tags, minlength=tb.STREAMS)
    if (count != count[0]).any():
        raise ValueError(f"streams have unequal lengths {count.tolist()}")
    samples_i = np.zeros((tb.STREAMS, count[0]), dtype=np.int64)
    samples_q = np.zeros_like(samples_i)
    for stream in range(tb.STREAMS):
        samples_i[stream] = values_i[tags == stream]
        samples_q[stream] = values_q[tags == stream]
    return samples_i, samples_q


def write_config(path, config):
    with open(path, "w") as handle:
        for value in config.registers():
            handle.write(f"{value:08X}\n")


def read_config(path):
    with open(path) as handle:
        values = [int(line, 16) for line in handle if line.strip()]
    return Config.from_registers(values)


def write_reports(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:08X}\n")
        handle.write(REPORT_END + "\n")


def read_reports(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.upper() == REPORT_END:
                break
            words.append(int(line, 16))
    return words


def load_case(folder):
    samples_i, samples_q = read_samples(os.path.join(folder, "samples.hex"))
    config = read_config(os.path.join(folder, "config.hex"))
    expected = None
    expected_path = os.path.join(folder, "expected.hex")
    if os.path.exists(expected_path):
        expected = read_reports(expected_path)
    return samples_i, samples_q, config, expected


def decode_report(word):
    return {
        "preamble": (word >> 26) & 0x3F,
        "carrier": (word >> 25) & 1,
        "timing_advance": (word >> 14) & 0x7FF,
        "code": (word >> 6) & 0xFF,
        "reserved": word & 0x3F,
    }
