// ============================================================================
// hwd_launch_bus.sv  Launch register and bus state of one partition
// ============================================================================

module hwd_launch_bus #(
  parameter bit [1:0] PARTITION = 2'd0
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         test_enable,

  input  logic         vtx_allocate,
  input  logic [1:0]   vtx_partition,
  input  logic         pix_allocate,
  input  logic [1:0]   pix_partition,
  output logic         free,

  input  logic         vtx_beat_valid,
  input  logic         vtx_beat_type,
  input  logic [4:0]   vtx_beat_slot,
  input  logic [2:0]   vtx_beat_number,
  input  logic [15:0]  vtx_beat_mask,
  input  logic [255:0] vtx_beat_data,
  input  logic         pix_beat_valid,
  input  logic         pix_beat_type,
  input  logic [4:0]   pix_beat_slot,
  input  logic [2:0]   pix_beat_number,
  input  logic [15:0]  pix_beat_mask,
  input  logic [255:0] pix_beat_data,

  input  logic         lnch_ready,
  output logic         lnch_valid,
  output logic         lnch_type,
  output logic [2:0]   lnch_warp,
  output logic [2:0]   lnch_beat,
  output logic [15:0]  lnch_mask,
  output logic [255:0] lnch_data
);

  logic       partition_ready;
  logic [2:0] busy_cycles;
  logic       vtx_beat;
  logic       pix_beat;
  logic       load;
  logic       launch_clk;

  // bus state
  always_ff @(posedge core_clk) begin
    partition_ready <= lnch_ready;
  end

  // An allocation holds the bus for its eight beats, so the next one to this
  // partition can follow at the eighth edge after it.
  always_ff @(posedge core_clk) begin
    if (core_rst)
      busy_cycles <= '0;
    else if ((vtx_allocate & vtx_partition == PARTITION) | (pix_allocate & pix_partition == PARTITION))
      busy_cycles <= 3'd7;
    else if (busy_cycles != 3'd0)
      busy_cycles <= busy_cycles - 3'd1;
  end

  assign free = partition_ready & busy_cycles == 3'd0;

  // launch register
  assign vtx_beat = vtx_beat_valid & vtx_beat_slot[4:3] == PARTITION;
  assign pix_beat = pix_beat_valid & pix_beat_slot[4:3] == PARTITION;
  assign load     = vtx_beat | pix_beat;

  hwd_clock_gate u_launch_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst)
      lnch_valid <= 1'b0;
    else
      lnch_valid <= load;
  end

  always_ff @(posedge launch_clk) begin
    if (pix_beat) begin
      lnch_type <= pix_beat_type;
      lnch_warp <= pix_beat_slot[2:0];
      lnch_beat <= pix_beat_number;
      lnch_mask <= pix_beat_mask;
      lnch_data <= pix_beat_data;
    end else begin
      lnch_type <= vtx_beat_type;
      lnch_warp <= vtx_beat_slot[2:0];
      lnch_beat <= vtx_beat_number;
      lnch_mask <= vtx_beat_mask;
      lnch_data <= vtx_beat_data;
    end
  end

endmodule
