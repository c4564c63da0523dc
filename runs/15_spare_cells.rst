Spare cells
===========

Release 1.3 is a base database with groups of spare cells, so that a later
functional fix can be made in the metal layers alone. The RTL is release 1.1
with the offset patch folded in (commit 4bfeee5), and the flow runs from
synthesis to GDS as before, with a new stage between the stitched placement
and the clock tree (``flow/spares.tcl``). The specification gives the mix,
the ties and the grid (section "Spare cells").

Three builds of the working tree, each from synthesis to GDS on four
threads (``make all``, then ``make gds``), decided the shape. The first two
each found a fault outside the spare cells, and the figures below come from
the third, at commit bc1476f. The comparison column is an export of commit
4bfeee5 with the pin and clock tree changes of this record and without the
spare stage, built the same way to the ``eco`` stage.

Groups
------

The stage put 77 groups on seven levels. Of the 105 grid points, 28 fell on
an SRAM or its halo with no free place within half a pitch and were dropped.
Every group holds the same 13 cells, 1,001 in all:

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - in the layout
   * - ``sg13g2_inv_1``
     - 2
     - 154
   * - ``sg13g2_a22oi_1``
     - 1
     - 77
   * - ``sg13g2_o21ai_1``
     - 1
     - 77
   * - ``sg13g2_nand2_1``
     - 1
     - 77
   * - ``sg13g2_nor2_1``
     - 1
     - 77
   * - ``sg13g2_xor2_1``
     - 1
     - 77
   * - ``sg13g2_mux2_1``
     - 1
     - 77
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 77
   * - ``sg13g2_tielo``
     - 3
     - 231
   * - ``sg13g2_tiehi``
     - 1
     - 77

That is 2.13% of the 46,995 placed cells of the routed layout (fill and
decap not counted). The 1,771 spare inputs sit on 231 tie nets of seven or
eight loads each.

.. image:: ../doc/spares.png
   :width: 800

The picture (``doc/spares.png``, written by ``flow/spares_picture.py`` from
the routed DEF with ``make spares_picture``) shades the placed logic by
density, fills the SRAMs in blue, marks each group in red and draws the
150 um reach of each group as a diamond.

Pins
----

The first build (commits 31704c5 and bb6d8d6) passed every spare check, the
project's own checks and the sign-off probe, but the pin placer had put 159
of the 195 signal pins elsewhere than release 1.2, because the netlist had
changed. The pins stage now places each pin at the centre and on the layer
of ``views/pin_order.txt`` (commit e3c560a), and the routed DEF of the third
build matches that file for all 195 pins. A copy of the pin order without
``in_q[3]`` stopped the stage:

.. code-block:: text

   Error: stage.tcl, 16 build/trial/short_order.txt places 194 pins, the design has 195 signal ports

Clock trunk
-----------

In the second build the clock slew check on the sign-off probe's parasitics
failed:

.. code-block:: text

   func   slow       12230      0.200      0.204          1  clkbuf_leaf_0_clk_core/A
   CHECK CLOCK_SLEW: FAIL (2 clock pin slews over the limit)

The tree builder drove its first level from ``clkbuf_0_clk_core``, beside
the port, over 1.4 mm of wire to a single ``sg13g2_buf_16``. The flow's own
extraction gave that pin 0.135 ns at the slow corner and sign-off's 0.204 ns,
so the flow's mending, which acts above 0.15 ns on its own estimate, left it
alone. Without spares the same trunk ran 1.1 mm. The clock tree stage now
puts a buffer halfway along every tree net that runs over 600 um to a single
load (commit bc1476f). It split two trunks, and the worst clock-tree pin is
0.176 ns at ``clkbuf_2_1_0_clk_core/A`` with sign-off's parasitics.

Checks
------

The floorplan check passed on the spare stage's DEF of the third build. The
farthest placed cell from a group centre was 144.5 um away there and 142.3 um
on the routed layout, against 150 um. ``make spares_check`` on the routed DEF:

.. code-block:: text

   PASS spare_groups           77 groups, 1001 cells, against 77 groups inserted
   PASS spare_share            2.13% of 46995 placed cells, 1.5 to 2.5%
   PASS spare_reach            0 cells beyond 150 um of a group, the farthest 142.3 um (u_fft.u_stage_3._3077_ at 379.7 576.4)
   PASS spare_ties             1771 spare inputs tied in their groups, 0 faults
   PASS spare_flops            77 spare flops, 0 on a clock or chain net
   PASS spare_record           1001 cells in 77 groups inserted, 0 missing, 0 changed, 0 not inserted

After the clock tree, repair, routing and the timing ECO, every spare cell
has the master, place and orientation that it had at insertion, and no spare
flop is on a clock net or a chain. ``make check_floorplan_without_group``
failed as it should, on a copy without group 40 (own checks notes, "Spare
cells").

``make own_checks CHECK_NETLIST=build/nyanza_pfb/final/nyanza_pfb.v
CHECK_DEF=build/nyanza_pfb/final/nyanza_pfb.def`` gave 8 passed, 0 failed:
scan shift through chains of 1,077, 1,076, 1,077, 1,077, 1,077, 1,076, 1,077
and 93 flops, no unknown value after reset, 24 loads at most on a datapath
register, nothing on TopMetal2, the worst clock-tree pin at 0.158 ns at the
slow corner with the flow's parasitics, 984 SRAM inputs clear of the reset,
the spare check above, and equivalence with the RTL in 0.8 min after the
1,001 spare cells were taken out and 175 register copies merged. The clock
slew check also passed with the parasitics of the sign-off probe.

Timing and power
----------------

``signoff run signoff/nyanza_pfb.toml -j 4 --only
slack,electrical,placement,routing --out build/so_spares`` passed all four
groups (42, 19, 3 and 6 items) on the routed layout. A second run,
``--only clocks,power``, passed both groups and gave the skew and the power.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (sign-off, 4fcd729)
     - no spares (flow)
     - spares (flow)
     - spares (sign-off)
   * - setup slack, func, slow
     - +0.709 ns
     - +0.668 ns
     - +0.739 ns
     - +0.808 ns
   * - hold slack, func, slow / fast
     - +0.219 / +0.048 ns
     - +0.228 / +0.087 ns
     - +0.243 / +0.071 ns
     - +0.225 / +0.062 ns
   * - setup slack, shift, slow
     - +27.36 ns
     -
     -
     - +27.34 ns
   * - worst clock-tree pin, slow (limit 0.20 ns)
     - 0.182 ns
     -
     - 0.158 ns
     - 0.176 ns
   * - clock skew, port skew
     - 0.298, 0.080 ns
     -
     -
     - 0.184, 0.078 ns
   * - workload power, typical
     - 35.4 mW
     -
     - 35.8 mW (estimate)
     - 35.8 mW
   * - placed cells, cell area
     - 45,998, 854,936 um2
     - 46,297, 859,701 um2
     - 46,995, 870,734 um2
     - 46,995, 870,734 um2
   * - wire length
     - 2.417 m
     -
     -
     - 2.375 m

The flow columns come from the ``eco`` stage's report on the flow's own
extraction, and the flow's power estimate is ``make power_estimate
POWER_STAGE=eco``. The sign-off column's clock-tree pin is from ``make
clock_slew_check`` with the probe's parasitics. Both layouts kept the outline,
the pins and the SRAM places of release 1.2, and the router left no
violation and no antenna fault. Global routing left no edge over its
capacity in either, where the first two builds with spares had 17.

With the spares, 698 more cells were placed than without: the 1,001 spares,
less 303 fewer repair and clock cells. The spare stage also legalizes the
placement before the clock tree, which the clock tree stage did before.

Not run
-------

- The whole sign-off, so DRC, LVS, IR drop, gate simulation, the bench and
  the views. The probe runs cover timing, electrical rules, placement,
  routing, clocks and power only.
- The hand-off views, which were not rebuilt for this layout.
- An ECO that uses a spare cell.
- The builds ran the base stages through ``make gds``. On the branch that
  these builds came from, ``make eco`` still named the offset ECO's target,
  whose patch no longer applies to the folded RTL. Since ea4dded the ECO's
  targets exist only while ``eco/design.json`` does, and ``make eco`` is the
  base flow's timing ECO again.
