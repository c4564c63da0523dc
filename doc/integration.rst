Nyanza-PFB integration notes
============================

The block is handed to the chip as a hard macro on IHP SG13G2, in one of two
outlines: the full-size block of 2,098.56 x 1,311.66 um and, from release
3.0, the compact derivative of 1,862.88 x 1,164.24 um. Every view comes from the same routed database as the GDS, so the
abstract, the timing models, the constraints and the parasitics describe one
layout. ``make views`` writes them to ``build/nyanza_pfb/views/`` and checks
them, and ``make handoff`` copies the checked abstract, models, constraints
and pin order into ``views/``, which is committed. The sign-off run holds the
committed files equal to the ones it has just built.

The current release is 3.2: the layouts of release 3.1, which adds the clip
flag (``STATUS.CLIPPED``) as a metal-only ECO on both layouts of release 3.0,
with ``scan_en`` timed in the scan shift mode. Its views are in
``views/eco/`` for the full-size block and ``views/compact/eco/`` for the
compact derivative. The views of release 3.0's layouts, made with the same
constraints, stay in ``views/`` and ``views/compact/``, and those of release
1.4 in ``views/release_1_4/``. The sections Clocks and insertion delay, Scan
and Chip constraints give the current hand-off. Elsewhere, unless a figure
names another run, it is release 1.1's, from the clean sign-off run of commit
d8e1639 (run record "Release 1.1") and from ``make views`` on that same
database, and describes that layout. The next sections give what releases 1.2
to 3.2 changed.

Release 3.2
-----------

The scan shift mode times ``scan_en`` as an input against both clocks, with
the scan pins' budget of a quarter of the 40 ns period at each end, where
release 3.1 held it at 1 by case analysis. Its paths to every scan enable pin
of the flops and clock gates are checked at sign-off, and the timing models
carry its setup and hold arcs against ``clk_core`` and ``hclk``. The GDS, the
netlist, the SPEF, the LEF and the pin order are release 3.1's. An
integrator of release 3.1 takes again, for each product, the Liberty models
at the three corners (new arcs of ``scan_en``; every other arc within
0.35 ps of release 3.1's) and the shift hand-off SDCs (``scan_en`` delays in
place of its case analysis). The functional hand-off SDCs are unchanged.

Release 3.1
-----------

``STATUS`` bit 2 is ``CLIPPED``, a sticky flag that a clipped FIR result
sets and a write of 1 clears (interface specification, section Clip status).
Records, interrupts, the latency and the frame period are release 3.0's,
and a host that never reads bit 2 sees no change. The change is made in
spare cells and in the metal layers of both release 3.0 databases, so every
cell keeps its master, name and place, and the pins and outline stay.

.. list-table::
   :header-rows: 1

   * - product
     - sign-off configuration
     - views
   * - full-size block
     - ``signoff/nyanza_pfb_eco.toml`` (140.8 MHz),
       ``signoff/nyanza_pfb_eco_fast.toml`` (160 MHz)
     - ``views/eco/``
   * - compact derivative
     - ``signoff/nyanza_pfb_compact_eco.toml``
     - ``views/compact/eco/``

An integrator of release 3.0 takes again, for each product, the GDS, the
netlist, the SPEF and the Liberty models at the three corners, since wires
changed on Metal1 to Metal5 and two spare flops joined the ``clk_core``
tree and the scan chains. The hand-off SDCs are rebuilt and checked with the
views, and they differ from release 3.0's only where the resolved clock
latencies moved. The LEF outline and pins and the pin order are release
3.0's, which the reference check holds for both products, and the compact's
pin order check holds against release 1.4's. Two scan chains of each
product are one flop longer (run record "Clip flag ECO"), so the chip's scan
patterns are generated again from the new netlist.

Release 3.0
-----------

The function, registers, grades and latency are release 2.0's, and both
layouts come from the one netlist of release 2.0's RTL. Each outline has its
own views, and no view of one serves the other.

.. list-table::
   :header-rows: 1

   * - product
     - outline
     - grades
     - sign-off configuration
     - views
   * - full-size block
     - 2,098.56 x 1,311.66 um
     - standard (140.8 MHz) and fast (160 MHz)
     - ``signoff/nyanza_pfb.toml``, ``signoff/nyanza_pfb_fast.toml``
     - ``views/``
   * - compact derivative
     - 1,862.88 x 1,164.24 um
     - standard (140.8 MHz) only
     - ``signoff/nyanza_pfb_compact.toml``
     - ``views/compact/``

The full-size block keeps release 1.4's outline, pins, pin order and supply
pins. Its layout is new, since the stages now estimate every net by the
extraction rules, gaps between SRAMs are closed to routing below Metal5 and
clock gates stay off the SRAMs. An integrator of release 2.1 takes again
every view but the pin order: the GDS, netlist and SPEF of a new placement
and routing, the Liberty models and both grades' hand-off SDCs, and the LEF,
whose outline and pins equal release 1.4's while its antenna data changed.

The compact derivative has the same pins on the same sides in the same
order, at new positions (pitch 7.14 um west, 4.62 um east, 1.92 um north),
and its supply pins are its own TopMetal1 pin straps. It is signed off at
140.8 MHz only and has hand-off SDCs of the standard grade alone. The chip
takes its LEF, pin order, Liberty at the three corners, SDCs, GDS, netlist
and SPEF from its own build.

Release 2.1
-----------

The function, registers, grades and latency are release 2.0's. The layout is
new: the grid stage adds a TopMetal1 strap of the other net beside each
supply pin strap, and the upper levels of the ``clk_core`` tree are placed
and routed by plan (specification, "Upper tree" and "Power grid"). The
supply pins stay the TopMetal1 straps of release 1.4, box for box; the inner
straps are not pins, and the chip must not join them.

The integrator takes again every view but the pin order:

.. list-table::
   :header-rows: 1

   * - file
     - what changed
   * - GDS, netlist, SPEF of each corner
     - a new placement, tree and routing
   * - Liberty at the three corners
     - new arcs and insertion delays of the planned tree
   * - hand-off SDC, each grade
     - port delays from the new clock arrivals
   * - LEF
     - outline and pins equal release 1.4's; antenna data differ on
       154 of 197 pins (``make views_reference``)
   * - pin order
     - unchanged, byte for byte

Release 2.0
-----------

The block comes in two grades of one layout. The standard grade runs
``clk_core`` at 140.8 MHz and the fast grade at 160 MHz; ``hclk`` stays at
96 MHz in both. The function, the registers and the latency of 1,067 cycles
are release 1.4's, and ``make compare_ports`` found the east and north ports
of release 1.4's RTL and release 2.0's equal at every edge of the workload
and host runs at both periods.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk_core``
     - sign-off configuration
     - hand-off SDC
   * - standard
     - 7.102 ns
     - ``signoff/nyanza_pfb.toml``
     - ``views/nyanza_pfb_standard_grade_<mode>_<corner>.sdc``
   * - fast
     - 6.25 ns
     - ``signoff/nyanza_pfb_fast.toml``
     - ``views/nyanza_pfb_fast_grade_<mode>_<corner>.sdc``

The chip takes the SDC of the grade that it runs. The two differ only in the
values that follow the core period: the clock period, the bound of
``rst_core_n`` and the bound of the ``hclk`` to ``clk_core`` crossing. The
port budgets in ns, the ``hclk`` constraints and the scan-shift mode are the
same. One set of Liberty models serves both grades, since the models of the
three corners come out byte for byte the same from either grade's SDC.

The integrator takes again every view but the pin order:

.. list-table::
   :header-rows: 1

   * - file
     - what changed
   * - GDS, netlist, SPEF of each corner
     - a new layout: every cell, wire and via may differ from release 1.4
   * - Liberty at the three corners
     - new arcs and insertion delays of the new trees
   * - hand-off SDC
     - one set per grade, with port delays from the new clock arrivals
   * - LEF
     - outline and pins equal release 1.4's; antenna data differ on
       141 of 197 pins (``make views_reference``)
   * - pin order
     - unchanged, byte for byte

The SRAMs are clocked ahead of the registers by design, so their
clock pins arrive up to 0.2 ns before the registers' mean inside the block
(specification, "SRAM clocks"). No SRAM pin is on a port path, so this
changes nothing at the chip. Every spare flop now has a clock leaf with a
free load within 150 um (specification, "Clock leaves"), so a metal-only ECO
that uses one needs no new clock buffer.

Release 1.4
-----------

Release 1.4 adds ``STATUS.CAPTURING`` (bit 1), ``IRQ_STATUS`` bit 2 and
``IRQ_ENABLE`` bit 2 (interface specification, "Capture status"). The host
sees when a session's capture starts, by polling ``CAPTURING`` or by the
interrupt, which reaches ``irq`` at the third to fifth rising ``hclk`` edge
after the first capturing ``clk_core`` cycle. Software that never sets
``IRQ_ENABLE`` bit 2 and ignores the new bits sees release 1.3: the bits were
0 there, and a write to them was ignored.

The change is made in 24 spare cells and four layers of metal on the release
1.3 layout: Via1, Metal2, Via2 and Metal3 (record "Metal-only ECO"). Every
cell keeps its master, name and place, and every other layer, the base
layers, Metal1 and Via3 to TopMetal2 among them, is release 1.3's. The mask
order therefore needs four new masks. The integrator takes again:

.. list-table::
   :header-rows: 1

   * - file
     - what changed
   * - GDS
     - shapes on Via1, Metal2, Via2 and Metal3 only
   * - netlist
     - 24 spare cells joined into the logic, two of them flops named
       ``spare_g62_sdfrbpq_0`` (``IRQ_ENABLE`` bit 2) and
       ``spare_g63_sdfrbpq_0`` (``IRQ_STATUS`` bit 2)
   * - SPEF of each corner
     - the 63 nets whose wires changed
   * - Liberty at the three corners
     - arcs moved by a few picoseconds by the new loads
   * - hand-off SDC of both modes
     - port delays, which count from the clock arrivals
   * - LEF, pin order
     - unchanged, byte for byte

The outline, pins, pin shapes, pin order, supply pins and SRAM places are
release 1.3's, so no floorplan change is needed at the chip. The two new
flops are in scan chains 5 and 6, which now hold 1,078 flops each. The chains
hold 1,077, 1,077, 1,077, 1,078, 1,077, 1,078 and 1,078 flops on ``clk_core``
and 93 on ``hclk``, so a load still takes 1,078 cycles.

Release 1.3
-----------

Release 1.3 has the function of release 1.2 (``FS_OFFSET`` at 0x0020) and the
same outline, pins, pin shapes and layers, pin order, supply pins and SRAM
places. No floorplan change is needed at the chip, and software sees no
change from release 1.2. The layout itself is new: synthesis, placement,
clock trees and routing were all run again, so every cell and wire may have
moved. The integrator must take again:

.. list-table::
   :header-rows: 1

   * - file
     - what changed
   * - GDS and netlist
     - the whole layout, with 77 spare-cell groups
   * - SPEF of each corner
     - every net
   * - Liberty at the three corners
     - the arcs of every pin, by the new trees and placement
   * - hand-off SDC of both modes
     - port delays, which count from the clock arrivals of the new trees
   * - LEF
     - antenna data of the pins; outline, pins and obstructions are those of
       release 1.2
   * - pin order
     - unchanged

The new trees give ``clk_core`` a mean insertion delay of 2.120 ns at the
slow corner (release 1.2: 2.014 ns), with the registers at the ports within
0.078 ns of that mean, and a clock skew of 0.188 ns (sign-off run of
1e82997, record "Release 1.3"). The hand-off SDC carries the port delays that
follow from them.

Spare cells
~~~~~~~~~~~

The block holds 77 groups of 13 spare cells, 1,001 in all, for a functional
fix made in the metal layers alone. The groups stand on a regular grid over
the standard-cell rows, so that every logic cell is within 150 um (Manhattan)
of a group's centre, and each group holds the same mix at the smallest drive:
two ``sg13g2_inv_1`` and one each of ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
and ``sg13g2_sdfrbpq_1``, with three ``sg13g2_tielo`` and one
``sg13g2_tiehi``. ``doc/spares.png`` shows where they are.

Every spare cell is named ``spare_gNN_TYPE_K`` (group NN), so a query for
``spare_g*`` finds them all and ``spare_g07_*`` one group. Every spare input
is tied low through its group's tielo cells and every output is open. The
spare flops are on no clock net and in no scan chain. A fix that uses a spare
takes its inputs off the tie, renames the cell out of the spare names, and,
for a flop, brings a clock from a leaf with a free pin, the reset of its
domain and, if wanted, a place in a chain (specification, "Spare cells").

Release 1.2
-----------

Release 1.2 adds one register, ``FS_OFFSET`` at 0x0020, which offsets the
field strength of each band before it leaves in the records and goes into the
quality history (interface specification, Registers). Software that leaves it
at its reset value of 0 sees the outputs of release 1.1, except that a
transfer to 0x0020 is answered with OKAY where release 1.1 gave ERROR. A
write reaches the frames as ``MODE`` and the shifts do, and the interface
gives the window around a hop.

The outline, the pins and their shapes, the pin order, the supply pins and
every cell of release 1.1 but the replaced logic are where they were, which
the ECO's sign-off checks (frozen table: ports, pins, pin order, outline,
placement and clock tree). No floorplan change is needed at the chip. The
integrator must take again:

.. list-table::
   :header-rows: 1

   * - file
     - what changed
   * - GDS and netlist
     - the patched logic, 41 new registers on the existing chains and trees
   * - SPEF of each corner
     - the rerouted nets of the patch
   * - Liberty at the three corners
     - the arcs of almost every pin, by the few picoseconds that the clock
       trees' new loads moved them, and new arcs of ``ahb_hwdata[15:14]``
   * - hand-off SDC of both modes
     - port delays, which count from a register's clock arrival, by at most
       3 ps on ``clk_core`` and 13 ps on ``hclk``
   * - LEF
     - antenna data of ``ahb_hwdata[14]`` and ``[15]``, which release 1.1 left
       unread; outline, pins and obstructions are unchanged
   * - pin order
     - unchanged

The scan chains keep their ports and order and hold 1,077, 1,072, 1,072,
1,071, 1,082, 1,087 and 1,081 flops on ``clk_core`` and 93 on ``hclk``, so a
load takes 1,087 cycles.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made from
   * - ``views/nyanza_pfb.lef``
     - abstract: size, signal pins on their layers with antenna data, supply
       pins, obstructions on Metal1 to TopMetal1
     - routed database
   * - ``views/nyanza_pfb_slow.lib``
     - timing model at 1.08 V, 125 C
     - routed database, slow extraction, functional hand-off SDC
   * - ``views/nyanza_pfb_typical.lib``
     - timing model at 1.20 V, 25 C
     - routed database, nominal extraction, functional hand-off SDC
   * - ``views/nyanza_pfb_fast.lib``
     - timing model at 1.32 V, -40 C
     - routed database, fast extraction, functional hand-off SDC
   * - ``views/nyanza_pfb_func_<corner>.sdc``
     - functional constraints in plain SDC, one file a corner
     - functional and common SDC, resolved on the routed block
   * - ``views/nyanza_pfb_shift_<corner>.sdc``
     - scan shift constraints in plain SDC, one file a corner
     - scan shift and common SDC, resolved on the routed block
   * - ``views/pin_order.txt``
     - every signal pin with its edge, centre and layer, in order along
       each edge
     - routed database
   * - ``build/nyanza_pfb/final/nyanza_pfb.gds``
     - layout
     - routed DEF, streamed by KLayout
   * - ``build/nyanza_pfb/final/nyanza_pfb.v``
     - scan-inserted netlist without fill cells
     - routed database
   * - ``build/nyanza_pfb/extracted/nyanza_pfb_slow.spef``, ``_fast.spef``,
       ``nyanza_pfb.spef``
     - parasitics at the slow, fast and typical corners
     - OpenROAD's extraction of the routed DEF, with the rules and corner
       scaling that sign-off uses

Each committed view opens with a comment line that says it is generated by
``make views``. The views hold no date and no path of the build machine, and
two builds of the same database gave identical files. The GDS, netlist and
SPEF stay build products.

Each timing model is written in a session of its own, with only that corner's
Liberty loaded, because with several corners loaded the fast model takes the
slow clock-to-output and hides hold misses at the chip. The models are written
from the functional hand-off SDC of their corner without ``set_driving_cell``,
so that no arc counts the block's own input buffer where the chip has its real
driver, and with the shift hand-off SDC's ``scan_en`` delays in place of its
case analysis, so that they carry its arcs. Their arcs carry no derate. The 5% early and late derates of the SDC
apply to them at the chip as to any other cell, and the clock tree path arcs
give the insertion delay of both trees.

Pins
----

Signal pins stand on the die edge, on Metal3 in the west and east and on
Metal2 in the north. The south edge has no signal pin. ``pin_order.txt``
gives the order, with each centre in microns from the lower left corner of the
die. It lists the west and east pins from bottom to top and the north pins
from left to right.

From release 1.3 the pins stage places every pin at the centre and on the
layer that the committed ``views/pin_order.txt`` gives, so the pins stay
where release 1.1 put them when the netlist changes.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span along the edge (um)
     - closest pitch (um)
     - ports
   * - west
     - Metal3
     - 37
     - y 165.90 to 512.82
     - 0.84
     - ``clk_core``, ``rst_core_n``, ``in_valid``, ``in_i``, ``in_q``,
       ``scan_en``, ``scan_mode``, ``scan_in``
   * - north
     - Metal2
     - 101
     - x 26.40 to 498.72
     - 0.96
     - ``hclk``, ``hresetn``, ``ahb_*``, ``irq``
   * - east
     - Metal3
     - 57
     - y 795.90 to 1,029.42
     - 0.84
     - ``out_valid``, ``out_record``, ``scan_out``

The chip keeps a placement halo of 20 um on the west, north and east edges,
so that its router can leave the pins at their 0.84 um pitch without cells in
the way. The south edge needs no halo beyond the kit's rules, since the
block's own cells stand at least 25 um inside the die edge.

Power
-----

``VDD`` and ``VSS`` are TopMetal1 pins: 27 vertical straps a rail, 2.2 um
wide on a 75.6 um pitch, and the two vertical sides of the 5 um ring. The chip
joins them from its own TopMetal2 straps with vias only. Nothing is drawn on
TopMetal2 inside the block, and the abstract neither blocks nor uses that
layer, so TopMetal2 over the whole block is free for the chip. Metal1 to
TopMetal1 are obstructed over the whole block.

The specification allows 3% static drop a rail (36 mV at 1.2 V) from the
supply to the cells, and the drops of the chip's grid and of the block's add.
We share it out as follows.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3%
     - measured
   * - block, from its TopMetal1 pins to its cells
     - 0.5% (6 mV)
     - 0.066% (0.79 mV) on the worst rail, every strap pin fed
   * - chip, from its supply to the block's TopMetal1 pins
     - 2.5% (30 mV)
     - chip level

On the workload at the typical corner the block draws 35.0 mW, of which the
clock trees take 5.2 mW, the SRAMs 8.9 mW and leakage 0.07 mW (release 1.0
drew 49.9 mW). Release 1.2 draws 35.4 mW in the sign-off of its release
build. The figure comes from a simulation without cell delays, so
glitch power is not in it, and the SRAM part rests on the kit's typical
Liberty.

Clocks and insertion delay
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk_core``
     - 140.8 MHz (7.102 ns) in the standard grade, 160 MHz (6.25 ns) in the
       fast grade
   * - ``hclk``
     - 96 MHz (10.416 ns), asynchronous to ``clk_core``

The insertion delay is the clock arrival at the block's registers, counted
from its clock pin. Sign-off gives the spread and the mean of every register
of the tree. The models give an early and a late value, which the chip's tree
must allow for; ``clk_core``'s early one is an SRAM's clock pin, which the
tree reaches ahead of the registers. The figures of release 3.2 come from the views
checks of its clean run (run record "Release 3.2"); both grades of the
full-size block share one layout and give the same figures.

.. list-table::
   :header-rows: 1

   * - product
     - clock
     - corner
     - registers at sign-off, least to most (ns)
     - mean at sign-off (ns)
     - model, early to late (ns)
   * - full-size
     - ``clk_core``
     - slow
     - 2.090 to 2.284
     - 2.175
     - 1.808 to 2.289
   * - full-size
     - ``clk_core``
     - fast
     - 0.895 to 1.018
     - 0.955
     - 0.794 to 1.021
   * - full-size
     - ``hclk``
     - slow
     - 0.416 to 0.423
     - 0.419
     - 0.417 to 0.426
   * - full-size
     - ``hclk``
     - fast
     - 0.177 to 0.184
     - 0.179
     - 0.177 to 0.185
   * - compact
     - ``clk_core``
     - slow
     - 2.192 to 2.354
     - 2.265
     - 1.911 to 2.359
   * - compact
     - ``clk_core``
     - fast
     - 0.937 to 1.031
     - 0.985
     - 0.817 to 1.034
   * - compact
     - ``hclk``
     - slow
     - 0.660 to 0.695
     - 0.679
     - 0.661 to 0.697
   * - compact
     - ``hclk``
     - fast
     - 0.269 to 0.294
     - 0.283
     - 0.270 to 0.296

The typical model is not checked against sign-off.
The model figures include the clock pin itself driven by ``sg13g2_buf_4``, as
the hand-off SDC sets it.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - assertion
     - release
     - least time low
   * - ``rst_core_n``
     - asynchronous, active low
     - at any time, through a two-flop synchronizer on ``clk_core``
     - 100 ns
   * - ``hresetn``
     - active low
     - on an ``hclk`` edge, timed against ``hclk`` like the AHB inputs
     - 100 ns

At power-up both clocks must run while the resets are asserted, and
``hresetn`` must be low before ``rst_core_n`` rises. The 100 ns cover the
core reset synchronizer and both sides of the host crossing. What each reset
clears, and what the other domain sees meanwhile, is given in the interface
specification (Resets). In operation ``scan_en`` and ``scan_mode`` are tied
low.

Scan
----

Scan shifts at 25 MHz, with both clocks at 40 ns, ``scan_mode`` high and
both resets high. ``scan_en`` is 1 while the chains load and 0 in the
capture cycle. No chain crosses a clock domain. The chains of release 3.2
(release 3.1's netlists) are these.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops, full-size block
     - flops, compact derivative
   * - 0 to 6
     - ``scan_in[k]`` to ``scan_out[k]``
     - ``clk_core``
     - 1,077, 1,075, 1,076, 1,076, 1,077, 1,075, 1,076
     - 1,077, 1,075, 1,076, 1,076, 1,076, 1,076, 1,076
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``hclk``
     - 93
     - 93

A load takes 1,077 cycles, 43.1 us, in both products. The chain lengths are
those of the project's scan shift check on the routed netlists. The shift
SDC gives the scan pins, ``scan_en`` among them, a quarter of the 40 ns
period at each end, and the functional pins keep their functional budgets.
``scan_en`` is timed against each clock: it may change from the rising edge
of that clock at the block's registers and must be settled 10 ns after it,
and the models carry its setup and hold arcs to both clocks.

Fast corner
-----------

The kit has no SRAM view at -40 C, so the fast corner reads the kit's
1.32 V, -55 C view of both SRAMs, and the fast model and the fast-corner
sign-off figures rest on it. The block's ports start and end at flops, so no
arc of the fast model passes through an SRAM. What stays an estimate is the
timing at the SRAM pins inside the block at the fast corner, whose worst hold
slack at sign-off was +0.065 ns (``A_DIN[12]`` of the second history memory). How
far the figures at -40 C would differ is not known, since no view gives them.

Chip constraints and the hand-off SDC
-------------------------------------

The block's own SDC counts every port budget from the clock arrival at a
register near the mean of the tree, which a procedure of the sign-off command
finds in the routed block. The hand-off SDC holds the same constraints in
plain commands: clocks, uncertainty, derates, the clock-path transition
limit, driving cell and load, case analysis, the exceptions with their
reasons, and the port delays. Each port delay holds its budget with that
register's clock arrival at its corner added, the late arrival for ``-max``
and the early one for ``-min``, so it counts from the block's clock pin. Each
product, grade, mode and corner has its own file, which names the reference
register of each clock and gives its early and late arrival in a comment
above the port delays, so the values follow from the budgets below and those
arrivals. The budgets are these; ``-min`` is 0 throughout.

.. list-table::
   :header-rows: 1

   * - ports
     - function mode (ns)
     - shift mode (ns)
   * - ``in_*`` on ``clk_core`` (input)
     - 2.8
     - 2.8
   * - ``scan_in[0:6]`` on ``clk_core`` (input)
     - 2.8
     - 10
   * - ``out_*`` on ``clk_core`` (output)
     - 3.2
     - 3.2
   * - ``scan_out[0:6]`` on ``clk_core`` (output)
     - 3.2
     - 10
   * - AHB inputs and ``hresetn`` on ``hclk``
     - 5.2
     - 5.2
   * - AHB outputs and ``irq`` on ``hclk``
     - 5.2
     - 5.2
   * - ``scan_in[7]`` on ``hclk`` (input)
     - 2.8
     - 10
   * - ``scan_out[7]`` on ``hclk`` (output)
     - 3.2
     - 10
   * - ``scan_en`` on ``clk_core`` and on ``hclk`` (input)
     - held at 0
     - 10

The values are resolved in OpenROAD, the timer that sign-off runs. The layout
tool times an output delay on a reference register against that register's
early arrival for setup and its late one for hold, where sign-off does the
opposite. Timed in the layout tool, the block's own SDC gave each of the 56
``clk_core`` outputs 0.10 to 0.13 ns less slack than sign-off, while OpenROAD
on the same extraction came within 0.02 ns.

At the chip, the block is timed through its model, whose setup, hold and
clock-to-output arcs and clock tree path arcs carry everything inside the
block. The chip's own SDC defines ``clk_core`` and ``hclk`` at its sources,
with the same periods, uncertainties and derates, and times its paths to and
from the block's pins against the model. The hand-off SDC is the budget
between the two levels: where the chip's tree reaches the block's clock pin
at the same time as its own registers, a chip path that meets the hand-off
values meets the block's budgets. The chip must also keep these from the
hand-off SDC:

- ``scan_mode`` at 0 in operation and at 1 in scan shift, and ``scan_en`` at 0
  in operation and timed against both clocks in scan shift,
- ``rst_core_n`` as an asynchronous input, which the block bounds to one core
  period from its pin with no hold check, while the chip bounds its own path
  to that pin,
- ``hclk`` and ``clk_core`` asynchronous to each other.

View checks
-----------

``make views`` ends with a check of each grade's views against the routed
block and against that grade's sign-off run, which ``make signoff`` writes to
``build/signoff/nyanza_pfb`` for the standard grade and to
``build/signoff/nyanza_pfb_fast`` for the fast grade. The slow and fast
models are read in a small top that holds one instance of the block, with the
grade's functional hand-off SDC of their corner, and timed in OpenSTA.

.. list-table::
   :header-rows: 1

   * - what
     - compared with
     - tolerance
   * - every port slack of each hand-off SDC, both modes, three corners
     - the same block timed with its own SDC
     - 1 ps
   * - every port slack through the slow and fast models, setup and hold
     - the routed block timed with its own SDC
     - 50 ps
   * - the same, for each port that sign-off reports
     - sign-off's slack at that port; from an input the model may be lower,
       since sign-off lists each register's worst path only
     - 50 ps
   * - insertion delay of each clock, middle of early and late
     - the spread of the registers' arrivals at sign-off
     - 2% of the mean beyond either end
   * - capacitance of every pin
     - sign-off's extraction of the port net with the pins of the cells on it
     - 10%, or 1 fF
   * - abstract and pin order
     - the routed DEF: size, pin layer and shape, centre
     - 1 nm

The models and sign-off read the same extraction. Their tolerances are wider
than the SDC's because a timing model reduces each port's paths to a few
arcs. The layout tool's own extraction, which release 1.0's views used, left
the slow model 53 ps above sign-off on the hold of ``in_i[0]`` with the
release 1.1 trees. ``rst_core_n`` is
left out of the slack comparison, because its bound is a path exception that
a timing model does not carry.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - hand-off SDC against the block's own SDC, largest difference
     - 0.1 ps (327 port slacks in each mode)
     - 0.1 ps (327 port slacks in each mode)
   * - model against the routed block, largest difference
     - 44 ps (``in_valid`` hold, 326 slacks)
     - 19 ps (``in_valid`` hold, 326 slacks)
   * - model against sign-off, largest difference
     - 7.3 ps (``out_record[20]`` setup, 275 slacks)
     - 4.3 ps (``out_record[14]`` setup, 275 slacks)
   * - pin capacitance, largest difference
     - 0.3 fF (``clk_core``)
     - 0.2 fF (``clk_core``)

The slow and fast models are timed in the top with the shift hand-off SDC of
their corner as well, and compared in the same way with the block and with
sign-off's shift mode. There, ``scan_en``'s delay on one clock reaches the
other clock's registers under the crossing bound, a path exception that the
model does not carry, so a side whose worst path lies under such a bound is
compared by its paths outside path exceptions alone. The typical model is
not compared with sign-off. How
the check was seen to fail is recorded in the checks notes (Hand-off views).
