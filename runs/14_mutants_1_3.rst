Mutant survivors of release 1.3
===============================

Folding the offset change into the RTL and defining the FIR's out-of-range
history read renumbered the mutant draw. The sign-off function checks on
ea4dded (lock, design, bench, coverage, mutants) gave::

   OPEN  mutants      1 of 2 items passed, 226 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The control draw caught 17 of 20 and passes its bar of 14. No design change
was made for a mutant. We worked each of the eight survivors through the RTL
against the ports as the interface describes them, and simulated mutated
copies where that settled a case.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - verdict
   * - all 8
     - ``square_low[8]`` stuck at 1 in the ``noise_3`` sum
     - no output moves: ``noise >> 15`` is the same for every 16-bit phase
       step (all 65,536 values enumerated, of which 32,769 occur)
   * - all 12
     - ``~rst_n`` inverted in ``u_old1_gate``
     - no output moves: inside a sweep ``old1`` is reloaded with the
       ``high1`` that it holds, and between sweeps it changes only while
       nothing reads it, until slot 0 of the next sweep loads ``high1``
   * - all 14
     - ``sweep[1]`` inverted in ``sweep < SWEEP_LAST``
     - no output moves: only sweep 256 compares differently, which drops the
       frame's last stage 1 strobe, and the stage 2 drain slot falls in the
       same cycle with the same ``stage1_data``
   * - all 27
     - first-bin compare inverted in ``first_pipe``
     - no output moves at the ports: ``fill_parity`` toggles on bins 1 to 255
       instead of bin 0, so every frame writes and sweeps the other stage 1
       half and ends with the same parity
   * - all 28
     - ``u_twiddle_2.results_valid`` never reset
     - no output moves: with ``scan_mode`` at 0 the synchronized core reset
       stays low for two clock edges after ``rst_core_n`` rises, and the flag
       loads ``sums_valid``, held at 0, on both
   * - control 90
     - ``host_busy`` never set
     - reachable: a coefficient read right after one that ``hresetn`` cut
       returns the cut read's coefficient
   * - control 95
     - ``since_start`` never reset
     - no output moves: the counter saturates at 1,023 within 1,023 cycles of
       any start, and the first hop after a core reset needs 1,536 captured
       samples
   * - control 100
     - ``read_pipe[3]`` stuck at 1 in the coefficient gate enable
     - no output moves: the broadcast coefficients take the same values at
       ``read_pipe[3]`` and ``read_pipe[4]``, and the extra loads reach only
       lane products that no pair register takes

The five survivors of the all-module draw are the five of the earlier
releases (7, 11, 13, 27 and 28 since the power changes). For 27 we followed the parity through the
first frame after a core reset, where the original writes half 1 and the
mutant half 0, and through a restart and a hop. Neither touches
``fill_parity``, and every FIR pass that starts has its 256 bins, because
only a core reset ends a pass early and that resets the FFT as well. Every
frame therefore uses the opposite half to the original. The sweep reads
only words of its own frame (sweeps 0 to 126 the pairs written by input
positions 1 to 127, sweeps 128 to 254 the differences written by positions
129 to 255), so the older content of a half never matters.

The hresetn case
----------------

Without ``host_busy`` the FIR grants a held coefficient request in every
cycle until the core drops it. A read is granted five times and answered
five times, the last four after the core has dropped ``coef_req``. In normal
traffic the next coefficient request comes at least eight cycles after the
FIR's acknowledge, when the stale ones have ended. After ``hresetn`` the interface
lets the first transfer wait for the access that the reset cut. When that
transfer is a coefficient read, the core raises ``coef_req`` three cycles
after the cut read's acknowledge, and a stale acknowledge answers it with
the old word.

A copy of the testbench under ``build/`` with the coefficient read moved
ahead of the two register transfers in the hresetn trials confirmed it on
the mutated design of the sign-off run. The copy is not committed. The
unmutated design passed its ``resets`` run, and mutant 90 failed in two of
the trials::

   BENCH FAIL COEF[719] after hresetn reads 00001dad (RESULT_OKAY), expected 00001dc5
   BENCH FAIL COEF[572] after hresetn reads 00000723 (RESULT_OKAY), expected 0000074a

Both wrong values are those of the tap before, which the cut read addressed.
The committed testbench always sends a register write first after
``hresetn``, whatever the seed or clock period, so none of its runs can catch
90. The sign-off run with three more runs as an extra testbench
(``resets`` at 4.0 ns with seed 7 and at 14.0 ns with seed 11, ``host`` at
5.5 ns with seed 3) passed them all unmutated and caught none of the eight:

.. list-table::
   :header-rows: 1

   * - runs
     - all modules
     - control logic
   * - the twelve of ``design.json``
     - 25 of 30
     - 17 of 20
   * - the same, with the three extra runs
     - 25 of 30
     - 17 of 20

The FIR unit test catches 90, because its coefficient agent fails on an
acknowledge without a request. It also catches 27 through ``out_first``, and
passes on 100. It ran outside CI until now, so ``make fir_unit`` runs it at
three to six lanes and CI runs that target. The sign-off count does not see
the unit test, so 90 stays a survivor of the control draw, which passes its
bar all the same.

Lock, design, bench and mutants run again on f4bd343 with the new pending row
gave the same draw and the same eight survivors, and the mutant item stands
open with the reasons above.

Not run
-------

- Coverage and the layout checks were not run for this record. The
  extra runs lived in a configuration copy under ``build/`` and are not
  committed, since ``design.json`` already holds the twelve runs allowed.
- The unit tests of the detector, the FFT and the host were not run against
  the survivors.
- Mutants 8, 12, 14, 28, 95 and 100 were judged from the RTL, from the
  enumeration for 8 and from the sign-off runs in which they survived. No
  proof was run on them.
