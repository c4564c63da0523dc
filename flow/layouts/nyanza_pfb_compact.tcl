# OUTLINE
# The smallest 1.6:1 die on the row and site grid that the history row fits across: 294 rows
# and 3,775 sites, die 1,862.88 x 1,164.24 um (2,168,839 um2, aspect 1.60009), within the
# 2.3 mm2 slot. The plan's section "Compact outline" derives it and the band densities.
set frozen_rows 294
set frozen_sites 3775
set die_area_limit 2300000
set utilization_limit 0.72
set band_density_limit 0.70

# MIDDLE ROW
# The middle row's SRAMs stand a routing channel apart: in the compact's bands some FFT
# stages' registers and their clock branches are placed on both sides of the middle row.
set middle_channel 20.16

# PLACEMENT
# The cells fill 66% of the free core once the chains are stitched, so the placer needs room
# above that.
set place_density 0.72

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
