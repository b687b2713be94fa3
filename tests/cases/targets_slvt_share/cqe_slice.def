VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cqe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - u_cell0 INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_cell1 INVx1_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - u_cell2 NAND2xp5_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - u_cell3 NAND2xp5_ASAP7_75t_L + PLACED ( 2700 540 ) N ;
    - u_cell4 BUFx2_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
    - u_cell5 BUFx2_ASAP7_75t_L + PLACED ( 4320 540 ) N ;
    - u_cell6 INVx1_ASAP7_75t_SL + PLACED ( 5400 540 ) N ;
    - u_cell7 INVx1_ASAP7_75t_SL + PLACED ( 5940 540 ) N ;
    - u_cell8 NAND2xp5_ASAP7_75t_SL + PLACED ( 6480 540 ) N ;
    - u_fill FILLER_ASAP7_75t_SL + PLACED ( 7020 540 ) N ;
END COMPONENTS
END DESIGN
