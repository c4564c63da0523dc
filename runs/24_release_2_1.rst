Release 2.1
===========

Release 2.1 is commit 5014ffc: release 2.0's RTL in a new layout with a
planned upper ``clk_core`` tree and inner TopMetal1 straps, in release 1.4's
outline, pins and pin order, signed off in both grades (run record "Clock
tree and grid"). It was run once from a fresh clone, as a new user would:
``make signoff SIGNOFF_FLAGS=--record`` with ``build/`` linked to an empty
folder. That built the layout from synthesis to GDS and its views, signed it
off in both configurations, checked each grade's views against its run and
the abstract against release 1.4's, ran the project's own checks and
compared the ports with release 1.4's RTL. Then ``signoff run ...
--release`` ran on that build for each configuration. The first took 108 minutes. The standard grade's release run took 30
minutes, alongside the fast grade's sign-off, and the fast grade's 28
minutes alongside the views and own checks.

The flow repeats exactly at its pinned thread count: the routed DEF and
netlist of the clean run are byte-identical to those of the build from which
the committed views came (trial 8 of the run record "Clock tree and grid").

Verdicts
--------

.. code-block:: text

   make signoff, standard:  SIGNOFF OPEN nyanza_pfb (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   make signoff, fast:      SIGNOFF OPEN nyanza_pfb_fast (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   --release, standard:     SIGNOFF FAIL nyanza_pfb (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
   --release, fast:         SIGNOFF FAIL nyanza_pfb_fast (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

Both configurations pass every check but the mutant bar, which
``signoff/pending`` lists as open. ``record`` is not applicable inside
``make signoff``, because ``--record`` writes the figures, and ``frozen``
because neither configuration freezes a start database. The release bars
allow no open row, so the same 25 of 30 fails there, and every other check
passes at the release: ``lock``, ``rebuilt`` (11 committed files equal to
the built ones), ``record`` (20 figures within their margins of
``runs/signoff.csv``), ``goals``, every timing group, DRC, LVS and IR drop.
The standard grade's release run gave:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  slack        42 of 42 items passed, 335 s
   PASS  lvs          11 of 11 items passed, 1099 s
   PASS  drc          3 of 3 items passed, 1135 s
   PASS  ir           2 of 2 items passed, 1560 s
   FAIL  mutants      1 of 2 items passed, 1660 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

Both views checks, the reference check and the port comparison passed
(``8 port logs of 4 runs are equal``). The project's own checks gave 8
passed, 0 failed: scan shift through all eight chains, the four-state run,
fanout (24 at most), TopMetal2, SRAM pins, the spare cells with their clock
leaves (at most 147.4 um), the equivalence of the routed netlist with the
RTL, and the clock-slew check, which release 2.0 failed on one pin:

.. code-block:: text

   mode   corner      pins   limit_ns   worst_ns       over  worst pin
   func   slow       12735      0.200      0.169          0  clkbuf_2_0__f_u_fft_u_front__0073_/A
   func   typical    12735      0.200      0.104          0  clkbuf_2_2__f_u_quality_u_memory_0__067_/A
   func   fast       12735      0.200      0.072          0  clock_lower_half_0/A
   skew slow     clk_core  0.193 ns over 7530 registers (limit 0.228)
   skew typical  clk_core  0.146 ns over 7530 registers (limit 0.228)
   skew fast     clk_core  0.106 ns over 7530 registers (limit 0.228)

Figures
-------

Both grades sign off the same routed database, so every layout figure is one
figure. Release 2.0's are from its clean run of 52abf92.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - 2.1 standard grade
     - 2.1 fast grade
   * - core period (ns)
     - 7.102 / 6.25
     - 7.102
     - 6.25
   * - setup slack, slow (ns)
     - +1.018 / +0.166
     - +1.059
     - +0.206
   * - hold slack, slow / fast (ns)
     - +0.313 / +0.097
     - +0.292 / +0.103
     - +0.292 / +0.103
   * - shift setup slack (ns)
     - +27.79
     - +28.10
     - +28.10
   * - worst clock tree pin, slow (ns, own check)
     - 0.227
     - 0.169
     - 0.169
   * - clock skew at sign-off (ns)
     - 0.2125
     - 0.184
     - 0.184
   * - clock skew, own check, slow / typical / fast (ns)
     - 0.223 / 0.153 / 0.126
     - 0.193 / 0.146 / 0.106
     - 0.193 / 0.146 / 0.106
   * - power, workload at the typical corner (mW)
     - 35.72 / 39.27 at 160 MHz
     - 37.00
     - 40.73 at 160 MHz
   * - static IR drop, VDD (block's own share)
     - 0.116% (1.39 mV)
     - 0.0525% (0.63 mV)
     - 0.0589% (0.707 mV)
   * - decap in the rows, typical corner (nF)
     - 2.36
     - 2.33
     - 2.33
   * - cells placed, cell area (um2)
     - 47,723, 873,389
     - 48,511, 885,333
     - the same
   * - clock tree buffers
     - 2,255
     - 2,433
     - the same
   * - router violations, DRC, LVS, antenna
     - 0, clean
     - 0, clean
     - 0, clean
   * - latency, cycles per frame
     - 1,067, 704
     - 1,067, 704
     - 1,067, 704
   * - mutants over all modules, control
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20

Every target of the task is met on the one layout but decap. The worst tree
pin is 0.169 ns at the slow corner, a builder net below a tap, and the
planned levels stay at 0.111 ns or less. The skew is 0.184 ns at sign-off,
below release 1.4's 0.187 ns. Sign-off's static drop is 0.63 mV (0.0525%)
at ``clock_lower_half_0`` in the standard grade and 0.707 mV (0.0589%) at
160 MHz, both under release 1.4's 0.73 mV. Decap is 2.33 nF against
release 2.0's 2.36 nF, since the tree's 2,433 buffers (2,255 in release
2.0, with 590 ``sg13g2_buf_8`` against 313) take row area
(``signoff/pending``). Power rose to 37.00 mW (40.73 mW at 160 MHz) with
the larger tree, within 45.0 mW. The fast grade's worst setup is the FIR
lane 1 multiply at +0.206 ns, and the clock gate enables, release 2.0's worst
group at +0.166 ns, now have +0.650 ns. The stage slack and clone tables of
both grades are in ``runs/tables/release_2_1/``.

Pins, views and hand-off
------------------------

``make views_reference`` found the pin order file equal to release 1.4's and
the LEF's outline and all 197 pins equal, and listed antenna figures as the
only other difference, on 154 of 197 pins. Each grade's views check passed
against its own sign-off run. The hand-off files, with sizes and SHA-256
sums (``make handoff_files`` on the clean build):

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``final/nyanza_pfb.gds``
     - 67,509,268
     - ``96881a92efd12f4a9ee8ee832afb6d652d9a0fa0fcdd0939a84aa7bde2955840``
   * - ``final/nyanza_pfb.v``
     - 9,832,494
     - ``d32c3d85c2d20c2793b6ca04e995af44f1c058368c03df37c2231c6e51668be8``
   * - ``extracted/nyanza_pfb_slow.spef``
     - 51,917,632
     - ``0eeacbcf86a3819aef119803c4c28fd5b6a1792a78a0a3e85cd645719d3849d2``
   * - ``extracted/nyanza_pfb.spef``
     - 51,917,629
     - ``cc242511b1561cf7684165c31c50c2978f1ae1245a3c6a02af52c45c27d9151d``
   * - ``extracted/nyanza_pfb_fast.spef``
     - 51,917,632
     - ``350db373ecacf7c61ce62d72b735a59ea943b0795bb429c0d736c7af557b2973``
   * - ``views/nyanza_pfb.lef``
     - 85,929
     - ``9a1d2af1a0a6eafa79d2c10416b26fd33e7f8e14942637b9082b0dc3663eb4b4``
   * - ``views/pin_order.txt``
     - 11,024
     - ``556089d6b5a0ef51c13823d423251f04f1f216b13454048f4a28dc3a383e2eda``
   * - ``views/nyanza_pfb_slow.lib``
     - 546,883
     - ``b82d7af3e9cd5f8b1c3676778f771475a6ea289c3f9e900835298c8645d90d18``
   * - ``views/nyanza_pfb_fast.lib``
     - 558,460
     - ``0d8b1f146c81b275c3226bcade01848ba96baf9150c03a3964765f36ac764ffb``
   * - ``views/nyanza_pfb_typical.lib``
     - 546,348
     - ``dde3633b5d7a74b8b81de454e324db55a6e5e83a66c0bdf3002f379e5634ae2f``
   * - ``views/nyanza_pfb_standard_grade_func_slow.sdc``
     - 4,948
     - ``4607ab20c0d66ee80de4f86b4b89480fd7f8d17bfbf9c3304b4520cdef6d67c4``
   * - ``views/nyanza_pfb_standard_grade_func_fast.sdc``
     - 4,945
     - ``eefc6f6e61cce64d73e2ae9a10c939965658a0178b1b827e2bef7084e64bfe77``
   * - ``views/nyanza_pfb_standard_grade_func_typical.sdc``
     - 4,956
     - ``abac7247bfa327d5b6a8980946d1230484f68fe4d3f2d3fd0f21c46bf3489fb1``
   * - ``views/nyanza_pfb_standard_grade_shift_slow.sdc``
     - 4,812
     - ``3fb146a081b3b5ad79cf5801ba22f0720a739c6223878b92c0bc6f5b66e78e05``
   * - ``views/nyanza_pfb_standard_grade_shift_fast.sdc``
     - 4,809
     - ``0455057f3c936e9fea885b1b3e71c7dc7abc3822201a6ff20b006a19f515f1d5``
   * - ``views/nyanza_pfb_standard_grade_shift_typical.sdc``
     - 4,820
     - ``667616d693a94c9271ed6538d071f2211aea7af42af141d819e57d64df4f0851``
   * - ``views/nyanza_pfb_fast_grade_func_slow.sdc``
     - 4,946
     - ``eaaf47e17c614c121691a4890f06ea2866ec52ae425f248bd232850aee04155e``
   * - ``views/nyanza_pfb_fast_grade_func_fast.sdc``
     - 4,943
     - ``d107f60a03bbdd6440a0a8b9d900497ca6a7a716331cbda57f820e9c9b29b039``
   * - ``views/nyanza_pfb_fast_grade_func_typical.sdc``
     - 4,954
     - ``cb7a846ae0d43145a2e1ad1a2a0e6ea44b1162681266030f96d44dd7cb15ecf2``
   * - ``views/nyanza_pfb_fast_grade_shift_slow.sdc``
     - 4,808
     - ``1c79b9b3628143acda87a5ff74dd4d593340bb3f6843cb1afb587addcf6bdcd1``
   * - ``views/nyanza_pfb_fast_grade_shift_fast.sdc``
     - 4,805
     - ``bdc693dd2441f914eb2d6e0638626b1bd10888bb93c03d217558db1444ef6e3a``
   * - ``views/nyanza_pfb_fast_grade_shift_typical.sdc``
     - 4,816
     - ``700f395c2bd6dce986d76825b2b4058be2051e6abd543ea87fa7e217e982a779``
