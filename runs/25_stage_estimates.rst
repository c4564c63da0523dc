Stage estimates
===============

The stages from the clock tree to the timing ECO time the block on estimated
wires until the route stage, and on extracted wires from there on. The
estimates are meant to follow the extraction rules that the route and ECO
stages extract with. Up to release 2.1 the stages' common setup also ran
``set_wire_rc -clock -layers {Metal5 Metal4}`` after the platform's
``setRC.tcl``. In the layout tool that line puts every net's estimate back on
the platform's wire values, not just the clock wires' (review K1). Release 2.1
then routed with the fast hold at -0.015 ns at the coefficient SRAM, and the
timing ECO had to mend it. Release 3.0 drops the line (commit 2e0f964).

We compare two builds of the full-size block, both closed at 160 MHz
(``constraints/nyanza_pfb.func_fast.sdc``) with setup at the slow corner and
hold at the slow and fast corners:

- the release 2.1 layout, with the line;
- the release 3.0 full-size build, made with ``make gds`` on this
  release's flow. That flow has no line, and it also moves
  four of the 59 clock gates off the SRAMs (review K5), so the two layouts
  differ by more than the line.

What was run
------------

- The first lines of each stage's timing report (``reports/<stage>_timing.txt``)
  in both builds were read.
- OpenROAD was run on the routed DEF of each build (``route.def``, written
  before the clock mend and the timing ECO) with
  ``openroad -exit -no_init -no_splash -threads 4``. It read the LEFs and
  Liberty files as the stages do, then the SDC and ``setRC.tcl``. For the
  release 2.1 layout it also ran ``set_wire_rc -clock -layers {Metal5 Metal4}``.
  The block was timed three times, each run in its own session. The first run
  used ``estimate_parasitics -placement``. The second dropped the detailed
  wires, routed the block again with ``global_route`` and the stage's layer
  adjustments, and used ``estimate_parasitics -global_routing``. The third
  used ``extract_parasitics`` with ``rcx_patterns.rules``, with the
  capacitance scaled by 1.12 and 0.88 per corner as ``flow/extract.tcl``
  does. OpenROAD has no command that makes its estimates follow the
  extraction rules, so its estimates use the platform's values in both
  builds.
- The layout tool was run on each build's ``route.odb`` with the stages' own
  setup: the rules set as the stages set them, then the settings of
  ``flow/open_corners.tcl``, with the line for release 2.1. It was run once
  with each estimate and once with the stages' extraction. Its global route
  estimate comes within 1 ps of each global route stage's report, and its
  extraction is equal to each route stage's report. These rows are therefore
  the stages' own view of the routed block.
- The layout tool was also run on each ``eco.odb`` with the ECO stage's
  extracted SPEF, to read the SRAM hold after the ECO.

The SRAM figures cover the 856 timed input pins of the eight macros (data,
mask, address and enables), leaving out the clock and the tied BIST pins.

Stage slack
-----------

Slack in ns, as each stage's own report gives it. The tree stage reports
before any repair, which the repair stage then does.

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - 2.1 setup
     - 2.1 hold slow
     - 2.1 hold fast
     - 3.0 setup
     - 3.0 hold slow
     - 3.0 hold fast
   * - cts
     - placement estimate
     - -0.695
     - -0.629
     - -0.262
     - -0.019
     - -0.704
     - -0.291
   * - repair
     - placement estimate
     - +0.215
     - +0.207
     - +0.100
     - +0.154
     - +0.207
     - +0.100
   * - global_route
     - global route estimate
     - +0.253
     - +0.208
     - +0.100
     - +0.145
     - +0.207
     - +0.100
   * - route
     - extraction
     - +0.106
     - +0.083
     - -0.015
     - +0.092
     - +0.209
     - +0.087
   * - clock_mend
     - extraction
     - +0.107
     - +0.083
     - -0.015
     - +0.092
     - +0.209
     - +0.087
   * - eco
     - extraction
     - +0.106
     - +0.297
     - +0.099
     - +0.092
     - +0.277
     - +0.090

Both builds leave the estimate at the repair margin (+0.100 ns fast). In
release 2.1 the route stage's extraction then finds 0.115 ns less. In release
3.0 it finds 0.013 ns less.

Estimate against extraction
---------------------------

Each build's routed database is timed on the estimates and on the extraction.

.. list-table::
   :header-rows: 1

   * - run on the routed block
     - parasitics
     - 2.1 setup
     - 2.1 hold slow
     - 2.1 hold fast
     - 3.0 setup
     - 3.0 hold slow
     - 3.0 hold fast
   * - layout tool, stages' setup
     - placement estimate
     - -0.002
     - +0.212
     - +0.098
     - +0.126
     - +0.213
     - +0.099
   * - layout tool, stages' setup
     - global route estimate
     - +0.252
     - +0.207
     - +0.100
     - +0.146
     - +0.208
     - +0.100
   * - layout tool, stages' setup
     - extraction
     - +0.106
     - +0.083
     - -0.015
     - +0.092
     - +0.209
     - +0.087
   * - OpenROAD, routed DEF
     - placement estimate, platform values
     - -0.012
     - +0.206
     - +0.093
     - -0.408
     - +0.187
     - -0.033
   * - OpenROAD, routed DEF
     - global route estimate on new routes
     - -0.596
     - +0.247
     - +0.078
     - -0.540
     - +0.122
     - +0.030
   * - OpenROAD, routed DEF
     - extraction
     - +0.207
     - +0.043
     - -0.043
     - +0.101
     - +0.200
     - +0.075
   * - layout tool, largest miss at an SRAM pin, fast
     - placement / global route estimate less extraction
     - 
     - 
     - +0.166 / +0.419
     - 
     - 
     - +0.041 / +0.172
   * - layout tool, largest miss at an SRAM pin, slow
     - placement / global route estimate less extraction
     - 
     - 
     - +0.280 / +0.552
     - 
     - 
     - +0.046 / +0.222

On the release 2.1 layout, OpenROAD's placement estimate agrees with the
stage's within 10 ps, which confirms that the stages of release 2.1 estimated
on the platform's values. On the release 3.0 layout the same values read
setup at -0.408 ns (a clock gate enable) and fast hold at -0.033 ns, and
neither the layout tool's extraction nor OpenROAD's confirms them. The values are thus off in both
directions. OpenROAD's own global routes are not the stages' routes, and
their setup figures come from that router alone. OpenROAD's extraction
is 28 ps more pessimistic than the layout tool's at the coefficient SRAM,
and its worst fast hold in release 3.0 is 12 ps lower.

The worst SRAM hold endpoints at the fast corner, in ns:

.. list-table::
   :header-rows: 1

   * - build
     - pin
     - placement estimate
     - global route estimate
     - extraction
     - OpenROAD extraction
   * - 2.1
     - ``u_fir.u_coefficients.u_macro/A_ADDR[4]``
     - +0.149
     - +0.404
     - -0.015
     - -0.043
   * - 2.1
     - ``u_fir.u_coefficients.u_macro/A_ADDR[1]``
     - +0.149
     - +0.246
     - +0.000
     - -0.025
   * - 2.1
     - ``u_fir.u_coefficients.u_macro/A_ADDR[2]``
     - +0.178
     - +0.252
     - +0.012
     - -0.010
   * - 2.1
     - ``u_input.g_history[1].u_memory.u_macro/A_REN``
     - +0.109
     - +0.114
     - +0.083
     - +0.055
   * - 3.0
     - ``u_fft.u_front.u_delay_memory.u_macro/A_DIN[24]``
     - +0.101
     - +0.101
     - +0.087
     - +0.079
   * - 3.0
     - ``u_input.g_history[2].u_memory.u_macro/A_DIN[13]``
     - +0.101
     - +0.101
     - +0.088
     - +0.088
   * - 3.0
     - ``u_input.g_history[2].u_memory.u_macro/A_DIN[3]``
     - +0.109
     - +0.105
     - +0.088
     - +0.083
   * - 3.0
     - ``u_fir.u_coefficients.u_macro/A_ADDR[4]``
     - +0.114
     - +0.302
     - +0.151
     - +0.137

The estimate and extraction columns are the layout tool's. At the slow corner
the worst SRAM pin is ``A_ADDR[4]`` of the coefficient SRAM in release 2.1
(+0.343 / +0.635 estimated, +0.083 extracted). In release 3.0 it is ``A_BM[33]``
of the third history SRAM (+0.220 / +0.220 estimated, +0.209 extracted).

Routed hold and the timing ECO
------------------------------

In release 2.1 the clock mend did not touch the failing path, and the timing
ECO's hold repair, at its 0.08 ns margin, added 697 hold buffers and rerouted
1,665 nets. In release 3.0 every routed hold was already over that margin, so
the ECO ran no general hold repair. It added 212 cells, 210 of them delay cells
ahead of SRAM inputs held under 0.28 ns slow or 0.10 ns fast, and rerouted
432 nets. After the ECO the worst SRAM pin at the fast corner is +0.106 ns in
release 2.1 and +0.101 ns in release 3.0.

.. code-block:: text

   2.1 route_timing.txt       hold_wns_fast -0.015
   2.1 clock_mend_timing.txt  hold_wns_fast -0.015
   2.1 eco_timing.txt         hold_wns_fast 0.099
   2.1 eco_timing.txt         nets_changed 1665
   3.0 route_timing.txt       hold_wns_fast 0.087
   3.0 clock_mend_timing.txt  hold_wns_fast 0.087
   3.0 eco.log                SRAM inputs padded for hold: 210
   3.0 eco_timing.txt         hold_wns_fast 0.090
   3.0 eco_timing.txt         nets_changed 432

Release 2.1's failing pin, first on the stage's global route estimate and
then on the extraction of the same database (fast corner):

.. code-block:: text

     Cap     Slew    Delay     Time   Description
   0.202    0.091    0.110    1.209 ^ load_slew11007/X (sg13g2_buf_4)
            0.409    0.138    1.347 ^ u_fir.u_coefficients.u_macro/A_ADDR[4] (RM_IHPSG13_1P_256x48_c2_bm_bist)
                     0.035    0.944   library hold time
                              0.404   slack (MET)

   0.063    0.053    0.102    1.171 ^ load_slew11007/X (sg13g2_buf_4)
            0.073    0.007    1.177 ^ u_fir.u_coefficients.u_macro/A_ADDR[4] (RM_IHPSG13_1P_256x48_c2_bm_bist)
                     0.298    1.192   library hold time
                             -0.015   slack (VIOLATED)

Cause and fix
-------------

With the line, every net was estimated on the platform's values. The last
net into the coefficient SRAM's address pins got about three times its
extracted capacitance (0.202 pF against 0.063 pF on ``A_ADDR[4]``), so its
edge at the pin was estimated at 0.409 ns where the routed edge is 0.073 ns.
The SRAM's hold requirement falls steeply with the input slew, from 0.298 ns
at the routed edge to 0.035 ns at the estimated one. On the routed database
the placement and global route estimates still read +0.149 and +0.404 ns for
a path that extracts at -0.015 ns. Hold repair took the estimates at their
word, and the three address pins ``A_ADDR[1]``, ``[2]`` and ``[4]`` reached
the route stage with no margin.

Without the line the placement estimate follows the extraction within
0.041 ns at every SRAM pin at the fast corner (0.046 ns slow), and the
repairs put a delay cell on the coefficient address path
(``load_slew8812`` is now an ``sg13g2_dlygate4sd2_1``). The routed fast hold
is +0.087 ns, and the timing ECO has only the SRAM padding left to do. The
global route estimate still reads the coefficient SRAM's ``A_ADDR[2]`` to
``[4]`` 0.15 to 0.17 ns high at the fast corner. On ``A_ADDR[4]`` it puts
about twice the extracted capacitance on the last net (0.136 pF against
0.068 pF). The extracted slack of these pins is +0.141 ns or more.

The layout moved with the change, as in trial 9 of the run record "Clock tree
and grid". The IR estimate that the build ran on its ECO layout gives:

.. code-block:: text

   VDD: worst static drop 0.869 mV (0.072% of 1.20 V) over 138422 instances

The worst point is the north port buffers. Release 2.1's own estimate was
0.654 mV (run record "Clock tree and grid", trial 8), and the limit is the
specification's 3% per rail.

Not run
-------

- No sign-off was run on the release 3.0 build: timing with sign-off's
  parasitics, the clock-slew and skew checks, DRC, LVS, power and the views.
  Every figure here comes from the stage reports and the runs above.
- OpenROAD has no estimate that follows the extraction rules. Its release 3.0
  estimate rows show the platform's values on the new layout, not what that
  build's stages saw.
- OpenROAD's global route estimate rests on routes made anew from the routed
  DEF with the detailed wires dropped, not on the stages' global routes.
- Estimate against extraction was compared on the routed database only, not
  on the tree, repair or global route databases.
- We did not find out why the global route estimate still overstates the
  coefficient SRAM's address nets in release 3.0.
