Clip flag ECO
=============

Release 3.1 adds ``STATUS.CLIPPED`` (interface specification, section Clip
status) to both release 3.0 databases in spare cells and metal. The RTL,
model and bench changes are patches in ``eco/`` that make applies to copies
in ``build/eco``, and ``rtl/``, ``model/``, ``tb/``, the constraints, the base
stage scripts and ``flow/layouts/`` stay as in 63f36f9. The patched RTL has
two new registers: ``u_fir.out_clipped`` (the saturate of either channel,
loaded in every cycle) and ``u_host.u_regs.clipped`` (the sticky bit, set by
``out_clipped & out_valid``, cleared by a write of 1 to bit 2, the set
winning). ``scripts/eco_clip_map.py`` writes one spare map per layout from
the base netlist and placement (plan, section "Clip flag ECO"), and the ECO
stage (``flow/eco_spares.tcl``) applies it to a copy of each routed
database.

Figures below are from the clean run of eadb042 (run record "Release 3.1"),
whose ECO databases are byte-identical to those of the development builds
from which the committed maps and views came.

Taps and spare cells
--------------------

.. list-table::
   :header-rows: 1

   * - source
     - full-size
     - compact
   * - saturate of I
     - ``u_fir._0688_`` (``sg13g2_inv_1``, 7 loads)
     - complement ``u_fir._0687_`` (``sg13g2_a21o_1``, 1 load); both nets
       of the condition have 8 loads
   * - saturate of Q
     - ``u_fir._0870_`` (``sg13g2_and2_1``, 7 loads)
     - ``u_fir._0870_`` (``sg13g2_and2_1``, 7 loads)
   * - FIR result valid
     - ``_430_`` (``read_pipe[9]``)
     - ``_430_``
   * - register write, write data bit 2
     - ``u_host.u_regs._002_``, ``net3438``
     - ``u_host.u_regs._002_``, ``net3264``
   * - ``STATUS`` read select
     - ``u_host.u_core._0175_``
     - ``u_host.u_core._0175_``
   * - response load
     - ``net4777`` (complement)
     - ``u_host.u_core._0035_``
   * - clock leaves
     - ``clknet_leaf_8_clock_lower_tap_4_net``,
       ``clknet_leaf_24_clock_upper_tap_3_net``
     - ``clknet_leaf_9_clock_lower_tap_2_net``,
       ``clknet_leaf_25_clock_upper_tap_2_net``
   * - core resets (nearest load)
     - ``net8976`` (140 um), ``net5578`` (35 um)
     - ``net8403`` (79 um), ``net8413`` (10 um)

.. list-table::
   :header-rows: 1

   * - group
     - full-size
     - compact
   * - clip
     - g11: ``nor2``, ``inv`` x2, ``nand2``, ``sdfrbpq``
     - g04: ``inv`` x2, ``o21ai``, ``nand2``, ``sdfrbpq``
   * - event repeaters
     - g25, g23, g21, g36, g46: ``inv`` x2 each
     - g16, g14, g28, g36: ``inv`` x2 each
   * - flag
     - g48: ``nand2``, ``inv`` x2, ``o21ai``, ``a22oi``, ``sdfrbpq``
     - g38: ``nand2``, ``inv`` x2, ``o21ai``, ``a22oi``, ``sdfrbpq``
   * - read
     - g47: ``nand2``, ``nor2``, ``a22oi``, ``inv``
     - g51: ``nand2``, ``inv`` x2, ``a22oi``
   * - total
     - 25 cells of 8 groups
     - 23 cells of 7 groups

Besides the spares, three pins of base cells move to new nets on each
layout: the D pin of ``response_rdata[2]`` and the ``SCD`` pins of the two
flops that now follow the spare flops in their chains. The full-size flops
join chains 0 and 4 (1,076 to 1,077 flops) in front of
``u_fir.read_pipe[6]$_DFF_PP0__clone8`` and
``u_fft.u_stage_6.position[7]$_DFFE_PP0P_``; the compact's join chains 0
(1,076 to 1,077) and 5 (1,075 to 1,076) in front of
``u_fir.block_pipe[3][0]$_DFF_P__clone6`` and
``u_host.u_regs.snap_period[0]$_DFFE_PP0P_``. Both flops are in the chains,
so no scan coverage is lost.

The map's own check on 8,192 random patterns gives the patched synthesis's
next state at both new registers and at ``response_rdata[2]`` on both
layouts. The ECO stage joins 73 pins on the full-size layout and 68 on the
compact, changes 53 and 52 nets (15 of each routed again), and the router
ends with 0 violations on both.

Routing and masks
-----------------

The new nets keep to Metal2 and Metal3. The event runs from the clip group
beside the FIR's output registers through band S, the west opening and band
N to the flag group, repeated by five inverter pairs on the full-size layout
(1,728 um routed, stages of 280 to 299 um) and four on the compact (1,413 um
in five stages). Source
nets with upper wires take their branches there: on the full-size layout the
Q tap gains 186 um (174 um of it on Metal4), the first core reset 141 um on
Metal4 and Metal5, and the clip flop's clock leaf 83 um on Metal4. On the
compact the taps gain 249 um (I, complement) and 288 um (Q) on Metal2 and
Metal3, and ``_430_`` 584 um, 520 um of it on Metal5.

``make gds_xor`` finds these layers changed, all in the allowed set, and no
cell placement changed:

.. list-table::
   :header-rows: 1

   * - layer
     - full-size, shapes in the XOR
     - compact
   * - Metal1, Cont and every base layer
     - unchanged
     - unchanged
   * - Via1
     - 47
     - 107
   * - Metal2
     - 1,159
     - 1,834
   * - Via2
     - 143
     - 428
   * - Metal3
     - 281
     - 441
   * - Via3
     - 8
     - 5
   * - Metal4
     - 16
     - 47
   * - Via4
     - 3
     - 12
   * - Metal5
     - 3
     - 17
   * - TopVia1, TopMetal1, TopMetal2
     - unchanged
     - unchanged

``doc/eco.png`` and ``doc/compact_eco.png`` draw the changed wires over the
cells of each map.

.. image:: ../doc/eco.png
   :width: 600

.. image:: ../doc/compact_eco.png
   :width: 600

Timing before and after
-----------------------

Sign-off's worst slacks are unchanged at every grade, because the FIR and
host paths that the ECO touches are not the worst of any group. The paths
through the change were timed again in OpenROAD on each sign-off run's
slow-corner parasitics (``func`` mode) and fast-corner parasitics (``shift``
mode) of the clean run, with the project's SDC of the grade:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - full-size 140.8 MHz, 3.0 / 3.1
     - full-size 160 MHz, 3.0 / 3.1
     - compact 140.8 MHz, 3.0 / 3.1
   * - worst setup (sign-off)
     - +0.919 / +0.919
     - +0.067 / +0.067
     - +0.637 / +0.637
   * - worst hold, slow / fast (sign-off)
     - +0.270 / +0.105, the same
     - the same
     - +0.313 / +0.110, the same
   * - FIR output register ``out_i``
     - +1.458 / +1.418
     - +0.606 / +0.566
     - +1.358 / +1.006
   * - FIR output register ``out_q``
     - +1.471 / +1.373
     - +0.619 / +0.521
     - +1.116 / +0.887
   * - clip flop D, setup
     - / +1.421
     - / +0.569
     - / +0.905
   * - sticky flop D, setup (the event wire)
     - / +2.668
     - / +1.816
     - / +1.931
   * - ``response_rdata[2]`` D, setup
     - +3.073 / +2.661
     - +2.221 / +1.809
     - +1.839 / +1.435
   * - clip and sticky flop D, hold at fast, shift mode
     - / +0.508, +0.318
     - the same layout
     - / +0.514, +0.325
   * - spare flops' SCD, hold at fast, shift mode
     - / +0.205, +0.122
     - the same layout
     - / +0.248, +0.188
   * - SCD of the flops after them, hold at fast, shift mode
     - +0.184 / +0.208, +0.125 / +0.232
     - the same layout
     - +0.227 / +0.212, +0.211 / +0.258

The taps take 0.04 to 0.10 ns from the FIR's output registers on the
full-size layout and up to 0.35 ns on the compact, whose I tap is the
complement on an ``sg13g2_a21o_1`` with one load before the ECO. At 160 MHz
the output registers keep +0.52 ns, eight times the fast grade's worst
path, so no tap needed a buffer. The read path loses 0.41 ns to the two
gates in front of ``response_rdata[2]`` and keeps +1.4 ns or more. The
compact's clip flop joins the clock leaf ``clknet_leaf_9_clock_lower_tap_2_net``,
whose worst pin in the own check moved from 0.143 to 0.161 ns at the slow
corner, within 0.20 ns.

Bench and mutants
-----------------

``eco/tb.patch`` checks every ``STATUS`` read of the twelve runs against the
flag and ``OVERRUN``, tracked from the model's clip masks (a clip in cycle
``12 + 2 j``) and from the window in which each clear can land. ``fm`` and
``am`` read 0 after every frame, ``fullscale`` reads the model's per-frame
flags and steps clears of bit 2 across the last clip of four frames until
the clear stops winning, which must happen where the clear of ``OVERRUN``
stops winning across an overrun, and ``tone`` runs the clip case's frames
with I-only and Q-only clips. The runs stay bit-exact at 704 cycles per
frame and a latency of 1,067 with spread 0, in 7.6 s of simulation (9.9 s at
6.25 ns). Each check was seen to fail on at least one of 21 wrong copies of
the patched RTL (clear wins, set one cycle late, I or Q only, bit 0 clearing
bit 2, ``hresetn`` clearing, no core reset, the unclamped -32,768 counted as
a clip and others); the last of these passed every run until a check of the
placed clears was added.

The mutants of the three ECO configurations are drawn on the patched RTL:
25 of 30 over all modules and 18 of 20 in control logic, the same draw and
the same five survivors as release 2.0 (8, 12, 14, 28 and 29). No mutant of
the draw falls on the clip logic, so the wrong copies above stand in for
it.

What failed
-----------

- The first maps tapped the saturate nets with the most free wire, which
  already had eight loads: sign-off's electrical check found
  ``u_fir._2552_/Y``, ``u_fir._2718_/X`` and ``rebuffer4517/X`` at nine loads
  against the kit's eight (review M1). The map now keeps every net it loads
  to eight; the compact's I tap moved to the complement, and the response
  load may be taken in either polarity.
- Sign-off's frozen check, with Via3 and above frozen as in release 1.4,
  found new Via3 to Metal5 shapes on six source nets (clock leaves, resets,
  the write data and ``_430_``), whose upper wires the router extends. No
  lower equivalent exists for a clock leaf, so release 3.1 freezes only the
  grid layers from TopVia1 up (review M5).
- On the compact, the sticky flop's reset came from a reset buffer 135 um
  away whose branch slowed the clock gate enable path behind it, and setup
  fell from +0.637 to +0.487 ns. A reset net's upper wires now weigh 40 um
  rather than 150, the flop takes a buffer 10 um away, and setup is back at
  +0.637 ns.
- The compact's first full ECO sign-off counted two cells added: the groups'
  tiehi cells are on no net in the base, so a used one counts as new (as in
  release 1.4's review H6). Input pairs on one net now stand for the
  constant 1, and no tiehi is used.
- The release 3.0 bench fails on the patched RTL (``fullscale``: ``STATUS
  reads 00100006``), as it must, since bit 2 reads 1 there. The bench patch
  replaces that check.
- The map check's failing case first swapped the nets of a ``nor2`` that the
  compact's map does not have; it now corrupts the clip flop's D.

Not checked: the map's own check is on random patterns and does not prove
the map, which sign-off's equivalence and the own equivalence check do on
the routed netlists.
