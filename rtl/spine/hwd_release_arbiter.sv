// ============================================================================
// hwd_release_arbiter.sv  Round-robin release grant over four partitions
// ============================================================================

module hwd_release_arbiter (
  input  logic            core_clk,
  input  logic            core_rst,
  input  logic [3:0]      rel_valid,
  input  logic [3:0][2:0] rel_warp,
  output logic [3:0]      rel_ready,
  output logic            release_valid,
  output logic [4:0]      release_slot
);

  logic [1:0] last_grant;
  logic [1:0] next_grant;
  logic       any_request;
  logic [1:0] candidate;
  logic [1:0] granted;

  // next grant, searched from the partition after the last one
  always_comb begin
    any_request = 1'b0;
    next_grant  = last_grant;
    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last_grant + 2'(offset);
      if (~any_request & rel_valid[candidate]) begin
        any_request = 1'b1;
        next_grant  = candidate;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rel_ready  <= '0;
      last_grant <= '0;
    end else begin
      rel_ready  <= any_request ? 4'(1 << next_grant) : 4'd0;
      last_grant <= next_grant;
    end
  end

  // taken release
  always_comb begin
    granted = 2'd0;
    for (int partition = 1; partition < 4; partition++)
      if (rel_ready[partition])
        granted = 2'(partition);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      release_valid <= 1'b0;
    else
      release_valid <= |(rel_valid & rel_ready);
  end

  always_ff @(posedge core_clk) begin
    release_slot <= {granted, rel_warp[granted]};
  end

endmodule
