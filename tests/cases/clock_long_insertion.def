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
COMPONENTS 12 ;
    - delay_0 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 5520 10880 ) N ;
    - delay_1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 10120 10880 ) N ;
    - delay_2 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 14720 10880 ) N ;
    - delay_3 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 19320 10880 ) N ;
    - delay_4 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 23920 10880 ) N ;
    - delay_5 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 28520 10880 ) N ;
    - delay_6 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 33120 10880 ) N ;
    - delay_7 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 37720 10880 ) N ;
    - delay_8 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 42320 10880 ) N ;
    - delay_9 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 46920 10880 ) N ;
    - first sky130_fd_sc_hd__dfxtp_1 + PLACED ( 5520 16320 ) N ;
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
NETS 14 ;
    - clk ( PIN clk ) ( first CLK ) ( delay_0 A ) + USE CLOCK ;
    - clk_1 ( delay_0 X ) ( delay_1 A ) + USE CLOCK ;
    - clk_2 ( delay_1 X ) ( delay_2 A ) + USE CLOCK ;
    - clk_3 ( delay_2 X ) ( delay_3 A ) + USE CLOCK ;
    - clk_4 ( delay_3 X ) ( delay_4 A ) + USE CLOCK ;
    - clk_5 ( delay_4 X ) ( delay_5 A ) + USE CLOCK ;
    - clk_6 ( delay_5 X ) ( delay_6 A ) + USE CLOCK ;
    - clk_7 ( delay_6 X ) ( delay_7 A ) + USE CLOCK ;
    - clk_8 ( delay_7 X ) ( delay_8 A ) + USE CLOCK ;
    - clk_9 ( delay_8 X ) ( delay_9 A ) + USE CLOCK ;
    - clk_10 ( delay_9 X ) ( last CLK ) + USE CLOCK ;
    - din ( PIN din ) ( first D ) + USE SIGNAL ;
    - middle ( first Q ) ( last D ) + USE SIGNAL ;
    - dout ( PIN dout ) ( last Q ) + USE SIGNAL ;
END NETS
END DESIGN
