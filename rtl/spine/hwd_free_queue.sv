// ============================================================================
// hwd_free_queue.sv  Queue of free shader slots of one type
// ============================================================================

module hwd_free_queue #(
  parameter bit PIXEL = 1'b0
) (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       pop_head,
  input  logic       push_first,
  input  logic [4:0] push_first_slot,
  input  logic       push_second,
  input  logic [4:0] push_second_slot,
  input  logic       drop_tail,
  output logic [4:0] head_slot,
  output logic [4:0] tail_slot,
  output logic [4:0] count
);

  // The other type always owns a slot, so no more than 31 are ever queued.
  localparam int DEPTH = 31;

  logic [4:0]     entry [DEPTH];
  logic [DEPTH:0] at_count;
  logic [2:0]     change;

  // position decode
  always_comb begin
    at_count        = '0;
    at_count[count] = 1'b1;
  end

  // entries, head at 0
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [4:0] shifted;
    logic       first_here;
    logic       second_here;

    if (i < DEPTH - 1) begin : g_shift
      assign shifted = pop_head ? entry[i+1] : entry[i];
    end else begin : g_end
      assign shifted = entry[i];
    end

    assign first_here = push_first & (pop_head ? at_count[i+1] : at_count[i]);

    if (i > 0) begin : g_second
      assign second_here = push_second & (pop_head ? at_count[i] : at_count[i-1]);
    end else begin : g_no_second
      assign second_here = 1'b0;
    end

    // Reset contents: warps 0 to 3 (vertex) or 4 to 7 (pixel), warp major and
    // multiprocessor minor, so consecutive allocations go to different buses.
    if (i < 16) begin : g_reset
      always_ff @(posedge core_clk) begin
        if (core_rst)
          entry[i] <= {2'(i % 4), PIXEL, 2'(i / 4)};
        else if (second_here)
          entry[i] <= push_second_slot;
        else if (first_here)
          entry[i] <= push_first_slot;
        else
          entry[i] <= shifted;
      end
    end else begin : g_plain
      always_ff @(posedge core_clk) begin
        if (second_here)
          entry[i] <= push_second_slot;
        else if (first_here)
          entry[i] <= push_first_slot;
        else
          entry[i] <= shifted;
      end
    end
  end

  assign head_slot = entry[0];

  // tail, read for a rebalance move
  always_comb begin
    tail_slot = '0;
    for (int i = 0; i < DEPTH; i++)
      tail_slot = tail_slot | (entry[i] & {5{at_count[i+1]}});
  end

  // The pushes and pops arrive late in the cycle, so they only select one of
  // the counts that are formed in advance.
  assign change = 3'(push_first) + 3'(push_second) - 3'(pop_head) - 3'(drop_tail);

  always_ff @(posedge core_clk) begin
    if (core_rst)
      count <= 5'd16;
    else
      case (change)
        3'd1:    count <= count + 5'd1;
        3'd2:    count <= count + 5'd2;
        3'd7:    count <= count - 5'd1;
        3'd6:    count <= count - 5'd2;
        default: count <= count;
      endcase
  end

endmodule
