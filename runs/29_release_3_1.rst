Release 3.1
===========

Release 3.1 is commit eadb042: both release 3.0 databases, rebuilt byte for
byte, with the clip flag (``STATUS.CLIPPED``) made on each in spare cells and
metal (run record "Clip flag ECO"). The release was run once from a fresh
clone, as a new user would: ``make signoff SIGNOFF_FLAGS=--record`` with
``build/`` linked to an empty folder. That built both layouts side by side
from synthesis to GDS and their views, made the ECO on each, signed off the
three base and the three ECO configurations two runs at a time per layout at
four threads each, checked every grade's views against its run, the abstracts
against release 1.4's (base) and release 3.0's (ECO), both compact pin
orders, the spare maps against the script, compared the ports with release
1.4's RTL, ran the own checks on all four layouts and the GDS XOR of each
ECO. It took 122 minutes and exited 2, for the reason below. Then ``signoff run ... --release`` ran on
that build for each ECO configuration: the compact's (28 minutes) beside
the full-size block's ECO sign-off runs, and the full-size standard (38
minutes) and fast grades' (38 minutes) side by side after them. Each ended
with the mutant bar alone failing; rebuilt 11 of 11, record 20 of 20, goals
13 of 13, frozen, timing, DRC, LVS and IR passed in all three.

The base databases are those of release 3.0: the routed DEF and netlist of
both layouts are byte-identical to the clean run of release 3.0, and the
netlists have the SHA-256 sums that run record "Release 3.0" gives
(``4ca38e58...`` full-size, ``4b4565ad...`` compact). The routed DEF and
netlist of both ECO layouts are byte-identical to the builds from which the
committed views came.

.. code-block:: text

   make signoff, standard:      SIGNOFF FAIL nyanza_pfb (not signed off): 28 passed; failed: routing; open: mutants; not applicable: frozen, levels, faults, record
   make signoff, fast:          SIGNOFF OPEN nyanza_pfb_fast (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   make signoff, compact:       SIGNOFF OPEN nyanza_pfb_compact (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
   make signoff, ECO standard:  SIGNOFF OPEN nyanza_pfb_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record
   make signoff, ECO fast:      SIGNOFF OPEN nyanza_pfb_eco_fast (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record
   make signoff, ECO compact:   SIGNOFF OPEN nyanza_pfb_compact_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record
   routing again, standard:     PASS  routing      6 of 6 items passed, 1092 s
   --release, ECO standard:     SIGNOFF FAIL nyanza_pfb_eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults
   --release, ECO fast:         SIGNOFF FAIL nyanza_pfb_eco_fast (not signed off): 31 passed; failed: mutants; not applicable: levels, faults
   --release, ECO compact:      SIGNOFF FAIL nyanza_pfb_compact_eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

Every configuration passes every check but the mutant bar (25 of 30 against
26, with release 2.0's draw and survivors, listed for each in
``signoff/pending``), except the standard grade's ``routing``, which ended
``error rules: openroad exited with -9``: the kernel stopped the router's
rule check for want of memory while four sign-off runs stood side by side.
``signoff run signoff/nyanza_pfb.toml --only routing`` on the same build
then passed all 6 items in 18 minutes, and the same DEF passed the check in
release 3.0. The ECO configurations' frozen check holds ports, pins, pin
order, outline and base layers (8 of 8 items), and their goals give 0 cells
added, removed, moved and resized, with 56 nets rerouted on the full-size
layout and 60 on the compact.

Both views checks of each full-size layout, the compact's two views checks,
the reference checks (base against release 1.4's abstract, ECO against
release 3.0's), the compact's pin order checks and the swapped copy, the
spare map checks and their failing cases, both GDS XORs and the port
comparison with release 1.4's RTL passed. The own checks gave 9 passed, 0
failed on each of the four layouts.

Two earlier clean runs did not reach the end. The first, of e803f24,
built both base layouts and then failed both ECOs' steps, because the ECO
rules named the base layout's final DEF and netlist, which no rule makes in
a clean build (fixed in 3a5d9c5). The second, of 3a5d9c5, ran six sign-off
runs side by side at three threads each and ran out of memory: the kernel
stopped a 5.4 GB job 27 minutes in, and the run was stopped. eadb042 runs
the sign-offs two at a time per layout at four threads, and even so the
standard grade's router check was stopped once, as above.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.1 standard
     - 3.1 fast
     - 3.1 compact
   * - setup slack, slow (ns)
     - +0.919
     - +0.067
     - +0.637
   * - hold slack, slow / fast (ns)
     - +0.270 / +0.105
     - the same
     - +0.313 / +0.110
   * - shift setup slack (ns)
     - +28.01
     - the same
     - +27.60
   * - worst tree pin, slow / typical / fast (ns, own check)
     - 0.168 / 0.113 / 0.099
     - the same
     - 0.161 / 0.103 / 0.066
   * - clock skew, sign-off / own check slow (ns)
     - 0.195 / 0.204
     - the same
     - 0.163 / 0.171
   * - power, workload at the typical corner (mW)
     - 37.04
     - 40.76
     - 36.62
   * - static IR drop, VDD
     - 0.060% (0.719 mV)
     - 0.060% (0.723 mV)
     - 0.050% (0.60 mV)
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - the same layout
     - 0, 0, 0, 0
   * - DRC, LVS, antenna
     - clean
     - clean
     - clean
   * - latency, cycles per frame, spread
     - 1,067, 704, 0
     - 1,067, 704, 0
     - 1,067, 704, 0
   * - mutants over all modules, control
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20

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
     - ``09e4f1a41fb3afe2d7aa19e0121ac1a29b17a1b58cad0dd006ade8c9cd2d1872``
   * - ``final/nyanza_pfb.v``
     - 9,822,286
     - ``25c255305a89f0c2b3a2eaaf17bd9f6480c2e9c68e21efb3f500e579e378c2ea``
   * - ``extracted/nyanza_pfb_slow.spef``
     - 51,934,806
     - ``87c91c0e3299903ac778371975ef6ad63c1b61a4e063b429e08e1b5cb70394c8``
   * - ``extracted/nyanza_pfb.spef``
     - 51,934,803
     - ``d0217b4d1f438c827ca2ee1b08661c4e1e3c359d1ff2ef3a39db6dddf33d113c``
   * - ``extracted/nyanza_pfb_fast.spef``
     - 51,934,806
     - ``7870272605bb37c76d5509a0c9e3b7ec69175c35e86681c5f58708750e2af9b5``
   * - ``views/nyanza_pfb.lef``
     - 87,021
     - ``dbff79b1c0958b397e4b4d952ec0693bbe65b90d29ab888e5f990d6b92d3df72``
   * - ``views/pin_order.txt``
     - 11,024
     - ``556089d6b5a0ef51c13823d423251f04f1f216b13454048f4a28dc3a383e2eda``
   * - ``views/nyanza_pfb_slow.lib``
     - 546,209
     - ``17cafb16317f74099a9a8091fb6962f2f1d1a8b74c14747daa643e1691fc1832``
   * - ``views/nyanza_pfb_fast.lib``
     - 559,056
     - ``74f1a71884bb514aa8865dcb26957fc9d5a27922b6a3c763db2df645730b9aba``
   * - ``views/nyanza_pfb_typical.lib``
     - 547,911
     - ``f5bba42b7cb9e1fcd23539e6a10c2541c89088af85741896ddbe91815ebd40b8``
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
     - 4,819
     - ``7492e1ccd604175adc37f9761dd40dc0d17ef35111decd83e9d3f4f7393c007c``
   * - ``views/nyanza_pfb_standard_grade_shift_fast.sdc``
     - 4,811
     - ``70c8de3cedf054e116a37fed8c402be31fc91422a018ac82dae2d7f4b26f6e53``
   * - ``views/nyanza_pfb_standard_grade_shift_typical.sdc``
     - 4,838
     - ``6210b809aa91fb68572eefb2fdd87995e32da08ab9bc6520bdb03c62c35af57a``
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
     - 4,815
     - ``f785fe7137d264e5281128b8b088a83798f5cb76f2e03641a43e14aa56438b87``
   * - ``views/nyanza_pfb_fast_grade_shift_fast.sdc``
     - 4,807
     - ``5685d5d6ddc3231f719f987b7ffc585d5506c7a54ccaf17dcb440c4ddfed6d10``
   * - ``views/nyanza_pfb_fast_grade_shift_typical.sdc``
     - 4,834
     - ``6f7ad9f2cc1d24611df018e1f952c6a91e9a4d7ee6cf5580dade3956824555c7``

Compact derivative
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``final/nyanza_pfb.gds``
     - 61,867,474
     - ``6bbe7998b3905040e345c8014190a2c3f6e2f93a3c4f8a35a40d3f5e87b2fffd``
   * - ``final/nyanza_pfb.v``
     - 9,858,740
     - ``39bc7bb1dc86c7cdeead941a5c224eb39053f8237c4dde0b1aba58f5e65e3523``
   * - ``extracted/nyanza_pfb_slow.spef``
     - 51,345,767
     - ``15b7829c3f7c6e56c0fad5ed7981336c09d87a78ade7db2cf85c308a41a847f8``
   * - ``extracted/nyanza_pfb.spef``
     - 51,345,764
     - ``f5f409d91a8cc15178d6b095a7fd12a190148ebd8810ad57ab08821d417c4c31``
   * - ``extracted/nyanza_pfb_fast.spef``
     - 51,345,767
     - ``870afc944db9f09b515e860ea83a60cbddd0c713332fc27bcfd355ea93a348b9``
   * - ``views/nyanza_pfb.lef``
     - 83,741
     - ``40d093a50826ccbb5ec448bf7e5288758b909b5e54c0d529220a7f912d15bdbc``
   * - ``views/pin_order.txt``
     - 11,024
     - ``125cd315547486720c52cbefb9d02f79cf4c4629bc068a8fd05cae7005222543``
   * - ``views/nyanza_pfb_slow.lib``
     - 540,484
     - ``8b18cd4ca9f21e18176d7c946d4c70bf158381548c7c424c64a8d72e5714e621``
   * - ``views/nyanza_pfb_fast.lib``
     - 547,878
     - ``6bc61339bfb770583758a787e1e1bf4e2c54afa180344c22073183b8ed55d19a``
   * - ``views/nyanza_pfb_typical.lib``
     - 548,258
     - ``a6e3dff08c0066cbe2948caae1e5ade6aadcbb72fe2aab77e0cf0dd871508292``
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
     - 4,826
     - ``2c3f2bf4a9a50450c183acebf05ee285bbc13b96a94793d7d3807bafd3c9cf28``
   * - ``views/nyanza_pfb_standard_grade_shift_fast.sdc``
     - 4,811
     - ``b2099b1c20a389df730a462f4f300d6ac6ac2f07641833c1d9cfe247b3d5330c``
   * - ``views/nyanza_pfb_standard_grade_shift_typical.sdc``
     - 4,813
     - ``7eaa4675db4bfd500c56ecbf7550d218bdbe4e210d452893654a5cdd421d2726``
