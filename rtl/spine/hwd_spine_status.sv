// ============================================================================
// hwd_spine_status.sv  Launch counters and slot status word
// ============================================================================

module hwd_spine_status (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        test_enable,
  input  logic        vtx_allocate,
  input  logic        pix_allocate,
  input  logic [4:0]  vtx_free,
  input  logic [4:0]  pix_free,
  input  logic [4:0]  vtx_owned,
  output logic [31:0] vtx_launches,
  output logic [31:0] pix_launches,
  output logic [31:0] slots
);

  logic [5:0] pix_owned;
  logic       vtx_count_clk;
  logic       pix_count_clk;

  // launch counters
  hwd_clock_gate u_vtx_count_gate (
    .clk         (core_clk),
    .enable      (vtx_allocate | core_rst),
    .test_enable (test_enable),
    .gated_clk   (vtx_count_clk)
  );

  hwd_clock_gate u_pix_count_gate (
    .clk         (core_clk),
    .enable      (pix_allocate | core_rst),
    .test_enable (test_enable),
    .gated_clk   (pix_count_clk)
  );

  always_ff @(posedge vtx_count_clk) begin
    if (core_rst)
      vtx_launches <= '0;
    else
      vtx_launches <= vtx_launches + 32'd1;
  end

  always_ff @(posedge pix_count_clk) begin
    if (core_rst)
      pix_launches <= '0;
    else
      pix_launches <= pix_launches + 32'd1;
  end

  // slot status
  assign pix_owned = 6'd32 - 6'(vtx_owned);
  assign slots     = {2'b00, pix_owned, 2'b00, 1'b0, vtx_owned, 2'b00, 1'b0, pix_free, 2'b00, 1'b0, vtx_free};

endmodule
