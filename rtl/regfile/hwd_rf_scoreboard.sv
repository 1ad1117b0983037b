// ============================================================================
// hwd_rf_scoreboard.sv  Pending writeback bit per warp register
// ============================================================================

module hwd_rf_scoreboard (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            set_valid,
  input  logic [2:0]      set_warp,
  input  logic [4:0]      set_register,

  input  logic [3:0]      clear_valid,
  input  logic [3:0][5:0] clear_row,

  output logic [255:0]    pending,
  output logic            recent_valid,
  output logic [2:0]      recent_warp,
  output logic [4:0]      recent_register,
  output logic [7:0]      warp_busy
);

  logic [255:0] pending_next;

  // The destination of an issued operation is registered first and set in
  // the next cycle, which keeps the issue choice off the 256 bits. Readers of
  // pending compare against the recent destination for that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid    <= 1'b0;
      recent_warp     <= 3'd0;
      recent_register <= 5'd0;
    end else begin
      recent_valid <= set_valid;
      if (set_valid) begin
        recent_warp     <= set_warp;
        recent_register <= set_register;
      end
    end
  end

  // Bit 32w + r is cleared only by a write to its own bank (r + w) mod 4.
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      for (int r = 0; r < 32; r++) begin
        pending_next[32 * w + r] = pending[32 * w + r];
        if (clear_valid[(r + w) % 4] && (clear_row[(r + w) % 4] == 6'(8 * w + r / 4)))
          pending_next[32 * w + r] = 1'b0;
        if (recent_valid && (recent_warp == 3'(w)) && (recent_register == 5'(r)))
          pending_next[32 * w + r] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= '0;
    else
      pending <= pending_next;
  end

  always_comb begin
    for (int w = 0; w < 8; w++)
      warp_busy[w] = recent_valid && (recent_warp == 3'(w));
    for (int w = 0; w < 8; w++) begin
      if (pending[32 * w +: 32] != '0)
        warp_busy[w] = 1'b1;
    end
  end

endmodule
