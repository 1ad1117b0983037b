// ==========================================================================
// block.v  Two-register block for the hand-off SDC bad case
// ==========================================================================

module sdc_case (core_clk, data_in, data_out);
  input  core_clk;
  input  data_in;
  output data_out;

  wire clock_leaf;
  wire launch_in;
  wire launch_q;
  wire capture_q;

  BUFx4_ASAP7_75t_R    clock_buffer (.A(core_clk), .Y(clock_leaf));
  BUFx2_ASAP7_75t_R    input_buffer (.A(data_in), .Y(launch_in));
  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clock_leaf), .D(launch_in), .QN(launch_q));
  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clock_leaf), .D(launch_q), .QN(capture_q));
  BUFx2_ASAP7_75t_R    output_buffer (.A(capture_q), .Y(data_out));
endmodule
