Fast grade timing
=================

Release 2.0 closes the layout at 160 MHz (6.25 ns) and signs it off at that
rate and at 140.8 MHz. The RTL is release 1.4's, with the capture-start patch
folded in by ``patch -p1`` (35fbb93). The folded ``rtl/`` is byte-identical
to release 1.4's patched copy, and ``tools/equivalence.py`` proved the
160 MHz synthesis of it equal to that copy (the equivalence check passed, 0.3 min). No
stage needed an RTL change, so the latency stays 1,067 cycles.

Measure first
-------------

The folded RTL went through the release 1.4 flow with only the function SDC
changed to ``nyanza_pfb.func_fast.sdc`` (6cb526a). The flow's own timing at
6.25 ns read +0.080 ns at placement with ideal clocks, +0.011 ns after the
tree and repair, -0.125 ns after routing and +0.012 ns after the timing ECO.
Sign-off (``--only timing`` on that layout, run ``so_fast1``) found one
failing group:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.01461 ns (at least 0), u_fir.u_coefficients.u_macro/A_DOUT[21]
           to u_fir.u_coefficients.read_data[21]$_DFF_P_/D; 21 of 16191 endpoints miss, by 0.1227 ns in all
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

The datapath groups all passed. The figures of release 1.3 scaled by 0.852 ns
had forecast -0.18 ns in FFT butterfly 1 and -0.10 to -0.13 ns in the
multipliers, but repair at 7.102 ns had stopped at its margin, and repair at
6.25 ns sized those paths up to +0.09 ns and more. The read capture is
different in kind. The macro's clock pin arrived at 2.160 ns, later than the
registers around it, because the tree stage's trim had put two
``sg13g2_buf_2`` (0.27 ns) ahead of the SRAM branch to balance it with the
registers:

.. code-block:: text

     1  2.66  0.0314  0.1664  1.9406 ^ clock_delay11469/X (sg13g2_buf_2)
     1  2.66  0.0285  0.1004  2.0410 ^ clock_delay11429/X (sg13g2_buf_2)
     1 10.51  0.0501  0.1179  2.1589 ^ clkbuf_leaf_26_clk_core/X (sg13g2_buf_2)
                      0.0012  2.1601 ^ u_fir.u_coefficients.u_macro/A_CLK
     1  6.81  0.0721  5.5689  7.7290 ^ u_fir.u_coefficients.u_macro/A_DOUT[21]

Setup repair at 6.25 ns had also tied the reset synchronizer's first stage
straight to ``rst_core_n``, beside its port buffer.

Fixes
-----

Each fix was judged on the routed layout with ``--only timing`` of both
configurations, since the flow reaches GDS in four minutes.

- SRAM clocks (plan, "SRAM clocks"). The tree stage's trim no longer counts
  SRAM pins, and each SRAM's own leaf buffer climbs the tree toward 0.15 ns
  ahead of the mean register arrival (b6982b1). Routing moved the pins back
  by up to 0.4 ns, so the mend plan climbs them again on the extracted route
  and the trim refuses any delay that sets one back (e4d5d2b).
- SRAM input hold. Macro inputs under 0.28 ns of hold at the slow corner or
  0.10 ns at the fast corner get a delay cell, and the timing ECO repairs
  hold to 0.08 ns (e4d5d2b). The slow hold had fallen to +0.186 ns, under
  release 1.4's +0.223 ns.
- Port nets are held after buffering (b6982b1), output ports get
  ``sg13g2_buf_4``, and small buffers ahead of output port buffers are
  raised (e4d5d2b). Shift setup, set by ``scan_out[7]``'s wire from the host
  to the east edge, had fallen to +27.47 ns against release 1.4's +27.68 ns.
- The trim plan times the fast corner too and refuses steps that widen its
  spread (b6982b1), gives a clock port one root buffer (review J2), and
  raises the driver of a tree net still over 0.18 ns (6965c4d).

Before and after
----------------

Setup slack at the slow corner in the function mode at 6.25 ns, the worst
groups before, from run ``so_fast1`` (6cb526a) and run ``so_fast21``
(6965c4d). The full tables of release 2.0 are in ``runs/tables/release_2_0``.

.. list-table::
   :header-rows: 1

   * - stage group
     - before (ns)
     - after (ns)
   * - SRAM read capture
     - -0.015
     - +0.199
   * - FFT butterfly 4
     - +0.090
     - +0.280
   * - twiddle 1 partial sums
     - +0.114
     - +0.405
   * - FFT butterfly 3
     - +0.123
     - +0.297
   * - twiddle 1 byte products
     - +0.144
     - +0.324
   * - FIR lane 2 multiply
     - +0.159
     - +0.381
   * - clock gate enables
     - +1.327
     - +0.166
   * - twiddle 2 byte products
     - +0.289
     - +0.186
   * - twiddle 0 round and saturate
     - +0.193
     - +0.191

The clock gate enables now set the fast grade. Their path starts at the
reset synchronizer's second stage, which sits at the end of a late branch
(2.400 ns), and runs through fourteen buffers of the core reset's fan-out to
each gate's enable, since every gate opens while the core reset is asserted.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - so_fast1
     - so_fast21
   * - setup, fast grade (ns)
     - -0.181 (forecast: +0.671 less 0.852)
     - -0.015
     - +0.166
   * - setup, standard grade (ns)
     - +0.671
     -
     - +1.018
   * - hold, slow / fast (ns)
     - +0.223 / +0.044
     - +0.234 / +0.074
     - +0.313 / +0.097
   * - shift setup (ns)
     - +27.67
     -
     - +27.79
   * - clock skew at sign-off (ns)
     - 0.187
     - 0.209
     - 0.213

What failed
-----------

- Reserving a free clock load for each spare flop by making it a sink of the
  tree builder raised the routed register spread to 0.470 ns. The spare
  leaves are placed on the routed tree instead (plan, "Clock leaves").
- A routed SRAM climb inside the trim plan timed the new pins without their
  wires and left a sign-off skew of 0.288 ns (so_fast11). Keeping SRAM
  branches out of the tree stage's trim gave 0.270 ns (so_fast12). A
  repeater on J1's net planned in the trim gave 0.274 ns (so_fast18), and
  0.316 ns when the trim timed it in its session (so_fast19). A second mend
  round left the new repeater's net at 0.252 ns in its own plan and was not
  signed off.
- One tree pin, ``clkbuf_2_0_0_clk_core/A``, stays at 0.227 ns at the slow
  corner against the own limit of 0.20 ns (review J1). Sign-off's
  electrical check passes it.
