VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 9 ;
    - u_a NAND2x1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_b INVx2_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
    - u_c DFFHQNx1_ASAP7_75t_SL
      + PLACED ( 432 0 ) N ;
    - u_d BUFx2_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - u_e INVx1_ASAP7_75t_R + PLACED ( 216 270 ) FS ;
    - u_f XOR2x1_ASAP7_75t_L + PLACED ( 432 270 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 648 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 864 0 ) N ;
    - u_ram fakeram_256x64 + FIXED ( 2000 2000 ) N ;
END COMPONENTS
END DESIGN
