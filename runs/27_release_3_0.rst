Release 3.0
===========

Release 3.0 is commit 63f36f9: release 2.0's RTL in two layouts built by the
same stages. The full-size block keeps release 1.4's outline, pins and pin
order, and is rebuilt on stage estimates that follow the extraction rules
(run record "Stage estimates"). The compact derivative is a 1.6:1 die of
2,168,839 um2 closed at 140.8 MHz (run record "Compact outline"). The
release was run once from a fresh clone, as a new user would: ``make signoff
SIGNOFF_FLAGS=--record`` with ``build/`` linked to an empty folder. That built
both layouts side by side from synthesis to GDS and their views, signed off
all three configurations, checked each grade's views against its run, the
full-size abstract and pin order against release 1.4's and the compact's pin
order against release 1.4's, compared the ports with release 1.4's RTL and
ran the project's own checks on each layout. It took 107 minutes. Then
``signoff run ... --release`` ran on that build for each configuration: the
compact's (26 minutes) and the full-size standard grade's (31 minutes)
beside the full-size block's fast-grade sign-off, and the fast grade's
(28 minutes) after the clean run had ended.

The flow repeats exactly at its pinned thread count: the routed DEF and
netlist of both layouts in the clean run are byte-identical to those of the
builds from which the committed views came.

.. code-block:: text

   make signoff, standard:  SIGNOFF OPEN nyanza_pfb (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   make signoff, fast:      SIGNOFF OPEN nyanza_pfb_fast (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   make signoff, compact:   SIGNOFF OPEN nyanza_pfb_compact (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   --release, standard:     SIGNOFF FAIL nyanza_pfb (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
   --release, fast:         SIGNOFF FAIL nyanza_pfb_fast (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
   --release, compact:      SIGNOFF FAIL nyanza_pfb_compact (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

Every configuration passes every check but the mutant bar, 25 of 30 against
26 on the unchanged RTL, which ``signoff/pending`` lists for each. At the
release, ``rebuilt`` (11 committed files equal to the built ones), ``record``
(20 figures within their margins of ``runs/signoff.csv``), ``goals``, every
timing group, DRC, LVS and IR drop pass in all three. Both views checks of
the full-size block, the compact's views check, the reference check, the
compact's pin order check and its swapped copy, and the port comparison
passed. The own checks gave 9 passed, 0 failed on each layout.

Full-size block
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - 3.0 standard grade
     - 3.0 fast grade
   * - setup slack, slow (ns)
     - +1.059 / +0.206
     - +0.919
     - +0.067
   * - hold slack, slow / fast (ns)
     - +0.292 / +0.103
     - +0.270 / +0.105
     - the same
   * - shift setup slack (ns)
     - +28.10
     - +28.01
     - the same
   * - worst tree pin, slow / typical / fast (ns, own check)
     - 0.169 / 0.104 / 0.072
     - 0.168 / 0.113 / 0.099
     - the same
   * - clock skew at sign-off (ns)
     - 0.184
     - 0.195
     - 0.195
   * - clock skew, own check, slow / typical / fast (ns)
     - 0.193 / 0.146 / 0.106
     - 0.204 / 0.157 / 0.130
     - the same
   * - power, workload at the typical corner (mW)
     - 37.00 / 40.73 at 160 MHz
     - 37.02
     - 40.74 at 160 MHz
   * - static IR drop, VDD
     - 0.0525% (0.63 mV)
     - 0.060% (0.719 mV)
     - 0.060% (0.723 mV)
   * - decap in the rows, typical corner
     - 2.33 nF
     - 2.33 nF, no gap of four sites without decap
     - the same
   * - cells placed, cell area (um2)
     - 48,511, 885,333
     - 48,189, 883,001
     - the same
   * - cells added by the timing ECO
     - 701
     - 574
     - the same
   * - spare reach, cell / spare flop to free leaf (um)
     - 147.4
     - 143.8 / 143.8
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

Every target of release 2.1 kept for release 3.0 is met. The fast grade's
setup fell from +0.206 to +0.067 ns. Two changes moved it: the stage estimates
now follow the extraction rules, so the repairs no longer overbuild on the
platform's wire values, and the gaps between SRAMs are closed to routing
below Metal5, so that nets round the middle row are timed as routed (run
record "Compact outline"). The static drop rose from 0.63 to 0.719 mV, with
its worst point now at the host's read data registers by the north pins
(``u_host.u_ahb.ahb_hrdata[0]``, own estimate 0.725 mV at (482.9, 1209.1)
um) where it was a planned clock buffer; it is 0.060% of 1.2 V against the
3% limit. The skew rose from 0.184 to 0.195 ns, within 0.228 ns. The routed
hold before the timing ECO is now positive at both corners (+0.216 /
+0.079 ns); the timing ECO's 574 cells are 567 hold buffers that bring every
endpoint to its 0.08 ns margin on the extracted wires, and two SRAM pads.

Compact derivative
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - compact, 140.8 MHz
     - full-size, standard grade
   * - die
     - 1,862.88 x 1,164.24 um, 2,168,839 um2
     - 2,098.56 x 1,311.66 um, 2,752,600 um2
   * - setup slack, slow (ns)
     - +0.637
     - +0.919
   * - hold slack, slow / fast (ns)
     - +0.313 / +0.110
     - +0.270 / +0.105
   * - shift setup slack (ns)
     - +27.60
     - +28.01
   * - worst tree pin, slow / typical / fast (ns, own check)
     - 0.143 / 0.095 / 0.064
     - 0.168 / 0.113 / 0.099
   * - clock skew at sign-off, own check slow / typical / fast (ns)
     - 0.163; 0.171 / 0.127 / 0.099
     - 0.195; 0.204 / 0.157 / 0.130
   * - power, workload at the typical corner (mW)
     - 36.60
     - 37.02
   * - static IR drop, VDD
     - 0.050% (0.60 mV)
     - 0.060% (0.719 mV)
   * - decap in the rows, typical corner
     - 0.79 nF, no gap of four sites without decap
     - 2.33 nF
   * - cells placed, cell area (um2)
     - 48,948, 880,918
     - 48,189, 883,001
   * - spare groups, reach (um)
     - 62 groups of 13; cell 146.6, spare flop to free leaf 138.5
     - 77 groups; 143.8, 143.8
   * - register fanout
     - 24 (91 registers, 166 copies)
     - 24
   * - router violations, DRC, LVS, antenna
     - 0, clean
     - 0, clean
   * - latency, cycles per frame
     - 1,067, 704
     - 1,067, 704

The compact meets every limit of its configuration and every target set for
it. Its static drop (0.60 mV at sign-off, own estimate 0.622 mV at the
twiddle 1 multiplier in band N) is below the full-size block's; why the
smaller die drops less was not analysed. Its
decap is a third of the full-size block's, because the denser rows leave
fewer gaps. The stage slack and clone tables of all three configurations are
in ``runs/tables/release_3_0/``.

Pins, views and hand-off
------------------------

``make views_reference`` found the full-size pin order file equal to release
1.4's and the LEF's outline and all 197 pins equal, with antenna figures as
the only other difference, on 143 of 197 pins. The compact's pin order check
found every side in release 1.4's order, and failed as it must on the copy
with two west pins swapped. Each grade's views check passed against its own
sign-off run. The hand-off files, with sizes and SHA-256 sums (``make
handoff_files`` on the clean build, with ``LAYOUT=nyanza_pfb_compact`` for the
compact):

Full-size block:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``final/nyanza_pfb.gds``
     - 67,645,550
     - ``8af32c3ff86d4c8878754876a8685e418a2bde73897ea79613901616364bafe3``
   * - ``final/nyanza_pfb.v``
     - 9,821,016
     - ``4ca38e58956dfc9db1bb8a6875693970cdc03c7303e61364730ed80ef4293350``
   * - ``extracted/nyanza_pfb_slow.spef``
     - 51,905,891
     - ``690a229c7a8faaf8643855de61cc64e6b71089221d052982f5fb974a4af15d42``
   * - ``extracted/nyanza_pfb.spef``
     - 51,905,888
     - ``36952547e45b43885d7e8cc71a1e541e3636cb1ef1a11fe6515105c9b37e1715``
   * - ``extracted/nyanza_pfb_fast.spef``
     - 51,905,891
     - ``ae5c246fc52dcc1e7c570022d11f79924a0d699d26bed86d837bceb1015a1bf3``
   * - ``views/nyanza_pfb.lef``
     - 87,021
     - ``dbff79b1c0958b397e4b4d952ec0693bbe65b90d29ab888e5f990d6b92d3df72``
   * - ``views/pin_order.txt``
     - 11,024
     - ``556089d6b5a0ef51c13823d423251f04f1f216b13454048f4a28dc3a383e2eda``
   * - ``views/nyanza_pfb_slow.lib``
     - 546,087
     - ``39f3cf72d5b0d993113b3c1c4d42205eba6d5ec58c9ef5537f8f08b4ad4ffd9e``
   * - ``views/nyanza_pfb_fast.lib``
     - 558,981
     - ``f97d40125b97a1a0e82ef79b837a849c34c2abb193a3dcb7fd02d2c18a7c6323``
   * - ``views/nyanza_pfb_typical.lib``
     - 547,916
     - ``3aba9d2c975713962e23a38d3d6e21d842ea4d4cdd33e1da60061f7b90305a6f``
   * - ``views/nyanza_pfb_standard_grade_func_slow.sdc``
     - 4,962
     - ``d16a1d086b061863a262fd2ec1f3ee911623347af7ce3e661291ee443675561a``
   * - ``views/nyanza_pfb_standard_grade_func_fast.sdc``
     - 4,947
     - ``2bbf018befc9761f16b5ab7e7d35d1f4f3ae8c8526bf7f908654af4c28c3f655``
   * - ``views/nyanza_pfb_standard_grade_func_typical.sdc``
     - 4,974
     - ``38de2fce9fb92c4a3d001055ef731062597e678a218eb6e807a9a37cdc233d8d``
   * - ``views/nyanza_pfb_standard_grade_shift_slow.sdc``
     - 4,826
     - ``27cb281f6b3ae40c0eb98d92d0058e2034aca76f927a1bb8f87dcf64de246948``
   * - ``views/nyanza_pfb_standard_grade_shift_fast.sdc``
     - 4,811
     - ``761f2f19d17ea9c2a5dbac7d561ed37968d6f3fe54343645849e960452e66570``
   * - ``views/nyanza_pfb_standard_grade_shift_typical.sdc``
     - 4,838
     - ``6210b809aa91fb68572eefb2fdd87995e32da08ab9bc6520bdb03c62c35af57a``
   * - ``views/nyanza_pfb_fast_grade_func_slow.sdc``
     - 4,960
     - ``584fbb45c465eaad8459d826a524fc3e805020a3fbe0d3ffe8687684fa300a80``
   * - ``views/nyanza_pfb_fast_grade_func_fast.sdc``
     - 4,945
     - ``858926813566ad3c3081b4fb18929ed77a00f880b26ce77f4f4afa499aec8657``
   * - ``views/nyanza_pfb_fast_grade_func_typical.sdc``
     - 4,972
     - ``ca89445f1ba4c0836b1e7d97aadd7aab3cf8e169a1e3459aa197d221b4398d56``
   * - ``views/nyanza_pfb_fast_grade_shift_slow.sdc``
     - 4,822
     - ``ff277ee68c90b8e84a2c6591a693808c33f6f4279cb22632a9e309c041d82c11``
   * - ``views/nyanza_pfb_fast_grade_shift_fast.sdc``
     - 4,807
     - ``b787cb688e12920cf662cf69e3c8241be4611e22bf61578b8b087d8ba721e91d``
   * - ``views/nyanza_pfb_fast_grade_shift_typical.sdc``
     - 4,834
     - ``6f7ad9f2cc1d24611df018e1f952c6a91e9a4d7ee6cf5580dade3956824555c7``

Compact derivative:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``final/nyanza_pfb.gds``
     - 61,833,254
     - ``70f88c1dacb31d12d505133d5ec46591748914698e047dc40436074cd4213e10``
   * - ``final/nyanza_pfb.v``
     - 9,857,570
     - ``4b4565ad2f3447a62b3015a8c107b0b5f91ed64e8b6350a68e582ebbe607cdf8``
   * - ``extracted/nyanza_pfb_slow.spef``
     - 51,298,661
     - ``049306c7de2681c62b399c74ab3ebb66c3227042d378393b85cf58f98cb8c60a``
   * - ``extracted/nyanza_pfb.spef``
     - 51,298,658
     - ``745546ab5eba095cf6045716e906138e02177a665acbff05082f76cf90141576``
   * - ``extracted/nyanza_pfb_fast.spef``
     - 51,298,661
     - ``b71949838877a055e4e5e7ba161896e471690948097c3291fc04d1859608806a``
   * - ``views/nyanza_pfb.lef``
     - 83,741
     - ``40d093a50826ccbb5ec448bf7e5288758b909b5e54c0d529220a7f912d15bdbc``
   * - ``views/pin_order.txt``
     - 11,024
     - ``125cd315547486720c52cbefb9d02f79cf4c4629bc068a8fd05cae7005222543``
   * - ``views/nyanza_pfb_slow.lib``
     - 540,439
     - ``48982d66728e6dcb0554825beacd5d086f1067c17930448cf234cbd3d2496f64``
   * - ``views/nyanza_pfb_fast.lib``
     - 547,842
     - ``439c1af53cda179a4fdef56b87600e25d75041f49b0b9c9e93aff7a4abb53b06``
   * - ``views/nyanza_pfb_typical.lib``
     - 548,273
     - ``4c1b6b69ddf5e6f84e21d61894087a74f6d8c3db62cf081fcfbfca523363b1b6``
   * - ``views/nyanza_pfb_standard_grade_func_slow.sdc``
     - 4,947
     - ``e1ebbcd513fea1be12c1ce081d39be6118239daf1befa2732e5b947cdabf3598``
   * - ``views/nyanza_pfb_standard_grade_func_fast.sdc``
     - 4,953
     - ``f1d941c2bc203c0b8f23767ab0c979b808c0c711e285496830c14652d6ebe19b``
   * - ``views/nyanza_pfb_standard_grade_func_typical.sdc``
     - 4,952
     - ``b8bc0179b75caad425f76422b3756620ed90e5f7b84535536ec907bd345ec130``
   * - ``views/nyanza_pfb_standard_grade_shift_slow.sdc``
     - 4,811
     - ``1c93fff849e24b705390c9582409588436199e6b452f4eb0231d39e2a1ba32af``
   * - ``views/nyanza_pfb_standard_grade_shift_fast.sdc``
     - 4,817
     - ``aa98a2d6a9c3c68bc6a72bc13bd2e8a2fb5f2b7e1df7d523449f36af78254aed``
   * - ``views/nyanza_pfb_standard_grade_shift_typical.sdc``
     - 4,816
     - ``0b9676e8379e4557dd05961f5686fb9160ba973212ce3d0752dc69375ffcc56d``

Not run
-------

- No ECO was made on either routed database; the ECO path was not tried on
  them.
- The views checks compare the slow and fast models and the functional SDCs
  with sign-off; the typical model and the shift SDCs are held only to the
  block's own SDC.
