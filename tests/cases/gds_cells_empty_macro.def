VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_cells_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 2 ;
    - u_full macro_full + FIXED ( 10000 10000 ) N ;
    - u_empty macro_empty + FIXED ( 60000 10000 ) N ;
END COMPONENTS
END DESIGN
