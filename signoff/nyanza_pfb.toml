include = "signoff/nyanza_pfb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/nyanza_pfb/synth/nyanza_pfb.v"
def = "build/nyanza_pfb/final/nyanza_pfb.def"
gds = "build/nyanza_pfb/final/nyanza_pfb.gds"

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
# the scan pins a quarter of the 40 ns shift period at each end.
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
