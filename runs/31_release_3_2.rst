Release 3.2
===========

Release 3.2 is commit 2a53680: release 3.1's layouts with ``scan_en`` timed
in the scan shift mode (run record "Scan enable timing"). It was run once
from a fresh clone with ``build/`` linked to an empty folder: ``make
eco_sources eco_synth``, then the two layouts side by side, ``make
LAYOUT=nyanza_pfb BUILD_DIR=build/nyanza_pfb signoff_layout SIGNOFF_JOBS=2
SIGNOFF_FLAGS=--record`` and the same for ``nyanza_pfb_compact`` with
``SIGNOFF_JOBS=1``. These are the steps of ``make signoff``, with the
compact's sign-off runs one at a time, so that three runs stood side by side
and not four, which in release 3.1 ran out of memory. The run built both
layouts from synthesis to GDS and their views, made the clip flag ECO on
each, signed off the six configurations, checked every grade's views against
its run, the abstracts and pin orders, the spare maps, compared the ports
with release 1.4's RTL, and ran the own checks on all four layouts and the
GDS XOR of each ECO. The compact's steps took 116 minutes and the full-size
block's 155 minutes; both exited 0. No ``--release`` run was made for this
release.

The base netlists have the SHA-256 sums of run record "Release 3.0"
(``4ca38e58...`` full-size, ``4b4565ad...`` compact) and the ECO netlists
those of run record "Release 3.1" (``25c25530...`` and ``39bc7bb1...``).

.. code-block:: text

   standard:      SIGNOFF OPEN nyanza_pfb (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   fast:          SIGNOFF OPEN nyanza_pfb_fast (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   compact:       SIGNOFF OPEN nyanza_pfb_compact (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   ECO standard:  SIGNOFF OPEN nyanza_pfb_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record
   ECO fast:      SIGNOFF OPEN nyanza_pfb_eco_fast (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record
   ECO compact:   SIGNOFF OPEN nyanza_pfb_compact_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

Every configuration passes every check but the mutant bar (25 of 30 against
26, with release 2.0's draw and survivors, listed for each in
``signoff/pending``). The views checks of every grade of the four layouts,
the reference checks, the compact's pin order checks and the swapped copy,
the spare map checks and their failing cases, both GDS XORs and the port
comparison passed. The own checks gave 9 passed, 0 failed on each of the
four layouts.

An earlier clean run, of 89aaa34, failed ``crossings`` in every
configuration that reached it (``unlisted/shift: 606 crossings with no
[[crossing]] entry: rst_core_n (asynchronous) to u_sequencer.state[2]``),
and passed every other check of the compact's run; it was stopped, and
2a53680 lists the core reset in the shift mode (run record "Scan enable
timing").

Scan enable at sign-off
-----------------------

Worst ``scan_en`` slack in the shift mode, setup / hold in ns, from
``timing/shift/CORNER/sta.tsv`` of each run. Both grades of each full-size
layout give the same figures, and each ECO layout those of its base.

.. list-table::
   :header-rows: 1

   * - layout
     - slow
     - typical
     - fast
     - worst setup pin
     - worst hold pin
   * - full-size, base and ECO
     - +21.394 / +0.636
     - +24.703 / +0.328
     - +26.580 / +0.166
     - ``u_quality.u_memory_1.read_data[63]$_DFF_P_/SCE``
     - ``u_fft.u_stage_3.g_register_file.u_delay.words[427]$_DFF_P_/SCE``
   * - compact, base and ECO
     - +17.109 / +0.178
     - +22.176 / +0.095
     - +25.023 / +0.047
     - ``u_detector.u_cordic.y[4][17]$_DFF_P__clone1/SCE``
     - ``u_core_reset.first_stage$_DFF_PN0_/SCE``

The compact's worst hold path, from ``hold.rpt`` of its run at the fast
corner, shortened:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_core_reset.first_stage$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min
                    0.0466    0.0011    0.9356 ^ u_detector.u_average.square_low[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              0.0000    0.9356 v input external delay
        1    6.7828    0.0129    0.0032    0.9388 v scan_en (in)
        2   15.7525    0.0442    0.0378    0.9766 ^ rebuffer1707/Y (sg13g2_inv_1)
        1    5.3758    0.0207    0.0285    1.0051 v rebuffer1708/Y (sg13g2_inv_1)
                    0.0207    0.0002    1.0053 v u_core_reset.first_stage$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)
                    0.0288    0.0012    1.0047 ^ u_core_reset.first_stage$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                              0.0500    1.0547   clock uncertainty
                             -0.0965    0.9583   library hold time
                                           0.0470   slack (MET)

The views checks of the ECO layouts' standard grade give, through the
models in a top with the shift hand-off SDC:

.. code-block:: text

   full-size: scan_en max at the slow corner in the shift mode: clock groups 21.3972 ns through the model and 21.3943 ns on the routed block; worst 21.3943 ns on the routed block and 21.3943 ns at sign-off
   full-size: scan_en min at the fast corner in the shift mode: clock groups 0.1634 ns through the model and 0.1656 ns on the routed block; worst 0.1656 ns on the routed block and 0.1656 ns at sign-off
   compact:   scan_en max at the slow corner in the shift mode: clock groups 17.3524 ns through the model and 17.3518 ns on the routed block; worst 17.1089 ns on the routed block and 17.1089 ns at sign-off
   compact:   scan_en min at the fast corner in the shift mode: clock groups 0.0450 ns through the model and 0.0470 ns on the routed block; worst 0.0470 ns on the routed block and 0.0470 ns at sign-off

With ``scan_en`` timed, each base run times 41,360 endpoints and each ECO
run 41,374 (release 3.1: 33,619 and 33,631), and each counts 9 exceptions
(10: the case analysis on ``scan_en`` is gone). 16,964 and 16,972 endpoints
lie under an exception (1,482 and 1,486), since the crossing bound now also
takes ``scan_en``'s delay on one clock to the other clock's scan enable
pins.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.2 standard
     - 3.2 fast
     - 3.2 compact
   * - setup slack, slow (ns)
     - +0.919
     - +0.067
     - +0.637
   * - hold slack, slow / fast (ns)
     - +0.270 / +0.105
     - the same
     - +0.313 / +0.047
   * - shift setup slack (ns)
     - +21.39
     - the same
     - +17.11
   * - clock skew, sign-off (ns)
     - 0.195
     - the same
     - 0.163
   * - power, workload at the typical corner (mW)
     - 37.02 (base), 37.04 (ECO)
     - 40.74 (base), 40.76 (ECO)
     - 36.60 (base), 36.62 (ECO)
   * - static IR drop, VDD
     - 0.060% (0.719 mV)
     - 0.060% (0.723 mV)
     - 0.050% (0.60 mV)
   * - DRC, LVS, antenna
     - clean
     - clean
     - clean
   * - mutants over all modules
     - 25 of 30
     - 25 of 30
     - 25 of 30

Hand-off sums
-------------

The hand-off of each product, as ``make eco_handoff_files`` and ``make
LAYOUT=nyanza_pfb_compact eco_handoff_files`` list it from the clean build
(paths below ``build/nyanza_pfb_eco`` and ``build/nyanza_pfb_compact_eco``).
The committed views in ``views/eco`` and ``views/compact/eco`` are these
files. The GDS holds its creation time, so its sum differs from build to
build while its layers do not.

Full-size block
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``final/nyanza_pfb.gds``
     - 67,662,918
     - ``406ee1b3e679e817a8c7c25f3c596893e6f034d2f86f6202264b51fdb6e8bd6e``
   * - ``final/nyanza_pfb.v``
     - 9,822,286
     - ``25c255305a89f0c2b3a2eaaf17bd9f6480c2e9c68e21efb3f500e579e378c2ea``
   * - ``extracted/nyanza_pfb_slow.spef``
     - 51,934,806
     - ``35144e0fe69ddd314a08c74dd8049510e0e0946c9f7cba4c0c0e2e0c0b656d28``
   * - ``extracted/nyanza_pfb.spef``
     - 51,934,803
     - ``c645611a575dadbbe5692ce36ba9778503e9d65b25dcdb0df04eb99c4d937d18``
   * - ``extracted/nyanza_pfb_fast.spef``
     - 51,934,806
     - ``28c0c42a3836f0b9a66972d76b23e850fdb548d3b61179ad6558d4b7796c8606``
   * - ``views/nyanza_pfb.lef``
     - 87,021
     - ``dbff79b1c0958b397e4b4d952ec0693bbe65b90d29ab888e5f990d6b92d3df72``
   * - ``views/pin_order.txt``
     - 11,024
     - ``556089d6b5a0ef51c13823d423251f04f1f216b13454048f4a28dc3a383e2eda``
   * - ``views/nyanza_pfb_slow.lib``
     - 553,248
     - ``e0f242618ce931854f87b9b55e9419bf2c92b8642d3bab99fd71990dbe501321``
   * - ``views/nyanza_pfb_fast.lib``
     - 566,017
     - ``80173129d2feecd38967738af5a79f266ffa8cbf4f438769e5cc92e5882683fc``
   * - ``views/nyanza_pfb_typical.lib``
     - 554,667
     - ``e199cb6a66b2a316ae1524bd3415d79d7b68628b67d0e6fdc32d1e702e3224d9``
   * - ``views/nyanza_pfb_standard_grade_func_slow.sdc``
     - 4,955
     - ``761016bd4223341f56052c2592b338f9496e57f6b04dfa112ed8556ac0898a29``
   * - ``views/nyanza_pfb_standard_grade_func_fast.sdc``
     - 4,947
     - ``910a8f329e2482d49f8d110141dce038d5fdceb3c0c0ac83fd15ea03abe4dfab``
   * - ``views/nyanza_pfb_standard_grade_func_typical.sdc``
     - 4,974
     - ``38de2fce9fb92c4a3d001055ef731062597e678a218eb6e807a9a37cdc233d8d``
   * - ``views/nyanza_pfb_standard_grade_shift_slow.sdc``
     - 5,242
     - ``20248d274276fe0d9ef22d88d37f2c9ece2074e0eb16cafb04bec76f6eb7e5ee``
   * - ``views/nyanza_pfb_standard_grade_shift_fast.sdc``
     - 5,234
     - ``a6eccbcd9e3fdfae1fd64a62b3beeff517c8ffd2287957fd6199e1e94bd72242``
   * - ``views/nyanza_pfb_standard_grade_shift_typical.sdc``
     - 5,262
     - ``b6f96a84eb0360558fd43fb4e901d13bd52bcc9d31f41150aeebc14cfee4270d``
   * - ``views/nyanza_pfb_fast_grade_func_slow.sdc``
     - 4,953
     - ``227deb4136f09a4ad17cb3dc0f5ffacc0851ab9761c7a0632bbd37139eaf2f36``
   * - ``views/nyanza_pfb_fast_grade_func_fast.sdc``
     - 4,945
     - ``6980f3cf43888aad61981221189d825209bae82b9fbdd52971f40d0939fe080c``
   * - ``views/nyanza_pfb_fast_grade_func_typical.sdc``
     - 4,972
     - ``ca89445f1ba4c0836b1e7d97aadd7aab3cf8e169a1e3459aa197d221b4398d56``
   * - ``views/nyanza_pfb_fast_grade_shift_slow.sdc``
     - 5,238
     - ``310c7587b89116cec98d415cf13ff33be6407b0ad98241d44bd5cb0c871fcb0b``
   * - ``views/nyanza_pfb_fast_grade_shift_fast.sdc``
     - 5,230
     - ``1003896cf290b1809bd606289540311f69ea06acefa710227451b76358cb673f``
   * - ``views/nyanza_pfb_fast_grade_shift_typical.sdc``
     - 5,258
     - ``33f54bfe61dbe0ca43aceb5070454b5d94fa7f8e29f69152c9b414b9689731d1``

Compact derivative
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``final/nyanza_pfb.gds``
     - 61,867,474
     - ``8aa94408ed44ffbd2f1ee3d7122414f6599de63338d6ce23c54785efe1b55d90``
   * - ``final/nyanza_pfb.v``
     - 9,858,740
     - ``39bc7bb1dc86c7cdeead941a5c224eb39053f8237c4dde0b1aba58f5e65e3523``
   * - ``extracted/nyanza_pfb_slow.spef``
     - 51,345,767
     - ``db98f08ade65e7f983d7ee3046ec1a3dc4db0a39806bc4a0ebb2ad7a813eb51f``
   * - ``extracted/nyanza_pfb.spef``
     - 51,345,764
     - ``a56434aef0d1bc1e6e0ce8b7a508593540de5d0cb24bade6fbb34886a17a760e``
   * - ``extracted/nyanza_pfb_fast.spef``
     - 51,345,767
     - ``ef1a46c09c0f247e9a1ceb6fcf24491324a262fbc7420c321d9e7a9ac2ed590f``
   * - ``views/nyanza_pfb.lef``
     - 83,741
     - ``40d093a50826ccbb5ec448bf7e5288758b909b5e54c0d529220a7f912d15bdbc``
   * - ``views/pin_order.txt``
     - 11,024
     - ``125cd315547486720c52cbefb9d02f79cf4c4629bc068a8fd05cae7005222543``
   * - ``views/nyanza_pfb_slow.lib``
     - 547,533
     - ``517b0caf44eacd386d3bede52deb5cbe8628528f5bb0f2447f7ff51c9e598ca0``
   * - ``views/nyanza_pfb_fast.lib``
     - 554,924
     - ``2446591bd840fd318ff938820e85d9a9ba74f41bb0e96cfdb13ab47981a421f4``
   * - ``views/nyanza_pfb_typical.lib``
     - 555,439
     - ``d7f8607bfbe96434c92286efcb4412e6074c6108b81dace6ef698b2940f2d32b``
   * - ``views/nyanza_pfb_standard_grade_func_slow.sdc``
     - 4,962
     - ``a820991541d86cf7f21f82a488d41d33f8f0f7f3cb312a10fb684c66f1ad5f19``
   * - ``views/nyanza_pfb_standard_grade_func_fast.sdc``
     - 4,947
     - ``f85efd4e19f952727018ae1f12367484a5b5f96eeb5c24ca29df3065d5cc886d``
   * - ``views/nyanza_pfb_standard_grade_func_typical.sdc``
     - 4,949
     - ``9ae89d8e873b628fab9f0e0cdb8277ad2ee096eb902be32d1bf5fd9f44f3f308``
   * - ``views/nyanza_pfb_standard_grade_shift_slow.sdc``
     - 5,249
     - ``bbc2ce70e91fedd368a7a4cf7e9565e5a37f89a47016d98aacb385de0558c150``
   * - ``views/nyanza_pfb_standard_grade_shift_fast.sdc``
     - 5,235
     - ``c2af733cb56ee06e3b4af89f4aef36bf5b02343a4fcc1770a39b6eae62c09ce4``
   * - ``views/nyanza_pfb_standard_grade_shift_typical.sdc``
     - 5,235
     - ``624873b0a02774f22b2fc497aad660e77d499b9c3745e45c6720c6330bb7a8bf``
