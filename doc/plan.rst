Nyanza-PFB specification
========================

Nyanza-PFB is the band-capture scanner of the car-radio SoC. It takes the
digitizer's complex baseband stream, splits it into 256 bins with a
2x-oversampled polyphase filter bank, and sends one 48-bit record per bin and
frame to the RDS demodulator on the east edge. The host loads coefficients,
sets the scanner up and reads the quality history over AHB-Lite on the north
edge. The block is one flat hard macro, ``nyanza_pfb``, on IHP SG13G2. From
release 2.0 the full-size layout is closed at 160 MHz at the slow corner and
signed off in two grades, the standard grade at 140.8 MHz and the fast grade
at 160 MHz. From release 3.0 a compact derivative of the same netlist, in a
smaller 1.6:1 die, is closed and signed off at 140.8 MHz (Compact outline).

The ports, registers and host-visible ordering rules are in the interface
specification (``doc/interface.rst``). This document gives the function, the
arithmetic, the schedule, the units, the clocking and the floorplan.

Data flow
---------

The FM stream runs at 25.6 MS/s, one sample every 5.5 cycles of ``clk_core``.
The LW/MW stream runs at 2.304 MS/s. Both are processed identically: the
hardware only sees a valid-qualified sample stream, and ``MODE`` selects the
detector's averaging constants.

A hop is 128 samples (half the FFT length). Every hop that completes while
the scanner runs starts one frame: 256 FIR outputs, one 256-point FFT, and 256
detector results and records. At the FM rate a hop lasts 704 cycles, which is
the sustained frame period.

Sessions and sample numbering
-----------------------------

A session starts when ``RUN`` is set. The scanner first waits until no frame
is in flight, then clears the detector state (256 cycles), then captures
samples. The first captured sample of the session has number ``c = 0``.
Samples are captured only while ``RUN`` is 1.

* Sample ``c`` is stored in slot ``p = c mod 1536``.
* Sample ``c`` completes a hop when ``c mod 128 = 127``. Its hop number is
  ``h = (c + 1) / 128``.
* A hop with ``c >= 1535`` (the history is full) starts a frame, unless the
  previous frame started less than 704 cycles earlier (overrun, see below).
  The first frame of a session therefore has ``h = 12``.
* The hop-completing sample of a frame is written ``S``.

A frame is odd when its ``h`` is odd. Because 1536 is a multiple of 256,
``h mod 2`` is bit 7 of ``(S mod 1536) + 1``.

Arithmetic
----------

All values are two's complement unless called unsigned. ``>>`` is an
arithmetic (flooring) shift. ``sat16(x)`` clamps to [-32768, 32767] and
``sat8u(x)`` to [0, 255].

Prototype and coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~~

The prototype has 1,536 taps ``h[0..1535]`` with ``h[n] = h[1535 - n]``. The
host loads the 768 unique taps ``h[0..767]`` as 14-bit values. The block never
checks their content.

FIR
~~~

For bin ``k`` (0 to 255) of the frame with hop sample ``S``:

.. code-block:: text

   acc_i[k] = sum over m = 0..5 of  h[k + 256 m] * x_i[S - k - 256 m]
   acc_q[k] = sum over m = 0..5 of  h[k + 256 m] * x_q[S - k - 256 m]
   u_i[k]   = sat16((acc_i[k] + 256) >> 9)
   u_q[k]   = sat16((acc_q[k] + 256) >> 9)

where ``h[n]`` for ``n >= 768`` is ``h[1535 - n]``. Each product is 12 x 14
bits and the sum of six fits 28 bits. The shift of 9 gives a gain of 16 for a
branch whose six taps sum to 8192, so a full-scale input reaches full scale at
the FIR output. The FIR computes bins in descending order, 255 first.

A result is clipped when ``sat16`` changes its ``u_i`` or its ``u_q``. From
release 3.1 every clipped result sets ``STATUS.CLIPPED`` (interface
specification, section Clip status). Saturation later in the chain does
not.

FFT
~~~

The FFT takes the FIR outputs in arrival order ``v[n] = u[255 - n]``,
``n = 0..255``, and computes the forward transform
``X[b] = sum over n of v[n] exp(-j 2 pi b n / 256)``, scaled by 1/256, as a
radix-2² decimation-in-frequency pipeline. With ``v`` in arrival order, a tone
``exp(+j 2 pi q t / 256)`` at the input peaks in bin ``b = q``, so a station
above the centre frequency lands in a bin above 0 (and one below it in a bin
above 128).

The eight radix-2 stages are four stage pairs ``t = 0..3``. Pair ``t`` works on
blocks of ``L = 256 / 4^t`` consecutive positions. Within a block, position
``i = a (L/2) + b (L/4) + c`` with ``a, b`` in {0, 1} and ``0 <= c < L/4``.

.. code-block:: text

   stage 2t+1 (span L/2):  y[0,b,c] = sat16((x[0,b,c] + x[1,b,c] + 1) >> 1)
                           y[1,b,c] = sat16((x[0,b,c] - x[1,b,c] + 1) >> 1)
   trivial twiddle:        y[1,1,c] = (Im y[1,1,c], sat16(-Re y[1,1,c]))     (times -j)
   stage 2t+2 (span L/4):  z[a,0,c] = sat16((y[a,0,c] + y[a,1,c] + 1) >> 1)
                           z[a,1,c] = sat16((y[a,0,c] - y[a,1,c] + 1) >> 1)
   twiddle, t = 0..2:      z[a,b,c] = z[a,b,c] * W[(4^t c (a + 2 b)) mod 256]

Each radix-2 stage rounds half up and saturates, as the differences of two
16-bit values need 17 bits. A rounded half sum never leaves the 16-bit range,
and a rounded half difference is never below -32767, so the trivial twiddle's
negation never saturates. The twiddle table holds the 16-bit values

.. code-block:: text

   W_re[i] = floor(32767 cos(2 pi i / 256) + 0.5)
   W_im[i] = floor(-32767 sin(2 pi i / 256) + 0.5)

and a twiddle multiply of ``x_re + j x_im`` gives

.. code-block:: text

   re = sat16((x_re W_re - x_im W_im + 16384) >> 15)
   im = sat16((x_re W_im + x_im W_re + 16384) >> 15)

Every value after stages 2, 4 and 6 passes through the multiplier, index 0
included. Saturation is reached by full-scale antiphase inputs (a difference
of 32,768) and after a 45-degree twiddle (up to 46,340).

The output leaves in position order ``p = 0..255``. Position ``p`` holds bin
``b = bitrev8(p)``. Bin ``b`` is odd exactly when ``p >= 128``.

Odd-frame correction
~~~~~~~~~~~~~~~~~~~~

The window of frame ``h`` starts at sample ``128 h - 256``, so bin ``b``
carries a phase of ``(-1)^(b h)`` against the session's time origin. On odd
frames every odd bin is negated, ``(I, Q) = (sat16(-I), sat16(-Q))``. All
later processing uses the corrected value.

CORDIC
~~~~~~

Vectoring on the corrected bin ``(I, Q)``, with ``x`` and ``y`` 18 bits wide and
``z`` a 16-bit binary angle (65,536 per turn):

.. code-block:: text

   if I < 0:  x = -I, y = -Q, z = 32768     else:  x = I, y = Q, z = 0
   for i = 0..11:
     if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + A[i]
     else:       x, y, z = x - (y >> i), y + (x >> i), z - A[i]
   magnitude = x          (unsigned, at most 76,316)
   phase     = z mod 65536

   A = 8192 4836 2555 1297 651 326 163 81 41 20 10 5

``A[i] = floor(atan(2^-i) 65536 / (2 pi) + 0.5)``. The shifts in one iteration
use the ``x`` and ``y`` from before it. The magnitude carries the CORDIC gain
of about 1.6468, which the field-strength table absorbs.

Field strength
~~~~~~~~~~~~~~

An 8-bit value in 0.5 dB steps of the magnitude ``M``:

.. code-block:: text

   M = 0:   fs = 0
   else:    e  = floor(log2 M)                       (0 to 16)
            f  = the four bits below the leading one of M, zero-filled
            fs = sat8u((e * 12330 + T[f]) >> 10)

   T = 0 1078 2095 3057 3969 4837 5665 6456 7213 7939 8637 9308 9955 10579 11182 11765

``T[f] = floor(40 log10(1 + f / 16) 1024 + 0.5)`` and 12,330 is
``40 log10(2) 1024`` rounded, the steps of one octave. The magnitude stays
below 2^17, so ``fs`` is at most 194 and the clamp never acts.

Field-strength offset
~~~~~~~~~~~~~~~~~~~~~

Antenna and tuner gain differ between car models, separately on the FM and
the LW/MW paths, so the host can offset the field strength of each band.
``FS_OFFSET`` holds two offsets in two's complement, in the same 0.5 dB steps
as ``fs`` (-128 to +127 steps): ``FM_OFFSET`` for frames with ``MODE`` 0 and
``AM_OFFSET`` for frames with ``MODE`` 1. Every bin of a frame gets

.. code-block:: text

   fs' = min(255, max(0, fs + offset))

with the offset of the frame's band that the sequencer takes at the hop (the
end of cycle 1), as it takes ``MODE`` and the shifts. ``fs'`` replaces ``fs``
in the record and in the snapshot. With both offsets at 0 (their reset value)
``fs' = fs``, and the block gives the outputs of release 1.1 cycle by cycle,
except for transfers to 0x0020, which release 1.1 answers with ERROR. Both ends of the clamp
are reached: ``fs`` of 0 to 194 with an offset of -128 to +127 gives -128 to
321. The offset was added in release 1.2, as an ECO on the release 1.1
layout, and is part of the RTL from release 1.3 on.

Detector state and averages
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bin has one 64-bit state word: ``prev_phase`` in bits 15:0, ``avg_env``
in 31:16, ``avg_dev`` in 47:32 and ``avg_noise`` in 63:48, all unsigned. The
frame's shifts ``s_env``, ``s_dev`` and ``s_noise`` (0 to 15) come from
``SHIFT_FM`` or ``SHIFT_AM`` according to the frame's ``MODE``.

.. code-block:: text

   env       = magnitude >> 1                                   (16 bits)
   dev       = |env - avg_env|                                  (old avg_env)
   dphi      = phase - prev_phase, as a 16-bit signed value     (wraps)
   noise     = (dphi * dphi) >> 15                              (at most 32,768)
   avg_env'  = avg_env   + ((env   - avg_env)   >> s_env)
   avg_dev'  = avg_dev   + ((dev   - avg_dev)   >> s_dev)
   avg_noise'= avg_noise + ((noise - avg_noise) >> s_noise)
   prev_phase' = phase

The differences are 17-bit signed values and the results stay within
[0, 65535]. The phase difference between frames is the high-pass of the
bin's phase, so ``avg_noise`` is the high-pass energy of the phase that
ultrasonic noise raises. ``avg_dev`` follows the envelope deviation that
multipath raises.

Record and snapshot
~~~~~~~~~~~~~~~~~~~

The record of bin ``b`` is ``{b[7:0], fs'[7:0], Q[15:0], I[15:0]}`` with the
corrected ``I`` and ``Q`` and the offset field strength. On a snapshot frame
the quality writer stores

.. code-block:: text

   snapshot = {fs'[7:0], min(15, avg_dev' >> 8)[3:0], min(15, avg_noise' >> 8)[3:0]}

for each bin, in slot ``n mod 8``, where ``n`` counts the snapshots of the
session from 0. A countdown decides which frames are snapshot frames. It is 0
at the session's first frame. A frame whose countdown is 0 is a snapshot
frame and loads the countdown with the ``SNAP_PERIOD`` in force at its frame
start, and any other frame decrements it. With a constant period, frame ``f``
(counted from 0) is a snapshot frame when ``f mod (SNAP_PERIOD + 1) = 0``.
Only frames that start count, so a hop lost to an overrun is not counted.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - word layout
   * - history 0, 1, 2
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - slot ``p`` is in memory ``(p div 256) mod 3``, word ``p mod 256``, bits
       23:0 when ``p div 256 < 3`` and 47:24 otherwise; a sample is
       ``{q[11:0], i[11:0]}``
   * - coefficients
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - word ``w`` holds ``h[w]`` in 13:0, ``h[w + 256]`` in 27:14 and
       ``h[w + 512]`` in 41:28; bits 47:42 are written as 0
   * - FFT delay
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - delay lines of stages 1 (128) and 2 (64), two 32-bit samples a word
   * - detector state
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - word ``b`` is bin ``b``'s state
   * - quality 0, 1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - word ``b`` of quality 0 holds slots 0 to 3 of bin ``b`` (slot ``s`` in
       bits ``16 s + 15 : 16 s``), quality 1 slots 4 to 7

Each macro sits behind a wrapper (``nyanza_sram_256x48``,
``nyanza_sram_256x64``) that registers every pin and captures the read data in
a register beside the macro. A read requested in cycle ``t`` is available from
the wrapper in cycle ``t + 3`` and stays there until the next read arrives.
The pin registers have no reset, so an access under way when ``rst_core_n``
falls still sees stable pins until the clock edge that samples it. BIST inputs
are tied inactive and ``A_DLY`` is tied to 1. The FFT delay and detector state
memories write whole words, so their ``A_BM`` is tied high with no register.

Only the enable and write pins load in every cycle. The address loads for an
access, the data and mask for a write, and the capture register in the cycle
after a read, each through a clock gate of its own (Clock gating).

One bin's six samples share one word address in the three history memories:
tap ``m`` of bin ``k`` is in block ``(B - m) mod 6`` with
``B = ((S - k) mod 1536) div 256``. Read as ``{mem2.hi, mem1.hi, mem0.hi,
mem2.lo, mem1.lo, mem0.lo}`` (blocks 5 down to 0), the word is reversed and
rotated by ``5 - B`` to put tap 0 first.

Memory port use per frame
-------------------------

.. list-table::
   :header-rows: 1

   * - memory
     - fixed use in a 704-cycle frame
     - other users
   * - history
     - 256 FIR reads on alternate cycles of the 512-cycle pass
     - 128 sample writes, on cycles the FIR does not use; host reads last
   * - coefficients
     - 512 FIR reads, every cycle of the pass
     - host reads and writes, outside the pass
   * - FFT delay
     - stages 1 and 2: one read and one write per two samples each
     - fill writes of the next frame, through a one-word buffer
   * - detector state
     - 256 reads and 256 writes
     - the clear at session start
   * - quality
     - 256 masked writes per snapshot frame
     - host reads

Frame schedule and latency
--------------------------

Cycle 0 is the cycle in which ``in_valid`` carries the hop-completing sample at
the west port. The schedule is fixed from that cycle and has no stall.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - hop-completing sample at the port
   * - 1
     - sample registered; hop detected
   * - 2
     - frame start
   * - 3 + 2 j
     - history read for bin ``255 - j``
   * - 12 + 2 j
     - FIR output ``j`` enters the FFT
   * - 542 + 2 p
     - FFT output at position ``p``
   * - 557 + 2 p
     - record of position ``p`` at the east port
   * - 1,067
     - last record, the constant in the ``LATENCY`` register

The FIR takes nine cycles from a history read to its output, the FFT 530
cycles from its first input to its first output (510 of them waiting for the
last input), and the detector 15. That leaves 33 cycles of the 1,100-cycle
limit unused.

A clipped FIR result sets ``STATUS.CLIPPED`` at the end of the cycle in which
it enters the FFT. The sequencer sees the hop in cycle 1 and starts the frame
in cycle 2, the FIR reads the history for bin ``255 - j`` in cycle ``3 + 2 j``,
and its output register holds that result nine cycles later, with a clip
register beside it that is loaded from the same sum. The last result (bin 0,
``j`` = 255) therefore enters the FFT in cycle 522, and every clip of a frame
is in ``STATUS`` by the end of cycle 522. That is 545 cycles before the end of
cycle 1,067, in which the frame's last record is at the east port. Records,
the latency and the frame period stay as they were.

The schedule needs hops at least 704 cycles apart and samples at least five
cycles apart. A hop that completes less than 704 cycles after the hop that
started the previous frame is an overrun: its frame is skipped and
``STATUS.OVERRUN`` is set.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_input``
     - ``nyanza_input``
     - port registers, sample count, history memories and their arbitration
   * - ``u_sequencer``
     - ``nyanza_sequencer``
     - session states, frame start, overrun, per-frame settings
   * - ``u_fir``
     - ``nyanza_fir``
     - history read, lanes, coefficient memory
   * - ``u_fft``
     - ``nyanza_fft``
     - radix-2² SDF FFT and its delay memory
   * - ``u_detector``
     - ``nyanza_detector``
     - odd-frame correction, CORDIC, field strength, state memory, record
   * - ``u_quality``
     - ``nyanza_quality``
     - snapshot writes and the quality memories
   * - ``u_host``
     - ``nyanza_host``
     - AHB-Lite slave, host crossing, register file, interrupt

Unit boundaries
---------------

All units run on ``clk_core`` with the synchronized reset ``rst_n``
(asynchronous assertion), except the AHB side of ``u_host``. Every stream
below carries one value every two cycles while it runs, exactly, and its
first value is marked by ``first``. Each unit's latency is a fixed number of
cycles that no setting or data changes.

Capture (``u_input``)
  ``in_valid``, ``in_i`` and ``in_q`` are registered at the port. While
  ``capture_enable`` is 1, each registered sample is captured:
  ``sample_valid`` pulses in the cycle after the port cycle, with
  ``sample_slot`` = ``c mod 1536`` and ``history_full`` = 1 when
  ``c >= 1535``. A sample registered in the cycle of ``capture_restart``
  (one cycle), or the first one after it, has ``c = 0``. The sample is written to its history slot within two cycles, in a
  cycle without ``fir_read``. ``fir_read`` with ``fir_address`` reads the same
  word of all three history memories, and ``history_word`` =
  ``{mem2, mem1, mem0}`` is valid three cycles later (a host read can change
  one memory's part from the cycle after). ``fir_read`` never comes in two consecutive cycles. Host reads take
  the remaining cycles: ``host_req`` is held with ``host_address`` (the slot)
  until ``host_ack`` pulses with ``host_rdata`` = ``{q, i}``.

Sequencer (``u_sequencer``)
  Runs the session states (idle, wait for no frame in flight, clear, capture).
  A captured sample with ``sample_slot mod 128 = 127`` and ``history_full``
  completes a hop. If the previous frame started at least 704 cycles before
  the frame start that this hop would give, ``frame_start`` pulses in the next
  cycle (cycle 2) with ``frame_slot`` = ``S mod 1536``; otherwise
  ``overrun_event`` pulses. ``frame_odd``, ``frame_shift`` (``{s_noise,
  s_dev, s_env}``), ``frame_offset`` (the band's 8-bit offset) and
  ``frame_snapshot`` are updated at ``frame_start`` and held until the next
  one. The detector takes them with its first input of
  the frame, which comes less than 704 cycles after the frame start.
  ``clear_start`` (one cycle) starts the state clear, and ``clear_busy`` is 1
  until it ends. ``detector_busy`` is 1 while any bin is in the detector.

FIR (``u_fir``)
  On ``frame_start`` it reads the history for bins 255 down to 0, one bin
  every two cycles, and the coefficient words ``k`` and ``255 - k`` for bin
  ``k``, and sends ``u[255]`` first on ``out_*``. Host accesses to the
  coefficient memory (``host_req`` held until ``host_ack``; ``host_address``
  is the tap index 0 to 767) are not taken from ``frame_start`` (cycle 2) to
  the pass's last coefficient read (cycle 514), so they wait for the end of a
  running pass. A write taken before ``frame_start`` is used by that pass. ``FIR_LANES`` (3 to 6)
  sets the number of lanes. From release 3.1 ``out_clipped`` is 1 beside a
  result whose ``I`` or ``Q`` was saturated.

FFT (``u_fft``)
  Takes the FIR stream and sends the transform in position order on
  ``out_*``, with ``out_position`` = ``p``. Frames arrive at least 704 cycles
  apart, at either cycle parity.

Detector (``u_detector``)
  Takes the FFT stream and sends one record per bin on ``record_*``,
  registered at the output. ``record_last`` pulses with a frame's last
  record. The offset is added and clamped in the cycle that loads the
  record register, so the record leaves in the same cycle as without it. On
  snapshot frames it sends ``snapshot_*`` for each bin, with
  ``snapshot_last`` on the last one. It holds the state memory and clears it
  (all words to zero) on ``clear_start``.

Quality writer (``u_quality``)
  Writes each snapshot to slot ``n mod 8`` of its bin with the bit mask, and
  counts ``n`` up after ``snapshot_last``. ``session_restart`` sets ``n`` to 0.
  ``snap_count`` is ``n``. Host reads (``host_address`` = ``{bin, slot}``)
  take the cycles without a snapshot write.

Host (``u_host``)
  AHB-Lite slave on ``hclk``, the crossing to ``clk_core``, the register file
  on ``clk_core`` and ``irq``. It decodes host accesses to the three memory
  ports above. From release 3.1 a FIR result with ``out_valid`` and
  ``out_clipped`` both 1 sets ``STATUS.CLIPPED``.

Size
----

Trial synthesis counted the units one by one, with ``FIR_LANES`` at 3. The
multipliers dominate, because the kit has no full-adder cell and every adder
bit costs three cells or more.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - first estimate
     - flops
   * - FFT
     - 16,861
     - 11,500
     - 3,563
   * - FIR
     - 8,411
     - 6,000
     - 938
   * - detector
     - 6,615
     - 5,300
     - 1,779
   * - capture
     - 991
     - 600
     - 543
   * - host
     - 873
     - 1,800
     - 213
   * - quality writer
     - 742
     - 400
     - 441
   * - sequencer and reset
     - 195
     - 400
     - 50
   * - total
     - 34,787
     - 26,300
     - 7,527

Our estimate is therefore 35,000 synthesized cells and about 43,000 placed,
after scan, the clock trees, 170 register clones and repair. The FFT holds
2,016 flops of delay line and three twiddle multipliers of about 4,000 cells
each. Six lanes would add about 6,000 cells without changing the frame rate,
so the lane count stays at three.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - domain
   * - ``clk_core``
     - 7.102 ns (140.8 MHz), fast grade 6.25 ns (160 MHz)
     - 0.21 / 0.05 ns
     - everything but the AHB side of the host
   * - ``hclk``
     - 10.416 ns (96 MHz)
     - 0.31 / 0.05 ns
     - AHB slave and its side of the crossing

Each grade has its own function-mode SDC, which sets ``core_period`` and
sources the part that both grades share. Every core budget and bound follows
``core_period``, and ``hclk``, the port budgets in ns and the shift mode are
the same in both grades. The layout is built with the fast grade's SDC.

The clocks are asynchronous. The crossing is a four-phase request and
acknowledge through two-flop synchronizers, with the request word and the
read data held stable by their senders. Each crossing path is bounded by one
period of its destination clock with ``set_max_delay -ignore_clock_latency``,
and its hold check is false. ``irq`` and the core's ready level cross the
same way.

``rst_core_n`` is asserted asynchronously and released through a two-flop
synchronizer, which ``scan_mode`` bypasses. ``hresetn`` is used directly in
the ``hclk`` domain and timed against ``hclk``. Every clock gate opens while
the core reset is asserted, so the flops behind it are cleared by clock edges
as well as by their reset pins.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - both at their functional periods
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - both at 40 ns (25 MHz)
     - ``scan_mode`` = 1; ``scan_en`` is an input timed against both
       clocks, 10 ns at each end

AM differs from FM only in the spacing of input samples and the detector's
shift set, so one functional mode covers both.

Clock gating
~~~~~~~~~~~~

A register that loads in a cycle whose value nothing uses sits behind a
``nyanza_clock_gate`` (``sg13g2_slgcp_1``), enabled by control that the unit
already has. The gates are placed by hand in the RTL, and synthesis infers
none. Each gate is also opened by ``scan_en`` and while ``rst_core_n`` is
asserted.

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - registers behind them
     - enable
   * - SRAM wrappers, each of eight
     - 3
     - address, write data and mask, read capture
     - an access, a write, the cycle after a read
   * - FIR
     - 4, and one in each lane
     - broadcast taps and coefficients, lane products, pair and output sums
     - the bin pipeline's read flags
   * - FFT front
     - 10
     - stage 1 and 2 pair, word, upper, lower and output registers
     - the stages' slot and memory control
   * - FFT stages 3 to 8
     - 1 each, and one per word in stages 3 to 5
     - delay line and output; each word of the stage 3 to 5 lines
     - a slot; the write pointer at that word
   * - twiddle multipliers
     - 4 each
     - weights and byte products, partial sums, real and imaginary results
     - the slot's valid pipeline
   * - detector
     - 3
     - the bin line, slot registers, the record
     - a bin, a clear or a state access under way; a slot end; a record

A gate's enable is a register output or a few cells of logic after one,
because the gate's clock arrives ahead of its registers' clocks.

The delay lines of FFT stages 3 to 5 (32, 16 and 8 words) are register files
behind the slot clock. A pointer steps on every slot, the word under it is
read through a multiplexer and written in the same edge, so each word loads
once in a line length of slots. Stages 6 to 8 keep shift registers, whose
words all move on every slot.

Timing plan
-----------

- Every SRAM pin is driven by a register in the wrapper and its read data is
  captured by a register beside the macro. The 5.3 ns read path at the slow
  corner therefore meets nothing but that register.
- The FIR's 12 x 14 multiplies are split into two 12 x 7 halves, one per
  stage. Each twiddle multiply takes four cycles: byte products, their sums,
  then round and saturate. The CORDIC does one iteration per stage.
- Registers over 23 loads after placement are cloned, and the copies are
  dealt their loads by position. Together with the scan load no register
  drives more than 24.
- SRAM data and mask inputs need up to 1.05 ns of hold at the slow corner.
  Hold repair runs at both corners with a 0.1 ns margin.

SRAM clocks
~~~~~~~~~~~

The SRAM read path sets the fast grade. At the slow corner the macros take
5.26 to 5.57 ns from ``A_CLK`` to ``A_DOUT`` over their Liberty table, and
the late derate adds 5%. With the capture register's setup of about 0.32 ns
and the setup uncertainty of 0.21 ns, a macro clocked with the registers
leaves 6.25 - 0.21 - 0.32 - 5.57 = 0.15 ns at 160 MHz. The registers' own
spread of 0.2 ns eats that, and at 140.8 MHz there was 0.85 ns more.

The macros' other pins have room to give. Their address, data, mask and
enable inputs had 5.1 ns of setup slack at 140.8 MHz, so over 4 ns at
160 MHz. Every SRAM clock pin is therefore brought ahead of the registers
by design. The aim is 0.15 ns before the mean register arrival at the slow
corner in the placement estimate, which is the spread of the registers
below the mean, so the read capture gains about 0.3 ns against the earliest
capture register and the macro inputs lose 0.15 ns of their 4 ns.

The tree builder balances the SRAM clock pins with the registers, and the
stage's own trim used to delay the SRAM branches by two buffers (0.25 ns).
The trim no longer counts the SRAM pins among the arrivals, so a branch that
holds only an SRAM leaf is not delayed. A branch that holds an SRAM leaf
among registers is still delayed with its registers, and keeping those
SRAMs out of such branches gave a worse register spread after routing
(0.27 ns at sign-off against 0.21 ns). Each SRAM pin is
driven alone by a leaf buffer beside it, and that buffer's input may climb
the tree one net at a time until the pin reaches the aim. A climb is taken
only to a net with a free load whose driver lies within 200 um, since a long
wire on an upper net slowed that net's registers by up to 0.3 ns in a trial,
and never to a planned net above the taps (Upper tree).
The detector state macro sits behind its clock gate, so it climbs inside the
gated branch only. ``reports/sram_clocks.txt`` lists each macro's arrival
before and after. Sign-off does not count the macros in the clock skew, and
no SRAM pin lies on a port path.

Routing and the repairs move the SRAM pins back toward the registers by
0.1 to 0.4 ns. The mend plan on the extracted route therefore climbs again
any SRAM buffer whose pin is less than 0.10 ns ahead of the mean register
arrival, now within 400 um, and the ``clock_mend`` stage reroutes and
extracts the change. The trim plan, which runs on that extraction, balances
the registers that a longer wire slows, and refuses any delay that leaves an
SRAM pin later and less than 0.10 ns ahead. ``mend_plan/plan.txt`` and
``trim_plan/plan.txt`` give the arrivals.

Moving the macro clock earlier helps hold at the macro inputs, and the read
capture keeps a wide hold margin, since the fast corner's clock-to-output is
1.9 ns. The data and mask inputs ask up to 1.05 ns of hold at the slow
corner, where hold repair at its 0.1 ns margin would leave them below
release 1.4's 0.223 ns. The timing ECO therefore puts an
``sg13g2_dlygate4sd1_1`` ahead of every macro input that the slow corner
holds under 0.28 ns or the fast corner under 0.10 ns. The timing ECO's own
hold repair keeps 0.08 ns at both corners, because sign-off read the fast
corner's hold up to 0.04 ns below the stage's extraction.

Port budgets are counted from the mean clock arrival at the registers
(``at_mean_arrival``), so they stay right once the trees are built. The SDC
is sourced again after the clock tree.

Clock transition
~~~~~~~~~~~~~~~~

Both modes hold every pin of both clock trees to a transition of 0.20 ns at
each corner (``set_max_transition -clock_path`` in the SDC part that the two
modes share). The bounds that we derive it from are these:

.. list-table::
   :header-rows: 1

   * - pin or rule
     - slow
     - typical
     - fast
   * - flop and clock gate ``CLK``, characterized input transition
     - 0.019 to 2.507 ns
     - 0.019 to 2.507 ns
     - 0.019 to 2.507 ns
   * - SRAM ``A_CLK``, ``max_transition``
     - 0.595 ns
     - 0.476 ns
     - 0.380 ns
   * - sign-off, slew at register clock pins
     -
     - 150 ps
     -

The trees are slowest at the slow corner, so every bound is taken there. At
the register clock pins the typical slew is at most 0.663 of the slow one,
and the fast slew at most 0.463. On tree buffer inputs and ports the fast
slew reaches 0.745 of the slow one. We measured these ratios with the
clock-slew check (Own sign-off checks, Clock slew) on the layout of the
sign-off run of e69c50d and on the first layout built to the limit, each
with the parasitics of its sign-off run. Sign-off's typical bar then allows
226 ps at the slow corner. The SRAM clock pin allows 595 ps there, and its
fast limit corresponds to about 510 ps. The flops are characterized far
beyond either. We take 0.20 ns, which keeps the typical slew at a register
clock pin near 133 ps, 17 ps under the bar, to cover the differences between
the flow's extraction and sign-off's. Scan shift runs the same trees and
sign-off holds it to the same 150 ps, so the shift mode takes the same value.

Upper tree
~~~~~~~~~~

Three rows of SRAMs leave two bands of registers, about 390 um tall, joined
by the west and east openings. Each SRAM blocks Metal1 to Metal4, and
Metal5 runs west to east, so no clock wire crosses an SRAM row upright. In
release 2.0 the tree builder placed its upper levels as if wires ran
straight, and the net ``clknet_1_0__f_clk_core`` wound round the middle row
to a buffer whose input then sat at 0.227 ns. From release 2.1 the levels of
``clk_core`` from the port down to the taps are planned from the floorplan
(``flow/upper_tree.tcl``), and the builder makes only the levels below the
taps, the trees behind the clock gates and the ``hclk`` tree.

The plan is an H-tree fed from the west opening:

.. list-table::
   :header-rows: 1

   * - level
     - place
     - wire to each load
   * - root
     - beside the ``clk_core`` port, 12 um inside the core
     - 360 um
   * - west
     - west opening, halfway between the bands' middle lines
     - 316 um, up and down
   * - entry
     - west opening, on each band's middle line
     - 786 um east
   * - hub
     - middle of each band
     - 524 um
   * - half, quarter
     - a quarter and an eighth of the core's width from the hub
     - 262 um, 131 um
   * - tap
     - sixteenth points, eight a band
     - the builder's first level

In the plan every path from the port to a tap passes seven ``sg13g2_buf_16``
over the same lengths of wire, and the bands' middle lines stand 2 um unequally far
from the west buffer. In a trial build the 16 taps arrived within 7 ps of
each other in the placement estimate. Each sink of the port net goes to its nearest tap. A
clock gate counts at the middle of the registers behind it and is placed
there, since the builder draws a gate toward its registers anyway. The
detector's slot gate had stood 620 um from its registers and hung from a far
tap. A middle that lies on an SRAM or its halo moves to the halo's nearest
edge inside the core first (review K5). A tap whose part of a band holds
only gated registers gets no load and is left out, with any level above
that has no child left; the compact layout's upper band has seven taps.

The builder keeps cells that it did not make only while they are held. With
the planned buffers and their nets held, it balanced nothing below the taps
(the registers spread over 0.96 ns), and built one tap at a time it balanced
no tap against another (1.5 ns). With the planned buffers held and their
nets free, it balances the taps against each other by chains of buffers on
the planned nets, which it places anywhere along the way. The stage moves
each chain beside the planned buffer that it feeds, so the planned buffer
above still drives the planned wire. On the release 2.1 layout 23 buffers
stand in such chains, ahead of 15 of the 34 planned buffers, and the taps
arrive from 0.99 to 1.85 ns in the placement estimate. The repairs below
never split a planned net above the taps nor delay a planned buffer above
them, but they may delay a tap or a chain buffer, so part of the balance
rests on small buffers whose delay follows the corner (review K4).

Each planned buffer stands in the 5 um gap between a VDD and a VSS TopMetal1
strap (Power grid), so that both its rails meet a via stack within a few
microns. ``reports/upper_tree.txt`` lists each buffer's place, its distance
from the plan and its gap to each supply's nearest strap.

Trunk rule
~~~~~~~~~~

The planned nets are routed on Metal4 and Metal5 under a non-default rule
of twice the width and twice the spacing on Metal2 to Metal5. The router
keeps to Metal4 and Metal5 every clock net that reaches no clock pin of a
register or SRAM (``set_routing_layers -clock``). It counts a clock gate's
pin as a register's, so a few short nets from a tree buffer to gates or to
a gate's first buffer, up to about 60 um, stay on Metal2 and Metal3 (review
K3). The layout tool prices a clock trunk by the layers of its global route,
and every estimate follows the extraction rules. Up to release 2.1 the
stages also set one wire value for clock wires, which put every net's
estimate on the platform's values and hid a routed hold miss at the SRAM
pins until the timing ECO (review K1, run record "Stage estimates").

The rule comes from the longest trunk, entry to hub, 786 um with one
``sg13g2_buf_16`` input (16 fF) at its end. The far-end slew is about
``sqrt(s_d^2 + (2.2 * R * (C/2 + C_L))^2)``, where ``s_d`` is the driver's
own output slew, about 0.06 ns for an ``sg13g2_buf_16`` into 0.12 pF at the
slow corner. Detailed routing starts only with every tree pin under 0.16 ns
on the global routes, which leaves 0.04 ns for the routed wires. That leaves
the wire ``sqrt(0.16^2 - 0.06^2) = 0.148`` ns, an Elmore delay of 67 ps. With
the trunk's 0.10 pF of wire, ``C/2 + C_L = 0.066`` pF, so the trunk may have
at most 1.0 kohm, 1.3 ohm per um. Metal4 and Metal5 have 0.103 ohm per square, 0.52 ohm per um at the
minimum width of 0.2 um, so even a minimum-width trunk would meet the limit
at 405 ohm. The rule takes twice the width, 203 ohm, so that a trunk routed
twice as long round the SRAMs, or on the other clock layer, keeps the same
margin, and twice the spacing to halve its coupling to signal wires. The
extracted lower entry net has 215 ohm and 0.104 pF. At sign-off no planned
pin sees more than 0.111 ns at the slow corner.

Clock nets below the taps
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder aims its slew only at the register pins, and sizes every
other tree cell for its own loads at its default load share. Loading every
tree cell lightly would mend the few slow nets too, but it upsizes the whole
tree and raises its power by a third. The clock tree stage therefore mends
only the nets that need it. Each tree net is judged in the placement
estimate at the slow corner against 0.15 ns, in rounds on legal places until
no net changes:

- A tree buffer smaller than ``sg13g2_buf_16`` that drives a slow net is
  raised one size.
- A slow net behind ``sg13g2_buf_16``, a clock gate or a port gets one more
  level. Its loads are halved by place, and each half is driven by a new
  ``sg13g2_buf_2`` at its centroid, which later rounds raise as needed.
  Every load of the net gains the same stage.

The same rounds run again after the SRAM clock climb (SRAM clocks), since a
climbed buffer loads the net above it.

The leaves set the size of the tree, so the builder clusters sinks for the
smallest tree buffer. At the slow corner an ``sg13g2_buf_2`` holds 0.16 ns up
to about 47 fF, which is eight flop clock pins of 2.9 fF and about 160 um of
wire. Eight flops within 80 um of each other need about that much wire, so
sinks are clustered within 80 um.

A gate's own tree adds 0.6 to 0.8 ns behind its clock pin, and the builder
hangs a gate in its tap's tree like a register. A gate whose registers come
later than the tap's other registers by more than 0.03 ns therefore climbs
the tap's tree one net at a time, to a net with a free load whose driver
lies within 300 um, but never above the tap (``reports/clock_gates.txt``).

Raising a buffer speeds its branch and a new level slows it, so the mended
tree is less balanced than the builder left it. The stage then walks each
tree from its port and delays every branch whose registers all arrive more
than 0.14 ns before the latest register of that clock, by one
``sg13g2_buf_2`` at the root of the branch. Such a buffer adds 0.11 to
0.16 ns at the slow corner, so a delayed branch ends near the latest
register. A planned buffer above the taps is never delayed; the search goes
on into its branches. None of these rules names a gate or a net, so they
hold as clock gates are added.

Routing moves the trees once more, by up to 0.13 ns against the placement
estimate. The global route stage therefore judges the trees on the global
routes before detailed routing. Every tree net with a load over 0.14 ns at
the slow corner gets its driver raised one size, and the branch trim above
runs again, each round as an incremental route. A net behind a gate or a
port keeps its driver, so the stage stops only if a tree pin is still over
0.16 ns after the trim and the repairs. Routed clock edges came out up to
0.05 ns slower than on the global routes. Each stage's timing report
ends its header with the worst tree pin slew and the spread of each clock's
register arrivals on that stage's parasitics.

After the detailed route the trees are judged again on OpenROAD's
extraction, which sign-off runs, because the flow's own extraction placed
clock arrivals up to 0.07 ns off sign-off's. Two steps follow:

- Every tree net with a load over 0.18 ns at the slow corner gets a repeater
  halfway between its driver and those loads (stage ``clock_mend``). On the
  release 2.1 layout no net needed one.
- The trim plan then narrows the spread of register clock arrivals towards
  0.16 ns at the slow corner. It raises a buffer on the latest register's path
  where that narrows the spread without pushing a load over 0.18 ns, and
  otherwise puts an ``sg13g2_buf_2`` ahead of the highest branch above the
  earliest register whose registers all arrive 0.12 ns or more before the
  latest, unless the new buffer would move that latest arrival. The timing
  ECO makes the planned changes and reroutes their nets.

The trim plan times both corners. A step that would widen the fast corner's
spread beyond where it began or beyond the aim is refused, because the fast
corner set release 1.3's skew at sign-off.

The clock skew is held to release 1.1's 0.228 ns by the own clock-slew check,
which times each corner in a session of its own.

The ``hclk`` tree is the builder's, with a root buffer beside the port. It
drives 93 flops in the host's corner, its pins stay under 0.07 ns at the slow
corner, and it needs no planned levels.

The reset synchronizer's second stage launches the clock gate enables. It
stays on its tap's tree, because an earlier clock on it alone would widen
the register spread that the skew limit holds by the same amount.

Test
----

Scan is full. Every flop is swapped to ``sg13g2_sdfrbpq_1`` after the
floorplan, and the chains are stitched by position after the first global
placement, so that register clones join them. Seven chains of 1,075 to 1,077
flops hold the ``clk_core`` flops and one of 93 holds the ``hclk`` flops in
both products (release 3.1's netlists), so no chain crosses a domain and none
ends on a synchronizer's first stage. A load takes 1,077 cycles, 43.1 us at
25 MHz. Clock gates are ``sg13g2_slgcp_1`` with their
test enable on ``scan_en``. The SRAMs' contents are not part of any chain.

Floorplan
---------

The die is a 1.6:1 rectangle. The core holds the synthesized cells, with
every flop at its scan size (739,090 um2), and the eight SRAMs (656,122 um2)
at 54% utilization. A margin of 25 um on each side carries the power ring.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 2,098.56 x 1,311.66 um (1.5999:1)
   * - core
     - 2,047.68 x 1,258.74 um, 333 rows
   * - utilization at the floorplan
     - 54.1%
   * - each logic band
     - about 350 um tall
   * - west opening
     - 472.80 um
   * - east opening
     - 189.12 um

The SRAMs stand in four horizontal rows, long side west to east, so that no
macro blocks the west to east flow.

.. code-block:: text

   north   | host |   quality 0 (R0)   |   quality 1 (R0)   |
           |  band N: FFT stages 4 to 8, detector, quality writer     -> east pins
           | west |                    | detector state (MX)|  east
           | open | coefficients (R0)  | FFT delay (R0)     |  open
   west -> |  band S: capture, FIR lanes, FFT stages 1 to 3
           | history 0 (MX) | history 1 (MX) | history 2 (MX) |
   south

- The history row sits on the south edge and the quality row on the north
  edge, right-aligned so the host keeps the north-west corner.
- The middle rows stand back to back, 4.8 um apart, and their pins face away
  from each other into the two bands.
- Each pin face keeps a 20 um halo for the 260 to 340 pins of a macro. The
  other faces keep 2.4 um, because the SRAMs' well reaches their edge and a
  cell row closer than 1.8 um breaks the well spacing rule.
- The free width beside the middle row is split between the openings in the
  ratio of what crosses them: about 100 host signals in the west, about 40
  FFT signals in the east, at least 150 um each.
- The floorplan script derives every position from the synthesized area and
  fails if a row does not fit.

Placed density is about 40% in each band, under the 60% that routes clean.

Compact outline
---------------

The compact derivative (``nyanza_pfb_compact``) is the same netlist in a
1.6:1 die for the SoC's cost-reduced variant, whose slot is at most
2,300,000 um2. It is closed and signed off at the standard grade's
140.8 MHz. It keeps the four SRAM rows, the two bands, the openings, the pin
sides and release 1.4's pin order, and the same stage scripts build it. Its
figures stand in ``flow/layouts/nyanza_pfb_compact.tcl``, as the full-size
block's stand in ``flow/layouts/nyanza_pfb.tcl``.

The margins stay 25.44 um (53 sites) and 26.46 um (7 rows) for the ring, so
a die of ``r`` rows and ``s`` sites is ``52.92 + 3.78 r`` um tall and
``50.88 + 0.48 s`` um wide, with ``s`` the nearest whole number to 1.6 times
the height. Every SRAM is 118.78 um tall, a 256x48 one 596.48 um wide and a
256x64 one 784.48 um.

- The history row, three 256x48 macros with two 4.8 um gaps and a 4.8 um
  keep-out at each end, needs a core 1,808.64 um wide. At 293 rows the core
  is 1,805.76 um wide, so 294 rows and 3,775 sites give the smallest 1.6:1
  die on the grid, 1,862.88 x 1,164.24 um (2,168,839 um2, 1.60009:1). The
  slot would allow 303 rows (2,297,208 um2).
- Four rows of 118.78 um, a 20 um halo on each pin face and 4.8 um between
  the middle rows take 559.92 um of the 1,111.32 um core. The macro stage
  puts the middle and north rows on the row grid, so band S is 272.14 um and
  band N 277.08 um.
- The middle row's two SRAMs stand 20.16 um apart, a routing channel
  (below). The row is then 1,401.12 um wide and leaves 410.88 um for the
  openings. Shared 100 to 40 by what crosses them the east opening would get
  117 um, so it takes the minimum of 150 um (150.24 um on the site grid) and
  the west one the rest, 260.64 um.
- Each side keeps release 1.4's pins in release 1.4's order, south to north
  or west to east, spread evenly over what it faces: the 37 west pins over
  band S, the 57 east pins over band N and the 101 north pins over the
  238.2 um of the host corner west of the quality row. The pitch is the span
  over the pin count, down to whole tracks (0.42 um on Metal3, 0.48 um on
  Metal2): 7.14 um west, 4.62 um east and 1.92 um north.

.. list-table::
   :header-rows: 1

   * - item
     - full-size
     - compact
   * - die
     - 2,098.56 x 1,311.66 um
     - 1,862.88 x 1,164.24 um
   * - die area
     - 2,752,600 um2
     - 2,168,839 um2
   * - core
     - 2,047.68 x 1,258.74 um, 333 rows
     - 1,812.00 x 1,111.32 um, 294 rows
   * - utilization at the floorplan
     - 55.1%
     - 70.5%
   * - logic bands
     - about 350 um
     - 272.14 um (S), 277.08 um (N)
   * - west opening, channel, east opening
     - 472.80, 4.8 (closed), 189.12 um
     - 260.64, 20.16, 150.24 um
   * - pin pitch west, east, north
     - release 1.4's
     - 7.14, 4.62, 1.92 um

The cells, not the slot, set the density. The free core for cells, without
the SRAMs, their halos and keep-outs, is 1,216,029 um2. The synthesized cells
at scan size (763,420 um2) fill 62.8% of it, the stitched placement 66.0%,
and the tree, repairs and hold buffers bring the cells to about 873,000 um2,
72%, at global routing. The placer aims at a density of 0.72, and the
floorplan check holds each band under 70% of its free area after the spare
cells.

.. list-table::
   :header-rows: 1

   * - band
     - free area
     - placed density with spares
   * - band S
     - 501,448 um2
     - 66.6%
   * - middle rows, channel and openings
     - 170,933 um2
     - 63.5%
   * - band N
     - 555,168 um2
     - 66.7%

At this density the placer puts some registers of the FFT stages, and the
clock branches that feed them, on both sides of the middle row. A net from
band S to band N has only the openings, or a gap between the middle row's
SRAMs. The 4.8 um gap held about ten tracks on Metal2 and Metal4 for the
nets that the global router sent through it, and the detailed router took
some of them round through an opening: one net ran at 2.3 ns of slew and
a stage 5 clock branch at 0.26 ns (run record "Compact outline"). So a gap
between SRAMs narrower than 10 um is closed to routing below Metal5 in both
layouts, so that the global routes and the repairs timed on them go the way
the wires will, and the compact's middle row keeps a 20.16 um channel, about
40 tracks on each vertical layer, free of cells.

The grid, the planned upper tree and the spare groups are drawn by the same
rules and found by query. The compact's supply pins are its pin straps as
drawn. The spare group levels stand 60 um inside each band, where the
full-size block's stand 70 um, so that a cell against an SRAM halo, 75 um
below a level, stays within 150 um of a group half a pitch away.

Power grid
----------

- Metal1 rails along the rows.
- Metal5 straps, 2 um wide on a 15 um pitch, across each SRAM, joined to its
  Metal4 supply pins.
- TopMetal1 vertical straps, 2.2 um wide on a 75.6 um pitch for each net,
  which are the block's supply pins.
- From release 2.1, an inner TopMetal1 strap of the other net 5 um east of
  each pin strap, with via stacks to every rail of its net. The inner straps
  are not pins, so the supply pins stay release 1.4's, box for box, and the
  grid stage fails if they differ.
- A Metal5 and TopMetal1 ring, 5 um wide.
- Nothing on TopMetal2, which is left to the chip.

Signals route on Metal2 to Metal5, and Metal1 is left to the cells. The chip
feeds the block over its TopMetal1 straps and carries its own part of the
drop, so the block keeps its static drop well under the 3% per rail of its
limits. Each release records the drop of each layout beside the last
release's, with its cause.

The pin straps alternate, VSS at 13.6 um and VDD 37.8 um further, so with
pin straps alone a rail meets a stack of its own net every 75.6 um, and a
cell midway is 37.8 um from one. In release 2.0 the largest clock buffers
stood up to 29.5 um from a stack of their rail, and the drop rose to
1.39 mV against release 1.4's 0.73 mV (run record "Static IR drop"). With
the inner straps each net has a strap alternately 30.6 and 45.0 um from the
last, so no point of a rail lies more than 22.5 um from its stack. For a
rail loaded evenly between stacks the drop goes with the square of that run,
so the straps take the worst drop to about (22.5 / 37.8)^2 = 0.35 of its
value, about 0.5 mV from release 2.0's 1.39 mV. The straps keep the kit's
TopMetal1 rules, 2.2 um against a minimum width of 1.64 um and 5 um apart
against a minimum spacing of 1.64 um. Each pair of a pin strap and its inner
strap is also where the planned clock buffers stand (Upper tree).

The placer reads the grid, and it placed the block anew when the straps
came in, so the straps go in at the grid stage and the clock tree is built
on that placement.

The rows are filled with decap (``sg13g2_decap_8`` and ``sg13g2_decap_4``)
wherever four sites or more are free, and with plain fill in smaller gaps,
since the kit has no decap cell narrower than four sites. The own decap
check fails on any run of fill cells with four sites of plain fill.
Fill is placed before detailed routing. On the routed block of commit d8e1639
the rows hold 64,296 ``sg13g2_decap_8`` and 8,489 ``sg13g2_decap_4``, which
is 2.43 nF between the rails at the typical corner (2.32 nF slow, 2.53 nF
fast), from ``scripts/decap_capacitance.py``. With the spare groups of
release 1.3 the rows of commit 1e82997 hold 62,574 and 8,486, 2.37 nF at the
typical corner (2.26 nF slow, 2.47 nF fast). A cycle of the 35 mW workload
draws about 0.21 nC (29 mA at 1.2 V over 7.1 ns). Were the decap to supply
a whole cycle's charge alone, the rails would move by 0.09 V; the grid and the
cells' own capacitance carry most of it in practice.
The kit's DRC deck finds no marker on the decap (run record "Decap fill").

Spare cells
-----------

From release 1.3 the layout carries groups of spare cells, so that a later
functional fix can be made in the metal layers alone. The groups are inserted
after the stitched placement and before the clock tree (``flow/spares.tcl``),
so that they sit among the logic that they will serve. Every group holds the
same 13 cells, taken from the types that the release 1.2 patch used most, at
the smallest drive:

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - cells of that type in the release 1.2 patch
   * - ``sg13g2_inv_1``
     - 2
     - 107
   * - ``sg13g2_a22oi_1``
     - 1
     - 142
   * - ``sg13g2_o21ai_1``
     - 1
     - 58
   * - ``sg13g2_nand2_1``
     - 1
     - 58
   * - ``sg13g2_nor2_1``
     - 1
     - 24
   * - ``sg13g2_xor2_1``
     - 1
     - 6
   * - ``sg13g2_mux2_1``
     - 1
     - none
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 36 (as ``sg13g2_dfrbpq_1`` before the scan swap)
   * - ``sg13g2_tielo``
     - 3
     -
   * - ``sg13g2_tiehi``
     - 1
     -

A group stands on two rows, 23.04 x 7.56 um. Its cells are named
``spare_gNN_TYPE_K`` (``spare_g07_nand2_0``), so that an ECO script finds all
spares, one group or one type by a name pattern.

Every spare input is tied low through the group's own ``sg13g2_tielo``
cells. A tie drives at most eight inputs, the kit's default fanout limit, so
the 23 inputs of a group take three. No input sits on a supply net, and the
outputs are left open. The flop pins are tied as follows:

.. list-table::
   :header-rows: 1

   * - pin
     - value
     - reason
   * - ``CLK``
     - 0
     - no clock edge ever reaches the flop, so it joins no clock tree
   * - ``RESET_B``
     - 0
     - the flop is held in reset, so its open ``Q`` is a known 0 from
       power-up in silicon and in simulation
   * - ``SCE``
     - 0
     - the flop takes ``D`` and no scan path passes through it
   * - ``D``, ``SCD``
     - 0
     - no value to load

The ``sg13g2_tiehi`` of a group has no load. It is the constant 1 for an ECO
that uses a spare gate for a function with fewer inputs.

The spares are placed LOCKED, and detailed placement moves the logic around
them. The gates, ties and tie nets are under dont_touch from insertion and
the flops from the clock tree stage, after the trees are built, so that no
repair or buffering step removes, resizes or moves a spare cell. The spare
flops are in no scan chain and on no clock net.

Grid
~~~~

No logic cell may be farther than 150 um (Manhattan) from the centre of a
group. The groups stand in horizontal levels, each 145 um from point to
point and shifted by half a pitch against the level below. Each logic band
has two levels, 70 um inside its edges. In a band of 347.7 um a cell at the
band edge is at most 70 + 72.5 = 142.5 um from a group of the nearer level,
and a cell in the middle of the band at most (173.9 - 70) + 36.3 = 140.1 um
from a group of one of the two levels. One more level runs along the middle
of each SRAM strip, for the cells beside the macros at the ends of the
history row, in the two openings, above the coefficient memory and in the
host corner. A point that falls on an SRAM or its halo takes the nearest free
place within half a pitch, or is dropped.

.. list-table::
   :header-rows: 1

   * - level
     - groups
   * - history row strip
     - 3
   * - band S, lower and upper
     - 15 and 15
   * - middle rows strip (openings, above the coefficient memory)
     - 10
   * - band N, lower and upper
     - 15 and 15
   * - quality row strip (host corner)
     - 4

That gives 77 groups and 1,001 spare cells, 2.1% of the 46,940 placed cells
of the release 1.3 layout (commit 1e82997). The floorplan check measures the
distance of every placed cell to the nearest group centre (run record
"Spare cells").

Clock leaves
~~~~~~~~~~~~

The spare flops stay tied and off the tree, and every one of them has a
free load on a leaf of the free-running ``clk_core`` tree within 150 um
(Manhattan, from the flop's centre to the centre of the leaf's driver).
Most registers sit behind clock gates, so the free-running leaves are
sparse. In release 1.3 the nearest free one lay over 150 um from 25 of the
77 spare flops, up to 462 um.

``flow/spare_clocks.tcl`` runs in the clock mend stage, on the routed tree.
For each spare flop it claims a free load of the nearest leaf. Where none
lies within 150 um, the flop gets a leaf buffer (``sg13g2_buf_2``) on a
branch of its own that mirrors the last two levels of the tree:

- The branch buffer (``sg13g2_buf_4``) stands beside the pin nearest to the
  flop of a net two levels above the leaves, which takes one more load and
  almost no wire.
- The leaf buffer stands 120 um from the flop towards it, or beside the flop
  where legalization would push it out of reach. Nearby spare flops share a
  branch.
- The leaf buffer's net has no load. A metal fix joins the flop's clock pin
  to it.

The long wire of a branch is driven by its own buffer, so no net of the
registers carries it, and the routed trim times the tree with the branches
on it. Cells are named ``clkbuf_spare_gNN`` and ``clkbuf_spare_gNN_branch``,
their nets ``clknet_spare_gNN`` and ``clknet_spare_gNN_branch``, and the
stage lists the leaf of every spare flop in ``reports/spare_clocks.txt``.

On the 160 MHz flow of e4d5d2b the stage adds 12 branches with 21 leaf
buffers and 2.8 mm of wire, and the worst spare flop lies 146.2 um from its
leaf. The routed trim ends at 0.183 ns (slow) and 0.172 ns (fast) against
0.181 and 0.171 ns without the branches, and the timing ECO's setup and hold
move by 2 ps at most. The branches draw roughly 0.3 mW at 160 MHz, an
estimate from the kit's typical Liberty and the wire length, not a
simulated figure.

Two other ways were tried at 160 MHz and given up:

- Spare flops as sinks of the tree builder, tied again after the tree (flow
  of 6cb526a): 45 of the 77 had no free-running register within the
  builder's 80 um cluster and drew leaves of their own, and the routed
  register spread after the trim rose from 0.206 to 0.470 ns.
- One buffer hung from a net one level above the leaves, after the tree
  stage (flow of b227d92): its wire slowed those nets, the routed mend put
  repeaters on four of them, and the spread after the trim rose from 0.181
  to 0.312 ns.

Use in an ECO
~~~~~~~~~~~~~

A metal fix finds the spares by name (``spare_g*``, or ``spare_g07_*`` for
one group), takes each input it needs off the group's tielo and onto its
signal, and leaves the other inputs tied. A used spare keeps its name,
because sign-off's frozen check counts a renamed cell as one removed and one
added. The fix's map (``eco/spare_map.txt`` in release 1.4) is the list of used
spares that the equivalence job and the spare check read. The equivalence job
fails on any other spare joined to a non-spare net, and the spare check
counts such a cell as a fault.

Each source net of the fix must carry exactly the function that the fix
needs. A net found by simulation on random patterns can hide a rare term:
in release 1.4 a net that matched ``run`` on every pattern also held the
sequencer's drain condition, and only sign-off's equivalence check showed
it. Every source is taken from a register output or from a net whose cone
has been read back to its registers.

A spare flop needs three more connections:

- A clock from the free-running ``clk_core`` leaf that
  ``reports/spare_clocks.txt`` names for the flop ("Clock leaves"), with a
  free load (the kit allows eight). A spare branch arrives about with the
  leaves around it, but its arrival is timed with the fix like any other.
- The reset net of its clock domain on ``RESET_B``, where the function needs
  a reset, else a tiehi. Reset buffers also carry at most eight loads.
- ``SCE`` on a scan-enable net and ``SCD`` on the chain. The flop is placed
  between two neighbours of one chain, so that chain grows by one.

The wires of a fix are held to Metal2 and Metal3 (``flow/eco_config.tcl``),
and so are the neighbours that the router moves aside, so that the upper
masks can stay. A source net that already has wires on Metal4 or Metal5
keeps them and gets its branch on whatever layer the router picks. Release
1.4 avoided such nets where a lower equivalent existed, or repeated them once
by a spare near their low wires, and kept Via3 and above. Release 3.1 takes
its clock leaves, several resets and the write data from nets with upper
wires, so it lets their branches change Metal4, Metal5, Via3 and Via4, and
keeps the grid's layers from TopVia1 up.

Clip flag ECO
~~~~~~~~~~~~~

Release 3.1 adds ``STATUS.CLIPPED`` (interface specification, section Clip
status) to both release 3.0 databases in spare cells. The patched RTL has
two new registers, and the ECO makes each from a spare flop:

- ``u_fir.out_clipped`` is loaded in every cycle with "either channel's sum
  leaves 16 bits". It sits in the group nearest to the FIR's saturate nets.
- ``u_host.u_regs.clipped`` is the sticky bit. It sits in the group nearest
  to ``STATUS.OVERRUN``, whose clear it shares in form.

``scripts/eco_clip_map.py`` writes each layout's map (``eco/LAYOUT/spare_map.txt``)
from the base netlist and placement and the patched synthesis, so that the
one RTL patch serves both layouts. It finds its sources by function:

.. list-table::
   :header-rows: 1

   * - source
     - found as
   * - saturate of I and of Q
     - nets equal to ``total[27:24]`` not all equal, computed from the pair
       registers on 8,192 random patterns
   * - FIR result valid
     - nets equal to ``read_pipe[9]``, by truth table
   * - register write, write data bit 2
     - nets equal to ``state == ACCESS & target == REGISTER & write`` and to
       ``wdata[2]``, by truth table
   * - ``STATUS`` read select
     - nets equal to ``target == REGISTER & index == 3``, by truth table
   * - response load
     - the net of the response register's cone whose complement, ANDed with
       the select and the flag and ORed into the old next state, gives the
       patched synthesis's next state on the random patterns

Of equal nets it takes one with fewer than eight loads (the kit's fanout
limit), then one without wires above Metal3, then the nearest. Where no net
of a channel's saturate condition has a free load, it takes the condition's
complement and another gate form, and the response load may be taken in
either polarity. The spares are taken by their name pattern from the group nearest to the point
that they serve, and the script checks the patched layout netlist against
the patched synthesis at the D pins of both new registers and of
``response_rdata[2]`` before it writes the map. Sign-off's equivalence check
and the project's own then prove the routed netlist.

The saturate nets are among the deepest of the FIR at 160 MHz. Each tap is
one gate input, and the clip group is the one nearest to the midpoint of
the two taps' drivers, so each tap also carries a branch of up to about
290 um. On the release 3.0 layouts the FIR's output registers have several
tenths of a nanosecond of setup slack at 160 MHz, well above the fast
grade's worst path elsewhere, so the taps are not buffered, and the ECO's
sign-off times them again (run record "Clip flag ECO", with the slack of the
output registers before and after). The new path (saturate net, gate,
flop) is no deeper than the output register's own (saturate net, select,
flop).

The clip event (``out_clipped & read_pipe[9]``) is gated from the two
register outputs beside the clip flop and travels to the sticky flop in band
N. The SRAM rows block Metal1 to Metal4, so the wire goes through the west
opening: 1.73 mm routed in six stages on the full-size layout and 1.41 mm
in five on the compact. It is repeated by inverter pairs of the
spare groups on the way, at most 320 um apart (Manhattan, on an L-shaped
path clear of every SRAM), which keeps each stage's wire within what a
``sg13g2_inv_1`` drives at the slow corner. The wire starts one gate after
two registers, so it has nearly a full cycle.

Each spare flop takes the ``clk_core`` leaf that ``reports/spare_clocks.txt``
names for it, the core reset from a reset buffer with fewer than eight
loads, a scan-enable net with fewer than eight loads, and a place in a
``clk_core`` scan chain in front of a chain flop on the same leaf where one
is near, else in front of the nearest, with a shorter chain preferred. Where
the neighbour is on another leaf the new link's shift-mode hold is timed by
sign-off like any other. Both flops are in the chains and no scan coverage
is lost. The chains that take them grow by one flop.

The read joins ``response_rdata[2]``'s next state as
``next | (load & select & CLIPPED)``, so that the old next-state net loses
only the register's D pin. The clearing write of bit 2 is
``register write & wdata[2] & select``, and the sticky bit's next state is
``event | (CLIPPED & ~clear)``, so a set in the cycle of the clear wins.

The new nets are held to Metal2 and Metal3 (``flow/eco_config.tcl``). A source
net that already has wires on Metal4 or Metal5, such as a clock leaf, takes
its branch there, so the change may touch Metal1 to Metal5 and Via1 to Via4.
The grid's layers from TopVia1 up and every cell stay release 3.0's.

Power
-----

The block must draw at most 45.0 mW on the workload at the typical corner,
as sign-off measures it from a simulation of the workload run on the routed
netlist. Release 1.1 draws 35.0 mW (run record "Power recovery").

- Every register that would load a value nothing uses sits behind a clock
  gate (Clock gating). Of 7,594 flops, 724 remain on the free-running
  clocks, 4.2 mW in all.
- The clock trees use the smallest buffers that hold the clock-path
  transition (Clock transition), 5.2 mW.
- The SRAMs take 8.9 mW, most of it at each clock edge of a macro whether it
  is enabled or not. Their clocks are not gated, so that their pins keep the
  hold that the timing plan gives them.

Levels
------

The block is one flat level. There is no hierarchy to time flat, so the
flat-timing check across levels does not apply, and the sign-off timing of
the block is its full timing.

RTL freeze
----------

The RTL is frozen at commit 4d19d93, after the first full sign-off run and
the random-start reset fix. At freeze every testbench run passed bit-exact,
the design met timing at both corners after routing, and coverage stood at
99.8% of lines and 99.0% of branches. The outline is frozen with it:

.. list-table::
   :header-rows: 1

   * - item
     - frozen value
   * - die
     - 2,098.56 x 1,311.66 um, 2,752,600 um2
   * - core
     - 2,047.68 x 1,258.74 um (333 rows, 4,266 sites)
   * - utilization at the floorplan
     - 54.1%

From now on an RTL change needs a reason from a report, a review finding or
a failing test. The floorplan script keeps deriving the outline from the
netlist and fails if the netlist no longer fits the frozen core.

Release 1.3 lifted the freeze for two changes and no other:

- The offset patch of release 1.2 was folded into the RTL (4bfeee5).
- The one value that the RTL left open was defined (da7b1fb). In
  ``nyanza_fir.sv`` the tap selection reads history blocks 6 and 7, which do
  not exist, only from a read slot that was never loaded. They now read as
  zero, where synthesis had chosen freely and differently from one run to the
  next. ``make open_values`` shows that no other value is left open.

The RTL is frozen again at da7b1fb, with every bench run bit-exact against
release 1.2. The outline, pins and pin order stay those of release 1.1.

Release 2.0 folded the capture-start patch of release 1.4 into the RTL
(35fbb93) and proved the result equal to release 1.4's patched RTL. The
first full pass at 160 MHz met every timing group at both grades with no
RTL change, so the RTL is frozen for release 2.0 at 35fbb93. The latency
stays 1,067 cycles.

Release 3.1 keeps the frozen RTL. Its clip flag is a patch applied to a copy
of the RTL and made in the metal layers of both release 3.0 databases, and
the latency stays 1,067 cycles.
