VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 30240 ) ;
ROW ROW_0 CoreSite 0 3780 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 7560 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 11340 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 15120 N DO 625 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 18900 FS DO 625 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 22680 N DO 625 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - spare_c00_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) FS ;
    - spare_c00_inv_0 sg13g2_inv_1 + PLACED ( 4800 7560 ) N ;
    - spare_c00_inv_1 sg13g2_inv_1 + PLACED ( 6720 7560 ) N ;
    - spare_c00_nand2_0 sg13g2_nand2_1 + PLACED ( 8640 7560 ) N ;
    - spare_c00_nand2_1 sg13g2_nand2_1 + PLACED ( 11040 7560 ) N ;
    - spare_c00_tielo_0 sg13g2_tielo + PLACED ( 13440 7560 ) N ;
    - spare_c00_tielo_1 sg13g2_tielo + PLACED ( 15840 7560 ) N ;
    - spare_c00_tiehi_0 sg13g2_tiehi + PLACED ( 18240 7560 ) N ;
    - u_reg_port.cell_0 sg13g2_inv_1 + PLACED ( 9600 11340 ) FS ;
    - u_global_regs.cell_1 sg13g2_inv_1 + PLACED ( 12000 11340 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 150000 3780 ) ( 160080 26460 ) ;
    - PLACEMENT + SOFT RECT ( 200000 3780 ) ( 250080 26460 ) ;
END BLOCKAGES
NETS 4 ;
    - spare_c00_low_0 ( spare_c00_tielo_0 L_LO ) ( spare_c00_flop_0 CLK ) ( spare_c00_flop_0 RESET_B ) ( spare_c00_flop_0 SCD )
      ( spare_c00_flop_0 D ) ( spare_c00_flop_0 SCE ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_nand2_1 A )
      ( spare_c00_nand2_1 B ) + USE SIGNAL ;
    - spare_c00_low_1 ( spare_c00_tielo_1 L_LO ) ( spare_c00_inv_0 A ) + USE SIGNAL ;
    - control ( spare_c00_inv_0 Y ) ( u_reg_port.cell_0 A ) + USE SIGNAL ;
    - data ( u_reg_port.cell_0 Y ) ( spare_c00_inv_1 A ) ( u_global_regs.cell_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
