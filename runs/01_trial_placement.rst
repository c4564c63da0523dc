Trial placement
===============

The first run took the full RTL through synthesis, floorplan, macro and pin
placement, power grid, scan swap, global placement and scan stitching, with
``make all`` at commit 97567a6. Stand-in units were used only to bring the
scripts up and gave no figure quoted here.

Synthesis against the plan
--------------------------

Trial synthesis came out well above the plan's estimate, unit by unit. The
multipliers dominate, since the kit has no full-adder cell.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
     - flops
   * - FFT
     - 17,028
     - 11,500
     - 3,563
   * - FIR (three lanes)
     - 8,374
     - 6,000
     - 938
   * - detector
     - 6,659
     - 5,300
     - 1,779
   * - input
     - 999
     - 600
     - 543
   * - host
     - 871
     - 1,800
     - 213
   * - quality
     - 741
     - 400
     - 441
   * - sequencer
     - 188
     - 400
     - 48
   * - total
     - 34,962
     - 26,300
     - 7,527

The FFT carries 2,016 flops of delay line and three twiddle multipliers of
3,750 to 4,560 cells each. We corrected the plan's estimate from this count
and kept ``FIR_LANES`` at 3.

Placement
---------

.. code-block:: text

   check group            worst      total  failing
   setup clk_core         0.830      0.000        0
   setup hclk             3.390      0.000        0
   hold  clk_core        -0.730   -581.970      931

- Setup met with 0.83 ns to spare at ideal clocks, so no RTL change was
  needed for the 5% bar (-0.36 ns).
- All 931 hold misses end at SRAM pins, which need up to 1.05 ns of hold at
  the slow corner. They were left to the hold repair after the clock tree.
- Placed density was 41.1% in band S, 40.3% in the middle strip and 42.9% in
  band N, under the 60% limit of each band.
- The recovery path from the reset synchronizer crossed the die through a
  chain of 20 buffers and still had 1.89 ns of slack.
