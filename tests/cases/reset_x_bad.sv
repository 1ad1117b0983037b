// ============================================================================
// reset_x_bad.sv  Ready flop without a reset
// ============================================================================

module reset_case (
  input  logic core_clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic out_valid,
  output logic out_ready
);

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  // no reset: stays unknown until the first input
  always_ff @(posedge core_clk) begin
    if (in_valid)
      out_ready <= ~out_ready;
  end

endmodule
