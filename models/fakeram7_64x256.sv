// ============================================================================
// fakeram7_64x256.sv  Simulation model of the 64x256 bank macro
// ============================================================================

`timescale 1ns/1ps

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // A write replaces the whole row. Every enabled edge also registers the
  // row's old contents on rd_out, and rd_out holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
      hwd_mem_monitor_pkg::note($sformatf("%m"), we_in, 32'(addr_in), longint'($realtime * 1000));
    end
  end

endmodule
