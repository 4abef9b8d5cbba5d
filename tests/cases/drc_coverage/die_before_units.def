VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN owasco_btb ;
DIEAREA ( 0 0 ) ( 194400 129600 ) ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - _40751_ BUFx2_ASAP7_75t_L + PLACED ( 13284 45630 ) N ;
    - hold8364 BUFx2_ASAP7_75t_L + PLACED ( 11556 46440 ) FS ;
END COMPONENTS
NETS 1 ;
    - _00001_ ( _40751_ A ) ( hold8364 A ) + USE SIGNAL
      + ROUTED M2 ( 13473 45819 ) RECT ( 5 -9 23 9 )
      NEW M3 ( 13473 45819 ) ( * 46215 )
      NEW M3 ( 13077 46215 ) ( * 46521 )
      NEW M2 ( 11637 46521 ) ( 13077 * )
      NEW M2 ( 13077 46521 ) VIA23
      NEW M1 ( 11637 46521 ) VIA12 ;
END NETS
END DESIGN
