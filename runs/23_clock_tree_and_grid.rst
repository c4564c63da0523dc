Clock tree and grid
===================

Release 2.0 missed two of release 1.4's figures on one layout. Its tree pin
``clkbuf_2_0_0_clk_core/A`` reached 0.227 ns at the slow corner against the
SDC's 0.20 ns clock-path limit (review J1). The pin is a load of
``clknet_1_0__f_clk_core``, an upper net that the tree builder placed as if
wires ran straight and that wound round the middle SRAM row. Its static IR
drop was 1.39 mV against 0.73 mV, because the largest tree buffers stood up
to 29.5 um from a via stack of their rail. The grid trial that fixed both
(run record "Static IR drop", trial 1) placed the block anew, and its new
tree missed the skew bar at 0.239 ns.

Release 2.1 plans the upper levels of ``clk_core`` from the floorplan and
keeps trial 1's inner TopMetal1 straps (specification, "Upper tree", "Trunk
rule", "Clock nets below the taps" and "Power grid"). The RTL is release
2.0's, unchanged.

Trials
------

Every trial was built from an empty folder with ``make gds`` and judged by
the stage reports, ``signoff run ... --only timing`` in both grades, and the
own clock-slew check on sign-off's parasitics. All carry the inner straps.
Trials 4 to 7 are patches in ``runs/23_clock_tree_and_grid/`` that take out
of commit 84bc2bc, the release flow, what later trials added. Trials 1 to 3
differ from trial 4 in the tree builder's call and in what is held, as told
below, and were not kept as patches.

0. The builder's tree as in release 2.0, with every clock net above the
   leaves on Metal4 and Metal5 under the double rule (858 nets), clock wires
   estimated with Metal5's values, and each ``sg13g2_buf_16`` of the tree
   moved to the nearest strap pair (``trial_0_builder_tree.patch``, on
   commit b849336). Worst tree pin 0.190 ns, but the skew came out at
   0.263 ns in the own check on the flow's parasitics (0.274 ns spread at
   sign-off), and global routing left 18 edges over capacity.
1. The planned H-tree, with the builder run over the whole clock and nothing
   held. The builder moved the planned buffers (the root went to 754, 778)
   and rebuilt the top, so nothing of the plan was left.
2. The planned buffers and nets held. The builder balanced nothing below
   the taps: ``CTS-0901 Latency 1126.6 - 2108.6 ps, skew 982.0 ps``.
3. The builder run one net at a time, gated nets innermost first, then the
   16 taps. The taps arrived within 7 ps (0.922 to 0.929 ns), but the
   registers below them spread from 1.064 to 2.539 ns, because no tap was
   balanced against another and gates with deep trees hung low in their
   taps.
4. The planned buffers held and their nets free. The builder balanced the
   taps by chains of buffers on the planned nets, which the stage moves
   beside the buffer that they feed, and late clock gates climb their tap's
   tree. The spread at the tree stage was 0.141 ns, but routing widened it,
   and the trim plan stopped at 0.226 ns with no step left. Sign-off's spread
   was 0.218 ns and the own check 0.229 ns, 1 ps over.
5. Trial 4 with the branch trim run again on the global routes: the trim
   plan went from 0.283 to 0.199 ns, and sign-off's spread was 0.188 ns.
6. Trial 5 with a second tree-net mend after the SRAM clock climb, which had
   left one tree pin at 0.200 ns, and drivers raised on the global routes
   above 0.16 ns. The trim plan stopped at 0.230 ns, and the own check read
   0.229 ns again. The detector's slot gate, 832 registers, was the latest:
   its gate stood 620 um from its registers and hung from a far tap.
7. Trial 6 with every clock gate placed at the middle of its registers and
   hung from the nearest tap: the own check read 0.202 ns. One routed tree
   net came out at 0.203 ns where the global routes gave 0.156 ns, and the
   mend plan gave it a repeater after routing.
8. Trial 7 with drivers raised on the global routes above 0.14 ns, since
   trial 7 showed routed edges up to 0.05 ns slower than the global routes.
   No net needed a repeater after routing. This is commit 84bc2bc.
9. Trial 8 without ``set_wire_rc -clock``, which the review of the change
   found to put every net's estimate back on the platform's wire values
   (review K1): the global route stage saw SRAM hold at +0.100 ns where the
   extraction rules gave -0.004 ns, and the routed fast hold was -0.015 ns
   at the coefficient SRAM until the timing ECO mended it. Without the line
   the routed hold was +0.215 / +0.078 ns and the skew held, but the layout
   moved, and the own estimate of the static drop rose to 0.825 mV at
   ``clock_lower_half_0`` and its neighbours, over release 1.4's 0.73 mV,
   with decap at 2.31 nF. It was not taken (``trial_9_no_clock_wire_value.patch``
   on commit 297feca).

Release 2.1 is trial 8's layout. The global route stage now also stops if a
tree pin stays over 0.16 ns after its trim and repairs (review K2), which
trial 8 passes at 0.134 ns and which leaves the layout as it was.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - trial 0
     - trial 4
     - trial 6
     - trial 7
     - trial 8
     - trial 9
   * - worst tree pin, slow (ns)
     - 0.227
     - 0.190
     - 0.173
     - 0.172
     - 0.168
     - 0.169
     - 0.153
   * - spread at the tree stage, estimate (ns)
     - 0.14
     - 0.14
     - 0.141
     - 0.141
     - 0.140
     - 0.140
     - 0.140
   * - trim plan, before and after (ns)
     - 0.513, 0.200
     - 0.376, 0.222
     - 0.270, 0.226
     - 0.254, 0.230
     - 0.225, 0.200
     - 0.227, 0.197
     - 0.214, 0.205
   * - skew at sign-off, register spread (ns)
     - 0.2125
     - 0.274
     - 0.218
     - 0.218
     - 0.192
     - 0.184
     - 0.193
   * - skew, own check on sign-off's parasitics (ns)
     - 0.223
     - not run
     - 0.229
     - 0.229
     - 0.202
     - 0.193
     - 0.202
   * - repeaters after routing
     - 1
     - 2
     - 1
     - 0
     - 1
     - 0
     - 0
   * - setup, fast grade (ns)
     - +0.166
     - +0.014 (flow)
     - passed
     - +0.156
     - +0.222
     - +0.206
     - +0.096
   * - static drop VDD, own estimate (mV)
     - 1.404
     - not run
     - 0.433
     - 0.636
     - not run
     - 0.654
     - 0.825

The own check of trial 0 ran on the flow's parasitics only. Trial 4's
timing passed in both grades, and its slack was not written down. The trim
plan's figures are its own, on OpenROAD's extraction of the routed block.

The global route stage's tree pin check was seen to fail with its limit
set to 0.12 ns on trial 8's layout:

.. code-block:: text

   Error: stage.tcl, 16 tree pin clkbuf_leaf_8_u_fft_u_stage_3__1030_/A at 0.134 ns on the global routes, over 0.12 ns

Lines from the reports of trial 8:

.. code-block:: text

   cts_timing.txt           clock_spread_slow_clk_core 0.140 2.167 2.308
   global_route.log         clock drivers raised: 5
   global_route.log         clock skew round 1: 64 branches delayed
   global_route_timing.txt  clock_pin_slew_slow 0.134 clkbuf_leaf_8_u_fft_u_stage_3__1030_/A
   mend_plan/plan.txt       nets mended: 0
   trim_plan/plan.txt       clk_core after: 0.197 ns (2.310 to 2.507), fast corner 0.110 ns
   own check                skew slow     clk_core  0.193 ns over 7530 registers (limit 0.228)
   own check                func   slow       12735      0.200      0.169          0  clkbuf_2_0__f_u_fft_u_front__0073_/A
   ir_summary.txt           VDD: worst static drop 0.654 mV (0.054% of 1.20 V) over 139339 instances

Results
-------

The planned levels themselves are quick: no planned pin sees more than
0.111 ns at sign-off's slow corner, and the entry to hub trunk of 786 um has
215 ohm and 0.104 pF extracted. The worst tree pin is now a builder net below
a tap, at 0.169 ns. The skew depends most on where the clock gates hang and
on a second trim on the global routes. The trim plan still ends when the
earliest register shares a leaf with a late one, so its end varies by about
0.03 ns from one placement to the next.

The drop follows the strap pairs. Its worst point in trial 8 is
``clock_lower_half_0``, a planned ``sg13g2_buf_16`` of 44 uW, and its
neighbours, at 0.654 mV in the own estimate.

Not done
--------

- Metal5 runs west to east, so no trunk crosses an SRAM row upright on it,
  as the task proposed. The planned trunks keep to the west opening and the
  two bands.
- The reset synchronizer stays on its tap's tree. Clocking it early alone
  would widen the register spread by the same amount. In release 2.1 the
  clock gate enables' worst slack in the fast grade is +0.650 ns, against
  +0.166 ns in release 2.0, and it no longer starts at the synchronizer
  (stage slack tables of release 2.1).
- The trials ran no DRC, LVS, power or gate simulation; the release run does.
