Decap fill
==========

Until commit 3f3ae91 the rows got plain fill only, on a note that the kit's
decap cells break Metal1 spacing (M1.b, 0.18 um). No run had shown that
marker on this block, so we tried it.

Trial
-----

The routed database of the sign-off of e69c50d was filled again with
``sg13g2_decap_8``, ``sg13g2_decap_4``, ``sg13g2_fill_2`` and
``sg13g2_fill_1``, in that order of preference, after routing (the order of
the stock flow), streamed to GDS and given to the sign-off's DRC alone
(``signoff run --only drc``). Before it, the kit's Metal1 table ran alone on
the same GDS.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1677 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck   ran 862 KLayout rules
   Metal1 table alone (M1.a, M1.b, M1.e, M1.f, M1.g, M1.i): 0 markers

No rule fired, so there was no neighbouring cell or macro edge to find. The
decap cells keep their Metal1 at least 0.13 um inside their outline, and
every neighbour keeps its own the same way, which leaves more than the 0.18 um
of M1.b across any abutment. The block routes on Metal2 to Metal5, so the
router never adds Metal1 beside a cell; a flow that routes on Metal1 or drops
Metal1 patches at pin access would meet the marker, and this one does not.

Flow
----

Fill with decap is now placed ahead of detailed routing, in the route stage
and again in the ECO stage before its reroute, so that the router sees the
decap pins in any case. Decap takes every gap of four sites or more.

.. list-table::
   :header-rows: 1

   * - figure
     - plain fill (e69c50d)
     - decap, trial
     - decap in the flow (12f5e10)
   * - ``sg13g2_decap_8`` / ``_4``
     - 0 / 0
     - 66,234 / 7,923
     - 66,235 / 7,923
   * - ``sg13g2_fill_8`` / ``_4`` / ``_2`` / ``_1``
     - 56,716 / 9,470 / 10,551 / 10,984
     - 0 / 0 / 9,184 / 9,996
     - 0 / 0 / 9,183 / 9,994
   * - decap capacitance, typical / slow / fast
     - 0
     - 2.49 / 2.37 / 2.59 nF
     - 2.49 / 2.37 / 2.59 nF
   * - Activ density, whole block / worst 800 um window
     - 31.3% / 33.5%
     - not measured
     - 35.7% / 38.9%
   * - GatPoly density, whole block / worst window
     - 21.5% / 23.9%
     - not measured
     - 22.9% / 25.7%
   * - Metal1 density, whole block / worst window
     - 26.5% / 30.1%
     - not measured
     - 37.6% / 40.5%
   * - router violations, setup / hold fast at the ECO stage
     - 0, +0.776 / +0.075 ns
     - not rerouted
     - 0, +0.774 / +0.076 ns

The capacitance comes from ``scripts/decap_capacitance.py``, which simulates
each decap cell's transistor netlist from the kit at the corner's supply and
temperature (small signal at 1 MHz) and counts the cells in the final DEF:
17.9 fF for ``sg13g2_decap_4`` and 35.5 fF for ``sg13g2_decap_8`` at the
typical corner. The densities were measured on the GDS with KLayout, over
the die and over 800 um windows stepped by 400 um. They stay inside the
kit's density rules (Activ 35% to 55% globally and at most 65% in a window,
Metal1 35% to 60%), which the sign-off leaves to the chip after its fill.

The whole DRC of the layout with decap placed ahead of routing is part of the
sign-off run recorded after this one.
