# compact floorplan faults: a die over the slot, the qdr1 push buffer turned MX, qdr0_cmd_valid
# on the north edge, the west pair gap of row A open to cells, a plain flop, and too few cells
# for the utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cbus ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2560000 1600000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 5504 BY 1 STEP 460 0 ;
ROW ROW_577 unithd 10120 1580320 N DO 5504 BY 1 STEP 460 0 ;
COMPONENTS 11 ;
    - g_target\[0\].u_tgt.u_pull_buffer.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 62100 74800 ) FS ;
    - g_target\[0\].u_tgt.u_push_buffer.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 759000 72760 ) N ;
    - g_target\[1\].u_tgt.u_pull_buffer.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1807800 74800 ) FS ;
    - g_target\[1\].u_tgt.u_push_buffer.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1314220 72760 ) FS ;
    - g_target\[2\].u_tgt.u_pull_buffer.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 62100 592280 ) FS ;
    - g_target\[2\].u_tgt.u_push_buffer.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 759000 597040 ) N ;
    - g_target\[3\].u_tgt.u_pull_buffer.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1807800 592280 ) FS ;
    - g_target\[3\].u_tgt.u_push_buffer.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1314220 597040 ) N ;
    - u_cmd_port_0.ready_reg sky130_fd_sc_hd__dfxtp_1 + PLACED ( 400200 1300000 ) N ;
    - u_cmd_port_0.valid_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 420440 1300000 ) N ;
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
        + FIXED ( 38410 1599000 ) N ;
    - qdr0_cmd_valid + NET qdr0_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 427570 1599000 ) N ;
    - hash_cmd_valid + NET hash_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 2400010 1000 ) N ;
END PINS
BLOCKAGES 12 ;
    - PLACEMENT RECT ( 57100 69800 ) ( 750200 496340 ) ;
    - PLACEMENT RECT ( 754000 67760 ) ( 1243780 475260 ) ;
    - PLACEMENT RECT ( 1802800 69800 ) ( 2495900 496340 ) ;
    - PLACEMENT RECT ( 1309220 67760 ) ( 1799000 475260 ) ;
    - PLACEMENT RECT ( 57100 587280 ) ( 750200 1013820 ) ;
    - PLACEMENT RECT ( 754000 592040 ) ( 1243780 999540 ) ;
    - PLACEMENT RECT ( 1802800 587280 ) ( 2495900 1013820 ) ;
    - PLACEMENT RECT ( 1309220 592040 ) ( 1799000 999540 ) ;
    - PLACEMENT RECT ( 1794000 74800 ) ( 1807800 470260 ) ;
    - PLACEMENT RECT ( 1794000 597040 ) ( 1807800 994540 ) ;
    - PLACEMENT RECT ( 745200 597040 ) ( 759000 1008820 ) ;
    - PLACEMENT + SOFT RECT ( 1248780 65880 ) ( 1304220 496340 ) ;
END BLOCKAGES
END DESIGN
