import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import generate_cases as cases
import ppmrx_model as model

# Rate read with no drift at a centre offset of +-30, the weight made uneven by the dark rate or the
# signal level. Three frames each, binned with code 0 as drift_uneven is: frame 0 from the start values,
# frames 1 and 2 from the seed of the frame before.
SHAPES = {
    "even": dict(signal=cases.DECODABLE_SIGNAL, dark=cases.DARK),
    "dark halves 0.4/0.05": dict(signal=cases.DECODABLE_SIGNAL, dark=cases.halves(0.4, 0.05)[:, None]),
    "dark halves 0.05/0.4": dict(signal=cases.DECODABLE_SIGNAL, dark=cases.halves(0.05, 0.4)[:, None]),
    "dark quarters": dict(signal=cases.DECODABLE_SIGNAL, dark=cases.quarters([0.4, 0.05, 0.2, 0.05])[:, None]),
    "dark ramp": dict(signal=cases.DECODABLE_SIGNAL, dark=cases.ramp(0.45, 0.02)[:, None]),
    "signal halves 0.73/1.27": dict(signal=cases.halves(1.6, 2.8), dark=cases.DARK),
    "signal ramp": dict(signal=cases.ramp(3.0, 1.5), dark=cases.DARK),
}
FIRST_SEED = 5000
BOUND = cases.UNEVEN_RATE_BOUND

# the uneven runs of the drift testbench, with their own seeds and bounds
UNEVEN_RUNS = ("drift_uneven", "drift_quarters", "drift_ramp", "drift_rate_offset")
# the timing-loop runs, whose claims (every frame decoded, residual settled) the bench checks on one seed
LOOP_RUNS = ("drift_constant", "drift_rate_11", "drift_rate_20", "drift_rate_31")
LOOP_SEED = 9000


def part_offset(es, ls, w, et, lt, slots, fraction):
    """the estimator's offset of one part of the frame, in 1/2**fraction of a code step"""
    unweighted = model.FULL_WEIGHT * slots - w
    dark_counts = model.FULL_WEIGHT * (et + lt) - es - ls
    if unweighted == 0 or dark_counts == 0:
        dark = 1
    else:
        dark = model.sat(model.pw(model.lg(dark_counts) - model.lg(unweighted) - 16, 12), 1, 65535)
    level = model.pw(model.lg(es + ls) - model.lg(w), 12) if es + ls and w else 0
    signal = model.sat(level - 2 * dark, 0, 65535)
    if signal == 0:
        return None
    if ls == es:
        return 0
    magnitude = min(model.OFFSET_LIMIT << fraction,
                    model.pw(model.lg(abs(ls - es)) + 272 + 16 * fraction - model.lg(w) - model.lg(signal), 0))
    return magnitude if ls > es else -magnitude


def use_part_solve(parts, fraction=2):
    """Replace the drift solve by the slope of the offsets of 2 or 4 equal parts of the frame, each
    formed as the estimator forms the frame's offset (its own dark rate and signal), in the plan's lg
    and pw. A candidate studied for R33 and R34, not the plan's solve."""
    assert parts in (2, 4)

    def rate_sums(early, late, quantized, weights=model.WT, squared=model.WT2):
        weight = np.array(weights, dtype=np.int64)[quantized]
        size = model.SYMBOLS // parts
        offsets = []
        for j in range(parts):
            rows = slice(j * size, (j + 1) * size)
            offsets.append(part_offset(int((weight[rows] * early[rows]).sum()), int((weight[rows] * late[rows]).sum()),
                                       int(weight[rows].sum()), int(early[rows].sum()), int(late[rows].sum()),
                                       size * model.SLOTS, fraction))
        if any(o is None for o in offsets):
            rate = 0
        elif parts == 2:
            # centres 512 symbol indices apart: rho = 1024*(o1 - o0)/512
            rate = (2 * (offsets[1] - offsets[0]) + (1 << (fraction - 1))) >> fraction
        else:
            # least squares on centres -384, -128, 128, 384: rho = 0.4*(3*(o3 - o0) + o2 - o1)
            total = 3 * (offsets[3] - offsets[0]) + offsets[2] - offsets[1]
            rate = (total * 26214 + (1 << (15 + fraction))) >> (16 + fraction)
        return {"Dx": model.sat(rate, -model.RATE_LIMIT, model.RATE_LIMIT), "X2": 0, "W2": 0}

    model.rate_sums = rate_sums
    model.solve_rate = lambda dx, difference, x2, square_sum, weight_sum, signal: (dx, 0, dx)


def use_inter_frame_rate(weight, farthest=4):
    """Blend the rate sent by a seeded frame with the rate between its absolute offset and its seed's:
    rate = inter + (within - inter)*weight/8, where inter = wrap10(o - o_seed)/d over the d frame starts
    between them (1 <= d <= farthest). A candidate studied for R46, not the plan's loop."""
    decode_drift = model.Decoder.decode_drift

    def blended(self, early, late, buffer_correction, buffer_rate, keep, buffer_age=0, end_age=0, commit=True):
        seed, record = self.seed, self.record
        result = decode_drift(self, early, late, buffer_correction, buffer_rate, keep, buffer_age, end_age, commit=False)
        last = result.passes[-1]
        if self.drift_enable and seed is not None and record is not None and result.new_seed is not None \
                and last.signal >= self.min_rate_signal:
            distance = record["age"] - buffer_age
            if 1 <= distance <= farthest:
                inter = model.wrap10(last.absolute - seed[2]) / distance
                rate = model.sat(round(inter + (last.absolute_rate - inter) * weight / 8), -model.RATE_LIMIT,
                                 model.RATE_LIMIT)
                last.absolute_rate = rate
                result.correction_rate = rate
                result.new_seed = result.new_seed[:3] + (rate,)
        if commit:
            self.commit(result, end_age)
        return result

    model.Decoder.decode_drift = blended


def run_reads(name, passes=None):
    case = cases.DRIFT_CASES[name]
    decoder = model.Decoder(passes=passes or case["passes"], revision="drift", drift_enable=True)
    records, _ = model.run_drift_link(case["frames"], case["seed"], decoder, delay=case.get("delay", cases.DELAY),
                                      drops=case.get("drops", ()))
    return [r.result.passes[-1].absolute_rate for r in records], [r.errors for r in records]


def loop_run(name, seed):
    """the residuals after the case's settled frame, or None where a frame leaves the slot"""
    case = cases.DRIFT_CASES[name]
    decoder = model.Decoder(passes=case["passes"], revision="drift", drift_enable=True)
    try:
        records, _ = model.run_drift_link(case["frames"], seed, decoder, delay=case.get("delay", cases.DELAY),
                                          drops=case.get("drops", ()))
    except ValueError:
        return None, None
    settled = [float(r.residual) for r in records[case.get("settled", 3):]]
    return settled, sum(r.errors for r in records)


def reads(shape, offset, seed, passes):
    decoder = model.Decoder(passes=passes, revision="drift", drift_enable=True)
    specs = [model.FrameSpec(offset=offset, **shape) for _ in range(3)]
    records, _ = model.run_link(specs, seed, decoder, delay=3)
    return [r.result.passes[-1].absolute_rate for r in records]


def loop(shape, offset, seed, passes, frames=14):
    """frames back to back with no drift, the code moved by the timing loop"""
    decoder = model.Decoder(passes=passes, revision="drift", drift_enable=True)
    specs = [model.FrameSpec(offset=offset, **shape) for _ in range(frames)]
    try:
        records, _ = model.run_drift_link(specs, seed, decoder, delay=3)
    except ValueError:
        return None
    return [r.residual for r in records]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=10)
    parser.add_argument("--passes", type=int, default=2)
    parser.add_argument("--loop", action="store_true", help="the timing loop on frames back to back instead")
    parser.add_argument("--without-share", action="store_true",
                        help="solve with T = 0, to see what the share removal gains")
    parser.add_argument("--parts", type=int, choices=(2, 4),
                        help="solve from the offsets of 2 or 4 parts of the frame instead (a candidate, R45)")
    parser.add_argument("--runs", action="store_true",
                        help="the rate reads of the uneven drift runs, with their own seeds")
    parser.add_argument("--first-passes", action="store_true",
                        help="with --runs: the reads with 2, 3, 4, 6 and 8 passes in every frame (R33)")
    parser.add_argument("--part-offsets", action="store_true",
                        help="the half offsets of frame 0 of drift_uneven, from the posterior and from the true "
                             "pulse slots (R45)")
    parser.add_argument("--inter-weight", type=int, choices=range(8), metavar="W",
                        help="with --loop-seeds: send the rate between successive frames' offsets, with W/8 of the "
                             "frame's own read blended in (a candidate, R46)")
    parser.add_argument("--loop-seeds", type=int, metavar="K",
                        help="the timing-loop runs on their own seed and K - 1 more (R38)")
    args = parser.parse_args()
    if args.without_share:
        model.offset_share = lambda difference, x2, square_sum: 0
    solve = "the plan's solve" if not args.parts else f"the offsets of {args.parts} parts (candidate)"
    if args.parts:
        use_part_solve(args.parts)
    if args.inter_weight is not None:
        use_inter_frame_rate(args.inter_weight)
        solve += f", with the rate between frames' offsets and {args.inter_weight}/8 of the frame's own (candidate)"
    if args.runs:
        print(f"rate reported by frames 0, 1 and 2 of the uneven drift runs, {solve}; bit errors beside")
        for name in UNEVEN_RUNS:
            low, high = cases.DRIFT_CASES[name]["rate_bound"]
            for passes in ((2, 3, 4, 6, 8) if args.first_passes else (None,)):
                rates, errors = run_reads(name, passes)
                verdict = "within" if all(low <= v <= high for v in rates) else "OUTSIDE"
                label = f"{passes} passes" if passes else "own passes"
                print(f"{name:18s} {label:10s} reads {str(rates):16s} bound {low:3d} .. {high:3d} {verdict:7s} "
                      f"errors {errors}")
        return 0
    if args.part_offsets:
        print("offsets of the two halves of frame 0 of drift_uneven (true r0 = 30), formed as the estimator forms "
              "the frame's offset, with each pass's posterior weight and with the true pulse slots at q = 0 and every "
              "other slot at q = 15")
        case = cases.DRIFT_CASES["drift_uneven"]
        decoder = model.Decoder(passes=case["passes"], revision="drift", drift_enable=True)
        records, _ = model.run_drift_link(case["frames"], case["seed"], decoder, delay=case.get("delay", cases.DELAY))
        frame = records[0]
        truth = np.full((model.SYMBOLS, model.SLOTS), len(model.WT) - 1)
        truth[np.arange(model.SYMBOLS), np.array(frame.slots)] = 0
        for k, p in enumerate(frame.result.passes):
            for label, quantized in (("posterior", p.q), ("true pulse slots", truth)):
                weight = np.array(model.WT, dtype=np.int64)[quantized]
                halves = []
                for j in range(2):
                    rows = slice(j * model.SYMBOLS // 2, (j + 1) * model.SYMBOLS // 2)
                    halves.append(part_offset(int((weight[rows] * frame.early[rows]).sum()),
                                              int((weight[rows] * frame.late[rows]).sum()), int(weight[rows].sum()),
                                              int(frame.early[rows].sum()), int(frame.late[rows].sum()),
                                              model.SYMBOLS // 2 * model.SLOTS, 2) / 4)
                print(f"pass {k} {label:17s} halves {halves[0]:5.2f} {halves[1]:5.2f}")
        return 0
    if args.loop_seeds:
        print(f"timing-loop runs, {solve}: the case's own seed, then seeds {LOOP_SEED} + 37*k; for each seed the "
              f"largest settled residual (or 'left' where a frame leaves the slot); a run's claim holds where "
              f"every settled residual is within {cases.SETTLED_RESIDUAL} and their mean within {cases.SETTLED_MEAN}")
        for name in LOOP_RUNS:
            texts = []
            held = 0
            for k in range(args.loop_seeds):
                seed = cases.DRIFT_CASES[name]["seed"] if k == 0 else LOOP_SEED + 37 * k
                settled, errors = loop_run(name, seed)
                if settled is None:
                    texts.append("left")
                    continue
                peak = max(abs(v) for v in settled)
                mean = sum(settled) / len(settled)
                ok = peak <= cases.SETTLED_RESIDUAL and abs(mean) <= cases.SETTLED_MEAN
                held += ok
                texts.append(f"{peak:.0f}{'' if ok else '*'}")
            print(f"{name:15s} claim holds on {held:2d} of {args.loop_seeds}: {' '.join(texts)}")
        print("* marks a seed whose settled residual breaks the claim")
        return 0
    if args.loop:
        print(f"residual at the centre of 14 frames back to back with no drift, {args.passes} passes a frame, "
              f"seed {FIRST_SEED}" + (", without the offset's share T" if args.without_share else ""))
        for name in ("even", "dark halves 0.4/0.05", "signal halves 0.73/1.27"):
            for offset in (5, 30):
                residuals = loop(SHAPES[name], offset, FIRST_SEED, args.passes)
                text = "leaves the slot" if residuals is None else " ".join(f"{v:d}" for v in residuals)
                print(f"{name:26s} r0 {offset:3d}: {text}")
        return 0
    print(f"rate read with no drift, {args.seeds} seeds from {FIRST_SEED} at r0 = 30 and -30, "
          f"{args.passes} passes a frame" + (", without the offset's share T" if args.without_share else ""))
    print("reads are taken with the sign of r0, so that a mean is the share left in the rate")
    print(f"{'shape':26s} {'first frame':>32s} {'seeded frames':>32s}")
    print(f"{'':26s} {'mean':>7s} {'rms':>7s} {'max':>8s} {'over 6':>8s} {'mean':>7s} {'rms':>7s} {'max':>8s} {'over 6':>8s}")
    for name, shape in SHAPES.items():
        first = []
        seeded = []
        for offset in (30, -30):
            for k in range(args.seeds):
                # the share and its error change sign with r0
                values = [v * (1 if offset > 0 else -1) for v in reads(shape, offset, FIRST_SEED + k, args.passes)]
                first.append(values[0])
                seeded += values[1:]
        columns = []
        for values in (np.array(first), np.array(seeded)):
            columns += [values.mean(), np.sqrt((values ** 2).mean()), np.abs(values).max(),
                        f"{int((np.abs(values) > BOUND).sum())}/{len(values)}"]
        print(f"{name:26s} {columns[0]:7.1f} {columns[1]:7.1f} {columns[2]:8.0f} {columns[3]:>8s} "
              f"{columns[4]:7.1f} {columns[5]:7.1f} {columns[6]:8.0f} {columns[7]:>8s}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
