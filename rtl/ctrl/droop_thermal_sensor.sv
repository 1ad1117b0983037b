// ============================================================================
// droop_thermal_sensor.sv  Droop and thermal sensor, black box
// ============================================================================

module droop_thermal_sensor (
  input  logic       ref_clk,
  input  logic       enable,
  input  logic [3:0] trim,
  output logic [7:0] temp_code,
  output logic       temp_valid,
  output logic       droop_alert
);

endmodule
