VERSION 5.8 ;
DESIGN rxb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 300000 ) ;
COMPONENTS 9 ;
    - u_spine_buf BUFx2_ASAP7_75t_R + PLACED ( 110000 20000 ) N ;
    - u_bank0 rxb_bank + FIXED ( 0 20000 ) N ;
    - u_bank1 rxb_bank + FIXED ( 140000 20000 ) FN ;
    - u_bank2 rxb_bank + FIXED ( 0 80000 ) N ;
    - u_bank3 rxb_bank + FIXED ( 140000 80000 ) FN ;
    - u_bank4 rxb_bank + FIXED ( 0 144000 ) N ;
    - u_bank5 rxb_bank + FIXED ( 140000 144000 ) FN ;
    - u_bank6 rxb_bank + FIXED ( 0 203000 ) N ;
    - u_bank7 rxb_bank + FIXED ( 140000 203000 ) FN ;
END COMPONENTS
END DESIGN
