Design review
=============

The plan was reviewed against the requirements before any RTL was written,
and a second set of cases was worked through the plan later. Each finding was
checked by working the case again, and the plan or the specification was
changed where it held. No requirement was eased. The last column names the
test run (``+test=NAME`` of the top-level testbench) or the flow run that
covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``hresetn`` released through a synchronizer leaves the slave in reset
       with ``ahb_hreadyout`` high during the master's first transfer, so a
       write is lost and a read returns OKAY with the reset value.
     - serious
     - ``hresetn`` is used directly in the ``hclk`` domain and timed against
       ``hclk``.
     - ``resets``: a write and a read in the first ``hclk`` cycle after
       ``hresetn`` ends, alone and with ``rst_core_n``.
   * - R2
     - A reset of one domain in the middle of a crossing lets the core decode
       an address that is being cleared, or lets a stale acknowledge answer
       the next transfer.
     - serious
     - The core copies address, data and direction when it takes a request
       and drops a waiting access if the request falls. The slave raises a
       request only when it sees the acknowledge low. The interface gives
       each reset's minimum length.
     - ``resets``: each reset at its minimum length in every cycle of a
       crossing and of a waiting coefficient access, then an access in the
       first cycle after.
   * - R3
     - A coefficient write after the write that clears ``RUN`` collides with
       the FIR pass that is still running.
     - serious
     - Host coefficient access takes only cycles that the FIR does not use,
       whatever ``RUN`` is. A frame whose hop has completed is finished.
     - ``restart``: stop inside a FIR pass, reload, restart, all frames
       bit-exact.
   * - R4
     - Full-scale inputs overflow an FFT difference and a twiddle product,
       and the CORDIC needs 18 bits, with no rule given.
     - minor
     - The specification gives saturation at every butterfly, trivial
       twiddle, twiddle and negation, and 18-bit CORDIC registers.
     - ``fullscale``: saturating and all-zero frames bit-exact.
   * - R5
     - ``irq`` can still be high when the clearing write completes.
     - minor
     - The handler reads ``IRQ_STATUS`` back after the clear.
     - ``host``: ``irq`` is low once the read-back completes.
   * - R6
     - Rotating the history word by ``B`` gives taps 1 to 5 the wrong samples.
     - minor
     - The word is reversed, then rotated by ``5 - B``.
     - ``fm``, ``am`` and ``workload`` reach every value of ``B``.
   * - R7
     - The latency budget counted from the registered sample came to 1,101
       cycles port to port.
     - minor
     - Latency is counted port to port.
     - ``workload``: ``latency_cycles`` and ``latency_spread_cycles``.
   * - R8
     - Hops 705 to 767 cycles apart put two overlapping frames on opposite
       parities of the FFT memory, and the fill writes find no free cycle.
     - minor
     - A fill write takes the first memory cycle that neither stage's fixed
       accesses use, through a one-word buffer.
     - ``hops``: spacings 704, 705 and 767 bit-exact.
   * - R9
     - Band S held 61 to 65% of the logic in 42% of the free area.
     - serious
     - Halos are in the height budget and FFT stages 4 to 8 sit in band N.
     - Trial placement: placed density per band.
   * - R10
     - Six full complex multipliers put the block near 45,000 placed cells.
     - serious
     - Radix-2² FFT with three twiddle multiplies, each on two real
       multipliers over a two-cycle slot.
     - Trial synthesis: cells unit by unit.
   * - R11
     - The plan's registers came to at least 5,600 flops.
     - minor
     - Flops recounted, chains of about 780.
     - Trial synthesis and the scan stitch.
   * - R12
     - A 1.6:1 core gave a die of 1.58:1.
     - minor
     - The die is 1.6:1 and the core is derived inside it.
     - Floorplan check in CI.
   * - R13
     - With 250 um openings the middle macro row overflows the core.
     - serious
     - Openings are sized by what crosses them, at least 150 um.
     - The floorplan script fails if a row does not fit.
   * - R14
     - SRAM data and mask inputs need 1.05 ns of hold at the slow corner,
       not 0.85 ns.
     - minor
     - Hold per pin group; ``A_BM`` tied high where whole words are written.
     - Sign-off timing, hold into every macro pin at both corners.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - If the FFT indexes its input by the FIR's bin number ``k``, a tone above
       the centre comes out mirrored (``q = 10`` in bin 246), and a model
       written the same way agrees.
     - serious
     - The specification defines the transform on the arrival order
       ``v[n] = u[255 - n]``, so a tone at ``+q`` lands in bin ``q``.
     - ``tone``: a +1 MHz tone peaks in bin 10, checked from the records
       alone.
   * - S2
     - ``hresetn`` clears the crossing's address and data registers while the
       core is sampling them, so the core can write a mixed word.
     - serious
     - The crossing's address, data, direction and read-data registers have
       no reset and load only for a new access.
     - ``resets``: each reset in every cycle of a crossing; no memory port sees
       a wrong address or data.
   * - S3
     - The asynchronous assertion of ``rst_core_n`` clears SRAM address and
       enable registers inside the macro's setup and hold window.
     - serious
     - Every SRAM pin is driven from a pin register without reset, so the
       pins change only at clock edges.
     - The own SRAM pin check on the routed layout; simulation cannot show
       the window.
   * - S4
     - A quick stop and restart starts the state clear while the old frame
       still writes its state, so the new session starts from old averages.
     - serious
     - The clear starts only once no frame is in flight and the detector is
       idle.
     - ``restart``: a restart within 100 cycles of a hop, first frame
       bit-exact.

Own findings
------------

Found while the units, the testbench and the layout were built, and handled
the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - From a random start state, a flop behind a closed clock gate whose
       reset pin was already low keeps its value, and the detector sent
       records with no frame due 10 to 14 cycles after reset.
     - serious
     - Every clock gate opens while the core reset is asserted.
     - ``resets``, ``restart`` and ``host`` from random starts; sign-off gate
       simulation from random starts.
   * - P2
     - A coefficient write taken in the frame-start cycle lands after the
       pass has started, so the pass mixes old and new taps.
     - minor
     - Host coefficient accesses are not taken from frame start to the last
       coefficient read of the pass.
     - FIR unit test; ``restart``.
   * - P3
     - A change of ``SNAP_PERIOD`` within a session had no defined effect on
       which frames are snapshot frames.
     - minor
     - A countdown, loaded at each snapshot frame, decides; the specification
       and interface give the rule.
     - ``host``: a period change mid-session, all quality slots compared.
   * - P4
     - Cell rows against the SRAM faces without pins came within 1.8 um of
       the macros' well (196 NW.b1 markers).
     - serious
     - Cells keep 2.4 um from those faces and stay out of the gaps between
       SRAMs, which no longer abut.
     - Sign-off DRC.

Review of the field-strength offset
-----------------------------------

``FS_OFFSET`` (release 1.2) was reviewed against the requirements, the
specification and the interface by a reviewer who had no part in the change,
with the RTL patch of the ECO. The reviewer ran release 1.1 and the patched
RTL in lockstep, swept offset writes across the hop, compared every address
of the register window at every size with release 1.1, and tried every pair
of field strength and offset against the clamp.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - An offset write whose AHB transfer completes in cycles 3 to 6 of a
       hop applies to that hop's frame, where the interface said a write that
       completes after the frame start (cycle 2) applies from the next frame.
       The sequencer takes the settings at the end of cycle 1, and the core
       register is written about five ``clk_core`` cycles before the transfer
       completes.
     - medium
     - The interface gives the window: a write that completes by cycle 2
       applies to this frame, one that completes after cycle 9 to the next,
       and either in between. The same holds for ``MODE`` and the shifts.
     - The review's lockstep sweep of writes across a hop. ``offset_fm`` and
       ``offset_am`` write each frame's offset inside the previous frame and
       do not test the window's edges.
   * - F2
     - The reference model had no offset, so no record with a nonzero offset
       could be checked bit-exact.
     - medium
     - The model takes the ``FS_OFFSET`` in force at each frame start, and
       the offset cases come from it.
     - ``make check`` (model cases regenerate byte-identical);
       ``offset_fm``, ``offset_am``.
   * - F3
     - The ECO's sign-off configuration had no ``[frozen]`` table, so a
       layout placed anew would also have passed.
     - medium
     - The configuration holds ``[frozen]`` against the rebuilt release 1.1
       database, with ports, pins, pin order, outline, placement and clock
       tree kept.
     - Sign-off ``frozen`` check of the ECO configuration.
   * - F4
     - The specification said the block gives the outputs of release 1.1
       cycle by cycle with both offsets at 0, but a transfer to 0x0020 gets
       OKAY instead of ERROR.
     - low
     - The statement excepts transfers to 0x0020.
     - ``offset_host``: read and write of 0x0020; the other unused addresses
       still answer ERROR.


Review of the ECO-ready base
----------------------------

Release 1.3 was reviewed against the requirements, the specification and the
interface by a reviewer who had no part in it: the fold of the offset patch,
the defined open value, the spare cells and the trim of the routed clock
trees. The reviewer applied the patch to release 1.2's sources and compared
the result with the folded RTL, probed the open-value check with small
modules, edited copies of the routed DEF and netlist, and ran sign-off's
``equiv``, ``structure`` and ``constrained`` checks and the own clock-slew
check on the layout with spares.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Could the fold change anything at the ports besides ``FS_OFFSET``?
       The patch applied to release 1.2's sources gives the folded files
       exactly. Only 0x0020 to 0x0023 joined the decode, 0x0024 to 0x0FFF
       still answer ERROR, ``ahb_hwdata[15:14]`` reach ``FS_OFFSET`` alone, and
       reset values and transfer timing are unchanged.
     - none
     - None needed.
     - Bench, twelve runs bit-exact. No run compares release 1.1 and 1.3
       cycle by cycle with the offsets at 0 (open).
   * - G2
     - Is the list of open values complete? The reviewer found x in the
       elaborated design only at the guarded FIR read, an in-range delay
       array, the quality read (index at most 48) and the reset arm of a
       capture register, and no division, ``'x`` or incomplete case.
     - none
     - None needed. Blocks 6 and 7 are reached only by scan capture, so the
       zero never shows in operation.
     - ``make open_values``; bench, twelve runs.
   * - G3
     - The RTL half of the open-value check passes small modules with a
       part-select past the end, a division by zero, one x used twice
       without a named wire between, and an x reached only from a state that
       cannot follow. None of these is in the RTL.
     - low
     - Not fixed. The netlist comparison catches them only where free
       synthesis chooses other values than fixed ones.
     - Open: no committed case for these four.
   * - G4
     - ``spare_ties`` passed a copy of the routed DEF with a mux select moved
       onto its group's tiehi, and the flop row looked at ``CLK`` and ``SCD``
       only.
     - medium
     - Every spare input must be on a tielo of its group, no spare output
       may drive a load, the tiehi's included, and the flop row also reads
       ``SCE`` and ``RESET_B`` (c5ba5b0).
     - ``spares_check`` on the tiehi copy fails (checks notes, "Spare
       cells").
   * - G5
     - The equivalence job took every cell with the spare prefix out of its
       netlist copy, so a spare put to use by an ECO would have dropped out
       of the proof.
     - medium
     - A spare joined to any net outside the spare names fails the job. An
       ECO that uses a spare takes it out of those names (fc576ab).
     - ``make equivalence`` on a copy with ``spare_g07_nand2_0`` driving
       ``scan_en`` fails.
   * - G6
     - Using a spare flop is not specified. 267 leaf nets carry the kit's
       eight loads, and for 23 of the 77 spare flops the nearest ungated
       ``clk_core`` leaf with a free pin is over 150 um away (worst
       ``spare_g73_sdfrbpq_0``, 462 um). A used flop also stays out of the
       chains unless it is stitched in.
     - medium
     - Fixed in release 2.0. The specification says how an ECO uses a spare
       flop, and every spare flop has a free-running ``clk_core`` leaf with a
       free load within 150 um. Where the tree has none, the clock mend
       stage adds a two-buffer branch that ends in a leaf buffer near the
       flop (specification, "Clock leaves").
     - ``spares_check`` rows ``spare_leaves`` and ``spare_leaf_share``: fail
       on the release 1.3 and 1.4 layouts (25 spare flops beyond 150 um,
       worst 462.2 um) and on the 160 MHz layout of e4d5d2b (23 beyond,
       worst 377.3 um), pass with the branches on that flow (12 branches,
       21 leaf buffers, worst 146.2 um).
   * - G7
     - What do the sign-off checks make of the spares? ``equiv`` (6 of 6),
       ``structure`` and ``constrained`` pass, the router found no antenna
       fault on the 231 short tie nets, and the spare flops' clock pins are
       on no clock, which OpenSTA's ``check_setup`` lists as 77 unclocked
       register pins.
     - low
     - None needed.
     - The release 1.3 sign-off run, with DRC, LVS and antenna.
   * - G8
     - The trim accepted a delay that did not move the latest register even
       where it widened the spread, because a buffer ahead of a large branch
       unloads its parent and speeds the siblings. 40 of 80 steps widened it,
       for 79 buffers.
     - medium
     - A delay may no longer widen the spread.
     - The trim plan's report of the release build.
   * - G9
     - Does the trim break the clock slew limit, hold, the port budgets or
       repeatability? Worst tree pin 0.159 ns at the slow corner, hold
       +0.044 ns at the fast corner, port skew 0.077 ns, and two reruns of
       the plan gave the same file.
     - none
     - None needed. The plan times the slow corner alone, and the ECO's
       repair and sign-off cover the rest.
     - Own clock-slew check; sign-off ``clocks`` and ``slack``.
   * - G10
     - Notes: the power annotation sets duty 0 on every spare output,
       although several sit at 1, which moves only leakage; one cell is
       151.5 um from the nearest tiehi (the reach is counted to a group's
       centre); the plans' fingerprints leave out the kit's RC rules file.
     - low
     - Not changed.
     - None.

Review of the capture-start ECO
-------------------------------

Release 1.4 (``CAPTURING``, ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 2, made in
spare cells and metal on the routed release 1.3 database) was reviewed at
5f33754 by a reviewer who had no part in it: the RTL patch, the interface
text, the spare map, the ECO stage, the leaf and chain changes, the layers
and the ECO's sign-off configuration. Every net that the map names was
evaluated back to registers in the release 1.3 netlist, and every new next
state in the ECO's netlist, over all assignments of the registers in its
support, against the expression of the RTL or of the patched RTL. The two
routed DEFs were compared net by net. Sign-off was run as probes on copies of
the two configurations with the build paths of the main checkout:
``--only slack,clocks,electrical`` on the rebuilt release 1.3 layout, and
``--only frozen,equiv,structure`` and ``--only frozen,goals`` on the ECO. The
ECO's timing figures come from the sign-off probe of the ECO build of
5f33754 (slack, clocks and electrical). ``scripts/check_spares.py``,
``scripts/check_clock_slew.py`` (both layouts, sign-off parasitics),
``tests/scan/chain_lengths.py`` and the scan shift testbench on the ECO's
netlist were run as well. Not run: the bench with ``eco/tb.patch``, the
mutants, sign-off ``rtl`` and ``crossings``, DRC, LVS, IR drop, power and the
GDS comparison.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Is ``capture_restart & capture_enable`` the rise of
       ``capture_enable``? ``capture_restart`` is high exactly in the first
       ``CAPTURE`` cycle, which is entered only from ``CLEAR_WAIT`` with
       ``RUN`` high. A rise needs ``CAPTURE`` now and not ``CAPTURE && RUN``
       a cycle before. ``CAPTURE`` with ``RUN`` low goes to ``IDLE``, so the
       state before was ``CLEAR_WAIT`` and ``capture_restart`` is high. The
       converse holds because ``CLEAR_WAIT`` gives ``capture_enable`` low.
       The patch's second reason (no clear and set of ``RUN`` in consecutive
       cycles) is not needed. The patch gives ``STATUS`` bit 1, the w1c
       ``IRQ_STATUS`` bit 2 where the event wins, ``IRQ_ENABLE`` bit 2, the OR
       over bits 0 to 2, and the ``rst_core_n`` clear that release 1.4
       needs.
     - none
     - None needed.
     - Sign-off ``equiv`` of the ECO probe: 7,687 of 7,687 next states
       proved against the resynthesized patched RTL.
   * - H2
     - The interface ("Capture status") bounds ``irq`` at 2.4 to 4.4
       ``hclk`` periods after the first capturing cycle begins. With ideal
       clocks the level changes 2 x 7.102 ns = 1.364 periods later and
       ``irq`` follows one to three periods after that, which is 2.364 to
       4.364 periods, so 2.4 is no lower bound. With the layout's clocks
       (``irq_level`` clocked at 2.106 ns, the first synchronizer stage at
       0.482 ns and about 0.6 ns of path at the slow corner, 0.857, 0.190 and
       about 0.2 ns at the fast corner) the window measured from the clock
       ports is about 2.45 to 4.58 periods over the corners, so 4.4 is
       exceeded. The count of
       the third to fifth ``hclk`` edge holds in both cases.
     - low
     - The interface now states the third to fifth rising ``hclk`` edge at
       the block's pins, 2.36 to 4.36 periods with ideal clocks, and up to
       0.22 period more either way from the clock trees (540a52b).
     - None. The bench checks ``irq`` rising and falling, not the window.
   * - H3
     - "Capture status" says that the first captured sample is the one
       carried in the cycle before ``CAPTURING`` first reads 1. That holds
       only if ``in_valid`` is high in that cycle. Samples arrive every 5.5
       cycles at the FM rate and every 61.1 at the AM rate, so in most
       sessions the first captured sample is a later one, and ``irq`` locates
       the start of capture, not that sample, to within two ``hclk``
       periods. The older sentence above it ("the OR of ``IRQ_STATUS`` and
       ``IRQ_ENABLE`` bit by bit") can be read as an OR of both registers.
     - low
     - Changed as proposed, and ``irq`` is now "high while any bit is set
       in both ``IRQ_STATUS`` and ``IRQ_ENABLE``" in both places (540a52b).
     - None. The bench compares the first captured sample with the model's
       first input, which does not depend on this wording.
   * - H4
     - Does each source net carry exactly the function that the map claims?
       In the release 1.3 netlist ``_493_`` is the complement of ``state ==
       CAPTURE`` (3'b100, the encoding confirmed from the next state of
       ``capture_restart``), ``_452_`` is ``run``, ``net9432`` is
       ``capture_restart``, ``_128_`` is ``wdata[2]``, ``u_host.u_regs._107_``
       and ``_101_`` are the register writes of index 5 and 4,
       ``u_host.u_regs._157_`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``
       over bits 0 and 1,
       ``u_host.u_core._012_`` is ``respond``, ``_051_`` is the complement of
       the next ``response_rdata[1]``, ``_068_`` is the next
       ``response_rdata[2]``, ``net4676`` is the complement of a register
       target with index 3, ``net3264`` is ``index[0]``, ``_511_``,
       ``net3270`` and ``u_host._100_`` are the complements of ``index[1]``,
       ``index[2]`` and ``index[3]``, and ``u_host._101_`` is a register
       target. No mismatch in any of them, with supports of up to 27
       registers (134,217,728 assignments for ``_051_``).
     - none
     - None needed.
     - The review's cone evaluation; sign-off ``equiv`` of the ECO probe.
   * - H5
     - Is the new logic the patched RTL? The next states of both spare
       flops, ``irq_level``, ``response_rdata[1]`` and ``response_rdata[2]``
       in the ECO's netlist equal the patched RTL's over all assignments
       (up to 31 registers for ``response_rdata[1]``). Both spare flops reset
       to 0 from ``net5415`` and ``net5370``, buffers of the core reset with
       its ``scan_mode`` bypass, as the register file's flops, and shift from
       ``scan_en`` through ``net12716`` and ``net12712``. Besides the spares
       and their ties, only the ``D`` pins of ``irq_level`` and
       ``response_rdata[1]`` and ``[2]``, the ``SCD`` pins of
       ``frame_snapshot`` and ``index[7]``, and the output of
       ``u_host.u_core._367_`` (now open) changed.
     - none
     - None needed.
     - The review's cone evaluation; sign-off ``equiv`` of the ECO probe.
   * - H6
     - Sign-off ``goals`` fails on the ECO: ``cells_added`` 1 and
       ``cells_removed`` 5, both at most 0. A cell without any connection is
       not seen by the comparison. The stage takes the nets of
       ``spare_g61_tielo_2``, ``spare_g62_tielo_0``, ``spare_g62_tielo_2``,
       ``spare_g63_tielo_0`` and ``spare_g63_tielo_1`` once no spare input
       stays on them, and ``spare_g63_tiehi_0``, which had no net in release
       1.3, now drives ``eco_high``. ``frozen`` passes, so the earlier probes
       did not show it.
     - serious
     - Fixed (0f5d16b). A tie keeps its net when its last load goes, and
       ``run`` is inverted by ``spare_g47_inv_0``, the nearest free
       inverter to its register, in place of the tiehi and xor2. Sign-off
       then gives 0 for all four cell figures.
     - Sign-off ``--only frozen,goals`` on the ECO: FAIL on
       ``cells_added`` and ``cells_removed``.
   * - H7
     - The used spares keep their names, and no committed list names them.
       ``scripts/check_spares.py`` on the ECO's DEF fails with 78 faults in
       ``spare_ties`` (``spare_g61_a22oi_0/A1`` on ``eco_index_4_or_5`` and
       so on) and both used flops in ``spare_flops``. The equivalence job
       stops at its spare-name scan ("spare cell ``spare_g61_a22oi_0`` is
       joined to net ``eco_irq_read_n``") before any proof, so no proof of
       the ECO's netlist against the patched RTL can be made.
     - serious
     - Fixed (c57f37e, 25edbff, merged at fe0f4c7): the map itself is the
       list, read by both checks, and ``eco/spare_registers.txt`` pairs the
       two flops with their registers. As proposed: The
       equivalence job keeps the listed cells and takes out only the other
       spares, and the spare check counts the listed cells apart and checks
       the rest as before. Show each failing once on a copy with an unlisted
       spare joined.
     - ``scripts/check_spares.py`` on the ECO's DEF: FAIL (2 failed).
   * - H8
     - The ECO stage writes no ``reports/scan_chains.txt`` and no
       ``reports/clones.txt``. The tracer of the retired close stage wrote
       them, and ``make eco_own_checks`` still reads them from the ECO's
       folder, where the main checkout holds the retired offset ECO's files
       (chain lengths 1,077, 1,072, 1,072, 1,071, 1,082, 1,087, 1,081 and
       93) and a clean clone holds none. ``tests/scan/chain_lengths.py``
       also leaves ``spare_*`` flops out of its count: with that report it
       fails (7,635 against 7,633 scan flops), and with release 1.3's it
       passes the count and gives 1,077 for chains 5 and 6, which hold
       1,078. The checks notes ("The ECO's layout") still describe the
       tracer.
     - serious
     - Fixed (a9b0e7c): ``scripts/trace_chains.py`` writes the ECO's chain
       report from its netlist, the ECO's checks read the base's clone and
       spare records, and as proposed:
       ``chain_lengths.py`` counts the listed used spares (H7). The lengths
       1,077, 1,077, 1,077, 1,078, 1,077, 1,078, 1,078 and 93 then go into
       the integration notes.
     - Scan shift testbench on the ECO's netlist: PASS at the lengths
       above, and FAIL on chains 5 and 6 (31 errors each) at release 1.3's
       lengths.
   * - H9
     - The new link of chain 5, ``u_host.u_regs.shift_fm[7]`` to
       ``spare_g63_sdfrbpq_0/SCD``, is the block's worst hold: +0.030 ns at
       the fast corner in both modes, against +0.0437 ns in release 1.3
       (``u_fir.pair_i[1][17]`` to ``u_fir.out_i[12]/SCD``). The source's
       ``clknet_leaf_57_clk_core`` arrives at 0.871 ns and the spare's
       ``clknet_leaf_148_clk_core`` at 0.998 ns, with no logic between.
     - medium
     - Fixed (0f5d16b): ``spare_g63_sdfrbpq_0`` is clocked from
       ``clknet_leaf_59_clk_core``, and the block's worst fast hold is
       release 1.3's +0.0437 ns again (sign-off ``slack`` of the ECO).
     - Sign-off ``slack`` hold, fast corner: +0.030025 (func) and +0.030012
       (shift) on the ECO, +0.043699 and +0.043682 on release 1.3.
   * - H10
     - Metal4 and Via3 change, two masks more than Metal1 to Metal3 with
       Via1 and Via2: a 22.7 um Metal4 strap with two Via3 on ``_128_`` (x
       465.6 um, y 1053.4 to 1076.0) and the 0.84 um Metal4 jog of
       ``_139_`` at (606.2, 1074.4), which moved to Metal3. Nets with wires
       above Metal3 are not held to Metal2 and Metal3, so the router may put
       their new branches and their moved jogs on Metal4 and Metal5. Only
       the router seed (seed 3, one of six tried) keeps Via4 and above
       unchanged, and
       a base that is not bit-identical can break that.
     - medium
     - Partly fixed (0f5d16b, ec29e7c). With the ties kept and the tiehi
       gone, the route of seed 3 leaves Via3 and every layer above as they
       were, and sign-off's ``frozen`` now holds Via3 and Metal4 too, so a
       base or route that moves them fails there. ``-top_routing_layer``
       was not taken, because the router then routes every net with wires
       above it anew. The seed stays a setting, with the seeds tried in
       ``flow/eco_config.tcl``.
     - The review's comparison of the two DEFs (64 nets changed, Metal4 on
       ``_128_`` and ``_139_`` only); sign-off ``frozen``.
   * - H11
     - Reach, loads and skew of the two leaves. ``clknet_leaf_46_clk_core``:
       63 um from its driver, 7 to 8 loads (the kit's limit), 70.9 to 99.6 um
       of wire, its sinks 18 ps later at the slow corner and 7 ps at the fast
       one. ``clknet_leaf_148_clk_core``: 13 um, 6 to 7 loads, 69.8 to 79.3 um,
       15 and 6 ps later. Spare clock pins at 0.128 and 0.118 ns slew (slow).
       Register spread of ``clk_core`` at slow, typical and fast 0.185,
       0.186 and 0.198 ns before, 0.185, 0.184 and 0.196 ns after. The chain
       6 links hold at +0.229 and +0.255 ns and chain 5's second link at
       +0.292 ns (fast). Leaf 46 keeps both chain neighbours on one leaf,
       although ``clknet_leaf_45_clk_core`` (27 um, 6 loads) was nearer.
     - none
     - None needed. The skew did not grow.
     - ``scripts/check_clock_slew.py`` on both layouts: PASS; sign-off
       ``clocks`` of both probes.
   * - H12
     - Seven nets that gained a load now carry the kit's fanout limit of
       eight: ``clknet_leaf_46_clk_core``, ``net5415`` and ``net5370`` (core
       reset, ``net5370`` now 152 um), ``net12716`` and ``net12712``
       (scan enable), ``net9432`` (``capture_restart``) and
       ``u_host._101_``. A later ECO cannot add a load to any of them.
     - low
     - None for this release. The run record lists them.
     - Sign-off ``electrical``: worst fanout 8 (at most 8).
   * - H13
     - The map spreads each function over groups 61 to 63 and uses 24 of
       their 27 logic cells (group 63 has none left, group 62 an xor2,
       group 61 a mux2 and a flop). The changed nets grow from 2.2 to 6.1 mm
       of wire, with ``eco_write_data_2`` (306 um),
       ``eco_irq_bit_2`` (287 um) and ``u_host._101_`` (281 um) the
       longest. The worst new setup path keeps +1.297 ns (to
       ``response_rdata[2]``, slow corner).
     - low
     - None for this release.
     - Sign-off ``slack`` of the ECO probe.
   * - H14
     - ``[frozen].layers`` lists the layers held unchanged (Via4, Metal5,
       TopVia1, TopMetal1, TopMetal2), because sign-off checks the layers
       named there for no change. Listing the changed layers makes
       ``frozen`` fail by construction, as an earlier probe with Metal1 to
       Metal5 listed did. The rest of the table is complete: the start
       is the rebuilt release 1.3 DEF, ``keep`` holds ports, pins, pin order,
       outline and base layers, the four cell goals are 0, no ``except``,
       ``equiv`` uses the resynthesized patched RTL and ``rtl`` the patched
       copies.
     - none
     - None needed. The changed layers (Via1, Metal2, Via2 and Metal3 after
       H10) are listed by the GDS comparison and the release record.
     - Sign-off ``frozen`` of the ECO probe: 10 of 10 items, 64 nets
       rerouted.

Review of release 2.0
---------------------

Release 2.0 at e4d5d2b was reviewed against the requirements, the plan and
the interface by a reviewer who had no part in it: the function SDC of each
grade, both sign-off configurations, the SRAM clock plan of the tree stage,
the mend and trim plans, the timing ECO, and the hand-off views of both
grades. The layout was built from an empty build folder to GDS. Sign-off was
run with ``--only timing`` for both configurations and with ``--only bench``
for the fast one, and ``make view_files``, ``views_standard``, ``views_fast``,
``views_reference`` and ``clock_slew_check`` (on the standard grade's
sign-off parasitics) were run. The routed database was queried for the path
from every clock pin to its port, the loads of every clock net and every
buffer, and the SRAM pins were timed in OpenROAD on sign-off's parasitics.
Not run: DRC, LVS, antennas, power, IR drop, gate-level simulation, mutants,
equivalence, the scan shift simulation and the port comparison.

These held. Each of the 7,826 clock pins (flops, clock gates and SRAM
``A_CLK``) has the same clock gates on its path to the port as in the placed
layout before the tree, so no climb hangs a pin above its gate. No clock net
has more than 8 loads, and no buffer is left without a load. SRAM input hold
is +0.11 ns or more at the fast corner and +0.32 ns or more at the slow one,
and read capture hold +1.62 ns or more at the fast corner, in both modes. The
hand-off SDCs of the two grades differ only in the core period, the reset
bound and the bound from ``hclk`` to ``clk_core``. All twelve bench runs of
the fast configuration print ``clk_core period 6.250 ns``. The reference
check passes, and ``rebuilt`` passes 11 of 11 items in each configuration
with the built views copied into ``views/``. On 13dede5 the standard grade's
SDC gave the three Liberty files byte for byte. The standard grade keeps
release 1.4's setup (+1.034 ns), both holds (+0.315 and +0.088 ns) and shift
setup (+27.76 ns).

A first pass on 13dede5 found the coefficient memory's clock pin 0.064 ns
after the mean register arrival at the slow corner. The block's worst setup
(+0.013 ns, the read capture of that macro) and its worst fast hold
(+0.038 ns at its ``A_ADDR[6]``, below release 1.4's +0.044 ns) were both
there. e4d5d2b brings every SRAM clock pin 0.10 ns or more ahead and those
paths to +0.31 and +0.16 ns, so they are not listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The own clock check fails on the 2.0 layout twice.
       ``clkbuf_2_0_0_clk_core/A`` sees 0.226 ns at the slow corner in both
       modes, against the 0.20 ns limit, and the ``clk_core`` register
       spread at the slow corner is 0.22805 ns, against 0.228 ns (earliest
       ``u_fft.u_twiddle_1.imag_part[4]`` at 2.184 ns, latest
       ``u_fft.u_front.word1[16]`` at 2.412 ns). The pin is a load of
       ``clknet_1_0__f_clk_core``, 0.297 ns at route, which the mend plan
       splits once. Its repeater ``clock_mend14235`` still leaves 0.240 ns at
       that load on the ``clock_mend`` layout, no step judges the mended net
       again, and the trim only raises the repeater to ``sg13g2_buf_16``.
       The trim plan reports 0.181 ns (2.166 to 2.347 ns) on its own
       extraction. After the timing ECO the latest register is at 2.412 ns.
       13dede5 failed on the same pin (0.225 ns) and held the spread
       (0.225 ns), and so does 8c5c389, with the spare clock leaves
       (0.226 ns and 0.226 ns).
     - serious
     - Partly fixed (6965c4d): the trim plan raises the driver of any
       tree net still over 0.18 ns, and the spread is back under the
       limit. The pin stays at 0.227 ns, since the net's wire, which winds
       round the SRAM rows, sets its slew. A repeater planned in the trim
       widened the sign-off skew to 0.274 ns, and 0.316 ns when timed in
       the trim's session (run record "Fast grade timing"). Open.
     - ``make clock_slew_check`` with ``CLOCK_SLEW_PARASITICS`` set to the
       standard grade's sign-off parasitics: ``CHECK CLOCK_SLEW: FAIL``.
   * - J2
     - ``make views_standard`` and ``make views_fast`` fail on the 2.0
       layout, and so does ``make signoff``: "hclk insertion delay at the
       fast corner: 0.1513 to 0.1598 ns through the model, registers at
       0.1468 to 0.1521 ns at sign-off". The model's middle value of
       0.1556 ns lies 3.5 ps past the latest ``hclk`` register and outside
       the check's 2% margin (0.1551 ns). The slow corner and ``clk_core``
       pass. The same failure is seen on 13dede5. The cause was not traced.
       The ``hclk`` port now drives three ``sg13g2_buf_8``, where release
       1.4's drove two ``sg13g2_buf_2``, and the models give the pin
       0.053 pF against release 1.4's 0.027 pF. The model's insertion delay
       counts that pin driven by ``sg13g2_buf_4``.
     - medium
     - Fixed (6965c4d): the trim plan gives a clock port that drives
       several tree cells one root buffer, so ``hclk`` drives one
       ``sg13g2_buf_8`` again. Both views checks then passed on the
       layout of 6965c4d.
     - ``make view_files``, then ``make views_standard`` and
       ``make views_fast`` with ``VIEWS_SIGNOFF_standard`` and
       ``VIEWS_SIGNOFF_fast`` set to the two sign-off runs:
       ``CHECK VIEWS: FAIL``.
   * - J3
     - The plan's "SRAM clocks" is untrue of the built layout in three
       places. The tree stage does not leave SRAM branches out of its trim:
       it delays a branch that holds an SRAM leaf and registers together. In
       ``cts.def`` the leaf buffers of the detector state, FFT delay, history
       2 and quality 1 macros hang directly on ``clock_delay11448``,
       ``clock_delay11412``, ``clock_delay11416`` and ``clock_delay11470``,
       and the coefficient leaf sits below ``clock_delay11383``. The pins are
       not brought to the aim: ``reports/sram_clocks.txt`` shows the
       coefficient, history 0 and quality 0 macros 0 levels up and six of
       eight above the aim of 1.831 ns, the coefficient at 2.008 ns, after
       the mean of 1.981 ns. On the final layout at the slow corner, quality
       0 and quality 1 are 0.102 and 0.129 ns ahead of the mean register
       arrival (2.285 ns), not 0.15 ns, and quality 1 still hangs on
       ``clock_delay11470``. ``trim_plan/plan.txt`` gives only a count of
       late SRAM pins (one after the trim), not their arrivals.
     - minor
     - Fixed in the plan: it says that a branch mixing an SRAM leaf with
       registers is still delayed, and that the mend plan's climb and the
       trim's refusal recover those SRAMs. The mend plan lists each SRAM
       pin's arrival and the trim plan the count still short of the advance.
     - The built ``cts.def`` and reports; OpenROAD on the sign-off
       parasitics of the fast grade, ``A_CLK`` arrivals against the mean of
       the 7,530 ``clk_core`` registers.
   * - J4
     - The interface ("Capture status") holds at 140.8 MHz only. It gives two
       ``clk_core`` cycles as 14.2 ns and the ``irq`` window with ideal clocks
       as 2.36 to 4.36 ``hclk`` periods. At 160 MHz two cycles are 12.5 ns
       (1.20 periods), so the window is 2.20 to 4.20 periods. Take the first
       capturing cycle starting at 0 ns and ``hclk`` edges at 2.2 ns plus
       multiples of 10.416 ns. The level rises at 12.5 ns, the first
       synchronizer stage takes it at 12.62 ns, and ``irq`` rises at
       23.03 ns, 2.21 periods later. That is the third edge, as stated, but
       below 2.36 periods. The port table of the interface and the clock
       table of the integration notes give ``clk_core`` as 140.8 MHz only.
     - minor
     - Fixed: the interface gives both grades' times and windows, and its
       port table and the integration notes both frequencies.
     - None. The bench checks ``irq`` rising and falling, not the window.

Review of release 2.1
---------------------

The planned upper tree, the trunk rule, the inner TopMetal1 straps and the
skew trim on the global routes (commits 1916e71 and 84bc2bc) were reviewed
against the requirements and the plan by a reviewer who had no part in them.
The layout was built from an empty build folder to GDS, and sign-off was run
with ``--only timing`` for both grades and ``--only grid,routing,antenna,drc``
for the standard one; the own clock-slew check (on sign-off's parasitics)
and ``make ir_estimate`` were run, and the databases were queried for the
loads of every clock net, the layers of every clock net and the via stacks
under every inner strap. Two partial rebuilds tested K1 and K2. Not run:
LVS, sign-off's IR check, power, gate-level simulation and the views.

These held. No clock net has more than 8 loads at global route or on the
final layout. Every rail crossing under every inner strap has a via stack
(VDD 6,608, VSS 6,678), the supply pins equal release 1.4's, and nothing is
drawn on TopMetal2. The trunk-rule wires keep at least 0.54 um from other
nets on Metal4 and Metal5. Every clock-gate enable path has +0.757 ns or
more of setup at 6.25 ns on the global routes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - ``set_wire_rc -clock`` in the stages' common setup turns every net's
       estimate, not only the clock wires', off the extraction rules and back
       to the platform's wire values (EST-0324, then EST-0322 in each stage
       log from the tree to the ECO). On the same ``repair.odb`` the worst
       hold was +0.100 ns in the stage's estimate and -0.004 ns with the
       rules, and the routed fast hold was -0.015 ns at
       ``u_fir.u_coefficients.u_macro`` until the timing ECO mended it. The
       layout tool prices clock trunks by their routing layers anyway
       (EST-0326).
     - serious
     - Open in release 2.1, which kept the line because without it (trial
       9) the own estimate of the static drop rose to 0.825 mV, over
       release 1.4's 0.73 mV. Fixed in release 3.0: the line is gone, the
       routed fast hold before the timing ECO is +0.087 ns and the own
       estimate of the drop 0.869 mV (0.072%), under the 3% per rail that
       is the block's limit.
     - Run record "Stage estimates".
   * - K2
     - Nothing held the rule that detailed routing starts only with every
       tree pin under the limit. The raise ran once, before the trim and
       the repairs, a net behind a gate or a port was passed over silently,
       and the trim stopped silently when its rounds ran out. With the
       limit at 0.12 ns three gate-driven nets stayed at 0.123 to 0.134 ns
       and the stage passed at 0.138 ns.
     - medium
     - Fixed: the global route stage stops if any tree pin is over 0.16 ns
       after the trim and the repairs, a port-driven net is reported, and
       the trim says when its rounds run out.
     - The stage's own check on every build; release 2.1 passes it at
       0.134 ns and trial 9 at 0.143 ns.
   * - K3
     - The plan said that every clock net above the leaves keeps to Metal4
       and Metal5. The router counts a gate's clock pin as a register's, and
       21 such nets, 46 to 62 um long, lie on Metal2 and Metal3 only
       (``clknet_leaf_4_u_fft_u_stage_3__1030_``, 62 um, to gates).
     - minor
     - Fixed in the plan, which gives the router's scope.
     - None; the own clock-slew check times these nets as routed.
   * - K4
     - The plan said that later repairs never delay a planned net above the
       taps. Delay buffers stand ahead of taps and of the builder's chain
       buffers on planned nets, and the taps arrive from 0.99 to 1.85 ns, so
       part of the balance rests on small buffers that follow the corner.
     - minor
     - Fixed in the plan, which says what may be delayed. The skew at each
       corner is measured by the own check.
     - The own clock-slew check at three corners.
   * - K5
     - A clock gate is moved to the middle of its registers even when that
       point lies on an SRAM. ``u_detector.u_record_gate``'s middle
       (1790.7, 702.4) is inside the detector state macro, and the gate was
       legalized 226 um away; its 48 registers span both sides of the middle
       row. No timing fails from it.
     - minor
     - Fixed in release 3.0: the gate's place moves to the nearest edge of
       the SRAM's halo, inside the core, before its tap is chosen. On the
       release 3.0 layouts three of the full-size block's 59 gates and one
       of the compact's move.
     - The tree stage's log line of gates moved off an SRAM.
   * - K6
     - The grid stage reads release 1.4's LEF for its pin check, but its
       fingerprint did not list it, so a change of that LEF did not rerun
       the stage.
     - minor
     - Fixed: the LEF is an input of the grid stage.
     - None.

Review of release 3.0
---------------------

The compact derivative's floorplan, pins, grid and upper tree, the K1 and K5
fixes and the decap check (commits 2e0f964 to 1d8ab97) were reviewed against
the requirements and the plan by a reviewer who had no part in them. The
compact build was read from its floorplan to its clock mend, and the
full-size build's routed layout; the outline and pin arithmetic was worked
again from the SRAM LEF sizes, the pin order check, the decap check and the
gate move were run on changed inputs, and the grid's pins and the spare reach
were measured. Not run by the review: sign-off, DRC, LVS and the views.

These held. The outline is 303 rows by 3,888 sites, 2,297,208 um2 at
1.59991:1, and the openings are 330.24 and 150.24 um. The pins stand at
7.56, 5.04 and 2.88 um on the track grid in release 1.4's order. VDD and VSS
each have 27 TopMetal1 pin boxes, the inner straps are no pins and nothing is
drawn on TopMetal2. No cell is more than 149.5 um from a spare group.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The pin order check's failing case swapped nothing: the copy passed
       pin names to awk's ``sub`` as patterns, and ``in_i[10]`` matches no
       text, so the copy equalled its source and the check passed on it.
     - serious
     - Fixed: the copy swaps the name field, and the rule fails if the copy
       equals its source.
     - ``make pin_order_swapped`` ends in ``FAIL (west pin 1 is in_i[1], the
       reference has in_i[10])``.
   * - L2
     - CI's pin order step names ``views/compact/pin_order.txt``, which was
       not yet committed.
     - serious
     - Fixed: the compact's views are committed with release 3.0.
     - CI on the landing.
   * - L3
     - Every compact pin was centred on the die edge, so half of each pin
       shape stood 0.36 um outside the die, where release 1.4's pins stand
       inside it.
     - serious
     - Fixed: each pin's centre stands half its length inside the edge.
     - The views check and the reference pin order of the compact's views.
   * - L4
     - The plan still said that the stages set the clock wire value and that
       the drop stays under release 1.4's 0.73 mV, and the K1 and K5 rows
       were open, while the full-size build's own estimate is 0.869 mV.
     - serious
     - Fixed in the plan and these rows. The drop is held to the
       specification's 3% per rail, and each layout's figure is recorded
       beside release 2.1's with its cause.
     - ``make ir_estimate`` and sign-off's IR check on both layouts.
   * - L5
     - The decap check reads only runs of filler cells, so a gap of four
       sites or more that holds no filler at all passes.
     - minor
     - Fixed: the check takes its gaps from the rows, every placed cell at
       its LEF width, the SRAMs and the placement blockages. It also had
       counted ``sg13g2_decap_8`` as eight sites, where the cell is seven.
     - ``make decap_gaps_cases``: the check must fail on an empty five-site
       gap and on one of plain fill.
   * - L6
     - The gate move could put a gate outside the core, for a middle on the
       history or quality row, and a gate moved to a halo's lower edge
       stands one row inside the halo until legalization.
     - minor
     - Fixed for the core: a place outside it is not taken. The lower edge
       is left to legalization, which moves the gate by one row.
     - None; no gate of either layout meets the case.
   * - L7
     - The plan gave both compact bands as 292.71 um, a figure from before
       the middle row is put on the row grid; placed, band S is 291.04 um
       and band N 292.20 um.
     - minor
     - Fixed: the macro stage reports each band from the placed rows, and
       the plan gives those figures.
     - ``reports/macros.txt``.
   * - L8
     - CI proved only the full-size netlist equal to the RTL, though the
       compact's placed netlist has its own clones and chains.
     - minor
     - Fixed: CI runs the equivalence check on the compact too.
     - CI.

Review of release 3.1
---------------------

The clip flag's specification (interface specification, section Clip
status, and the rows of "Where requests meet") and the ECO plan as built
(the plan's section "Clip flag ECO", ``scripts/eco_clip_map.py``, both spare
maps and their reports, the ECO stage and the three ECO sign-off
configurations) were reviewed against the requirements by a reviewer who had
no part in them. The reviewer timed the flow's netlists and parasitics of
both ECO layouts with OpenSTA and the project's SDCs, and worked the cycle
count and the chain lengths again. Not run by the review: sign-off, DRC, LVS,
the testbench and the views.

These held. A clipped result's flag is set in cycle ``12 + 2 j`` and the last
in cycle 522, 545 cycles before the last record (3.87 us at 140.8 MHz, 3.41 us
at 160 MHz). The clip condition is the FIR's saturate condition, and the taps
depend only on the pair registers. ``CLIPPED`` reaches read data bit 2 only on
``STATUS`` reads of the register target, and every other read of bit 2 is
unchanged. A set wins over the clear, bits 0 and 2 clear apart, both flops
are on the core reset with positive recovery and removal, and ``hresetn``
alone keeps the flag. The event wire keeps its polarity through five
inverter pairs, with a worst slew of 0.40 ns and 1.96 ns of setup slack at
160 MHz on the first full-size build. Hold on every new ``D`` and ``SCD`` pin
is at least 0.119 ns at the fast corner, and no scan coverage is lost.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Nets over the kit's fanout limit of eight: the first maps tapped
       saturate nets and a response load net that had eight loads already
       (``u_fir._2552_/Y``, ``u_fir._2718_/X``, ``rebuffer4517/X`` at nine),
       and the scan-enable nets of both flops went to nine.
     - serious
     - Fixed: every net that the map adds a load to keeps to eight. A
       channel without a free saturate net is tapped on its complement, the
       response load is taken from any net of its function in either
       polarity, and each flop takes a scan-enable net with a free load. The
       map's own check fails on a net over eight.
     - Sign-off's electrical check on the three ECO configurations; the
       fanout line of each map report.
   * - M2
     - No bench patch existed, and the make rule quietly ran the release 3.0
       bench on the patched RTL, so no check of ``CLIPPED`` ran and no
       mutant of the new logic could be caught.
     - serious
     - Fixed: ``eco/tb.patch`` tests the flag, and the copy's rule fails
       without the patch.
     - The bench of the three ECO configurations.
   * - M3
     - Nothing at the ports pins down the stated set cycle or the bound of
       cycle 522.
     - minor
     - Fixed in the bench patch: the clears of bit 2 are stepped across the
       last clip of a frame until the cycle in which the clear stops winning
       is found, and it must equal the one of ``OVERRUN``'s clear across an
       overrun; clears placed by that threshold in the cycle of the last
       clip must read 1 and in the cycle after 0. Only each frame's last
       clip is pinned to its cycle; earlier clips are shown to be in by the
       stated bound.
     - The ``fullscale`` run; a copy that sets the flag one cycle late and a
       copy in which the clear wins each fail it.
   * - M4
     - The plan said each tap adds one gate load and a short wire; the first
       full-size build added 186 um to the Q tap (out_q[4] at 160 MHz from
       +0.556 to +0.364 ns) and the compact's taps about 40 fF each.
     - minor
     - Fixed in the plan: the branches and the slack of the output registers
       before and after are given by layout in the run record.
     - Sign-off timing of the three ECO configurations.
   * - M5
     - Upper masks change, against the plan's rule of release 1.4 that
       sources with upper wires are avoided or repeated.
     - minor
     - Fixed in the plan: release 3.1 lets such sources take their branch on
       Metal4 and Metal5 and keeps the grid layers from TopVia1 up.
     - ``make gds_xor`` on both layouts; sign-off's frozen check.
   * - M6
     - The plan said each spare flop goes in front of a flop on its own
       leaf; the compact's sticky flop does not.
     - minor
     - Fixed in the plan: the same leaf where a chain flop is near, else the
       nearest, with the new link's shift hold timed by sign-off.
     - Sign-off's shift-mode hold; the own scan shift simulation.
   * - M7
     - The plan gave the event wire as about 1.4 mm and called the event a
       register output; it is 1.73 mm routed on the full-size layout and is
       gated from two register outputs.
     - minor
     - Fixed in the plan.
     - Run record "Clip flag ECO".
   * - M8
     - "Where requests meet" had no row for a ``STATUS`` read in the cycle
       of a set.
     - minor
     - Fixed: the read returns the flag as it was, and a read in the next
       cycle returns 1.
     - Not resolved at the ports: a read's sampling cycle is known only to
       its transfer. The equivalence of each ECO netlist with the patched
       RTL covers it.
   * - M9
     - The per-frame read-and-clear window had no host anchor, and the
       frame-done event comes after the next frame's first 176 results.
     - minor
     - Fixed in the interface specification: the window is 193 cycles at
       704-cycle hops and is timed from the hop, or the flag is read as a
       clip since the last clear.
     - None.
   * - M10
     - The run record "Fast grade timing" named the equivalence tool by its
       product name outside the tools folder.
     - minor
     - Fixed: it says the equivalence check.
     - None.
   * - M11
     - Review L6's remainder (a gate moved to a halo's lower edge stands one
       row inside it until legalization) is still open.
     - minor
     - Open: release 3.1 changes no base stage, so that the release 3.0
       databases rebuild byte for byte.
     - None.
