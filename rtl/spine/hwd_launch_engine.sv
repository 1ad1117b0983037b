// ============================================================================
// hwd_launch_engine.sv  Reads the eight beats of an allocated warp
// ============================================================================

module hwd_launch_engine #(
  parameter bit PIXEL = 1'b0
) (
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        allocate,
  input  logic [4:0]  allocate_slot,
  input  logic [3:0]  allocate_entry,
  input  logic [3:0]  allocate_last_lane,
  output logic        idle,
  output logic        entry_done,

  output logic        read_enable,
  output logic [6:0]  read_row,

  output logic        beat_valid,
  output logic        beat_type,
  output logic [4:0]  beat_slot,
  output logic [2:0]  beat_number,
  output logic [15:0] beat_mask
);

  logic       active;
  logic [2:0] beat;
  logic [3:0] entry;
  logic [4:0] slot;
  logic [3:0] last_lane;
  logic [3:0] beat_last_lane;

  // ==========================================================================
  // Read side
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      active <= 1'b0;
      beat   <= '0;
    end else if (allocate) begin
      active <= 1'b1;
      beat   <= '0;
    end else if (active) begin
      active <= beat != 3'd7;
      beat   <= beat + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (allocate) begin
      entry     <= allocate_entry;
      slot      <= allocate_slot;
      last_lane <= allocate_last_lane;
    end
  end

  // Beat k is register k mod 4 of lane half k div 4.
  assign read_enable = active;
  assign read_row    = {entry, beat[1:0], beat[2]};

  // The last read frees the engine for an allocation at the same edge.
  assign idle       = ~active | beat == 3'd7;
  assign entry_done = active & beat == 3'd7;

  // ==========================================================================
  // Data side, one cycle behind the read
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= active;
  end

  always_ff @(posedge core_clk) begin
    beat_number    <= beat;
    beat_slot      <= slot;
    beat_last_lane <= last_lane;
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++)
      beat_mask[lane] = 4'(lane) <= beat_last_lane;
  end

  assign beat_type = PIXEL;

endmodule
