VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - eco_spare_case_0_nand2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_logic NAND2x1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
END COMPONENTS
END DESIGN
