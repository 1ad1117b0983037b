// ============================================================================
// hwd_rf_release.sv  Release of ended warps to the spine
// ============================================================================

module hwd_rf_release (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       exit_valid,
  input  logic [2:0] exit_warp,
  input  logic [7:0] warp_busy,

  output logic       rel_valid,
  input  logic       rel_ready,
  output logic [2:0] rel_warp
);

  logic [7:0] ended;
  logic [7:0] candidate;
  logic [7:0] candidate_other;
  logic       any_first;
  logic       other_first;
  logic [2:0] warp_first;
  logic [2:0] warp_other;
  logic       taken;

  // --------------------------------------------------------------------------
  // Ended warps
  // --------------------------------------------------------------------------

  assign taken = rel_valid & rel_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended <= 8'd0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        if (exit_valid && (exit_warp == 3'(w)))
          ended[w] <= 1'b1;
        else if (taken && (rel_warp == 3'(w)))
          ended[w] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Offer, lowest warp first
  // --------------------------------------------------------------------------

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      candidate[w]       = ended[w] && !warp_busy[w];
      candidate_other[w] = candidate[w] && !(rel_valid && (rel_warp == 3'(w)));
    end
  end

  always_comb begin
    any_first   = 1'b0;
    other_first = 1'b0;
    warp_first  = 3'd0;
    warp_other  = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (candidate[w]) begin
        any_first  = 1'b1;
        warp_first = 3'(w);
      end
      if (candidate_other[w]) begin
        other_first = 1'b1;
        warp_other  = 3'(w);
      end
    end
  end

  // rel_ready takes the offer at this edge, so it selects the next offer
  // directly. Registering it first would offer the taken warp once more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_warp  <= 3'd0;
    end else if (!rel_valid) begin
      rel_valid <= any_first;
      rel_warp  <= warp_first;
    end else if (rel_ready) begin
      rel_valid <= other_first;
      rel_warp  <= warp_other;
    end
  end

endmodule
