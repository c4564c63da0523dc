Power breakdown of release 1.0
==============================

Release 1.0 (commit c65dc73) draws 49.9 mW on the workload at the typical
corner in its sign-off. We split that figure by class and by unit before any
power change, so that each change can name the line it works on. The tables
come from ``scripts/power_breakdown.py`` run on the sign-off run of the
release 1.0 layout (its per-instance power, the per-pin activity of its
workload simulation and the routed DEF):

.. code-block:: text

   python3 scripts/power_breakdown.py --power build/signoff/nyanza_pfb/power/instances.tsv \
     --activity build/signoff/nyanza_pfb/activity/activity.tcl \
     --def build/nyanza_pfb/final/nyanza_pfb.def --out runs/tables/power_1_0.rst --expect-mw 49.9

   power_breakdown: total 49.908 mW, leakage 0.067 mW, 90365 frames/s

The full tables (by class, by unit and class, the 30 largest register groups
and the SRAM accesses) are in ``runs/tables/power_1_0.rst``. A register is
free-running when its clock pin toggles at the full rate of its clock, and
gated otherwise.

By class
--------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - mW
     - share
   * - clock-tree buffers (``buf_4`` 5.08, ``buf_8`` 2.69, ``buf_16`` 1.35, ``buf_2`` 1.03)
     - 1,727
     - 10.148
     - 20.3%
   * - clock gates
     - 32
     - 0.133
     - 0.3%
   * - registers behind a gate (2.08 uW each)
     - 5,262
     - 10.963
     - 22.0%
   * - free-running registers (6.06 uW each)
     - 2,436
     - 14.761
     - 29.6%
   * - logic
     - 25,793
     - 3.819
     - 7.7%
   * - data buffers (repair, hold, ties)
     - 8,081
     - 0.952
     - 1.9%
   * - SRAM macros
     - 8
     - 9.076
     - 18.2%
   * - decap and fill (leakage)
     - 93,100
     - 0.055
     - 0.1%
   * - total, of which leakage 0.067
     - 136,439
     - 49.908
     -

Where the free-running registers are
------------------------------------

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - mW
   * - SRAM wrappers: pin and read-capture registers of all eight macros
     - 1,216
     - 6.97
   * - twiddle multipliers: weights, byte products and partial sums
     - 516
     - 3.69
   * - FIR pass control, FFT and host control and data registers, the rest
     - 704
     - 4.10

The wrapper registers split into history (462 registers, 2.6 mW), quality
(2.3 mW), FFT delay (1.2 mW) and coefficients (0.9 mW). The 64 ``pin_mask``
registers of the FFT delay memory and those of the detector state memory
hold a constant, because both memories write whole words. The twiddle
registers work in the two cycles of a slot and one more, which on the
workload is about a third of all cycles.

Among the gated registers, the delay lines of FFT stages 3 to 6 (1,920
registers) take 3.67 mW. Every word moves on each sample.

SRAM accesses
-------------

The workload brings one frame every 1,558 core cycles (from the static
probability of ``out_valid``, 256 records a frame, checked against its
toggle rate), with 187 samples a frame. The accesses per frame match the
schedule's reads exactly, and the writes exceed it only by the host's
coefficient loads and the detector clear at the session start:

.. list-table::
   :header-rows: 1

   * - memory
     - mW
     - reads
     - writes
     - reads, writes the schedule needs
   * - history 0, 1, 2
     - 1.16 each
     - 256
     - 64, 64, 58.7
     - 256, 42.7 (128 in one hop of three)
   * - coefficients
     - 1.88
     - 512
     - 32 (host)
     - 512, 0
   * - FFT delay
     - 2.34
     - 256
     - 256
     - 256, 256
   * - detector state
     - 0.82
     - 256
     - 266.7
     - 256, 256
   * - quality 0, 1
     - 0.28 each
     - 0
     - 42.7
     - 0, 128 at the fastest snapshot period

The macros' power follows their clock edges more than their accesses. Every
macro but the detector state memory sees all 1,558 edges of a frame, at 8 to
17 pJ an edge. The detector state memory sits behind the detector's lane
gate and takes 17 pJ per access against 38 to 51 pJ for the others. We do
not gate the macro clocks in this release. That would move the SRAM clock
pins onto gated branches and change their hold at the pins, which the
release 1.0 timing plan does not cover.

What the breakdown does not cover
---------------------------------

- The activity comes from a simulation without cell delays, so glitch power
  is not counted.
- SRAM figures rest on the kit's typical Liberty only and are estimates.
- Host accesses are counted with the rest and not apart from the schedule.
