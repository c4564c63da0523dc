Power recovery
==============

Release 1.0 drew 49.9 mW on the workload at the typical corner. Release 1.1
draws 35.0 mW in the clean sign-off run of d8e1639, against a goal of
45.0 mW, with every other release 1.0 figure held. Four changes made the
difference: clock gates on the SRAM wrappers' pin and capture registers
and on the twiddle multipliers, register files for the delay lines of FFT
stages 3 to 5, and clock trees that are mended net by net instead of being
loaded lightly everywhere. The run record "Power breakdown of release 1.0"
holds the breakdown that each change names as its reason.

Breakdown before and after
--------------------------

Both columns come from ``scripts/power_breakdown.py`` on a sign-off run's
per-instance power and workload activity: release 1.0 from the sign-off of
c65dc73's layout (``runs/tables/power_1_0.rst``), release 1.1 from the clean
sign-off of d8e1639 (``runs/tables/power_1_1.rst``).

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 cells
     - release 1.0 mW
     - release 1.1 cells
     - release 1.1 mW
   * - clock-tree buffers
     - 1,727
     - 10.148
     - 2,172
     - 5.166
   * - clock gates
     - 32
     - 0.133
     - 118
     - 0.249
   * - registers behind a gate
     - 5,262
     - 10.963
     - 6,870
     - 11.480
   * - free-running registers
     - 2,436
     - 14.761
     - 724
     - 4.226
   * - logic
     - 25,793
     - 3.819
     - 27,428
     - 4.034
   * - data buffers
     - 8,081
     - 0.952
     - 8,225
     - 0.953
   * - SRAM macros
     - 8
     - 9.076
     - 8
     - 8.884
   * - decap and fill
     - 93,100
     - 0.055
     - 93,472
     - 0.054
   * - total (leakage 0.067 and 0.066)
     - 136,439
     - 49.908
     - 139,017
     - 35.046

By unit, with the clock tree apart, the FFT fell from 16.04 to 11.40 mW, the
capture unit with the history memories from 6.54 to 4.54 mW, the quality
writer from 3.09 to 0.86 mW, the FIR from 6.84 to 6.13 mW and the detector
from 4.89 to 4.61 mW. The register behind a gate costs 1.67 uW on average
(2.08 uW before), since many more of them now load rarely.

The free-running registers that are left are the enable and write pins of
the SRAM wrappers, the valid pipelines, the FIR pass control, counters and
positions, and the host's data and settings registers. None of them is over
0.25 mW as a group.

Changes
-------

Each change was first tried in a whole layout, since the flow reaches GDS in
about a minute, and judged by sign-off's own power check on it. The trials
ran on the clock trees of release 1.0 until the last one.

.. list-table::
   :header-rows: 1

   * - change
     - reason (line of the release 1.0 breakdown)
     - commit
     - trial power
   * - gates on the SRAM wrappers' address, data and mask, and read capture;
       the whole-word memories' mask tied high
     - free-running registers, SRAM wrappers: 1,216 registers, 6.97 mW
     - 465bd80
     - 38.6 mW, with the next change
   * - gates on the twiddle multipliers' weights, byte products and partial
       sums
     - free-running registers, twiddle multipliers: 516 registers, 3.69 mW
     - c83a6d8
     - (in the line above)
   * - register files for the delay lines of FFT stages 3 to 5
     - gated registers, FFT stage 3 to 6 delay lines: 1,920 registers,
       3.67 mW
     - c2497a2
     - 36.5 mW
   * - clock trees mended net by net
     - clock-tree buffers: 1,727 cells, 10.15 mW
     - 991c7ca
     - 35.0 mW

The SRAM wrappers now load the address only for an access, data and mask only
for a write, and the capture register only in the cycle after a read. The
macros take 256 to 512 accesses in a workload frame of 1,558 cycles, so most
of those edges were spent on values that nothing read. The FFT delay and
detector state memories write whole words, and their 64 mask registers each
held a constant, so their ``A_BM`` is now tied high as the memory plan has it.
The twiddle multipliers' operands and products now move only in the two
cycles of a slot, and their partial sums in the cycle after.

Every new gate is a ``nyanza_clock_gate`` whose enable comes from a register
or a few cells after one. In the trial layout of the two gating changes the
clock gate enable group had +0.905 ns at the slow corner (+1.049 ns in
release 1.0), and in the clean run +0.957 ns.

FFT delay lines
---------------

Before changing a stage we estimated each of stages 3 to 6 alone, as it
stands and with its line as a register file: synthesis at the slow corner,
a placed and repaired layout of the stage in a small floorplan, a gate-level
run on workload frames, and the power at the typical corner with placement
parasitics. The register file loads one word a slot through a per-word clock
gate behind the slot clock, and reads the word under a pointer through a
multiplexer.

.. list-table::
   :header-rows: 1

   * - stage (words)
     - 3 (32)
     - 4 (16)
     - 5 (8)
     - 6 (4)
   * - cells, shift register to register file
     - 1,859 to 3,275
     - 1,155 to 1,899
     - 896 to 1,185
     - 676 to 823
   * - area um2
     - 76,907 to 96,584
     - 43,176 to 51,816
     - 25,861 to 29,279
     - 16,489 to 18,286
   * - clock gates
     - 1 to 33
     - 1 to 17
     - 1 to 9
     - 1 to 5
   * - line registers, mW
     - 1.941 to 0.763
     - 0.954 to 0.403
     - 0.481 to 0.225
     - 0.237 to 0.134
   * - multiplexer, decode and logic, mW
     - 0.078 to 0.318
     - 0.079 to 0.195
     - 0.081 to 0.130
     - 0.073 to 0.103
   * - stage total, mW
     - 2.891 to 1.580
     - 1.756 to 1.066
     - 1.082 to 0.787
     - 0.734 to 0.662
   * - saving, mW
     - 1.19 to 1.31
     - 0.49 to 0.69
     - 0.23 to 0.30
     - 0.07
   * - worst setup in the stand-alone layout, ns (register files after repair)
     - +0.41 to +0.05
     - +0.48 to +0.04
     - +0.43 to -0.03
     - +0.91 to +0.05

The low end of each saving takes the sign-off's gated tree power in place of
the stand-alone tree's, which had more buffers. The stage's line registers
came within 1 to 3% of the sign-off figures of release 1.0 (1.975, 0.966,
0.487 and 0.243 mW). The multiplexer and the pointer decode add about 1 ns to
each stage's worst path. Stage 6 saves less than the estimate's error of
about 9%, so it keeps its shift register, as do stages 7 and 8. Stage 5
missed setup by 0.03 ns in the small floorplan, and was taken on the
condition that it meets in the block, which it does (FFT butterfly 5 at
+0.937 ns in the clean run). In the whole block the change saved
2.2 mW (38.6 to 36.5 mW, with the release 1.0 trees).

The first version kept each word in a register declared inside the indexed
generate block. Sign-off's RTL check then paired none of them with the RTL
and failed 3,717 registers' next states, although equivalence and the gate
simulation passed. With the words in one packed vector the check passed.

Clock trees
-----------

Release 1.0 held every tree cell to 3% of its Liberty load limit and raised
any buffer still slow, which mended ten trunk pins by upsizing the whole
tree. The tree builder now works at its default load share with clusters
within 80 um, and the clock tree stage mends only the nets that are still
over 0.15 ns at the slow corner in the placement estimate. Each slow net's
driver is raised one size, or, behind the largest buffer, a gate or a port,
the net gets a level of two ``sg13g2_buf_2`` at the centroids of its two
halves. Branches that then arrive more than 0.14 ns before the latest
register get one ``sg13g2_buf_2`` at their root (specification, Clock
transition).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - tree buffers ``buf_2`` / ``buf_4`` / ``buf_8`` / ``buf_16``
     - 396 / 867 / 398 / 66 (1,727)
     - 1,798 / 201 / 156 / 17 (2,172)
   * - tree buffer power, typical, workload
     - 10.15 mW
     - 5.17 mW
   * - sign-off clock power (tree, gates and clock pins)
     - 10.28 mW
     - 5.41 mW
   * - clock gates
     - 32
     - 118
   * - sign-off clock skew
     - 0.132 ns
     - 0.228 ns
   * - ``clk_core`` mean insertion delay, slow
     - 1.616 ns
     - 2.012 ns
   * - port skew (registers at the ports against the mean)
     - 0.051 ns
     - 0.075 ns
   * - worst tree pin, slow / typical / fast (own clock-slew check)
     - 0.192 / 0.127 / 0.112 ns
     - 0.181 / 0.120 / 0.097 ns
   * - sign-off slew at register clock pins, typical
     - 54.0 ps
     - 88.6 ps (limit 150 ps)
   * - hold, fast corner
     - +0.067 ns
     - +0.049 ns

The trees now hold many more small buffers and far fewer large ones. Skew
and insertion delay rose. Stages 3 to 5 put their words behind a second gate,
whose branches arrive last, and the trim delays the early branches towards
them. Hold at the fast corner stays met with its 50 ps uncertainty.

Placement estimate
------------------

``make power_estimate`` gives the power of a layout stage on the workload
(run record "Power breakdown of release 1.0" and the checks notes, Power
estimate). On release 1.0 it read 49.88 mW at the clock tree stage and
50.17 mW after routing, against sign-off's 49.91 mW. On the release 1.1
layout it read 34.83 mW at the clock tree stage. We judged the changes
on whole layouts and sign-off's power check instead, because a layout takes
about a minute, and kept the estimate for the stage-level figures above.

Mutants
-------

The draw moved with the new RTL. It still catches 25 of 30 mutants over all
modules (26 required) and 16 of 20 in control logic. The same five mutants
survive under new numbers (7, 11, 13, 27 and 28, formerly 7, 8, 12, 26 and
27), each with its reason in ``signoff/pending``. No change was chosen or
shaped for its effect on the draw.

Not done and not checked
------------------------

- The SRAM macros draw 8.9 mW, most of it at each rising edge of ``A_CLK``
  whether or not the macro is enabled (run record "Power breakdown of
  release 1.0"). Gating the macro clocks would move the SRAM clock pins onto
  gated branches and change their hold at the pins, which the timing plan
  does not cover. It was not tried.
- The remaining free-running registers (724 registers, 4.23 mW) were not gated.
- Stage 6 keeps its shift register, on the estimate above.
- The activity comes from a simulation without cell delays, so glitch power
  is not counted. SRAM figures rest on the kit's typical Liberty and are
  estimates.
- The stage estimates used OpenROAD's tree builder in a small floorplan, not
  the flow's. They were not routed.
