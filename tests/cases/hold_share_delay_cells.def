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
COMPONENTS 10 ;
    - flop_0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 5520 5440 ) N ;
    - logic_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 14720 5440 ) N ;
    - logic_1 sky130_fd_sc_hd__a21oi_1 + PLACED ( 16560 5440 ) N ;
    - hold1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 5520 8160 ) FS ;
    - hold2 sky130_fd_sc_hd__clkbuf_1 + PLACED ( 9200 8160 ) FS ;
    - input1 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 11040 8160 ) FS ;
    - clkdelay_0 sky130_fd_sc_hd__clkdlybuf4s50_1 + PLACED ( 5520 10880 ) N ;
    - FILLER_0 sky130_fd_sc_hd__fill_8 + PLACED ( 9200 10880 ) N ;
    - decap_0 sky130_fd_sc_hd__decap_8 + PLACED ( 12880 10880 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5520 13600 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 0 8160 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clkdelay_0 A ) + USE CLOCK ;
    - clk_late ( clkdelay_0 X ) ( flop_0 CLK ) + USE CLOCK ;
    - data ( flop_0 Q ) ( hold1 A ) + USE SIGNAL ;
    - data_late ( hold1 X ) ( logic_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
