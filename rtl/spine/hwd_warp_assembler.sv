// ============================================================================
// hwd_warp_assembler.sv  Warp assembly, attribute buffer and launch of one type
// ============================================================================

module hwd_warp_assembler #(
  parameter bit PIXEL = 1'b0
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         test_enable,

  input  logic         thread_valid,
  output logic         thread_ready,
  input  logic         thread_last,
  input  logic [127:0] thread_data,

  output logic         warp_waiting,
  output logic         second_warp_waiting,
  output logic         engine_idle,
  input  logic         allocate,
  input  logic [4:0]   allocate_slot,

  output logic         beat_valid,
  output logic         beat_type,
  output logic [4:0]   beat_slot,
  output logic [2:0]   beat_number,
  output logic [15:0]  beat_mask,
  output logic [255:0] beat_data
);

  logic         take;
  logic         input_clk;
  logic         input_valid;
  logic         input_last;
  logic [127:0] input_data;
  logic         store;
  logic         complete;
  logic         entry_done;
  logic [3:0]   lane;
  logic [3:0]   write_entry;
  logic [3:0]   allocate_entry;
  logic [3:0]   last_lane [16];
  logic [4:0]   waiting;
  logic [4:0]   waiting_next;
  logic [4:0]   held;
  logic [4:0]   held_next;
  logic         read_enable;
  logic [6:0]   read_row;

  // ==========================================================================
  // Thread input register
  // ==========================================================================

  assign take = thread_valid & thread_ready;

  hwd_clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_last <= thread_last;
    input_data <= thread_data;
  end

  // While the stream is not ready the buffer is full and the held thread
  // waits here, so the valid bit only moves on a ready cycle.
  always_ff @(posedge core_clk) begin
    if (core_rst)
      input_valid <= 1'b0;
    else if (thread_ready)
      input_valid <= thread_valid;
  end

  // ==========================================================================
  // Warp ring
  // ==========================================================================

  assign store    = input_valid & held != 5'd16;
  assign complete = store & (input_last | lane == 4'd15);

  assign waiting_next = waiting + 5'(complete) - 5'(allocate);
  assign held_next    = held + 5'(complete) - 5'(entry_done);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lane           <= '0;
      write_entry    <= '0;
      allocate_entry <= '0;
      waiting        <= '0;
      held           <= '0;
      thread_ready   <= 1'b0;
    end else begin
      if (store)
        lane <= complete ? 4'd0 : lane + 4'd1;
      if (complete)
        write_entry <= write_entry + 4'd1;
      if (allocate)
        allocate_entry <= allocate_entry + 4'd1;
      waiting      <= waiting_next;
      held         <= held_next;
      thread_ready <= held_next != 5'd16;
    end
  end

  // last lane of each held warp
  always_ff @(posedge core_clk) begin
    if (complete)
      last_lane[write_entry] <= lane;
  end

  assign warp_waiting        = waiting != 5'd0;
  assign second_warp_waiting = waiting > 5'd1;

  // ==========================================================================
  // Attribute buffer and launch engine
  // ==========================================================================

  hwd_attribute_buffer u_buffer (
    .core_clk     (core_clk),
    .write_enable (store),
    .write_entry  (write_entry),
    .write_lane   (lane),
    .write_data   (input_data),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .rotate       (beat_number[1:0]),
    .read_data    (beat_data)
  );

  hwd_launch_engine #(
    .PIXEL (PIXEL)
  ) u_engine (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .allocate           (allocate),
    .allocate_slot      (allocate_slot),
    .allocate_entry     (allocate_entry),
    .allocate_last_lane (last_lane[allocate_entry]),
    .idle               (engine_idle),
    .entry_done         (entry_done),
    .read_enable        (read_enable),
    .read_row           (read_row),
    .beat_valid         (beat_valid),
    .beat_type          (beat_type),
    .beat_slot          (beat_slot),
    .beat_number        (beat_number),
    .beat_mask          (beat_mask)
  );

endmodule
