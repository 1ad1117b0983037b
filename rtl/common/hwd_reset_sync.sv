// ============================================================================
// hwd_reset_sync.sv  Two-flop reset synchronizer
// ============================================================================

module hwd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  // The port is sampled as data by plain flops, because the scan flops of the
  // library have no asynchronous reset.
  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk) begin
    stage_first <= ~rst_n;
    stage_last  <= stage_first;
  end

  assign reset = stage_last;

endmodule
