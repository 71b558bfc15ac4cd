VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW ROW_0 unithd 5520 5440 N DO 106 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 8160 FS DO 106 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5520 10880 N DO 106 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5520 13600 FS DO 106 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 5520 16320 N DO 106 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 5520 19040 FS DO 106 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 5520 21760 N DO 106 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 5520 24480 FS DO 106 BY 1 STEP 460 0 ;
COMPONENTS 6 ;
    - delay_0 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 19320 10880 ) N ;
    - delay_1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 23920 10880 ) N ;
    - delay_2 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 28520 10880 ) N ;
    - first sky130_fd_sc_hd__dfxtp_1 + PLACED ( 5520 16320 ) N ;
    - inner sky130_fd_sc_hd__dfxtp_1 + PLACED ( 28520 16320 ) N ;
    - last sky130_fd_sc_hd__dfxtp_1 + PLACED ( 46000 16320 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 0 10880 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 0 16320 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 60000 16320 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( first CLK ) ( last CLK ) ( delay_0 A ) + USE CLOCK ;
    - clk_1 ( delay_0 X ) ( delay_1 A ) + USE CLOCK ;
    - clk_2 ( delay_1 X ) ( delay_2 A ) + USE CLOCK ;
    - clk_3 ( delay_2 X ) ( inner CLK ) + USE CLOCK ;
    - din ( PIN din ) ( first D ) + USE SIGNAL ;
    - early ( first Q ) ( inner D ) + USE SIGNAL ;
    - late ( inner Q ) ( last D ) + USE SIGNAL ;
    - dout ( PIN dout ) ( last Q ) + USE SIGNAL ;
END NETS
END DESIGN
