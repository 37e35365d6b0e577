VERSION 5.8 ;
DESIGN cbus ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000000 4000000 ) ;
COMPONENTS 2 ;
    - near_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 20000 20000 ) N ;
    - far_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 5900000 3900000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 1000 15300 ) N ;
END PINS
END DESIGN
