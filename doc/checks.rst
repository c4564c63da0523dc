Own sign-off checks
===================

The sign-off command judges timing, layout, function and the layout rules.
It does not trace the scan chains, run the RTL in four states, hold register
loads to the cloning target or look for TopMetal2, and the proof that the last
netlist of the flow equals the RTL has to run in CI, ahead of any layout
sign-off. We keep seven short checks of our own for these. Each is a make
target, and ``make own_checks`` runs all seven, goes on past a failure and ends
with a count.

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - passes when
   * - ``scan_sim``
     - stitched netlist, stitch report
     - every chain shifts a pattern to its ``scan_out`` in exactly its
       reported length
   * - ``xcheck``
     - RTL
     - no control output is unknown from the first clock edge after reset
   * - ``equivalence``
     - last netlist of the flow, clone records, RTL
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
the number of scan flops in the netlist. A flop without scan in the netlist
fails the check.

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

Synthesis is run again with its inner stages written as hints, and the RTL is
written as a reference with ``scan_out`` taken off. ``scan_out`` is also taken
off a copy of the netlist, where it becomes a plain wire. The job lists both
clocks, holds ``scan_en`` and ``scan_mode`` at 0, names both resets and leaves
the clock-crossing rule off. Crossings and glitches are therefore not judged
here. The checker runs in the real folder under ``build/nyanza_pfb/checks/``
with its inputs one folder below, because it refuses paths through the
``build`` link. Only a proof passes: a difference, no answer within the budget
(``EQUIVALENCE_BUDGET``, 3,600 s) or a refused input fails.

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
     - the shift enable is timed in shift mode at 25 MHz and buffered as a tree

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
clock net pin that a corner's parasitics leave unannotated, a mode or corner
without a flop or buffer clock pin, an unread line of the session's table, an
openroad exit other than 0 and a run over 15 minutes.

Sign-off does not hold this limit for us. Its electrical check read the same
SDC on the layout of the sign-off run of e69c50d and passed, while this check
found that layout's trunk at 0.30 ns.

- It does not: judge data pins, which sign-off's electrical check does, or
  the skew and insertion delay of the trees, which its clocks check judges.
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

Results
-------

These come from the placed and stitched database of the current RTL
(``build/nyanza_pfb/place_stitched.v`` and ``.def``, 7,698 flops, 171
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

Not checked
-----------

- The scan check does not cover capture or the timing of the shift paths.
- The equivalence job leaves glitches and clock crossings unjudged, because
  the clock-crossing rule is off with two clocks.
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
(``timing/func/slow_1p08V_125C/sta.tsv``). The file must end with its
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
``scripts/register_slack.tcl``.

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

Hand-off views
--------------

``make views`` ends with ``scripts/check_views.py``, which runs through
``scripts/run_check.sh`` like the checks above and ends with ``CHECK VIEWS``.
It reads the views in ``build/nyanza_pfb/views/``, the port slacks that the
views sessions wrote to ``build/nyanza_pfb/views_check/``, the routed netlist
and DEF, and the timing facts and extraction of the sign-off run named by
``VIEWS_SIGNOFF``. It passes when:

- every view opens with its line ``Generated by make views`` and holds no
  path of the build machine and no name of the tools, which the Makefile takes
  from the commands of the make include in ``tools/``,
- the abstract has the die size as its SIZE, every port as a pin exactly
  where the routed DEF has it, ``VDD`` and ``VSS`` on TopMetal1 only, and
  nothing on TopMetal2,
- the pin order lists every port once, at its DEF centre and layer,
- each hand-off SDC holds no ``source``, variable or arrival procedure, and
  the routed block timed with it gives the same slack at every port as timed
  with the mode's own SDC,
- each model reads back with every port in its direction, a setup arc to
  every ``in_*`` port and a clock-to-output arc to every ``out_*`` port,
- the slow and fast models, in a top with their corner's hand-off SDC, give
  every port's slack, the insertion delay of each clock and every pin's
  capacitance close to the routed block and to the sign-off run,
- the fast clock-to-output is below the slow one everywhere.

The tolerances and the figures of the last run are in the integration notes
(View checks).

- It does not: compare the typical model or the scan shift constraints with
  sign-off, bound a slack from an input from below by sign-off's (sign-off
  lists only the worst path of each register), or look at the GDS, the
  netlist and the SPEF.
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

Taking out only the first of the two clock-to-output groups of
``ahb_hrdata[0]`` passed, because the second, which the model writes for
early times, has the same delays within 1 ps.

Decap capacitance
-----------------

``scripts/decap_capacitance.py`` gives the figure of the specification's
power grid section. It counts the decap cells in a DEF and simulates each
decap cell's transistor netlist from the kit in ngspice at the supply and
temperature of each corner. It fails when ngspice is missing or prints no
capacitance, and when the DEF holds no decap cell. It was seen to fail on the
routed DEF of commit e69c50d, which has plain fill only:
``decap capacitance: FAIL (no decap cell in build/nyanza_pfb/final/nyanza_pfb.def)``.
