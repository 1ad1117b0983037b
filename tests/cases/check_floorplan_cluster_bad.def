# ==========================================================================
# check_floorplan_cluster_bad.def  Turned partition, halo cell and missing top chain
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hwd_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 346572 271890 ) ;
COMPONENTS 29 ;
    - u_regfile0 hwd_regfile + FIXED ( 0 0 ) N ;
    - u_regfile1 hwd_regfile + FIXED ( 0 138432 ) S ;
    - u_regfile2 hwd_regfile + FIXED ( 189486 0 ) FN ;
    - u_regfile3 hwd_regfile + FIXED ( 189486 138432 ) FN ;
    - u_sensor droop_thermal_sensor + FIXED ( 167280 130680 ) N ;
    - u_spine.u_pix.u_buffer.g_macro\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 160704 146880 ) FN ;
    - u_spine.u_pix.u_buffer.g_macro\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 177552 146880 ) N ;
    - u_spine.u_pix.u_buffer.g_macro\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 160704 183600 ) FN ;
    - u_spine.u_pix.u_buffer.g_macro\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 177552 183600 ) N ;
    - u_spine.u_vtx.u_buffer.g_macro\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 160704 90720 ) FN ;
    - u_spine.u_vtx.u_buffer.g_macro\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 177552 90720 ) N ;
    - u_spine.u_vtx.u_buffer.g_macro\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 160704 54000 ) FN ;
    - u_spine.u_vtx.u_buffer.g_macro\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 177552 54000 ) N ;
    - PHY_EDGE_ROW_0_2_Left_191 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 159138 0 ) N ;
    - PHY_EDGE_ROW_0_2_Right_383 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 187326 0 ) FN ;
    - input2135 BUFx2_ASAP7_75t_R + PLACED ( 171504 1080 ) N ;
    - input2136 BUFx2_ASAP7_75t_R + PLACED ( 172692 1080 ) N ;
    - input2137 BUFx2_ASAP7_75t_R + PLACED ( 174420 1080 ) N ;
    - u_ctrl.u_sensor_if.temp_capture\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 170532 8100 ) N ;
    - u_ctrl.u_sensor_if.temp_capture\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 170532 8370 ) FS ;
    - u_ctrl.u_axi.u_temp_req_sync.stage_first$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 172422 7560 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 174474 7560 ) N ;
    - u_spine.u_vtx.input_data\[67\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 175608 7560 ) N ;
    - u_spine.u_vtx.input_data\[97\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 177120 7830 ) FS ;
    - rebuffer17 BUFx2_ASAP7_75t_R + PLACED ( 165024 128250 ) N ;
    - u_spine.u_pix.waiting\[4\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 178632 7830 ) FS ;
    - output2340 BUFx2_ASAP7_75t_R + PLACED ( 171504 540 ) N ;
    - output2341 BUFx2_ASAP7_75t_R + PLACED ( 172692 540 ) N ;
    - output2342 BUFx2_ASAP7_75t_R + PLACED ( 174420 540 ) N ;
END COMPONENTS
PINS 92 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER M9 ( -800 -20 ) ( 800 20 ) + FIXED ( 12500 271870 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + PORT + LAYER M9 ( -800 -20 ) ( 800 20 ) + FIXED ( 25000 271870 ) N ;
    - sm0_ex_opa[0] + NET sm0_ex_opa[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 1020 ) N ;
    - sm1_ex_code[0] + NET sm1_ex_code[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 204732 ) N ;
    - sm2_wb_data[7] + NET sm2_wb_data[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 346537 2896 ) N ;
    - sm3_seq_op_valid + NET sm3_seq_op_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 346537 203664 ) N ;
    - vtx_valid + NET vtx_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 158076 42 ) N ;
    - vtx_ready + NET vtx_ready + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 158460 42 ) N ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 158844 42 ) N ;
    - pix_ready + NET pix_ready + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 159228 42 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 159612 42 ) N ;
    - s_axi_awready + NET s_axi_awready + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 159996 42 ) N ;
    - axi_rst_n + NET axi_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 160380 42 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 160764 42 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 161148 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 161532 42 ) N ;
    - sns_ref_clk + NET sns_ref_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 161916 42 ) N ;
    - sns_rst_n + NET sns_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 162300 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 162684 42 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 163068 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 163452 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 163644 35 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 163788 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 163980 35 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 164124 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 164316 35 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 164460 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 164652 35 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 164796 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 164988 35 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 165132 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 165324 35 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 165468 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 165660 35 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 165804 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 165996 35 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 166140 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 166332 35 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 166476 42 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 166668 35 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 166812 42 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 167004 35 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 167148 42 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 167340 35 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 167484 42 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 167676 35 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 167820 42 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 168012 35 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 168156 42 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 168348 35 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 168492 42 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 168684 35 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 168828 42 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 169020 35 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 169164 42 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 169356 35 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 169500 42 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 169692 35 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 169836 42 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 170028 35 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 170172 42 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 170364 35 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 170508 42 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 170700 35 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 170844 42 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 171036 35 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 171180 42 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 171372 35 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 171516 42 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 171708 35 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 171852 42 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 172044 35 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 172188 42 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 172380 35 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 172524 42 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 172716 35 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 172860 42 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 173052 35 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 173196 42 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 173388 35 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 173532 42 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 173724 35 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 173868 42 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 174060 35 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 174204 42 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 174396 35 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 174540 42 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 174732 35 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 174876 42 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 175068 35 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 175212 42 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -35 ) ( 16 35 ) + FIXED ( 175404 35 ) N ;
END PINS
BLOCKAGES 19 ;
    - LAYER M1 RECT ( 162280 125680 ) ( 184280 130680 ) ;
    - LAYER M2 RECT ( 162280 125680 ) ( 184280 130680 ) ;
    - LAYER M3 RECT ( 162280 125680 ) ( 184280 130680 ) ;
    - LAYER M4 RECT ( 162280 125680 ) ( 184280 130680 ) ;
    - LAYER M1 RECT ( 162280 130680 ) ( 167280 140680 ) ;
    - LAYER M2 RECT ( 162280 130680 ) ( 167280 140680 ) ;
    - LAYER M3 RECT ( 162280 130680 ) ( 167280 140680 ) ;
    - LAYER M4 RECT ( 162280 130680 ) ( 167280 140680 ) ;
    - LAYER M1 RECT ( 162280 140680 ) ( 184280 145680 ) ;
    - LAYER M2 RECT ( 162280 140680 ) ( 184280 145680 ) ;
    - LAYER M3 RECT ( 162280 140680 ) ( 184280 145680 ) ;
    - LAYER M4 RECT ( 162280 140680 ) ( 184280 145680 ) ;
    - LAYER M1 RECT ( 179280 130680 ) ( 184280 140680 ) ;
    - LAYER M2 RECT ( 179280 130680 ) ( 184280 140680 ) ;
    - LAYER M3 RECT ( 179280 130680 ) ( 184280 140680 ) ;
    - LAYER M4 RECT ( 179280 130680 ) ( 184280 140680 ) ;
    - PLACEMENT RECT ( 0 133380 ) ( 157086 138432 ) ;
    - PLACEMENT RECT ( 162280 125680 ) ( 184280 145680 ) ;
    - PLACEMENT RECT ( 189486 133380 ) ( 346572 138432 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 159138 0 ) ( 187434 0 )
      NEW M8 1600 + SHAPE STRIPE ( 0 12500 ) ( 346572 12500 )
      NEW M9 1600 + SHAPE STRIPE ( 12500 0 ) ( 12500 271890 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 159138 270 ) ( 187434 270 )
      NEW M8 1600 + SHAPE STRIPE ( 0 25000 ) ( 346572 25000 )
      NEW M9 1600 + SHAPE STRIPE ( 25000 0 ) ( 25000 271890 ) ;
END SPECIALNETS
NETS 85 ;
    - sm0_ex_opa[0] ( PIN sm0_ex_opa[0] ) ( u_regfile0 ex_opa[0] ) + USE SIGNAL ;
    - sm1_ex_code[0] ( PIN sm1_ex_code[0] ) ( u_regfile1 ex_code[0] ) + USE SIGNAL ;
    - sm2_wb_data[7] ( PIN sm2_wb_data[7] ) ( u_regfile2 wb_data[7] ) + USE SIGNAL ;
    - sm3_seq_op_valid ( PIN sm3_seq_op_valid ) ( u_regfile3 seq_op_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regfile0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_regfile0 scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_regfile0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_regfile0 scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_regfile0 scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_regfile0 scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_regfile0 scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_regfile0 scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_regfile0 scan_in[4] ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_regfile0 scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_regfile0 scan_in[5] ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_regfile0 scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_regfile0 scan_in[6] ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_regfile0 scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_regfile0 scan_in[7] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_regfile0 scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_regfile1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_regfile1 scan_out[0] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_regfile1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_regfile1 scan_out[1] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_regfile1 scan_in[2] ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_regfile1 scan_out[2] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_regfile1 scan_in[3] ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_regfile1 scan_out[3] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_regfile1 scan_in[4] ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_regfile1 scan_out[4] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_regfile1 scan_in[5] ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_regfile1 scan_out[5] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_regfile1 scan_in[6] ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_regfile1 scan_out[6] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_regfile1 scan_in[7] ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_regfile1 scan_out[7] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_regfile2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( u_regfile2 scan_out[0] ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_regfile2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[17] ( PIN scan_out[17] ) ( u_regfile2 scan_out[1] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_regfile2 scan_in[2] ) + USE SIGNAL ;
    - scan_out[18] ( PIN scan_out[18] ) ( u_regfile2 scan_out[2] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_regfile2 scan_in[3] ) + USE SIGNAL ;
    - scan_out[19] ( PIN scan_out[19] ) ( u_regfile2 scan_out[3] ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( u_regfile2 scan_in[4] ) + USE SIGNAL ;
    - scan_out[20] ( PIN scan_out[20] ) ( u_regfile2 scan_out[4] ) + USE SIGNAL ;
    - scan_in[21] ( PIN scan_in[21] ) ( u_regfile2 scan_in[5] ) + USE SIGNAL ;
    - scan_out[21] ( PIN scan_out[21] ) ( u_regfile2 scan_out[5] ) + USE SIGNAL ;
    - scan_in[22] ( PIN scan_in[22] ) ( u_regfile2 scan_in[6] ) + USE SIGNAL ;
    - scan_out[22] ( PIN scan_out[22] ) ( u_regfile2 scan_out[6] ) + USE SIGNAL ;
    - scan_in[23] ( PIN scan_in[23] ) ( u_regfile2 scan_in[7] ) + USE SIGNAL ;
    - scan_out[23] ( PIN scan_out[23] ) ( u_regfile2 scan_out[7] ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) ( u_regfile3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[24] ( PIN scan_out[24] ) ( u_regfile3 scan_out[0] ) + USE SIGNAL ;
    - scan_in[25] ( PIN scan_in[25] ) ( u_regfile3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[25] ( PIN scan_out[25] ) ( u_regfile3 scan_out[1] ) + USE SIGNAL ;
    - scan_in[26] ( PIN scan_in[26] ) ( u_regfile3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[26] ( PIN scan_out[26] ) ( u_regfile3 scan_out[2] ) + USE SIGNAL ;
    - scan_in[27] ( PIN scan_in[27] ) ( u_regfile3 scan_in[3] ) + USE SIGNAL ;
    - scan_out[27] ( PIN scan_out[27] ) ( u_regfile3 scan_out[3] ) + USE SIGNAL ;
    - scan_in[28] ( PIN scan_in[28] ) ( u_regfile3 scan_in[4] ) + USE SIGNAL ;
    - scan_out[28] ( PIN scan_out[28] ) ( u_regfile3 scan_out[4] ) + USE SIGNAL ;
    - scan_in[29] ( PIN scan_in[29] ) ( u_regfile3 scan_in[5] ) + USE SIGNAL ;
    - scan_out[29] ( PIN scan_out[29] ) ( u_regfile3 scan_out[5] ) + USE SIGNAL ;
    - scan_in[30] ( PIN scan_in[30] ) ( u_regfile3 scan_in[6] ) + USE SIGNAL ;
    - scan_out[30] ( PIN scan_out[30] ) ( u_regfile3 scan_out[6] ) + USE SIGNAL ;
    - scan_in[31] ( PIN scan_in[31] ) ( u_regfile3 scan_in[7] ) + USE SIGNAL ;
    - scan_out[31] ( PIN scan_out[31] ) ( u_regfile3 scan_out[7] ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( input2135 A ) + USE SIGNAL ;
    - net2135 ( input2135 Y ) ( u_ctrl.u_sensor_if.temp_capture\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _00412_ ( u_ctrl.u_sensor_if.temp_capture\[0\]$_DFF_P_ QN ) ( u_ctrl.u_sensor_if.temp_capture\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _00413_ ( u_ctrl.u_sensor_if.temp_capture\[1\]$_DFF_P_ QN ) ( output2340 A ) + USE SIGNAL ;
    - scan_out[32] ( PIN scan_out[32] ) ( output2340 Y ) + USE SIGNAL ;
    - scan_in[33] ( PIN scan_in[33] ) ( input2136 A ) + USE SIGNAL ;
    - net2136 ( input2136 Y ) ( u_ctrl.u_axi.u_temp_req_sync.stage_first$_DFF_P_ SI ) + USE SIGNAL ;
    - _00388_ ( u_ctrl.u_axi.u_temp_req_sync.stage_first$_DFF_P_ QN ) ( scan_lockup_0 D ) + USE SIGNAL ;
    - scan_lockup_0_scan ( scan_lockup_0 Q ) ( u_spine.u_vtx.input_data\[67\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _01734_ ( u_spine.u_vtx.input_data\[67\]$_DFF_P_ QN ) ( output2341 A ) + USE SIGNAL ;
    - scan_out[33] ( PIN scan_out[33] ) ( output2341 Y ) + USE SIGNAL ;
    - scan_in[34] ( PIN scan_in[34] ) ( input2137 A ) + USE SIGNAL ;
    - net2137 ( input2137 Y ) ( u_spine.u_vtx.input_data\[97\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _01764_ ( u_spine.u_vtx.input_data\[97\]$_DFF_P_ QN ) ( rebuffer17 A ) + USE SIGNAL ;
    - net17 ( rebuffer17 Y ) ( u_spine.u_pix.waiting\[4\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _02210_ ( u_spine.u_pix.waiting\[4\]$_SDFF_PP0_ QN ) ( output2342 A ) + USE SIGNAL ;
    - scan_out[34] ( PIN scan_out[34] ) ( output2342 Y ) + USE SIGNAL ;
END NETS
END DESIGN
