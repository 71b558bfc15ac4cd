VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
ROW ROW_0 unithd 5520 5440 N DO 40 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 8160 FS DO 40 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5520 10880 N DO 40 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5520 13600 FS DO 40 BY 1 STEP 460 0 ;
COMPONENTS 5 ;
    - FILLER_0 sky130_fd_sc_hd__fill_8 + PLACED ( 5520 5440 ) N ;
    - FILLER_1 sky130_fd_sc_hd__fill_4 + PLACED ( 9200 5440 ) N ;
    - decap_0 sky130_fd_sc_hd__decap_8 + PLACED ( 11040 5440 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5520 8160 ) FS ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 14720 8160 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 0 8160 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) + USE CLOCK ;
END NETS
END DESIGN
