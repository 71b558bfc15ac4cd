# A partition whose spares check_floorplan.tcl must fail: two clusters 10 um apart, one without its second flop, inputs left open, a gate 230 um from both, and spares that are most of the cell area.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tfb_lane_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 60000 ) ;
ROW ROW_0 unithd 5520 5440 N DO 630 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 8160 FS DO 630 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5520 10880 N DO 630 BY 1 STEP 460 0 ;
COMPONENTS 20 ;
    - spare_000_nand sky130_fd_sc_hd__nand2_1 + PLACED ( 20000 5440 ) N ;
    - spare_000_nor sky130_fd_sc_hd__nor2_1 + PLACED ( 20460 5440 ) N ;
    - spare_000_inv0 sky130_fd_sc_hd__inv_1 + PLACED ( 20920 5440 ) N ;
    - spare_000_inv1 sky130_fd_sc_hd__inv_1 + PLACED ( 21380 5440 ) N ;
    - spare_000_aoi sky130_fd_sc_hd__a21oi_1 + PLACED ( 21840 5440 ) N ;
    - spare_000_mux sky130_fd_sc_hd__mux2_1 + PLACED ( 22300 5440 ) N ;
    - spare_000_buf sky130_fd_sc_hd__buf_4 + PLACED ( 22760 5440 ) N ;
    - spare_000_flop0 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 23220 5440 ) N ;
    - spare_000_flop1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 23680 5440 ) N ;
    - spare_000_tie sky130_fd_sc_hd__conb_1 + PLACED ( 24140 5440 ) N ;
    - spare_001_nand sky130_fd_sc_hd__nand2_1 + PLACED ( 30000 10880 ) N ;
    - spare_001_nor sky130_fd_sc_hd__nor2_1 + PLACED ( 30460 10880 ) N ;
    - spare_001_inv0 sky130_fd_sc_hd__inv_1 + PLACED ( 30920 10880 ) N ;
    - spare_001_inv1 sky130_fd_sc_hd__inv_1 + PLACED ( 31380 10880 ) N ;
    - spare_001_aoi sky130_fd_sc_hd__a21oi_1 + PLACED ( 31840 10880 ) N ;
    - spare_001_mux sky130_fd_sc_hd__mux2_1 + PLACED ( 32300 10880 ) N ;
    - spare_001_buf sky130_fd_sc_hd__buf_4 + PLACED ( 32760 10880 ) N ;
    - spare_001_flop0 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 33220 10880 ) N ;
    - spare_001_tie sky130_fd_sc_hd__conb_1 + PLACED ( 33680 10880 ) N ;
    - far_gate sky130_fd_sc_hd__nand2_1 + PLACED ( 250010 5440 ) N ;
END COMPONENTS
END DESIGN
