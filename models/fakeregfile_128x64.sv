// ============================================================================
// fakeregfile_128x64.sv  Simulation model of the 128x64 register file
// ============================================================================

`timescale 1ns/1ps

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      hwd_mem_monitor_pkg::note($sformatf("%m"), 1'b1, 32'(waddr_in), longint'($realtime * 1000));
    end
  end

  // A read at the edge of a write to the same row returns the old contents.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      hwd_mem_monitor_pkg::note($sformatf("%m"), 1'b0, 32'(raddr_in), longint'($realtime * 1000));
    end
  end

endmodule
