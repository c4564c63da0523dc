# Compact derivative: its own layout of the same netlist in a 1.6:1 die of at most 2.3 mm2,
# closed and signed off at 140.8 MHz.
include = "signoff/nyanza_pfb_compact.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/nyanza_pfb_compact/synth/nyanza_pfb.v"
def = "build/nyanza_pfb_compact/final/nyanza_pfb.def"
gds = "build/nyanza_pfb_compact/final/nyanza_pfb.gds"

# The platform's copy of these views gives A_DOUT a capacitance limit in the
# wrong unit (6.4e-14 pF), so the kit's own Liberty is named instead.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/nyanza_pfb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nyanza_pfb.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# hresetn is timed against hclk like the AHB inputs beside it.
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 5.2]

# In operation the scan pins keep the budgets of the west and east pins
# beside them.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.2]

# Scan shift keeps the functional budgets on the functional pins and gives
# the scan pins, scan_en among them, a quarter of the 40 ns shift period at
# each end.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 5.2]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_ahb.request", "u_host.u_core.acknowledge", "u_host.u_core.core_ready", "u_host.u_regs.irq_level"]
reason = "four-phase request and acknowledge of the host crossing, the core's ready level and the interrupt level, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in scan shift scan_mode hands the core reset pin straight to the flops and the clock gate enables, and the tester holds it high through every load and capture, changing it only between patterns"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_ahb.request_write", "u_host.u_ahb.request_wdata", "u_host.u_ahb.request_target", "u_host.u_ahb.request_index"]
reason = "request word held stable from before the request rises until the acknowledge is seen, taken by the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_core.response_rdata"]
reason = "read data loaded before the acknowledge rises and held until the request falls, taken by the slave when the synchronized acknowledge rises"

# GOALS BEYOND THE SPECIFICATION'S
# The compact derivative keeps the latency and frame period of the full-size block exactly.
[[goal]]
figure = "bench_latency_cycles"
min = 1067
max = 1067

[[goal]]
figure = "bench_cycles_per_frame"
min = 704
max = 704

# HAND-OFF VIEWS
# make handoff LAYOUT=nyanza_pfb_compact copies the checked views of the compact layout into
# views/compact.
[[rebuilt]]
committed = "views/compact/*.lef"
built = "build/nyanza_pfb_compact/views/*.lef"

[[rebuilt]]
committed = "views/compact/*.lib"
built = "build/nyanza_pfb_compact/views/*.lib"

[[rebuilt]]
committed = "views/compact/nyanza_pfb_standard_grade_*.sdc"
built = "build/nyanza_pfb_compact/views/nyanza_pfb_standard_grade_*.sdc"

[[rebuilt]]
committed = "views/compact/pin_order.txt"
built = "build/nyanza_pfb_compact/views/pin_order.txt"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "AHB-Lite signals that a slave with one transfer at a time and no protection levels does not need"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "write data above the widest register field (the 16-bit FS_OFFSET); unused bits ignore writes"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, and IDLE and BUSY alike"
