# DESIGN
set design nyanza_pfb
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_names {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_lefs [lmap name $sram_names { string cat $sram_dir/lef/$name.lef }]
# The kit's SRAM Liberty, whose read data limit of 64 fF is real, where the platform's copy
# reads 6.4e-14 pF. Macros come last, since the first Liberty file sets the units.
set slow_libs [concat $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  [lmap name $sram_names { string cat $sram_dir/lib/${name}_slow_1p08V_125C.lib }]]
# The kit's SRAM views have no fast corner at -40 C, so the -55 C one stands in for it.
set fast_libs [concat $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  [lmap name $sram_names { string cat $sram_dir/lib/${name}_fast_1p32V_m55C.lib }]]
set func_sdc constraints/nyanza_pfb.func.sdc
set thread_count 8

# SYNTHESIS
# Clock gates come only from the wrappers, and sighold and the wide reset flop are barred as
# by the platform. Synthesis also leaves out the scan flops, which the scan swap brings in,
# and the delay cells, which only hold repair needs.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set synth_dont_use [concat $dont_use_cells {sg13g2_sdf* sg13g2_dlygate4sd*}]

# FLOORPLAN
set die_aspect 1.6
set core_utilization 0.54
# Outline frozen at RTL freeze: core of 333 rows of 3.78 um and 4,266 sites of
# 0.48 um, die 2,098.56 x 1,311.66 um.
set frozen_rows 333
set frozen_sites 4266
set core_margin 25.0           ;# ring of 16.5 um and its clearance
set site_name CoreSite
set macro_halo 20.0
# SRAMs keep a gap to each other, in a row and back to back, so that no rule across
# their edges depends on abutment.
set macro_spacing 4.8
# The SRAMs' well reaches their edge, and a cell row against a face without pins
# broke the kit's 1.8 um well spacing (NW.b1). Cells keep this distance there.
set macro_keepout 2.4
set min_opening 150.0
set west_crossing 100          ;# host accesses through the west opening
set east_crossing 40           ;# FFT stream through the east opening

# SCAN
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_gate sg13g2_slgcp_1
set core_chains 7
set host_chain 7               ;# scan_in[7] to scan_out[7] holds the hclk flops
set scan_column_width 40.0

# PINS
set west_pins {clk_core rst_core_n in_valid in_i* in_q* scan_en scan_mode scan_in*}
set east_pins {out_valid out_record* scan_out*}
set north_pins {hclk hresetn ahb_* irq}
set pin_hor_layer Metal3
set pin_ver_layer Metal2

# POWER GRID
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 15.0

# PLACEMENT
set place_density 0.60

# CLONING
set clone_load_limit 24

# CLOCK TREE
# The kit's Liberty allows a fanout of 8, clock nets included. The SDC holds every pin of the
# trees to 0.20 ns at each corner, and the builder aims at the same at the register pins.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}   ;# smallest first
set clock_cluster_size 8
set clock_root_buffer sg13g2_buf_8
set clock_cluster_diameter 60.0
set clock_max_slew 0.20
set clock_max_skew 0.15
# Tree cells may drive this share of their Liberty load limit. At the builder's default a
# trunk sg13g2_buf_8 drove 290 fF across half the core, 12% of its 2.4 pF.
set clock_load_share 0.03
# Tree buffers whose loads see more than this at the slow corner in the placement estimate
# are raised one size after the build. Routed clock slews came out up to a fifth above it.
set clock_driver_slew 0.14

# TIMING REPAIR
# SRAM data and mask pins ask up to 1.05 ns of hold at the slow corner, so hold repair
# keeps a margin beyond the estimate.
set setup_margin 0.05
set hold_margin 0.10
set slew_margin 10
# The ECO repairs on extracted wires and reroutes only the nets it touched, so a small
# margin covers what the new wires add.
set eco_hold_margin 0.05

# ROUTING
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
# Global route capacity left free on each layer, so that detailed routing converges
# without crowding Metal2 beside the cell pins.
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
# Decap fills every gap of four sites or more and plain fill the rest. Fill is placed
# ahead of detailed routing, so that the router keeps its Metal1 clear of the decap pins.
set filler_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set rc_rules $platform_dir/rcx_patterns.rules
# Extraction is nominal, so the corners scale its capacitance by the spread of the kit's
# other rule sets.
set corner_capacitance {slow 1.12 fast 0.88}
