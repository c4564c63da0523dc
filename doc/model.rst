Reference model
===============

The reference model is a bit-exact Python description of the datapath, from
the captured samples to the east-edge records and the quality memory. It
follows the Arithmetic section of the specification step by step, in integer
arithmetic, so every record the testbench sees can be compared word for word.
It needs Python 3.11 or later and numpy, nothing else.

Functions
---------

The model lives in ``model/nyanza_model.py``. Its functions take and return
plain integers and numpy arrays, so a testbench script can check one unit at a
time.

.. list-table::
   :header-rows: 1

   * - function
     - input
     - result
   * - ``prototype()``
     - none
     - the 768 unique 14-bit taps of the test prototype
   * - ``fir_frame(history, coef, S)``
     - 1,536 history slots as ``(i, q)`` rows, the 768 taps, the hop sample
     - ``u_i[k]``, ``u_q[k]`` for bins 0 to 255
   * - ``fft256(v_i, v_q)``
     - ``v[n] = u[255 - n]``
     - the transform in position order, position ``p`` holding bin
       ``bitrev8(p)``
   * - ``cordic(i, q)``
     - a corrected bin
     - magnitude and 16-bit phase
   * - ``field_strength(M)``
     - a magnitude
     - the 8-bit field strength
   * - ``offset_strength(fs, offset)``
     - a field strength and the band's signed offset
     - ``fs'``, clamped to 0 to 255
   * - ``detect_frame(...)``
     - the FFT output, the 256 state rows, frame parity, shifts and the
       band's offset
     - 256 records and 256 snapshots in position order, state updated
   * - ``run_session(samples, coef, settings, fs_offsets)``
     - the samples of one session from ``c = 0``, the taps, ``CTRL``, shifts
       and ``FS_OFFSET``, and optionally the ``FS_OFFSET`` in force at each
       frame start
     - the records of every frame, the quality image, ``SNAP_COUNT``, the
       final history and detector state

Every function that saturates takes an optional ``counters`` dictionary and
counts the values it clamped, per path (``fir``, ``butterfly``, ``minus_j``,
``twiddle``, ``odd_negate``, and ``fs_floor`` and ``fs_ceiling`` for the two
ends of the offset clamp). ``run_session`` assumes that every hop starts a
frame, as it does when hops are at least 704 cycles apart. It models neither
overruns, nor a second session, nor a change of settings within a session
other than ``FS_OFFSET``. Without ``fs_offsets`` every frame takes the
``FS_OFFSET`` of the settings, which is 0 unless given, and the results are
those of release 1.1.

Test prototype
--------------

The specification leaves the coefficients to the host. For the cases we use a
Kaiser-windowed sinc (beta 7) with its 6 dB edge at half a bin spacing, scaled
so that the branch sums average 8192, rounded half up and clamped to 14 bits.
The four largest unique taps clamp at 8191. The result has branch sums from
8187 to 8197 and at least 72.9 dB of stop band from one bin spacing on. A
one-sided cutoff at a full bin spacing is not possible with these gains,
because its centre taps would need about 16,384.

Running
-------

``python3 model/gen_cases.py`` writes the cases under ``tests/cases/``.
``python3 model/check_model.py`` runs the model's own checks and exits with 1
if any fails or cannot run. One of its checks regenerates every case and
compares it with the files in ``tests/cases/``, so stale case files fail it.
The random data comes from a 64-bit linear congruential generator in the
script with fixed seeds, so the cases do not depend on the numpy version.

Case files
----------

Every file is readable by ``$readmemh``. Its first line is a comment, and
numbers are hexadecimal without a prefix.

.. list-table::
   :header-rows: 1

   * - file
     - lines after the comment
     - content
   * - ``coef.hex``
     - 768
     - ``h[0..767]``, 16-bit two's complement
   * - ``input.hex``
     - N
     - ``{q[11:0], i[11:0]}``, sample ``c = 0`` first
   * - ``settings.hex``
     - 5
     - ``CTRL``, ``SHIFT_FM``, ``SHIFT_AM``, N, F (32 bits each)
   * - ``records.hex``
     - 256 F
     - the 48-bit records in output order, frame after frame
   * - ``quality.hex``
     - 2,048
     - line ``8 bin + slot``: ``1`` and the snapshot if the slot was written
       in the case, otherwise ``00000``
   * - ``expect_bin.hex``
     - 1
     - tone case only, the bin that must be largest
   * - ``offset.hex``
     - F
     - offset cases only, the ``FS_OFFSET`` in force at each frame start,
       frame 0 first (32 bits each)

N is a multiple of 128 and every case has F = N / 128 - 11 frames. The
quality memory is never cleared, so the testbench compares only the slots
marked written.

Cases
-----

All cases use the test prototype.

.. list-table::
   :header-rows: 1

   * - case
     - CTRL, SHIFT_FM, SHIFT_AM
     - N
     - F
     - content and what it exercises
   * - ``fm``
     - 0x01, 0x432, 0x619
     - 2,944
     - 12
     - Four FM carriers (bins 10, 37.3, 195.5 and 100.25, amplitudes 1,100
       down to 40) and noise. A snapshot is taken every frame, so the slot
       ring wraps.
   * - ``am``
     - 0x23, 0x0B7, 0x351
     - 2,944
     - 12
     - Three AM carriers (bins 20, 71.5 and 226) and noise. ``SHIFT_FM`` is
       set but unused, and only slots 0 to 3 are written.
   * - ``fullscale``
     - 0x11, 0x000, 0xFFF
     - 3,456
     - 16
     - Every FIR output of frame 1 (odd) saturates into a full-scale square
       wave at bin 5, which gives stage-1 differences of 32,768 and saturated
       twiddle products. The input is zero from sample 1,664 on, so frames 13
       to 15 are all zero. The shifts are 0.
   * - ``tone``
     - 0x01, 0x333, 0x000
     - 1,920
     - 4
     - ``1500 exp(+j 2 pi 10 c / 256)``, a station ten bins above the
       centre. Bin 10 must be the largest, whatever the model gives.
   * - ``workload``
     - 0x21, 0xF5A, 0x222
     - 4,480
     - 24
     - FM and AM carriers, a sweep from bin 130 to 190 and bursts of
       impulsive noise, for the sustained run. The noise average uses shift
       15.
   * - ``phases``
     - 0xF3, 0x444, 0x826
     - 3,072
     - 13
     - Independent random I and Q within +-700. Every history block ``B``
       from 0 to 5 and both frame parities occur, and a wrong tap order
       changes every bin.
   * - ``offset_fm``
     - 0x01, 0xF5A, 0x222
     - 2,048
     - 5
     - The first 2,048 samples of ``workload``, with ``FS_OFFSET`` 0x807F,
       0x7F80, 0x01FF, 0xA664 and 0x409C in frames 0 to 4 (FM offsets +127,
       -128, -1, +100 and -100).
   * - ``offset_am``
     - 0x03, 0x000, 0x543
     - 1,920
     - 4
     - Tones at bins 20, 50.5 and -70 (amplitudes 1,100, 700 and 60), with
       ``FS_OFFSET`` 0x7F80, 0x807F, 0xFF01 and 0x64B3 (AM offsets +127,
       -128, -1 and +100).

Checks
------

``check_model.py`` reports the following on the current model.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - tables against their formulas (CORDIC angles, log table, 12,330,
       twiddles)
     - equal
   * - prototype symmetry, range, branch sums, response
     - symmetric, -865 to 8191, 8187 to 8197, -6.02 dB at half a bin
   * - FFT against ``numpy.fft.fft(v) / 256`` in ``bitrev8`` order, 200
       random vectors within +-22,992
     - at most 2.55 LSB apart (limit 4)
   * - tone case
     - bin 10 largest in every frame, every other bin at least 70.6 dB below
       (limit 20 dB)
   * - CORDIC magnitude against ``1.6468 |z|``
     - within 7.2 LSB (limit 12)
   * - CORDIC phase against the angle, in 1/65,536 turn
     - 34.2 at ``|z|`` = 1,000 and 6.4 at 46,000 (limit ``11 + 76,007 / |z|``)
   * - field strength against ``40 log10(M) - 0.876``
     - within 0.876 steps for every M from 1 to 76,316
   * - offset clamp, ``fs`` of 0 to 194 with offsets at and beyond both
       ends, and the two signed halves of ``FS_OFFSET``
     - equal to the rule of the specification
   * - ``tone`` (FM) and ``am`` (AM) with an offset in the other band, then
       in their own
     - unchanged, then changed
   * - odd-frame correction, bin-centred tones at bins 10 and 11
     - phase steps between frames below 0.0001 rad; without the correction,
       bin 11 steps by pi
   * - saturation in ``fullscale``
     - FIR 1,290, butterfly 153, twiddle 158 clamped values
   * - all-zero frames in ``fullscale``
     - frames 13, 14 and 15
   * - history blocks and parities in ``phases``
     - every ``B`` from 0 to 5, odd and even ``h``
   * - ``am`` with another ``SHIFT_FM`` and another ``SHIFT_AM``
     - unchanged and changed
   * - offset cases against the same input with no offset
     - only ``fs`` differs in records and snapshots, by the band's offset and
       the clamp, and the other band's offset would change every record
   * - offset cases, what they reach
     - FM and AM offsets of both signs, both halves nonzero in every frame,
       and 493 and 391 bins clamped at 0 and 6 and 6 at 255
   * - snapshot slots per case
     - slots ``n mod 8`` for every counted snapshot
   * - case files
     - equal to a fresh run of the model

We made the checks fail once on a broken model, to see that they can. A
twiddle index of ``c (2a + b)`` failed the FFT, tone and case-file checks, a
disabled odd-frame correction failed the phase and case-file checks, and a
reversed CORDIC angle step failed the CORDIC and case-file checks. A sum
that wrapped to 8 bits instead of clamping at 0, or at 255, failed the clamp
check, an offset taken from the other band or not applied at all failed the
band check, and halves read as unsigned failed the clamp check. Each of
these also failed the check of the offset cases against the plain run and
the case-file check, as did an offset taken from the previous frame and a
snapshot that kept the plain ``fs``. Halves read as unsigned failed the
coverage check of the offset cases too.

Negations that never saturate
-----------------------------

Two negations in the specification never clamp, and the ``saturation`` check
shows why by propagating value ranges through the FFT. A difference of two
16-bit values, rounded half up and halved, lies in [-32767, 32767]. The -j
step only negates such a difference, so ``sat16`` there has no effect. An odd
bin starts from a stage-1 difference, and at every later pair the position
with ``c = 0`` passes the twiddle of index 0, which maps only -32768 to
-32768. Odd bins therefore never hold -32768, and the odd-frame negation
never clamps either. Field strength stays at or below 194, so ``sat8u`` never
clamps. No case can reach these three clamps, so mutants in them cannot be
killed.

Not covered
-----------

- The coefficient -8192 and coefficients other than the test prototype.
- Overruns, a second session and settings other than ``FS_OFFSET`` changed
  within a session. The testbench derives those results from the
  specification.
