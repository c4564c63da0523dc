VERSION 5.8 ;
DESIGN gaps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5280 3780 ) ;
ROW ROW_0 CoreSite 0 0 N DO 11 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
- u1 sg13g2_inv_1 + PLACED ( 0 0 ) N ;
- f1 sg13g2_fill_1 + PLACED ( 1440 0 ) N ;
- f2 sg13g2_decap_4 + PLACED ( 1920 0 ) N ;
- u2 sg13g2_inv_1 + PLACED ( 3840 0 ) N ;
END COMPONENTS
END DESIGN
