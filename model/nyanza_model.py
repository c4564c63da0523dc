import math
from dataclasses import dataclass, field

import numpy as np

# SIZES
BINS = 256
HOP = 128
TAPS = 1536
UNIQUE_TAPS = 768
BRANCH_TAPS = 6
SLOTS = 1536
QUALITY_SLOTS = 8

FIR_ROUND = 256
FIR_SHIFT = 9
TWIDDLE_ONE = 32767
TWIDDLE_ROUND = 16384
TWIDDLE_SHIFT = 15
CORDIC_LIMIT = 1 << 17     # x and y are 18-bit signed
HALF_TURN = 32768

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
FS_OCTAVE = 12330
FS_MANTISSA = (0, 1078, 2095, 3057, 3969, 4837, 5665, 6456,
               7213, 7939, 8637, 9308, 9955, 10579, 11182, 11765)


def round_half_up(x):
    return math.floor(x + 0.5)


def sat16(x):
    return min(32767, max(-32768, x))


def bitrev8(p):
    return int(f"{p:08b}"[::-1], 2)


def _saturate(values, counters, path):
    clipped = np.clip(values, -32768, 32767)
    if counters is not None:
        counters[path] = counters.get(path, 0) + int(np.count_nonzero(clipped != values))
    return clipped


# PROTOTYPE
def _bessel_i0(x):
    total = 1.0
    term = 1.0
    k = 1
    while term > 1e-17 * total:
        term *= (x / (2 * k)) ** 2
        total += term
        k += 1
    return total


def prototype(beta=7.0):
    """Unique taps h[0..767] of the symmetric 1,536-tap lowpass, 14-bit signed.

    A Kaiser-windowed sinc with its 6 dB edge at half a bin spacing, scaled so
    that the mean of the 256 branch sums is 8192.
    """
    centre = (TAPS - 1) / 2
    window_norm = _bessel_i0(beta)
    ideal = []
    for n in range(UNIQUE_TAPS):
        offset = (n - centre) / BINS
        sinc = math.sin(math.pi * offset) / (math.pi * offset)
        ratio = (n - centre) / centre
        window = _bessel_i0(beta * math.sqrt(1.0 - ratio * ratio)) / window_norm
        ideal.append(sinc * window)
    scale = 8192 * BINS / (2 * math.fsum(ideal))
    return [min(8191, max(-8192, round_half_up(value * scale))) for value in ideal]


def full_taps(coef):
    return list(coef) + list(coef)[::-1]


# TWIDDLES
def twiddle_table():
    w_re = [round_half_up(TWIDDLE_ONE * math.cos(2 * math.pi * i / BINS)) for i in range(BINS)]
    w_im = [round_half_up(-TWIDDLE_ONE * math.sin(2 * math.pi * i / BINS)) for i in range(BINS)]
    return w_re, w_im


W_RE, W_IM = (np.array(table, dtype=np.int64) for table in twiddle_table())


# FIR
def fir_frame(history, coef, S, counters=None):
    """FIR outputs u[0..255] of the frame whose hop-completing sample is S.

    history holds the 1,536 slots as (i, q) rows, slot c mod 1536 for sample c,
    as they stand once sample S is written.
    """
    history = np.asarray(history, dtype=np.int64)
    taps = np.array(full_taps(coef), dtype=np.int64)
    k = np.arange(BINS)[:, None]
    m = np.arange(BRANCH_TAPS)[None, :]
    weights = taps[k + BINS * m]
    slots = (S - k - BINS * m) % SLOTS
    acc_i = (weights * history[slots, 0]).sum(axis=1)
    acc_q = (weights * history[slots, 1]).sum(axis=1)
    u_i = _saturate((acc_i + FIR_ROUND) >> FIR_SHIFT, counters, "fir")
    u_q = _saturate((acc_q + FIR_ROUND) >> FIR_SHIFT, counters, "fir")
    return u_i, u_q


# FFT
def _butterfly(x0_re, x0_im, x1_re, x1_im, counters):
    sum_re = _saturate((x0_re + x1_re + 1) >> 1, counters, "butterfly")
    sum_im = _saturate((x0_im + x1_im + 1) >> 1, counters, "butterfly")
    diff_re = _saturate((x0_re - x1_re + 1) >> 1, counters, "butterfly")
    diff_im = _saturate((x0_im - x1_im + 1) >> 1, counters, "butterfly")
    return sum_re, sum_im, diff_re, diff_im


def fft256(v_i, v_q, counters=None):
    """Radix-2^2 transform of v[0..255], scaled by 1/256, in position order.

    Position p holds bin bitrev8(p).
    """
    re = np.array(v_i, dtype=np.int64)
    im = np.array(v_q, dtype=np.int64)
    for t in range(4):
        length = BINS >> (2 * t)
        quarter = length // 4
        re = re.reshape(-1, 2, 2, quarter)
        im = im.reshape(-1, 2, 2, quarter)

        # stage 2t+1, span L/2
        s_re, s_im, d_re, d_im = _butterfly(re[:, 0], im[:, 0], re[:, 1], im[:, 1], counters)
        y_re = np.stack([s_re, d_re], axis=1)
        y_im = np.stack([s_im, d_im], axis=1)

        # times -j on y[1,1,c]
        rotated_re = y_im[:, 1, 1].copy()
        rotated_im = _saturate(-y_re[:, 1, 1], counters, "minus_j")
        y_re[:, 1, 1] = rotated_re
        y_im[:, 1, 1] = rotated_im

        # stage 2t+2, span L/4
        s_re, s_im, d_re, d_im = _butterfly(y_re[:, :, 0], y_im[:, :, 0],
                                            y_re[:, :, 1], y_im[:, :, 1], counters)
        re = np.stack([s_re, d_re], axis=2)
        im = np.stack([s_im, d_im], axis=2)

        # twiddle after pairs 0 to 2
        if t < 3:
            a = np.arange(2).reshape(1, 2, 1, 1)
            b = np.arange(2).reshape(1, 1, 2, 1)
            c = np.arange(quarter).reshape(1, 1, 1, quarter)
            index = (4 ** t * c * (a + 2 * b)) % BINS
            w_re = W_RE[index]
            w_im = W_IM[index]
            product_re = re * w_re - im * w_im
            product_im = re * w_im + im * w_re
            re = _saturate((product_re + TWIDDLE_ROUND) >> TWIDDLE_SHIFT, counters, "twiddle")
            im = _saturate((product_im + TWIDDLE_ROUND) >> TWIDDLE_SHIFT, counters, "twiddle")
    return re.reshape(BINS), im.reshape(BINS)


# CORDIC AND FIELD STRENGTH
def cordic(i, q):
    """Magnitude (with the CORDIC gain) and 16-bit phase of the bin (i, q)."""
    if i < 0:
        x, y, z = -i, -q, HALF_TURN
    else:
        x, y, z = i, q, 0
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        if not (-CORDIC_LIMIT <= x < CORDIC_LIMIT and -CORDIC_LIMIT <= y < CORDIC_LIMIT):
            raise OverflowError(f"CORDIC register beyond 18 bits for ({i}, {q})")
    return x, z % 65536


def field_strength(magnitude):
    if magnitude == 0:
        return 0
    exponent = magnitude.bit_length() - 1
    mantissa = ((magnitude << 4) >> exponent) & 15
    return min(255, (exponent * FS_OCTAVE + FS_MANTISSA[mantissa]) >> 10)


# DETECTOR
def _to_signed16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def _to_signed8(value):
    return ((value + 128) & 0xFF) - 128


def _average(average, value, shift):
    return average + ((value - average) >> shift)


def split_offsets(offset_register):
    """(FM_OFFSET, AM_OFFSET) of an FS_OFFSET value, each signed."""
    return _to_signed8(offset_register & 0xFF), _to_signed8((offset_register >> 8) & 0xFF)


def offset_strength(fs, offset, counters=None):
    """Field strength with the band's offset added, clamped to 0 to 255."""
    total = fs + offset
    if counters is not None and not 0 <= total <= 255:
        path = "fs_floor" if total < 0 else "fs_ceiling"
        counters[path] = counters.get(path, 0) + 1
    return min(255, max(0, total))


def split_shifts(shift_register):
    """(s_env, s_dev, s_noise) from a SHIFT_FM or SHIFT_AM value."""
    return shift_register & 15, (shift_register >> 4) & 15, (shift_register >> 8) & 15


def make_record(bin_index, fs, i, q):
    return (bin_index << 40) | (fs << 32) | ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def split_record(record):
    """(bin, fs, i, q) of a 48-bit record, i and q signed."""
    return ((record >> 40) & 0xFF, (record >> 32) & 0xFF,
            _to_signed16(record & 0xFFFF), _to_signed16((record >> 16) & 0xFFFF))


def detect_frame(position_i, position_q, state, odd, shift_register, counters=None, offset=0):
    """Records and snapshots of one frame from the FFT output in position order.

    state is a list of 256 [prev_phase, avg_env, avg_dev, avg_noise] rows,
    indexed by bin and updated in place. offset is the signed field-strength
    offset of the frame's band. Returns the 256 records and the 256
    (bin, snapshot) pairs, both in position order.
    """
    s_env, s_dev, s_noise = split_shifts(shift_register)
    records = []
    snapshots = []
    for p in range(BINS):
        bin_index = bitrev8(p)
        i = int(position_i[p])
        q = int(position_q[p])

        # odd-frame correction
        if odd and bin_index & 1:
            negated_i = sat16(-i)
            negated_q = sat16(-q)
            if counters is not None:
                counters["odd_negate"] = (counters.get("odd_negate", 0)
                                          + (negated_i != -i) + (negated_q != -q))
            i, q = negated_i, negated_q

        magnitude, phase = cordic(i, q)
        fs = offset_strength(field_strength(magnitude), offset, counters)

        # state update
        prev_phase, avg_env, avg_dev, avg_noise = state[bin_index]
        env = magnitude >> 1
        dev = abs(env - avg_env)
        dphi = _to_signed16(phase - prev_phase)
        noise = (dphi * dphi) >> 15
        avg_env = _average(avg_env, env, s_env)
        avg_dev = _average(avg_dev, dev, s_dev)
        avg_noise = _average(avg_noise, noise, s_noise)
        state[bin_index] = [phase, avg_env, avg_dev, avg_noise]

        records.append(make_record(bin_index, fs, i, q))
        snapshot = (fs << 8) | (min(15, avg_dev >> 8) << 4) | min(15, avg_noise >> 8)
        snapshots.append((bin_index, snapshot))
    return records, snapshots


# SESSION
@dataclass
class Settings:
    ctrl: int
    shift_fm: int
    shift_am: int
    fs_offset: int = 0

    @property
    def mode(self):
        return (self.ctrl >> 1) & 1

    @property
    def snap_period(self):
        return (self.ctrl >> 4) & 15

    @property
    def shift(self):
        return self.shift_am if self.mode else self.shift_fm

    def band_offset(self, fs_offset=None):
        """Signed offset of the frame's band, from fs_offset or the one in the settings."""
        fm_offset, am_offset = split_offsets(self.fs_offset if fs_offset is None else fs_offset)
        return am_offset if self.mode else fm_offset


@dataclass
class Session:
    frames: list = field(default_factory=list)          # 256 records per frame, output order
    hop_samples: list = field(default_factory=list)     # S of every frame
    quality: list = field(default_factory=lambda: [None] * (BINS * QUALITY_SLOTS))
    snap_count: int = 0
    history: np.ndarray = None
    state: list = None

    def quality_words(self):
        """The two quality memories as 256 64-bit words each, unwritten slots as 0."""
        words = [[0] * BINS, [0] * BINS]
        for index, value in enumerate(self.quality):
            if value is not None:
                bin_index, slot = divmod(index, QUALITY_SLOTS)
                words[slot // 4][bin_index] |= value << (16 * (slot % 4))
        return words


def run_session(samples, coef, settings, counters=None, fs_offsets=None):
    """All frames of one session, from its first captured sample on.

    samples is a sequence of (i, q) pairs, sample c = 0 first. Every hop is
    taken to complete without overrun. fs_offsets holds the FS_OFFSET value in
    force at each frame start, frame 0 first; without it every frame takes
    settings.fs_offset.
    """
    session = Session()
    session.history = np.zeros((SLOTS, 2), dtype=np.int64)
    session.state = [[0, 0, 0, 0] for _ in range(BINS)]
    for c, (i, q) in enumerate(samples):
        session.history[c % SLOTS] = (i, q)
        if c % HOP != HOP - 1 or c < SLOTS - 1:
            continue

        frame = len(session.frames)
        hop = (c + 1) // HOP
        u_i, u_q = fir_frame(session.history, coef, c, counters)
        position_i, position_q = fft256(u_i[::-1], u_q[::-1], counters)
        fs_offset = None if fs_offsets is None else fs_offsets[frame]
        records, snapshots = detect_frame(position_i, position_q, session.state, hop & 1, settings.shift,
                                          counters, settings.band_offset(fs_offset))
        session.frames.append(records)
        session.hop_samples.append(c)

        if frame % (settings.snap_period + 1) == 0:
            slot = session.snap_count % QUALITY_SLOTS
            for bin_index, snapshot in snapshots:
                session.quality[QUALITY_SLOTS * bin_index + slot] = snapshot
            session.snap_count += 1
    return session
