# OUTLINE
# The largest 1.6:1 die on the row and site grid within the 2.3 mm2 slot: 303 rows and
# 3,888 sites, die 1,917.12 x 1,198.26 um (2,297,208 um2, aspect 1.59991). The plan's section
# "Compact outline" derives it and the band densities.
set frozen_rows 303
set frozen_sites 3888
set die_area_limit 2300000
set utilization_limit 0.68
set band_density_limit 0.70

# PLACEMENT
# The cells fill 60% of the free core once the chains are stitched, so the placer needs room
# above that.
set place_density 0.66

# SPARE CELLS
# A level of spare groups stands this far inside each band, so that a cell against an SRAM
# halo, 75 um below it, is within reach of a group half a pitch away.
set spare_edge 60.0

# PINS
# Each side keeps release 1.4's pins in release 1.4's order, spread at an even pitch over the
# band or corner that it faces. The supply pins are the pin straps as drawn.
set pin_order_reference views/release_1_4/pin_order.txt
set frozen_pin_order ""
set reference_supply_pins ""

# CLOSING GRADE
# Closed and signed off at the standard grade's 140.8 MHz.
set func_sdc constraints/nyanza_pfb.func.sdc
