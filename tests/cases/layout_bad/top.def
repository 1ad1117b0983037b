VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hwd_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72400 32000 ) ;
COMPONENTS 16 ;
    - u_regfile0 hwd_regfile + FIXED ( 0 0 ) N ;
    - u_regfile1 hwd_regfile + FIXED ( 0 22000 ) N ;
    - u_regfile2 hwd_regfile + FIXED ( 52400 0 ) FN ;
    - u_regfile3 hwd_regfile + FIXED ( 52400 22000 ) FN ;
    - u_sensor droop_thermal_sensor + FIXED ( 30200 11000 ) N ;
    - u_clock_root BUFx4_ASAP7_75t_R + PLACED ( 36000 1080 ) N ;
    - u_spine_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 2160 ) N ;
    - u_spine_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 48000 28080 ) N ;
    - u_halo_cell INVx1_ASAP7_75t_SL + PLACED ( 27000 8100 ) N ;
    - u_channel_cell INVx1_ASAP7_75t_R + PLACED ( 5000 15120 ) N ;
    - u_port_buffer BUFx2_ASAP7_75t_R + PLACED ( 22000 2160 ) N ;
    - u_logic0 INVx1_ASAP7_75t_SL + PLACED ( 44000 3240 ) N ;
    - u_logic1 INVx1_ASAP7_75t_R + PLACED ( 45000 3240 ) N ;
    - u_logic2 INVx1_ASAP7_75t_R + PLACED ( 46000 3240 ) N ;
    - u_logic3 INVx1_ASAP7_75t_R + PLACED ( 47000 3240 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 44000 4320 ) N ;
END COMPONENTS
PINS 12 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
        + FIXED ( 36000 50 ) N ;
    - sm0_ex_a + NET sm0_ex_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 2012 ) N ;
    - sm0_wb_b + NET sm0_wb_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 4012 ) N ;
    - sm0_seq_c + NET sm0_seq_c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 6012 ) N ;
    - sm1_ex_a + NET sm1_ex_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 24012 ) N ;
    - sm1_wb_b + NET sm1_wb_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 26012 ) N ;
    - sm1_seq_c + NET sm1_seq_c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 28012 ) N ;
    - sm2_ex_a + NET sm2_ex_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 72300 2012 ) N ;
    - sm2_wb_b + NET sm2_wb_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 72300 8012 ) N ;
    - sm3_ex_a + NET sm3_ex_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 72300 24012 ) N ;
    - sm3_wb_b + NET sm3_wb_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 72300 26012 ) N ;
    - sm3_seq_c + NET sm3_seq_c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 72300 28012 ) N ;
END PINS
NETS 17 ;
    - sm0_ex_a ( PIN sm0_ex_a ) ( u_regfile0 ex_a ) ( u_port_buffer A ) + USE SIGNAL ;
    - sm0_wb_b ( PIN sm0_wb_b ) ( u_regfile0 wb_b ) + USE SIGNAL ;
    - sm0_seq_c ( PIN sm0_seq_c ) ( u_regfile0 seq_c ) + USE SIGNAL ;
    - sm1_ex_a ( PIN sm1_ex_a ) ( u_regfile1 ex_a ) + USE SIGNAL ;
    - sm1_wb_b ( PIN sm1_wb_b ) ( u_regfile1 wb_b ) + USE SIGNAL ;
    - sm1_seq_c ( PIN sm1_seq_c ) ( u_regfile1 seq_c ) + USE SIGNAL ;
    - sm2_ex_a ( PIN sm2_ex_a ) ( u_regfile2 ex_a ) + USE SIGNAL ;
    - sm2_wb_b ( PIN sm2_wb_b ) ( u_regfile2 wb_b ) + USE SIGNAL
      + ROUTED M4 ( 72300 8012 ) ( 72300 4012 ) ;
    - sm3_ex_a ( PIN sm3_ex_a ) ( u_regfile3 ex_a ) + USE SIGNAL ;
    - sm3_wb_b ( PIN sm3_wb_b ) ( u_regfile3 wb_b ) + USE SIGNAL ;
    - sm3_seq_c ( PIN sm3_seq_c ) ( u_regfile3 seq_c ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_clock_root A ) + USE CLOCK ;
    - clock_tree ( u_clock_root Y ) ( u_spine_flop0 CLK ) ( u_spine_flop1 CLK ) ( u_regfile0 core_clk ) ( u_regfile1 core_clk ) ( u_regfile2 core_clk ) ( u_regfile3 core_clk ) + USE CLOCK ;
    - buffered ( u_port_buffer Y ) ( u_spine_flop0 D ) + USE SIGNAL ;
    - spine_state ( u_spine_flop0 QN ) ( u_halo_cell A ) ( u_logic0 A ) ( u_channel_cell A ) + USE SIGNAL ;
    - halo_crossing ( u_halo_cell Y ) ( u_spine_flop1 D ) + USE SIGNAL
      + ROUTED M2 ( 27100 8235 ) ( 40000 8235 )
      NEW M5 ( 40000 8235 ) ( 40000 28000 ) ;
    - logic_chain ( u_logic0 Y ) ( u_logic1 A ) ( u_logic2 A ) ( u_logic3 A ) + USE SIGNAL ;
END NETS
END DESIGN
