// ==========================================================================
// top.v  Two-copy top level for the flat timing bad case
// ==========================================================================

module flat_case_top (core_clk, axi_clk, sm0_seq_op_valid, sm0_ex_valid, sm1_seq_op_valid, sm1_ex_valid);
  input  core_clk;
  input  axi_clk;
  input  sm0_seq_op_valid;
  output sm0_ex_valid;
  input  sm1_seq_op_valid;
  output sm1_ex_valid;

  wire core_leaf;
  wire axi_stage1;
  wire axi_stage2;
  wire axi_stage3;
  wire axi_stage4;
  wire axi_stage5;
  wire axi_leaf;
  wire axi_q;
  wire launch0;
  wire launch1;
  wire release0;
  wire release1;
  wire release0_q;
  wire release1_q;
  wire axi_d;

  // core clock, one buffer to the spine registers as inside each partition
  BUFx4_ASAP7_75t_R    core_root (.A(core_clk), .Y(core_leaf));

  // AXI clock, six buffers longer than the core clock's spine branch
  BUFx2_ASAP7_75t_R    axi_delay1 (.A(axi_clk), .Y(axi_stage1));
  BUFx2_ASAP7_75t_R    axi_delay2 (.A(axi_stage1), .Y(axi_stage2));
  BUFx2_ASAP7_75t_R    axi_delay3 (.A(axi_stage2), .Y(axi_stage3));
  BUFx2_ASAP7_75t_R    axi_delay4 (.A(axi_stage3), .Y(axi_stage4));
  BUFx2_ASAP7_75t_R    axi_delay5 (.A(axi_stage4), .Y(axi_stage5));
  BUFx4_ASAP7_75t_R    axi_root (.A(axi_stage5), .Y(axi_leaf));

  // spine registers
  AND2x2_ASAP7_75t_R   axi_join (.A(release0_q), .B(release1_q), .Y(axi_d));
  DFFHQNx1_ASAP7_75t_R axi_reg (.CLK(axi_leaf), .D(axi_d), .QN(axi_q));
  DFFHQNx1_ASAP7_75t_R launch0_reg (.CLK(core_leaf), .D(axi_q), .QN(launch0));
  DFFHQNx1_ASAP7_75t_R launch1_reg (.CLK(core_leaf), .D(axi_q), .QN(launch1));
  DFFHQNx1_ASAP7_75t_R release0_reg (.CLK(core_leaf), .D(release0), .QN(release0_q));
  DFFHQNx1_ASAP7_75t_R release1_reg (.CLK(core_leaf), .D(release1), .QN(release1_q));

  // partitions
  flat_case_block u_regfile0 (.core_clk(core_clk), .lnch_valid(launch0), .rel_valid(release0),
                              .seq_op_valid(sm0_seq_op_valid), .ex_valid(sm0_ex_valid));
  flat_case_block u_regfile1 (.core_clk(core_clk), .lnch_valid(launch1), .rel_valid(release1),
                              .seq_op_valid(sm1_seq_op_valid), .ex_valid(sm1_ex_valid));
endmodule
