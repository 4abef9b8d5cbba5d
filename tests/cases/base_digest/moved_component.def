# base.def with u_inv one site to the east
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN owasco_btb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 5 ;
    - u_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 540 270 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 2214 270 ) N ;
    - spare_0 NAND2xp5_ASAP7_75t_L + PLACED ( 3240 270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 270 270 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2430 270 ) N ;
END COMPONENTS
END DESIGN
