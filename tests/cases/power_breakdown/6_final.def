VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_level ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 16 ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 4800 7560 ) N ;
    - FILLER_0_4 sg13g2_fill_1 + SOURCE DIST + PLACED ( 6720 7560 ) N ;
    - FILLER_1_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 4800 15120 ) FS ;
    - pin_diode_1 sg13g2_antennanp + SOURCE TIMING + PLACED ( 8640 7560 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 96000 98280 ) N ;
    - stage_valid$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 60000 90720 ) N ;
    - u_unit.data\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 60000 98280 ) FS ;
    - u_unit.data\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 120000 98280 ) FS ;
    - g_lane\[0\].u_lane.score\[0\]$_DFF_P_ sg13g2_sdfrbpq_2 + PLACED ( 120000 90720 ) N ;
    - u_table.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 160000 40000 ) N ;
    - u_table.u_macro_3 sg13g2_tielo + PLACED ( 150000 30240 ) N ;
    - _001_ sg13g2_nand2_1 + PLACED ( 80000 83160 ) N ;
    - _002_ sg13g2_inv_1 + PLACED ( 84000 83160 ) N ;
    - rebuffer1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 88000 83160 ) N ;
    - hold2 sg13g2_dlygate4sd1_1 + SOURCE TIMING + PLACED ( 92000 83160 ) N ;
    - input1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 4800 83160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 98280 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 83160 ) N ;
    - valid_out + NET valid_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 400000 90720 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE SIGNAL
      + ROUTED Metal3 ( 0 98280 ) ( 96000 * )
      NEW Metal2 ( 96000 98280 ) Via2_YX ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( stage_valid$_DFF_PP0_ CLK ) ( u_unit.data\[0\]$_DFF_P_ CLK )
      ( u_unit.data\[1\]$_DFF_P_ CLK ) ( g_lane\[0\].u_lane.score\[0\]$_DFF_P_ CLK ) ( u_table.u_macro A_CLK )
      ( pin_diode_1 A ) + USE CLOCK
      + ROUTED Metal2 ( 96000 98280 ) ( * 90720 )
      NEW Metal3 ( 60000 90720 ) ( 160000 * )
      NEW Metal4 ( 160000 90720 ) ( * 40000 ) ;
    - rst_n ( PIN rst_n ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 X ) ( stage_valid$_DFF_PP0_ RESET_B ) ( u_unit.data\[0\]$_DFF_P_ RESET_B )
      ( u_unit.data\[1\]$_DFF_P_ RESET_B ) ( g_lane\[0\].u_lane.score\[0\]$_DFF_P_ RESET_B ) + USE SIGNAL ;
    - _003_ ( _001_ Y ) ( _002_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 80000 83160 ) ( 84000 * ) ;
    - _004_ ( _002_ Y ) ( rebuffer1 A ) ( hold2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 84000 83160 ) ( 92000 * ) ;
    - valid_out ( stage_valid$_DFF_PP0_ Q ) ( PIN valid_out ) + USE SIGNAL ;
END NETS
END DESIGN
