VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cqe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 240000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 8000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_slice0 cqe_slice + FIXED ( 540 20000 ) N ;
    - u_slice1 cqe_slice + FIXED ( 107696 20000 ) N ;
    - u_slice2 cqe_slice + FIXED ( 214852 20000 ) N ;
    - u_slice3 cqe_slice + FIXED ( 322008 20000 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
END COMPONENTS
END DESIGN
