VERSION 5.8 ;
DESIGN gaps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9600 3780 ) ;
COMPONENTS 4 ;
- u1 sg13g2_inv_1 + PLACED ( 0 0 ) N ;
- f1 sg13g2_fill_1 + PLACED ( 960 0 ) N ;
- f2 sg13g2_decap_4 + PLACED ( 1440 0 ) N ;
- u2 sg13g2_inv_1 + PLACED ( 3360 0 ) N ;
END COMPONENTS
END DESIGN
