VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72000 22680 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 120 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 120 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 120 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 120 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_source sg13g2_buf_1 + PLACED ( 4800 3780 ) N ;
    - u_gate sg13g2_nand2_1 + PLACED ( 24000 3780 ) N ;
    - spare_g001_flop_1 sg13g2_sdfrbpq_2 + FIXED ( 9600 7560 ) FS ;
    - spare_g001_nand2_1 sg13g2_nand2_1 + FIXED ( 26880 7560 ) FS ;
    - spare_g001_nor2_1 sg13g2_nor2_2 + FIXED ( 38400 7560 ) FS ;
    - spare_g001_inv_1 sg13g2_inv_4 + FIXED ( 32640 7560 ) FS ;
    - spare_g001_mux2_1 sg13g2_mux2_2 + FIXED ( 9600 11340 ) N ;
    - spare_g001_tielo_1 sg13g2_tielo + FIXED ( 14880 11340 ) N ;
    - spare_g001_tiehi_1 sg13g2_tiehi + FIXED ( 16800 11340 ) N ;
    - spare_g001_aoi21_1 sg13g2_a21oi_2 + FIXED ( 18720 11340 ) N ;
    - spare_g001_oai21_1 sg13g2_o21ai_1 + FIXED ( 22560 11340 ) N ;
END COMPONENTS
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 48000 11340 ) ( 57600 18900 ) ;
END BLOCKAGES
NETS 6 ;
    - data_in ( PIN data_in ) ( u_source A ) + USE SIGNAL ;
    - data_mid ( u_source X ) ( u_gate A ) + USE SIGNAL ;
    - data_fix ( spare_g001_inv_1 Y ) ( u_gate B ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_gate Y ) + USE SIGNAL ;
    - spare_g001_tie_lo_1 ( spare_g001_tielo_1 L_LO ) ( spare_g001_flop_1 CLK ) ( spare_g001_flop_1 RESET_B )
      ( spare_g001_flop_1 D ) ( spare_g001_flop_1 SCD ) ( spare_g001_flop_1 SCE ) ( spare_g001_nor2_1 A )
      ( spare_g001_nor2_1 B ) ( spare_g001_inv_1 A ) ( spare_g001_aoi21_1 A1 ) ( spare_g001_oai21_1 A1 )
      ( spare_g001_oai21_1 A2 ) + USE SIGNAL ;
    - spare_g001_tie_hi_1 ( spare_g001_tiehi_1 L_HI ) ( spare_g001_nand2_1 A ) ( spare_g001_nand2_1 B )
      ( spare_g001_mux2_1 A0 ) ( spare_g001_mux2_1 A1 ) ( spare_g001_mux2_1 S ) ( spare_g001_aoi21_1 B1 )
      ( spare_g001_aoi21_1 A2 ) ( spare_g001_oai21_1 B1 ) + USE SIGNAL ;
END NETS
END DESIGN
