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
     - The specification now says how an ECO uses a spare flop. No free leaf
       pin is kept beside each group.
     - Open: no check of a free leaf pin within reach of each spare flop.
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
