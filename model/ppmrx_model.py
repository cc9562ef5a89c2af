"""Bit-exact reference model of the Dado-PPMRX decoder.

usage: python3 model/ppmrx_model.py dump --case NAME --out DIR [--frame N]
       python3 model/ppmrx_model.py check
"""

import argparse
import math
import os
import sys

import numpy as np

SYMBOLS = 512
SLOTS = 16
STEPS = 1024
CODED = 2048
INFO = 1022
WINDOW = 32
BANKS = 4
METRIC_MIN = -(1 << 12)
METRIC_MAX = (1 << 12) - 1
MESSAGE_MAX = 31
FULL_WEIGHT = 255
START_SIGNAL = 0x1000
START_DARK = 0x019A
MIN_SIGNAL = 0x0200
MIN_RATE_SIGNAL = 0x0600
OFFSET_LIMIT = 32
RATE_LIMIT = 31
RATE_GAIN = 169
QUARTERS = 4
QUARTER_SHIFT = 7
INDEX = 2 * np.arange(SYMBOLS) - (SYMBOLS - 1)
AGE_MAX = 63

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")


def round_away(x):
    magnitude = int(math.floor(abs(x) + 0.5))
    return magnitude if x >= 0 else -magnitude


LOG = [round_away(16 * math.log2(1 + f / 16)) for f in range(16)]
EXP = [round_away(16 * 2 ** (f / 16)) for f in range(16)]
CORR = [round_away(4 * math.log2(1 + 2 ** (-d / 4))) for d in range(16)]
WT = [round_away(255 * 2 ** (-q / 2)) for q in range(16)]
# the drift solve's squared weight, WT[q]**2/255 to within 1
WT2 = [round_away(255 * 2 ** (-q)) for q in range(16)]
TABLES = {"LOG": LOG, "EXP": EXP, "CORR": CORR, "WT": WT, "WT2": WT2}


def check_tables(plan_path=os.path.join(ROOT, "doc", "plan.rst")):
    found = {}
    with open(plan_path) as plan:
        for line in plan:
            fields = line.split()
            if len(fields) == 17 and fields[0] in TABLES:
                found[fields[0]] = [int(v) for v in fields[1:]]
    for name, values in TABLES.items():
        if name not in found:
            raise ValueError(f"{plan_path}: table {name} not found")
        if found[name] != values:
            raise ValueError(f"{plan_path}: table {name} {found[name]} differs from formula {values}")


def sat(x, low, high):
    return low if x < low else high if x > high else x


def wrap10(x):
    return ((x + 512) % 1024) - 512


def lg(x):
    assert x >= 1, x
    n = x.bit_length() - 1
    f = ((x << 4) >> n) & 15
    return 16 * n + LOG[f]


def pw(y, k):
    n = y >> 4
    f = y & 15
    shift = n + k - 4
    return EXP[f] << shift if shift >= 0 else EXP[f] >> -shift


def check_metric(values, what):
    low = int(np.min(values))
    high = int(np.max(values))
    if low < METRIC_MIN or high > METRIC_MAX:
        raise OverflowError(f"{what} outside 13-bit range: {low} .. {high}")


# interleaver

def interleaver_recurrence():
    positions = []
    position = 0
    step = 95
    for _ in range(CODED):
        positions.append(position)
        position = (position + step) % CODED
        step = (step + 128) % CODED
    return positions


PI = interleaver_recurrence()
assert PI == [(31 * n + 64 * n * n) % CODED for n in range(CODED)]
assert sorted(PI) == list(range(CODED))
assert all(len({PI[n] % 4 for n in range(4 * j, 4 * j + 4)}) == 4 for j in range(CODED // 4))
PI_ARRAY = np.array(PI)


# transmitter

def outer_encode(info):
    u = [int(b) for b in info] + [0, 0]
    assert len(u) == STEPS
    coded = []
    for k in range(STEPS):
        u1 = u[k - 1] if k >= 1 else 0
        u2 = u[k - 2] if k >= 2 else 0
        coded.append(u[k] ^ u2)
        coded.append(u[k] ^ u1 ^ u2)
    return u, coded


def transmit(info):
    u, coded = outer_encode(info)
    inner = [0] * CODED
    for n in range(CODED):
        inner[PI[n]] = coded[n]
    accumulated = []
    state = 0
    for p in range(CODED):
        state ^= inner[p]
        accumulated.append(state)
    slots = []
    for m in range(SYMBOLS):
        a = accumulated[4 * m:4 * m + 4]
        slots.append(8 * a[0] + 4 * a[1] + 2 * a[2] + a[3])
    return u, slots


def info_words(bits):
    bits = list(bits) + [0] * (STEPS - len(bits))
    return [sum(bits[32 * w + b] << b for b in range(32)) for w in range(32)]


# channel

def channel(slots, signal, dark, residual, rng):
    """residual is one offset for the frame, or one per symbol for a drifting frame"""
    if not np.all(np.abs(residual) <= 32):
        raise ValueError(f"residual offset {np.min(residual)} .. {np.max(residual)} outside one slot")
    early_mean = np.full((SYMBOLS, SLOTS), dark, dtype=float)
    late_mean = np.full((SYMBOLS, SLOTS), dark, dtype=float)
    rows = np.arange(SYMBOLS)
    early_mean[rows, slots] += signal * (0.5 - residual / 64)
    late_mean[rows, slots] += signal * (0.5 + residual / 64)
    early = np.minimum(rng.poisson(early_mean), 3)
    late = np.minimum(rng.poisson(late_mean), 3)
    return early.astype(np.int64), late.astype(np.int64)


def pack_counts(early, late):
    words = []
    for m in range(SYMBOLS):
        word = 0
        for w in range(SLOTS):
            word |= (int(early[m, w]) | int(late[m, w]) << 2) << (4 * w)
        words.append(word)
    return words


def unpack_counts(words):
    early = np.zeros((SYMBOLS, SLOTS), dtype=np.int64)
    late = np.zeros((SYMBOLS, SLOTS), dtype=np.int64)
    for m, word in enumerate(words):
        for w in range(SLOTS):
            early[m, w] = (word >> (4 * w)) & 3
            late[m, w] = (word >> (4 * w + 2)) & 3
    return early, late


# branch-metric table

def build_table(signal, dark, offset):
    dark = max(dark, 1)
    early_signal = (signal * (32 - offset)) >> 6
    late_signal = (signal * (32 + offset)) >> 6
    a = lg(early_signal + dark) - lg(dark)
    b = lg(late_signal + dark) - lg(dark)
    c = (signal * 369 + 131072) >> 18
    table = [0] * 16
    for late in range(4):
        for early in range(4):
            table[4 * late + early] = sat(((early * a + late * b + 2) >> 2) - c, -127, 127)
    return table


# drift tables

def quarter_offsets(centre, rate):
    offsets = []
    for j in range(QUARTERS):
        k = 2 * j - 3
        step = (abs(k) * abs(rate) + 4) >> 3
        drift = step if k * rate > 0 else -step if k * rate < 0 else 0
        assert abs(drift) <= 12
        offsets.append(sat(centre + drift, -OFFSET_LIMIT, OFFSET_LIMIT))
    return offsets


def table_parameters(signal, dark, offsets):
    dark = max(dark, 1)
    common = (signal * 369 + 131072) >> 18
    assert 0 <= common <= 92, common
    early_gains = []
    late_gains = []
    for offset in offsets:
        early_signal = (signal * (32 - offset)) >> 6
        late_signal = (signal * (32 + offset)) >> 6
        early_gains.append(lg(early_signal + dark) - lg(dark))
        late_gains.append(lg(late_signal + dark) - lg(dark))
    assert all(0 <= g <= 271 for g in early_gains + late_gains)
    return common, early_gains, late_gains


def parameter_word(common, early_gains, late_gains):
    word = common
    for j in range(QUARTERS):
        word |= early_gains[j] << (18 * j + 7)
        word |= late_gains[j] << (18 * j + 16)
    assert word < 1 << 79
    return word


def expand_parameters(word):
    common = word & 0x7F
    tables = []
    for j in range(QUARTERS):
        a = (word >> (18 * j + 7)) & 0x1FF
        b = (word >> (18 * j + 16)) & 0x1FF
        table = [0] * 16
        for late in range(4):
            for early in range(4):
                value = early * a + late * b + 2 - 4 * common
                assert -366 <= value <= 1168
                table[4 * late + early] = sat(value >> 2, -127, 127)
        tables.append(table)
    return tables


def build_tables(signal, dark, centre, rate):
    offsets = quarter_offsets(centre, rate)
    word = parameter_word(*table_parameters(signal, dark, offsets))
    tables = expand_parameters(word)
    for table, offset in zip(tables, offsets):
        assert table == build_table(signal, dark, offset)
    return tables, word, offsets


# inner detector

INNER_BITS = np.zeros((2, SLOTS, 4), dtype=np.int64)
for s in range(2):
    for w in range(SLOTS):
        w3, w2, w1, w0 = (w >> 3) & 1, (w >> 2) & 1, (w >> 1) & 1, w & 1
        INNER_BITS[s, w] = (w3 ^ s, w3 ^ w2, w2 ^ w1, w1 ^ w0)
NEXT_STATE = np.arange(SLOTS) & 1
NEGATIVE = -(1 << 30)


def max_star_tree(values):
    level = values
    while level.shape[1] > 1:
        left = level[:, 0::2]
        right = level[:, 1::2]
        distance = np.minimum(np.abs(left - right), 15)
        level = np.maximum(left, right) + np.array(CORR)[distance]
        check_metric(level, "max-star")
    return level[:, 0]


def inner_detector(early, late, table, apriori, normalizer="max-star"):
    """table is one 16-entry table, or one per quarter of the frame in the drift revision"""
    lookup = np.array(table, dtype=np.int64)
    if lookup.ndim == 1:
        llr = lookup[4 * late + early]
    else:
        quarter = np.arange(len(early)) >> QUARTER_SHIFT
        llr = lookup[quarter[:, None], 4 * late + early]
    gamma = llr[:, None, :] + np.einsum("swi,mi->msw", INNER_BITS, apriori)
    check_metric(gamma, "inner gamma")
    best = np.stack([gamma[:, :, 0::2].max(axis=2), gamma[:, :, 1::2].max(axis=2)], axis=2).tolist()
    symbols = len(best)

    alpha = np.zeros((symbols + 1, 2), dtype=np.int64)
    a0, a1 = 0, -512
    alpha[0] = (a0, a1)
    for m in range(symbols):
        g = best[m]
        x0 = max(a0 + g[0][0], a1 + g[1][0])
        x1 = max(a0 + g[0][1], a1 + g[1][1])
        top = max(x0, x1)
        a0, a1 = x0 - top, x1 - top
        alpha[m + 1] = (a0, a1)
    check_metric(alpha, "inner alpha")

    beta = np.zeros((symbols + 1, 2), dtype=np.int64)
    b0, b1 = 0, 0
    for m in range(symbols - 1, -1, -1):
        g = best[m]
        y0 = max(b0 + g[0][0], b1 + g[0][1])
        y1 = max(b0 + g[1][0], b1 + g[1][1])
        top = max(y0, y1)
        b0, b1 = y0 - top, y1 - top
        beta[m] = (b0, b1)
    check_metric(beta, "inner beta")

    metric = alpha[:symbols, :, None] + gamma + beta[1:, NEXT_STATE][:, None, :]
    check_metric(metric, "inner candidate")

    extrinsic = np.zeros((symbols, 4), dtype=np.int64)
    for i in range(4):
        ones = np.where(INNER_BITS[None, :, :, i] == 1, metric, NEGATIVE).max(axis=(1, 2))
        zeros = np.where(INNER_BITS[None, :, :, i] == 0, metric, NEGATIVE).max(axis=(1, 2))
        difference = ones - zeros - apriori[:, i]
        check_metric(difference, "inner extrinsic")
        extrinsic[:, i] = np.clip(difference, -MESSAGE_MAX, MESSAGE_MAX)

    posterior = metric.max(axis=1)
    if normalizer == "max-star":
        total = max_star_tree(posterior)
    else:
        total = posterior.max(axis=1)
    quantized = np.minimum(15, (total[:, None] - posterior) >> 1)
    return {
        "llr": llr,
        "alpha": alpha,
        "beta": beta,
        "extrinsic": extrinsic,
        "posterior": posterior,
        "normalizer": total,
        "q": quantized,
    }


def check_inner_paths(symbols=3, seed=5):
    rng = np.random.default_rng(seed)
    table = [int(v) for v in rng.integers(-20, 21, 16)]
    early = rng.integers(0, 4, (symbols, SLOTS))
    late = rng.integers(0, 4, (symbols, SLOTS))
    apriori = rng.integers(-10, 11, (symbols, 4))
    inner = inner_detector(early, late, table, apriori)
    gamma = np.array(table)[4 * late + early][:, None, :] + np.einsum("swi,mi->msw", INNER_BITS, apriori)

    best = np.full((symbols, 2, SLOTS), NEGATIVE, dtype=np.int64)
    for start in (0, 1):
        for path in np.ndindex(*([SLOTS] * symbols)):
            state = start
            total = -512 * start
            visited = []
            for m, w in enumerate(path):
                visited.append((m, state, w))
                total += int(gamma[m, state, w])
                state = w & 1
            for m, s, w in visited:
                best[m, s, w] = max(best[m, s, w], total)

    for m in range(symbols):
        for i in range(4):
            ones = best[m][INNER_BITS[:, :, i] == 1].max()
            zeros = best[m][INNER_BITS[:, :, i] == 0].max()
            expected = sat(int(ones - zeros - apriori[m, i]), -MESSAGE_MAX, MESSAGE_MAX)
            if inner["extrinsic"][m, i] != expected:
                raise ValueError(f"inner extrinsic symbol {m} bit {i}: {inner['extrinsic'][m, i]} != {expected}")
        posterior = best[m].max(axis=0)
        if not np.array_equal(posterior - posterior.max(), inner["posterior"][m] - inner["posterior"][m].max()):
            raise ValueError(f"inner posterior symbol {m} differs from the path search")


# outer siso

TRELLIS = []
for s in range(4):
    for u in range(2):
        TRELLIS.append((s, u, 2 * u + (s >> 1), u ^ (s & 1), u ^ (s >> 1) ^ (s & 1)))
TERMINATED = [0, -512, -512, -512]


def check_scalars(values, what):
    for v in values:
        if v < METRIC_MIN or v > METRIC_MAX:
            raise OverflowError(f"{what} outside 13-bit range: {v}")


def outer_siso(messages):
    def branch(k):
        l0 = messages[2 * k]
        l1 = messages[2 * k + 1]
        return [c0 * l0 + c1 * l1 for (_, _, _, c0, c1) in TRELLIS]

    def backward_step(k, later):
        g = branch(k)
        earlier = [NEGATIVE] * 4
        for index, (s, _, ns, _, _) in enumerate(TRELLIS):
            v = g[index] + later[ns]
            if v > earlier[s]:
                earlier[s] = v
        check_scalars(earlier, "outer beta")
        top = max(earlier)
        return [v - top for v in earlier]

    forward = [None] * (STEPS + 1)
    current = [0, -512, -512, -512]
    forward[0] = current
    for k in range(STEPS):
        g = branch(k)
        following = [NEGATIVE] * 4
        for index, (s, _, ns, _, _) in enumerate(TRELLIS):
            v = current[s] + g[index]
            if v > following[ns]:
                following[ns] = v
        check_scalars(following, "outer alpha")
        top = max(following)
        current = [v - top for v in following]
        forward[k + 1] = current

    decisions = [0] * STEPS
    extrinsic = [0] * CODED
    outgoing = [0] * CODED
    windows = STEPS // WINDOW
    for j in range(windows):
        if j == windows - 1:
            later = list(TERMINATED)
        else:
            later = list(TERMINATED) if j == windows - 2 else [0, 0, 0, 0]
            for k in range(WINDOW * (j + 2) - 1, WINDOW * (j + 1) - 1, -1):
                later = backward_step(k, later)
        for k in range(WINDOW * j + WINDOW - 1, WINDOW * j - 1, -1):
            g = branch(k)
            best = {}
            for index, (s, u, ns, c0, c1) in enumerate(TRELLIS):
                v = forward[k][s] + g[index] + later[ns]
                for key in (("u", u), ("c0", c0), ("c1", c1)):
                    if v > best.get(key, NEGATIVE):
                        best[key] = v
            check_scalars(best.values(), "outer candidate")
            decisions[k] = 1 if best[("u", 1)] > best[("u", 0)] else 0
            for bit, name in ((0, "c0"), (1, "c1")):
                n = 2 * k + bit
                e = best[(name, 1)] - best[(name, 0)] - messages[n]
                check_scalars([e], "outer extrinsic")
                extrinsic[n] = e
                outgoing[n] = sat((3 * e) >> 2, -MESSAGE_MAX, MESSAGE_MAX)
            later = backward_step(k, later)
    return decisions, extrinsic, outgoing


# message banks

def field_encode(value):
    assert -MESSAGE_MAX <= value <= MESSAGE_MAX
    return value & 0x3F


class MessageBanks:
    def __init__(self):
        self.words = np.zeros((BANKS, SYMBOLS), dtype=np.int64)

    def write_inner(self, extrinsic):
        for bank in range(BANKS):
            self.words[bank] = (self.words[bank] & ~0x3F) | (extrinsic[:, bank] & 0x3F)

    def read_apriori(self):
        fields = (self.words.T >> 6) & 0x3F
        return np.where(fields & 0x20, fields - 64, fields)

    def read_outer(self):
        fields = self.words[PI_ARRAY % 4, PI_ARRAY >> 2] & 0x3F
        return [int(v) for v in np.where(fields & 0x20, fields - 64, fields)]

    def write_outer(self, outgoing):
        for n in range(CODED):
            p = PI[n]
            bank, address = p % 4, p >> 2
            self.words[bank, address] = (self.words[bank, address] & ~0xFC0) | (field_encode(outgoing[n]) << 6)

    def snapshot(self):
        return self.words.copy()


# estimator

def estimate(early, late, quantized, weights=WT):
    weight = np.array(weights, dtype=np.int64)[quantized]
    sums = {
        "Es": int((weight * early).sum()),
        "Ls": int((weight * late).sum()),
        "W": int(weight.sum()),
        "Et": int(early.sum()),
        "Lt": int(late.sum()),
    }
    es, ls, w, et, lt = (sums[k] for k in ("Es", "Ls", "W", "Et", "Lt"))

    unweighted = FULL_WEIGHT * SYMBOLS * SLOTS - w
    dark_counts = FULL_WEIGHT * (et + lt) - es - ls
    assert unweighted >= 0 and dark_counts >= 0
    if unweighted == 0 or dark_counts == 0:
        dark = 1
    else:
        dark = sat(pw(lg(dark_counts) - lg(unweighted) - 16, 12), 1, 65535)
    if es + ls == 0 or w == 0:
        level = 0
    else:
        level = pw(lg(es + ls) - lg(w), 12)
    signal = sat(level - 2 * dark, 0, 65535)
    if signal == 0 or ls == es:
        offset = 0
    else:
        magnitude = min(32, pw(lg(abs(ls - es)) + 272 - lg(w) - lg(signal), 0))
        offset = magnitude if ls > es else -magnitude
    return signal, dark, offset, sums


def wrap32(x):
    x &= (1 << 32) - 1
    return x - (1 << 32) if x >> 31 else x


def rate_sums(early, late, quantized, weights=WT, squared=WT2):
    weight = np.array(weights, dtype=np.int64)[quantized]
    early_weighted = [int(v) for v in (weight * early).sum(axis=1)]
    late_weighted = [int(v) for v in (weight * late).sum(axis=1)]
    square_weight = [int(v) for v in np.array(squared, dtype=np.int64)[quantized].sum(axis=1)]

    # prefix accumulators, as the hardware forms them without a multiplier
    es = ls = w2 = pe = pl = pw2 = 0
    for m in range(SYMBOLS):
        pe += es
        pl += ls
        pw2 += w2
        es += early_weighted[m]
        ls += late_weighted[m]
        w2 += square_weight[m]
    assert 0 <= pe < 1 << 31 and 0 <= pl < 1 << 31 and 0 <= pw2 <= 533729280 and 0 <= w2 <= 2088960
    dx = wrap32(511 * (ls - es) - 2 * (pl - pe))
    x2 = wrap32(511 * w2 - 2 * pw2)

    assert dx == sum((l - e) * int(x) for e, l, x in zip(early_weighted, late_weighted, INDEX))
    assert x2 == sum(v * int(x) for v, x in zip(square_weight, INDEX))
    assert abs(dx) <= 1604321280 and abs(x2) <= 267386880
    return {"PE": pe, "PL": pl, "PW2": pw2, "W2": w2, "Dx": dx, "X2": x2}


def check_exponent(value):
    assert -1024 <= value <= 1023, value
    return value


POWER_MAX = (1 << 31) - 1


def offset_share(difference, x2, square_sum):
    """T = |Ls - Es|*|X2|/W2, in the order the rate exponent forms it"""
    if difference == 0 or x2 == 0 or square_sum == 0:
        return 0
    exponent = check_exponent(-lg(square_sum))
    exponent = check_exponent(exponent + lg(abs(difference)))
    exponent = check_exponent(exponent + lg(abs(x2)))
    return min(POWER_MAX, pw(exponent, 0))


def solve_rate(dx, difference, x2, square_sum, weight_sum, signal):
    """rho from the index-weighted difference less the offset's share; difference is Ls - Es"""
    assert weight_sum >= 1
    share = offset_share(difference, x2, square_sum)
    sign = (1 if difference > 0 else -1) * (1 if x2 > 0 else -1)
    corrected = dx - sign * share
    assert -(1 << 32) < corrected < 1 << 32
    if corrected == 0 or signal == 0:
        return 0, share, corrected
    exponent = check_exponent(RATE_GAIN - lg(signal))
    exponent = check_exponent(exponent - lg(weight_sum))
    exponent = check_exponent(exponent + lg(abs(corrected)))
    magnitude = min(RATE_LIMIT, pw(exponent, 0))
    return (magnitude if corrected > 0 else -magnitude), share, corrected


# decoder

def alpha_words(alpha):
    return [(int(a0) & 0xFFFF) | (int(a1) & 0xFFFF) << 16 for a0, a1 in alpha[:SYMBOLS]]


def posterior_words(quantized):
    return [sum(int(q) << (4 * w) for w, q in enumerate(row)) for row in quantized]


def message_words(values):
    return [sum((int(v) & 0x3F) << (6 * i) for i, v in enumerate(row)) for row in values]


def llr_words(llr):
    return [sum((int(v) & 0xFF) << (8 * w) for w, v in enumerate(row)) for row in llr]


def table_word(table):
    return sum((v & 0xFF) << (8 * k) for k, v in enumerate(table))


class PassResult:
    def __init__(self, **fields):
        self.__dict__.update(fields)


class FrameResult:
    def __init__(self, words, decisions, passes, correction, buffer_correction, first_table,
                 correction_rate=None, buffer_rate=0, drift_enable=False):
        self.words = words
        self.decisions = decisions
        self.passes = passes
        self.correction = correction
        self.buffer_correction = buffer_correction
        self.first_table = first_table
        self.correction_rate = correction_rate
        self.buffer_rate = buffer_rate
        self.drift_enable = drift_enable


class Decoder:
    """revision "base" or "drift"; drift_enable is the DRIFT_ENABLE bit, sampled when a frame is taken"""

    def __init__(self, passes=8, start_signal=START_SIGNAL, start_dark=START_DARK,
                 min_signal=MIN_SIGNAL, normalizer="max-star", weights=WT,
                 revision="base", drift_enable=False, min_rate_signal=MIN_RATE_SIGNAL):
        assert revision in ("base", "drift")
        assert revision == "drift" or not drift_enable
        self.passes = passes
        self.start_signal = start_signal
        self.start_dark = start_dark
        self.min_signal = min_signal
        self.normalizer = normalizer
        self.weights = weights
        self.revision = revision
        self.drift_enable = drift_enable
        self.min_rate_signal = min_rate_signal
        self.banks = MessageBanks()
        self.seed = None
        self.record = None

    def first_table(self, buffer_correction):
        if self.seed is None:
            return build_table(self.start_signal, self.start_dark, 0)
        signal, dark, offset = self.seed
        return build_table(signal, dark, sat(wrap10(offset - buffer_correction), -32, 32))

    def decode(self, early, late, buffer_correction, keep=False, buffer_rate=0, buffer_age=0, end_age=0,
               commit=True):
        if self.revision == "drift":
            return self.decode_drift(early, late, buffer_correction, buffer_rate, keep, buffer_age, end_age,
                                     commit)
        assert buffer_rate == 0
        table = self.first_table(buffer_correction)
        first_table = table
        passes = []
        for index in range(self.passes):
            if index == 0:
                apriori = np.zeros((SYMBOLS, 4), dtype=np.int64)
            else:
                apriori = self.banks.read_apriori()
            inner = inner_detector(early, late, table, apriori, self.normalizer)
            self.banks.write_inner(inner["extrinsic"])
            banks_inner = self.banks.snapshot() if keep else None

            incoming = self.banks.read_outer()
            decisions, outer_extrinsic, outgoing = outer_siso(incoming)
            self.banks.write_outer(outgoing)
            banks_outer = self.banks.snapshot() if keep else None

            signal, dark, offset, sums = estimate(early, late, inner["q"], self.weights)
            used_table = table
            table = build_table(signal, dark, offset)
            record = PassResult(
                signal=signal, dark=dark, offset=offset,
                absolute=wrap10(buffer_correction + offset),
                table=table, used_table=used_table, sums=sums, decisions=decisions,
                q=inner["q"])
            if keep:
                record.apriori = apriori
                record.inner = inner
                record.banks_inner = banks_inner
                record.banks_outer = banks_outer
                record.incoming = incoming
                record.outer_extrinsic = outer_extrinsic
                record.outgoing = outgoing
            passes.append(record)

        last = passes[-1]
        if last.signal >= self.min_signal:
            correction = last.absolute
            self.seed = (last.signal, last.dark, last.absolute)
        else:
            correction = None
            self.seed = None
        return FrameResult(info_words(last.decisions), last.decisions, passes, correction,
                           buffer_correction, first_table)

    # drift revision

    def frame_start(self):
        """a captured frame start: the record ages, and the code to send, if any, is returned"""
        record = self.record
        if record is None:
            return None
        record["age"] = min(AGE_MAX, record["age"] + 1)
        if not record["pending"] and record["rate"] == 0:
            return None
        record["pending"] = False
        return wrap10(record["offset"] + (record["age"] + 1) * record["rate"]), record["rate"]

    def seed_values(self, buffer_correction, buffer_rate, buffer_age, enable):
        if self.seed is None:
            return self.start_signal, self.start_dark, 0, 0
        signal, dark, offset, rate = self.seed
        distance = self.record["age"] - buffer_age
        moved = distance * rate if enable else 0
        centre = sat(wrap10(offset + moved - buffer_correction), -OFFSET_LIMIT, OFFSET_LIMIT)
        seed_rate = sat(rate - buffer_rate, -RATE_LIMIT, RATE_LIMIT) if enable else 0
        return signal, dark, centre, seed_rate

    def decode_drift(self, early, late, buffer_correction, buffer_rate, keep, buffer_age=0, end_age=0, commit=True):
        assert -RATE_LIMIT <= buffer_rate <= RATE_LIMIT
        enable = self.drift_enable
        seed_signal, seed_dark, centre, seed_rate = self.seed_values(buffer_correction, buffer_rate, buffer_age,
                                                                     enable)
        tables, word, offsets = build_tables(seed_signal, seed_dark, centre, seed_rate)
        first = PassResult(signal=seed_signal, dark=seed_dark, offset=centre, rate=seed_rate,
                           tables=tables, word=word, offsets=offsets)
        passes = []
        for index in range(self.passes):
            if index == 0:
                apriori = np.zeros((SYMBOLS, 4), dtype=np.int64)
            else:
                apriori = self.banks.read_apriori()
            inner = inner_detector(early, late, tables, apriori, self.normalizer)
            self.banks.write_inner(inner["extrinsic"])
            banks_inner = self.banks.snapshot() if keep else None

            incoming = self.banks.read_outer()
            decisions, outer_extrinsic, outgoing = outer_siso(incoming)
            self.banks.write_outer(outgoing)
            banks_outer = self.banks.snapshot() if keep else None

            signal, dark, offset, sums = estimate(early, late, inner["q"], self.weights)
            drift_sums = rate_sums(early, late, inner["q"], self.weights)
            solved, share, corrected = solve_rate(drift_sums["Dx"], sums["Ls"] - sums["Es"], drift_sums["X2"],
                                                  drift_sums["W2"],
                                                  sums["W"], signal)
            drift_sums.update(T=share, Dx_corrected=corrected, rho_solved=solved)
            if not enable:
                rate = 0
            elif signal < self.min_rate_signal:
                rate = seed_rate
            else:
                rate = solved
            absolute_rate = sat(buffer_rate + rate, -RATE_LIMIT, RATE_LIMIT) if enable else 0
            used_tables = tables
            tables, word, offsets = build_tables(signal, dark, offset, rate)
            record = PassResult(
                signal=signal, dark=dark, offset=offset,
                absolute=wrap10(buffer_correction + offset),
                rate=rate, absolute_rate=absolute_rate, offsets=offsets, word=word,
                table=tables[0], tables=tables, used_table=used_tables[0], used_tables=used_tables,
                sums=sums, drift_sums=drift_sums, decisions=decisions, q=inner["q"])
            if keep:
                record.apriori = apriori
                record.inner = inner
                record.banks_inner = banks_inner
                record.banks_outer = banks_outer
                record.incoming = incoming
                record.outer_extrinsic = outer_extrinsic
                record.outgoing = outgoing
            passes.append(record)

        last = passes[-1]
        if last.signal >= self.min_signal:
            correction = last.absolute
            correction_rate = last.absolute_rate if enable else 0
            new_seed = (last.signal, last.dark, last.absolute, last.absolute_rate if enable else buffer_rate)
        else:
            correction = None
            correction_rate = None
            new_seed = None
        result = FrameResult(info_words(last.decisions), last.decisions, passes, correction,
                             buffer_correction, first.tables[0], correction_rate, buffer_rate, enable)
        result.first = first
        result.seed_rate = seed_rate
        result.new_seed = new_seed
        if commit:
            self.commit(result, end_age)
        return result

    def commit(self, result, age):
        """the end of the last pass: the seed, and the correction record with the buffer's age"""
        self.seed = result.new_seed
        if result.correction is not None:
            self.record = {"offset": result.correction, "rate": result.correction_rate, "age": age, "pending": True}


# frame loop

class FrameSpec:
    """offset is the true offset at the centre of the frame, rate its true drift over the frame"""

    def __init__(self, signal=1.1, dark=0.1, offset=0, blank=False, rate=0, edge=False):
        self.signal = signal
        self.dark = dark
        self.offset = offset
        self.blank = blank
        self.rate = rate
        # a ramp past the slot edge: the early-late split of those symbols saturates, all on one side
        self.edge = edge


class LinkRecord:
    def __init__(self, **fields):
        self.__dict__.update(fields)


def run_link(specs, seed, decoder, delay=3, keep=False, drops=(), enables=None):
    """Decode frames in order, closing the timing loop.

    A correction made by frame F is sent at the start of frame F + delay - 1 and
    is in force from frame F + delay (delay 3 when frames arrive back to back at
    the sustained rate, 2 when each frame is decoded before the next one starts).
    """
    if decoder.revision == "drift":
        return run_drift_link(specs, seed, decoder, delay, keep, drops, enables)
    assert delay >= 2 and not drops and enables is None
    in_force = {}
    sent = 0
    records = []
    port = []
    for index, spec in enumerate(specs):
        assert spec.rate == 0
        if index in in_force:
            sent = in_force[index]
        rng = np.random.default_rng([seed, index])
        info = rng.integers(0, 2, INFO)
        u, slots = transmit(info)
        residual = wrap10(spec.offset - sent)
        if spec.blank:
            early = np.zeros((SYMBOLS, SLOTS), dtype=np.int64)
            late = np.zeros((SYMBOLS, SLOTS), dtype=np.int64)
        else:
            early, late = channel(np.array(slots), spec.signal, spec.dark, residual, rng)
        result = decoder.decode(early, late, sent, keep=keep)
        if result.correction is not None:
            in_force[index + delay] = result.correction
            port.append((index + delay - 1, result.correction, 0))
        errors = sum(int(a != b) for a, b in zip(u[:INFO], result.decisions[:INFO]))
        records.append(LinkRecord(
            spec=spec, info=u, slots=slots, early=early, late=late, buffer_correction=sent,
            buffer_rate=0, residual=residual, residual_rate=0, result=result, errors=errors))
    return records, port


def drive_link(frames, decoder, delay, counts, keep=None, drops=(), enables=None):
    """Frame starts 0 to frames - 1 carry the frames, and delay - 1 one-symbol starts follow them.

    counts(k, code) gives the counts of frame k binned with the code (offset, rate) in force.
    A frame is taken at the end of its fill, before the next frame start. Its last pass ends
    before the next frame start when delay is 2, and after it when delay is 3, which sets
    the buffer age that its record starts from.

    A frame listed in drops is followed by one more captured frame start after its fill, while
    the frame before it still decodes (delay 3 only). Both buffers are busy, so that frame is
    dropped. The frame before ends after it and the listed frame is taken after it, so the
    buffers of both count one more start. enables gives DRIFT_ENABLE as each frame is taken.
    """
    lag = delay - 2
    assert lag in (0, 1)
    assert not drops or (lag == 1 and all(1 <= k < frames for k in drops))
    events = []
    for k in range(frames):
        events.append(k)
        if k in drops:
            events.append("drop")
    events += ["flush"] * (delay - 1)

    code = (0, 0)
    port = []
    results = []
    binned = []
    running = None
    filled = None
    for index, event in enumerate(events):
        in_force = code
        sent = decoder.frame_start()
        if sent is not None:
            code = sent
            port.append((index, sent[0], sent[1]))
        if running is not None:
            running[1] += 1
        if filled is not None:
            filled[2] += 1
        if event == "drop":
            assert running is not None and filled is not None
        elif event != "flush":
            filled = [event, in_force, 0]
        if index + 1 < len(events) and events[index + 1] == "drop":
            continue

        if running is not None:
            decoder.commit(running[0], running[1])
            running = None
        if filled is not None:
            k, taken_code, age = filled
            filled = None
            if enables is not None:
                decoder.drift_enable = bool(enables[k])
            early, late = counts(k, taken_code)
            result = decoder.decode(early, late, taken_code[0], keep=(k == keep), buffer_rate=taken_code[1],
                                    buffer_age=age, commit=False)
            results.append(result)
            binned.append(taken_code)
            if lag == 0:
                decoder.commit(result, age)
            else:
                running = [result, age]
    return results, binned, port


def run_drift_link(specs, seed, decoder, delay=3, keep=False, drops=(), enables=None):
    """The time-tagger bins symbol m with the offset c + rho*(2m - 511)/1024 of the code (c, rho)
    in force, so the residual of a symbol is its true offset less that grid."""
    frames = []

    def counts(index, code):
        spec = specs[index]
        rng = np.random.default_rng([seed, index])
        info = rng.integers(0, 2, INFO)
        u, slots = transmit(info)
        residual = wrap10(spec.offset - code[0])
        residual_rate = spec.rate - code[1]
        if spec.blank:
            early = np.zeros((SYMBOLS, SLOTS), dtype=np.int64)
            late = np.zeros((SYMBOLS, SLOTS), dtype=np.int64)
        elif residual_rate == 0:
            early, late = channel(np.array(slots), spec.signal, spec.dark, residual, rng)
        else:
            ramp = residual + residual_rate * INDEX / 1024
            if spec.edge:
                ramp = np.clip(ramp, -OFFSET_LIMIT, OFFSET_LIMIT)
            early, late = channel(np.array(slots), spec.signal, spec.dark, ramp, rng)
        frames.append(dict(spec=spec, info=u, slots=slots, early=early, late=late, residual=residual,
                           residual_rate=residual_rate))
        return early, late

    results, binned, port = drive_link(len(specs), decoder, delay, counts, drops=drops, enables=enables)
    records = []
    for frame, result, code in zip(frames, results, binned):
        errors = sum(int(a != b) for a, b in zip(frame["info"][:INFO], result.decisions[:INFO]))
        records.append(LinkRecord(buffer_correction=code[0], buffer_rate=code[1], result=result, errors=errors,
                                  **frame))
    return records, port


# dumps

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def write_hex(path, values, digits, comment=None):
    with open(path, "w") as handle:
        if comment:
            handle.write(f"// {comment}\n")
        for v in values:
            handle.write(f"{int(v) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def case_path(case, suffix):
    return os.path.join(CASE_DIR, f"{case}_{suffix}.hex")


def load_case(case):
    config = read_hex(case_path(case, "config"))
    frames = config[0]
    data = {
        "config": config,
        "frames": frames,
        "passes": config[1] + 1,
        "delay": config[2],
        "drift": len(config) >= 10,
        "counts": read_hex(case_path(case, "counts")),
        "decoded": read_hex(case_path(case, "decoded")),
        "estimates": read_hex(case_path(case, "estimates")),
        "in_force": read_hex(case_path(case, "in_force")),
    }
    if data["drift"]:
        data["rates"] = read_hex(case_path(case, "rate"))
        data["corrections"] = list(zip(read_hex(case_path(case, "correction_start")),
                                       read_hex(case_path(case, "correction")),
                                       read_hex(case_path(case, "correction_rate"))))
        if os.path.exists(case_path(case, "schedule")):
            data["schedule"] = read_hex(case_path(case, "schedule"))
    return data


def schedule_words(frames, drops=(), enables=None, register=1):
    """one word a frame: DRIFT_ENABLE as the frame is taken in bit 0, a dropped frame start after it in bit 1"""
    return [(int(enables[k]) if enables is not None else register & 1) | (2 if k in drops else 0)
            for k in range(frames)]


def schedule_of(data):
    words = data.get("schedule")
    if words is None:
        return (), None
    return [k for k, word in enumerate(words) if word & 2], [bool(word & 1) for word in words]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def case_decoder(data, revision=None, drift_enable=None):
    config = data["config"]
    if revision is None:
        revision = "drift" if data["drift"] else "base"
    settings = dict(passes=data["passes"], start_signal=config[4], start_dark=config[5], min_signal=config[6],
                    revision=revision)
    if revision == "drift":
        settings["drift_enable"] = drift_enable if drift_enable is not None else bool(config[8] & 1)
        if data["drift"]:
            settings["min_rate_signal"] = config[9]
    return Decoder(**settings)


def replay_case(data, decoder, last=None, keep_frame=None):
    """decode the case's frames in order with the codes that were in force while they filled"""
    if decoder.revision == "drift":
        frames = data["frames"] if last is None else last + 1

        def counts(k, code):
            return unpack_counts(data["counts"][k * SYMBOLS:(k + 1) * SYMBOLS])

        drops, enables = schedule_of(data)
        drops = [k for k in drops if k < frames]
        results, binned, port = drive_link(frames, decoder, data["delay"], counts, keep=keep_frame, drops=drops,
                                           enables=enables)
        for result, code in zip(results, binned):
            result.binned = code
        data["port"] = port
        return results
    results = []
    frames = data["frames"] if last is None else last + 1
    for frame in range(frames):
        words = data["counts"][frame * SYMBOLS:(frame + 1) * SYMBOLS]
        early, late = unpack_counts(words)
        correction = signed(data["in_force"][frame], 10)
        rate = signed(data["rates"][2 * frame], 6) if data["drift"] else 0
        results.append(decoder.decode(early, late, correction, keep=(frame == keep_frame), buffer_rate=rate))
    return results


def dump_case(case, out, frame=0):
    data = load_case(case)
    passes = data["passes"]
    decoder = case_decoder(data)
    result = replay_case(data, decoder, last=frame, keep_frame=frame)[frame]
    words = data["counts"][frame * SYMBOLS:(frame + 1) * SYMBOLS]
    os.makedirs(out, exist_ok=True)
    note = f"generated by python3 model/ppmrx_model.py dump --case {case}"
    if frame:
        note += f" --frame {frame}"

    def put(name, values, digits):
        write_hex(os.path.join(out, name), values, digits, note)

    put("counts.hex", words, 16)
    if data["drift"]:
        put("seed_table.hex", sum(result.first.tables, []), 2)
        put("seed_parameter_word.hex", [result.first.word], 20)
        put("seed_rate.hex", [result.first.offset, result.first.rate] + result.first.offsets, 8)
    else:
        put("seed_table.hex", result.first_table, 2)
    for index, record in enumerate(result.passes):
        prefix = f"pass{index}_"
        inner = record.inner
        if not data["drift"]:
            put(prefix + "table_used.hex", record.used_table, 2)
            put(prefix + "table_word.hex", [table_word(record.used_table)], 32)
        put(prefix + "llr.hex", llr_words(inner["llr"]), 32)
        put(prefix + "apriori.hex", message_words(record.apriori), 6)
        put(prefix + "alpha.hex", alpha_words(inner["alpha"]), 8)
        put(prefix + "beta.hex", alpha_words(inner["beta"][1:]), 8)
        put(prefix + "extrinsic.hex", message_words(inner["extrinsic"]), 6)
        put(prefix + "posterior.hex", posterior_words(inner["q"]), 16)
        for bank in range(BANKS):
            put(prefix + f"bank{bank}_inner.hex", record.banks_inner[bank], 4)
            put(prefix + f"bank{bank}_outer.hex", record.banks_outer[bank], 4)
        put(prefix + "outer_in.hex", record.incoming, 2)
        put(prefix + "outer_extrinsic.hex", record.outer_extrinsic, 4)
        put(prefix + "outer_out.hex", record.outgoing, 2)
        put(prefix + "decoded.hex", info_words(record.decisions), 8)
        sums = record.sums
        estimator = [sums["Es"], sums["Ls"], sums["W"], sums["Et"], sums["Lt"],
                     record.signal, record.dark, record.offset & 0x3FF, record.absolute & 0x3FF]
        put(prefix + "estimator.hex", estimator, 8)
        if not data["drift"]:
            put(prefix + "table_next.hex", record.table, 2)
        else:
            # PE, PL, PW2, W2, Dx, X2, T, Dx', rho as solved, rho chosen, rho_abs, r(0) to r(3), two's complement
            drift = record.drift_sums
            rate = [drift["PE"], drift["PL"], drift["PW2"], drift["W2"], drift["Dx"], drift["X2"], drift["T"],
                    drift["Dx_corrected"], drift["rho_solved"], record.rate, record.absolute_rate] + record.offsets
            put(prefix + "rate.hex", rate, 9)
            put(prefix + "tables_used.hex", sum(record.used_tables, []), 2)
            put(prefix + "tables_next.hex", sum(record.tables, []), 2)
            put(prefix + "parameter_word.hex", [record.word], 20)
    if data["drift"]:
        # bit 16 marks a correction, rate field in [15:10] and offset in [9:0]
        if result.correction is None:
            correction = 0
        else:
            correction = 1 << 16 | (result.correction_rate & 0x3F) << 10 | (result.correction & 0x3FF)
        put("correction.hex", [correction], 5)
    else:
        correction = 0x400 | (result.correction & 0x3FF) if result.correction is not None else 0
        put("correction.hex", [correction], 4)
    print(f"{case}: frame {frame}, {passes} passes dumped to {out}")


# self-checks

def check_drift_arithmetic(seed=11):
    rng = np.random.default_rng(seed)

    # four tables from the parameter word, and equal tables at rate 0
    corners = [(65535, 1), (65535, 65535), (1, 1), (0, 0), (START_SIGNAL, START_DARK)]
    randoms = [(int(rng.integers(0, 65536)), int(rng.integers(0, 65536))) for _ in range(200)]
    for signal, dark in corners + randoms:
        for centre in (-32, -31, -7, 0, 5, 31, 32):
            tables, _, offsets = build_tables(signal, dark, centre, 0)
            assert offsets == [centre] * 4
            assert all(t == build_table(signal, dark, centre) for t in tables)
            for rate in (-31, -17, -4, -3, -1, 1, 3, 4, 9, 31):
                tables, _, offsets = build_tables(signal, dark, centre, rate)
                assert offsets == [sat(centre + d, -32, 32) for d in drift_steps(rate)]
    assert quarter_offsets(0, 31) == [-12, -4, 4, 12]
    assert quarter_offsets(0, 4) == [-2, -1, 1, 2]
    assert quarter_offsets(0, -4) == [2, 1, -1, -2]
    assert quarter_offsets(0, 3) == [-1, 0, 0, 1]
    assert quarter_offsets(30, 20) == [22, 27, 32, 32]

    # widest sums: every count 3 at full weight, and the late half of the frame alone
    full = np.full((SYMBOLS, SLOTS), 3, dtype=np.int64)
    none = np.zeros((SYMBOLS, SLOTS), dtype=np.int64)
    sure = np.zeros((SYMBOLS, SLOTS), dtype=np.int64)
    sums = rate_sums(full, full, sure)
    assert sums["PE"] == sums["PL"] == 1601187840 and sums["Dx"] == 0 and sums["X2"] == 0
    assert sums["PW2"] == 533729280 and sums["W2"] == 2088960
    half = full.copy()
    half[:SYMBOLS // 2] = 0
    sums = rate_sums(none, half, sure)
    assert sums["Dx"] == 802160640
    sums = rate_sums(full - half, half, sure)
    assert sums["Dx"] == 1604321280
    sums = rate_sums(none, full, sure)
    assert sums["Dx"] == 0
    skewed = np.full((SYMBOLS, SLOTS), 15, dtype=np.int64)
    skewed[SYMBOLS // 2:] = 0
    assert rate_sums(none, none, skewed)["X2"] == 267386880

    # exponent corners, the power limit and the limits of the rate
    assert solve_rate(1604321280, 0, 0, 1, 1, 1)[0] == 31
    assert solve_rate(-1604321280, 0, 0, 1, 1, 1)[0] == -31
    assert solve_rate(1, 0, 0, 1, FULL_WEIGHT * SYMBOLS * SLOTS, 65535)[0] == 0
    assert solve_rate(0, 5, 0, 1, 1000, 4096)[0] == 0 and solve_rate(1000, 0, 0, 1, 1000, 0)[0] == 0
    assert offset_share(3 * 2088960, 267386880, 1) == POWER_MAX
    assert offset_share(0, 1000, 1000) == 0 and offset_share(1000, 0, 1000) == 0
    assert offset_share(1000, 1000, 0) == 0
    rho, share, corrected = solve_rate(-(1 << 31) + 1, 1 << 23, 267386880, 1, 1, 1)
    assert share == POWER_MAX and corrected == -(1 << 32) + 2 and rho == -31

    # the solve inverts the expected sum of a frame with every symbol weighted alike
    for signal in (0x0800, 0x1000, 0x3000):
        for rate in range(-24, 25, 4):
            per_symbol = 270
            weight_sum = per_symbol * SYMBOLS
            dx = round(signal * rate * weight_sum * 87381 / 2 ** 27)
            solved = solve_rate(dx, 0, 0, 1, weight_sum, signal)[0]
            assert abs(solved - rate) <= max(1, abs(rate) // 8), (signal, rate, solved)

    # an offset seen through uneven pulse weight is removed before the rate is solved
    weight_sum = 270 * SYMBOLS
    square_sum = 260 * SYMBOLS
    x2 = square_sum * 54
    difference = 30 * 0x1000 * weight_sum // (1 << 17)
    share = offset_share(difference, x2, square_sum)
    assert abs(share - difference * x2 / square_sum) <= 0.05 * difference * x2 / square_sum
    assert abs(solve_rate(share, difference, x2, square_sum, weight_sum, 0x1000)[0]) <= 1


def drift_steps(rate):
    return [round_away(rate * (2 * j - 3) / 8) for j in range(QUARTERS)]


def case_names(drift):
    names = []
    for name in sorted(os.listdir(CASE_DIR)):
        if name.endswith("_config.hex"):
            case = name[:-len("_config.hex")]
            if case.startswith("drift_") == drift:
                names.append(case)
    return names


def compare_case(case, data, results, what):
    faults = []
    estimates = data["estimates"]
    for frame, result in enumerate(results):
        last = result.passes[-1]
        if result.words != data["decoded"][32 * frame:32 * frame + 32]:
            faults.append(f"frame {frame} decoded words")
        expected = estimates[3 * frame:3 * frame + 3]
        if [last.signal, last.dark, last.absolute & 0x3FF] != expected:
            faults.append(f"frame {frame} estimates {[last.signal, last.dark, last.absolute & 0x3FF]} != {expected}")
        if data["drift"]:
            rate = data["rates"][2 * frame + 1]
            if last.absolute_rate & 0x3F != rate:
                faults.append(f"frame {frame} rate {last.absolute_rate & 0x3F:02x} != {rate:02x}")

    # the codes in force follow from the corrections and the loop delay
    code = (0, 0)
    for frame, result in enumerate(results):
        if hasattr(result, "binned"):
            code = result.binned
        else:
            source = frame - data["delay"]
            if source >= 0 and results[source].correction is not None:
                code = (results[source].correction, 0)
        recorded = (signed(data["in_force"][frame], 10),
                    signed(data["rates"][2 * frame], 6) if data["drift"] else 0)
        if recorded != code:
            faults.append(f"frame {frame} code in force {recorded} != {code}")
    if data["drift"] and "port" in data:
        sent = [(k, offset & 0x3FF, rate & 0x3F) for k, offset, rate in data["port"]]
        if sent != data["corrections"]:
            faults.append(f"corrections on the port {sent} != {data['corrections']}")
    for fault in faults:
        print(f"FAIL {case} {what}: {fault}")
    return not faults


def check_cases():
    passed = True
    for case in case_names(drift=False):
        data = load_case(case)
        base = replay_case(data, case_decoder(data, "base"))
        drift = replay_case(data, case_decoder(data, "drift", drift_enable=False))
        passed &= compare_case(case, data, base, "base revision")
        passed &= compare_case(case, data, drift, "drift revision, DRIFT_ENABLE clear")
        for frame, (one, other) in enumerate(zip(base, drift)):
            if one.first_table != other.first_table or other.correction_rate not in (0, None):
                print(f"FAIL {case} frame {frame}: seed table or rate differs with DRIFT_ENABLE clear")
                passed = False
            for index, (a, b) in enumerate(zip(one.passes, other.passes)):
                same = (a.signal, a.dark, a.offset, a.absolute, a.decisions) == \
                       (b.signal, b.dark, b.offset, b.absolute, b.decisions)
                tables = all(t == a.used_table for t in b.used_tables) and all(t == a.table for t in b.tables)
                if not (same and tables and b.rate == 0 and b.absolute_rate == 0):
                    print(f"FAIL {case} frame {frame} pass {index}: drift revision with DRIFT_ENABLE clear "
                          "differs from the base")
                    passed = False
        print(f"{case}: {data['frames']} frames, base revision and drift revision with DRIFT_ENABLE clear "
              "match the case files and each other")
    for case in case_names(drift=True):
        data = load_case(case)
        results = replay_case(data, case_decoder(data))
        passed &= compare_case(case, data, results, "drift revision")
        print(f"{case}: {data['frames']} frames, DRIFT {data['config'][8]:x}, drift revision matches the case files")
    return passed


def main(argv=None):
    parser = argparse.ArgumentParser(prog="ppmrx_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    dump = commands.add_parser("dump")
    dump.add_argument("--case", required=True)
    dump.add_argument("--out", required=True)
    dump.add_argument("--frame", type=int, default=0)
    check = commands.add_parser("check")
    check.add_argument("--plan", default=os.path.join(ROOT, "doc", "plan.rst"))
    args = parser.parse_args(argv)
    if args.command == "dump":
        dump_case(args.case, args.out, args.frame)
        return 0
    check_tables(args.plan)
    print("tables LOG EXP CORR WT match " + args.plan)
    check_inner_paths()
    print("inner detector matches an exhaustive path search on 3 symbols")
    check_drift_arithmetic()
    print("drift tables, sums, widths and rate solve pass their checks")
    if not check_cases():
        print("FAIL case replay")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
