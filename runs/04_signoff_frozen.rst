Sign-off of the frozen design
=============================

The whole ``signoff run --record`` went over the routed design of commit
e69c50d (RTL frozen at 4d19d93, keep-outs on the SRAM faces, estimates on
the sign-off extraction rules, ECO stage with nothing to repair). It took 35
minutes on eight cores, most of it in the kit's DRC deck.

.. code-block:: text

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  gatesim      18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF OPEN nyanza_pfb (not signed off): 28 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - +0.862 / +2.669 / +3.084 ns
   * - hold slack, func, slow / typical / fast
     - +0.220 / +0.133 / +0.069 ns
   * - setup slack, shift, slow
     - +27.43 ns
   * - clock skew, port skew, clock slew at typical
     - 0.195 ns, 0.055 ns, 82.7 ps
   * - ``clk_core`` mean arrival, slow
     - 1.717 ns
   * - power on the workload run
     - 47.0 mW (9.1 mW in the SRAMs, 7.6 mW in the clock)
   * - static IR drop, worst rail
     - 0.066% (0.79 mV)
   * - cell area, synthesized cells
     - 831,783 um2, 34,777
   * - cycles per frame, latency, latency spread
     - 704, 1,067, 0

The IR figure feeds each rail over its 29 TopMetal1 strap pins, as the chip
will. It holds the block's own share of drop only, which leaves the chip
almost all of the 3% per rail.

The mutant bar is missed by one mutant. The five survivors over all modules
were each worked through by hand and change no output (see the open items
of the sign-off configuration), and the bar over control logic (16 of 20) is
met. The design is therefore not signed off.

The project's own checks passed on the same routed database: scan shift
through all eight chains, four-state reset, register fanout (24 with the
scan load), no TopMetal2, no clock-path slew limit set, every SRAM input from
a register without a live reset, and equivalence of the routed netlist with
the RTL after the 171 register copies were checked and merged.
