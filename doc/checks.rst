Own sign-off checks
===================

The sign-off command judges timing, layout, function and the layout rules.
It does not trace the scan chains, run the RTL in four states, hold register
loads to the cloning target or look for TopMetal2, and the proof that the last
netlist of the flow equals the RTL has to run in CI, ahead of any layout
sign-off. Nor does it know the spare cells or the decap in the rows. We keep
nine short checks of our own for these. Each is a make target, and ``make
own_checks`` runs all nine on either layout (``LAYOUT=nyanza_pfb_compact``
for the compact), goes on past a failure and ends with a count.

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - passes when
   * - ``scan_sim``
     - stitched netlist, stitch report (after an ECO, the traced chain
       report and the used spares)
     - every chain shifts a pattern to its ``scan_out`` in exactly its
       reported length
   * - ``xcheck``
     - RTL
     - no control output is unknown from the first clock edge after reset
   * - ``equivalence``
     - last netlist of the flow, clone records, RTL (after an ECO, the used
       spares and the registers of the used spare flops)
     - every register copy repeats its register, and the equivalence checker
       proves the netlist with the copies merged equal to the RTL
   * - ``fanout_check``
     - last DEF of the flow, clone records
     - no datapath register drives more than 24 loads
   * - ``tm2_check``
     - final GDS
     - the GDS holds no shape on TopMetal2
   * - ``clock_slew_check``
     - SDC of each mode, final DEF, parasitics of three corners
     - no pin of a clock tree is over the SDC's clock-path limit at any corner
       in either mode
   * - ``sram_pins_check``
     - last DEF of the flow
     - every SRAM input comes from a flop whose reset is held inactive, or
       from a tie, through buffers and inverters only
   * - ``spares_check``
     - last DEF of the flow, spare insertion record (after an ECO, the used
       spares)
     - every spare cell has the master, place and orientation of its
       insertion, the groups keep their mix, ties and reach, and no spare
       flop is on a clock or chain net
   * - ``decap_check``
     - last DEF of the flow, cell and SRAM LEFs
     - no gap in the rows has four sites or more without decap

Every check ends with one verdict line, ``CHECK NAME: PASS`` or
``CHECK NAME: FAIL (reason)``, and exits non-zero on a failure. A missing
input, an unread line, a crash or a time-out is a failure too, because
``scripts/run_check.sh`` passes a check only when its command exits 0 and its
own last verdict is PASS. Logs go to ``build/nyanza_pfb/checks/``.

The netlist and the DEF default to the placed and stitched database
(``place_stitched.v`` and ``.def``). The routed ones are checked with
``CHECK_NETLIST=build/nyanza_pfb/final/nyanza_pfb.v`` and
``CHECK_DEF=build/nyanza_pfb/final/nyanza_pfb.def``. The GDS is always the
final one.

Scan shift
----------

The simulator runs the stitched netlist on the kit's cell and SRAM models,
without delays, from an unknown start. ``scan_mode`` and ``scan_en`` are 1, both
resets are high and both clocks run at the shift period of 40 ns, ``hclk`` a
third of a period after ``clk_core``. Each chain first gets zeros for its
length plus 16 cycles, then a single one, then 64 pseudo-random bits. Every
bit at ``scan_out`` is compared with the bit shifted in exactly the reported
length earlier, and the cycle in which the one arrives gives the measured
length.

Before the run, ``tests/scan/chain_lengths.py`` reads the stitch report,
which must name chains 0 to 7 once each, and holds the sum of the lengths to
the number of scan flops in the netlist, less the spare flops, which are in
no chain. A flop without scan in the netlist fails the check. After an ECO,
``SPARE_USED`` names its spare map, and the spare flops that the map uses
count as chain flops.

- It does not: time the shift path (the sign-off timing does that in shift
  mode), test capture, or simulate the clock tree with delays.
- A copy of the netlist with ten buffers ahead of the clock pins of a third
  of the flops, and four ahead of another third, still shifted correctly. The
  kit's models are therefore used as they are, with no delay added on ``Q``.
- Seen to fail: a length of 1,061 given for a chain of 1,062 (the one arrived
  a cycle late and 29 bits differed), a copy of the netlist with one ``SCD``
  pin moved to skip a flop (``scan_out`` stayed unknown), and a stitch report
  that did not match the netlist (7,527 flops in the chains against 7,685 in
  the netlist).
- Seen to fail on the release 1.4 ECO netlist: with its chain report edited
  to give chain 4 1,078 flops and chain 5 1,077, the sum unchanged (chain 4
  measured 1,077 with 29 wrong bits, chain 5 measured 1,078 with 31,
  ``CHECK SCAN_SIM: FAIL (2 of 8 chains wrong)``), and with release 1.3's
  stitch report (the chains hold 7,633 flops and the netlist has 7,635 scan
  flops).

Four states after reset
-----------------------

The simulator runs the RTL in four states with the kit's SRAM and clock gate
models, from an all-unknown start. Both resets are held low for 100 ns, the
minimum of the interface specification (Resets). ``rst_core_n`` is then
released, and ``hresetn`` just after the next ``hclk`` edge. The inputs stay
idle for 400 ``clk_core`` cycles (``in_valid``, ``ahb_hsel``, ``scan_en`` and
``scan_mode`` low, ``ahb_htrans`` IDLE, ``ahb_hready`` high).

From the first ``clk_core`` edge after release, ``out_valid`` and
``scan_out`` must be 0 or 1, and so must these controls inside the top:
``rst_n``, ``run``, ``capture_enable``, ``capture_restart``, ``sample_valid``,
``frame_start``, ``clear_start``, ``clear_busy``, ``detector_busy``,
``overrun_event``, ``fir_read``, ``fir_valid``, ``fft_valid``, ``record_last``
and ``snapshot_valid``. From the first ``hclk`` edge after release, so must
``ahb_hreadyout``, ``ahb_hresp`` and ``irq``. They are sampled just after each
edge of their clock and at every change.

- It does not: look at data outputs (``out_record``, ``ahb_hrdata``), which
  carry unknown memory contents, or run any traffic.
- Seen to fail: with a copy of ``nyanza_detector.sv`` whose ``record_valid``
  had lost its reset, ``out_valid`` was unknown in all 804 samples.

Equivalence
-----------

The spare cells and their tie nets are first taken out of a copy of the
netlist, because the RTL holds none of them and nothing reads their outputs.
Synthesis is run again with its inner stages written as hints, and the RTL is
written as a reference with ``scan_out`` taken off. ``scan_out`` is also taken
off a copy of the netlist, where it becomes a plain wire. The job lists both
clocks, holds ``scan_en`` and ``scan_mode`` at 0, names both resets and leaves
the clock-crossing rule off. Crossings and glitches are therefore not judged
here. The checker runs in the real folder under ``build/nyanza_pfb/checks/``
with its inputs one folder below, because it refuses paths through the
``build`` link. Only a proof passes: a difference, no answer within the budget
(``EQUIVALENCE_BUDGET``, 3,600 s) or a refused input fails.

After an ECO, ``SPARE_USED`` names its spare map. The spare cells that the
map uses stay in the copy as logic, together with the tie cells that still
hold some of their inputs, and any other spare joined to a net that is not a
spare's own still fails the check. ``SPARE_REGISTERS`` gives the RTL register
of each used spare flop (``eco/spare_registers.txt`` for release 1.4), and the
flop takes that register's name in the copy. The layout keeps the spare names,
because the frozen check of sign-off would count a renamed cell as removed
and added. The map must name exactly the used spare flops. Note that the
checker pairs registers by their behaviour, so the proof does not rest on
these names.

With the copies of the clone stage in place the checker finds no answer
(see Results), so the proof comes in two steps.
``scripts/merge_register_copies.py`` first shows that every copy named in the
clone records repeats its register, and writes the netlist with each copy
merged back into it. The checker then proves that merged netlist equal to the
RTL. A copy repeats its register when:

- its cell has the same pins, pin functions and flip-flop statement in the
  slow Liberty (the drive strength may differ),
- each of its inputs is driven by the same logic as the register's own,
  looking through buffers, delay cells, pairs of inverters and assigns, with
  the output of every copy counted as that of its register,
- its ``SCD`` differs only where ``SCE`` of both comes from ``scan_en``
  alone, which the proof holds at 0.

Under these rules a copy loads what its register loads at the same clock and
reset, so by induction it holds the same value from the reset, or from the
first clock edge that reaches both where the register has no reset. Its
loads, inverters included, can then read the register instead. A copy named in the records but
missing from the netlist, or a cell named as a copy but missing from the
records, fails the check. A netlist without any of the copies (the
synthesized one) passes this step unchanged.

Where the RTL leaves a value unknown, the job lets the netlist hold any value
there, and the log prints the findings behind it. Today that is the read of
``history_block`` in ``nyanza_fir.sv``, whose index can pass the end of its
six entries.

- It does not: compare a copy with its register before the first clock
  edge for the 58 clone sets without a reset, or in shift mode. The scan
  check covers shifting through the copies.
- The copy check looks at structure only. A copy whose input logic was
  rebuilt in another form fails it, even when the function is the same.
- Seen to fail: on a missing netlist, and on copies of the placed netlist in
  which one copy (``u_detector.shift[0]`` copy 1) had its ``D``, its
  ``RESET_B`` or its ``SCE`` moved to another net, or had been renamed so
  that the clone records no longer named it. Before the copies were merged, the placed netlist gave no
  answer after 41.6 min.
- Seen to fail on the release 1.4 ECO netlist, before any proof, with a map
  that left out ``spare_g61_xor2_0`` (``spare cell spare_g61_xor2_0 is joined
  to net _128_ and is not in the list of used spares``), with no map at all,
  with a map that also named ``spare_g99_inv_0``, which the netlist lacks, and
  with a register map that named only ``spare_g63_sdfrbpq_0``.
- Seen to fail, not equivalent, on a copy of the ECO netlist with the
  capture enable mended (see The ECO's layout) against release 1.3's RTL: the
  first difference was at ``ahb_hrdata[2]``, with the ECO's spare cells as
  suspects. The same copy against the patched RTL passed in 0.8 min.

Fanout
------

``scripts/check_fanout.py`` reads the DEF with the cell LEFs and takes the
registers from the flip-flops of the slow Liberty. For every register output
it counts the cell inputs reached through buffers, delay cells and inverters,
so a buffer tree from repair does not hide the gates behind it. The ``SCD``
pin of the next flop in its chain counts as a load, as in the specification
(Timing plan). A register whose loads include one of these pins
is left out, with the reason printed:

.. list-table::
   :header-rows: 1

   * - pin
     - reason
   * - ``CLK``, ``A_CLK``
     - a clock net belongs to the clock tree, and a copied source would add
       skew
   * - ``RESET_B``
     - the asynchronous clear is buffered as a tree and timed by recovery and
       removal
   * - ``SCE``
     - the shift mode times the ``scan_en`` port to every ``SCE`` pin at
       25 MHz, and the net is buffered

Every register output and its count go to ``build/nyanza_pfb/checks/fanout.txt``,
the top 20 to the log, followed by the clone records of the flow when they
exist.

- It does not: judge nets that no register drives, or the timing of the
  clones.
- Seen to fail: on the placed database from before cloning, where 97
  registers drove more than 24 loads and ``u_fir.block_pipe[3][0]`` drove 322.

TopMetal2
---------

``scripts/check_tm2.py`` reads the final GDS with KLayout and counts shapes
through the whole hierarchy on every datatype of the layer numbers that the
kit's layer map gives TopMetal2 (134). Any shape fails, so the TM2.bR spacing
rule has nothing to judge. A missing or unreadable GDS fails too.

- It does not: check TopMetal1 spacing, which the kit's rules judge.
- Seen to fail: on a small GDS made for the purpose with one TopMetal2 box in
  a subcell, and on a missing and an unreadable file. The same GDS without
  the box passed.

Clock slew
----------

Both modes limit the clock-path transition to 0.20 ns, derived in the
specification (Timing plan, Clock transition). ``scripts/check_clock_slew.py``
reads the limit from each mode's SDC and the SDC files that it sources. A mode
without the limit fails, and so does a limit that is not written as
``set_max_transition -clock_path VALUE [all_clocks]``. The script then runs
``scripts/check_clock_slew.tcl`` in openroad, one session a mode, on the final
DEF with the slow, typical and fast Liberty (the SRAMs' -55 C view at the fast
corner) and the parasitics of each corner, clocks propagated. At each corner
it reads the larger of the rise and fall slew at every pin of every clock
net: the clock ports, tree buffers, clock gate inputs and outputs, muxes, and
the flop and SRAM clock pins. A pin over the limit fails the check, and every
such pin is listed with its mode, corner, kind and slew.

The parasitics are the flow's own corner extractions in
``build/nyanza_pfb/final/``. ``CLOCK_SLEW_PARASITICS=build/signoff/nyanza_pfb/parasitics``
takes those of a sign-off run instead, and ``CLOCK_SLEW_DEF`` names another
layout. The check also fails on a missing file, a corner without parasitics, a
clock net pin that a corner's parasitics leave unannotated (but the driver of
a net without loads, such as a spare leaf buffer, which has no wire), a mode or corner
without a flop or buffer clock pin, an unread line of the session's table, an
openroad exit other than 0 and a run over 15 minutes.

Sign-off does not hold this limit for us. Its electrical check read the same
SDC on the layout of the sign-off run of e69c50d and passed, while this check
found that layout's trunk at 0.30 ns.

- It does not judge data pins, which sign-off's electrical check does, or the
  insertion delay of the trees, which its clocks check judges.
- Seen to fail: on the layout of the sign-off run of e69c50d, whose trunk
  buffer ``clkbuf_1_0__f_clk_core`` drives about 290 fF. With the flow's
  parasitics four pins were over at the slow corner in each mode, worst
  ``clkbuf_2_0__f_clk_core/A`` at 0.274 ns. With those of its sign-off run
  that pin read 0.296 ns, and 0.214 ns at the typical corner.
- Seen to fail: on the current layout with copies of the SDC at 0.15 ns
  (``clk_core``, ``clkbuf_0_clk_core/A``, a clock gate and the subtree root
  behind it, four pins in each mode), on SDC copies without the limit, on a
  limit written with a variable, with the typical parasitics left out, with a
  missing SPEF, with a typical SPEF cut after 20 MB (openroad stopped on a
  syntax error and exited 1), and with the fast corner's SPEF taken from
  another layout (9,002 clock pins unannotated).

Clock skew
----------

The same script holds the clock skew to release 1.1's sign-off figure of
0.228 ns (``CLOCK_SKEW_LIMIT``). It runs ``scripts/check_clock_skew.tcl`` in
openroad once a corner, with that corner's Liberty and parasitics alone, on
the functional SDC with clocks propagated, and reads the latest arrival at
the clock pin of every scan flop. The spread of those arrivals for each clock
at each corner must stay within the limit. A session a corner is needed
because with several corners loaded the arrival read is the latest of them.
The check fails on an unread line or a corner without arrivals.

On the layout with spare cells and the sign-off parasitics of its probe the
check read 0.173, 0.180 and 0.193 ns at the slow, typical and fast corners,
where sign-off's clocks check gave 0.165, 0.172 and 0.184 ns and reports the
largest. Our figure runs about 0.009 ns above sign-off's.

- Seen to fail: with ``CLOCK_SKEW_LIMIT=0.15`` on that layout, at all three
  corners (``clock skew over 0.150 ns: slow clk_core 0.173 ns, typical
  clk_core 0.180 ns, fast clk_core 0.193 ns``).

Open values
-----------

The RTL may leave no value for synthesis to choose, so that an ECO's
synthesis agrees with the layout's on every cone that the change does not
touch. ``make open_values`` checks this twice:

- Synthesis runs again with every value that the language leaves open fixed
  as the design is read, and the two netlists must be proved equal, register
  by register, by the equivalence tool (``tools/compare_netlists.sh``). Only
  its exit 0 passes.
- Yosys elaborates the RTL (``scripts/open_values.ys``), sets every x bit once
  to 0 and once to 1, and proves the two copies equal at every register input
  and output with ``equiv_simple``. An unproven bit fails.

The second cannot see an x whose effect shows only for mixed values of
several x bits, and the first covers that case. Both ran in about half a
minute on the RTL of da7b1fb and passed.

- Seen to fail: on the RTL of 4bfeee5, before the FIR's history read was
  defined. The netlists differed at 48 ``u_fir.broadcast_tap`` data pins, and
  the RTL check left 144 ``broadcast_tap`` bits unproven.

Port comparison
---------------

Release 2.0 keeps release 1.4's function while its pipeline is rebalanced
for 160 MHz, and the latency stays 1,067 cycles where the paths allow.
``make compare_ports`` runs release 1.4's RTL and the current RTL side by side
under the testbench and compares their east and north outputs at every edge
of their clocks.

- The reference is exported from git: ``rtl/`` and ``design.json`` of the
  commit ``PORTS_REFERENCE`` (d81e739, the release 1.4 build), with that
  commit's ``eco/rtl.patch`` applied by ``patch -p1`` where it has one. The
  candidate is a copy of ``PORTS_CANDIDATE`` (``rtl/``), and
  ``PORTS_CANDIDATE_PATCH`` applies a patch to that copy. Each side is
  compiled in the order of its own ``design.json``.
- Each side runs the workload and host runs with their plusargs from
  ``design.json``, at 7.102 ns and at 6.25 ns (``+period_ns``). The eight
  simulations run four at a time (``PORTS_JOBS``), with the kit's cell and
  SRAM models and without the SRAM models' timing checks.
- The testbench is not changed. ``tests/ports/nyanza_pfb_port_bind.sv`` binds
  the port log of ``tests/ports/nyanza_pfb_port_log.sv`` into the block. It
  writes ``out_valid`` and ``out_record`` at every ``clk_core`` edge, and
  ``ahb_hreadyout``, ``ahb_hresp``, ``irq`` and ``ahb_hrdata`` at every
  ``hclk`` edge, as a register on the far side of the port would capture
  them. A line is written in every cycle, valid or not.
- ``scripts/compare_ports.py`` compares the two logs of each run edge by
  edge in four states, so an x against a 0 is a difference. It prints the
  first five spans of differences of each run and port group, then a table
  with the edges compared, the edges where the reference holds an x, the
  differences by port, and the records and wait states of both sides.

The check passes only when every log has its end line and consecutive
edges, all eight simulations exit 0 and end with ``BENCH PASS``, the reference
shows records and wait states in every run, and both logs of every run are
equal at every edge and end on the same edge.

One difference can be allowed, and only by name: ``PORTS_EAST_SHIFT=N``
compares candidate east edge ``e + N`` with reference edge ``e`` and lets the
runs end up to ``N`` edges apart. A new latency also shows on the north
ports, because ``LATENCY`` reads the new value and the host run starts some
transfers from the records. On a copy with one more output register and
``LATENCY`` at 1,068 (``tests/ports/east_register.patch``), the east ports
were equal with a shift of 1 and the north ports differed at 10 to 43 edges a
run, first at the ``LATENCY`` read (``0000042b`` against ``0000042c``). Those
differences must then be listed and explained in the run record.

Both sides start from x, and the host run's logs are the same with and
without ``+verilator+rand+reset+2``. ``out_record`` is x up to the first
record and ``ahb_hrdata`` is x after each coefficient write in the
coefficient load, about 7,700 ``hclk`` edges a run. An x on both sides
compares equal there.

.. list-table::
   :header-rows: 1

   * - run
     - east edges
     - records
     - north edges
     - wait states
   * - workload, 7.102 ns
     - 37,395
     - 6,144
     - 25,497
     - 6,973
   * - workload, 6.25 ns
     - 38,926
     - 6,144
     - 23,357
     - 6,959
   * - host, 7.102 ns
     - 39,525
     - 2,816
     - 26,949
     - 14,895
   * - host, 6.25 ns
     - 42,061
     - 2,816
     - 25,238
     - 14,476

The RTL of 6cb526a, after the fold, passed against d81e739 with no
difference at any edge. The whole target took 7 s with four runs at a time
and 18 s one at a time.

- It does not: compare ``scan_out`` or the other ten runs, start from
  Verilator's random state, or look at netlists, which the equivalence checks
  cover.
- Seen to fail: with ``tests/ports/read_data_on_reads.patch``, which loads
  ``ahb_hrdata`` on reads only and passes every run of the testbench, the
  north ports differed at 7,718, 7,706, 9,791 and 9,559 edges, first at
  ``hclk`` edge 39 of the workload run (x against ``0000042b``). With
  ``tests/ports/east_register.patch`` and no shift the east ports differed at
  12,289 edges in the workload runs and 5,633 in the host runs. The target
  also failed on a reference commit that does not exist, on a test that
  ``design.json`` does not name, and on a candidate log cut at 300,000 bytes
  (an unread line).

Spare cells
-----------

The spare groups (specification, "Spare cells") are checked twice. The
floorplan check of CI (``scripts/check_floorplan.py``, run by ``make all``)
reads the DEF of the spare stage, and ``spares_check``
(``scripts/check_spares.py``) reads the routed DEF with the insertion record
that the spare stage writes (``build/nyanza_pfb/reports/spares.txt``). Both
run the same rows, and ``spares_check`` adds the two clock rows, since the
spare stage's DEF has no tree yet:

.. list-table::
   :header-rows: 1

   * - row
     - passes when
   * - ``spare_groups``, ``spare_mix``, ``spare_type``
     - the layout has as many groups as were inserted, each with the mix of
       ``flow/config.tcl`` and as many ``sg13g2_tielo`` as its inputs need,
       and the count of each type is that mix times the groups
   * - ``spare_share``
     - the spare cells are 1.5 to 2.5% of the placed cells, fill and decap
       not counted
   * - ``spare_fixed``
     - every spare cell is fixed in place
   * - ``spare_reach``
     - the centre of every other placed cell lies within 150 um (Manhattan)
       of the centre of a group
   * - ``spare_ties``
     - every spare input is on a net driven by a ``sg13g2_tielo`` of its own
       group, with at most eight loads, and on no supply net, and no spare
       output drives anything, the ``sg13g2_tiehi``'s included
   * - ``spare_flops``
     - the clock, scan and reset inputs of every spare flop come from a tielo
       and its ``Q`` drives nothing
   * - ``spare_record``
     - every spare cell of the record is in the layout with its master, place
       and orientation, and the layout has no other spare cell
   * - ``spare_used``
     - with ``--used`` only: every used spare is in the record and in the
       layout with the master, place and orientation of its insertion, and is
       in use (an output drives a load or an input has left its tie)
   * - ``spare_leaves``
     - every unused spare flop has a leaf of the free-running ``clk_core``
       tree with a free load whose driver lies within 150 um of it,
       centre to centre
   * - ``spare_leaf_share``
     - the free loads within 150 um can be shared out so that every unused
       spare flop gets one of its own

The chain rows of the floorplan check leave the spare flops out.

The clock rows read the DEF alone. A leaf is a net driven by a buffer of
the tree (``clock_buffers``) that reaches the ``clk_core`` port through such
buffers only, so no clock gate lies on the way, and that drives no further
buffer of the tree. Its loads include register clock pins, or it has no
load at all (a spare leaf buffer of the clock mend stage). It has a
free load while it drives fewer than eight pins. The shares are found by
augmenting paths, each leaf offering as many loads as it has free.

After an ECO, ``spares_check`` gets the ECO's spare map (``SPARE_USED``), and
the first word of each of its lines that has the spare prefix names a used
spare. The used cells are counted apart. Each group is held to the mix less
its used cells, ``spare_type`` counts the unused cells of each type against
the mix times the groups less the used ones, and ``spare_share``,
``spare_ties`` and ``spare_flops`` look at the unused cells alone. Without
``--used`` the rows and their lines are those of the base layout. On the
release 1.4 layout the rows before the clock rows passed with 23 used cells,
978 unused (2.08% of 46,940 placed cells) and 1,714 spare inputs on their
ties.

- It does not: judge how an ECO could reach a group through the routing, or
  the timing of a spare cell once used.
- Seen to fail, the clock rows: on the routed release 1.4 layout, with its
  spare map, 25 of the 75 unused spare flops have no free leaf within
  150 um (the release 1.3 layout gives the same 25 of 77):

  .. code-block:: text

     FAIL spare_leaves           75 spare flops, 154 clk_core leaves, 141 with a free load (576 loads), nearest free leaf at most 462.2 um (spare_g73_sdfrbpq_0, clknet_leaf_36_clk_core), 25 beyond 150 um spare_g73_sdfrbpq_0 462.2 spare_g72_sdfrbpq_0 424.6 ...
     FAIL spare_leaf_share       50 of 75 spare flops get a free leaf load of their own within 150 um
     CHECK SPARES: FAIL (2 failed)

- Seen to fail: ``make check_floorplan_without_group`` removes group 40
  (``SPARE_GROUP``), above the coefficient memory, from a copy of the spare
  stage's DEF with ``scripts/remove_spare_group.py`` and runs the floorplan
  check on it. The target passes only when the check fails with a
  ``spare_reach`` line. It gave:

  .. code-block:: text

     FAIL spare_groups           76 groups, 988 cells, against 77 groups inserted
     FAIL spare_reach            60 cells beyond 150 um of a group, the farthest 210.2 um (u_detector.line_position\[0\]\[5\]$_DFF_P_ at 1040.4 727.6)
     FAIL spare_record           1001 cells in 77 groups inserted, 13 missing, 0 changed, 0 not inserted spare_g40_sdfrbpq_0 spare_g40_mux2_0 spare_g40_xor2_0
     FLOORPLAN CHECK FAILED: 3 failed

- ``spares_check`` failed on copies of the routed DEF without group 40 (the
  same three rows, 68 cells beyond reach), with ``spare_g12_nand2_0`` turned
  into ``sg13g2_nand2_2`` (``spare_mix``, ``spare_type`` and
  ``spare_record``), and with pin ``A`` of ``spare_g05_nand2_0`` taken off its
  tie (``spare_ties``, one input open).
- ``spare_ties`` first took a tie of either kind, so a copy of the routed DEF
  with ``spare_g00_mux2_0/S`` moved onto a net of its group's tiehi passed.
  It now fails on that copy: ``spare_g00_mux2_0/S on spare_g00_high, not on a
  low tie of its group; spare_g00_tiehi_0/L_HI drives spare_g00_high``.
- With ``--used``, seen to fail on the release 1.4 layout with a map that left
  out ``spare_g61_xor2_0`` (``spare_ties``: ``spare_g61_xor2_0/A on _128_,
  not on a low tie of its group; spare_g61_xor2_0/X drives
  eco_write_data_2``), and with a record that put ``spare_g63_inv_0`` 0.48 um
  east (``spare_used`` and ``spare_record``). On the release 1.3 layout it
  failed with a list naming ``spare_g99_inv_0`` (not in the insertion record)
  and with the release 1.4 map (all 23 cells not in use).

Results
-------

The clean run of release 1.1 (commit d8e1639, run record "Release 1.1")
passed all seven on its routed design, 7,594 flops with 175 register copies
in 99 clone sets: scan shift through chains of 1,072 flops (1,071 in chain 3)
and 91, no unknown value after reset, 24 loads at most on a datapath register
(314 before cloning), nothing on TopMetal2, 984 SRAM inputs clear of the
reset, the worst of 12,184 clock-tree pins at 0.181 ns at the slow corner
with the sign-off parasitics (0.137 ns at a flop, 0.068 ns at an SRAM), and
equivalence with the RTL in 0.7 min after all 175 copies were merged.

The table below comes from the placed and stitched database of the release
1.0 RTL (``build/nyanza_pfb/place_stitched.v`` and ``.def``, 7,698 flops, 171
register copies in 94 clone sets) and from the routed GDS written from it.
Two builds of that database gave the same figures.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
     - run time
   * - ``scan_sim``
     - PASS
     - chains of 1,087, 1,086, 1,087, 1,087, 1,087, 1,086, 1,087 and 91 flops,
       each measured at its reported length with no wrong bit
     - 5 s
   * - ``xcheck``
     - PASS
     - 804 ``clk_core`` and 544 ``hclk`` samples, no unknown value
     - under 1 s
   * - ``equivalence``
     - PASS
     - 171 copies of 94 registers merged, then proved equal to the RTL
     - 0.4 min
   * - ``fanout_check``
     - PASS
     - most loads on a datapath register 24, at the limit, and none left out
       (before cloning 322)
     - 2 s
   * - ``tm2_check``
     - PASS
     - no shape on TopMetal2
     - 2 s
   * - ``clock_slew_check``
     - PASS
     - on the routed layout of the first build to the limit: worst 0.193 ns
       at the slow corner (``clkbuf_0_clk_core/A``, behind the ``clk_core``
       port), 0.088 ns at a flop, 0.056 ns at an SRAM, none of the 11,226 pins
       over in either mode
     - 35 s

The routed netlist and DEF (``build/nyanza_pfb/final/``) give the same scan
and fanout results, with the clock tree in place. The routed netlist also
passes the equivalence check in 0.4 min. Its copies are fed through the clock
tree, hold buffers and repair buffers, and all 171 are merged. The checker
leaves out one antenna cell, which only loads a net.

The synthesized netlist passes in 0.4 min as well, with no copy to merge
(``make equivalence CHECK_NETLIST=build/nyanza_pfb/synth/nyanza_pfb.v``).
The whole target, synthesis included, takes under half a minute on each
netlist. The copy check alone takes 4 s.

Without the merge, the checker used up its search budget on the placed
netlist at 2,484 s and named the 171 copies among the registers without a
partner. Jobs of the synthesized netlist against the placed one, under the
modes replace, reset and settled, ended the same way after 2 to 9 minutes.

The ECO's layout
----------------

``make eco_own_checks`` runs the same checks on the final layout of an ECO
while ``eco/design.json`` exists, against the patched RTL. The metal-only ECO
of release 1.4 adds no cell, so the clone records and the spare insertion
record are those of the base layout. It passes the ECO's spare map and
``eco/spare_registers.txt`` to the scan, spare and equivalence checks, and
times the clock slew on the parasitics of the ECO's sign-off run unless
``ECO_SLEW_PARASITICS=`` takes the ECO stage's own extraction.

The ECO joins two spare flops into chains in metal, so its chain report is
traced from its netlist. ``scripts/trace_chains.py`` follows every chain from
its ``scan_in`` port through ``SCD`` pins to its ``scan_out`` port, looking
through buffers, delay cells and inverters, which it takes from the slow
Liberty as the cells with one input whose output function is that input or
its complement. The clock of each chain is the port behind the clock pins of
its flops, through the tree and the clock gates. It writes the report in the
stitch stage's form, with the names of the layout database, and
``make eco`` runs it into ``build/nyanza_pfb_eco/reports/scan_chains.txt``.
It fails, and writes no report, where a net reaches no scan input or output
or several, where a flop is reached twice, where one chain holds flops of two
clocks and where a path between two flops inverts.

On the routed netlist of release 1.3 the trace equals the stitch stage's
report byte for byte. 248 scan inputs there sit behind a buffer, delay cell
or inverter, 78 of them behind the second inverter of a pair. On release 1.4
chains 5 and 6 grow from 1,077 to 1,078 flops, with ``spare_g63_sdfrbpq_0``
after ``u_host.u_regs.shift_fm[7]`` and ``spare_g62_sdfrbpq_0`` after
``u_host.u_core.state[1]``. The trace takes 3 s.

- Seen to fail: on a copy of the ECO netlist with the hold buffer behind
  ``scan_in[0]`` turned into an inverter (``chain 0: inverting path from
  scan_in[0] to u_input.port_sample\[0\]$_DFFE_PP_``), and on a copy with
  the ``SCD`` of ``spare_g63_sdfrbpq_0`` moved to chain 6 (chain 5 stops
  after ``shift_fm[7]`` and chain 6 reaches two flops).

We ran ``make eco_own_checks ECO_SLEW_PARASITICS=`` on the release 1.4 ECO,
built from 4fa57f0 on a base whose routed netlist has the SHA-256 of the
record "Release 1.3". The clock slew was read on the flow's extraction,
because no sign-off run of the ECO was at hand. The target took 205 s with
the ECO's GDS stream and ended ``own_checks: 7 passed, 1 failed``.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - ``scan_sim``
     - PASS
     - chains of 1,077, 1,077, 1,077, 1,078, 1,077, 1,078, 1,078 and 93
       flops, each measured at its length with no wrong bit
   * - ``xcheck``
     - PASS
     - 804 ``clk_core`` and 544 ``hclk`` samples, no unknown value
   * - ``fanout_check``
     - PASS
     - 7,635 register outputs, most loads 24
   * - ``tm2_check``
     - PASS
     - no shape on TopMetal2
   * - ``clock_slew_check``
     - PASS
     - worst 0.162 ns at the slow corner (``clkbuf_leaf_71_clk_core/A``),
       skew of ``clk_core`` 0.155, 0.113 and 0.118 ns at the slow, typical
       and fast corners on the flow's extraction
   * - ``sram_pins_check``
     - PASS
     - 984 SRAM inputs from flops without a live reset or from ties
   * - ``spares_check``
     - PASS
     - 23 used cells, 978 unused
   * - ``equivalence``
     - FAIL
     - not equivalent at ``irq`` in frame 630 of the checker's trace, after
       2.0 min

The equivalence failure was a fault of that first map, not of the check. It
built the capture enable as ``spare_g63_nor2_0`` of ``_493_`` and
``u_sequencer._120_``, taking ``_120_`` as the complement of ``RUN``. In the
netlist ``_120_`` is the NAND of ``RUN`` and ``u_sequencer._119_``, which is
low when the detector and the clear are idle and no frame is in flight, the
condition on which the sequencer leaves ``DRAIN``. In the first cycles of
``CAPTURE`` that condition holds, so the layout's enable stays low while the
RTL's ``capture_enable`` is high, and ``IRQ_STATUS`` bit 2 misses the capture
start. The checker named ``u_sequencer._290_`` to ``_292_`` as suspects. A
copy of the netlist in which ``spare_g60_inv_0`` inverts ``RUN`` (``net9431``)
into that NOR's ``B`` pin was proved equal to the patched RTL in 0.8 min.
Sign-off's ``equiv`` had found the same fault, and the map of 0f5d16b takes
``RUN`` from its register through ``spare_g47_inv_0``. On that ECO all eight
checks pass, the equivalence job in 0.8 min; the figures of the release run
are in the record "Release 1.4".

On release 3.1 the clean run of eadb042 ran ``make eco_own_checks`` on both
ECO layouts, with the clock slew read on each ECO sign-off run's parasitics,
and each ended ``own_checks: 9 passed, 0 failed``. The scan shift ran every
chain at its traced length (chains 0 and 4 of the full-size block and 0 and 5
of the compact one flop longer), the spare check counted 25 and 23 used
cells, and the equivalence job proved each ECO netlist equal to the patched
RTL with the used spare flops named from ``eco/LAYOUT/spare_registers.txt``.

Spare map of release 3.1
------------------------

``scripts/eco_clip_map.py`` writes each layout's spare map of release 3.1
and checks it before it writes it: it applies the map to the base layout's
netlist in memory, names the two used spare flops as their RTL registers
(``eco/LAYOUT/spare_registers.txt``), and compares the next state of both
new registers and of ``response_rdata[2]`` with the patched synthesis on
8,192 random patterns. It also fails where a net that gains a load has more
than eight. It is a screen before the router runs, not a proof: sign-off's
equivalence and the project's own prove the routed netlist.

- ``make eco_map`` writes the map again into the ECO folder, and ``make
  eco_map_check`` fails where it differs from the committed one, so that a
  committed map always comes from the committed script and base.
- ``make eco_map_cases`` runs the check on the committed map, which must
  pass, and on a copy whose clip flop takes the clip event in place of the
  saturate of either channel, which must fail with ``DIFFERENT`` at
  ``u_fir.out_clipped``. Both layouts' cases pass (38 s each).
- Seen to fail while the script was written: on a first map with
  ``u_fir._2552_`` and a response load net at nine loads (the fanout line
  was added after sign-off's electrical check found them), and on the
  corrupted copy above.

GDS XOR
-------

A metal-only ECO must leave every base mask of the release it starts from as
it was. ``make gds_xor`` compares the ECO's GDS (``GDS_XOR_NEW``, by default
``build/nyanza_pfb_eco/final/nyanza_pfb.gds``) with the base release's
(``GDS_XOR_OLD``, ``build/nyanza_pfb/final/nyanza_pfb.gds``) and writes its
report to ``build/nyanza_pfb/checks/gds_xor.txt``. It is not one of
``own_checks``, because it needs two builds, and ``make signoff`` runs it
after the ECO's own checks.

``scripts/gds_xor.py`` reads both files with KLayout and compares every
layer/datatype that either file holds. The polygons of the whole hierarchy
are compared by XOR in KLayout's deep mode: the top cell's own wires, the via
instances, the standard cells and the SRAM macros. Texts are compared by
string and position. Every layer/datatype is named from the kit's KLayout
layer properties, read at run time, as ``Group.purpose`` (``Metal2.pin``).
The group decides whether a layer may change, so the pin, label and text
datatypes of a metal go with that metal. ``GDS_XOR_ALLOWED`` lists the groups
that may change. A metal-only ECO may change Metal1 to Metal5 and Via1 to
Via4. Release 1.4 was routed on Metal2 and Metal3, so its list was Metal1 to
Metal3 with Via1 and Via2. Release 3.1 takes branches of source nets that
have upper wires on Metal4 and Metal5, so its list is Metal1 to Metal5 with
Via1 to Via4, and the check fails on Cont, the base layers, TopVia1 and the
top metals, and on any cell placement.

The placements in the top cell are compared separately, by instance name:
master, position and orientation. A master that holds only metal and via
layers is a via, and its placements are left to the layer comparison, so an
ECO may add and remove vias on the allowed layers.

The report has one line for each layer that differs, with its name, GDS
layer/datatype, the number of shapes in the XOR result and the number of
shapes through the hierarchy in each file. Below it are the instance changes
and the verdict. The check fails when:

- a layer outside the allowed groups differs (any base layer, Cont, TopVia1,
  TopMetal1 or TopMetal2 under the default list),
- a standard-cell or SRAM placement is added, removed, moved, turned or
  given another master,
- a file is missing or unreadable, has no single top cell, or holds a
  layer/datatype that the layer properties do not name, or an allowed group
  is not in them.

``make gds_xor_cases`` runs the check on release 1.3's GDS against itself and
against copies that ``tests/gds_xor/edit_gds.py`` makes with one change each,
and passes only when every case gives its own verdict. Its first run passed
with these results:

.. list-table::
   :header-rows: 1

   * - new GDS
     - verdict
     - lines of the report
     - run time
   * - the same file
     - PASS
     - no layer differs
     - 88 s
   * - flop ``u_detector.clear_address[2]$_DFFE_PP0P_`` moved 0.48 um to
       the right
     - FAIL
     - the instance move, and Activ, GatPoly, Cont, pSD and NWell, with
       Metal1 and its pin and text datatypes allowed
     - 132 s
   * - a Metal2 box of 0.2 by 10 um added in the top cell
     - PASS
     - ``Metal2.drawing 10/0`` with 2 shapes in the XOR (the box crosses a
       wire), 1,978,053 and 1,978,054 in the files
     - 76 s
   * - the same copy with Metal2 left out of the allowed list
     - FAIL
     - ``Metal2.drawing 10/0`` not allowed
     - 72 s
   * - one TopMetal1 strap moved 1 um
     - FAIL
     - ``TopMetal1.drawing 126/0`` not allowed
     - 71 s
   * - an Activ box added inside ``sg13g2_inv_1``
     - FAIL
     - ``Activ.drawing 1/0`` with 4,603 shapes in the XOR, one for each
       placement of the cell, and no instance change
     - 71 s
   * - a box on 255/0
     - FAIL
     - no name for layer 255/0
     - 2 s
   * - a missing file
     - FAIL
     - no GDS at the path
     - 1 s

The run times are wall time while other jobs ran on the machine. The check
uses one core for most of the run and about 0.6 GB. The same XOR on
flattened polygons alone took 265 s and 2.7 GB for the file against itself.

- It does not: compare the properties on shapes (the net names on wires),
  see a shape that only repeats geometry already drawn on its layer, or
  compare instances below the top cell other than through their geometry.

Release sums
------------

``scripts/handoff_files.py --check RECORD`` holds build files to the SHA-256
sums in a release record's table. In release 1.2 ``make signoff`` held the
rebuilt release 1.1 netlist to the record "Release 1.1" this way before it
signed anything off. From release 1.3 no earlier database is rebuilt, and the
check is run by hand.
The check was seen to fail on the rebuilt release 1.1 GDS, whose sum differs
from the record's, on a file the record does not list and on a missing
record. The GDS differs only in the creation dates that the stream writes
into its library and cell headers. With those 24 bytes a header zeroed, two
streams of the same DEF gave the same sum, and so the GDS is not held to the
record.

Patch finder
------------

``make eco_changes`` runs the patch finder of release 1.2
(``scripts/eco_patch.py``) on the base layout's netlist and the patched
synthesis, and lists the registers whose next state differs. It compares
them on 8,192 random patterns and, where a cone has 22 inputs or fewer, on
every input combination. It is a cross-check of the spare map, not a proof.
On release 1.4 it lists ``irq_level`` and ``response_rdata[2]`` as changed
and the two new registers, and misses ``response_rdata[1]``: a register read
of ``STATUS`` while capturing is too rare for the patterns, and the cone has
more than 22 inputs. The equivalence job and sign-off's ``equiv`` prove the
whole netlist. In release 1.2 the enumeration was seen to fail: with truth
tables cut to 8,192 rows it passed a layout decode of the hop that ignores
the history-full flag.

Capture status in the testbench
-------------------------------

Release 1.4 adds ``STATUS.CAPTURING``, ``IRQ_STATUS`` bit 2 and
``IRQ_ENABLE`` bit 2. The bench tests them from the interface specification
("Capture status (release 1.4)") through ``eco/tb.patch``, which make applies
to a copy of the release 1.3 bench, so ``tb/`` stays release 1.3's and the
bench keeps its twelve runs. The patch also turns the release 1.3 reads of
these bits, which expected 0, into reads of their new values.

The bench follows the capture window of each session from the ``CTRL``
writes it sees completed. A ``STATUS`` read in any run must show
``CAPTURING`` at 0 if it lands within 250 cycles of the ``RUN`` write being
taken (or of the last record of a frame in flight), after a write that clears
``RUN`` has completed, or after a core reset. It must show 1 from 302 cycles
after the ``RUN`` write completed until a clearing write is taken. Between
those bounds either value passes.

.. list-table::
   :header-rows: 1

   * - run
     - tests of the new bits
   * - ``fm``, ``am``
     - 17 probe sessions in the case's mode and a session stopped in its
       start-up, then the case's session: its first captured sample in
       ``HISTORY[0]``, the event masked, unmasked and masked again, a write
       of 1 to every other bit, write-1-clear with the read-back, a ``RUN``
       write in the session, one event in the session and ``CAPTURING`` at 0
       after the stop
   * - ``restart``
     - one event at each capture start, none after a stop, none for the
       session stopped before capture or the one stopped while the last frame
       drains, ``CAPTURING`` at 0 while the quick restart waits for the frame
       in flight
   * - ``resets``
     - ``hresetn`` alone in mid-session keeps the three bits, read in the
       first ``hclk`` cycle after it, and ``irq`` comes back; ``rst_core_n``
       alone and both resets in mid-session clear them, read as 0 in the first
       cycle after
   * - ``host``
     - ``IRQ_ENABLE`` holds three bits, ``CAPTURING`` ignores a write, bit 2
       cleared alone, no event from the ``MODE`` writes with ``RUN`` set

A probe session offers samples from its ``RUN`` write on, each numbered over
the run, and clears ``RUN`` a few samples after capture starts. The history
then names the first captured sample, and the samples on either side of it
place the first capturing cycle within five or six cycles. The probes start
their samples at six different phases. Against that window the bench checks:

- no sample of the detector clear is captured, and every sample 300 cycles
  after the write is;
- ``STATUS`` read back to back shows 0 before the window and 1 after it;
- ``irq`` rises at the third to fifth ``hclk`` edge after the first capturing
  cycle begins, 2.4 to 4.4 ``hclk`` periods after it;
- the samples after the clearing write lands are not captured, and those
  before it are;
- after write-1-clear, ``irq`` is low once the read-back completes.

In 15 of the probes a clear of bit 2 is issued at steps of two cycles across
the capture start (odd steps in the AM run). A clear that completes before
the window must leave the bit set, and one taken after it must leave it
clear. In each run 4 clears came before, 7 overlapped the window and 4 came
after.

The patch also changes one release 1.3 test. In six of the seventeen
``hresetn`` trials of the ``resets`` run the reset cuts a coefficient read
early in its wait, and a coefficient read is now the first transfer after it,
ahead of the register write. A stale acknowledge of the cut read then
returns the wrong tap. This catches control mutant 90 of the run record
"Mutant survivors of release 1.3", which no release 1.3 run could reach.

We ran the twelve runs in the simulator on 34 wrong copies of the patched
RTL, none of them committed. Each new check failed on at least one copy, and
32 copies failed at least one run. Two passed every run: the event one cycle
late, and a clearing write that wins over the event in its own cycle. The
bench sees a write land and capture start only within the windows above, so
it cannot tell an event that meets a clear in one cycle from one a cycle
earlier. Of the 11 to 13 probes of a run in which ``irq`` rises, an event
two cycles late failed the bound in one and an event four cycles late in six
or seven.

No run sets ``RUN`` again while the detector clear of a session stopped in
its start-up still runs. The sequencer then starts capture when that clear
ends. On a copy of the ``fm`` run with that sequence the first sample was
captured 153 cycles after the new write was taken, which the bench's
256-cycle bound refuses.

Not checked
-----------

- The scan check does not cover capture or the timing of the shift paths.
- The equivalence job leaves glitches and clock crossings unjudged, because
  the clock-crossing rule is off with two clocks.
- The register map of the used spare flops is not proved. The checker pairs
  registers by behaviour, and the mended copy above passed with the two
  registers of the map swapped, as it did with no renaming at all.
- A register copy without a reset is taken as equal to its register only from
  the first clock edge that reaches both.
- Clock slew is read on the flow's extraction unless a sign-off run's
  parasitics are named.

SRAM pins and the core reset
----------------------------

``rst_core_n`` is asserted asynchronously. If it cleared a register that
drives an SRAM address, data, mask or enable pin, the pin could change inside
the macro's setup or hold window and corrupt a stored word, which neither
timing analysis nor RTL simulation shows. The SRAM wrappers therefore give
their pin registers no reset. ``scripts/check_sram_pins.tcl`` holds the layout
to that: it walks back from every ``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN``,
``A_WEN`` and ``A_REN`` pin through buffers and inverters to the driving
cell, which must be a tie or a flop whose ``RESET_B`` traces back to a tie
high cell.

On the routed database all 984 SRAM inputs pass. It was seen to fail on a
copy of the routed DEF in which the ``RESET_B`` pin of
``u_fir.u_coefficients.pin_address[5]`` was moved onto the sequencer's reset
net: it named that pin and ended ``CHECK SRAM_PINS: FAIL (1 of 984 SRAM
inputs)``.

Stage slack and clone tables
----------------------------

Two scripts turn a finished run into tables for the run records. They judge
no limit, but they fail like a check: a missing file or report section, a
line they cannot read, or figures that do not add up end them with ``FAIL``
and exit 1, and no table is written.

``scripts/stage_slack.py RUN --out FILE`` reads the timing facts of the
sign-off run ``RUN`` in the functional mode at the slow corner
(``timing/func/slow_1p08V_125C/sta.tsv``). ``make records`` writes the two
tables once for each grade, from that grade's sign-off run, and ``--grade``
names the grade in the titles. The file must end with its
``end`` line, and its worst slack must equal the least of its slack lines.
Every setup and recovery endpoint is sorted into a pipeline stage group. A
path whose two ends sit on different clocks is a crossing, and every other
endpoint must match exactly one pattern on the RTL register names, so an
endpoint left over or claimed twice fails. A group without endpoints in the
mode is listed as such. The five worst setup endpoints at the slow corner and
the five worst hold endpoints at the fast corner are then looked up in
``setup.rpt`` and ``hold.rpt`` and digested. A path that the report does not
hold is listed as missing.

``scripts/clone_table.py`` reads the clone stage report
(``reports/clones.txt``) and holds its table rows and copy lists to its
summary line. The loads of every register and copy in the final DEF come
from ``scripts/check_fanout.py``, so a copy missing from the layout fails.
``--routed`` adds the slack of the ECO stage, and ``--signoff-run`` times the
outputs of every register and copy on that run's layout and parasitics with
``scripts/register_slack.tcl``, under the function SDC of the run's grade
(``--grade``). The slack before and after cloning and at the ECO stage is
the flow's, which times the fast grade in both tables.

- They do not: judge slack or fanout against a limit, which the sign-off and
  ``fanout_check`` do, or sort hold endpoints into stage groups.
- Seen to fail: the stage table on a copy of the slow timing facts cut at
  5,000,000 bytes (an unread slack line at line 22,935), on the same file
  without its last line (no end line), on a copy with one extra endpoint
  ``u_fir.spare_tap[3]`` (it matched no stage group), on a run without
  ``setup.rpt``, and on a ``setup.rpt`` cut after 500 lines (a path without
  its slack). In the shift mode a first, wider pattern for the core reset
  input also claimed a clock gate enable fed from ``rst_core_n``, and the
  script stopped on the two matches.
- Seen to fail: the clone table on a report cut after 120 lines (the copy
  lists named fewer registers than the table), on one that gave
  ``u_fir.read_pipe[6]`` 7 copies instead of 8 (170 against the summary's
  171), and on a missing DEF. The timing script ended with exit 1 on a
  register name that the layout does not hold.

Power breakdown
---------------

``scripts/power_breakdown.py`` sorts a power figure at the typical corner
into the classes that a power recovery works on. It reads a table of power by
instance (columns ``instance``, ``cell``, ``internal_w``, ``switching_w``,
``leakage_w`` and ``total_w``), the toggle rate and static probability of
every pin on the workload, and the DEF of the same layout. It writes four
tables in reStructuredText (``--out``) and a summary on stdout:

- power by class, with the count and the mean power of a register,
- power by unit (first level of the hierarchy) and class,
- the 30 register groups that take the most power,
- the reads and writes per frame of each SRAM on the workload, beside those
  that the frame schedule needs in 704 cycles.

.. list-table::
   :header-rows: 1

   * - class
     - rule
   * - clock-tree buffers
     - a buffer or inverter that drives a net marked ``USE CLOCK`` in the DEF
   * - clock gates
     - ``sg13g2_slgcp_1`` and any other gating cell
   * - free-running registers
     - a flop whose ``CLK`` toggles at the full rate of ``clk_core`` or
       ``hclk`` (within 0.5%)
   * - gated registers
     - every other flop
   * - lockup latches
     - latch cells
   * - data buffers
     - buffers, delay cells and ties off the clock nets, and the inverters
       that repair adds at the top level
   * - SRAM macros, decap and fill
     - by cell
   * - logic
     - every other cell

The frame rate of the workload comes from ``out_valid``. It is high for one
core cycle per record and 256 records make a frame, so its static
probability times 140.8 MHz over 256 gives frames per second. Its toggle rate,
two per record, must agree within 2%. The SRAM pins are driven by the wrapper
registers, so ``A_MEN`` is high for one core cycle per access and ``A_WEN`` for
one per write. The detector state memory runs on a gated clock, which stays on
for a cycle after its last access, so the same count holds there.

The script fails, and writes no table, on a missing file, a missing column,
an unread line, a row whose three parts do not add up to its total, an
instance that the DEF does not hold (or the reverse), a flop without ``CLK``
activity, an SRAM without ``A_CLK``, ``A_MEN`` or ``A_WEN`` activity, an SRAM
that the table of needed accesses does not name, a clock port that does not
toggle at its rate, and totals of the classes or units that differ from the
sum of the table. ``--expect-mw`` also holds the total to a figure rounded to
0.1 mW. A DEF without clock nets fails unless ``--no-tree`` says that the
layout has no tree yet.

``make power_breakdown_check`` runs the script on the small cases in
``tests/cases/power_breakdown/``, which must pass at 9.0 mW, and on a bad copy
of each input, which must stop with its own reason:

.. list-table::
   :header-rows: 1

   * - bad input
     - verdict
   * - power table without ``switching_w``
     - ``missing column switching_w``
   * - row of ``hold1`` with 0.3 mW against parts of 0.2 mW
     - ``hold1 internal, switching and leakage do not add up to its total``
   * - activity line of ``out_valid`` with one figure
     - ``activity_unread.tcl:3: unread line``
   * - activity without the clock pin of a gated flop
     - ``no activity for u_fir.tap[1]$_DFF_P_.CLK``
   * - good inputs held to 9.5 mW
     - ``the table adds up to 9.000 mW, not 9.5 mW``

The first version of the case list expected the wrong file name in the third
reason and the target failed with ``CHECK POWER_BREAKDOWN: FAIL (1 cases)``.
On the data of the sign-off run of c65dc73 the script also stopped on an
activity file cut at 6,000,000 bytes (an unread line at line 82,945) and on a
power table cut to 99,999 rows (the DEF holds 136,439 components).

- It does not: tell a clock-tree buffer from a data buffer in a DEF whose
  clock nets are not marked, or count host accesses to the SRAMs apart from
  the schedule's.

Power estimate
--------------

``make power_estimate`` gives the power of a layout stage on the workload at
the typical corner, so that a change can be judged before routing. The stage
is the clock tree by default, and ``POWER_STAGE`` selects ``place_stitched``,
``route`` or ``eco``. Its files go to ``build/nyanza_pfb/power/STAGE/`` and each
step prints its time:

.. list-table::
   :header-rows: 1

   * - step
     - tool
     - work
   * - ``inputs``
     - the router, through ``flow/power_inputs.tcl``
     - opens the stage database, writes its netlist without the cells that
       have no signal pin and, before routing, the flow's own placement
       estimate of the parasitics as SPEF, with the clocks propagated
   * - ``simulation``
     - the simulator
     - runs the testbench with ``+test=workload`` on that netlist with the
       kit's cell and SRAM models and no delays, and writes the activity of
       the netlist's nets as SAIF. The run must end ``BENCH PASS``.
   * - ``pins``
     - ``scripts/saif_pins.py``
     - gives every cell pin the activity of its net in the stage DEF and
       writes a SAIF by cell and pin and the activity file of the breakdown.
       A net or port of the DEF that the simulation lacks fails.
   * - ``power``
     - OpenROAD, through ``flow/power.tcl``
     - reads the typical Liberty of the cells and SRAMs, the stage DEF, the
       functional SDC and the SPEF (the nominal extraction for ``route`` and
       ``eco``), propagates the clocks after the tree, annotates the SAIF and
       writes the power of every instance. A pin left without activity fails.
   * - ``breakdown``
     - ``scripts/power_breakdown.py``
     - writes the tables above to ``breakdown.rst``

Three things shaped these steps. The simulator writes the nets of each
module scope but none of the kit's cells, so a SAIF of the netlist alone
annotated only the ports, and the pins are filled in from the nets, which is
exact in a simulation without delays. OpenROAD cannot read the router's
database, so it reads the stage DEF. OpenROAD's own ``estimate_parasitics
-placement`` leaves out the nets of ideal clocks, which put the tree at 8.2 mW
against 10.3 mW routed until the clocks were propagated first. It then used
the platform's layer values and put the clock-tree stage at 50.75 mW with a
tree of 10.9 mW, so the estimate now comes from the router, which follows the
extraction rules of the route stage (Team tools, Parasitic estimates).

All runs below are on the release 1.0 build (commit c65dc73) with four
threads. The sign-off column is the sign-off run of that build, on the ECO
stage with its own extraction. SRAM power rests on the kit's typical Liberty
of the macros, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - class (mW)
     - place_stitched
     - cts
     - route
     - eco
     - sign-off
   * - clock-tree buffers
     - 0
     - 10.385
     - 10.322
     - 10.324
     - 10.148
   * - clock gates
     - 0.799
     - 0.134
     - 0.134
     - 0.134
     - 0.133
   * - gated registers
     - 11.062
     - 10.954
     - 10.978
     - 10.978
     - 10.963
   * - free-running registers
     - 15.027
     - 14.819
     - 14.810
     - 14.810
     - 14.761
   * - logic
     - 3.752
     - 3.805
     - 3.864
     - 3.864
     - 3.819
   * - data buffers
     - 0.621
     - 0.723
     - 0.945
     - 0.950
     - 0.952
   * - SRAM macros
     - 8.896
     - 9.060
     - 9.060
     - 9.060
     - 9.076
   * - decap and fill
     - 0
     - 0
     - 0.055
     - 0.055
     - 0.055
   * - total
     - 40.157
     - 49.879
     - 50.168
     - 50.176
     - 49.908
   * - run time
     - 46 s
     - 67 s
     - 72 s
     - 65 s
     -

The simulation takes 25 to 45 s of each run, the power step 13 to 24 s and
the rest under 10 s. The activity of the workload equals the sign-off run's
(the clock pins of ``u_fft.u_stage_3.delay`` toggle 5.22254e7 times a second
at a probability of 0.0927262 in both, and the frame rate is 90,365 a
second). On the same layout the estimate is 0.27 mW above sign-off, mostly in
the clock tree, whose wires the two extractions see differently. At the
clock-tree stage it is 0.29 mW below the routed figure, mostly because hold
repair adds 0.22 mW of buffers later and fill 0.055 mW of leakage. Before the tree the clocks are ideal and the
tree's 10 mW is missing, so ``place_stitched`` serves for the registers,
logic and SRAMs only.

- It does not: count glitches, since the simulation has no delays, or judge
  the figure against a limit. A net that is unknown in the four-state run
  counts as neither 0 nor 1, which lowers its static probability but not its
  toggles.
- The router's estimate as written to SPEF holds no parasitics for 2,943 nets
  driven by repair cells (``rebuffer*``) and 85 driven by ``fanout*``
  buffers, and OpenROAD lists their drivers as unannotated. These cells take
  0.648 mW with it, against 0.676 mW with OpenROAD's own estimate.
- Seen to fail: the pins step on the clock-tree SAIF with the routed DEF
  (2,041 nets of the DEF are not in the simulation), on a SAIF cut at
  2,000,000 bytes (an unread net line), and with a scope that the SAIF does
  not hold. The power step left 266 pins unannotated on a pin SAIF without
  the coefficient memory, and the target stopped there. The breakdown of
  ``place_stitched`` stopped on the missing clock nets until ``--no-tree``
  was given.

IR drop estimate
----------------

``make ir_estimate POWER_STAGE=eco`` (or ``route``) runs the power estimate
above and then ``flow/ir_estimate.tcl``: OpenROAD's static solver on each
supply net at the typical corner, with the workload activity of the estimate
and the standard grade's clock, at which the release figures are given. It
runs in the OpenROAD that sign-off runs and reads the DEF, whose solver models
the cells' supply pins along the rails; the layout tool's own solver, reading
the database, gave 3.36 mV on the same layout and put the worst point
elsewhere, so it is not used. The solver feeds each net from its pins, the
TopMetal1 straps, so the figure is the block's own share of the drop.
``scripts/ir_summary.py`` then gives the worst drop of each net and the
instances that drop most, with their power from the estimate.

On the release 2.0 layout (commit 7fe48bf) the estimate is 1.404 mV (0.117%)
on VDD at ``clkbuf_5_1_0_clk_core`` and 0.586 mV on VSS, against sign-off's
1.39 mV (0.116%) at the same buffer and 0.584 mV. The run took 6 minutes, of
which the solver 217 s.

- It does not judge the figure against a limit; sign-off's ``ir`` check does.
- Seen to fail: ``make ir_summary_check`` runs the summary on the small files
  in ``tests/cases/ir_summary/``, which must give 1.400 mV and 0.500 mV at the
  big buffer, and on a bad copy of each, which must stop with its own reason:
  a voltage file with another header, a voltage that does not parse, a line of
  five fields, a file with no instance, a power table without ``total_w``, and
  a missing file. The first version of the summary met the missing file with
  a Python trace and no reason, and the case failed until the summary named
  the file.

Hand-off views
--------------

``make views`` runs ``scripts/check_views.py`` once for each grade
(``views_standard`` and ``views_fast``), through ``scripts/run_check.sh`` like
the checks above, and each run ends with ``CHECK VIEWS``. It reads the views
in ``build/nyanza_pfb/views/``, the port slacks that the views sessions wrote
to ``build/nyanza_pfb/views_check/``, the routed netlist and DEF, and the
timing facts and extraction of the grade's sign-off run:
``build/signoff/nyanza_pfb`` for the standard grade and
``build/signoff/nyanza_pfb_fast`` for the fast grade, unless
``VIEWS_SIGNOFF_standard`` or ``VIEWS_SIGNOFF_fast`` names another. Both
grades share the abstract, the pin order and the models, and each has its
own hand-off SDC for every mode and corner. It passes when:

- every view opens with its line ``Generated by make views`` and holds no
  path of the build machine and no name of the tools, which the Makefile takes
  from the commands of the make include in ``tools/``,
- the abstract has the die size as its SIZE, every port as a pin exactly
  where the routed DEF has it, ``VDD`` and ``VSS`` on TopMetal1 only, and
  nothing on TopMetal2,
- the pin order lists every port once, at its DEF centre and layer,
- each hand-off SDC of the grade holds no ``source``, variable or arrival
  procedure, and the routed block timed with it gives the same slack at
  every port as timed with the grade's SDC of that mode,
- each model reads back with every port in its direction, a setup arc to
  every ``in_*`` port, a clock-to-output arc to every ``out_*`` port, and a
  setup and a hold arc from both clocks to ``scan_en``,
- the slow and fast models, in a top with the grade's functional hand-off
  SDC of their corner, give every port's slack, the insertion delay of each
  clock and every pin's capacitance close to the routed block and to the
  grade's sign-off run,
- the same models, in the top with the shift hand-off SDC of their corner,
  give every port's slack close to the routed block and to sign-off's shift
  mode, and time ``scan_en`` on both sides; a side whose worst path at the
  block lies under a ``set_max_delay`` or ``set_min_delay``, which a model
  does not carry, is compared by its paths outside them (the clock groups),
  which in the shift mode is ``scan_en``'s setup where its delay on one
  clock reaches the other clock's registers under the crossing bound,
- the fast clock-to-output is below the slow one everywhere.

The tolerances and the figures of the last run are in the integration notes
(View checks).

- It does not: compare the typical model with sign-off, compare a side
  under a path exception through the model (only by its clock groups), bound
  a slack from an input from below by sign-off's (sign-off lists only the
  worst path of each register), or look at the GDS, the netlist and the
  SPEF.
- Seen to fail, on copies of the views of the routed database of e69c50d,
  each with one fault, against its sign-off run:

.. list-table::
   :header-rows: 1

   * - copy
     - verdict
   * - slow model without the two clock-to-output groups of
       ``ahb_hrdata[0]``
     - ``CHECK VIEWS: FAIL (the slow model has no arc for ahb_hrdata[0] max,
       where the routed block has a slack of 4.0204 ns)``
   * - fast model copied in as the slow one
     - ``CHECK VIEWS: FAIL (ahb_haddr[0] max at the slow corner: slack 4.4420
       ns through the model, 4.2230 ns at the routed block)``
   * - abstract with the pin ``in_i[0]`` moved up by 0.84 um
     - ``CHECK VIEWS: FAIL (LEF pin in_i[0] is Metal3 0 167.48 0.72 167.68,
       the DEF has Metal3 0.000 166.640 0.720 166.840)``
   * - functional slow SDC with the west ``-max`` value 0.1 ns low, timed
       again
     - ``CHECK VIEWS: FAIL (in_i[0] max: slack 3.1512 ns with the mode's SDC,
       3.2512 ns with build/h_views/bad_sdc/views/nyanza_pfb_func_slow.sdc)``
   * - abstract with the layout tool's own header line put back under the
       first line
     - failed, naming the tool and the abstract
   * - sign-off run that does not exist
     - ``CHECK VIEWS: FAIL (no file
       build/signoff/nyanza_pfb/timing/func/slow_1p08V_125C/sta.tsv)``

Seen to fail on the rebuilt release 3.0 layout of the full-size block
(commit ce63b08), against a sign-off run of ``--only timing``:

.. list-table::
   :header-rows: 1

   * - copy
     - verdict
   * - release 3.0's models, which have no ``scan_en`` arc
     - ``CHECK VIEWS: FAIL (.../nyanza_pfb_slow.lib has no setup arc from
       clk_core to scan_en)``
   * - fast shift hand-off SDC with ``scan_en``'s ``-min`` on ``clk_core``
       0.1 ns high
     - ``CHECK VIEWS: FAIL (scan_en min at the fast corner: slack 0.2633 ns
       through the model, 0.1655 ns at the routed block in the shift mode)``

Before the clock groups were compared, the compact layout failed with
``CHECK VIEWS: FAIL (scan_en max at the slow corner: slack 17.3526 ns
through the model, 17.1091 ns at the routed block in the shift mode)``: the
block's worst ``scan_en`` setup path there starts from its ``hclk`` delay and
ends at a ``clk_core`` register under the crossing bound, and clk_core's own
group gives 17.3521 ns.

The insertion delay rule holds the model's late clock tree path to the
latest register arrival at sign-off within 2% of the mean, and its early one
between the earliest register and 15% of the mean ahead of it, since the
earliest clock pin is an SRAM's. A copy of the compact's slow model with the
``clk_core`` late clock tree path 0.2 ns later failed with ``CHECK VIEWS:
FAIL (clk_core insertion delay at the slow corner: 1.9109 to 2.5587 ns
through the model, registers at 2.1916 to 2.3544 ns at sign-off)``.

Taking out only the first of the two clock-to-output groups of
``ahb_hrdata[0]`` passed, because the second, which the model writes for
early times, has the same delays within 1 ps.

A grade checked against the other grade's sign-off run fails at the first
port whose budget follows the core period. On the layout of release 2.0 with
sign-off runs of ``--only timing``: the standard grade against the fast run
gave ``CHECK VIEWS: FAIL (in_valid max at the slow corner: slack 2.2545 ns
through the model, 1.3993 ns at sign-off)``, and the fast grade against the
standard run ``CHECK VIEWS: FAIL (out_record[0] max at the slow corner: slack
1.7936 ns through the model, 2.6500 ns at sign-off)``. Both grades passed
against their own runs of ``--only timing`` and of ``--only slack``, the
smallest sign-off run that the check can read, since it writes the layout,
the extraction and the timing facts with the clock arrivals.

Reference views
---------------

Release 2.0 keeps release 1.4's outline, pins and pin order, so ``make
views_reference`` compares the new abstract and pin order with those in
``views/release_1_4/`` (``scripts/check_reference_views.py``, ending with
``CHECK VIEWS_REFERENCE``). It passes when:

- the pin order file equals release 1.4's line for line,
- the LEF SIZE is release 1.4's,
- the LEF has the same pins, each with the same direction, use and port
  shapes, layer by layer, to 1 nm.

Every other difference of the two LEF files is listed, not judged: antenna
figures and other statements of each pin, the header and macro lines, and the
obstruction shapes of each layer. The log gives one line for each kind, and
``build/nyanza_pfb/views_check/reference_differences.txt`` holds every line.

- It does not: compare the GDS, where the pin shapes are drawn, or the
  Liberty and SDC, which follow the new layout.
- Seen to fail: ``make views_reference_moved_pin`` moves the first pin
  shape of the built LEF by one Metal2 track (0.48 um) and must see the check
  fail, ``CHECK VIEWS_REFERENCE: FAIL (pin ahb_haddr[0] has 1 shapes, the
  reference 1; Metal2 RECT 465.500 1310.940 465.700 1311.660 in the new LEF,
  Metal2 RECT 465.020 1310.940 465.220 1311.660 in the reference)``. A copy
  with the SIZE 0.48 um narrower gave ``CHECK VIEWS_REFERENCE: FAIL (outline
  2098.080 x 1311.660 um, the reference has 2098.560 x 1311.660 um)``, and a
  pin order with ``in_q[2]`` moved by 0.48 um failed on its line 5.

Decap capacitance
-----------------

``scripts/decap_capacitance.py`` gives the figure of the specification's
power grid section. It counts the decap cells in a DEF and simulates each
decap cell's transistor netlist from the kit in ngspice at the supply and
temperature of each corner. It fails when ngspice is missing or prints no
capacitance, and when the DEF holds no decap cell. It was seen to fail on the
routed DEF of commit e69c50d, which has plain fill only:
``decap capacitance: FAIL (no decap cell in build/nyanza_pfb/final/nyanza_pfb.def)``.

Decap gaps
----------

The specification asks for decap wherever the fill rules allow it, and the
kit's narrowest decap cell, ``sg13g2_decap_4``, is four sites wide.
``scripts/check_decap_gaps.py`` (``make decap_check``) takes each row of the
DEF, takes out every placed cell but the fill and decap cells at its LEF
width, every SRAM and every placement blockage, and counts each free stretch
left as a gap. A gap fails when four of its sites or more hold no decap, as
plain fill or as nothing. The last line is ``CHECK DECAP_GAPS``.

- It does not: judge whether a decap cell under a blockage would be legal,
  or count decap by capacitance, which ``scripts/decap_capacitance.py``
  gives.
- Seen to fail: ``make decap_gaps_cases`` runs it on three one-row cases in
  ``tests/cases/decap_gaps/``. It passes on a five-site gap of one fill and
  one ``sg13g2_decap_4`` and must fail on a gap of fill cells alone and on an
  empty gap, each with ``CHECK DECAP_GAPS: FAIL (1 gaps could hold a decap
  cell, first 5 of 5 sites without decap at (1.44, 0.00))``.

Pin order of the compact
------------------------

The compact derivative keeps release 1.4's pins on each side in release
1.4's order at new positions. ``scripts/check_pin_order.py`` (``make
LAYOUT=nyanza_pfb_compact pin_order``) reads both pin order files, sorts each
side's pins along the edge, south to north or west to east, and fails where a
side holds other pins or another order. The floorplan check holds the placed
pins to the same order.

- It does not: judge positions, which are the compact's own, or layers.
- Seen to fail: ``make LAYOUT=nyanza_pfb_compact pin_order_swapped`` swaps
  the names of the first two west pins in a copy, fails if the copy equals
  its source, and must see ``CHECK PIN_ORDER: FAIL (west pin 1 is in_i[1],
  the reference has in_i[10])``.
