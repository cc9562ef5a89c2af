import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ppmrx_model as model

COMMAND = "python3 model/generate_cases.py"
DELAY = 3

# frames at 1.1 signal photons lie below the channel capacity, so the cases use more
DECODABLE_SIGNAL = 2.2
QUICK_SIGNAL = 3.0
THRESHOLD_SIGNAL = 1.9
WRAP_SIGNAL = 4.0
WRAP_FRAMES = 64
FAINT_SIGNAL = 0.6
FAINT_DRIFT_SIGNAL = 0.15
WRAP_DRIFT_FRAMES = 32
BRIGHT_DARK = 0.35
DARK = 0.1


def spec(signal=DECODABLE_SIGNAL, offset=0, blank=False, dark=DARK):
    return model.FrameSpec(signal=signal, dark=dark, offset=offset, blank=blank)


CASES = {
    "nominal": dict(seed=101, passes=8, frames=[spec() for _ in range(4)], error_free=[0, 1, 2, 3]),
    "offset": dict(seed=102, passes=8, frames=[spec(offset=20) for _ in range(4)], error_free=[0, 1, 2, 3]),
    "dark": dict(seed=103, passes=8, frames=[spec(blank=True)] + [spec() for _ in range(3)],
                 error_free=[1, 2, 3]),
    "short": dict(seed=104, passes=2, frames=[spec(signal=QUICK_SIGNAL) for _ in range(2)], error_free=[0, 1]),
    # near the decoding threshold and early-heavy, so that the decoded words and estimates depend
    # on every bit of the arithmetic
    "threshold": dict(seed=105, passes=8, frames=[spec(signal=THRESHOLD_SIGNAL, offset=-12) for _ in range(2)],
                      error_free=[]),
    # A true offset that drifts by 9 a frame, one pass a frame, until the correction wraps past 511.
    # With one outer step a cycle a one-pass frame makes its estimate before the next frame starts,
    # so its correction leaves at that start and the loop delay is two frames.
    "wrap": dict(seed=106, passes=1, frames=[spec(signal=WRAP_SIGNAL, offset=9 * f) for f in range(WRAP_FRAMES)],
                 error_free=[], delay=2),
    # a faint frame, then one with a high dark rate, so that solved levels fall between 0.25 and 1
    "faint": dict(seed=107, passes=2, frames=[spec(signal=FAINT_SIGNAL), spec(signal=QUICK_SIGNAL, dark=BRIGHT_DARK)],
                  error_free=[]),
}
EXAMPLE_SEED = 100


# Drift cases. A steady rate moves the true offset by the rate from one frame centre to the next, as
# for frames sent back to back. The first frames after reset are binned with code 0 until the first
# correction applies, so a case starts one rate below 0 to keep them inside one slot.

def drifting(frames, rate, start=None, signal=QUICK_SIGNAL, blank=(), faint=(), faint_signal=None):
    start = -rate if start is None else start
    specs = []
    for f in range(frames):
        level = faint_signal if f in faint else signal
        specs.append(model.FrameSpec(signal=level, dark=DARK, offset=start + rate * f, rate=rate,
                                     blank=f in blank))
    return specs


def stepped(rates, start, drops=(), signal=WRAP_SIGNAL):
    """One rate a kept frame. A dropped frame start takes the rate of the frame before it, and the true
    offset moves from one frame start to the next by the mean of their rates, so the grid has no step at a
    frame boundary."""
    start_rates = []
    for f, rate in enumerate(rates):
        start_rates.append(rate)
        if f in drops:
            start_rates.append(rate)
    offsets = [start]
    for previous, rate in zip(start_rates, start_rates[1:]):
        assert (previous + rate) % 2 == 0
        offsets.append(offsets[-1] + (previous + rate) // 2)
    specs = []
    index = 0
    for f, rate in enumerate(rates):
        specs.append(model.FrameSpec(signal=signal, dark=DARK, offset=offsets[index], rate=rate))
        index += 2 if f in drops else 1
    return specs


def halves(first, second):
    return np.where(np.arange(model.SYMBOLS) < model.SYMBOLS // 2, first, second)


def quarters(levels):
    return np.repeat(np.array(levels, dtype=float), model.SYMBOLS // 4)


def ramp(first, last):
    return np.linspace(first, last, model.SYMBOLS)


def saturated_slope(offset, rate):
    """the rate read from a ramp whose offsets are held at the slot edge"""
    held = np.clip(offset + rate * model.INDEX / 1024, -model.OFFSET_LIMIT, model.OFFSET_LIMIT)
    return float(((held - held.mean()) * model.INDEX).sum() / (model.INDEX ** 2).sum() * 1024)


class ShapedSpec(model.FrameSpec):
    """counts made directly, on one side of the slot: "late", "early", "rising" (early in the first half of
    the frame, late in the second) or "falling"; None keeps the channel"""

    def __init__(self, shape=None, **fields):
        super().__init__(**fields)
        self.shape = shape


# bright enough that slots with e = l = 3 are common, with enough dark counts that other slots compete
# the bound on the rate read with no drift and |r0| <= 30 (plan, Error of the rate read)
UNEVEN_RATE_BOUND = 6


def rate_bound(offset, rate):
    """whole rates between the saturated ramp's slope and the true rate, each widened by the bound"""
    slope = saturated_slope(offset, rate)
    return (math.ceil(min(rate, slope) - UNEVEN_RATE_BOUND), math.floor(max(rate, slope) + UNEVEN_RATE_BOUND))

EXTREME_SIGNAL = 8.0
EXTREME_DARK = 0.5

DRIFT_CASES = {
    # a steady rate from reset at the sustained frame rate, until the rate in force settles
    "drift_constant": dict(seed=201, passes=2, frames=drifting(12, 16), error_free=list(range(12))),
    # A steady rate, one pass a frame, that carries the correction across 511 to -512. The start is
    # chosen so that one frame is binned with code 505 and rate 19, whose ramp passes 511 within it.
    "drift_wrap": dict(seed=202, passes=1, frames=drifting(WRAP_DRIFT_FRAMES, 20, start=-10, signal=WRAP_SIGNAL),
                       error_free=[], delay=2),
    # no drift, the frames of the offset case with drift estimation on
    "drift_zero": dict(seed=102, passes=8, frames=[spec(offset=20) for _ in range(4)], error_free=[0, 1, 2, 3],
                       compare="offset"),
    # a frame with no counts between frames drifting to lower offsets, while the code keeps moving
    "drift_dark": dict(seed=203, passes=2, frames=drifting(8, -12, blank=[3]), error_free=[0, 1, 2, 4, 5, 6, 7]),
    # A faint frame whose pass signals fall through MIN_RATE_SIGNAL, one of them equal to it. Its
    # last pass uses the seed rate, which differs from both 0 and the rate it solves.
    "drift_threshold": dict(seed=325, passes=6, frames=drifting(6, 12, faint=[3], faint_signal=FAINT_DRIFT_SIGNAL),
                            error_free=[0, 1, 2, 4, 5]),
    # The rates of the timing-loop review, each with frames back to back and two dropped frame starts once
    # the loop has settled. A rate of 31 is reached in steps of 4 to 6, because from reset three frames
    # are binned with code 0 and at 31 a frame apart they no longer fit in one slot.
    "drift_rate_11": dict(seed=211, passes=2, frames=stepped([11] * 12, -11, drops=[6, 9]), drops=[6, 9],
                          error_free=list(range(12)), settled=5),
    "drift_rate_20": dict(seed=212, passes=2, frames=stepped([20] * 12, -20, drops=[6, 9]), drops=[6, 9],
                          error_free=list(range(12)), settled=5),
    "drift_rate_31": dict(seed=213, passes=2,
                          frames=stepped([17] * 3 + [21] * 2 + [25] * 2 + [29] * 2 + [31] * 8, -17, drops=[12, 14]),
                          drops=[12, 14], error_free=list(range(17)), settled=10),
    # A centre offset of 30 with no drift, binned with code 0 in all three frames. The first half has the
    # higher dark rate, so the weight on the pulse slots is about 0.8 of the mean there and 1.2 in the
    # second half.
    "drift_uneven": dict(seed=221, passes=2,
                         frames=[model.FrameSpec(signal=DECODABLE_SIGNAL, dark=halves(0.4, 0.05)[:, None], offset=30)
                                 for _ in range(3)],
                         error_free=[], uneven=True, rate_bound=rate_bound(0, 0)),
    # The weight made uneven by the dark rate, by quarters and as a ramp, two passes a frame as in
    # drift_uneven, with seeds not used while the solve was chosen.
    "drift_quarters": dict(seed=231, passes=2,
                           frames=[model.FrameSpec(signal=DECODABLE_SIGNAL, dark=quarters([0.02, 0.1, 0.25, 0.4])[:, None],
                                                   offset=-30) for _ in range(3)],
                           error_free=[], uneven=True, rate_bound=rate_bound(0, 0)),
    "drift_ramp": dict(seed=232, passes=2,
                       frames=[model.FrameSpec(signal=DECODABLE_SIGNAL, dark=ramp(0.02, 0.45)[:, None], offset=30)
                               for _ in range(3)],
                       error_free=[], uneven=True, rate_bound=rate_bound(0, 0)),
    # A true rate of -16 on r0 = 30 with the dark rate uneven by halves, binned with code 0 in all three
    # frames. The drifted offset runs from 38 to 22, so the first symbols lie past the slot edge and the
    # read moves toward the saturated ramp's slope.
    "drift_rate_offset": dict(seed=233, passes=2,
                              frames=[model.FrameSpec(signal=DECODABLE_SIGNAL, dark=halves(0.5, 0.02)[:, None], offset=30,
                                                      rate=-16, edge=True) for _ in range(3)],
                              error_free=[], uneven=True, rate_bound=rate_bound(30, -16)),
    # DRIFT_ENABLE clear for frame 4 only. Frame 5 is faint, below MIN_RATE_SIGNAL in both passes, so it
    # reports the rate in force plus its seed rate, which is the rate that frame 4 was binned with.
    "drift_toggle": dict(seed=246, passes=2,
                         frames=drifting(9, 8, signal=WRAP_SIGNAL, faint=[5], faint_signal=0.3),
                         enables=[f != 4 for f in range(9)], min_rate_signal=0x1000, toggled=4,
                         error_free=[0, 1, 2, 3, 4, 6, 7, 8]),
    # First tables from START_SIGNAL = 0xFFFF and START_DARK = 1, after reset and again after the dark frame
    # 5, whose entry for e = l = 3 is v = 1,074. Then one-sided frames: late counts
    # only, early counts only, and the two halves on opposite sides, which drive r to 32 and -32 and the
    # rate to 31 and -31.
    "drift_extremes": dict(seed=251, passes=2, start_signal=0xFFFF, start_dark=0x0001,
                           frames=[ShapedSpec(signal=EXTREME_SIGNAL, dark=EXTREME_DARK),
                                   ShapedSpec("late", signal=QUICK_SIGNAL, dark=DARK),
                                   ShapedSpec("early", signal=QUICK_SIGNAL, dark=DARK),
                                   ShapedSpec("rising", signal=QUICK_SIGNAL, dark=DARK),
                                   ShapedSpec("falling", signal=QUICK_SIGNAL, dark=DARK),
                                   ShapedSpec(blank=True),
                                   ShapedSpec(signal=EXTREME_SIGNAL, dark=EXTREME_DARK)],
                           error_free=[], extremes=True),
    # first tables from START_SIGNAL = START_DARK = 0xFFFF, whose gains are small and common term largest
    "drift_extremes_dark": dict(seed=252, passes=1, start_signal=0xFFFF, start_dark=0xFFFF,
                                frames=[ShapedSpec(signal=QUICK_SIGNAL, dark=DARK),
                                        ShapedSpec("late", signal=QUICK_SIGNAL, dark=DARK)],
                                error_free=[]),
}

# drift_ramp and drift_rate_offset at the decoder's default of eight passes a frame, with the same seeds,
# frames and bounds, so that frame 0 is decoded from the start values as it is with two passes
for _name in ("drift_ramp", "drift_rate_offset"):
    DRIFT_CASES[f"{_name}_passes8"] = dict(DRIFT_CASES[_name], passes=8)


def shaped_counts(spec, slots, rng):
    late_side = {"late": np.ones(model.SYMBOLS, dtype=bool), "early": np.zeros(model.SYMBOLS, dtype=bool),
                 "rising": halves(False, True), "falling": halves(True, False)}[spec.shape][:, None]
    mean = np.full((model.SYMBOLS, model.SLOTS), spec.dark, dtype=float)
    mean[np.arange(model.SYMBOLS), slots] += spec.signal
    counts = np.minimum(rng.poisson(mean), 3).astype(np.int64)
    return np.where(late_side, 0, counts), np.where(late_side, counts, 0)


def run_shaped_link(specs, seed, decoder, delay, drops=(), enables=None):
    """as the model's drift link, with counts that do not depend on the code in force"""
    frames = []

    def counts(index, code):
        spec = specs[index]
        rng = np.random.default_rng([seed, index])
        info = rng.integers(0, 2, model.INFO)
        u, slots = model.transmit(info)
        if spec.blank:
            early = np.zeros((model.SYMBOLS, model.SLOTS), dtype=np.int64)
            late = np.zeros((model.SYMBOLS, model.SLOTS), dtype=np.int64)
        elif spec.shape is None:
            early, late = model.channel(np.array(slots), spec.signal, spec.dark, 0, rng)
        else:
            early, late = shaped_counts(spec, np.array(slots), rng)
        frames.append(dict(spec=spec, info=u, slots=slots, early=early, late=late, residual=0, residual_rate=0))
        return early, late

    results, binned, port = model.drive_link(len(specs), decoder, delay, counts, drops=drops, enables=enables)
    records = []
    for frame, result, code in zip(frames, results, binned):
        errors = sum(int(a != b) for a, b in zip(frame["info"][:model.INFO], result.decisions[:model.INFO]))
        records.append(model.LinkRecord(buffer_correction=code[0], buffer_rate=code[1], result=result, errors=errors,
                                        **frame))
    return records, port


def write(directory, name, values, digits):
    model.write_hex(os.path.join(directory, name), values, digits, f"generated by {COMMAND}")


# A drift case has the files of a base case and these:
#   NAME_config.hex            frames, passes less one, loop delay, corrections that reach the port,
#                              START_SIGNAL, START_DARK, MIN_SIGNAL, mask of error-free frames (as in a
#                              base case), then the DRIFT register and MIN_RATE_SIGNAL
#   NAME_rate.hex              two lines a frame: the rate code in force while it filled, and rho_abs of
#                              its last pass (OFFSET[15:10]), 6-bit two's complement
#   NAME_correction.hex        every code sent, with its rate field in NAME_correction_rate.hex and the
#                              frame start that sent it in NAME_correction_start.hex, in the same order.
#                              Starts from the number of frames on are the one-symbol starts that follow
#                              the last frame, loop delay less one of them. While the rate sent is not 0
#                              every frame start sends a code.
#   NAME_frames.txt            true offset and rate, codes and estimates of every frame, for reading only

def generate_case(name, directory):
    drift = name in DRIFT_CASES
    case = DRIFT_CASES[name] if drift else CASES[name]
    delay = case.get("delay", DELAY)
    start_signal = case.get("start_signal", model.START_SIGNAL)
    start_dark = case.get("start_dark", model.START_DARK)
    drops = case.get("drops", ())
    enables = case.get("enables")
    if drift:
        register = case.get("drift", 1)
        min_rate_signal = case.get("min_rate_signal", model.MIN_RATE_SIGNAL)
        decoder = model.Decoder(passes=case["passes"], revision="drift", drift_enable=bool(register & 1),
                                min_rate_signal=min_rate_signal, start_signal=start_signal, start_dark=start_dark)
    else:
        decoder = model.Decoder(passes=case["passes"])
    if any(isinstance(spec, ShapedSpec) for spec in case["frames"]):
        records, port = run_shaped_link(case["frames"], case["seed"], decoder, delay, drops, enables)
    else:
        records, port = model.run_link(case["frames"], case["seed"], decoder, delay=delay, drops=drops,
                                       enables=enables)
    frames = len(records)

    counts = []
    info = []
    decoded = []
    estimates = []
    in_force = []
    rates = []
    for record in records:
        counts += model.pack_counts(record.early, record.late)
        info += model.info_words(record.info)
        decoded += record.result.words
        last = record.result.passes[-1]
        estimates += [last.signal, last.dark, last.absolute & 0x3FF]
        in_force.append(record.buffer_correction & 0x3FF)
        if drift:
            rates += [record.buffer_rate & 0x3F, last.absolute_rate & 0x3F]

    seen = sum(1 for start, _, _ in port if start < frames)
    mask = sum(1 << f for f in case["error_free"])
    config = [frames, case["passes"] - 1, delay, seen, start_signal, start_dark, model.MIN_SIGNAL, mask]
    if drift:
        config += [register, min_rate_signal]

    write(directory, f"{name}_config.hex", config, 4)
    write(directory, f"{name}_counts.hex", counts, 16)
    write(directory, f"{name}_info.hex", info, 8)
    write(directory, f"{name}_decoded.hex", decoded, 8)
    write(directory, f"{name}_correction.hex", [value & 0x3FF for _, value, _ in port], 4)
    write(directory, f"{name}_estimates.hex", estimates, 4)
    write(directory, f"{name}_in_force.hex", in_force, 4)
    if drift:
        write(directory, f"{name}_rate.hex", rates, 2)
        write(directory, f"{name}_correction_rate.hex", [rate & 0x3F for _, _, rate in port], 2)
        write(directory, f"{name}_correction_start.hex", [start for start, _, _ in port], 4)
        if drops or enables is not None:
            if enables is not None:
                assert enables[0] == enables[1] == bool(register & 1)
            write(directory, f"{name}_schedule.hex", model.schedule_words(frames, drops, enables, register), 1)
        lines = frame_lines(name, records)
        if "compare" in case:
            lines += compare_base(name, case, records, decoder)
        missed = property_lines(name, case, records, port, lines)
        with open(os.path.join(directory, f"{name}_frames.txt"), "w") as handle:
            handle.write(f"// generated by {COMMAND}\n")
            handle.write("".join(line + "\n" for line in lines))
        for line in lines:
            print(line)
    else:
        for index, record in enumerate(records):
            passes = record.result.passes
            print(f"{name} frame {index}: in force {record.buffer_correction:4d} residual {record.residual:4d} "
                  f"errors {record.errors:4d} S {passes[-1].signal / 4096:.3f} D {passes[-1].dark / 4096:.4f} "
                  f"offset {passes[-1].absolute:4d} correction {record.result.correction}")

    failures = [f for f in case["error_free"] if records[f].errors]
    print(f"{name}: {seen} of {len(port)} corrections reach the port")
    return failures, missed if drift else ""


# Residual offsets once the loop has settled: each within 20 of 0 and their mean within 8. Without the
# L*rate term the residual settles at 3 times the rate, 33 at the smallest rate of the rate cases, and a
# code moved forward one frame too few leaves the rate itself, 11 there.
SETTLED_RESIDUAL = 20
SETTLED_MEAN = 8


def property_lines(name, case, records, port, lines):
    """the case's own claims, checked on the model and written to NAME_frames.txt; returns what failed"""
    missed = []
    if "settled" in case:
        drops = case.get("drops", ())
        late = [(f, r.residual) for f, r in enumerate(records) if f >= case["settled"]]
        after = [f + 1 for f in drops if f + 1 < len(records)]
        mean = sum(v for _, v in late) / len(late)
        lines.append(f"// {name}: residual from frame {case['settled']} on {[v for _, v in late]}, mean {mean:.1f}, "
                     f"in the frames after the dropped starts {[records[f].residual for f in after]}, "
                     f"limits {SETTLED_RESIDUAL} and {SETTLED_MEAN} for the mean")
        if any(abs(v) > SETTLED_RESIDUAL for _, v in late) or abs(mean) > SETTLED_MEAN:
            missed.append("the residual does not return to 0")
        lines.append(f"// {name}: a dropped frame start follows frames {list(drops)}")
        if not all(records[f + 1].buffer_rate != 0 for f in after):
            missed.append("no rate in force after a drop")
    if case.get("uneven"):
        for f, record in enumerate(records):
            slots = np.array(record.slots)
            for k, p in enumerate(record.result.passes):
                weight = np.array(model.WT)[p.q]
                pulse = weight[np.arange(model.SYMBOLS), slots]
                total = weight.sum(axis=1)
                half = model.SYMBOLS // 2
                pulse_share = 2 * pulse[:half].sum() / pulse.sum()
                total_share = 2 * total[:half].sum() / total.sum()
                sums = p.sums
                kept = model.solve_rate(p.drift_sums["Dx"], 0, 0, 1, sums["W"], p.signal)[0]
                lines.append(f"// {name} frame {f} pass {k}: pulse-slot weight of the halves {pulse_share:.2f} "
                             f"{2 - pulse_share:.2f}, all weight {total_share:.2f} {2 - total_share:.2f}, "
                             f"r0 {p.offset}, T {p.drift_sums['T']}, rho {p.rate}, rho without T {kept}")
    if "rate_bound" in case:
        low, high = case["rate_bound"]
        reads = [r.result.passes[-1].absolute_rate for r in records]
        lines.append(f"// {name}: rate reported by each frame {reads}, bound {low} .. {high}")
        if any(not low <= v <= high for v in reads):
            missed.append(f"a rate read lies outside {low} .. {high}")
    if "toggled" in case:
        toggled = case["toggled"]
        clear, following = records[toggled], records[toggled + 1]
        seed_rate = model.sat(clear.buffer_rate - following.buffer_rate, -model.RATE_LIMIT, model.RATE_LIMIT)
        lines.append(f"// {name}: frame {toggled} taken with DRIFT_ENABLE clear, binned with rate {clear.buffer_rate}, "
                     f"sends rate {clear.result.correction_rate}; frame {toggled + 1} seed rate "
                     f"{following.result.seed_rate}, reports {following.result.passes[-1].absolute_rate}")
        if clear.result.correction_rate != 0 or following.result.seed_rate != seed_rate:
            missed.append("the frame after the cleared bit is not seeded with the rate it was binned with")
        if any(p.signal >= case["min_rate_signal"] for p in following.result.passes):
            missed.append("the frame after the cleared bit measures its own rate")
        if following.result.passes[-1].absolute_rate != clear.buffer_rate or seed_rate == 0:
            missed.append("the seed rate does not show in the reported rate")
    if case.get("extremes"):
        missed += extreme_lines(name, records, lines)
    return "; ".join(missed)


def narrow_tables(word):
    """the four tables expanded with 11-bit adders, as the fault of the review would"""
    common = word & 0x7F
    tables = []
    for j in range(model.QUARTERS):
        a = (word >> (18 * j + 7)) & 0x1FF
        b = (word >> (18 * j + 16)) & 0x1FF
        table = [0] * 16
        for late in range(4):
            for early in range(4):
                value = ((early * a + late * b + 2 - 4 * common + 1024) % 2048) - 1024
                entry = 127 if value > 511 else ((value & 0x3FF) >> 2)
                table[4 * late + early] = entry - 256 if entry > 127 else entry
        tables.append(table)
    return tables


# symbols whose first-pass posteriors the 11-bit fault must change in a frame seeded at the extremes
NARROW_SYMBOLS = 100


def extreme_lines(name, records, lines):
    wide = []
    offsets = set()
    rates = set()
    for f, record in enumerate(records):
        pairs = (record.early == 3) & (record.late == 3)
        first = record.result.first
        used = [(first.word, first.offsets, "seed")] + [(p.word, p.offsets, f"pass {k}")
                                                       for k, p in enumerate(record.result.passes)]
        for word, quarter_offsets, what in used:
            common = word & 0x7F
            gains = [((word >> (18 * j + 7)) & 0x1FF, (word >> (18 * j + 16)) & 0x1FF) for j in range(4)]
            top = max(3 * a + 3 * b + 2 - 4 * common for a, b in gains)
            offsets.update(quarter_offsets)
            if top > 1023 and pairs.any() and what == "seed":
                apriori = np.zeros((model.SYMBOLS, 4), dtype=np.int64)
                right = model.inner_detector(record.early, record.late, first.tables, apriori)["q"]
                wrong = model.inner_detector(record.early, record.late, narrow_tables(word), apriori)["q"]
                changed = int((right != wrong).any(axis=1).sum())
                if changed >= NARROW_SYMBOLS:
                    wide.append((f, what, top, changed))
        for p in record.result.passes:
            rates.add(p.rate)
        s = record.result.passes[-1]
        drift = s.drift_sums
        lines.append(f"// {name} frame {f}: slots with e = l = 3 {int(pairs.sum())}, early counts "
                     f"{int(record.early.sum())}, late counts {int(record.late.sum())}, PE {drift['PE']} "
                     f"PL {drift['PL']}, 511*(Ls - Es) {511 * (s.sums['Ls'] - s.sums['Es'])}, Dx {drift['Dx']}")
    lines.append(f"// {name}: seed tables with an entry above 1,023 on a frame with e = l = 3 slots, and the "
                 f"symbols whose first-pass posteriors 11-bit adders would change {wide}, "
                 f"quarter offsets {min(offsets)} to {max(offsets)}, rates {min(rates)} to {max(rates)}")
    missed = []
    if not wide:
        missed.append("no seed table beyond the 11-bit range changes a frame's first pass")
    if not {-32, 32} <= offsets or not {-31, 31} <= rates:
        missed.append("r or the rate misses an end of its range")
    return missed


def frame_lines(name, records):
    lines = [f"// {name}: frame, true centre offset and rate, code in force (offset rate), residual at the "
             "centre and of the rate, bit errors, S and D of the last pass, r0 and rho of each pass, o and "
             "rho_abs of the last pass, correction made"]
    for index, record in enumerate(records):
        result = record.result
        last = result.passes[-1]
        if result.correction is None:
            made = "none (dark)"
        else:
            made = f"{result.correction} {result.correction_rate}"
        offsets = " ".join(f"{p.offset}" for p in result.passes)
        rates = " ".join(f"{p.rate}" for p in result.passes)
        lines.append(
            f"{name} frame {index:2d}: true {model.wrap10(record.spec.offset):4d} {record.spec.rate:3d} "
            f"in force {record.buffer_correction:4d} {record.buffer_rate:3d} "
            f"residual {record.residual:4d} {record.residual_rate:3d} errors {record.errors:4d} "
            f"S {last.signal / 4096:.3f} D {last.dark / 4096:.4f} r0 [{offsets}] rho [{rates}] "
            f"o {last.absolute:4d} rho_abs {last.absolute_rate:3d} correction {made}")
    return lines


def compare_base(name, case, records, drift_decoder):
    """the base revision on the counts of a drift case, against the drift revision"""
    base = model.Decoder(passes=case["passes"])
    lines = [f"// {name}: the base revision decoding the same counts with the same offset codes"]
    for index, record in enumerate(records):
        one = base.decode(record.early, record.late, record.buffer_correction)
        other = record.result
        same_words = one.words == other.words
        first_pass = [(p.signal, p.dark, p.offset) for p in (one.passes[0], other.passes[0])]
        differing = [k for k, (a, b) in enumerate(zip(one.passes, other.passes))
                     if (a.signal, a.dark, a.offset) != (b.signal, b.dark, b.offset)]
        tables_equal = [k for k, b in enumerate(other.passes) if all(t == b.used_tables[0] for t in b.used_tables)]
        lines.append(
            f"{name} frame {index}: base S {one.passes[-1].signal} D {one.passes[-1].dark} "
            f"o {one.passes[-1].absolute}, drift S {other.passes[-1].signal} D {other.passes[-1].dark} "
            f"o {other.passes[-1].absolute} rho_abs {other.passes[-1].absolute_rate}, decoded words "
            f"{'equal' if same_words else 'differ'}, pass estimates differ in passes {differing or 'none'}, "
            f"passes with four equal tables {tables_equal}")
    if case["compare"] in CASES:
        reference = CASES[case["compare"]]
        base_records, _ = model.run_link(reference["frames"], reference["seed"],
                                         model.Decoder(passes=reference["passes"]),
                                         delay=reference.get("delay", DELAY))
        same = [index for index, (a, b) in enumerate(zip(base_records, records))
                if np.array_equal(a.early, b.early) and np.array_equal(a.late, b.late)]
        lines.append(f"// {name}: frames with the counts of case {case['compare']}: {same}")
    return lines


def generate_example(directory):
    rng = np.random.default_rng(EXAMPLE_SEED)
    info = rng.integers(0, 2, model.INFO)
    u, slots = model.transmit(info)
    path = os.path.join(directory, "example_frame.txt")
    with open(path, "w") as handle:
        handle.write(f"// generated by {COMMAND}\n")
        handle.write("// information words 0 to 31, bit b of word w is u[32w + b], termination bits included\n")
        for word in model.info_words(u):
            handle.write(f"{word:08x}\n")
        handle.write("// pulse slot of symbols 0 to 511\n")
        for slot in slots:
            handle.write(f"{slot:x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=model.CASE_DIR)
    group = parser.add_mutually_exclusive_group()
    group.add_argument("--drift", action="store_true", help="the drift cases only")
    group.add_argument("--base", action="store_true", help="the base cases only")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    if args.cases:
        names = args.cases
    elif args.drift:
        names = list(DRIFT_CASES)
    elif args.base:
        names = list(CASES)
    else:
        names = list(CASES) + list(DRIFT_CASES)
    unknown = [name for name in names if name not in CASES and name not in DRIFT_CASES]
    if unknown:
        parser.error(f"unknown cases {unknown}")
    model.check_tables()
    os.makedirs(args.out, exist_ok=True)

    failures = {}
    claims = {}
    for name in names:
        frames, missed = generate_case(name, args.out)
        if frames:
            failures[name] = frames
        if missed:
            claims[name] = missed
    if not args.drift:
        generate_example(args.out)

    for name, frames in failures.items():
        print(f"FAIL {name}: frames {frames} expected error-free decode bit errors")
    for name, missed in claims.items():
        print(f"FAIL {name}: {missed}")
    return 1 if failures or claims else 0


if __name__ == "__main__":
    sys.exit(main())
