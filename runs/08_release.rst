Release 1.0
===========

Release 1.0 is commit c65dc73. It was run once from a fresh clone, as a new
user would: ``make signoff`` with ``build/`` linked to an empty folder, which
rebuilt the block from synthesis to GDS and its views, ran the whole
sign-off, checked the views against it and ran the project's own checks (run
record "Clean sign-off with decap and the new clock trees"). Then ``signoff
run signoff/nyanza_pfb.toml --release`` ran on that build. The hand-off views
below are the ones that run built. They equal the committed ``views/``, as
the ``rebuilt`` check of both runs confirmed.

Verdicts
--------

The two verdict lines, as they came out:

.. code-block:: text

   make signoff:       SIGNOFF OPEN nyanza_pfb (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, levels, faults, record
   signoff --release:  SIGNOFF FAIL nyanza_pfb (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The first is the whole sign-off inside ``make signoff``, which lists the
mutant bar as open because ``signoff/pending`` names it. The second applies
the release bars, under which no row may stay open, so the same 25 of 30
fails there. Everything else passed at the release: ``lock``, ``rebuilt``
(11 committed views equal to the built ones), ``record`` (20 figures within
2% of ``runs/signoff.csv``), every timing group, DRC without the extra rules
(as a release of over 10,000 cells runs it), LVS and IR drop. The release
run took 19 minutes on eight cores.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  drc          3 of 3 items passed, 776 s
   PASS  slack        42 of 42 items passed, 868 s
   FAIL  mutants      1 of 2 items passed, 1033 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  record       20 of 20 items passed, 0 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - +0.892 / +2.692 / +3.070 ns
   * - hold slack, func, slow / typical / fast
     - +0.239 / +0.146 / +0.067 ns
   * - setup slack, shift, slow
     - +27.45 ns
   * - worst clock-tree pin transition, slow (limit 0.20 ns)
     - 0.192 ns
   * - clock skew, port skew
     - 0.132, 0.051 ns
   * - power on the workload run
     - 49.9 mW
   * - static IR drop, worst rail
     - 0.121% (1.45 mV)
   * - decap in the rows, typical
     - 2.47 nF
   * - die, utilization of the core
     - 2,098.56 x 1,311.66 um, 58.0%
   * - cells synthesized, placed, cell area
     - 34,777, 43,331, 839,470 um2
   * - cycles per frame, latency, latency spread
     - 704, 1,067, 0
   * - mutants, all / control
     - 25 of 30 / 16 of 20

Hand-off files
--------------

Sizes and sums of the files of the release build, from ``make
handoff_files`` on that build. Paths are below ``build/nyanza_pfb/``. The
GDS, netlist and SPEF are build products and are not committed. The views
are committed in ``views/``.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``final/nyanza_pfb.gds``
     - 57,426,212
     - ``7f8afbfb32e17519a8a3ee372ecbb887626499a9b08c9382c9a2348539ad5102``
   * - ``final/nyanza_pfb.v``
     - 8,807,132
     - ``758daa48bb22065c1bfdfe51e7549c9afb3ae951aaca7df8758b979c7415067c``
   * - ``final/nyanza_pfb_slow.spef``
     - 58,841,364
     - ``91771190037f1c7193a67621fb6144ff2352adf9bc23e5017a2bb129c53ef584``
   * - ``final/nyanza_pfb.spef``
     - 58,841,361
     - ``d746803bcc304ec97a066f62328f40e1f452535c41568c0215665fc9a3bd5fc8``
   * - ``final/nyanza_pfb_fast.spef``
     - 58,841,364
     - ``0d355f31fbc5377364e45ee7f5447ec3d89f7a4a1d630308b8d0914229a087d7``
   * - ``views/nyanza_pfb.lef``
     - 82,148
     - ``7c43b8905acb014158d9b7bab55aaf0464588e5aa472fe4b9cf484c1fb4dd6e6``
   * - ``views/pin_order.txt``
     - 11,024
     - ``08e8f6c69b9837a5dbac40fcd486e583cb729a63314e8e4dba51b39a4192f3e5``
   * - ``views/nyanza_pfb_slow.lib``
     - 535,769
     - ``97085d32fc1ddb75f77511c12927ea9fe7e97f656fc9fdbf329aea2fb7ab78ba``
   * - ``views/nyanza_pfb_fast.lib``
     - 558,072
     - ``e6fed41eb46ff1de78e893fa99410808c6203ba2c3a59c563feeb9da61a7c6e4``
   * - ``views/nyanza_pfb_typical.lib``
     - 544,217
     - ``4d6f6c69b6a7283625b992ff271926fa00084f56de239f18d6212822954402ac``
   * - ``views/nyanza_pfb_func_slow.sdc``
     - 4,926
     - ``b85ffbaa745ae93abbcf01a4eae74ff08c4edebb5d92e2d0409be66781dedccf``
   * - ``views/nyanza_pfb_func_fast.sdc``
     - 4,916
     - ``43dd7acb6feb54da0a2a77462a2db843a963af03974428d0a4d23f2542205fba``
   * - ``views/nyanza_pfb_func_typical.sdc``
     - 4,935
     - ``6ffffb69037167e4b47fad3442214e91a3217bc43ae1b92f0f708fae2e254e0f``
   * - ``views/nyanza_pfb_shift_slow.sdc``
     - 4,790
     - ``aadd56f1dc3e1af10fac3e4e95801dc1c5ba82d04d7f7268aea3bd2c5332674a``
   * - ``views/nyanza_pfb_shift_fast.sdc``
     - 4,780
     - ``928d7c9b3589e2107a72650525b97977e05f10db6e56a97fd19448936a1e84d2``
   * - ``views/nyanza_pfb_shift_typical.sdc``
     - 4,799
     - ``eb2fa3b2713455a3e2e929b575e9c295690f0bc38e2c6a8581333b28cd5175af``

Closed and open
---------------

Closed at this release: the frozen outline in the limits, the clock-path
transition limit with its own check on every clock-tree pin, decap in the
rows with a clean DRC, the pipeline balance and worst-path tables, the full
clone records, a plain hand-off SDC for each mode and corner, the views check
against the block's sign-off figures, the committed views with their
``rebuilt`` check, and the integration notes.

Open:

- The mutant bar (``nyanza_pfb:mutants:all`` in ``signoff/pending``): 25 of
  30 caught against 26. The five survivors change no output, for the reasons
  in the pending row and the run record "Mutant bar". Neither the design nor
  the draw is changed to remove one. The design is therefore not signed off.
- The views check's model against the routed block is within 46 ps of its
  50 ps tolerance at the slow corner (``in_valid`` hold). The typical model
  and the shift-mode SDC are held to the block's own SDC only.
- The fast SRAM view is the kit's -55 C one, so the fast figures at the SRAM
  pins are estimates.
