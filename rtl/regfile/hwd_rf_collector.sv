// ============================================================================
// hwd_rf_collector.sv  Operand collector entries and dispatch
// ============================================================================

module hwd_rf_collector #(
  parameter int ENTRIES    = 2,
  parameter int WAIT_LIMIT = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  input  logic                            issue_valid,
  input  logic [2:0]                      issue_warp,
  input  logic [5:0]                      issue_code,
  input  logic [2:0]                      issue_row_a,
  input  logic [2:0]                      issue_row_b,
  input  logic [1:0]                      issue_bank_a,
  input  logic [1:0]                      issue_bank_b,
  input  logic                            issue_same,
  input  logic [4:0]                      issue_dst,
  input  logic                            issue_dst_valid,
  input  logic                            issue_exit,
  output logic                            collector_free,
  output logic                            issue_hold,

  output logic [ENTRIES-1:0][1:0]         request,
  output logic [ENTRIES-1:0][1:0][1:0]    request_bank,
  output logic [ENTRIES-1:0][1:0][5:0]    request_row,
  output logic [ENTRIES-1:0][ENTRIES-1:0] older,
  input  logic [ENTRIES-1:0][1:0]         grant,

  output logic [ENTRIES-1:0][1:0]         slot_capture,
  output logic [ENTRIES-1:0][1:0][3:0]    slot_bank,
  output logic                            dispatch_valid,
  output logic [1:0][3:0]                 dispatch_bank,
  output logic [1:0][ENTRIES-1:0]         dispatch_slot,

  output logic                            ex_valid,
  output logic [2:0]                      ex_warp,
  output logic [5:0]                      ex_code,
  output logic [4:0]                      ex_dst,
  output logic                            ex_dst_valid,
  output logic                            ex_exit
);

  logic [ENTRIES-1:0]            valid;
  logic [ENTRIES-1:0][1:0]       need;
  logic [ENTRIES-1:0][1:0]       arriving;
  logic [ENTRIES-1:0][2:0]       wait_count;
  logic [ENTRIES-1:0]            same_source;
  logic [ENTRIES-1:0][2:0]       warp;
  logic [ENTRIES-1:0][5:0]       code;
  logic [ENTRIES-1:0][4:0]       destination;
  logic [ENTRIES-1:0]            writes;
  logic [ENTRIES-1:0]            last;
  logic [ENTRIES-1:0][1:0][1:0]  bank;
  logic [ENTRIES-1:0][1:0][2:0]  row_high;
  logic [ENTRIES-1:0]            entry_clk;

  logic [ENTRIES-1:0][1:0]       granted;
  logic [ENTRIES-1:0]            complete;
  logic [ENTRIES-1:0]            warp_first;
  logic [ENTRIES-1:0]            eligible;
  logic [ENTRIES-1:0]            dispatch;
  logic [ENTRIES-1:0]            free_next;
  logic [ENTRIES-1:0]            allocate;
  logic                          dispatch_any;
  logic                          dispatch_clk;
  logic                          ex_clk;

  logic [2:0]                    dispatch_warp;
  logic [5:0]                    dispatch_code;
  logic [4:0]                    dispatch_destination;
  logic                          dispatch_writes;
  logic                          dispatch_last;
  logic [1:0][3:0]               select_bank;
  logic [1:0][ENTRIES-1:0]       select_slot;

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int s = 0; s < 2; s++) begin
        request[e][s]      = valid[e] && need[e][s];
        request_bank[e][s] = bank[e][s];
        request_row[e][s]  = {warp[e], row_high[e][s]};
        slot_capture[e][s] = arriving[e][s];
        for (int b = 0; b < 4; b++)
          slot_bank[e][s][b] = bank[e][s] == 2'(b);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch: one entry a cycle, in issue order within a warp
  // --------------------------------------------------------------------------

  // With both sources in one register a single read fills both slots.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      granted[e][0] = grant[e][0];
      granted[e][1] = same_source[e] ? grant[e][0] : grant[e][1];
      complete[e]   = valid[e] && !(need[e][0] && !grant[e][0]) && !(need[e][1] && !grant[e][1]);
      warp_first[e] = 1'b1;
      for (int j = 0; j < ENTRIES; j++) begin
        if (valid[j] && older[j][e] && (warp[j] == warp[e]))
          warp_first[e] = 1'b0;
      end
      eligible[e] = complete[e] && warp_first[e];
    end
  end

  // Oldest eligible entry
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      dispatch[e] = eligible[e];
      for (int j = 0; j < ENTRIES; j++) begin
        if (eligible[j] && older[j][e])
          dispatch[e] = 1'b0;
      end
      free_next[e] = !valid[e] || dispatch[e];
    end
  end

  // An entry that is sent this cycle can take the next operation at once.
  assign dispatch_any   = eligible != '0;
  assign collector_free = (valid != '1) || dispatch_any;

  // Entry for the next operation
  always_comb begin
    allocate = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free_next[e])
        allocate = ENTRIES'(1) << e;
    end
    allocate = issue_valid ? allocate : '0;
  end

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid       <= '0;
      need        <= '0;
      arriving    <= '0;
      wait_count  <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate[e]) begin
          valid[e]      <= 1'b1;
          need[e][0]    <= 1'b1;
          need[e][1]    <= !issue_same;
          arriving[e]   <= 2'b00;
          wait_count[e] <= 3'd0;
        end else begin
          valid[e]      <= valid[e] && !dispatch[e];
          need[e]       <= need[e] & ~grant[e];
          arriving[e]   <= dispatch[e] ? 2'b00 : granted[e];
          wait_count[e] <= 3'd0;
          if (valid[e] && !dispatch[e] && ((need[e] & ~grant[e]) != 2'b00))
            wait_count[e] <= (wait_count[e] == 3'(WAIT_LIMIT)) ? wait_count[e] : wait_count[e] + 3'd1;
        end
      end
    end
  end

  // Age order: one bit per pair of entries, set while the lower entry is older
  for (genvar e = 0; e < ENTRIES; e++) begin : age
    assign older[e][e] = 1'b0;
    for (genvar j = e + 1; j < ENTRIES; j++) begin : pair
      logic lower_older;

      always_ff @(posedge clk) begin
        if (!rst_n)
          lower_older <= 1'b0;
        else if (allocate[e])
          lower_older <= 1'b0;
        else if (allocate[j])
          lower_older <= 1'b1;
      end

      assign older[e][j] = lower_older;
      assign older[j][e] = !lower_older;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    hwd_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    logic            stored_same;
    logic [2:0]      stored_warp;
    logic [5:0]      stored_code;
    logic [4:0]      stored_destination;
    logic            stored_writes;
    logic            stored_last;
    logic [1:0][1:0] stored_bank;
    logic [1:0][2:0] stored_row;

    always_ff @(posedge entry_clk[e]) begin
      stored_same        <= issue_same;
      stored_warp        <= issue_warp;
      stored_code        <= issue_code;
      stored_destination <= issue_dst;
      stored_writes      <= issue_dst_valid;
      stored_last        <= issue_exit;
      stored_bank[0]     <= issue_bank_a;
      stored_bank[1]     <= issue_bank_b;
      stored_row[0]      <= issue_row_a;
      stored_row[1]      <= issue_row_b;
    end

    assign same_source[e] = stored_same;
    assign warp[e]        = stored_warp;
    assign code[e]        = stored_code;
    assign destination[e] = stored_destination;
    assign writes[e]      = stored_writes;
    assign last[e]        = stored_last;
    assign bank[e]        = stored_bank;
    assign row_high[e]    = stored_row;
  end

  // Issue stops while a read has waited WAIT_LIMIT cycles, so that no further
  // writebacks can be sent ahead of it.
  always_comb begin
    issue_hold = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid[e] && (wait_count[e] == 3'(WAIT_LIMIT)))
        issue_hold = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch register
  // --------------------------------------------------------------------------

  // A source read in this cycle goes from the bank outputs straight to the
  // ex_ register, and one read earlier comes from the entry's slot.
  always_comb begin
    select_bank = '0;
    select_slot = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int s = 0; s < 2; s++) begin
        if (dispatch[e] && granted[e][s])
          select_bank[s] = select_bank[s] | slot_bank[e][s];
        if (dispatch[e] && !granted[e][s])
          select_slot[s][e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      dispatch_valid <= 1'b0;
    else
      dispatch_valid <= dispatch_any;
  end

  always_ff @(posedge clk) begin
    dispatch_bank <= select_bank;
    dispatch_slot <= select_slot;
  end

  hwd_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (dispatch_any),
    .test_enable (test_enable),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_warp        <= '0;
    dispatch_code        <= '0;
    dispatch_destination <= '0;
    dispatch_writes      <= 1'b0;
    dispatch_last        <= 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (dispatch[e]) begin
        dispatch_warp        <= warp[e];
        dispatch_code        <= code[e];
        dispatch_destination <= destination[e];
        dispatch_writes      <= writes[e];
        dispatch_last        <= last[e];
      end
    end
  end

  // --------------------------------------------------------------------------
  // ex_ register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      ex_valid <= 1'b0;
    else
      ex_valid <= dispatch_valid;
  end

  hwd_clock_gate u_ex_gate (
    .clk         (clk),
    .enable      (dispatch_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (ex_clk)
  );

  always_ff @(posedge ex_clk) begin
    if (!rst_n) begin
      ex_warp      <= 3'd0;
      ex_code      <= 6'd0;
      ex_dst       <= 5'd0;
      ex_dst_valid <= 1'b0;
      ex_exit      <= 1'b0;
    end else begin
      ex_warp      <= dispatch_warp;
      ex_code      <= dispatch_code;
      ex_dst       <= dispatch_destination;
      ex_dst_valid <= dispatch_writes;
      ex_exit      <= dispatch_last;
    end
  end

endmodule
