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
# Synthesis is timed at the fast grade's 160 MHz, and both layouts start from its netlist. Each
# layout closes at the grade that its file in flow/layouts names (func_sdc).
set synth_sdc constraints/nyanza_pfb.func_fast.sdc
set grade_sdcs {standard constraints/nyanza_pfb.func.sdc fast constraints/nyanza_pfb.func_fast.sdc}
set thread_count 4

# SYNTHESIS
# Clock gates come only from the wrappers, and sighold and the wide reset flop are barred as
# by the platform. Synthesis also leaves out the scan flops, which the scan swap brings in,
# and the delay cells, which only hold repair needs.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set synth_dont_use [concat $dont_use_cells {sg13g2_sdf* sg13g2_dlygate4sd*}]

# FLOORPLAN
set die_aspect 1.6
set core_utilization 0.54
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
set min_channel 10.0           ;# a narrower gap between SRAMs is closed to routing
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
set pin_size {0.20 0.72}       ;# width and height on the vertical layer

# POWER GRID
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
# Inner straps: beside each pin strap, at this gap, a TopMetal1 strap of the other net that is
# no pin, so that a rail meets a via stack to TopMetal1 at least every 45 um in place of
# 75.6 um, and the supply pins stay those of release 1.4.
set inner_strap_gap 5.0
set macro_strap_width 2.0
set macro_strap_pitch 15.0


# CLONING
set clone_load_limit 24

# SPARE CELLS
# Each group holds the types that the release 1.2 patch used most, at the smallest drive,
# with the scan flop of the design's registers and the mux that the patch lacked.
set spare_prefix spare_
set spare_mix {
  sg13g2_inv_1 2
  sg13g2_a22oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_nand2_1 1
  sg13g2_nor2_1 1
  sg13g2_xor2_1 1
  sg13g2_mux2_1 1
  sg13g2_sdfrbpq_1 1
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_loads 8          ;# the kit's default max_fanout
set spare_rows 2
set spare_pitch 145.0
set spare_reach 150.0          ;# from any logic cell to the nearest group
# Every spare flop has a leaf of the free-running clk_core tree with a free load within
# spare_reach, for the clock of a later metal fix.
set spare_clock clk_core

# PORTS
set output_buffer sg13g2_buf_4

# CLOCK TREE
# The kit's Liberty allows a fanout of 8, clock nets included. The SDC holds every pin of the
# trees to 0.20 ns at each corner, and the builder aims at the same at the register pins.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}   ;# smallest first
set clock_cluster_size 8
set clock_root_buffer sg13g2_buf_8
# An sg13g2_buf_2 leaf holds 0.16 ns at the slow corner up to about 47 fF, which is eight
# flop clock pins and some 160 um of wire, the span of a cluster 80 um across.
set clock_cluster_diameter 80.0
set clock_max_slew 0.20
set clock_max_skew 0.15
# Each SRAM clock pin arrives this far ahead of the mean register arrival at the slow
# corner, which the read capture gains. The derivation is in the plan's clocking notes.
set sram_clock_pin A_CLK
set sram_clock_advance 0.15
set sram_clock_reach 200.0
# The trim on the routed tree keeps each SRAM clock pin at least this far ahead.
set sram_trim_advance 0.10
set sram_mend_reach 400.0
# Planned upper tree of clk_core (flow/upper_tree.tcl): its buffers, the distance of the root
# from the core's west edge, and the widest gap between the two straps of a supply pair in
# which a tree buffer is centred. Its nets are routed on clock_layers under a rule of twice
# the width and spacing; the plan's section "Clock tree" derives both.
set upper_cell sg13g2_buf_16
# The planned buffers above the taps, by name, which later stages neither delay nor mend.
set upper_trunk_pattern {^clock_(root|west|(lower|upper)_(entry|hub|half_[0-9]+|quarter_[0-9]+))$}
set upper_root_inset 12.0
set upper_strap_pair_gap 6.0
set upper_ndr clock_trunk
set upper_ndr_width {Metal1 *1 Metal2:Metal5 *2 TopMetal1:TopMetal2 *1}
set upper_ndr_spacing {Metal1 *1 Metal2:Metal5 *2 TopMetal1:TopMetal2 *1}
set clock_layers Metal4-Metal5
# A clock gate climbs its tap's tree while its registers come later than the tap's free
# registers by more than clock_gate_margin, up to nets driven from within clock_gate_reach.
set clock_gate_margin 0.03
set clock_gate_reach 300.0
# Tree nets whose loads see more than this at the slow corner in the placement estimate are
# mended after the build. Routed clock slews came out up to a fifth above the estimate.
set clock_net_slew 0.15
set clock_net_rounds 6
# On the global routes a tree net over clock_route_slew gets a larger driver, and detailed
# routing starts only with every tree pin under clock_route_limit.
set clock_route_slew 0.14
set clock_route_limit 0.16
set clock_trunk_length 600.0   ;# longest wire from a tree buffer to its single load
# Branches that arrive this much before the latest register of their clock are delayed.
set clock_trim_skew 0.14
# After routing the tree is trimmed on the extracted wires, towards a register spread of
# skew_trim_aim. A branch is delayed by a smallest buffer (0.11 to 0.16 ns at the slow
# corner) only if its latest register arrives skew_trim_delay before the latest of its clock.
# Routed tree nets whose loads see more than clock_mend_slew get a repeater first.
set clock_mend_slew 0.18
set clock_mend_buffer sg13g2_buf_8
set skew_trim_aim 0.16
set skew_trim_delay 0.12
set skew_trim_steps 150

# TIMING REPAIR
# SRAM data and mask pins ask up to 1.05 ns of hold at the slow corner, so hold repair
# keeps a margin beyond the estimate.
set setup_margin 0.05
set hold_margin 0.10
set slew_margin 10
set sram_hold_margin 0.28
set sram_fast_hold_margin 0.10
set sram_hold_cell sg13g2_dlygate4sd1_1
# The ECO repairs on extracted wires and reroutes only the nets it touched, so a small
# margin covers what the new wires add.
set eco_hold_margin 0.08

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

# LAYOUT
# The full-size block (nyanza_pfb) and the compact derivative (nyanza_pfb_compact) are built by
# these stages. Each layout's outline, pins and closing grade stand in flow/layouts.
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "nyanza_pfb"}]
source flow/layouts/$layout.tcl
