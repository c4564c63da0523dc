Mutant bar
==========

The mutant check draws 30 mutants over all modules and 20 more in control
logic, and needs 26 and 14 of them caught. The draw stayed the same in every
run below, and no design change was made for a mutant.

.. list-table::
   :header-rows: 1

   * - attempt
     - all modules
     - control logic
   * - first full sign-off, bench as written from the specification
     - 24 of 30
     - 15 of 20
   * - better tests for each survivor
     - 25 of 30
     - 16 of 20
   * - the same, with the prover's time-outs raised fourfold (patience 12)
     - 25 of 30
     - 16 of 20

The better tests sweep a core reset over every cycle of a register read and
give transfers to another slave the addresses of our registers, which caught
two survivors. Raising the prover's time changed nothing: it still left the
five survivors undecided on a design of this size.

Each of the five was then worked through by hand, and none can change an
output:

- A stuck bit in the low partial product of the phase-difference square never
  moves ``noise >> 15``, checked for all 32,769 phase steps.
- A clock gate of the FFT's stage 1 that stays open outside reset reloads a
  register with the value that it holds, or loads in the next cycle anyway.
- An inverted bit in the stage 1 sweep compare drops the frame's last stage 1
  strobe, which the stage 2 drain replaces.
- An inverted first-bin compare in the FIR swaps the two halves of the FFT's
  stage 1 memory alike for every frame.
- A lost reset on a twiddle stage's valid flag is cleared by the clock edges
  that run during every core reset.

The bar stays missed by one, and the item stands open in the sign-off
configuration with these reasons. Run on the frozen design of e69c50d.
