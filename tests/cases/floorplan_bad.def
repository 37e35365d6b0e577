# floorplan faults: the qdr1 push buffer turned MX, qdr0_cmd_valid on the north edge, a plain flop,
# and too few cells for the utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cbus ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2880000 1800000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6216 BY 1 STEP 460 0 ;
ROW ROW_656 unithd 10120 1795200 N DO 6216 BY 1 STEP 460 0 ;
COMPONENTS 11 ;
    - u_tgt_qdr0.u_pull_buf.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 150420 74800 ) FS ;
    - u_tgt_qdr0.u_push_buf.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 873540 72760 ) N ;
    - u_tgt_qdr1.u_pull_buf.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2046540 74800 ) FS ;
    - u_tgt_qdr1.u_push_buf.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1526740 72760 ) FS ;
    - u_tgt_dram.u_pull_buf.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 150420 592280 ) FS ;
    - u_tgt_dram.u_push_buf.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 873540 597040 ) N ;
    - u_tgt_hash.u_pull_buf.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2046540 592280 ) FS ;
    - u_tgt_hash.u_push_buf.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1526740 597040 ) N ;
    - u_cmd_port_0.ready_reg sky130_fd_sc_hd__dfxtp_1 + PLACED ( 400200 1500000 ) N ;
    - u_cmd_port_0.valid_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 420440 1500000 ) N ;
    - TAP_TAPCELL_ROW_0_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 23920 10880 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 1000 15300 ) N ;
    - cmd_data[0] + NET cmd_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 38410 1799000 ) N ;
    - qdr0_cmd_valid + NET qdr0_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 427570 1799000 ) N ;
    - hash_cmd_valid + NET hash_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 2600010 1000 ) N ;
END PINS
BLOCKAGES 9 ;
    - PLACEMENT RECT ( 145420 69800 ) ( 838520 496340 ) ;
    - PLACEMENT RECT ( 868540 67760 ) ( 1358320 475260 ) ;
    - PLACEMENT RECT ( 2041540 69800 ) ( 2734640 496340 ) ;
    - PLACEMENT RECT ( 1521740 67760 ) ( 2011520 475260 ) ;
    - PLACEMENT RECT ( 145420 587280 ) ( 838520 1013820 ) ;
    - PLACEMENT RECT ( 868540 592040 ) ( 1358320 999540 ) ;
    - PLACEMENT RECT ( 2041540 587280 ) ( 2734640 1013820 ) ;
    - PLACEMENT RECT ( 1521740 592040 ) ( 2011520 999540 ) ;
    - PLACEMENT + SOFT RECT ( 1378320 65880 ) ( 1500000 496340 ) ;
END BLOCKAGES
END DESIGN
