Release 2.0
===========

Release 2.0 is commit 52abf92: release 1.4's function in one new layout,
closed at 160 MHz in release 1.4's outline, pins and pin order, and signed
off in two grades (run record "Fast grade timing"). It was run once from a
fresh clone, as a new user would: ``make signoff SIGNOFF_FLAGS=--record``
with ``build/`` linked to an empty folder. That built the layout from
synthesis to GDS and its views, signed it off in both configurations, checked
each grade's views against its run and the abstract against release 1.4's,
ran the project's own checks and compared the ports with release 1.4's RTL.
Then ``signoff run ... --release`` ran on that build for each configuration.
The first took 103 minutes. The standard grade's release run took 28
minutes, alongside the fast grade's sign-off, and the fast grade's 28
minutes after it.

The flow repeats exactly at its pinned thread count: the routed DEF and
netlist of the clean run are byte-identical to those of the build from which
the committed views came.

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
passes at the release.

At the release, ``lock``, ``rebuilt`` (11 committed files equal to the
built ones in each configuration), ``record`` (20 figures within their
margins of ``runs/signoff.csv``), ``goals``, every timing group, DRC, LVS and
IR drop passed. The standard grade's release run gave:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  slack        42 of 42 items passed, 371 s
   PASS  lvs          11 of 11 items passed, 788 s
   PASS  drc          3 of 3 items passed, 1447 s
   PASS  ir           2 of 2 items passed, 1591 s
   FAIL  mutants      1 of 2 items passed, 1647 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

Both views checks, the reference check and the port comparison passed
(``8 port logs of 4 runs are equal``). The project's own checks gave 7
passed, 1 failed: scan shift through all eight chains, the four-state run,
fanout (24 at most), TopMetal2, SRAM pins, the spare cells with their clock
leaves (at most 146.2 um) and the equivalence of the routed netlist with the
RTL passed. The clock-slew check failed on one pin (review J1):

.. code-block:: text

   mode   corner      pins   limit_ns   worst_ns       over  worst pin
   func   slow       12379      0.200      0.227          1  clkbuf_2_0_0_clk_core/A
   func   typical    12379      0.200      0.190          0  clkbuf_2_0_0_clk_core/A
   func   fast       12379      0.200      0.161          0  clkbuf_2_0_0_clk_core/A
   skew slow     clk_core  0.223 ns over 7530 registers (limit 0.228)
   skew typical  clk_core  0.153 ns over 7530 registers (limit 0.228)
   skew fast     clk_core  0.126 ns over 7530 registers (limit 0.228)

Figures
-------

Both grades sign off the same routed database, so every layout figure is one
figure. Release 1.4's are from its clean run of d81e739.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - 2.0 standard grade
     - 2.0 fast grade
   * - core period (ns)
     - 7.102
     - 7.102
     - 6.25
   * - setup slack, slow (ns)
     - +0.671
     - +1.018
     - +0.166
   * - hold slack, slow / fast (ns)
     - +0.223 / +0.044
     - +0.313 / +0.097
     - +0.313 / +0.097
   * - shift setup slack (ns)
     - +27.67
     - +27.79
     - +27.79
   * - clock skew at sign-off (ns)
     - 0.187
     - 0.213
     - 0.213
   * - power, workload at the typical corner (mW)
     - 35.56
     - 35.72
     - 39.27 at 160 MHz
   * - static IR drop (block's own share)
     - 0.061% (0.73 mV)
     - 0.116% (1.39 mV)
     - 0.131% (1.57 mV)
   * - cells synthesized / placed
     - 36,838 / 46,940
     - 37,408 / 47,723
     - the same
   * - cell area (um2)
     - 871,059
     - 873,389
     - the same
   * - wire length (m)
     - 2.442
     - 2.442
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

The standard grade holds or improves release 1.4's setup, both holds and
shift, keeps the power under 45.0 mW and the skew under 0.228 ns, and misses
one figure. The IR drop is 0.116% against 0.061%. Its worst point lies at a
cluster of tree buffers around ``clkbuf_5_1_0_clk_core`` (711, 907 um),
among the buffers that the trim raised, and the drop was not worked on. The
clock skew, 0.213 ns, is inside the bar but above release 1.4's 0.187 ns:
the routed trees carry longer upper nets, and the trim cannot narrow them
further without setting SRAM branches back (run record "Fast grade timing").

Pins, views and hand-off
------------------------

``make views_reference`` found the pin order file equal to release 1.4's and
the LEF's outline and all 197 pins (253 shapes) equal, and listed antenna
figures as the only other difference, on 141 of 197 pins. Each grade's views check
passed against its own sign-off run. The hand-off files, with sizes and
SHA-256 sums (``make handoff_files`` on the clean build):

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``final/nyanza_pfb.gds``
     - 64,337,498
     - ``cbad0831a62ffaaa25034a7588b61e1e4baec3a3e1009b166ec0035947c08a0d``
   * - ``final/nyanza_pfb.v``
     - 9,753,154
     - ``02b6fe022bc907d8c681e4ac30f3e1573de4fdc8befeea18b11a68b81350d33c``
   * - ``extracted/nyanza_pfb_slow.spef``
     - 51,596,265
     - ``a0a343339865e3505ec42507579615598e5c4d3bae542cf6e54f78e9ba6dae5d``
   * - ``extracted/nyanza_pfb.spef``
     - 51,596,262
     - ``5b3ecec4296e8f9f405d8e933c70194e3e408dceae4c3397c2aba99c1e32ed9b``
   * - ``extracted/nyanza_pfb_fast.spef``
     - 51,596,265
     - ``a6de72a55fdca124e1e71b3cab0a727102832e304ac2d593459aed8c8c498a61``
   * - ``views/nyanza_pfb.lef``
     - 86,436
     - ``2e5e871a05177528ad82e9f149a4cde41163e6f3df87bf280cafe20127fa59b4``
   * - ``views/pin_order.txt``
     - 11,024
     - ``556089d6b5a0ef51c13823d423251f04f1f216b13454048f4a28dc3a383e2eda``
   * - ``views/nyanza_pfb_slow.lib``
     - 546,207
     - ``d6b60bfef87cc90286d0482e623bc519ccf935b0f1e4ebb2dde55c3ce7076478``
   * - ``views/nyanza_pfb_fast.lib``
     - 556,780
     - ``f0a3a2b940441b2523e656ba4e3917ad100d9184e44867b28e9cbbb200dd62d1``
   * - ``views/nyanza_pfb_typical.lib``
     - 548,681
     - ``3b4aff34913218b4c4ffa7c2ef94b3f9ad9880f65d81fdce27484f058280d673``
   * - ``views/nyanza_pfb_standard_grade_func_slow.sdc``
     - 4,952
     - ``900afe1dc7f1a2fa65c6ea190906f3eeb87f9841a8c8bc806fecc340e3cc5e52``
   * - ``views/nyanza_pfb_standard_grade_func_fast.sdc``
     - 4,932
     - ``386473ab003a5ab50a968ce804f87366914f622630b1ce2724c70b0a8814c6cc``
   * - ``views/nyanza_pfb_standard_grade_func_typical.sdc``
     - 4,951
     - ``5dfcca84f5a8489e0371aeee3fe0f7490b9577452b29ff0e1961630d0dec2416``
   * - ``views/nyanza_pfb_standard_grade_shift_slow.sdc``
     - 4,816
     - ``a258a85ebc6e6927df6c110c1be3b733bb232e07e2d3eb5402a0bcc7e5328f83``
   * - ``views/nyanza_pfb_standard_grade_shift_fast.sdc``
     - 4,796
     - ``091d83b7233afa3f3d9ebaa80843f8dd5d1a707f04c211de6a6bfceef4c7d6b8``
   * - ``views/nyanza_pfb_standard_grade_shift_typical.sdc``
     - 4,815
     - ``509a3264dfe590ba9bdcb5ae40eaaf3880d1fc2df9f0e0fcd5798fc3e1b79919``
   * - ``views/nyanza_pfb_fast_grade_func_slow.sdc``
     - 4,950
     - ``72e3035d0c0cb26a6e291d51365d5ca84f2788f12e2285ebdde9044d9d40b30c``
   * - ``views/nyanza_pfb_fast_grade_func_fast.sdc``
     - 4,930
     - ``6f0422f126247bfc3d019f8bcd9abc10cd7d13069d14ab212d487604d154a41f``
   * - ``views/nyanza_pfb_fast_grade_func_typical.sdc``
     - 4,949
     - ``fd66e88f3f8e2a975481b353b9b58715d33efe04ad4f28c150b334ccafd546ad``
   * - ``views/nyanza_pfb_fast_grade_shift_slow.sdc``
     - 4,812
     - ``adf9b3d6678e8444df10bdeea7f3bc7a866c4b9ad87c580a5cf555a8416dad10``
   * - ``views/nyanza_pfb_fast_grade_shift_fast.sdc``
     - 4,792
     - ``e1339333666bf81798a9f4e0d383abc209b5423eedc97c406af77fd1b2f2cc4f``
   * - ``views/nyanza_pfb_fast_grade_shift_typical.sdc``
     - 4,811
     - ``72e4ceef8dcba437733f6e333db2b89e755a36b46521cd1d360fa2b922d42153``

The GDS sum does not repeat from one stream to the next, because the GDS
carries date stamps.

Open
----

- The mutant bar: 25 of 30 against 26, in both grades, with the five
  survivors of release 1.4 (``signoff/pending``).
- Review J1: ``clkbuf_2_0_0_clk_core/A`` at 0.227 ns at the slow corner
  against the own limit of 0.20 ns, so the own clock-slew check fails on this
  layout. Sign-off's electrical check passes it.
- The IR drop (0.116%) is not held against release 1.4's 0.061%, and the
  clock skew (0.213 ns) is above release 1.4's, both inside their limits.
- Decap 2.36 nF in the rows against release 1.2's 2.41 nF (``signoff/pending``).
- Carried: review G3, the views check's slow-model margin at ``in_valid``,
  the fast SRAM view at -55 C, and ``cells = 64000`` in the locked limits
  against the requirements' estimate of about 32,000.
