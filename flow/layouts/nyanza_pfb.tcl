# OUTLINE
# Frozen at RTL freeze: core of 333 rows of 3.78 um and 4,266 sites of 0.48 um, die
# 2,098.56 x 1,311.66 um.
set frozen_rows 333
set frozen_sites 4266
set die_area_limit 2752600
set utilization_limit 0.56         ;# 54% at RTL freeze and what later RTL may add
set band_density_limit 0.60

# MIDDLE ROW
# The middle row's SRAMs stand the row spacing apart.
set middle_channel 4.8

# PLACEMENT
set place_density 0.60

# SPARE CELLS
set spare_edge 70.0

# PINS
# The pins of release 1.1 are kept from release 1.3 on, whatever the netlist. Release 1.4's
# views are the reference of the outline, pins and pin order, and its supply pins are kept
# box for box.
set pin_order_reference views/release_1_4/pin_order.txt
set frozen_pin_order $pin_order_reference
set reference_supply_pins views/release_1_4/nyanza_pfb.lef

# CLOSING GRADE
# The layout is closed at the fast grade's 160 MHz, and the standard grade's 140.8 MHz is signed
# off on the same layout.
set func_sdc constraints/nyanza_pfb.func_fast.sdc
