Release 1.3
===========

Release 1.3 is commit 1e82997, the ECO-ready base (run record "ECO-ready
base"). It was run once from a fresh clone, as a new user would: ``make
signoff SIGNOFF_FLAGS=--record`` with ``build/`` linked to an empty folder,
which built the block from synthesis to GDS and its views, signed it off,
checked the views against the run and ran the project's own checks. Then
``signoff run signoff/nyanza_pfb.toml --release`` ran on that build. The
first took 44 minutes, the second 19 minutes.

The flow repeats exactly at its pinned thread count: the routed DEF, netlist
and trim plan of the clean run are byte-identical to those of the build in
the working folder from which the committed views came.

Verdicts
--------

.. code-block:: text

   make signoff:        SIGNOFF OPEN nyanza_pfb (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   signoff --release:   SIGNOFF FAIL nyanza_pfb (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The first is the whole sign-off inside ``make signoff``, which lists the
mutant bar as open because ``signoff/pending`` names it. ``record`` is not
applicable there, because ``--record`` writes the figures instead of comparing
them, and ``frozen`` is not applicable because this configuration freezes
nothing: the outline and pins are held by the locked limits, the committed pin
order and the comparison below. The release bars allow no open row, so the
same 25 of 30 fails there. Everything else passed at the release: ``lock``,
``rebuilt`` (11 committed files equal to the built ones), ``record`` (20
figures within their margins of ``runs/signoff.csv``), ``goals`` (latency
exactly 1,067 cycles, 704 cycles per frame, power at most 45.0 mW), every
timing group, DRC, LVS and IR drop. The release run took 19 minutes on eight
cores.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 169 s
   PASS  drc          3 of 3 items passed, 663 s
   PASS  lvs          11 of 11 items passed, 885 s
   PASS  ir           2 of 2 items passed, 980 s
   FAIL  mutants      1 of 2 items passed, 1144 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

The views check passed, with the slow model's port slacks within 0.035 ns of
the routed block and 0.008 ns of sign-off, and the project's own checks gave
8 passed, 0 failed: scan shift through all eight chains, the four-state run,
fanout, TopMetal2, clock slew and skew, SRAM pins, the spare cells and the
equivalence of the routed netlist with the RTL.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - power on the workload run, typical
     - 35.4 mW
     - 35.6 mW
   * - setup slack, func, slow / typical / fast
     - +0.709 / +2.609 / +3.150 ns
     - +0.671 / +2.582 / +2.992 ns
   * - hold slack, func, slow / typical / fast
     - +0.219 / +0.120 / +0.048 ns
     - +0.223 / +0.139 / +0.044 ns
   * - setup slack, shift, slow
     - +27.36 ns
     - +27.68 ns
   * - worst clock-tree pin transition, slow (limit 0.20 ns)
     - 0.182 ns
     - 0.159 ns
   * - clock skew (sign-off), port skew
     - 0.298, 0.080 ns
     - 0.188, 0.078 ns
   * - clock skew, own check, slow / typical / fast (limit 0.228 ns)
     - not measured
     - 0.185 / 0.186 / 0.198 ns
   * - clock latency, clk_core slow
     - 2.014 ns
     - 2.120 ns
   * - static IR drop, worst rail
     - 0.066% (0.80 mV)
     - 0.061% (0.73 mV)
   * - decap in the rows, typical
     - 2.41 nF
     - 2.37 nF
   * - cells synthesized, placed, cell area
     - 36,815, 45,998, 854,936 um2
     - 36,838, 46,940, 871,059 um2
   * - spare cells
     - none
     - 1,001 in 77 groups, 2.13% of the placed cells, farthest cell 144.3 um
   * - registers
     - 7,455
     - 7,455, and 77 spare flops
   * - register fanout, most loads
     - 24
     - 24
   * - wire length
     - 2.417 m
     - 2.442 m
   * - global route edges over the adjusted capacity, router violations
     - ECO on release 1.1's routes, 0
     - 22, 0
   * - cycles per frame, latency, latency spread
     - 704, 1,067, 0
     - 704, 1,067, 0
   * - mutants, all / control
     - 25 of 30 / 17 of 20
     - 25 of 30 / 17 of 20

The decap figure fell by 1.6%: the spare groups take row area, and the fill
rule, decap in every gap of four sites or more, is unchanged. This is the one
release 1.2 figure that release 1.3 does not hold, and it stands in
``signoff/pending``. The worst setup path is a FIR output into the FFT's
first butterfly (``u_fft.u_front.word1[40]/D``, +0.671 ns), then an SRAM read
capture (+0.712 ns) and the twiddle byte products (+0.721 ns). The stage
slack table and the clone table of this run are in
``runs/tables/release_1_3/`` (``make records RECORD_DIR=runs/tables/release_1_3``).
The clone stage made 178 copies of 104 registers, and the largest fanout is
296 loads before cloning and 24 at sign-off.

Pins and outline
----------------

The LEF's outline, pins, layers and obstructions equal release 1.2's: without
the antenna lines, ``views/nyanza_pfb.lef`` of this release and of 4fcd729
are the same file, and ``views/pin_order.txt`` is unchanged. The antenna data
differ on 150 of the 197 pins, since every net was routed anew.

Hand-off files
--------------

Sizes and sums of the files of the release build, from ``make
handoff_files`` on that build. Paths are below ``build/nyanza_pfb/``. The
GDS, netlist and SPEF are build products and are not committed, and the
views are committed in ``views/``.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``final/nyanza_pfb.gds``
     - 63,140,292
     - ``3fecb3838acafb96a7e5fa7bb6cbc61790736802df032f65e12601d590e81876``
   * - ``final/nyanza_pfb.v``
     - 9,593,723
     - ``2bdcef1d4de6144289aeaeb6c527aaa052be1124fc9dd1d7cc731990f2a92a3b``
   * - ``extracted/nyanza_pfb_slow.spef``
     - 51,134,565
     - ``a20175eaf783fcd5a4fc0f8af34b117334d74cb19244280fa8954ec082404ed7``
   * - ``extracted/nyanza_pfb.spef``
     - 51,134,562
     - ``24e8d3f39b65501e8690e22058c3eaf841faaadadc198d80f7a5466110899f52``
   * - ``extracted/nyanza_pfb_fast.spef``
     - 51,134,565
     - ``a7800f5f25fc9b100a6b8476deae16760918af4ddd91f147ff5808e86f84b57c``
   * - ``views/nyanza_pfb.lef``
     - 82,683
     - ``71ecbc1a52a60228d5da40107cd661ae4aaf03e638939c375e8945b5e039f528``
   * - ``views/pin_order.txt``
     - 11,024
     - ``556089d6b5a0ef51c13823d423251f04f1f216b13454048f4a28dc3a383e2eda``
   * - ``views/nyanza_pfb_slow.lib``
     - 548,191
     - ``cbab45fad1b81c6d9ee8752c9b3ed744a39d52093275078b1f1dde2ea139bd64``
   * - ``views/nyanza_pfb_fast.lib``
     - 560,049
     - ``906e5c6adc91f9ae834b68e505111e143aa1ad339c7e34c250ac7c0a99b11e91``
   * - ``views/nyanza_pfb_typical.lib``
     - 553,644
     - ``9da8abf4e47388a02e6d774f420e043f08c104899a844831dce44ef5fddb3714``
   * - ``views/nyanza_pfb_func_slow.sdc``
     - 4,934
     - ``f582e5ff8d08cf91284eb2b5a93fc07837e5190c156a6ca5433bdcb867e14455``
   * - ``views/nyanza_pfb_func_fast.sdc``
     - 4,937
     - ``665162f19d172c977e669b4a5f4bcebc4e6b70b0892c74a9914fc250107ef3ae``
   * - ``views/nyanza_pfb_func_typical.sdc``
     - 4,951
     - ``7d12946bd01704e7538739211bbba5fedd7dd260690e5c96dafab4cef9fe9d30``
   * - ``views/nyanza_pfb_shift_slow.sdc``
     - 4,798
     - ``7010519b591954164b0dcfa058182a74d9b0ede6e1fde85f5ab1fbefa8ff3cfb``
   * - ``views/nyanza_pfb_shift_fast.sdc``
     - 4,801
     - ``5837692aadc05deffda6260232df92cbec04435031c4c3a89e399e49a02e1738``
   * - ``views/nyanza_pfb_shift_typical.sdc``
     - 4,815
     - ``a9f4fa0cc87adeeb9f849b3a0b9bcc11cf850051db47a4cc97075d208cf3c3d3``

Closed and open
---------------

Closed at this release: the offset in the RTL, the open value defined and
checked, the ECO configuration retired, the spare cells with their checks,
the pins from the committed order, the routed clock mend and trim with the
skew held by an own check, the review (G1 to G10), and the stage slack and
clone tables. Open: the mutant bar (25 of 30), the decap figure (2.37 against
2.41 nF), no cycle-by-cycle comparison with release 1.2, the four kinds of
open value the check cannot see, and no free clock leaf pin kept beside each
spare flop.
