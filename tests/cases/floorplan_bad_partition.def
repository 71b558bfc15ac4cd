# A partition that check_floorplan.tcl must fail: lane pin on the east edge, a scan chain that stops at a plain flop, a nearly empty core.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tfb_lane_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 unithd 5520 5440 N DO 193 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 8160 FS DO 193 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
    - first sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 20240 5440 ) N ;
    - second sky130_fd_sc_hd__dfxtp_1 + PLACED ( 40020 5440 ) N ;
    - tap sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5520 8160 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER met3 ( -150 -150 ) ( 150 150 ) + PLACED ( 99850 30000 ) N ;
    - lane_data[0] + NET lane_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER met3 ( -150 -150 ) ( 150 150 ) + PLACED ( 99850 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER met3 ( -150 -150 ) ( 150 150 ) + PLACED ( 99850 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER met3 ( -150 -150 ) ( 150 150 ) + PLACED ( 99850 45000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER met3 ( -150 -150 ) ( 150 150 ) + PLACED ( 99850 50000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) + USE SIGNAL ;
    - lane_data[0] ( PIN lane_data[0] ) ( first D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SCD ) + USE SIGNAL ;
    - first_q ( first Q ) ( second D ) + USE SIGNAL ;
END NETS
END DESIGN
