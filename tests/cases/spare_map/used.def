VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpe_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 9 ;
    - spare_0_register_0 SDFHx1_ASAP7_75t_R + FIXED ( 1080 270 ) N ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 2700 270 ) N ;
    - spare_0_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 3240 270 ) N ;
    - spare_0_inverter_0 INVx2_ASAP7_75t_R + FIXED ( 3780 270 ) N ;
    - spare_0_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 4320 270 ) N ;
    - spare_0_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 4860 270 ) N ;
    - clock_leaf_buffer BUFx4_ASAP7_75t_R + PLACED ( 5400 270 ) N ;
    - u_ring_node.dropped_busy$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6480 270 ) N ;
    - u_loader.ending$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8640 270 ) N ;
END COMPONENTS
NETS 8 ;
    - clock_leaf ( clock_leaf_buffer Y ) ( spare_0_register_0 CLK ) ( u_ring_node.dropped_busy$_DFF_P_ CLK )
      ( u_loader.ending$_DFF_P_ CLK ) + USE CLOCK ;
    - spare_0_high ( spare_0_tiehi_0 H ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tielo_0 L ) ( spare_0_register_0 D ) ( spare_0_register_0 SE ) ( spare_0_register_0 SI )
      ( spare_0_nor2_0 B ) ( spare_0_nand2_0 B ) ( spare_0_inverter_0 A ) + USE SIGNAL ;
    - node_state ( u_ring_node.dropped_busy$_DFF_P_ QN ) ( spare_0_nand2_0 A ) + USE SIGNAL ;
    - node_next ( spare_0_nand2_0 Y ) ( u_ring_node.dropped_busy$_DFF_P_ D ) + USE SIGNAL ;
    - loader_state ( u_loader.ending$_DFF_P_ QN ) ( spare_0_nor2_0 A ) + USE SIGNAL ;
    - loader_next ( spare_0_nor2_0 Y ) ( u_loader.ending$_DFF_P_ D ) + USE SIGNAL ;
    - spare_0_open ( spare_0_inverter_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
