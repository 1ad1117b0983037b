// ============================================================================
// hwd_rf_selector.sv  Warp operation buffers and round-robin issue
// ============================================================================

module hwd_rf_selector (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic            seq_op_valid,
  output logic [7:0]      seq_op_ready,
  input  logic [2:0]      seq_op_warp,
  input  logic [5:0]      seq_op_code,
  input  logic [4:0]      seq_op_srca,
  input  logic [4:0]      seq_op_srcb,
  input  logic [4:0]      seq_op_dst,
  input  logic            seq_op_dst_valid,
  input  logic            seq_op_exit,

  input  logic [255:0]    pending,
  input  logic            recent_valid,
  input  logic [2:0]      recent_warp,
  input  logic [4:0]      recent_register,
  input  logic [3:0]      clear_valid,
  input  logic [3:0][5:0] clear_row,
  input  logic            credit_ok,
  input  logic            collector_free,
  input  logic            issue_hold,

  output logic            issue_valid,
  output logic [2:0]      issue_warp,
  output logic [5:0]      issue_code,
  output logic [2:0]      issue_row_a,
  output logic [2:0]      issue_row_b,
  output logic [1:0]      issue_bank_a,
  output logic [1:0]      issue_bank_b,
  output logic            issue_same,
  output logic [4:0]      issue_dst,
  output logic            issue_dst_valid,
  output logic            issue_exit
);

  typedef struct packed {
    logic [5:0] code;
    logic [4:0] source_a;
    logic [4:0] source_b;
    logic [4:0] destination;
    logic       writes;
    logic       last;
    logic       same;
  } operation_t;

  logic            incoming_present;
  logic            incoming_clk;
  logic [7:0]      ready_seen;
  logic [2:0]      incoming_warp;
  logic [5:0]      incoming_code;
  logic [4:0]      incoming_source_a;
  logic [4:0]      incoming_source_b;
  logic [4:0]      incoming_destination;
  logic            incoming_writes;
  logic            incoming_last;
  operation_t      incoming;
  logic            accepted;
  logic [7:0]      incoming_here;
  logic [31:0]     incoming_pending;
  logic            incoming_recent;
  logic [2:0]      incoming_lookup;
  logic [2:0]      incoming_cleared;
  logic [2:0]      incoming_wait;
  logic            bypass_candidate;

  operation_t      first [8];
  operation_t      second [8];
  logic [7:0][2:0] first_wait;
  logic [7:0][2:0] second_wait;
  logic [7:0][2:0] first_cleared;
  logic [7:0][2:0] second_cleared;
  logic [7:0][1:0] count;
  logic [7:0][1:0] count_next;
  logic [7:0]      first_clk;
  logic [7:0]      second_clk;

  logic [7:0]      held;
  logic [7:0]      candidate;
  logic            buffered_any;
  logic            bypass;

  logic            group_turn;
  logic [1:0][3:0] group_mask;
  logic [1:0][3:0] group_request;
  logic [1:0][3:0] group_masked;
  logic [1:0][3:0] group_order;
  logic [1:0][3:0] group_pick;
  logic [1:0]      group_has;
  logic            chosen_group;
  logic [7:0]      grant;
  operation_t      chosen;

  logic [7:0]      pop;
  logic [7:0]      load_first;
  logic [7:0]      load_second;
  logic [7:0][2:0] kept_first_wait;
  logic [7:0][2:0] kept_second_wait;
  logic [7:0][2:0] behind_first_wait;
  logic [7:0][2:0] behind_incoming_wait;
  logic [7:0][1:0] kept_count;
  logic [7:0]      kept_load_first;
  logic [7:0]      kept_load_second;
  logic [7:0][2:0] kept_first_next;
  logic [7:0][2:0] kept_second_next;
  logic [7:0]      kept_ready;
  logic [7:0][1:0] popped_count;
  logic [7:0]      popped_load_first;
  logic [7:0]      popped_load_second;
  logic [7:0][2:0] popped_first_next;
  logic [7:0][2:0] popped_second_next;
  logic [7:0]      popped_ready;

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  // Sources and destination of a younger operation that wait for the older
  // operation's writeback
  function automatic logic [2:0] hazard(operation_t ahead, operation_t behind);
    hazard[0] = ahead.writes && (behind.source_a == ahead.destination);
    hazard[1] = ahead.writes && (behind.source_b == ahead.destination);
    hazard[2] = ahead.writes && behind.writes && (behind.destination == ahead.destination);
  endfunction

  // Registers of an operation of warp w written by this cycle's bank writes
  function automatic logic [2:0] cleared(operation_t operation, logic [2:0] warp,
                                         logic [3:0] valid, logic [3:0][5:0] row);
    logic [2:0][4:0] register;
    logic [1:0]      bank;
    register = {operation.destination, operation.source_b, operation.source_a};
    for (int s = 0; s < 3; s++) begin
      bank       = register[s][1:0] + warp[1:0];
      cleared[s] = valid[bank] && (row[bank] == {warp, register[s][4:2]});
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Operation input register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_present <= 1'b0;
      ready_seen       <= 8'd0;
    end else begin
      incoming_present <= seq_op_valid;
      ready_seen       <= seq_op_ready;
    end
  end

  hwd_clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (seq_op_valid),
    .test_enable (test_enable),
    .gated_clk   (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    incoming_warp        <= seq_op_warp;
    incoming_code        <= seq_op_code;
    incoming_source_a    <= seq_op_srca;
    incoming_source_b    <= seq_op_srcb;
    incoming_destination <= seq_op_dst;
    incoming_writes      <= seq_op_dst_valid;
    incoming_last        <= seq_op_exit;
  end

  // Operation in the input register
  always_comb begin
    incoming.code        = incoming_code;
    incoming.source_a    = incoming_source_a;
    incoming.source_b    = incoming_source_b;
    incoming.destination = incoming_destination;
    incoming.writes      = incoming_writes;
    incoming.last        = incoming_last;
    incoming.same        = incoming_source_a == incoming_source_b;
  end

  assign accepted = incoming_present & ready_seen[incoming_warp];

  always_comb begin
    for (int w = 0; w < 8; w++)
      incoming_here[w] = accepted && (incoming_warp == 3'(w));
  end

  // ---------------------------------------------------------------------------
  // Pending sources and destinations
  // ---------------------------------------------------------------------------

  // Each buffered operation keeps its own copy of the three pending bits it
  // depends on, updated from the bank writes, so that the issue choice starts
  // from registers. Only the operation in the input register is looked up.
  assign incoming_pending   = pending[32 * incoming_warp +: 32];
  assign incoming_recent    = recent_valid && (recent_warp == incoming_warp);
  assign incoming_lookup[0] = incoming_pending[incoming.source_a]
                            | (incoming_recent && (recent_register == incoming.source_a));
  assign incoming_lookup[1] = incoming_pending[incoming.source_b]
                            | (incoming_recent && (recent_register == incoming.source_b));
  assign incoming_lookup[2] = incoming.writes
                            && (incoming_pending[incoming.destination]
                                | (incoming_recent && (recent_register == incoming.destination)));
  assign incoming_cleared   = cleared(incoming, incoming_warp, clear_valid, clear_row);

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      first_cleared[w]  = cleared(first[w], 3'(w), clear_valid, clear_row);
      second_cleared[w] = cleared(second[w], 3'(w), clear_valid, clear_row);
    end
  end

  // The operation that leaves the first slot sets its destination pending for
  // the operation behind it.
  always_comb begin
    incoming_wait = incoming_lookup & ~incoming_cleared;
    for (int w = 0; w < 8; w++) begin
      kept_first_wait[w]    = first_wait[w] & ~first_cleared[w];
      kept_second_wait[w]   = second_wait[w] & ~second_cleared[w];
      behind_first_wait[w]  = kept_second_wait[w] | hazard(first[w], second[w]);
      behind_incoming_wait[w] = incoming_wait | hazard(first[w], incoming);
    end
  end

  // ---------------------------------------------------------------------------
  // Candidates
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      held[w]      = count[w] != 2'd0;
      candidate[w] = held[w] && (first_wait[w] == 3'd0) && (!first[w].writes || credit_ok);
    end
  end

  // An operation of a warp with an empty buffer issues straight from the input
  // register when no buffered operation can issue, so that a single warp can
  // issue every cycle.
  assign bypass_candidate = accepted
                          && (count[incoming_warp] == 2'd0)
                          && (incoming_lookup == 3'd0)
                          && (!incoming.writes || credit_ok);

  assign buffered_any = candidate != 8'd0;
  assign issue_valid  = (buffered_any || bypass_candidate) && collector_free && !issue_hold;
  assign bypass       = !buffered_any;

  // ---------------------------------------------------------------------------
  // Two-level round robin
  // ---------------------------------------------------------------------------

  // Each group keeps a mask of the warps at and above its turn.
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      group_request[g] = candidate[4 * g +: 4];
      group_masked[g]  = group_request[g] & group_mask[g];
      group_order[g]   = (group_masked[g] != 4'd0) ? group_masked[g] : group_request[g];
      group_pick[g]    = group_order[g] & ~(group_order[g] - 4'd1);
      group_has[g]     = group_request[g] != 4'd0;
    end
  end

  assign chosen_group = group_has[group_turn] ? group_turn : !group_turn;
  assign grant        = chosen_group ? {group_pick[1], 4'd0} : {4'd0, group_pick[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_turn <= 1'b0;
      group_mask <= '1;
    end else if (issue_valid && !bypass) begin
      group_turn               <= !chosen_group;
      group_mask[chosen_group] <= ~((group_pick[chosen_group] << 1) - 4'd1);
      if (group_pick[chosen_group][3])
        group_mask[chosen_group] <= 4'b1111;
    end
  end

  // ---------------------------------------------------------------------------
  // Issued operation
  // ---------------------------------------------------------------------------

  always_comb begin
    chosen       = incoming;
    issue_warp   = incoming_warp;
    issue_bank_a = incoming.source_a[1:0] + incoming_warp[1:0];
    issue_bank_b = incoming.source_b[1:0] + incoming_warp[1:0];
    if (!bypass) begin
      chosen       = '0;
      issue_warp   = 3'd0;
      issue_bank_a = 2'd0;
      issue_bank_b = 2'd0;
      for (int w = 0; w < 8; w++) begin
        if (grant[w]) begin
          chosen       = chosen | first[w];
          issue_warp   = issue_warp | 3'(w);
          issue_bank_a = issue_bank_a | (first[w].source_a[1:0] + 2'(w));
          issue_bank_b = issue_bank_b | (first[w].source_b[1:0] + 2'(w));
        end
      end
    end
  end

  assign issue_code      = chosen.code;
  assign issue_row_a     = chosen.source_a[4:2];
  assign issue_row_b     = chosen.source_b[4:2];
  assign issue_same      = chosen.same;
  assign issue_dst       = chosen.destination;
  assign issue_dst_valid = chosen.writes;
  assign issue_exit      = chosen.last;

  // ---------------------------------------------------------------------------
  // Buffer update
  // ---------------------------------------------------------------------------

  // The first operation always sits in the first slot, so a pop moves the
  // second one forward. Every update is worked out for both outcomes of the
  // choice, which then selects one.
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      pop[w]      = issue_valid && (bypass ? incoming_here[w] : grant[w]);

      kept_count[w]        = count[w] + 2'(incoming_here[w]);
      kept_load_first[w]   = incoming_here[w] && (count[w] == 2'd0);
      kept_load_second[w]  = incoming_here[w] && (count[w] == 2'd1);
      kept_first_next[w]   = kept_load_first[w] ? incoming_wait : kept_first_wait[w];
      kept_second_next[w]  = kept_load_second[w] ? incoming_wait : kept_second_wait[w];

      popped_count[w]       = held[w] ? count[w] - 2'd1 + 2'(incoming_here[w]) : 2'd0;
      popped_load_first[w]  = (count[w] == 2'd2) || ((count[w] == 2'd1) && incoming_here[w]);
      popped_load_second[w] = (count[w] == 2'd2) && incoming_here[w];
      popped_first_next[w]  = kept_first_wait[w];
      if (count[w] == 2'd2)
        popped_first_next[w] = behind_first_wait[w];
      else if (incoming_here[w])
        popped_first_next[w] = behind_incoming_wait[w];
      popped_second_next[w] = popped_load_second[w] ? behind_incoming_wait[w] : kept_second_wait[w];

      load_first[w]  = pop[w] ? popped_load_first[w] : kept_load_first[w];
      load_second[w] = pop[w] ? popped_load_second[w] : kept_load_second[w];
      count_next[w]  = pop[w] ? popped_count[w] : kept_count[w];
    end
  end

  // A transfer may already sit in the input register when the ready bit is
  // set, so a ready bit that was high counts as one more operation.
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      kept_ready[w]   = (kept_count[w] == 2'd0) || ((kept_count[w] == 2'd1) && !seq_op_ready[w]);
      popped_ready[w] = (popped_count[w] == 2'd0) || ((popped_count[w] == 2'd1) && !seq_op_ready[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count        <= '0;
      seq_op_ready <= 8'd0;
      first_wait   <= '0;
      second_wait  <= '0;
    end else begin
      count <= count_next;
      for (int w = 0; w < 8; w++) begin
        seq_op_ready[w] <= pop[w] ? popped_ready[w] : kept_ready[w];
        first_wait[w]   <= pop[w] ? popped_first_next[w] : kept_first_next[w];
        second_wait[w]  <= pop[w] ? popped_second_next[w] : kept_second_next[w];
      end
    end
  end

  for (genvar w = 0; w < 8; w++) begin : warp
    operation_t first_stored;
    operation_t second_stored;

    hwd_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (load_first[w]),
      .test_enable (test_enable),
      .gated_clk   (first_clk[w])
    );

    hwd_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (load_second[w]),
      .test_enable (test_enable),
      .gated_clk   (second_clk[w])
    );

    // With two operations held only a shift can load the first slot.
    always_ff @(posedge first_clk[w])
      first_stored <= (count[w] == 2'd2) ? second_stored : incoming;

    always_ff @(posedge second_clk[w])
      second_stored <= incoming;

    assign first[w]  = first_stored;
    assign second[w] = second_stored;
  end

endmodule
