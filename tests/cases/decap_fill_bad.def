VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgra_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 161000 191000 ) ;
COMPONENTS 24 ;
    - u_crf.g_reg\[0\].q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10044 9990 ) N ;
    - u_crf._0412_ INVx1_ASAP7_75t_R + PLACED ( 20034 19980 ) FS ;
    - g_top\[0\].u_fu.a_reg\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 39960 39960 ) N ;
    - g_top\[0\].u_fu._0031_ INVx1_ASAP7_75t_R + PLACED ( 44010 41850 ) FS ;
    - g_top\[0\].u_ctx.u_ram fakeram7_256x32 + FIXED ( 100000 120000 ) N + HALO 2000 2000 2000 2000 ;
    - g_top\[1\].u_fu.a_reg\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 59994 39960 ) N ;
    - g_top\[1\].u_fu._0031_ INVx1_ASAP7_75t_R + PLACED ( 64044 41850 ) FS ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 99954 79920 ) N ;
    - clkbuf_leaf_0_clk BUFx4f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 79974 9990 ) N ;
    - ff_0 SDFHx1_ASAP7_75t_R + PLACED ( 90018 9990 ) N ;
    - buf_d BUFx2_ASAP7_75t_R + PLACED ( 129978 9990 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - DECAP_1 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 11988 11880 ) N ;
    - DECAP_2 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 15012 15120 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 16956 15120 ) N ;
    - DECAP_3 DECAPx6_ASAP7_75t_SL + SOURCE DIST + PLACED ( 41040 41040 ) N ;
    - DECAP_4 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 61020 41040 ) N ;
    - DECAP_5 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 82026 9990 ) N ;
    - DECAP_6 DECAPx2b_ASAP7_75t_L + SOURCE DIST + PLACED ( 101520 79920 ) N ;
    - DECAP_7 DECAPx4_ASAP7_75t_L + SOURCE DIST + PLACED ( 87966 99O0 ) N ;
    - DECAP_8 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 150012 180090 ) FS ;
    - DECAP_9 DECAPx3_ASAP7_75t_SL + SOURCE DIST + PLACED ( 130950 9990 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 150012 179820 )
      N ;
    - FILLER_3 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 20034 20250 ) N ;
END COMPONENTS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_leaf_0_clk A ) + USE CLOCK
      + ROUTED M5 ( 100500 80000 ) ( 80300 * ) ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( ff_0 CLK )
      ( u_crf.g_reg\[0\].q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - n_data ( buf_d Y ) ( ff_0 D )
      + ROUTED M2 ( 130200 10100 ) ( 90300 * ) ;
END NETS
END DESIGN
