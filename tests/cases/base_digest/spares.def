VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 6 ;
    - spare_0_sdfh_0 SDFHx1_ASAP7_75t_R + FIXED ( 1080 270 ) N ;
    - spare_0_sdfh_1 SDFHx1_ASAP7_75t_R + FIXED ( 2700 270 ) N ;
    - spare_1_sdfh_0 SDFHx1_ASAP7_75t_R + FIXED ( 4320 270 ) N ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 5940 270 ) N ;
    - spare_0_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 6480 270 ) N ;
    - clock_leaf_buffer BUFx4_ASAP7_75t_R + PLACED ( 7020 270 ) N ;
END COMPONENTS
NETS 2 ;
    - clock_leaf ( clock_leaf_buffer Y ) ( spare_0_sdfh_0 CLK ) + USE CLOCK ;
    - spare_0_low ( spare_0_tielo_0 L ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) ( spare_0_sdfh_1 CLK )
      ( spare_0_sdfh_1 D ) ( spare_0_sdfh_1 SE ) ( spare_0_sdfh_1 SI ) + USE SIGNAL ;
END NETS
END DESIGN
