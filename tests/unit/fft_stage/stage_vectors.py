#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import nyanza_model as model  # noqa: E402

POINTS = 256
HOP = 128
SLOTS = 1536
STAGES = (3, 4, 5, 6)
RESET_CYCLES = 40


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def read_hex(path):
    return [int(line, 16) for line in open(path) if line.strip() and not line.startswith("//")]


# WORKLOAD FRAMES
def fir_frames(case):
    coef = [signed(word, 16) for word in read_hex(case / "coef.hex")]
    samples = [(signed(word, 12), signed(word >> 12, 12)) for word in read_hex(case / "input.hex")]
    history = np.zeros((SLOTS, 2), dtype=np.int64)
    frames = []
    for c, sample in enumerate(samples):
        history[c % SLOTS] = sample
        if c % HOP == HOP - 1 and c >= SLOTS - 1:
            u_i, u_q = model.fir_frame(history, coef, c)
            frames.append(list(zip(u_i[::-1].tolist(), u_q[::-1].tolist())))
    return frames


# STAGES
def butterfly(first, second):
    total = tuple(sat16((a + b + 1) >> 1) for a, b in zip(first, second))
    difference = tuple(sat16((a - b + 1) >> 1) for a, b in zip(first, second))
    return total, difference


def odd_stage(x, pair):
    """Span L/2 with -j on the last quarter of each block, in stream order."""
    length = POINTS >> (2 * pair)
    half = length // 2
    quarter = length // 4
    y = list(x)
    for base in range(0, POINTS, length):
        for offset in range(half):
            y[base + offset], y[base + half + offset] = butterfly(x[base + offset], x[base + half + offset])
        for c in range(quarter):
            re, im = y[base + half + quarter + c]
            y[base + half + quarter + c] = (im, sat16(-re))
    return y


def even_stage(y, pair):
    length = POINTS >> (2 * pair)
    half = length // 2
    quarter = length // 4
    z = list(y)
    for base in range(0, POINTS, length):
        for a in range(2):
            for c in range(quarter):
                upper = base + a * half + c
                z[upper], z[upper + quarter] = butterfly(y[upper], y[upper + quarter])
    return z


def twiddle(z, pair):
    length = POINTS >> (2 * pair)
    half = length // 2
    quarter = length // 4
    x = list(z)
    for base in range(0, POINTS, length):
        for a in range(2):
            for b in range(2):
                for c in range(quarter):
                    index = base + a * half + b * quarter + c
                    w = (4 ** pair * c * (a + 2 * b)) % POINTS
                    re, im = z[index]
                    w_re, w_im = int(model.W_RE[w]), int(model.W_IM[w])
                    x[index] = (sat16((re * w_re - im * w_im + 16384) >> 15),
                                sat16((re * w_im + im * w_re + 16384) >> 15))
    return x


def stage_function(stage):
    pair = (stage - 1) // 2
    return (lambda x: odd_stage(x, pair)) if stage % 2 else (lambda y: even_stage(y, pair))


def stage_inputs(frame):
    """Input stream of stages 3 to 6 for one FIR frame."""
    x = twiddle(even_stage(odd_stage(frame, 0), 0), 0)
    inputs = {3: x}
    inputs[4] = odd_stage(x, 1)
    inputs[5] = twiddle(even_stage(inputs[4], 1), 1)
    inputs[6] = odd_stage(inputs[5], 2)
    return inputs


def word(value):
    re, im = value
    return f"{((im & 0xFFFF) << 16) | (re & 0xFFFF):08x}"


# SCHEDULE
# Gaps between frame starts in cycles: the minimum hop at both parities, the mean spacing
# of the sign-off workload, and longer idle spells. One frame is cut by a reset.
GAPS = (704, 705, 1553, 704, 2400, 707, 704, 1553)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--case", type=Path, default=ROOT / "tests" / "cases" / "workload")
    parser.add_argument("--frames", type=int, default=24)
    parser.add_argument("--random-frames", type=int, default=2)
    parser.add_argument("--cut-frame", type=int, default=9)
    parser.add_argument("--cut-sample", type=int, default=150)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    frames = fir_frames(args.case)[:args.frames]
    if len(frames) < args.frames:
        sys.exit(f"stage_vectors: the case gives {len(frames)} frames, {args.frames} asked")
    streams = {stage: [] for stage in STAGES}
    for frame in frames:
        for stage, values in stage_inputs(frame).items():
            streams[stage].append(values)
    for _ in range(args.random_frames):
        for stage in STAGES:
            streams[stage].append([(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                                   for _ in range(POINTS)])

    args.out.mkdir(parents=True, exist_ok=True)
    count = len(streams[3])
    for stage in STAGES:
        function = stage_function(stage)
        with open(args.out / f"stage{stage}_input.hex", "w") as inputs, \
             open(args.out / f"stage{stage}_expected.hex", "w") as expected:
            for values in streams[stage]:
                inputs.write("".join(word(value) + "\n" for value in values))
                expected.write("".join(word(value) + "\n" for value in function(values)))

    # schedule word: gap in cycles above 8 bits, sample of a reset cut below (0 for none)
    with open(args.out / "schedule.hex", "w") as schedule:
        for frame in range(count):
            cut = args.cut_sample if frame == args.cut_frame else 0
            schedule.write(f"{(GAPS[frame % len(GAPS)] << 8) | cut:08x}\n")
    with open(args.out / "count.hex", "w") as handle:
        handle.write(f"{count:04x}\n")
    print(f"stage_vectors: {count} frames, {args.frames} from {args.case.name}, cut frame {args.cut_frame}")


if __name__ == "__main__":
    main()
