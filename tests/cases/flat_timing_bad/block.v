// ==========================================================================
// block.v  Two-register partition for the flat timing bad case
// ==========================================================================

module flat_case_block (core_clk, lnch_valid, rel_valid, seq_op_valid, ex_valid);
  input  core_clk;
  input  lnch_valid;
  output rel_valid;
  input  seq_op_valid;
  output ex_valid;

  wire clock_leaf;
  wire launch_in;
  wire sequence_in;
  wire launch_q;
  wire sequence_q;

  BUFx4_ASAP7_75t_R    clock_buffer (.A(core_clk), .Y(clock_leaf));
  BUFx2_ASAP7_75t_R    input_launch (.A(lnch_valid), .Y(launch_in));
  BUFx2_ASAP7_75t_R    input_sequence (.A(seq_op_valid), .Y(sequence_in));
  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clock_leaf), .D(launch_in), .QN(launch_q));
  DFFHQNx1_ASAP7_75t_R sequence_reg (.CLK(clock_leaf), .D(sequence_in), .QN(sequence_q));
  BUFx2_ASAP7_75t_R    output_release (.A(launch_q), .Y(rel_valid));
  BUFx2_ASAP7_75t_R    output_execute (.A(sequence_q), .Y(ex_valid));
endmodule
