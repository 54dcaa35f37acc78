VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nets_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 72 + SHAPE FOLLOWPIN ( 0 2160 ) ( 10800 2160 )
      NEW M5 96 + SHAPE STRIPE ( 5400 0 ) ( 5400 2700 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M2 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 10800 0 ) ;
END SPECIALNETS
NETS 6 ;
    - clknet_leaf_0 ( clock_leaf_buffer Y ) ( u_node.dropped_busy$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M3 ( 1000 400 ) ( * 1600 )
      NEW M2 ( 1000 1600 ) ( 3000 * ) VIA23 ;
    - _0042_ ( _1001_ Y ) ( _1002_ A ) + USE CLOCK
      + ROUTED M2 ( 4000 900 ) ( 4600 * ) ;
    - state ( u_node.dropped_busy$_DFF_P_ QN ) ( _1003_ A ) + USE SIGNAL
      + ROUTED M2 ( 2000 1000 ) ( 6000 * )
      NEW M1 ( 2000 1000 ) VIA12 ;
    - held ( _1004_ Y ) ( _1005_ A ) + USE SIGNAL
      + ROUTED M3 ( 7000 400 ) ( * 2400 ) ;
    - spare_0_low ( spare_0_tielo_0 L ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 8000 300 ) ( 8400 * ) RECT ( -20 -9 0 9 ) ;
    - old_next ( _1006_ Y ) ( u_node.dropped_busy$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 9000 700 ) ( 9600 * ) ;
END NETS
END DESIGN
