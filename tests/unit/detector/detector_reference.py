#!/usr/bin/env python3
import argparse
import math
import os
import random

ANGLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]
OCTAVE_STEP = 12330
FRACTION_STEP = [0, 1078, 2095, 3057, 3969, 4837, 5665, 6456,
                 7213, 7939, 8637, 9308, 9955, 10579, 11182, 11765]
MAGNITUDE_MAX = 76316

# Bins placed in every frame at shifting positions, so that each lands on
# both odd and even bins over the run.
CORNERS = [
    (-32768, 0), (0, -32768), (-32768, -32768), (0, 0), (32767, 32767),
    (-32768, 32767), (32767, -32768), (-32767, -32767), (32767, 0), (0, 32767),
    (1, 0), (-1, 0), (0, 1), (0, -1), (5, 0), (-5, 0), (0, 5), (0, -5),
    (1, 1), (-1, -1), (-32768, 1), (1, -32768), (-2, -32768), (32767, -1),
]


def bit_reverse(value):
    return int(f"{value:08b}"[::-1], 2)


def sat16(value):
    return max(-32768, min(32767, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ODD-FRAME CORRECTION

def correct(i, q, odd_frame, bin_index):
    if odd_frame and bin_index & 1:
        return sat16(-i), sat16(-q)
    return i, q


# CORDIC

def cordic(i, q):
    if i < 0:
        x, y, z = -i, -q, 32768
    else:
        x, y, z = i, q, 0
    for k in range(12):
        if y >= 0:
            x, y, z = wrap(x + (y >> k), 18), wrap(y - (x >> k), 18), z + ANGLE[k]
        else:
            x, y, z = wrap(x - (y >> k), 18), wrap(y + (x >> k), 18), z - ANGLE[k]
    assert 0 <= x <= MAGNITUDE_MAX
    return x, z % 65536


# FIELD STRENGTH

def field_strength(magnitude):
    if magnitude == 0:
        return 0
    octave = magnitude.bit_length() - 1
    fraction = ((magnitude << 4) >> octave) & 15
    return max(0, min(255, (octave * OCTAVE_STEP + FRACTION_STEP[fraction]) >> 10))


# DETECTOR STATE AND AVERAGES

def follow(average, value, shift):
    result = average + ((value - average) >> shift)
    assert 0 <= result <= 65535
    return result


def update_state(word, magnitude, phase, shifts):
    shift_env, shift_dev, shift_noise = shifts
    prev_phase = word & 0xFFFF
    avg_env = (word >> 16) & 0xFFFF
    avg_dev = (word >> 32) & 0xFFFF
    avg_noise = (word >> 48) & 0xFFFF
    env = magnitude >> 1
    dev = abs(env - avg_env)
    dphi = wrap(phase - prev_phase, 16)
    noise = (dphi * dphi) >> 15
    avg_env = follow(avg_env, env, shift_env)
    avg_dev = follow(avg_dev, dev, shift_dev)
    avg_noise = follow(avg_noise, noise, shift_noise)
    return avg_noise << 48 | avg_dev << 32 | avg_env << 16 | phase, avg_dev, avg_noise


# RECORD AND SNAPSHOT

def record(bin_index, strength, i, q):
    return bin_index << 40 | strength << 32 | (q & 0xFFFF) << 16 | (i & 0xFFFF)


def snapshot(strength, avg_dev, avg_noise):
    return strength << 8 | min(15, avg_dev >> 8) << 4 | min(15, avg_noise >> 8)


# STIMULUS

class Frame:
    def __init__(self, spacing, odd, snap, shifts, content, clear=False, restart=False, abort=None):
        self.spacing = spacing        # cycles after the previous frame's first bin, 0 once idle
        self.odd = odd
        self.snap = snap
        self.shifts = shifts          # (s_env, s_dev, s_noise)
        self.content = content
        self.clear = clear
        self.restart = restart
        self.abort = abort            # position at which the reset is asserted


def schedule(rng):
    frames = [
        Frame(0, 0, 1, (2, 3, 1), "mixed", clear=True, restart=True),
        Frame(704, 1, 0, (2, 3, 1), "mixed"),
        Frame(705, 0, 1, (4, 4, 4), "mixed"),
        Frame(705, 1, 1, (0, 0, 0), "mixed"),
        Frame(704, 0, 1, (15, 15, 15), "mixed"),
        Frame(704, 1, 1, (1, 2, 3), "floor"),
        Frame(1900, 0, 1, (3, 5, 7), "mixed"),
        Frame(705, 1, 1, (7, 1, 0), "zero"),
        Frame(704, 0, 1, (5, 6, 2), "mixed"),
        Frame(704, 1, 1, (2, 2, 2), "mixed"),
        Frame(0, 0, 0, (3, 3, 3), "mixed", clear=True),
        Frame(704, 1, 1, (3, 3, 3), "mixed"),
        Frame(705, 0, 1, (0, 15, 1), "mixed"),
        Frame(0, 1, 1, (6, 4, 2), "mixed", restart=True),
        Frame(704, 0, 0, (6, 4, 2), "mixed"),
        Frame(704, 1, 1, (1, 1, 1), "mixed"),
        Frame(704, 0, 0, (2, 2, 2), "mixed", abort=101),
        Frame(0, 1, 1, (2, 3, 4), "mixed", clear=True, restart=True),
        Frame(704, 0, 1, (2, 3, 4), "mixed"),
    ]
    for _ in range(13):
        frames.append(Frame(rng.choice([704, 704, 705, 706, 767, 1200]), rng.randint(0, 1),
                            rng.randint(0, 1), tuple(rng.randint(0, 15) for _ in range(3)), "mixed"))
    return frames


def make_bins(rng, frame_index, content, stations):
    if content == "zero":
        return [(0, 0)] * 256
    if content == "floor":
        return [(-32768, -32768)] * 256
    bins = []
    for position in range(256):
        bin_index = bit_reverse(position)
        kind = rng.random()
        if kind < 0.35:
            bins.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
        elif kind < 0.65:
            amplitude, start, rate = stations[bin_index]
            angle = start + rate * frame_index + rng.gauss(0.0, 0.05)
            bins.append((sat16(round(amplitude * math.cos(angle))),
                         sat16(round(amplitude * math.sin(angle)))))
        elif kind < 0.85:
            bins.append((rng.randint(-40, 40), rng.randint(-40, 40)))
        else:
            bins.append((rng.randint(-2000, 2000), rng.randint(-2000, 2000)))
    for index, corner in enumerate(CORNERS):
        bins[(index * 23 + frame_index * 5) % 256] = corner
    return bins


# EXPECTED RESULTS

def run(frames, all_bins, state, quality):
    snap_count = 0
    results = []
    for frame, bins in zip(frames, all_bins):
        if frame.clear:
            state = [0] * 256
        if frame.restart:
            snap_count = 0
        count_before = snap_count
        records = []
        snapshots = []
        for position, (raw_i, raw_q) in enumerate(bins):
            bin_index = bit_reverse(position)
            i, q = correct(raw_i, raw_q, frame.odd, bin_index)
            magnitude, phase = cordic(i, q)
            strength = field_strength(magnitude)
            records.append(record(bin_index, strength, i, q))
            state[bin_index], avg_dev, avg_noise = update_state(
                state[bin_index], magnitude, phase, frame.shifts)
            value = snapshot(strength, avg_dev, avg_noise)
            snapshots.append(value if frame.snap else 0)
            if frame.snap and frame.abort is None:
                quality[bin_index][snap_count % 8] = value
        if frame.abort is not None:
            assert not frame.snap
            snap_count = 0
        elif frame.snap:
            snap_count = (snap_count + 1) % 65536
        results.append((count_before, records, snapshots, list(state)))
    return results


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)
    rng = random.Random(arguments.seed)

    frames = schedule(rng)
    stations = [(rng.choice([30, 300, 3000, 20000, 46000]), rng.uniform(0, 2 * math.pi),
                 rng.uniform(-0.3, 0.3)) for _ in range(256)]
    all_bins = [make_bins(rng, index, frame.content, stations) for index, frame in enumerate(frames)]
    state_init = [rng.getrandbits(64) for _ in range(256)]
    quality = [[rng.getrandbits(16) for _ in range(8)] for _ in range(256)]
    quality_init = [sum(quality[word][memory * 4 + slot] << (16 * slot) for slot in range(4))
                    for memory in range(2) for word in range(256)]

    results = run(frames, all_bins, list(state_init), quality)

    control = []
    for frame, (count_before, _, _, _) in zip(frames, results):
        shift_env, shift_dev, shift_noise = frame.shifts
        control.append(count_before << 48
                       | (frame.abort or 0) << 40
                       | (frame.abort is not None) << 32
                       | frame.restart << 31 | frame.clear << 30 | frame.snap << 29 | frame.odd << 28
                       | shift_noise << 24 | shift_dev << 20 | shift_env << 16
                       | frame.spacing)

    directory = arguments.directory
    write_hex(os.path.join(directory, "count.hex"), [len(frames)], 4)
    write_hex(os.path.join(directory, "control.hex"), control, 16)
    write_hex(os.path.join(directory, "bins.hex"),
              [(q & 0xFFFF) << 16 | (i & 0xFFFF) for bins in all_bins for i, q in bins], 8)
    write_hex(os.path.join(directory, "records.hex"), [word for result in results for word in result[1]], 12)
    write_hex(os.path.join(directory, "snapshots.hex"), [word for result in results for word in result[2]], 4)
    write_hex(os.path.join(directory, "state.hex"), [word for result in results for word in result[3]], 16)
    write_hex(os.path.join(directory, "state_init.hex"), state_init, 16)
    write_hex(os.path.join(directory, "quality_init.hex"), quality_init, 16)
    write_hex(os.path.join(directory, "quality.hex"),
              [quality[bin_index][slot] for bin_index in range(256) for slot in range(8)], 4)
    print(f"{len(frames)} frames written to {directory}")


if __name__ == "__main__":
    main()
