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
COMPONENTS 2 ;
    - u_reg_port.cell_0 sg13g2_inv_1 + PLACED ( 9600 11340 ) FS ;
    - u_global_regs.cell_1 sg13g2_inv_1 + PLACED ( 12000 11340 ) FS ;
END COMPONENTS
END DESIGN
