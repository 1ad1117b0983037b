VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hwd_regfile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 157086 133380 ) ;
COMPONENTS 12 ;
    - u_bank0.u_ram_low.u_macro fakeram7_64x256 + FIXED ( 8046 24 ) S ;
    - u_bank1.u_ram_low.u_macro fakeram7_64x256 + FIXED ( 49302 24 ) FS ;
    - u_bank2.u_ram_low.u_macro fakeram7_64x256 + FIXED ( 82566 24 ) S ;
    - u_bank3.u_ram_low.u_macro fakeram7_64x256 + FIXED ( 123822 24 ) FS ;
    - u_bank0.u_ram_high.u_macro fakeram7_64x256 + FIXED ( 8046 86400 ) FN ;
    - u_bank1.u_ram_high.u_macro fakeram7_64x256 + FIXED ( 49302 86400 ) E ;
    - u_bank2.u_ram_high.u_macro fakeram7_64x256 + FIXED ( 82566 86400 ) FN ;
    - u_bank3.u_ram_high.u_macro fakeram7_64x256 + FIXED ( 123822 86400 ) N ;
    - PHY_EDGE_ROW_100_1_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 54000 ) N ;
    - u_launch.beat_valid SDFHx1_ASAP7_75t_R + PLACED ( 150012 66150 ) N ;
    - u_launch.beat_last SDFHx1_ASAP7_75t_R + PLACED ( 148986 66150 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 155034 66420 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 157044 66012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + FIXED ( 157044 66208 ) N ;
    - ex_opa[0] + NET ex_opa[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 157044 67020 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -16 -144 ) ( 16 144 )
        + FIXED ( 157070 5544 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_launch.beat_valid SI ) + USE SIGNAL ;
    - chain_0_1 ( u_launch.beat_valid QN ) ( u_launch.beat_last SI ) + USE SIGNAL ;
    - chain_0_2 ( u_launch.beat_last QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
