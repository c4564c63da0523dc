ECO-ready base
==============

Release 1.2 added ``FS_OFFSET`` as an ECO on the routed release 1.1
database. That patch took 901 new cells in the base layers and rerouted
2,246 nets, because the database held no spare cells, and it also copied 24
``broadcast_tap[1]`` cones that synthesis of the patched RTL had resolved
differently. Release 1.3 is a new base database built from synthesis: the
offset in the RTL, no value left open to synthesis, spare-cell groups through
the core, and the outline, pins and pin order of release 1.2.

RTL
---

The offset patch was folded into ``rtl/`` (4bfeee5), so that ``design.json``
runs the twelve runs of the release 1.2 bench on the RTL itself. The bench
passed 16 of 16 items with 704 cycles per frame and a latency of 1,067 cycles,
spread 0.

Cause of the differing cones: ``nyanza_fir.sv`` read ``history_block``, an
array of six, with the three-bit ``tap_block``, so blocks 6 and 7 had no
value and synthesis chose one. Fix (da7b1fb): blocks 6 and 7 read as 24'd0.
They are reached only from a read slot that was never loaded, so every run
stayed bit-exact. This was the only open value:

.. list-table::
   :header-rows: 1

   * - file
     - value left open
     - value chosen
   * - ``rtl/nyanza_fir.sv``, ``broadcast_tap``
     - ``history_block[tap_block[m]]`` with ``tap_block[m]`` of 6 or 7
     - 24'd0

``make open_values`` synthesizes the RTL again with every open value fixed
as it is read and proves the two netlists equal, register by register, and
proves the elaborated RTL equal with its x bits all at 0 and all at 1. On
4bfeee5 the netlists differed at 48 ``broadcast_tap`` data pins:

.. code-block:: text

   Verdict: NOT-EQUIVALENT (exit 1)
   diagnosis: points that differ, with registers paired by name or behaviour (48): u_fir.broadcast_tap[0][0]$_DFF_P_:data, ...

On da7b1fb both halves pass. The renumbered mutant draw and its survivors
are in the record "Mutant survivors of release 1.3".

Spare cells and pins
--------------------

The spare stage puts 77 groups of 13 cells on a grid after the stitched
placement (record "Spare cells", specification "Spare cells"). Its first build
showed that the pin placer had moved 159 of the 195 signal pins because the
netlist had changed, so the pins stage now places every pin from the
committed pin order. Its second build showed a first-level clock wire of
1.4 mm at 0.204 ns on sign-off's extraction, so the tree stage now puts a
buffer halfway along any tree net that runs over 600 um to a single load.

Clock skew
----------

Cause: the first layout built from the folded RTL, without spares, gave a
sign-off clock skew of 0.299 ns against release 1.1's 0.228 ns (probe
``so_base13``). At the tree stage the placement estimate had the registers
within 0.137 ns, but the FFT front's subtree gained 0.16 ns through global and
detailed routing, where one of its tree nets ran round a macro row to a buffer
450 um away. On sign-off's extraction that buffer's input reached 0.240 ns, and
the flow's own extraction gave it 0.168 ns, so no stage of the flow saw it:

.. code-block:: text

   0.240    0.120    1.256 ^ clkbuf_4_5__f_clk_core/A (sg13g2_buf_16)

Fix: the routed trees are judged again on OpenROAD's extraction, which
sign-off runs (specification, Timing plan):

- The mend plan puts a repeater halfway along every tree net with a load over
  0.18 ns at the slow corner, and the ``clock_mend`` stage places and routes
  it.
- The trim plan raises buffers on the latest register's path where that
  narrows the spread of register arrivals, and puts a smallest buffer ahead
  of branches that stay below the latest register. The timing ECO makes the
  changes and reroutes their nets.

On the base layout without spares the trim took the sign-off skew from 0.299
to 0.181 ns. The review then found that half of the trim's delays widened the
spread, since a buffer ahead of a large branch unloads its parent and speeds
its siblings (review G8). Held to not widening it, the trim on the release
layout makes one raise (``clkbuf_2_4__f_clk_core`` to ``sg13g2_buf_16``) and no
delay, for a sign-off skew of 0.188 ns, where the loose trim on a layout one
step older had used 79 buffers for 0.184 ns. The mend plan found no slow net
on the release layout, whose trunks the tree stage had already split.

The own clock-slew check now also measures the skew, each corner in a session
of its own, and holds it to 0.228 ns (checks notes, "Clock skew").

Before and after
----------------

Release 1.2 from its release record, release 1.3 from the clean sign-off run
of the record "Release 1.3".

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup slack, func, slow / typical / fast
     - +0.709 / +2.609 / +3.150 ns
     - +0.671 / +2.582 / +2.992 ns
   * - hold slack, func, slow / typical / fast
     - +0.219 / +0.120 / +0.048 ns
     - +0.223 / +0.139 / +0.044 ns
   * - setup slack, shift, slow
     - +27.36 ns
     - +27.68 ns
   * - clock skew (sign-off), port skew
     - 0.298, 0.080 ns
     - 0.188, 0.078 ns
   * - clock latency, clk_core slow
     - 2.014 ns
     - 2.120 ns
   * - workload power, typical
     - 35.4 mW
     - 35.6 mW
   * - spare cells
     - none
     - 1,001 in 77 groups
   * - pins, pin order, outline, SRAM places
     - release 1.1's
     - release 1.2's, unchanged
   * - cycles per frame, latency, spread
     - 704, 1,067, 0
     - 704, 1,067, 0

What failed
-----------

- The base build from the folded RTL missed the skew (0.299 ns) and, with
  sign-off's parasitics, the clock-path transition at one pin (0.240 ns).
- The first trim plan stopped on a register pin that it looked up by name,
  and the second on a buffer that the plan itself had added, which the
  layout tool named differently. The plan now walks the tree through its own
  objects and never names a buffer that it made.
- A repeater put on the late subtree by the mend plan added 0.12 ns to it, and
  the loose trim then took 150 steps to 0.184 ns at the slow corner.
- The first sign-off of a layout with spares, without ``--record``, failed its
  record check against release 1.1's figures (cell area 871,780 against
  848,570 um2, wire length 2.442 against 2.325 m, excepted endpoints 1,476
  against 1,422). A release records its own figures.
- The spare tie check accepted an input on a tiehi, and the equivalence job
  would have dropped a spare put to use (review G4, G5). Both were fixed.

Not done
--------

- No run compares release 1.1 or 1.2 and release 1.3 cycle by cycle at the
  ports (review G1).
- The open-value check cannot see four kinds of open value that the RTL does
  not hold today (review G3).
- No free leaf pin is kept beside each spare flop (review G6).
- The trim plan times the slow corner alone; the fast corner set the sign-off
  skew of the release.
