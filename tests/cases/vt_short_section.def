VERSION 5.8 ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_a NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_b INVx2_ASAP7_75t_L + PLACED ( 216 0 ) N ;
END COMPONENTS
END DESIGN
