Release 1.2
===========

Release 1.2 is commit 4fcd729. It adds ``FS_OFFSET`` as an ECO on the routed
release 1.1 database (run record "Field-strength offset ECO"). It was run once
from a fresh clone, as a new user would: ``make signoff SIGNOFF_FLAGS=--record``
with ``build/`` linked to an empty folder, which rebuilt release 1.1 from
synthesis to GDS and its views, held its netlist to the release 1.1 record,
signed it off, made the ECO on its database, signed that off with the ECO's
configuration, checked both sets of views against their runs and ran the
project's own checks on both layouts. Then
``signoff run signoff/nyanza_pfb_eco.toml --release`` ran on that build.

Two earlier release builds from fresh clones were stopped. The build of
7150173 passed both sign-offs but failed the project's clock-slew check on
eight ``hclk`` pins (0.207 ns against 0.20 ns) and raised the clock skew to
0.836 ns, and the build of e0941b5 was stopped when the same skew was traced
to a register on an early tree net. The run record "Field-strength offset
ECO" gives both causes and fixes.

Verdicts
--------

The verdict lines, as they came out:

.. code-block:: text

   make signoff, release 1.1:  SIGNOFF OPEN nyanza_pfb (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   make signoff, release 1.2:  SIGNOFF OPEN nyanza_pfb_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record
   signoff --release, 1.2:     SIGNOFF FAIL nyanza_pfb_eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The first two are the whole sign-off of each configuration inside ``make
signoff``, which lists the mutant bar as open because ``signoff/pending``
names it for both. ``record`` is not applicable there, because ``--record``
writes the figures instead of comparing them. The third applies the release
bars to the ECO, under which no row may stay open, and the same 25 of 30 fails
there. Everything else passed at the release: ``lock``, ``rebuilt`` (12
committed files equal to the built ones, the frozen table among them),
``record`` (20 figures within 2% of ``runs/signoff.csv``), ``frozen``,
``goals`` (latency exactly 1,067 cycles, 704 cycles per frame, power, cells
added), every timing group, DRC without the extra rules (as a release of over
10,000 cells runs it), LVS and IR drop. The release run took 25 minutes on
eight cores, beside the end of ``make signoff``.

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 204 s
   PASS  frozen       7 of 7 items passed, 306 s
   PASS  power        4 of 4 items passed, 685 s
   PASS  drc          3 of 3 items passed, 1202 s
   FAIL  mutants      1 of 2 items passed, 1386 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

The rebuilt release 1.1 netlist has the SHA-256 of the release 1.1 record,
which ``make signoff`` checked before any sign-off. Its GDS has another sum
than the record's. Two streams of the same DEF differ in the creation dates
of the stream's headers alone, so the GDS is not held to the record (own
checks notes, "Release sums"). Release 1.1's sign-off gave the figures of
that record again: setup +0.810 ns, hold +0.049 ns fast, 35.0 mW.

The views check passed for both configurations, and the project's own checks
gave 7 passed, 0 failed on each layout. On the ECO's layout: scan shift
through chains of 1,077, 1,072, 1,072, 1,071, 1,082, 1,087, 1,081 and 93
flops, no unknown value after reset, 24 loads at most on a datapath register,
nothing on TopMetal2, 984 SRAM inputs clear of the reset, the worst clock-tree
pin at 0.182 ns at the slow corner with the sign-off parasitics, and
equivalence of the routed netlist with the patched RTL. ``make signoff`` took
100 minutes on eight cores.

Frozen figures
--------------

The ECO's sign-off held the layout to the rebuilt release 1.1 database
(``build/nyanza_pfb/final/nyanza_pfb.def``) for ports, pins, pin order,
outline, placement and clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells_added
     - 901 (goal at most 1,396, twice the patch's 698 cells)
   * - cells_removed
     - 440, all listed under ``except`` in the frozen table
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 2,246
   * - clock tree sinks added
     - 41 (36 new registers and 5 register copies), under ``except``

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power on the workload run, typical
     - 35.0 mW
     - 35.4 mW
   * - setup slack, func, slow / typical / fast
     - +0.810 / +2.610 / +3.149 ns
     - +0.709 / +2.609 / +3.150 ns
   * - hold slack, func, slow / typical / fast
     - +0.213 / +0.122 / +0.049 ns
     - +0.219 / +0.120 / +0.048 ns
   * - setup slack, shift, slow
     - +27.47 ns
     - +27.36 ns
   * - worst clock-tree pin transition, slow / typical / fast (limit 0.20 ns)
     - 0.181 / 0.120 / 0.097 ns
     - 0.182 / 0.121 / 0.096 ns
   * - clock skew, port skew
     - 0.228, 0.075 ns
     - 0.298, 0.080 ns
   * - clock latency, clk_core slow
     - 2.012 ns
     - 2.014 ns
   * - static IR drop, worst rail
     - 0.066% (0.79 mV)
     - 0.066% (0.80 mV)
   * - decap in the rows, typical
     - 2.43 nF
     - 2.41 nF
   * - cells synthesized, placed, cell area
     - 36,614, 45,537, 848,569 um2
     - 36,815, 45,998, 854,936 um2
   * - registers
     - 7,419
     - 7,455
   * - wire length
     - 2.325 m
     - 2.417 m
   * - cycles per frame, latency, latency spread
     - 704, 1,067, 0
     - 704, 1,067, 0
   * - mutants, all / control
     - 25 of 30 / 17 of 20
     - 25 of 30 / 17 of 20

No stage slack table was written for this release. ``scripts/stage_slack.py``
sorts every endpoint into a pipeline stage group, knows none for the new
registers and stops (``u_detector.offset[2]`` matches no group).

Offset runs
-----------

The three new runs passed in the bench, gate simulation and coverage checks
of the ECO's sign-off, on the patched RTL and on the synthesized and routed
netlists. The bench check gave 704 cycles per frame and a latency of 1,067
cycles with a spread of 0, and the gate simulation ran all twelve runs on both
netlists from random starts and from all ones.

Mutants
-------

The draw over the patched RTL caught 25 of 30 (control logic 17 of
20). The survivors are release 1.1's five, under new numbers: the noise
square in the detector's averages, the ``old1`` clock gate, the FFT front's
sweep, the FIR's first pass and the twiddle's ``results_valid`` reset. The
one mutant drawn in the offset logic (``u_detector.offset[5]`` stuck at 1)
was caught by ``offset_am``.

Hand-off files
--------------

Sizes and sums of the files of the release build, from ``make
eco_handoff_files`` on that build. Paths are below ``build/nyanza_pfb_eco/``.
The GDS, netlist and SPEF are build products and are not committed, and the
views are committed in ``views/``.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``final/nyanza_pfb.gds``
     - 62,287,378
     - ``f056da2a47be229a78e1233ec9e7ad062b4c44edf785eb81b045e2b29da6d7a9``
   * - ``final/nyanza_pfb.v``
     - 9,499,666
     - ``09149050a15fff4d0876f5c17c2424d175c7dc0ce73e98fda10d1cba44ee9409``
   * - ``extracted/nyanza_pfb_slow.spef``
     - 50,872,888
     - ``7254a3571ceb8dd96ecebce8007789f6d1245e5fb31bfc137737666c20942611``
   * - ``extracted/nyanza_pfb.spef``
     - 50,872,885
     - ``b6ccac350aa4103e046d56da116223235c9640a37bbe4488ad2e8075e966ac8a``
   * - ``extracted/nyanza_pfb_fast.spef``
     - 50,872,888
     - ``8963e71dfbad129d2089b366f440e63a08e4f962a352903443f66bbdeb57fcf4``
   * - ``views/nyanza_pfb.lef``
     - 83,443
     - ``966ddeed2e14dc6499f1b508bdf3ccb5b71a80c9768fdfe4cc335eb0d163e93b``
   * - ``views/pin_order.txt``
     - 11,024
     - ``556089d6b5a0ef51c13823d423251f04f1f216b13454048f4a28dc3a383e2eda``
   * - ``views/nyanza_pfb_slow.lib``
     - 548,912
     - ``ae7c2694d78595ea21184eace92baa861d21c606e84c91eb70f6845f73941b3a``
   * - ``views/nyanza_pfb_fast.lib``
     - 557,208
     - ``24608dca9c885e9845c68c58e4df05c2487e184157645e42951b1d60d71d630d``
   * - ``views/nyanza_pfb_typical.lib``
     - 549,692
     - ``84ff72b6ee947021fe20b396ed8f95aad2d0e93185e20a8a0abbb99d86ac6e75``
   * - ``views/nyanza_pfb_func_slow.sdc``
     - 4,907
     - ``ae5d51fff370b60a55bd963f3e2b9cf897520ec2b4e22768d5c9366fab8230ab``
   * - ``views/nyanza_pfb_func_fast.sdc``
     - 4,918
     - ``3fa8c2413443965ccc5508ef588525196201f51845c34e6333efebda125bda53``
   * - ``views/nyanza_pfb_func_typical.sdc``
     - 4,911
     - ``2c0e031369a0f1b817ebfd9a8386c83731dd3fdbccad738221e9e3763166c41d``
   * - ``views/nyanza_pfb_shift_slow.sdc``
     - 4,771
     - ``6a147020fcaf545e1b548455c5853af4ef97cdd2a132c2268ccb24d49d1b46d4``
   * - ``views/nyanza_pfb_shift_fast.sdc``
     - 4,782
     - ``c07c4587fcd2f51771e98c93c36f65e52c3d2a2bbfea7836fcbbd9cad3dbf15e``
   * - ``views/nyanza_pfb_shift_typical.sdc``
     - 4,775
     - ``3f30d1d90a17ee077150136be39ec4e667b5a9d6ba9ff1d54ad2e45aa1e5b988``

The LEF's pins and outline equal release 1.1's. Without the antenna lines,
``views/nyanza_pfb.lef`` and ``views/release_1_1/nyanza_pfb.lef`` are the same
file, and ``views/pin_order.txt`` equals release 1.1's. The antenna data
differ on ``ahb_hwdata[14]`` and ``[15]`` alone, which release 1.1 left
unread.

Closed and open
---------------

Closed at this release: ``FS_OFFSET`` in the specification, interface, model,
RTL patch and testbench patch, with a review of the change; the ECO as
scripted stages on the release 1.1 database, with its own sign-off
configuration, frozen table and goals (latency exactly 1,067 cycles, 704
cycles per frame, workload power at most 45.0 mW, at most 1,396 cells added);
the rebuilt release 1.1 held to its record.

Open:

- The mutant bar, in both configurations (``signoff/pending``): 25 of 30
  caught against 26, with the same five survivors. The design is therefore
  not signed off.
- The window in which a write near a hop may reach either frame (interface,
  "Where requests meet") rests on the review's lockstep sweep. The bench
  writes well inside a frame and does not test the window's edges.
- Carried from release 1.1: the views check's slow model margin at
  ``in_valid``, the typical model and shift SDC held only to the block's own
  SDC, the fast SRAM view at -55 C, and density left to the kit's deck.
