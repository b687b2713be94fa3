VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cqe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 87156 213300 ) ;
ROW ROW_1 asap7sc7p5t 19278 810 FS DO 1253 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 19278 1080 N DO 1253 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_bank0.u_ram fakeram_256x128 + FIXED ( 540 43632 ) N ;
    - u_bank1.u_ram fakeram_256x128 + FIXED ( 540 128736 ) FN ;
    - u_bank2.u_ram fakeram_256x128 + FIXED ( 69896 43632 ) N ;
    - u_bank3.u_ram fakeram_256x128 + FIXED ( 69896 128736 ) N ;
    - u_header.u_ram fakeram_256x64 + FIXED ( 540 576 ) FN ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 18000 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 40000 0 ) N ;
    - other_clk + NET other_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 41000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 42000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 43000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED M5 120 + SHAPE STRIPE ( 20000 144 ) ( 20000 213156 ) + USE POWER ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( flop_a CLK ) + USE SIGNAL ;
    - other_clk ( PIN other_clk ) ( flop_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_link ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) + USE SIGNAL ;
END NETS
END DESIGN
