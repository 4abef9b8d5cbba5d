# base.def with q without its connection to u_nand A
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN owasco_btb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 4 ;
    - u_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 540 270 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 2160 270 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_L + PLACED ( 2700 540 ) FS ;
    - spare_0 NAND2xp5_ASAP7_75t_L + PLACED ( 3240 270 ) N ;
END COMPONENTS
PINS 2 ;
    - fetch_valid + NET fetch_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 0 1080 ) N ;
    - hit + NET hit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 4320 1080 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 4320 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 1620 ) ( 4320 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 4320 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 4320 * ) ;
END SPECIALNETS
NETS 4 ;
    - fetch_valid ( PIN fetch_valid ) ( u_reg D ) + USE SIGNAL
      + ROUTED M4 ( 0 1080 ) ( 612 * )
      NEW M3 ( 612 1080 ) ( * 405 )
      NEW M2 ( 585 405 ) ( 612 * )
      NEW M3 ( 612 1080 ) VIA34
      NEW M2 ( 612 405 ) VIA23
      NEW M1 ( 585 405 ) VIA12 ;
    - q_n ( u_reg QN ) ( u_inv A ) + USE SIGNAL
      + ROUTED M2 ( 1125 351 ) ( 2187 * )
      NEW M1 ( 1125 351 ) VIA12
      NEW M1 ( 2187 351 ) VIA12 ;
    - q ( u_inv Y ) + USE SIGNAL
      + ROUTED M2 ( 2241 459 ) ( 2727 * )
      NEW M3 ( 2727 459 ) ( * 621 )
      NEW M2 ( 2727 459 ) VIA23
      NEW M2 ( 2727 621 ) RECT ( -9 -9 9 9 )
      NEW M1 ( 2241 459 ) VIA12 ;
    - hit ( PIN hit ) ( u_nand Y ) + USE SIGNAL + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M4 ( 2835 1080 ) ( 4320 * )
      NEW M3 ( 2835 621 ) ( * 1080 )
      NEW M3 ( 2835 1080 ) VIA34
      NEW M2 ( 2835 621 ) VIA23 ;
END NETS
END DESIGN
