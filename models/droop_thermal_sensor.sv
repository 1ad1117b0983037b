// ============================================================================
// droop_thermal_sensor.sv  Behavioural model of the droop and thermal sensor
// ============================================================================

`timescale 1ns/1ps

module droop_thermal_sensor (
  input  logic       ref_clk,
  input  logic       enable,
  input  logic [3:0] trim,
  output logic [7:0] temp_code,
  output logic       temp_valid,
  output logic       droop_alert
);

  import hwd_sensor_stim_pkg::*;

  // clock to output of the data sheet
  localparam realtime OUTPUT_DELAY = 0.25;

  int unsigned cycles_enabled;

  initial begin
    cycles_enabled = 0;
    temp_code      = 8'd0;
    temp_valid     = 1'b0;
  end

  // asynchronous to every clock
  assign droop_alert = droop;

  // inputs as seen at each edge
  always @(posedge ref_clk) begin
    trim_seen   <= trim;
    enable_seen <= enable;
  end

  // one reading every reading_period edges while enabled
  always @(posedge ref_clk) begin
    if (enable !== 1'b1) begin
      cycles_enabled <= 0;
      temp_valid     <= #(OUTPUT_DELAY) 1'b0;
    end else if (cycles_enabled + 1 >= reading_period) begin
      cycles_enabled <= 0;
      readings_sent  <= readings_sent + 1;
      temp_code      <= #(OUTPUT_DELAY) temperature;
      temp_valid     <= #(OUTPUT_DELAY) 1'b1;
    end else begin
      cycles_enabled <= cycles_enabled + 1;
      temp_valid     <= #(OUTPUT_DELAY) 1'b0;
    end
  end

endmodule
