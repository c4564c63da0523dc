import dataclasses
import math
import sys

import numpy as np

import gen_cases
import nyanza_model as model

CORDIC_GAIN = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(12))
FS_OFFSET = 0.876       # centres 40 log10(M) - fs, which spans 0 to 1.752 steps

# Phase limit. The last angle and the rounding of the angle table leave up to
# 11 units, and the flooring shifts can leave y off by up to 12 LSB.
PHASE_TRUNCATION = 12 * 65536 / (2 * math.pi * CORDIC_GAIN)

CHECKS = []
_sessions = {}


def check(function):
    CHECKS.append(function)
    return function


def case_session(name):
    if name not in _sessions:
        case = gen_cases.CASES[name]()
        counters = {}
        _sessions[name] = (case, gen_cases.run_case(case, counters),
                           counters)
    return _sessions[name]


def decoded(records):
    """I and Q indexed by bin."""
    i = np.zeros(model.BINS)
    q = np.zeros(model.BINS)
    for record in records:
        bin_index, _, i[bin_index], q[bin_index] = model.split_record(record)
    return i, q


# TABLES
@check
def tables():
    angles = tuple(model.round_half_up(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(12))
    mantissa = tuple(model.round_half_up(40 * math.log10(1 + f / 16) * 1024) for f in range(16))
    octave = model.round_half_up(40 * math.log10(2) * 1024)
    spots = [(int(model.W_RE[i]), int(model.W_IM[i])) for i in (0, 32, 64, 128)]
    ok = (angles == model.CORDIC_ANGLES and mantissa == model.FS_MANTISSA
          and octave == model.FS_OCTAVE
          and spots == [(32767, 0), (23170, -23170), (0, -32767), (-32767, 0)])
    return ok, f"CORDIC angles, log table, octave {octave}, twiddles W[0,32,64,128] = {spots}"


# PROTOTYPE
@check
def prototype():
    coef = model.prototype()
    taps = np.array(model.full_taps(coef))
    symmetric = all(taps[n] == taps[model.TAPS - 1 - n] for n in range(model.TAPS))
    in_range = -8192 <= min(coef) and max(coef) <= 8191
    sums = taps.reshape(model.BRANCH_TAPS, model.BINS).sum(axis=0)

    # response in bin spacings, 64 points per bin
    response = np.abs(np.fft.fft(taps, model.BINS * 64))
    response_db = 20 * np.log10(np.maximum(response / response[0], 1e-12))
    edge_db = response_db[32]
    stop_db = response_db[64:len(response) // 2].max()

    ok = (symmetric and in_range and len(coef) == model.UNIQUE_TAPS
          and np.all(np.abs(sums - 8192) <= 41) and abs(edge_db + 6.0) < 0.3 and stop_db < -60)
    return ok, (f"symmetric {symmetric}, taps {min(coef)} to {max(coef)}, branch sums "
                f"{sums.min()} to {sums.max()}, {edge_db:.2f} dB at half a bin, "
                f"stop band {stop_db:.1f} dB from one bin")


# FFT
@check
def fft_against_numpy():
    lcg = gen_cases.Lcg(0x4E59_00FF)
    order = [model.bitrev8(p) for p in range(model.BINS)]
    worst = 0.0
    for _ in range(200):
        v_i = [16 * lcg.uniform(-1437, 1437) for _ in range(model.BINS)]
        v_q = [16 * lcg.uniform(-1437, 1437) for _ in range(model.BINS)]
        x_i, x_q = model.fft256(v_i, v_q)
        expected = np.fft.fft(np.array(v_i) + 1j * np.array(v_q))[order] / model.BINS
        worst = max(worst, np.abs(x_i - expected.real).max(), np.abs(x_q - expected.imag).max())
    return worst <= 4, f"200 random vectors, largest error {worst:.2f} LSB (limit 4), bin bitrev8(p)"


@check
def tone_peak():
    case, session, _ = case_session("tone")
    peaks = []
    margins = []
    for records in session.frames:
        i, q = decoded(records)
        power = i * i + q * q
        peak = int(np.argmax(power))
        peaks.append(peak)
        margins.append(10 * math.log10(power[peak] / np.delete(power, peak).max()))
    ok = set(peaks) == {case.expect_bin} and min(margins) >= 20
    return ok, (f"largest bin per frame {peaks} (expected {case.expect_bin}), next bin at least "
                f"{min(margins):.1f} dB below (limit 20)")


# CORDIC AND FIELD STRENGTH
@check
def cordic():
    worst_magnitude = 0.0
    worst_phase = {}
    misses = 0
    for radius in (1000, 5000, 32767, 46000):
        worst_phase[radius] = 0.0
        for step in range(3600):
            angle = 2 * math.pi * step / 3600
            i = model.sat16(round(radius * math.cos(angle)))
            q = model.sat16(round(radius * math.sin(angle)))
            magnitude, phase = model.cordic(i, q)
            length = math.hypot(i, q)
            expected_phase = math.atan2(q, i) * 65536 / (2 * math.pi)
            magnitude_error = abs(magnitude - CORDIC_GAIN * length)
            phase_error = abs((phase - expected_phase + 32768) % 65536 - 32768)
            worst_magnitude = max(worst_magnitude, magnitude_error)
            worst_phase[radius] = max(worst_phase[radius], phase_error)
            if magnitude_error > 12 or phase_error > 11 + PHASE_TRUNCATION / length:
                misses += 1
    corners = [model.cordic(i, q)[0] for i in (-32768, 32767) for q in (-32768, 32767)]
    ok = misses == 0 and max(corners) <= 76316
    phases = ", ".join(f"{error:.1f} at {radius}" for radius, error in worst_phase.items())
    return ok, (f"gain {CORDIC_GAIN:.4f}, magnitude within {worst_magnitude:.1f} LSB (limit 12), "
                f"phase error in 1/65536 turn {phases} (limit 11 + {PHASE_TRUNCATION:.0f}/|z|), "
                f"corner magnitudes {corners}")


@check
def field_strength():
    worst = 0.0
    for magnitude in range(1, 76317):
        error = model.field_strength(magnitude) - (40 * math.log10(magnitude) - FS_OFFSET)
        worst = max(worst, abs(error))
    ok = worst < 1 and model.field_strength(0) == 0
    return ok, f"fs = 40 log10(M) - {FS_OFFSET} within {worst:.3f} steps for M = 1 to 76316"


# ODD-FRAME CORRECTION
@check
def odd_frame_phase():
    samples = []
    for c in range(gen_cases.samples_for(4)):
        phase_10 = 2 * math.pi * 10 * c / model.BINS
        phase_11 = 2 * math.pi * 11 * c / model.BINS
        samples.append(gen_cases.quantise(700 * complex(math.cos(phase_10), math.sin(phase_10))
                                          + 700 * complex(math.cos(phase_11), math.sin(phase_11))))
    coef = model.prototype()
    settings = model.Settings(gen_cases.ctrl(), 0, 0)
    session = model.run_session(samples, coef, settings)

    corrected = {10: [], 11: []}
    for records in session.frames:
        i, q = decoded(records)
        for bin_index in corrected:
            corrected[bin_index].append(math.atan2(q[bin_index], i[bin_index]))

    # the same frames without the correction
    raw = []
    history = np.zeros((model.SLOTS, 2), dtype=np.int64)
    for c, sample in enumerate(samples):
        history[c % model.SLOTS] = sample
        if c in session.hop_samples:
            u_i, u_q = model.fir_frame(history, coef, c)
            x_i, x_q = model.fft256(u_i[::-1], u_q[::-1])
            p = model.bitrev8(11)
            raw.append(math.atan2(x_q[p], x_i[p]))

    def steps(phases):
        return [abs((b - a + math.pi) % (2 * math.pi) - math.pi) for a, b in zip(phases, phases[1:])]

    largest = max(max(steps(corrected[10])), max(steps(corrected[11])))
    raw_steps = steps(raw)
    ok = largest < 0.01 and min(raw_steps) > math.pi - 0.01
    return ok, (f"tones at bins 10 and 11, corrected phase steps below {largest:.4f} rad, "
                f"uncorrected bin 11 steps {min(raw_steps):.3f} to {max(raw_steps):.3f} rad")


# SATURATION
def negation_bounds():
    """Lowest value that y[1,1,c] (before -j) and an odd bin can take, by interval propagation."""
    low = {"re": np.full(model.BINS, -32768), "im": np.full(model.BINS, -32768)}
    high = {"re": np.full(model.BINS, 32767), "im": np.full(model.BINS, 32767)}
    minus_j_low = 32767

    def half(total):
        return np.clip((total + 1) >> 1, -32768, 32767)

    def butterfly(part, axis):
        lo0, lo1 = np.take(low[part], 0, axis), np.take(low[part], 1, axis)
        hi0, hi1 = np.take(high[part], 0, axis), np.take(high[part], 1, axis)
        low[part] = np.stack([half(lo0 + lo1), half(lo0 - hi1)], axis=axis)
        high[part] = np.stack([half(hi0 + hi1), half(hi0 - lo1)], axis=axis)

    for t in range(4):
        quarter = model.BINS >> (2 * t + 2)
        for bounds in (low, high):
            for part in bounds:
                bounds[part] = bounds[part].reshape(-1, 2, 2, quarter)
        for part in ("re", "im"):
            butterfly(part, 1)
        minus_j_low = min(minus_j_low, int(low["re"][:, 1, 1].min()))
        re_low, re_high = low["re"][:, 1, 1].copy(), high["re"][:, 1, 1].copy()
        low["re"][:, 1, 1], high["re"][:, 1, 1] = low["im"][:, 1, 1], high["im"][:, 1, 1]
        low["im"][:, 1, 1], high["im"][:, 1, 1] = -re_high, np.minimum(-re_low, 32767)
        for part in ("re", "im"):
            butterfly(part, 2)
        if t < 3:
            a = np.arange(2).reshape(1, 2, 1, 1)
            b = np.arange(2).reshape(1, 1, 2, 1)
            c = np.arange(quarter).reshape(1, 1, 1, quarter)
            index = (4 ** t * c * (a + 2 * b)) % model.BINS
            w_re, w_im = model.W_RE[index], model.W_IM[index]
            terms = {
                "re": ((low["re"], high["re"], w_re), (low["im"], high["im"], -w_im)),
                "im": ((low["re"], high["re"], w_im), (low["im"], high["im"], w_re)),
            }
            for part, pair in terms.items():
                lowest = sum(np.minimum(lo * w, hi * w) for lo, hi, w in pair)
                highest = sum(np.maximum(lo * w, hi * w) for lo, hi, w in pair)
                low[part] = np.clip((lowest + 16384) >> 15, -32768, 32767)
                high[part] = np.clip((highest + 16384) >> 15, -32768, 32767)
    odd_low = min(int(low[part].reshape(model.BINS)[model.BINS // 2:].min()) for part in low)
    return minus_j_low, odd_low


@check
def saturation():
    _, _, counters = case_session("fullscale")
    minus_j_low, odd_low = negation_bounds()
    never = {}
    for name in gen_cases.CASES:
        _, _, case_counters = case_session(name)
        for path in ("minus_j", "odd_negate"):
            never[path] = never.get(path, 0) + case_counters.get(path, 0)
    hit = all(counters.get(path, 0) > 0 for path in ("fir", "butterfly", "twiddle"))
    unreachable = minus_j_low > -32768 and odd_low > -32768 and not any(never.values())
    counts = ", ".join(f"{path} {count}" for path, count in counters.items())
    return hit and unreachable, (f"fullscale {counts}; lowest -j input {minus_j_low} and lowest "
                                 f"odd bin {odd_low}, where only -32768 saturates on negation")


@check
def zero_frames():
    _, session, _ = case_session("fullscale")
    zero = [frame for frame, records in enumerate(session.frames)
            if all(record & ((1 << 40) - 1) == 0 for record in records)]
    return zero == [13, 14, 15], f"fullscale frames with every fs, I and Q zero {zero}"


# FIELD-STRENGTH OFFSET
OFFSET_CASES = ("offset_fm", "offset_am")


@check
def offset_clamp():
    # fs, offset, expected fs'
    table = ((60, 0, 60), (100, 27, 127), (100, -28, 72), (0, -1, 0), (0, -128, 0), (128, -128, 0),
             (129, -128, 1), (128, 126, 254), (128, 127, 255), (129, 127, 255), (194, 127, 255))
    wrong = [(fs, offset, model.offset_strength(fs, offset)) for fs, offset, expected in table
             if model.offset_strength(fs, offset) != expected]
    splits = {value: model.split_offsets(value) for value in (0x0000, 0x807F, 0x7F80, 0xFF01, 0x01FF, 0xABCD_80FF)}
    expected_splits = {0x0000: (0, 0), 0x807F: (127, -128), 0x7F80: (-128, 127), 0xFF01: (1, -1),
                       0x01FF: (-1, 1), 0xABCD_80FF: (-1, -128)}
    ok = not wrong and splits == expected_splits
    halves = ", ".join(f"{value:04x} {split}" for value, split in splits.items())
    return ok, f"{len(table)} sums at and beyond 0 and 255, wrong {wrong}; (FM, AM) of FS_OFFSET {halves}"


@check
def offset_band():
    outcome = []
    for name in ("tone", "am"):
        case, session, _ = case_session(name)
        own, other = (0xEC00, 0x0064) if case.settings.mode else (0x00EC, 0x6400)
        moved = model.run_session(case.samples, case.coef, dataclasses.replace(case.settings, fs_offset=own))
        kept = model.run_session(case.samples, case.coef, dataclasses.replace(case.settings, fs_offset=other))
        outcome.append((kept.frames == session.frames and kept.quality == session.quality,
                        moved.frames != session.frames and moved.quality != session.quality))
    ok = all(same and changed for same, changed in outcome)
    return ok, (f"tone (FM) and am (AM) with the other band's offset unchanged {[same for same, _ in outcome]}, "
                f"with their own offset of -20 changed {[changed for _, changed in outcome]}")


def band_offsets(case, frame):
    fm_offset, am_offset = model.split_offsets(case.fs_offsets[frame])
    return (am_offset, fm_offset) if case.settings.mode else (fm_offset, am_offset)


@check
def offset_against_plain():
    # Against the same case with no offset, only fs may move, by the band's offset and the clamp.
    summary = []
    ok = True
    for name in OFFSET_CASES:
        case, session, _ = case_session(name)
        plain = model.run_session(case.samples, case.coef, case.settings)
        other_band = 0
        for frame, (records, plain_records) in enumerate(zip(session.frames, plain.frames)):
            offset, other = band_offsets(case, frame)
            for record, plain_record in zip(records, plain_records):
                fs = (plain_record >> 32) & 0xFF
                expected = plain_record & ~(0xFF << 32) | (min(255, max(0, fs + offset)) << 32)
                ok &= record == expected
                other_band += record != (plain_record & ~(0xFF << 32) | (min(255, max(0, fs + other)) << 32))
        plain_fs = {}
        for frame, records in enumerate(plain.frames):
            for record in records:
                plain_fs[(frame, record >> 40)] = (record >> 32) & 0xFF
        snapshot_frames = list(range(0, len(session.frames), case.settings.snap_period + 1))
        for index, value in enumerate(session.quality):
            plain_value = plain.quality[index]
            if value is None or plain_value is None:
                ok &= value is None and plain_value is None
                continue
            bin_index, slot = divmod(index, model.QUALITY_SLOTS)
            frame = max(f for n, f in enumerate(snapshot_frames) if n % model.QUALITY_SLOTS == slot)
            fs = min(255, max(0, plain_fs[(frame, bin_index)] + band_offsets(case, frame)[0]))
            ok &= value == (plain_value & 0xFF) | (fs << 8)
        ok &= other_band == len(session.frames) * model.BINS
        summary.append(f"{name} {len(session.frames)} frames, {other_band} records that the other band's "
                       f"offset would change")
    return ok, "records and snapshots equal the plain run but for fs; " + ", ".join(summary)


@check
def offset_coverage():
    summary = []
    signs = {0: set(), 1: set()}
    ok = True
    for name in OFFSET_CASES:
        case, session, counters = case_session(name)
        mode = case.settings.mode
        for frame in range(len(session.frames)):
            offset, other = band_offsets(case, frame)
            signs[mode].add((offset > 0) - (offset < 0))
            ok &= offset != 0 and other != 0
        floor = counters.get("fs_floor", 0)
        ceiling = counters.get("fs_ceiling", 0)
        ok &= floor > 0 and ceiling > 0 and len(case.fs_offsets) == len(session.frames)
        summary.append(f"{name} {floor} bins clamped at 0 and {ceiling} at 255")
    ok &= signs[0] == {-1, 1} and signs[1] == {-1, 1}
    return ok, (", ".join(summary) + f"; FM offsets of signs {sorted(signs[0])}, AM offsets of signs "
                f"{sorted(signs[1])}, both halves nonzero in every frame")


# CASE COVERAGE
@check
def phases():
    _, session, _ = case_session("phases")
    blocks = set()
    parities = set()
    for hop_sample in session.hop_samples:
        blocks |= {((hop_sample - k) % model.SLOTS) // model.BINS for k in range(model.BINS)}
        parities.add(((hop_sample + 1) // model.HOP) % 2)
    per_frame = [sorted({((s - k) % model.SLOTS) // model.BINS for k in range(model.BINS)})
                 for s in session.hop_samples]
    ok = blocks == set(range(6)) and parities == {0, 1}
    return ok, f"B per frame {per_frame}, hop parities {sorted(parities)}"


@check
def mode_shifts():
    case, session, _ = case_session("am")
    unused = dataclasses.replace(case.settings, shift_fm=case.settings.shift_fm ^ 0x555)
    used = dataclasses.replace(case.settings, shift_am=case.settings.shift_am ^ 0x555)
    same = model.run_session(case.samples, case.coef, unused)
    different = model.run_session(case.samples, case.coef, used)
    ok = same.quality == session.quality and different.quality != session.quality
    return ok, "am case ignores SHIFT_FM and follows SHIFT_AM"


@check
def snapshot_slots():
    summary = []
    ok = True
    for name in gen_cases.CASES:
        case, session, _ = case_session(name)
        frames = len(session.frames)
        expected = len(range(0, frames, case.settings.snap_period + 1))
        written = {index % model.QUALITY_SLOTS for index, value in enumerate(session.quality)
                   if value is not None}
        ok &= session.snap_count == expected and written == {n % 8 for n in range(expected)}
        summary.append(f"{name} {session.snap_count}")
    return ok, "snapshots per case: " + ", ".join(summary)


@check
def case_files():
    stale = []
    for name in gen_cases.CASES:
        case, session, _ = case_session(name)
        for file_name, text in gen_cases.case_files(case, session).items():
            path = gen_cases.CASE_DIR / name / file_name
            if not path.exists() or path.read_text() != text:
                stale.append(f"{name}/{file_name}")
    return not stale, f"tests/cases up to date with the model, stale or missing {stale}"


def main():
    failures = 0
    for function in CHECKS:
        try:
            ok, detail = function()
        except Exception as error:
            ok, detail = False, f"could not run: {error!r}"
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {function.__name__}: {detail}")
    print(f"{len(CHECKS) - failures} of {len(CHECKS)} checks pass")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
