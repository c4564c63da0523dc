Field-strength offset ECO
=========================

Release 1.2 adds ``FS_OFFSET`` (0x0020), a per-band offset that every bin's
field strength gets before it leaves in the record and the snapshot. It is
made as an ECO on the routed release 1.1 database, so that the chip keeps the
outline, the pins and every placed cell of release 1.1. The function is in
the specification (section "Field-strength offset") and the interface
(registers and "Where requests meet").

The frozen RTL, constraints and flow of release 1.1 are unchanged, and
``make`` rebuilds its database. The change is a patch in ``eco/`` that make
applies to a copy of the RTL and the testbench in ``build/nyanza_pfb_eco/``,
and the ECO has its own sign-off configuration,
``signoff/nyanza_pfb_eco.toml``, with the same limits, a frozen table and its
own goals. The figures below come from the ECO build of commit 4fcd729 in the
working tree unless a line names the release run (run record "Release 1.2").

The change
----------

The patch touches the host slave, the host core, the register file, the
sequencer and the detector:

- the slave decodes 0x0020 as a register, and the crossing word carries
  ``ahb_hwdata[15:0]`` instead of ``[13:0]``;
- the register index is four bits wide, and ``FS_OFFSET`` (16 bits, reset 0)
  reads and writes at index 8;
- the sequencer takes the band's offset into ``frame_offset`` at the hop, as
  it takes ``MODE`` and the shifts, and the detector takes it with the frame's
  first bin;
- the detector adds the offset to ``fs`` and clamps to 0 and 255 in the cycle
  that loads the record register, so latency and frame period stay as they
  were.

Synthesis of the patched RTL adds 36 registers: 16 for ``FS_OFFSET``, 8 each
for ``frame_offset`` and the detector's ``offset``, and bits 15:14 of the
request word on each side of the crossing.

Review
------

A reviewer with no part in the change read it against the requirements, the
specification and the interface and ran release 1.1 and the patched RTL in
lockstep. The four findings are in the design review (section "Review of the
field-strength offset"): the settings window around a hop was stated wrongly
(F1, fixed in the interface), the model had no offset yet (F2), the ECO's
configuration had no frozen table yet (F3) and the cycle-by-cycle claim needed
an exception for 0x0020 (F4). Outputs with both offsets at 0 matched
release 1.1 in every cycle of the lockstep run. The testbench engineer found
the same window fault as F1 independently, from a write whose data phase ended
three cycles after a frame start and still reached that frame.

Model and testbench
-------------------

The model takes one ``FS_OFFSET`` value per frame, 0 by default, and every
committed case regenerates byte-identical. Two new cases come from it:
``offset_fm`` (the workload's first 2,048 samples, 5 frames, FM offsets +127,
-128, -1, +100 and -100, 493 bins clamped at 0 and 6 at 255) and
``offset_am`` (AM tones, 4 frames, 391 bins at 0 and 6 at 255). Both halves of
``FS_OFFSET`` are nonzero in every frame, so the wrong band would change
every record.

The testbench patch adds three runs, for twelve in all, and changes one old
check: 0x0024 replaces 0x0020 in the host run's list of ERROR addresses.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - time
   * - ``offset_fm``
     - records and quality slots bit-exact; each frame's offset written in the
       frame before, at cycle 300, 640, 90 or 470 after its hop
     - 0.62 s
   * - ``offset_am``
     - the same in AM mode
     - 0.54 s
   * - ``offset_host``
     - reset value, read-back with bits 31:16 at 0, ERROR at the neighbouring
       addresses, sizes and alignments, each reset alone and together, an
       access in the first cycle after each reset, the band following
       ``MODE`` at each frame start
     - 0.90 s

All twelve runs take 7.7 s of simulation together. Each new check was seen to
fail once: on release 1.1's RTL, with the other band's offset expected, with
0x0020 back in the ERROR list, and with a wrong value in ``offset.hex`` or
``quality.hex``.

The patch
---------

No tool computes a functional patch, so ``scripts/eco_patch.py`` finds it.
It reads the release 1.1 routed netlist and the synthesized netlist of the
patched RTL with the kit's Liberty functions, and gives every register output,
input port and macro output a random pattern of 8,192 bits. A part of each
pattern is mostly low or mostly high, so that decodes of wide registers are
hit. A register, macro pin or output whose next state differs between the two
netlists is changed, and so is every one of the 36 new registers. Where a
changed input depends on 22 leaves or fewer, the two functions are also
compared on every input combination.

The cone of each changed register is copied from the patched netlist down to
registers and ports. A net of the copy is taken from the layout instead only
where a layout net is proved equal to it on every combination, so nothing
rests on a lucky pattern. The slave's registers behind the address decode are
copied whole, because the new decode differs from the old one only for
address 0x0020, which random patterns miss, and depends on too many bits to
enumerate.

.. list-table::
   :header-rows: 1

   * - figure
     - count
   * - changed register inputs
     - 132
   * - new registers
     - 36
   * - cells copied from the patched netlist
     - 662 (host core 153, FIR 138, register file 124, slave 116, detector 77,
       sequencer 33, the rest at the top)
   * - patch size (copied cells and new registers)
     - 698
   * - cells removed as dead
     - 440 (host 311, FIR 101, detector 6, repair buffers 22)

Synthesis of the patched RTL also rebuilt the FIR's 24 ``broadcast_tap[1]``
registers: their history read indexes an array of six with a three-bit value
that never reaches 6 or 7, and the two syntheses chose different values for
those cases. The RTL check accepts either, but the equivalence check against
the patched netlist does not, so their cones are copied too. The copies read
``u_fir.block_pipe[3]`` more often than the old cones did, which took its 14
copies over 24 loads each. The stage therefore places five more copies
(``u_fir.block_pipe[3][0]`` copies 14 to 17 and ``[3][1]`` copy 3) beside
the new loads.

The stages
----------

``make eco`` runs three stages on the rebuilt release 1.1 database
(``build/nyanza_pfb/eco.odb``), each saving its database:

- ``eco_patch`` creates the copied cells and the new registers, places each
  new cell at the middle of the pins it joins, connects sources with several
  equal layout nets to the nearest one that keeps its register at 24 loads
  or fewer, clocks each new register from the nearest leaf of its tree that
  drives flop clock pins alone and keeps one of its eight pins free (the
  detector's offset behind ``u_lane_gate``, the rest below their ports; the
  two ``hclk`` registers, whose tree has no such leaf, move beside the sinks
  of the nearest leaf with room),
  stitches each into the chain ahead of the nearest register of its clock,
  buffers the two AHB inputs that release 1.1 left unread, sweeps the dead
  cones, takes out the fill and legalizes the new cells with every release 1.1
  cell locked;
- ``eco_route`` routes globally, repairs slew, fanout and hold on the nets
  that reach a new cell (every other net and every release 1.1 cell is
  dont_touch), repairs antennas, fills and routes in detail;
- ``eco_close`` repairs the patch's paths on the extracted routes to a setup
  slack of 0.30 ns and routes again. It writes ``eco.odb`` and ``final/`` as
  the base flow's last stage does, so that the stream, extraction and view
  rules of the base flow run on the ECO's folder.

The 41 new registers sit in the chains as below, traced from ``SCD`` to ``Q``
through the final netlist of the build by hand (the trace is not part of the
flow). Each joined the chain ahead of the nearest register of its clock, so
the eight chains keep their ports and order. Positions count from
``scan_in``.

.. list-table::
   :header-rows: 1

   * - registers
     - chain
     - positions
   * - ``u_host.u_regs.fs_offset`` bits 1, 3, 4, 6, 8 to 13
     - 4
     - 362 to 396
   * - ``u_host.u_regs.fs_offset`` bits 0, 2, 5, 7, 14, 15
     - 5
     - 423 to 466
   * - ``u_sequencer.frame_offset[7:0]``
     - 5
     - 512 to 524
   * - ``u_host.u_core.wdata[14]``
     - 5
     - 484
   * - ``u_detector.offset[7:0]``
     - 6
     - 556 to 594
   * - ``u_host.u_core.wdata[15]``
     - 6
     - 403
   * - ``u_host.u_ahb.request_wdata[15:14]``
     - 7 (hclk)
     - 77 and 86
   * - five ``u_fir.block_pipe[3]`` copies
     - 0
     - 319 to 669

The chains now hold 1,077, 1,072, 1,072, 1,071, 1,082, 1,087, 1,081 and 93
registers (release 1.1: 1,071 or 1,072 and 91). The scan shift check passes
through all eight.

Timing through the new logic
----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow
     - worst path at the slow corner
     - hold WNS slow / fast
   * - global route, before repair (estimate)
     - -1.215
     - ``u_fir.block_pipe[3][1]`` to the copied ``broadcast_tap[1][16]`` cone
     - +0.224 / +0.079
   * - after repair on global routes (estimate)
     - +0.135
     - ``u_detector.u_log.fraction_held[3]`` to ``record_strength[0]``
     - +0.224 / +0.079
   * - detailed route, extracted
     - +0.005
     - the same path
     - +0.244 / +0.093
   * - after repair on the extracted routes
     - +0.666
     - ``u_host.u_core.quality_req`` to the copied ``response_rdata[13]`` cone;
       next, release 1.1's twiddle 0 multiplier at +0.693
     - +0.244 / +0.093

The offset's adder and clamp follow the log table, so the field-strength path
is the patch's longest once routed. The first detailed route left it 5 ps of
slack, with the copied cells at their synthesized sizes and 0.3 to 0.39 ns
slews. Repair on the extracted routes sized the copies up. On global routes
the copied FIR cones looked worst, by the estimate's pessimism, and were
repaired with buffers on the nets that reach them. The sign-off
figures are in the run record "Release 1.2".

What failed on the way
----------------------

Each of these was found by a sign-off check or the project's own checks, and
fixed at its cause:

- The first patch connected a copied gate to the first of several equal layout
  nets only, because a list was read as one word. The ports' input buffers
  then went dead and were removed.
- Sign-off's equivalence and RTL checks found ``u_sequencer.frame_offset`` to
  differ. The enumeration kept only 8,192 rows of a truth table, so a layout
  decode of the hop that ignores the history-full flag passed as equal.
  Full tables refuse it. Before that, holding ``scan_mode`` at 0 in the
  comparison let a reset net ahead of the scan-mode bypass pass as equal to
  one behind it. Only ``scan_en`` is held now, as sign-off holds it.
- Sign-off's frozen check found 13 release 1.1 cells moved by one to three
  sites: the repair placed its buffers by moving neighbours. The start cells
  are now locked for the whole stage.
- The own fanout check found the ``block_pipe[3]`` copies at up to 35 loads
  (see above).
- Sign-off's electrical check found ``ahb_hwdata[14]`` and ``[15]`` wired
  straight to logic. They get input buffers at their pins now.
- The first release build from a fresh clone (commit 7150173) passed the
  ECO's sign-off but not the project's clock-slew check: eight ``hclk`` pins
  at 0.207 ns at the slow corner against 0.20 ns. The nearest ``hclk`` leaf
  with room had taken ``request_wdata[15]``, at the far end of its wire, as its eighth
  pin. New registers now leave a pin free on their leaf where the tree allows,
  and the two ``hclk`` registers sit beside their leaf's sinks. The worst tree
  pin came to 0.173 ns on the stage's extraction.
- The same build raised sign-off's clock skew from 0.228 to 0.836 ns. The
  stage had taken any net of the tree with a flop on it as a leaf, and
  ``u_host.u_core.wdata[14]`` went on a net ahead of the skew trim's delay
  cells, 0.55 ns early. Leaves are now nets that drive flop clock pins alone.
  Sign-off on the working build then gave a skew of 0.298 ns, and the release
  was built again from a fresh clone (commit 4fcd729).

Not done
--------

- Mutants of the patched RTL: 25 of 30, one short of the bar, with the same
  five survivors as release 1.1 (row in ``signoff/pending``). The one mutant
  drawn in the offset logic is caught. Seeds 2 and 3 drew none there, and
  seed 3 left a release 1.1 survivor in the interrupt clear.
- The reuse of layout nets rests on enumeration only up to 22 leaves. A
  change whose inputs are wider is found by the random patterns alone, and
  the equivalence checks are what would catch a miss, as they caught the one
  above.
- The ECO was not tried without the FIR's rebuilt cones, because the
  equivalence check against the patched netlist requires them.
