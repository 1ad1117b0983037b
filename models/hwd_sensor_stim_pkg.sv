// ============================================================================
// hwd_sensor_stim_pkg.sv  Stimulus and observation of the sensor model
// ============================================================================

package hwd_sensor_stim_pkg;

  // driven by the testbench
  bit              droop               = 1'b0;
  byte unsigned    temperature         = 8'd64;
  int unsigned     reading_period      = 8;

  // written by the model at each reference clock edge
  bit [3:0]        trim_seen           = 4'd0;
  bit              enable_seen         = 1'b0;
  int unsigned     readings_sent       = 0;

endpackage
