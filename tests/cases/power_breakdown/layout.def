VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nyanza_pfb ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 17 ;
    - clkbuf_0_clk_core sg13g2_buf_8 + PLACED ( 0 0 ) N ;
    - u_fir.u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 0 0 ) N ;
    - u_fir.tap\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_fir.tap\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_host.state$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_fir._101_ sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - rebuffer2 sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - FILLER_0_0 sg13g2_decap_8 + PLACED ( 0 0 ) N ;
    - u_input.g_history\[0\].u_memory.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 0 0 ) N ;
    - u_input.g_history\[1\].u_memory.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 0 0 ) N ;
    - u_input.g_history\[2\].u_memory.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 0 0 ) N ;
    - u_fir.u_coefficients.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 0 0 ) N ;
    - u_fft.u_front.u_delay_memory.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 0 ) N ;
    - u_detector.u_state.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 0 ) N ;
    - u_quality.u_memory_0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 0 ) N ;
    - u_quality.u_memory_1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 0 ) N ;
END COMPONENTS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core X ) ( u_fir.u_gate.u_cell CLK ) ( u_fir.tap\[0\]$_DFF_P_ CLK )
      ( u_input.g_history\[0\].u_memory.u_macro A_CLK ) + USE CLOCK ;
    - gated ( u_fir.u_gate.u_cell GCLK ) ( u_fir.tap\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - n1 ( u_fir._101_ Y ) ( hold1 A ) + USE SIGNAL ;
END NETS
END DESIGN
