# Release 3.1 in spare cells: each line joins a pin to a net. Written by
# scripts/eco_clip_map.py from the base layout; do not edit. Nets named eco_* are new.

# CLIP REGISTER: saturate of either channel
spare_g04_inv_0         A       u_fir._0870_
spare_g04_inv_0         Y       eco_clip_first_n
spare_g04_o21ai_0       A1      u_fir._0687_
spare_g04_o21ai_0       B1      eco_clip_first_n
spare_g04_o21ai_0       Y       eco_clip_any

# clip event: the clip of the result that enters the FFT
spare_g04_nand2_0       A       eco_clip
spare_g04_nand2_0       B       _430_
spare_g04_nand2_0       Y       eco_clip_event_n
spare_g04_inv_1         A       eco_clip_event_n
spare_g04_inv_1         Y       eco_clip_event_0

# event repeater 1
spare_g16_inv_0         A       eco_clip_event_0
spare_g16_inv_0         Y       eco_clip_event_1_n
spare_g16_inv_1         A       eco_clip_event_1_n
spare_g16_inv_1         Y       eco_clip_event_1
spare_g14_inv_0         A       eco_clip_event_1
spare_g14_inv_0         Y       eco_clip_event_2_n
spare_g14_inv_1         A       eco_clip_event_2_n
spare_g14_inv_1         Y       eco_clip_event_2
spare_g28_inv_0         A       eco_clip_event_2
spare_g28_inv_0         Y       eco_clip_event_3_n
spare_g28_inv_1         A       eco_clip_event_3_n
spare_g28_inv_1         Y       eco_clip_event_3
spare_g36_inv_0         A       eco_clip_event_3
spare_g36_inv_0         Y       eco_clip_event_4_n
spare_g36_inv_1         A       eco_clip_event_4_n
spare_g36_inv_1         Y       eco_clip_event_4

# FLAG REGISTER: clearing write of bit 2
spare_g38_nand2_0       A       u_host.u_regs._002_
spare_g38_nand2_0       B       net3264
spare_g38_nand2_0       Y       eco_clipped_write_n
spare_g38_inv_0         A       eco_clipped_write_n
spare_g38_inv_0         Y       eco_clipped_write
spare_g38_o21ai_0       A1      eco_clipped_write
spare_g38_o21ai_0       B1      u_host.u_core._0175_
spare_g38_o21ai_0       Y       eco_clipped_keep

# a set wins over the clear
spare_g38_a22oi_0       A1      eco_clipped
spare_g38_a22oi_0       A2      eco_clipped_keep
spare_g38_a22oi_0       B1      eco_clip_event_4
spare_g38_a22oi_0       B2      eco_clip_event_4
spare_g38_a22oi_0       Y       eco_clipped_next_n
spare_g38_inv_1         A       eco_clipped_next_n
spare_g38_inv_1         Y       eco_clipped_next

# READ: STATUS bit 2 joins the response
spare_g51_nand2_0       A       net4188
spare_g51_nand2_0       B       eco_clipped
spare_g51_nand2_0       Y       eco_status_read_n
spare_g51_a22oi_0       A1      u_host.u_core._0065_
spare_g51_a22oi_0       A2      u_host.u_core._0065_
spare_g51_inv_1         A       eco_status_read_n
spare_g51_inv_1         Y       eco_status_read
spare_g51_a22oi_0       B1      u_host.u_core._0035_
spare_g51_a22oi_0       B2      eco_status_read
spare_g51_a22oi_0       Y       eco_response_next_n
spare_g51_inv_0         A       eco_response_next_n
spare_g51_inv_0         Y       eco_response_next
u_host.u_core.response_rdata[2]$_DFFE_PP_ D       eco_response_next

# CLIP REGISTER FLOP
spare_g04_sdfrbpq_0     D       eco_clip_any
spare_g04_sdfrbpq_0     Q       eco_clip

# u_fir.out_clipped: clock leaf, core reset, scan between u_fir.block_pipe[3][0]$_DFF_P__clone5.Q and u_fir.block_pipe[3][0]$_DFF_P__clone6
spare_g04_sdfrbpq_0     CLK     clknet_leaf_9_clock_lower_tap_2_net
spare_g04_sdfrbpq_0     RESET_B net8403
spare_g04_sdfrbpq_0     SCE     net2582
spare_g04_sdfrbpq_0     SCD     u_fir.block_pipe[3][0]$_DFF_P__clone5.Q
u_fir.block_pipe[3][0]$_DFF_P__clone6 SCD     eco_clip

# FLAG REGISTER FLOP
spare_g38_sdfrbpq_0     D       eco_clipped_next
spare_g38_sdfrbpq_0     Q       eco_clipped

# u_host.u_regs.clipped: clock leaf, core reset, scan between _453_ and u_host.u_regs.snap_period[0]$_DFFE_PP0P_
spare_g38_sdfrbpq_0     CLK     clknet_leaf_25_clock_upper_tap_2_net
spare_g38_sdfrbpq_0     RESET_B net8413
spare_g38_sdfrbpq_0     SCE     net3024
spare_g38_sdfrbpq_0     SCD     _453_
u_host.u_regs.snap_period[0]$_DFFE_PP0P_ SCD     eco_clipped
