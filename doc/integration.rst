Nyanza-PFB integration notes
============================

The block is handed to the chip as a hard macro of 2,098.56 x 1,311.66 um on
IHP SG13G2. Every view comes from the same routed database as the GDS, so the
abstract, the timing models and the parasitics all describe one layout.
``make views`` writes them to ``build/nyanza_pfb/views/`` and checks them, and
``make signoff`` builds them ahead of the sign-off run.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made from
   * - ``final/nyanza_pfb.gds``
     - layout
     - routed DEF, streamed by KLayout
   * - ``views/nyanza_pfb.lef``
     - abstract: size, pins on their layers with antenna data, obstructions
       on Metal1 to TopMetal1
     - routed database
   * - ``views/nyanza_pfb_slow.lib``
     - timing model at 1.08 V, 125 C
     - routed database, slow SPEF, functional SDC
   * - ``views/nyanza_pfb_fast.lib``
     - timing model at 1.32 V, -40 C
     - routed database, fast SPEF, functional SDC
   * - ``views/nyanza_pfb_typical.lib``
     - timing model at 1.20 V, 25 C
     - routed database, nominal SPEF, functional SDC
   * - ``final/nyanza_pfb.v``
     - scan-inserted netlist without fill cells
     - routed database
   * - ``final/nyanza_pfb_slow.spef``, ``_fast.spef``
     - parasitics of each corner
     - extraction of the routed database
   * - ``views/nyanza_pfb.sdc``
     - functional constraints in one file
     - functional and common SDC
   * - ``views/pin_order.txt``
     - every signal pin with its edge, centre and layer, in order along
       each edge
     - routed database

Each timing model is written in a session of its own, with only that corner's
Liberty loaded. With several corners loaded, the fast model takes the slow
clock-to-output and hides hold misses at the chip. The fast SRAM views are the
kit's -55 C ones, because the kit has none at -40 C.

The models are written from a copy of the functional SDC without
``set_driving_cell``, because the model would otherwise count the block's own
input buffer into every arc, where the chip has its real driver. The copy is
made at run time in the views folder (``model_<corner>.sdc``). The models keep
the clock insertion delay of both trees as clock tree path arcs, so the chip's
tree must be balanced against them.

The port budgets in the SDC count from the mean clock arrival at the
registers, which the sign-off procedure that the SDC sources finds in the routed
block. At the chip, the budgets are met when the boundary arcs of the models
fit the chip's own paths.

Pins
----

Signal pins are placed on the die edge, on Metal3 in the west and east and on
Metal2 in the north. The south edge has no signal pin. The pin order lists the
west and east pins from bottom to top and the north pins from left to right,
with each centre in microns from the lower left corner of the die.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - west
     - Metal3
     - 37
     - ``clk_core``, ``rst_core_n``, ``in_valid``, ``in_i``, ``in_q``,
       ``scan_en``, ``scan_mode``, ``scan_in``
   * - east
     - Metal3
     - 57
     - ``out_valid``, ``out_record``, ``scan_out``
   * - north
     - Metal2
     - 101
     - ``hclk``, ``hresetn``, ``ahb_*``, ``irq``

Power
-----

The supply pins ``VDD`` and ``VSS`` are the TopMetal1 vertical straps, 2.2 um
wide on a 75.6 um pitch, together with the TopMetal1 side of the ring. The
chip joins them from its own TopMetal2 straps with vias only. Nothing is drawn
on TopMetal2 inside the block, and the abstract neither blocks nor uses that
layer.

Clocks and resets
-----------------

The chip must provide two clocks and two resets.

.. list-table::
   :header-rows: 1

   * - port
     - kind
     - requirement
   * - ``clk_core``
     - clock
     - 140.8 MHz (7.102 ns)
   * - ``hclk``
     - clock
     - 96 MHz (10.416 ns), asynchronous to ``clk_core``
   * - ``rst_core_n``
     - reset, active low
     - asynchronous, held low for at least 100 ns
   * - ``hresetn``
     - reset, active low
     - released on an ``hclk`` edge, held low for at least 100 ns

At power-up both clocks must run while the resets are asserted, and
``hresetn`` must be low before ``rst_core_n`` rises. In operation
``scan_en`` and ``scan_mode`` are tied low.

View checks
-----------

``make views`` ends with a check that passes when:

- the abstract has the die size as its SIZE, every port of the netlist as a
  PIN with a shape, ``VDD`` and ``VSS`` on TopMetal1 only, and nothing on
  TopMetal2,
- each model reads back in OpenSTA with every port in its direction, a setup
  arc from ``clk_core`` to every ``in_*`` port and a clock-to-output arc from
  ``clk_core`` to every ``out_*`` port,
- the fast clock-to-output is below the slow one everywhere,
- the pin order lists every port once, and the SDC creates its clocks.

It was seen to fail on a fast model replaced by the slow one, on an abstract
without ``out_valid``, on a wrong SIZE, on a setup arc of ``in_i[0]`` turned
into a hold arc and on a Liberty file that does not parse.

The figures below are the first entries of the tables, at the smallest slew
and load, over the stream ports.

.. list-table::
   :header-rows: 1

   * - corner
     - ``in_*`` setup, worst (ns)
     - ``in_*`` hold, worst (ns)
     - ``out_*`` clock to output (ns)
   * - slow
     - 0.056
     - 1.216
     - 2.081 to 3.034
   * - typical
     - -0.037
     - 0.758
     - 1.280 to 1.825
   * - fast
     - -0.086
     - 0.493
     - 0.830 to 1.141

The setup figures are small or negative because each check counts from the
clock port, and the ``clk_core`` tree takes 1.45 to 1.69 ns at the slow corner
(0.58 to 0.72 ns at the fast one) before it reaches the registers.
