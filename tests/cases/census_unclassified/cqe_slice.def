VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cqe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 10 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 540 ) N ;
    - resp_ready$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 540 ) N ;
    - _0001_ INVx1_ASAP7_75t_R + PLACED ( 6000 540 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8000 540 ) N ;
    - spare_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 10000 540 ) N ;
    - rebuffer12 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 12000 540 ) N ;
    - clkbuf_leaf_9_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 14000 540 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 16000 540 ) N ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 18000 540 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - resp_valid + NET resp_valid + DIRECTION INPUT + USE SIGNAL ;
    - resp_ready + NET resp_ready + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( hold3 A ) + USE CLOCK ;
    - clknet_hold ( hold3 Y ) ( resp_ready$_DFF_P_ CLK ) + USE CLOCK ;
    - resp_valid ( PIN resp_valid ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( spare_buffer_0 A ) + USE SIGNAL ;
    - net2 ( spare_buffer_0 Y ) ( rebuffer12 A ) + USE SIGNAL ;
    - net3 ( rebuffer12 Y ) ( clkbuf_leaf_9_clk A ) + USE SIGNAL ;
    - net4 ( clkbuf_leaf_9_clk Y ) ( resp_ready$_DFF_P_ D ) + USE SIGNAL ;
    - resp_ready ( PIN resp_ready ) ( resp_ready$_DFF_P_ QN ) ( _0001_ A ) + USE SIGNAL ;
END NETS
END DESIGN
