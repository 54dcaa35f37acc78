VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trim_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - low_stub ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 1000 5000 )
      NEW M2 ( 1000 3000 ) ( 4000 3000 )
      NEW M1 ( 1000 1000 ) VIA12
      NEW M1 ( 1000 5000 ) VIA12
      NEW M1 ( 4000 3000 ) VIA12 ;
    - high_stub ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 1000 5000 )
      NEW M2 ( 1000 3000 ) VIA23
      NEW M3 ( 1000 3000 ) VIA34
      NEW M4 ( 1000 3000 ) VIA45
      NEW M5 ( 1000 3000 ) ( 4000 3000 )
      NEW M4 ( 4000 3000 ) VIA45
      NEW M3 ( 4000 3000 ) VIA34
      NEW M2 ( 4000 3000 ) VIA23
      NEW M1 ( 1000 1000 ) VIA12
      NEW M1 ( 1000 5000 ) VIA12
      NEW M1 ( 4000 3000 ) VIA12 ;
END NETS
END DESIGN
