# Release 3.1 in spare cells: each line joins a pin to a net. Written by
# scripts/eco_clip_map.py from the base layout; do not edit. Nets named eco_* are new.

# CLIP REGISTER: saturate of either channel
spare_g11_nor2_0        A       u_fir._0688_
spare_g11_nor2_0        B       u_fir._0870_
spare_g11_nor2_0        Y       eco_clip_none
spare_g11_inv_0         A       eco_clip_none
spare_g11_inv_0         Y       eco_clip_any

# clip event: the clip of the result that enters the FFT
spare_g11_nand2_0       A       eco_clip
spare_g11_nand2_0       B       _430_
spare_g11_nand2_0       Y       eco_clip_event_n
spare_g11_inv_1         A       eco_clip_event_n
spare_g11_inv_1         Y       eco_clip_event_0

# event repeater 1
spare_g25_inv_0         A       eco_clip_event_0
spare_g25_inv_0         Y       eco_clip_event_1_n
spare_g25_inv_1         A       eco_clip_event_1_n
spare_g25_inv_1         Y       eco_clip_event_1
spare_g23_inv_0         A       eco_clip_event_1
spare_g23_inv_0         Y       eco_clip_event_2_n
spare_g23_inv_1         A       eco_clip_event_2_n
spare_g23_inv_1         Y       eco_clip_event_2
spare_g21_inv_0         A       eco_clip_event_2
spare_g21_inv_0         Y       eco_clip_event_3_n
spare_g21_inv_1         A       eco_clip_event_3_n
spare_g21_inv_1         Y       eco_clip_event_3
spare_g36_inv_0         A       eco_clip_event_3
spare_g36_inv_0         Y       eco_clip_event_4_n
spare_g36_inv_1         A       eco_clip_event_4_n
spare_g36_inv_1         Y       eco_clip_event_4
spare_g46_inv_0         A       eco_clip_event_4
spare_g46_inv_0         Y       eco_clip_event_5_n
spare_g46_inv_1         A       eco_clip_event_5_n
spare_g46_inv_1         Y       eco_clip_event_5

# FLAG REGISTER: clearing write of bit 2
spare_g48_nand2_0       A       u_host.u_regs._002_
spare_g48_nand2_0       B       net3438
spare_g48_nand2_0       Y       eco_clipped_write_n
spare_g48_inv_0         A       eco_clipped_write_n
spare_g48_inv_0         Y       eco_clipped_write
spare_g48_o21ai_0       A1      eco_clipped_write
spare_g48_o21ai_0       B1      u_host.u_core._0175_
spare_g48_o21ai_0       Y       eco_clipped_keep

# a set wins over the clear
spare_g48_a22oi_0       A1      eco_clipped
spare_g48_a22oi_0       A2      eco_clipped_keep
spare_g48_a22oi_0       B1      eco_clip_event_5
spare_g48_a22oi_0       B2      eco_clip_event_5
spare_g48_a22oi_0       Y       eco_clipped_next_n
spare_g48_inv_1         A       eco_clipped_next_n
spare_g48_inv_1         Y       eco_clipped_next

# READ: STATUS bit 2 joins the response
spare_g47_nand2_0       A       u_host.u_core._0175_
spare_g47_nand2_0       B       eco_clipped
spare_g47_nand2_0       Y       eco_status_read_n
spare_g47_a22oi_0       A1      u_host.u_core._0065_
spare_g47_a22oi_0       A2      u_host.u_core._0065_
spare_g47_nor2_0        A       eco_status_read_n
spare_g47_nor2_0        B       net4777
spare_g47_nor2_0        Y       eco_status_read
spare_g47_a22oi_0       B1      eco_status_read
spare_g47_a22oi_0       B2      eco_status_read
spare_g47_a22oi_0       Y       eco_response_next_n
spare_g47_inv_0         A       eco_response_next_n
spare_g47_inv_0         Y       eco_response_next
u_host.u_core.response_rdata[2]$_DFFE_PP_ D       eco_response_next

# CLIP REGISTER FLOP
spare_g11_sdfrbpq_0     D       eco_clip_any
spare_g11_sdfrbpq_0     Q       eco_clip

# u_fir.out_clipped: clock leaf, core reset, scan between net14510 and u_fir.read_pipe[6]$_DFF_PP0__clone8
spare_g11_sdfrbpq_0     CLK     clknet_leaf_8_clock_lower_tap_4_net
spare_g11_sdfrbpq_0     RESET_B net8976
spare_g11_sdfrbpq_0     SCE     net2448
spare_g11_sdfrbpq_0     SCD     net14510
u_fir.read_pipe[6]$_DFF_PP0__clone8 SCD     eco_clip

# FLAG REGISTER FLOP
spare_g48_sdfrbpq_0     D       eco_clipped_next
spare_g48_sdfrbpq_0     Q       eco_clipped

# u_host.u_regs.clipped: clock leaf, core reset, scan between u_fft._075_ and u_fft.u_stage_6.position[7]$_DFFE_PP0P_
spare_g48_sdfrbpq_0     CLK     clknet_leaf_24_clock_upper_tap_3_net
spare_g48_sdfrbpq_0     RESET_B net5578
spare_g48_sdfrbpq_0     SCE     net12171
spare_g48_sdfrbpq_0     SCD     u_fft._075_
u_fft.u_stage_6.position[7]$_DFFE_PP0P_ SCD     eco_clipped
