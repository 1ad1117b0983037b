// ============================================================================
// hwd_rf_launch.sv  Launch beat landing and start notice
// ============================================================================

module hwd_rf_launch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         lnch_valid,
  output logic         lnch_ready,
  input  logic         lnch_type,
  input  logic [2:0]   lnch_warp,
  input  logic [2:0]   lnch_beat,
  input  logic [15:0]  lnch_mask,
  input  logic [255:0] lnch_data,

  output logic [3:0]   write_bank,
  output logic         write_half,
  output logic [5:0]   write_row,
  output logic [255:0] write_data,

  output logic         start_valid,
  output logic [2:0]   start_warp,
  output logic         start_type,
  output logic [15:0]  start_mask
);

  logic         ready_seen;
  logic         write_valid;
  logic         beat_present;
  logic         beat_clk;
  logic         beat_type;
  logic [2:0]   beat_warp;
  logic [2:0]   beat_number;
  logic [15:0]  beat_mask;
  logic [255:0] beat_data;
  logic [1:0]   bank;
  logic         start_capture;
  logic         start_pending;
  logic         start_clk;

  // --------------------------------------------------------------------------
  // Beat input register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnch_ready   <= 1'b0;
      ready_seen   <= 1'b0;
      beat_present <= 1'b0;
    end else begin
      lnch_ready   <= 1'b1;
      ready_seen   <= lnch_ready;
      beat_present <= lnch_valid;
    end
  end

  hwd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (lnch_valid),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_type   <= lnch_type;
    beat_warp   <= lnch_warp;
    beat_number <= lnch_beat;
    beat_mask   <= lnch_mask;
    beat_data   <= lnch_data;
  end

  // --------------------------------------------------------------------------
  // Bank write
  // --------------------------------------------------------------------------

  assign bank        = beat_number[1:0] + beat_warp[1:0];
  assign write_valid = beat_present & ready_seen;
  assign write_half  = beat_number[2];
  assign write_row   = {beat_warp, 3'b000};
  assign write_data  = beat_data;

  always_comb begin
    for (int b = 0; b < 4; b++)
      write_bank[b] = write_valid && (bank == 2'(b));
  end

  // --------------------------------------------------------------------------
  // Start notice
  // --------------------------------------------------------------------------

  assign start_capture = write_valid & (beat_number == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      start_valid   <= 1'b0;
    end else begin
      start_pending <= start_capture;
      start_valid   <= start_pending;
    end
  end

  hwd_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_capture | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!rst_n) begin
      start_warp <= 3'd0;
      start_type <= 1'b0;
      start_mask <= 16'd0;
    end else begin
      start_warp <= beat_warp;
      start_type <= beat_type;
      start_mask <= beat_mask;
    end
  end

endmodule
