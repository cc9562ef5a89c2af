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
    args = parser.parse_args()
    if args.without_share:
        model.offset_share = lambda difference, x2, square_sum: 0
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
