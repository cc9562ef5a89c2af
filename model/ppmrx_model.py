"""Bit-exact reference model of the Dado-PPMRX decoder.

usage: python3 model/ppmrx_model.py dump --case NAME --out DIR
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

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")


def round_away(x):
    magnitude = int(math.floor(abs(x) + 0.5))
    return magnitude if x >= 0 else -magnitude


LOG = [round_away(16 * math.log2(1 + f / 16)) for f in range(16)]
EXP = [round_away(16 * 2 ** (f / 16)) for f in range(16)]
CORR = [round_away(4 * math.log2(1 + 2 ** (-d / 4))) for d in range(16)]
WT = [round_away(255 * 2 ** (-q / 2)) for q in range(16)]
TABLES = {"LOG": LOG, "EXP": EXP, "CORR": CORR, "WT": WT}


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
    if not -32 <= residual <= 32:
        raise ValueError(f"residual offset {residual} outside one slot")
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
    llr = np.array(table, dtype=np.int64)[4 * late + early]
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
    def __init__(self, words, decisions, passes, correction, buffer_correction, first_table):
        self.words = words
        self.decisions = decisions
        self.passes = passes
        self.correction = correction
        self.buffer_correction = buffer_correction
        self.first_table = first_table


class Decoder:
    def __init__(self, passes=8, start_signal=START_SIGNAL, start_dark=START_DARK,
                 min_signal=MIN_SIGNAL, normalizer="max-star", weights=WT):
        self.passes = passes
        self.start_signal = start_signal
        self.start_dark = start_dark
        self.min_signal = min_signal
        self.normalizer = normalizer
        self.weights = weights
        self.banks = MessageBanks()
        self.seed = None

    def first_table(self, buffer_correction):
        if self.seed is None:
            return build_table(self.start_signal, self.start_dark, 0)
        signal, dark, offset = self.seed
        return build_table(signal, dark, sat(wrap10(offset - buffer_correction), -32, 32))

    def decode(self, early, late, buffer_correction, keep=False):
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


# frame loop

class FrameSpec:
    def __init__(self, signal=1.1, dark=0.1, offset=0, blank=False):
        self.signal = signal
        self.dark = dark
        self.offset = offset
        self.blank = blank


class LinkRecord:
    def __init__(self, **fields):
        self.__dict__.update(fields)


def run_link(specs, seed, decoder, delay=3, keep=False):
    """Decode frames in order, closing the timing loop.

    A correction made by frame F is sent at the start of frame F + delay - 1 and
    is in force from frame F + delay (delay 3 when frames arrive back to back at
    the sustained rate, 2 when each frame is decoded before the next one starts).
    """
    assert delay >= 2
    in_force = {}
    sent = 0
    records = []
    port = []
    for index, spec in enumerate(specs):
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
            port.append((index + delay - 1, result.correction))
        errors = sum(int(a != b) for a, b in zip(u[:INFO], result.decisions[:INFO]))
        records.append(LinkRecord(
            spec=spec, info=u, slots=slots, early=early, late=late, buffer_correction=sent,
            residual=residual, result=result, errors=errors))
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


def dump_case(case, out):
    config = read_hex(os.path.join(CASE_DIR, f"{case}_config.hex"))
    passes = config[1] + 1
    words = read_hex(os.path.join(CASE_DIR, f"{case}_counts.hex"))[:SYMBOLS]
    early, late = unpack_counts(words)
    decoder = Decoder(passes=passes, start_signal=config[4], start_dark=config[5], min_signal=config[6])
    result = decoder.decode(early, late, 0, keep=True)
    os.makedirs(out, exist_ok=True)
    note = f"generated by python3 model/ppmrx_model.py dump --case {case}"

    def put(name, values, digits):
        write_hex(os.path.join(out, name), values, digits, note)

    put("counts.hex", words, 16)
    put("seed_table.hex", result.first_table, 2)
    for index, record in enumerate(result.passes):
        prefix = f"pass{index}_"
        inner = record.inner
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
        put(prefix + "table_next.hex", record.table, 2)
    correction = 0x400 | (result.correction & 0x3FF) if result.correction is not None else 0
    put("correction.hex", [correction], 4)
    print(f"{case}: {passes} passes dumped to {out}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="ppmrx_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    dump = commands.add_parser("dump")
    dump.add_argument("--case", required=True)
    dump.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--plan", default=os.path.join(ROOT, "doc", "plan.rst"))
    args = parser.parse_args(argv)
    if args.command == "dump":
        dump_case(args.case, args.out)
    else:
        check_tables(args.plan)
        print("tables LOG EXP CORR WT match " + args.plan)
        check_inner_paths()
        print("inner detector matches an exhaustive path search on 3 symbols")


if __name__ == "__main__":
    sys.exit(main())
