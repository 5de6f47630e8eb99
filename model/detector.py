"""Detector datapath and estimator"""

from dataclasses import dataclass, field

import numpy as np

from . import tables as tb


@dataclass
class Config:
    cell_id: int = 0
    log2_rep: int = 0
    threshold: int = 0x40
    leak_shift: int = 5

    @property
    def repetitions(self):
        return 1 << self.log2_rep

    def registers(self):
        return [self.cell_id & 0x1FF, self.log2_rep & 0x7, self.threshold & 0xFF, self.leak_shift & 0x7]

    @classmethod
    def from_registers(cls, values):
        return cls(values[0] & 0x1FF, values[1] & 0x7, values[2] & 0xFF, values[3] & 0x7)


@dataclass
class Options:
    """Test-only switches that break the datapath on purpose."""
    hop_rotation: bool = True


@dataclass
class Detection:
    carrier: int
    preamble: int
    window: int
    metric: int
    delay: int
    timing_advance: int
    word: int


@dataclass
class Result:
    reports: list
    detections: list = field(default_factory=list)
    stages: dict = field(default_factory=dict)


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(value, -top - 1, top)


def shift_round(value, bits):
    return (value + (1 << (bits - 1))) >> bits


# Sample input

def derotate(samples_i, samples_q):
    """Half-subcarrier derotation, y = sat12(round(x (C - jS) / 2^11))."""
    n = np.arange(samples_i.shape[-1], dtype=np.int64)
    c = tb.TWIDDLE_C[n % 512]
    s = tb.TWIDDLE_S[n % 512]
    x_i = samples_i.astype(np.int64)
    x_q = samples_q.astype(np.int64)
    y_i = saturate(shift_round(x_i * c + x_q * s, 11), 12)
    y_q = saturate(shift_round(x_q * c - x_i * s, 11), 12)
    return y_i, y_q


# Lanes and partial sums

TONE_BINS = np.array([tb.bin_of_tone(t) for t in range(tb.TONES)], dtype=np.int64)


def lane_products(y_i, y_q, first_sample):
    """Products p for samples first_sample.., shape (samples, 48) per component."""
    n = first_sample + np.arange(y_i.shape[0], dtype=np.int64)
    q = (TONE_BINS[None, :] * (n[:, None] & 255)) & 255
    c = tb.TWIDDLE_C[2 * q]
    s = tb.TWIDDLE_S[2 * q]
    yi = y_i[:, None]
    yq = y_q[:, None]
    p_i = shift_round(yi * c + yq * s, 14)
    p_q = shift_round(yq * c - yi * s, 14)
    return p_i, p_q


def partial_sums(y_i, y_q, quarters, chunk=256):
    """P[m, t] for the listed quarters, saturating per update in sample order."""
    out_i = np.zeros((len(quarters), tb.TONES), dtype=np.int64)
    out_q = np.zeros_like(out_i)
    for start in range(0, len(quarters), chunk):
        block = quarters[start:start + chunk]

        # form products over the block's whole quarter range, then keep its rows
        lo = int(block[0])
        hi = int(block[-1]) + 1
        base = lo * tb.QUARTER
        p_i, p_q = lane_products(y_i[base:hi * tb.QUARTER], y_q[base:hi * tb.QUARTER], base)
        p_i = p_i.reshape(hi - lo, tb.QUARTER, tb.TONES)[block - lo]
        p_q = p_q.reshape(hi - lo, tb.QUARTER, tb.TONES)[block - lo]
        acc_i = p_i[:, 0, :].copy()
        acc_q = p_q[:, 0, :].copy()
        for k in range(1, tb.QUARTER):
            acc_i = saturate(acc_i + p_i[:, k, :], 16)
            acc_q = saturate(acc_q + p_q[:, k, :], 16)
        out_i[start:start + len(block)] = acc_i
        out_q[start:start + len(block)] = acc_q
    return out_i, out_q


# Fold into window sums

def rotate_j(value_i, value_q, e):
    """Multiply by j^e with saturating negation, e per element."""
    neg_i = saturate(-value_i, 16)
    neg_q = saturate(-value_q, 16)
    out_i = np.select([e == 0, e == 1, e == 2, e == 3], [value_i, neg_q, neg_i, value_q])
    out_q = np.select([e == 0, e == 1, e == 2, e == 3], [value_q, value_i, neg_q, neg_i])
    return out_i, out_q


def window_sums(part_i, part_q, quarter_index, groups):
    """W[g, w, t] from the partial sums of one stream, saturating per fold in quarter order."""
    tones = np.arange(tb.TONES, dtype=np.int64)
    out_i = np.zeros((groups, tb.WINDOWS, tb.TONES), dtype=np.int64)
    out_q = np.zeros_like(out_i)
    starts = np.array([tb.group_start_quarter(g) for g in range(groups)], dtype=np.int64)
    for w in range(tb.WINDOWS):
        first = starts + 1 + w
        e = (tones[None, :] * first[:, None]) % 4
        acc_i = acc_q = None
        for k in range(20):
            rows = quarter_index[first + k]
            term_i, term_q = rotate_j(part_i[rows], part_q[rows], e)
            term_i = shift_round(term_i, 4)
            term_q = shift_round(term_q, 4)
            if k == 0:
                acc_i, acc_q = term_i, term_q
            else:
                acc_i = saturate(acc_i + term_i, 16)
                acc_q = saturate(acc_q + term_q, 16)
        out_i[:, w, :] = acc_i
        out_q[:, w, :] = acc_q
    return out_i, out_q


# Hop correlator

def hop_shift(log2_rep):
    return 6 + (log2_rep + 1) // 2


def hop_products(a_i, a_q, b_i, b_q, shift, rotation=True):
    """h = round(conj(A) B (-1 - j) / 2^s)."""
    x = a_i * b_i + a_q * b_q
    y = a_i * b_q - a_q * b_i
    if rotation:
        r_i, r_q = y - x, -x - y
    else:
        r_i, r_q = x, y
    return shift_round(r_i, shift), shift_round(r_q, shift)


def hop_accumulate(win_i, win_q, tones, types, shift, rotation=True, trace=None):
    """Accumulators H[carrier, w, p, type], order: group, then antenna."""
    groups = tones.shape[0]
    acc_i = np.zeros((tb.CARRIERS, tb.WINDOWS, tb.PREAMBLES, 4), dtype=np.int64)
    acc_q = np.zeros_like(acc_i)
    preambles = np.arange(tb.PREAMBLES)
    for g in range(1, groups):
        if g % 4 == 0:
            continue
        kind = types[g]
        for antenna in range(tb.ANTENNAS):
            streams = [4 * c + antenna for c in range(tb.CARRIERS)]
            a_i = win_i[streams, g - 1][:, :, tones[g - 1]]
            a_q = win_q[streams, g - 1][:, :, tones[g - 1]]
            b_i = win_i[streams, g][:, :, tones[g]]
            b_q = win_q[streams, g][:, :, tones[g]]
            h_i, h_q = hop_products(a_i, a_q, b_i, b_q, shift, rotation)
            acc_i[:, :, preambles, kind] = saturate(acc_i[:, :, preambles, kind] + h_i, 24)
            acc_q[:, :, preambles, kind] = saturate(acc_q[:, :, preambles, kind] + h_q, 24)
            if trace is not None:
                trace.append((g, antenna, h_i, h_q))
    return acc_i, acc_q


def hop_records(acc_i, acc_q):
    """Hop bank words, shape (carrier, 432), three 64-bit words per record."""
    words = np.zeros((tb.CARRIERS, 3 * tb.WINDOWS * tb.PREAMBLES), dtype=object)
    for c in range(tb.CARRIERS):
        for w in range(tb.WINDOWS):
            for p in range(tb.PREAMBLES):
                record = 0
                fields = []
                for kind in range(4):
                    fields += [acc_i[c, w, p, kind], acc_q[c, w, p, kind]]
                for k, value in enumerate(fields):
                    record |= (int(value) & 0xFFFFFF) << (24 * k)
                rec = 48 * w + p
                for j in range(3):
                    words[c, 3 * rec + j] = (record >> (64 * j)) & ((1 << 64) - 1)
    return words


# Estimator

def check_width(value, bits):
    # The estimator never comes near the 28-bit limit, so an overflow means a bad input.
    top = 1 << (bits - 1)
    if (value < -top).any() or (value >= top).any():
        raise OverflowError(f"value outside {bits} bits")


def cordic(x, y):
    """Magnitude (gain left in) and angle in 2^-16 turn of 28-bit (x, y), elementwise."""
    x = np.array(x, dtype=np.int64)
    y = np.array(y, dtype=np.int64)
    check_width(x, 28)
    check_width(y, 28)
    negative = x < 0
    z = np.where(negative, 32768, 0).astype(np.int64)
    x = np.where(negative, -x, x)
    y = np.where(negative, -y, y)
    for i, angle in enumerate(tb.CORDIC_ANGLES):
        up = y >= 0
        x_new = np.where(up, x + (y >> i), x - (y >> i))
        y_new = np.where(up, y - (x >> i), y + (x >> i))
        z = np.where(up, z + angle, z - angle)
        x, y = x_new, y_new
        check_width(x, 28)
        check_width(y, 28)
    return x, z % 65536


def metric_code(metric):
    if metric == 0:
        return 0
    exponent = metric.bit_length() - 1
    if exponent >= 3:
        mantissa = (metric >> (exponent - 3)) & 7
    else:
        mantissa = (metric << (3 - exponent)) & 7
    return (exponent << 3) | mantissa


def report_word(preamble, carrier, timing_advance, code):
    return (preamble << 26) | (carrier << 25) | (timing_advance << 14) | (code << 6)


DELAY_LOW = -4096
DELAY_HIGH = 102399


def candidate_window(x):
    return min(max(x // 32768, 0), 2)


def choose_candidate(coarse, metrics):
    """Delay candidate in -8 to 200 samples and its window, the lower one on a tie."""
    best = None
    for x in (coarse - 65536, coarse, coarse + 65536):
        if not DELAY_LOW <= x <= DELAY_HIGH:
            continue
        v = candidate_window(x)
        if best is None or metrics[v] > metrics[best[1]]:
            best = (x, v)
    return best


# 132 metrics in the noise sum, T in units of 1/16
NOISE_WEIGHT = 2112


def estimate(acc_i, acc_q, config, stages=None):
    detections = []
    for carrier in range(tb.CARRIERS):
        magnitude, angle = cordic(acc_i[carrier], acc_q[carrier])
        metric = magnitude.sum(axis=-1)

        # pass 1: band maxima, then the noise sum without each band's strongest preamble
        total = 0
        band_max = [-1] * 4
        band_preamble = [0] * 4
        band_window = [0] * 4
        for p in range(tb.PREAMBLES):
            band = p // tb.BAND
            for w in range(tb.WINDOWS):
                value = int(metric[w, p])
                total += value
                if value > band_max[band]:
                    band_max[band] = value
                    band_preamble[band] = p
                    band_window[band] = w
        band_sum = [int(metric[:, band_preamble[band]].sum()) for band in range(4)]
        noise = total - sum(band_sum)

        # pass 2: detection and delay
        c6_i = acc_i[carrier, :, :, tb.U6] + acc_i[carrier, :, :, tb.D6]
        c6_q = acc_q[carrier, :, :, tb.U6] - acc_q[carrier, :, :, tb.D6]
        _, angle6 = cordic(c6_i, c6_q)
        carrier_stage = {"metric": metric, "magnitude": magnitude, "angle": angle, "angle6": angle6,
                         "total": total, "noise": noise, "band_max": band_max,
                         "band_preamble": band_preamble, "band_window": band_window,
                         "band_sum": band_sum,
                         "decisions": []}
        for p in range(tb.PREAMBLES):
            metrics = [int(metric[w, p]) for w in range(tb.WINDOWS)]
            best = max(range(tb.WINDOWS), key=lambda w: (metrics[w], -w))
            band = p // tb.BAND
            above = NOISE_WEIGHT * metrics[best] > config.threshold * noise
            clean = best == band_window[band] or (metrics[best] << config.leak_shift) >= band_max[band]
            decision = {"preamble": p, "window": best, "metrics": metrics,
                        "above": above, "clean": clean}
            carrier_stage["decisions"].append(decision)
            if not (above and clean):
                continue

            # 1-tone delay modulo 128 samples
            d = (int(angle[best, p, tb.D1]) - int(angle[best, p, tb.U1])) % 65536
            coarse = (32768 * best + d) % 65536
            candidate, v = choose_candidate(coarse, metrics)

            # 6-tone refinement
            a6 = int(angle6[v, p])
            error = (a6 + 3 * (candidate - 32768 * v)) % 65536
            if error >= 32768:
                error -= 65536
            fine = candidate - ((error * 21846) >> 16)
            timing_advance = min(max((fine + 128) >> 8, 0), 2047)

            code = metric_code(metrics[best])
            word = report_word(p, carrier, timing_advance, code)
            decision.update(d=d, coarse=coarse, candidate=candidate, v=v, a6=a6, error=error,
                            fine=fine, timing_advance=timing_advance, word=word)
            detections.append(Detection(carrier, p, best, metrics[best], fine, timing_advance, word))
        if stages is not None:
            stages.setdefault("estimator", []).append(carrier_stage)
    return detections


# Whole occasion

def run(samples_i, samples_q, config, options=None, keep=False):
    """Reports of one occasion from the streams' samples, shape (8, n) each."""
    options = options or Options()
    repetitions = config.repetitions
    groups = 4 * repetitions
    needed = tb.samples_per_stream(repetitions)
    if samples_i.shape[1] < needed:
        raise ValueError(f"need {needed} samples per stream, got {samples_i.shape[1]}")
    samples_i = samples_i[:, :needed]
    samples_q = samples_q[:, :needed]
    stages = {} if keep else None

    # quarters that some window contains
    used = sorted({tb.group_start_quarter(g) + k for g in range(groups) for k in range(1, 23)})
    used = np.array(used, dtype=np.int64)
    quarter_index = np.full(tb.last_quarter(repetitions) + 1, -1, dtype=np.int64)
    quarter_index[used] = np.arange(len(used))

    win_i = np.zeros((tb.STREAMS, groups, tb.WINDOWS, tb.TONES), dtype=np.int64)
    win_q = np.zeros_like(win_i)
    for stream in range(tb.STREAMS):
        y_i, y_q = derotate(samples_i[stream], samples_q[stream])
        part_i, part_q = partial_sums(y_i, y_q, used)
        win_i[stream], win_q[stream] = window_sums(part_i, part_q, quarter_index, groups)
        if keep:
            stages.setdefault("derotated", []).append((y_i, y_q))
            stages.setdefault("partial", []).append((part_i, part_q))
    if keep:
        stages["quarters"] = used
        stages["windows"] = (win_i, win_q)

    tones = tb.tone_pattern(config.cell_id, groups)
    types = tb.hop_types(tones)
    shift = hop_shift(config.log2_rep)
    acc_i, acc_q = hop_accumulate(win_i, win_q, tones, types, shift, options.hop_rotation)
    if keep:
        stages["tones"] = tones
        stages["types"] = types
        stages["accumulators"] = (acc_i, acc_q)

    detections = estimate(acc_i, acc_q, config, stages)
    return Result(reports=[d.word for d in detections], detections=detections, stages=stages or {})
