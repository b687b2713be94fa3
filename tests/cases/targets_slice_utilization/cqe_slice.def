VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cqe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 3703 BY 1 STEP 54 0 ;
ROW ROW_739 asap7sc7p5t 0 199530 FS DO 3703 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_header.u_ram fakeram_256x64 + FIXED ( 1000 1000 ) N ;
- u_cell BUFx2_ASAP7_75t_R + PLACED ( 100000 100000 ) N ;
END COMPONENTS
END DESIGN
