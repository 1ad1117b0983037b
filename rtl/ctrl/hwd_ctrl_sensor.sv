// ============================================================================
// hwd_ctrl_sensor.sv  Sensor trim, enable and temperature capture
// ============================================================================

module hwd_ctrl_sensor (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,
  input  logic       link_clear,

  input  logic       trim_req,
  input  logic [4:0] trim_staging,
  output logic       trim_ack,

  output logic       temp_req,
  output logic [7:0] temp_capture,
  input  logic       temp_ack,

  output logic       sns_enable,
  output logic [3:0] sns_trim,
  input  logic [7:0] sns_temp_code,
  input  logic       sns_temp_valid
);

  localparam logic [3:0] TRIM_DEFAULT   = 4'd8;
  localparam logic       ENABLE_DEFAULT = 1'b1;

  logic trim_req_synchronized;
  logic trim_load;
  logic temp_ack_synchronized;
  logic capture;
  logic capture_clk;

  // ==========================================================================
  // Trim and enable handshake, reference end
  // ==========================================================================

  hwd_sync u_trim_req_sync (
    .clk      (clk),
    .data_in  (trim_req),
    .data_out (trim_req_synchronized)
  );

  // The staging value is held by the AXI side from the request until the
  // acknowledge, so it is stable whenever the synchronized request is high.
  assign trim_load = trim_req_synchronized & !trim_ack & !link_clear;

  always_ff @(posedge clk) begin
    if (link_clear)
      trim_ack <= 1'b0;
    else
      trim_ack <= trim_req_synchronized;
  end

  // An AXI reset alone keeps trim and enable.
  always_ff @(posedge clk) begin
    if (reset) begin
      sns_trim   <= TRIM_DEFAULT;
      sns_enable <= ENABLE_DEFAULT;
    end else if (trim_load) begin
      sns_trim   <= trim_staging[3:0];
      sns_enable <= trim_staging[4];
    end
  end

  // ==========================================================================
  // Temperature handshake, reference end
  // ==========================================================================

  hwd_sync u_temp_ack_sync (
    .clk      (clk),
    .data_in  (temp_ack),
    .data_out (temp_ack_synchronized)
  );

  // Readings that arrive while a handshake is in flight are dropped.
  assign capture = sns_temp_valid & !temp_req & !temp_ack_synchronized & !link_clear;

  always_ff @(posedge clk) begin
    if (link_clear)
      temp_req <= 1'b0;
    else if (capture)
      temp_req <= 1'b1;
    else if (temp_ack_synchronized)
      temp_req <= 1'b0;
  end

  hwd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    temp_capture <= sns_temp_code;
  end

endmodule
