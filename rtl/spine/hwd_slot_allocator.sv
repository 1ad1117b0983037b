// ============================================================================
// hwd_slot_allocator.sv  Slot allocation, release and rebalance
// ============================================================================

module hwd_slot_allocator (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       alloc_halt,
  input  logic       droop_halt,

  input  logic       vtx_waiting,
  input  logic       vtx_second_waiting,
  input  logic       vtx_engine_idle,
  input  logic       pix_waiting,
  input  logic       pix_second_waiting,
  input  logic       pix_engine_idle,
  input  logic [3:0] bus_free,

  input  logic       release_valid,
  input  logic [4:0] release_slot,

  output logic       vtx_allocate,
  output logic [4:0] vtx_slot,
  output logic       pix_allocate,
  output logic [4:0] pix_slot,

  output logic [4:0] vtx_free,
  output logic [4:0] pix_free,
  output logic [4:0] vtx_owned
);

  logic        vtx_request;
  logic        pix_request;
  logic [31:0] owner_pixel;
  logic        vtx_release;
  logic        pix_release;
  logic [5:0]  vtx_free_released;
  logic [5:0]  pix_free_released;
  logic        vtx_one_free;
  logic        vtx_two_free;
  logic        vtx_three_free;
  logic        pix_one_free;
  logic        pix_two_free;
  logic        pix_three_free;
  logic        vtx_still_waiting;
  logic        pix_still_waiting;
  logic        to_pixel;
  logic        to_vertex;
  logic [4:0]  vtx_tail;
  logic [4:0]  pix_tail;
  logic [4:0]  vtx_moved;
  logic [4:0]  pix_moved;

  // allocation
  assign vtx_request = ~alloc_halt & ~droop_halt & vtx_waiting & vtx_free != 5'd0 & vtx_engine_idle & bus_free[vtx_slot[4:3]];
  assign pix_request = ~alloc_halt & ~droop_halt & pix_waiting & pix_free != 5'd0 & pix_engine_idle & bus_free[pix_slot[4:3]];

  assign pix_allocate = pix_request;
  assign vtx_allocate = vtx_request & ~(pix_request & pix_slot[4:3] == vtx_slot[4:3]);

  // release
  assign pix_release = release_valid & owner_pixel[release_slot];
  assign vtx_release = release_valid & ~owner_pixel[release_slot];

  // rebalance
  assign vtx_still_waiting = vtx_second_waiting | (vtx_waiting & ~vtx_allocate);
  assign pix_still_waiting = pix_second_waiting | (pix_waiting & ~pix_allocate);

  // The free counts after allocation and release are compared before the
  // allocation is known and only selected by it, to keep the grant off the
  // long path into the queues.
  assign vtx_free_released = 6'(vtx_free) + 6'(vtx_release);
  assign pix_free_released = 6'(pix_free) + 6'(pix_release);

  assign vtx_one_free   = vtx_allocate ? vtx_free_released >= 6'd2 : vtx_free_released >= 6'd1;
  assign vtx_two_free   = vtx_allocate ? vtx_free_released >= 6'd3 : vtx_free_released >= 6'd2;
  assign vtx_three_free = vtx_allocate ? vtx_free_released >= 6'd4 : vtx_free_released >= 6'd3;
  assign pix_one_free   = pix_allocate ? pix_free_released >= 6'd2 : pix_free_released >= 6'd1;
  assign pix_two_free   = pix_allocate ? pix_free_released >= 6'd3 : pix_free_released >= 6'd2;
  assign pix_three_free = pix_allocate ? pix_free_released >= 6'd4 : pix_free_released >= 6'd3;

  // A slot moves only when the donor keeps at least as many free slots as
  // the receiver then has, so the next cycle can never move it back while
  // both types wait. A type's owned count is never below its free count, so
  // the owned-slot floor only needs testing where the donor has one free slot.
  assign to_pixel = pix_still_waiting & ~pix_two_free
                  & ((~pix_one_free & vtx_two_free)
                   | (pix_one_free & vtx_three_free)
                   | (~pix_one_free & vtx_one_free & ~vtx_still_waiting & vtx_owned >= 5'd2));
  assign to_vertex = vtx_still_waiting & ~vtx_two_free
                   & ((~vtx_one_free & pix_two_free)
                    | (vtx_one_free & pix_three_free));

  // A slot released into the donor in this cycle is its tail, so it moves on.
  assign vtx_moved = vtx_release ? release_slot : vtx_tail;
  assign pix_moved = pix_release ? release_slot : pix_tail;

  // queues
  hwd_free_queue #(
    .PIXEL (1'b0)
  ) u_vtx_queue (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .pop_head         (vtx_allocate),
    .push_first       ((vtx_release & ~to_pixel) | to_vertex),
    .push_first_slot  (vtx_release ? release_slot : pix_moved),
    .push_second      (vtx_release & to_vertex),
    .push_second_slot (pix_moved),
    .drop_tail        (to_pixel & ~vtx_release),
    .head_slot        (vtx_slot),
    .tail_slot        (vtx_tail),
    .count            (vtx_free)
  );

  hwd_free_queue #(
    .PIXEL (1'b1)
  ) u_pix_queue (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .pop_head         (pix_allocate),
    .push_first       ((pix_release & ~to_vertex) | to_pixel),
    .push_first_slot  (pix_release ? release_slot : vtx_moved),
    .push_second      (pix_release & to_pixel),
    .push_second_slot (vtx_moved),
    .drop_tail        (to_vertex & ~pix_release),
    .head_slot        (pix_slot),
    .tail_slot        (pix_tail),
    .count            (pix_free)
  );

  // owner map, set bit for pixel
  always_ff @(posedge core_clk) begin
    if (core_rst)
      owner_pixel <= 32'hf0f0_f0f0;
    else if (to_pixel)
      owner_pixel[vtx_moved] <= 1'b1;
    else if (to_vertex)
      owner_pixel[pix_moved] <= 1'b0;
  end

  // vertex owned count
  always_ff @(posedge core_clk) begin
    if (core_rst)
      vtx_owned <= 5'd16;
    else
      vtx_owned <= vtx_owned + 5'(to_vertex) - 5'(to_pixel);
  end

endmodule
