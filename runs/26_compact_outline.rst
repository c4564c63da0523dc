Compact outline
===============

The compact derivative is the full-size block's netlist in a 1.6:1 die for a
slot of at most 2,300,000 um2, closed at 140.8 MHz. We first built it in the
largest die that the slot allows, 303 rows by 3,888 sites (2,297,208 um2),
and then in the smallest die that the history row fits across, 294 rows by
3,775 sites (2,168,839 um2). Both closed their timing, so the compact is
released at the smaller one. The derivation is in the plan's section
"Compact outline".

Every build below is ``make LAYOUT=nyanza_pfb_compact gds`` from an empty
folder on the flow of its commit, judged at placement and global routing
(floorplan check, overflow, tree pins, the worst paths), then by
``signoff run signoff/nyanza_pfb_compact.toml --only timing`` and the own
estimate of the static drop. DRC, LVS, power, views and the gate-level bench
ran only in the release run (run record "Release 3.0").

Largest die, 2,297,208 um2
--------------------------

Four faults stopped the first builds. Each was fixed in the flow for both
layouts or in the compact's layout file.

- The stitched placement stopped at the placer's density of 0.60, since the
  cells filled 60.0% of the free core:
  ``[ERROR GPL-0302] Target density 0.6000 is too low for the available free area.``
  The compact's placer density is its own setting (0.66 here).
- Five cells stood beyond 150 um of a spare group, the farthest
  ``u_input.g_history\[1\].u_memory.u_macro_7297`` at (1258.1, 149.3) at
  157.5 um. A cell against the history row's halo was 85 um below the
  lowest level of groups and up to half a pitch aside. The compact's levels
  stand 60 um inside each band, in place of 70 um.
- The tree stage stopped with ``tap clock_upper_tap_5 has no loads``. The
  sixth eighth of band N held only gated registers, whose gates stand at
  their registers' middle elsewhere. Such a tap is now left out.
- The clock mend stopped with ``dbInst_setPlacementStatus: the object was
  destroyed``, because its plan took out a buffer that it bypassed while the
  stage held a list of locked cells. The stage now keeps them by name.

The first complete build routed with no router violation. The global routes
had 22 edges over the adjusted capacity, all with free tracks, in the gap
between the coefficient and FFT delay SRAMs. Sign-off timing gave +0.969 ns
setup, +0.288 / +0.106 ns hold at the slow and fast corners, +27.36 ns
shift and 0.162 ns skew, and the own estimate of the drop was 0.693 mV.

After the review moved every pin half its length inside the die (review
L3), the rebuilt layout routed at -0.014 ns of setup:

.. code-block:: text

   1    0.180    2.305    1.788    7.288 ^ u_fft.u_twiddle_0._1581_/Y (sg13g2_xnor2_1)
   2    0.038    0.730    1.103    8.391 v u_fft.u_twiddle_0._1582_/Y (sg13g2_o21ai_1)
                                    -0.014   slack (VIOLATED)

The driver stood at (944.6, 449.8) in band S and its load at (906.2, 608.6)
in band N, beside the detector state SRAM. The global route had taken the net
through the 4.8 um gap in the middle row, and the detailed router round it,
for 0.18 pF. The timing ECO left the path at 0.000 ns.

Smallest die, 2,168,839 um2
---------------------------

With 294 rows the free core is 1,216,029 um2 and the bands hold 66.4%,
62.8% and 66.6% with the spare cells. At a placer density of 0.72 the block
routed with no violation and +0.575 ns of setup after the timing ECO. Sign-off
timing passed setup (+0.643 ns), hold (+0.105 ns) and skew (0.199 ns), but
failed its electrical check on the same kind of net:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 8 pins over; worst u_fft.u_twiddle_0._1565_/A1 2.66 ns (at most 2.507)

Closing the 4.8 um gaps to routing below Metal5, and repairing slew and load
on the global routes, made the global routes go round the row as the wires
did. The global route stage then stopped on its own tree check:

.. code-block:: text

   clock net clknet_4_0__f_u_fft_u_stage_5__0260_ at 0.262 ns: clkbuf_4_0__f_u_fft_u_stage_5__0260_ raised to sg13g2_buf_16
   Error: ... tree pin clkbuf_leaf_6_u_fft_u_stage_5__0260_/A at 0.202 ns on the global routes, over 0.16 ns

The branch's driver stood at (853.4, 582.1) above the coefficient SRAM and
one of its leaves at (873.1, 430.9) in band S. At this density the placer
puts registers of the FFT stages, and the tree builder the branches that
feed them, on both sides of the middle row.

The fix is a 20.16 um channel between the middle row's SRAMs, kept free of
cells, with about 40 tracks on each of Metal2 and Metal4. The west opening
falls from 276.00 to 260.64 um. Gaps under 10 um stay closed to routing in
both layouts.

.. list-table::
   :header-rows: 1

   * - build
     - die um2
     - routed setup
     - sign-off setup
     - sign-off hold slow / fast
     - skew
     - result
   * - largest, pins on the edge
     - 2,297,208
     - +0.875
     - +0.969
     - +0.288 / +0.106
     - 0.162
     - timing passed
   * - largest, pins inside
     - 2,297,208
     - -0.014
     - not run
     - 
     - 
     - detour in the middle row
   * - smallest, 4.8 um gap
     - 2,168,839
     - +0.568
     - +0.643
     - +0.299 / +0.105
     - 0.199
     - 8 slew failures
   * - smallest, gaps closed
     - 2,168,839
     - stopped
     - not run
     - 
     - 
     - tree pin 0.202 ns on the global routes
   * - smallest, 20.16 um channel
     - 2,168,839
     - +0.607
     - +0.637
     - +0.313 / +0.110
     - 0.163
     - timing passed

On the last build the global routes have 60 edges over the adjusted capacity
by 130 tracks, all in the channel and all with free tracks, and the router
leaves no violation. The worst tree pin is 0.143 ns on the routed layout,
the shift slack +27.60 ns, and the own estimate of the drop 0.622 mV on VDD
and 0.499 mV on VSS, at the twiddle multiplier cells of band N.

Full-size block
---------------

Closing the 4.8 um gaps changed the full-size layout too. Its fast-grade
setup at sign-off fell from +0.101 to +0.067 ns and its skew rose from 0.175
to 0.195 ns, both within their limits; its hold is +0.270 / +0.105 ns.
