First route
===========

The flow was extended with cloning, clock tree, two-corner repair, global and
detailed routing, fill and the GDS stream, and run at commit 2552a8f. Every
stage ran in under ten seconds and the GDS stream in under a minute.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / TNS setup
     - hold slow / fast
     - overflow
     - router DRC
     - cells
   * - place
     - +0.687 / 0
     - -0.790 / not run
     -
     -
     -
   * - stitched placement
     - +0.845 / 0
     - -0.720 / not run
     -
     -
     -
   * - clock tree
     - -0.103 / -0.103
     - -0.833 / -0.369
     -
     -
     - 41,470
   * - repair
     - +0.821 / 0
     - +0.160 / +0.100
     -
     -
     - 43,154
   * - global route
     - +0.839 / 0
     - +0.162 / +0.100
     - 1 edge
     -
     - 43,216
   * - detailed route
     - +0.792 / 0
     - +0.159 / +0.077
     -
     - 0
     - 43,216

Cloning
-------

94 registers drove more than 23 functional loads after placement (one more
load comes from the scan chain). They got 171 copies, and loads were dealt by
placement. The largest sets were the FIR block select (357 loads, 15 copies)
and the FIR accumulate control (190 loads, 8 copies). After routing the
largest fanout of any register is 24 with the scan connection, and the worst
slack through a clone set is +0.792 ns. The clone stage's routed report lists every set with its slack before and
after, for example:

.. code-block:: text

   register                                   loads  copies most_load  slack_before  slack_routed
   u_detector.clear_busy$_DFFE_PP0P_             82       3        22         4.277         4.039
   u_detector.shift[10]$_DFFE_PP_                30       1        16         0.867         0.792
   u_detector.u_cordic.y[6][17]$_DFF_P_          67       2        24         1.390         1.238

Setup repair was kept from cloning or rebuilding logic, because in an
earlier try it pushed two registers back to 25 and 30 loads.

Clock trees
-----------

- ``clk_core``: 1,810 buffers over 7,602 sinks, latency 1.31 to 1.66 ns at
  the slow corner.
- ``hclk``: 14 buffers. The tree builder left the port driving 13 buffers,
  over the fanout limit of 8, so the clock-tree script now splits any clock
  net over 8.
- ``scan_en`` got 1,332 buffers for 7,730 loads, and the core reset 138.

Sign-off timing
---------------

``signoff run --only slack,electrical,clocks,sdc,constrained,exceptions`` on
the routed database passed all but ``sdc``:

.. code-block:: text

   setup_slack_func_slow_1p08V_125C_ns   0.834
   hold_slack_func_fast_1p32V_m40C_ns    0.065
   setup_slack_shift_slow_1p08V_125C_ns 27.986
   clock_skew_ns 0.200   port_skew_ns 0.069   clock_slew_ps 90.7

``sdc`` failed because the configuration gave no port budget for ``hresetn``,
the scan pins, or any pin in shift mode, although the SDC constrains them.
The configuration now lists those budgets. The one global-route edge over its
adjusted capacity had real tracks free, and detailed routing closed with no
violation. No ECO was needed.
