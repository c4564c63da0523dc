#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

import numpy as np

POINTS = 256
FULL_SCALE = 32767
RESET_SAMPLE = 150


def sat16(value):
    return max(-32768, min(32767, value))


def bitrev8(value):
    return int(f"{value:08b}"[::-1], 2)


# TWIDDLE TABLE
W_RE = [math.floor(32767 * math.cos(2 * math.pi * i / POINTS) + 0.5) for i in range(POINTS)]
W_IM = [math.floor(-32767 * math.sin(2 * math.pi * i / POINTS) + 0.5) for i in range(POINTS)]


class Transform:
    """The staged transform with a count of saturations per step."""

    def __init__(self):
        self.saturations = {}

    def _sat(self, value, step):
        clipped = sat16(value)
        if clipped != value:
            self.saturations[step] = self.saturations.get(step, 0) + 1
        return clipped

    def _butterfly(self, first, second, stage):
        step = f"stage {stage}"
        total = tuple(self._sat((a + b + 1) >> 1, step) for a, b in zip(first, second))
        difference = tuple(self._sat((a - b + 1) >> 1, step) for a, b in zip(first, second))
        return total, difference

    def _twiddle(self, value, index, pair):
        step = f"twiddle {pair}"
        re, im = value
        product_re = re * W_RE[index] - im * W_IM[index]
        product_im = re * W_IM[index] + im * W_RE[index]
        return (self._sat((product_re + 16384) >> 15, step),
                self._sat((product_im + 16384) >> 15, step))

    def run(self, samples):
        x = list(samples)
        for pair in range(4):
            length = POINTS >> (2 * pair)
            half = length // 2
            quarter = length // 4
            for base in range(0, POINTS, length):
                # odd stage, span L/2
                for offset in range(half):
                    upper = base + offset
                    lower = upper + half
                    x[upper], x[lower] = self._butterfly(x[upper], x[lower], 2 * pair + 1)

                # times -j on y[1,1,c]
                for c in range(quarter):
                    index = base + half + quarter + c
                    re, im = x[index]
                    x[index] = (im, self._sat(-re, "minus j"))

                # even stage, span L/4
                for a in range(2):
                    for c in range(quarter):
                        upper = base + a * half + c
                        lower = upper + quarter
                        x[upper], x[lower] = self._butterfly(x[upper], x[lower], 2 * pair + 2)

                # twiddle after pairs 0 to 2
                if pair < 3:
                    for a in range(2):
                        for b in range(2):
                            for c in range(quarter):
                                index = base + a * half + b * quarter + c
                                w_index = (4 ** pair * c * (a + 2 * b)) % POINTS
                                x[index] = self._twiddle(x[index], w_index, pair)
        return x


# FRAMES
def tone(bin_index, amplitude):
    return [(round(amplitude * math.cos(2 * math.pi * bin_index * n / POINTS)),
             round(amplitude * math.sin(2 * math.pi * bin_index * n / POINTS)))
            for n in range(POINTS)]


def linear_steps(batch):
    """Value before the clamp of every step, without rounding, for a batch of frames."""
    rows = batch.shape[0]
    weights = np.array(W_RE) + 1j * np.array(W_IM)
    x = batch.astype(complex)
    steps = {}
    for pair in range(4):
        quarter = (POINTS >> (2 * pair)) // 4
        x = x.reshape(rows, -1, 2, 2, quarter)
        steps[f"stage {2 * pair + 1}"] = (x[:, :, 0] - x[:, :, 1]).reshape(rows, -1) / 2
        y = np.stack([x[:, :, 0] + x[:, :, 1], x[:, :, 0] - x[:, :, 1]], axis=2) / 2
        y[:, :, 1, 1] *= -1j
        steps[f"stage {2 * pair + 2}"] = (y[:, :, :, 0] - y[:, :, :, 1]).reshape(rows, -1) / 2
        x = np.stack([y[:, :, :, 0] + y[:, :, :, 1], y[:, :, :, 0] - y[:, :, :, 1]], axis=3) / 2
        if pair < 3:
            a = np.arange(2).reshape(1, 1, 2, 1, 1)
            b = np.arange(2).reshape(1, 1, 1, 2, 1)
            c = np.arange(quarter).reshape(1, 1, 1, 1, quarter)
            x = x * weights[(4 ** pair * c * (a + 2 * b)) % POINTS] / 32768
            steps[f"twiddle {pair}"] = x.reshape(rows, -1)
        x = x.reshape(rows, POINTS)
    return steps


def matched_frames():
    """One full-scale frame per step, with the signs that drive one of its results beyond 16 bits.

    A frame that clips on the way loses the excess, so the next best result is tried.
    """
    frames = []
    for step, gains in linear_steps(np.eye(POINTS)).items():
        reach = (np.abs(gains.real) + np.abs(gains.imag)).sum(axis=0)
        for column in np.argsort(-reach)[:64]:
            samples = [(FULL_SCALE if gain.real > 0 else -32768, FULL_SCALE if gain.imag < 0 else -32768)
                       for gain in gains[:, column]]
            transform = Transform()
            transform.run(samples)
            if step in transform.saturations:
                frames.append((f"matched {step}", samples, False))
                break
    return frames


def twiddle_edges():
    """Frames whose twiddle result at position 160 (W[32]) is exactly 32,768 or -32,769.

    Samples 32, 96, 160 and 224 set y[1,0,32] and y[1,1,32] of stage pair 0,
    which give z = (32767, 13575) and (-32767, -13576) after stage 2.
    """
    frames = []
    for name, corners in (("high", ((32767, 13575), (-32767, -13575), (-13575, 32767), (13575, -32767))),
                          ("low", ((-32768, -13576), (32766, 13576), (13576, -32768), (-13576, 32766)))):
        samples = [(0, 0)] * POINTS
        for index, value in zip((32, 160, 96, 224), corners):
            samples[index] = value
        frames.append((f"twiddle edge {name}", samples, False))
    return frames


def build_frames(rng):
    frames = []
    frames.append(("zero", [(0, 0)] * POINTS, False))
    frames.append(("antiphase", [(FULL_SCALE, FULL_SCALE)] * 128 + [(-32768, -32768)] * 128, False))
    signs = [rng.choice((1, -1)) for _ in range(128)]
    frames.append(("random antiphase",
                   [(FULL_SCALE if s > 0 else -32768, -32768 if s > 0 else FULL_SCALE) for s in signs]
                   + [(-32768 if s > 0 else FULL_SCALE, FULL_SCALE if s > 0 else -32768) for s in signs],
                   False))
    frames.extend(matched_frames())
    frames.extend(twiddle_edges())
    for bin_index in (0, 1, 5, 37, 64, 100, 127, 128, 129, 200, 255):
        frames.append((f"tone {bin_index}", tone(bin_index, 30000), True))
    frames.append(("tone 3 full", tone(3, FULL_SCALE), True))
    for count in range(12):
        frames.append((f"random {count}",
                       [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(POINTS)],
                       True))
    for count in range(4):
        frames.append((f"random small {count}",
                       [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(POINTS)], True))
    return frames


def check_against_numpy(name, samples, outputs, tolerance):
    """Largest difference between the staged result and numpy's transform, in LSB."""
    vector = np.array([complex(re, im) for re, im in samples])
    reference = np.fft.fft(vector) / POINTS
    error = 0.0
    for position, (re, im) in enumerate(outputs):
        expected = reference[bitrev8(position)]
        error = max(error, abs(re - expected.real), abs(im - expected.imag))
    if error > tolerance:
        sys.exit(f"fft_vectors: {name} differs from numpy by {error:.2f} LSB")
    return error


def peak_position(outputs):
    magnitudes = [re * re + im * im for re, im in outputs]
    return magnitudes.index(max(magnitudes))


# SCHEDULE
def build_schedule(rng, frames):
    """Frames in order, with the cycles from each frame start to the next and the reset cuts.

    Two extra frames go in halfway: the reset comes during the fill of the second,
    while the first is still leaving, and the next frame starts soon after it.
    """
    middle = len(frames) // 2
    extra = [(f"reset {count}", [(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                                 for _ in range(POINTS)], False) for count in range(2)]
    ordered = frames[:middle] + extra + frames[middle:]
    fixed = [704, 705, 706, 767, 768, 1000, 704, 704, 705, 705, 767, 767, 100000, 704]
    gaps = [23]
    while len(gaps) < len(ordered):
        if fixed:
            gaps.append(fixed.pop(0))
        else:
            gaps.append(rng.choice((704, 705, 706, rng.randint(704, 1500))))
    cuts = [0] * len(ordered)
    cuts[middle + 1] = RESET_SAMPLE
    gaps[middle + 1] = 704
    gaps[middle + 2] = 2 * RESET_SAMPLE + 20
    return ordered, gaps, cuts


def word(re, im):
    return f"{(im & 0xFFFF):04x}{(re & 0xFFFF):04x}"


def main():
    parser = argparse.ArgumentParser(description="Frames, expected outputs and schedule for the FFT unit testbench.")
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--tolerance", type=float, default=4.0, help="LSB against numpy")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    frames = build_frames(rng)
    rng.shuffle(frames)
    frames, gaps, cuts = build_schedule(rng, frames)

    totals = {}
    worst = 0.0
    compared = 0
    inputs = []
    expected = []
    for name, samples, compare in frames:
        transform = Transform()
        outputs = transform.run(samples)
        for step, count in transform.saturations.items():
            totals[step] = totals.get(step, 0) + count
        # Clamping moves a result away from the exact transform by design.
        if compare and not transform.saturations:
            worst = max(worst, check_against_numpy(name, samples, outputs, args.tolerance))
            compared += 1
        if name.startswith("tone"):
            bin_index = int(name.split()[1])
            if peak_position(outputs) != bitrev8(bin_index):
                sys.exit(f"fft_vectors: {name} peaks at position {peak_position(outputs)}")
        inputs.extend(word(re, im) for re, im in samples)
        expected.extend(word(re, im) for re, im in outputs)

    # A frame without saturation in these steps would leave the clamps untested.
    for step in [f"stage {stage}" for stage in range(1, 9)] + [f"twiddle {pair}" for pair in range(3)]:
        if totals.get(step, 0) == 0:
            sys.exit(f"fft_vectors: no frame saturates in {step}")

    args.out_dir.mkdir(parents=True, exist_ok=True)
    (args.out_dir / "input.hex").write_text("\n".join(inputs) + "\n")
    (args.out_dir / "expected.hex").write_text("\n".join(expected) + "\n")
    (args.out_dir / "schedule.hex").write_text(
        "\n".join(f"{gap:06x}{length:02x}" for gap, length in zip(gaps, cuts)) + "\n")
    (args.out_dir / "count.hex").write_text(f"{len(frames):04x}\n")
    (args.out_dir / "frames.txt").write_text(
        "\n".join(f"{index:3d} {gap:6d} {length:3d} {name}"
                  for index, ((name, _, _), gap, length) in enumerate(zip(frames, gaps, cuts))) + "\n")

    print(f"fft_vectors: {len(frames)} frames, {compared} without clamping within {worst:.2f} LSB of numpy")
    print("fft_vectors: saturations " + ", ".join(f"{step} {totals[step]}" for step in sorted(totals)))


if __name__ == "__main__":
    main()
