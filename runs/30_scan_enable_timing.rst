Scan enable timing
==================

Until release 3.1 the shift SDC held ``scan_en`` at 1 by case analysis and
the functional SDC at 0, and no SDC gave the port an input delay. No path
from ``scan_en`` to the scan enable pins (``SCE`` of about 7,600 flops in
seven ``clk_core`` chains and one ``hclk`` chain, and of all 118 clock
gates) was timed in either mode, and the hand-off Liberty models of both
products gave the pin a capacitance and no timing group. The switch between
load and capture had no setup or hold check at the block, and the chip
could not make one from the models.

Change
------

- ``constraints/nyanza_pfb.shift.sdc`` drops the case analysis and gives
  ``scan_en`` the scan pins' budget, ``-max 10`` and ``-min 0`` from the mean
  clock arrival, against ``clk_core`` and, with ``-add_delay``, against
  ``hclk``. ``scan_mode`` stays at 1 by case analysis. The functional SDC
  still holds ``scan_en`` at 0.
- Each sign-off configuration lists the budget (``[[timing.port]]`` of
  ``scan_en`` in the shift mode, ``input_ns = [0.0, 10.0]``).
- The timing models are written with the four ``scan_en`` delays of the
  shift hand-off SDC of their corner in place of the functional case
  analysis, so they carry setup and hold arcs from both clocks to
  ``scan_en``. The hand-off SDC writer takes ``-add_delay``.
- The views check requires those arcs, times the slow and fast models in a
  top with the shift hand-off SDC as well, and compares a side whose worst
  path lies under a ``set_max_delay`` or ``set_min_delay`` by its clock
  groups alone (checks notes, Hand-off views).
- Each configuration lists the core reset in the shift mode as a crossing
  of scheme ``other``: the tester holds ``rst_core_n`` high through every load
  and capture (see trial 6).
- The layout, its stage scripts and the ECO are unchanged: the flow's stages
  read the functional SDC, in which the repair stages leave ``scan_en`` free
  with no delay. The repair stage's comment and the fanout check's reason
  for ``SCE`` pins now say so.

Trials
------

All on this machine's rebuild of the release 3.0 layouts from ce63b08 (both
netlists byte-identical to release 3.0's, SHA-256 ``4ca38e58...`` and
``4b4565ad...``), with ``signoff run ... --only`` and its own ``--out``.

1. ``--only timing`` on the standard and compact configurations with the
   delays alone: slack 42 of 42 in both. Worst ``scan_en`` slack, setup /
   hold, in ns:

   .. list-table::
      :header-rows: 1

      * - layout
        - slow
        - typical
        - fast
      * - full-size
        - +21.394 / +0.636
        - +24.703 / +0.328
        - +26.580 / +0.166
      * - compact
        - +17.109 / +0.178
        - +22.176 / +0.095
        - +25.023 / +0.047

   The compact's worst setup path starts from the ``hclk`` delay and ends at
   a ``clk_core`` flop (``u_detector.u_cordic.y[4][17]$_DFF_P__clone1/SCE``),
   where the common SDC's crossing bound (``set_max_delay 40
   -ignore_clock_latency`` from ``hclk`` to ``clk_core``) times it. Within
   ``clk_core``'s own group the same pin has +17.352 ns.

2. False paths from each clock's delay through ``scan_en`` to the other
   clock, so that each delay would be judged at its own clock's registers
   only. ``--only timing,sdc,constrained,exceptions,clocks`` on the compact
   failed two checks:

   .. code-block:: text

      FAIL  constrained  18 of 19 items passed, 203 s
              fail crossings/shift: clk_core to hclk: no bound on the paths to u_host.u_ahb.address[0]$_DFFE_PP_/SCE, u_host.u_ahb.address[10]$_DFFE_PP_/SCE and 91 more; hclk to clk_core: no bound on the paths to u_core_reset.first_stage$_DFF_PN0_/SCE, u_core_reset.second_stage$_DFF_PN0_/SCE and 7646 more
      FAIL  exceptions   2 of 3 items passed, 203 s
              fail paths: 2 of 11 exceptions match no path in any mode: set_false_path at constraints/nyanza_pfb.shift.sdc:32, set_false_path at constraints/nyanza_pfb.shift.sdc:33

   A crossing must keep its bound, so the false paths were taken out and the
   cross-clock pairs stay under the crossing bound, which they meet by
   17 ns and more.

3. The same groups with the delays alone passed on the compact (slack 42 of
   42, clocks 16 of 16, exceptions 3 of 3, constrained 19 of 19, sdc 21 of
   21), with ``hold_slack_ns=0.04701``: the compact's worst hold of all
   modes is now ``scan_en`` to the ``SCE`` pin of the core reset
   synchronizer's first stage at the fast corner, where release 3.1 had
   +0.110 ns.

4. The first views check of the compact, with the new models, failed with
   ``CHECK VIEWS: FAIL (scan_en max at the slow corner: slack 17.3526 ns
   through the model, 17.1091 ns at the routed block in the shift mode)``:
   the model carries the ``clk_core`` group's arc (17.3521 ns at the block)
   and not the crossing bound. After the check compared such a side by its
   clock groups, the views of all four layouts passed. The check failed on
   release 3.0's models (no setup arc from ``clk_core`` to ``scan_en``) and
   on a shift SDC with ``scan_en``'s ``-min`` on ``clk_core`` 0.1 ns high.

5. The new models differ from release 3.1's only in the ``scan_en`` pin,
   but for every other arc by at most 0.35 ps (``scan_out[2]``, slow model
   of the full-size block): with ``scan_en`` free, the model session no
   longer holds the ``SCE`` pins constant.

6. The first clean run with these changes (89aaa34) failed ``crossings``
   in every configuration that reached it:

   .. code-block:: text

      FAIL  crossings    7 of 8 items passed
              fail unlisted/shift: 606 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_sequencer.state[2] (clk_core)

   With ``scan_en`` held at 1 the shift mode had no functional path. Timed
   as an input, it is taken as 0 by the crossing search, and ``scan_mode`` = 1
   hands the core reset pin straight to the flops and the clock gate
   enables, which the function mode's reset entry does not cover. With the
   shift-mode entry, ``--only crossings`` passed 9 of 9 items on the compact
   and the full-size ECO, and the clean run of 2a53680 passed every check
   but the mutant bar in all six configurations, with the figures of trial 1
   (run record "Release 3.2").

The scan enable net
-------------------

The flow builds the ``scan_en`` net by design-rule repair with the port
under case analysis and then leaves it to timing repair with no delay on the
port, so nothing in the flow bounds its delay. Its worst setup path at the
slow corner passes 36 buffer and inverter stages (7.7 ns) on the full-size
block and 62 stages (11.8 ns) on the compact, most of them single-drive
repair buffers in series. At the 40 ns shift period this leaves more than
17 ns, and the hold at the nearest flops is met, so no ECO follows; a
faster shift would first need a balanced tree for the port.
