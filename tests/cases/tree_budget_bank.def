VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cbus ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
COMPONENTS 6 ;
    - u_pull.u_out_ptr_bank.u_gate sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 1000000 1000000 ) N ;
    - u_pull.out_wr_ptr\[0\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1010000 1000000 ) N ;
    - u_pull.out_wr_ptr\[1\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1030000 1020000 ) N ;
    - u_pull.g_room\[1\].u_room_bank.u_gate sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 500000 500000 ) N ;
    - u_pull.free\[1\]\[0\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 200000 500000 ) N ;
    - u_pull.free\[1\]\[1\]$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 900000 500000 ) N ;
END COMPONENTS
NETS 2 ;
    - bank_clk_0 ( u_pull.u_out_ptr_bank.u_gate GCLK ) ( u_pull.out_wr_ptr\[0\]$_DFF_PP0_ CLK ) ( u_pull.out_wr_ptr\[1\]$_DFF_PP0_ CLK ) + USE CLOCK ;
    - bank_clk_1 ( u_pull.g_room\[1\].u_room_bank.u_gate GCLK ) ( u_pull.free\[1\]\[0\]$_DFF_PP0_ CLK ) ( u_pull.free\[1\]\[1\]$_DFF_PP0_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
