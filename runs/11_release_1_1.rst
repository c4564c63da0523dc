Release 1.1
===========

Release 1.1 is commit d8e1639. It was run once from a fresh clone, as a new
user would: ``make signoff SIGNOFF_FLAGS=--record`` with ``build/`` linked to
an empty folder, which rebuilt the block from synthesis to GDS and its views,
ran the whole sign-off, checked the views against it and ran the project's
own checks. Then ``signoff run signoff/nyanza_pfb.toml --release`` ran on
that build. The hand-off views below are the ones that run built. They equal
the committed ``views/``, as the ``rebuilt`` check of both runs confirmed.
What changed since release 1.0 is in the run record "Power recovery".

Verdicts
--------

The two verdict lines, as they came out:

.. code-block:: text

   make signoff:       SIGNOFF OPEN nyanza_pfb (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   signoff --release:  SIGNOFF FAIL nyanza_pfb (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The first is the whole sign-off inside ``make signoff``, which lists the
mutant bar as open because ``signoff/pending`` names it. ``record`` is not
applicable there, because ``--record`` writes the figures instead of
comparing them, and the file it wrote equals the committed one. The second
applies the release bars, under which no row may stay open. The same 25 of 30 fails there. Everything else passed at the release: ``lock``,
``rebuilt`` (11 committed views equal to the built ones), ``record`` (20
figures within 2% of ``runs/signoff.csv``), ``goals`` (the 45.0 mW power goal
among them), every timing group, DRC without the extra rules (as a release of
over 10,000 cells runs it), LVS and IR drop. The release run took 18 minutes
on eight cores.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 172 s
   PASS  drc          3 of 3 items passed, 714 s
   PASS  power        4 of 4 items passed, 779 s
   FAIL  mutants      1 of 2 items passed, 997 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

The views check passed against the first run, and the project's own checks
gave 7 passed, 0 failed: scan shift through all eight chains, the four-state
run after reset, register fanout, TopMetal2, SRAM inputs, the clock-path
transition at every one of 12,184 clock-tree pins, and equivalence of the
routed netlist with the RTL. ``make signoff`` took 43 minutes on eight cores.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - power on the workload run, typical
     - 49.9 mW
     - 35.0 mW
   * - setup slack, func, slow / typical / fast
     - +0.892 / +2.692 / +3.070 ns
     - +0.810 / +2.610 / +3.173 ns
   * - hold slack, func, slow / typical / fast
     - +0.239 / +0.146 / +0.067 ns
     - +0.213 / +0.122 / +0.049 ns
   * - setup slack, shift, slow
     - +27.45 ns
     - +28.53 ns
   * - worst clock-tree pin transition, slow / typical / fast (limit 0.20 ns)
     - 0.192 / 0.127 / 0.112 ns
     - 0.181 / 0.120 / 0.097 ns
   * - clock skew, port skew
     - 0.132, 0.051 ns
     - 0.228, 0.075 ns
   * - static IR drop, worst rail
     - 0.121% (1.45 mV)
     - 0.066% (0.79 mV)
   * - decap in the rows, typical
     - 2.47 nF
     - 2.43 nF
   * - die
     - 2,098.56 x 1,311.66 um
     - unchanged
   * - cells synthesized, placed, cell area
     - 34,777, 43,331, 839,470 um2
     - 36,614, 45,537, 848,569 um2
   * - cycles per frame, latency, latency spread
     - 704, 1,067, 0
     - 704, 1,067, 0
   * - mutants, all / control
     - 25 of 30 / 16 of 20
     - 25 of 30 / 16 of 20

The stage slack and register clone tables of this run are in
``runs/tables/release_1_1/`` (``make records``). The largest register
fanout is 24 with the scan load, as in release 1.0.

Hand-off files
--------------

Sizes and sums of the files of the release build, from ``make
handoff_files`` on that build. Paths are below ``build/nyanza_pfb/``. The
GDS, netlist and SPEF are build products and are not committed. The SPEF now
comes from OpenROAD's extraction of the routed DEF (``make extracted``), the
extraction that the views use and that sign-off runs. The views are
committed in ``views/``.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``final/nyanza_pfb.gds``
     - 61,339,636
     - ``0667850852daef64b4086b8ff5fa997894b5dab692c731a36b12c5726a844d9a``
   * - ``final/nyanza_pfb.v``
     - 9,446,183
     - ``98ee3eab96092733f5bb3e426414ee91c0bea3fbee700c4aaf6779013c8b3537``
   * - ``extracted/nyanza_pfb_slow.spef``
     - 49,939,402
     - ``2f71e7d4c8ce65dabf241bb173e9912ea2976b9542fca1ebaaf8cc5fdd1a2bb3``
   * - ``extracted/nyanza_pfb.spef``
     - 49,939,399
     - ``3465408b637d01f59bc2cb12d9580d9f333ff3b3017b19beaa7f622c1bc83db2``
   * - ``extracted/nyanza_pfb_fast.spef``
     - 49,939,402
     - ``210f1a0e0ec0f8fe64aa4b82881e522f97146a47f2a87cbdae100128b614ae53``
   * - ``views/nyanza_pfb.lef``
     - 82,801
     - ``8e926872f339a72821a51d654239a24611b83372bb963ba9d91c6a9528b03d74``
   * - ``views/pin_order.txt``
     - 11,024
     - ``556089d6b5a0ef51c13823d423251f04f1f216b13454048f4a28dc3a383e2eda``
   * - ``views/nyanza_pfb_slow.lib``
     - 541,940
     - ``04207eed2f50a2ace1b03a36536a0902282729a5414ccdd65aab91610759392f``
   * - ``views/nyanza_pfb_fast.lib``
     - 549,234
     - ``1e872016508065f3a1ccaf17566d49f6c909a3fa5f8a6273f56bb138ddd79942``
   * - ``views/nyanza_pfb_typical.lib``
     - 542,486
     - ``f33e19d106280db7a63626ca4942224ebd1a0dd12aa0b91124ca2cd712304154``
   * - ``views/nyanza_pfb_func_slow.sdc``
     - 4,918
     - ``dc90e8226f89d06b28a52c83a1bf76530b770e4dacb41935de71954a170f47d8``
   * - ``views/nyanza_pfb_func_fast.sdc``
     - 4,949
     - ``dc7fbf1c385ba971557cc649d56b4419438510cb4037b26129742d2ae64f0558``
   * - ``views/nyanza_pfb_func_typical.sdc``
     - 4,947
     - ``54104af8b1cb6bcb6de1bacc2662309095c2254ff50852387b595282c39e3278``
   * - ``views/nyanza_pfb_shift_slow.sdc``
     - 4,782
     - ``94db8dde109fc838285c4744f52ecbcb14b50415c495c8c63b313f4eb9d1fe1c``
   * - ``views/nyanza_pfb_shift_fast.sdc``
     - 4,813
     - ``2841ad51cdf588592805a13796c7812aecdcb0649620245d426d2955ee504842``
   * - ``views/nyanza_pfb_shift_typical.sdc``
     - 4,811
     - ``1e3a0ac1e733056c0c983242593c3d979adeb3eeed3653b2cf7b4c27b3ffe8ea``

Closed and open
---------------

Closed at this release: the workload power goal of 45.0 mW, with clock gates
on the SRAM wrappers and the twiddle multipliers, register files for the
delay lines of FFT stages 3 to 5 and clock trees mended net by net; the
power breakdown script and the power estimate of a layout stage; hand-off
SPEF and views on the sign-off extractor, which brought the slow model from
41 to 7.3 ps of sign-off; hand-off SPEF without a line naming a tool.

Open:

- The mutant bar (``nyanza_pfb:mutants:all`` in ``signoff/pending``): 25 of
  30 caught against 26. The same five mutants survive as in release 1.0,
  under new numbers, and change no output. Neither the design nor the draw is
  changed to remove one. The design is therefore not signed off.
- The views check's model against the routed block is within 44 ps of its
  50 ps tolerance at the slow corner (``in_valid`` hold). The typical model
  and the shift-mode SDC are held to the block's own SDC only.
- The fast SRAM view is the kit's -55 C one, so the fast figures at the SRAM
  pins are estimates.
- Clock skew rose from 0.132 to 0.228 ns and the fast hold margin from
  +0.067 to +0.049 ns (run record "Power recovery", Clock trees).
- The floorplan check held the utilization at the floorplan to the
  pre-freeze sizing rule and failed the landing check on this commit (54.7%
  of the frozen core). Commit 0185d11 holds it to the frozen core's fit rule
  instead. It changes no build input.
