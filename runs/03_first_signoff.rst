First full sign-off
===================

The first whole ``signoff run`` went over the routed design of commit
2552a8f, with the flow's layout of the first route. It took 35 minutes on
six cores and ended SIGNOFF FAIL with 25 checks passed.

.. code-block:: text

   FAIL  structure  unread_input: 27 unread inputs not listed under [[allow]]
   FAIL  crossings  unlisted/func: 66 crossings with no [[crossing]] entry
   FAIL  drc        rule/NW.b1: 196 of '5.1.NW.b1 : Min. PWell width between
                    NWell regions (different net) is 1.8 um'
   FAIL  mutants    all: 80 % (at least 85), 24 of 30 caught
   ERROR record     runs/signoff.csv has no row for nyanza_pfb

Bench, gate simulation, coverage, equivalence, RTL match, every timing
group, routing, antennas, the grid, power, IR drop and LVS passed.

Causes and fixes
----------------

- The unread inputs are the AHB-Lite signals that this slave does not need
  (``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``, the second bit of
  ``ahb_htrans``) and the write-data bits above the 14-bit coefficient. They
  are listed with their reasons.
- The crossings are the host's request, acknowledge, ready and interrupt
  synchronizers, the held request word and read data, and the core reset.
  They are listed with their schemes, and the check then passed.
- All 196 DRC markers lay along the top face of the coefficient SRAM, the
  only face without pins that had cell rows against it. The macro's well
  reaches its edge, so the first row's well came within 1.8 um of it. Cells
  now keep 2.4 um from every face without pins, and the stacked SRAMs stand
  4.8 um apart. DRC and LVS then passed on the new layout.
- The mutant survivors got better tests (see the bench notes in the run
  table). 25 of 30 are now caught, and the five left change no output.

A side effect of the new keep-outs
----------------------------------

The new layout missed hold at the fast corner by 0.044 ns on the coefficient
SRAM's ``A_ADDR[5]``, although repair had left 0.1 ns of margin. The global
router treats the 4.8 um gap between two SRAMs of a row as closed and routed
that net round the west end of the middle row (1,282 um), while the detailed
router took the gap (457 um). The estimated slew of 0.49 ns gave the SRAM a
hold requirement of -0.03 ns, the routed one 0.33 ns.

The stage runner now points the estimates at the extraction rules that the
route stage and sign-off use. At global route the fast-corner hold slack of
the 984 SRAM inputs then lies within 0.09 ns of the routed one (0.53 ns
before). A scripted ECO stage on the routed database repairs what is still
short, and on the rebuilt layout it had nothing to do.

.. list-table::
   :header-rows: 1

   * - layout
     - setup slow
     - hold slow
     - hold fast
     - router DRC
     - cells
   * - first route
     - +0.792
     - +0.159
     - +0.077
     - 0
     - 43,216
   * - keep-outs, old estimate
     - +0.680
     - +0.010
     - -0.044
     - 0
     - 43,533
   * - keep-outs, estimate on the sign-off rules
     - +0.776
     - +0.220
     - +0.075
     - 0
     - 43,455
