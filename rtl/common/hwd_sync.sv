// ============================================================================
// hwd_sync.sv  Two-flop synchronizer
// ============================================================================

module hwd_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Each bit is synchronized on its own, so a width above 1 suits only bits
  // that are independent of each other.
  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_last;

  always_ff @(posedge clk) begin
    stage_first <= data_in;
    stage_last  <= stage_first;
  end

  assign data_out = stage_last;

endmodule
