// ============================================================================
// hwd_rf_wb_queue.sv  Writeback input register and bank queue
// ============================================================================

module hwd_rf_wb_queue #(
  parameter int ENTRIES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  wb_valid,
  output logic                  wb_ready,
  input  logic [2:0]            wb_warp,
  input  logic [4:0]            wb_dst,
  input  logic [511:0]          wb_data,

  input  logic                  issue_result,
  output logic                  credit_ok,

  output logic                  incoming_valid,
  output logic [1:0]            incoming_bank,
  output logic [3:0]            queue_waiting,
  input  logic [3:0]            write_queue,
  input  logic                  write_incoming,

  output logic [3:0][5:0]       bank_row,
  output logic [3:0][511:0]     bank_data
);

  logic                             ready_seen;
  logic                             incoming_present;
  logic                             incoming_clk;
  logic [2:0]                       incoming_warp;
  logic [4:0]                       incoming_dst;
  logic [511:0]                     incoming_data;
  logic [5:0]                       incoming_row;

  logic [ENTRIES-1:0]               entry_valid;
  logic [ENTRIES-1:0][1:0]          entry_bank;
  logic [ENTRIES-1:0][5:0]          entry_row;
  logic [511:0]                     entry_data [ENTRIES];
  logic [ENTRIES-1:0][ENTRIES-1:0]  entry_older;
  logic [ENTRIES-1:0]               entry_clk;

  logic [3:0][ENTRIES-1:0]          head;
  logic [3:0][3:0]                  bank_count;
  logic [ENTRIES-1:0]               pop;
  logic                             push;
  logic [ENTRIES-1:0]               push_entry;
  logic [ENTRIES-1:0]               open_entry;
  logic [3:0]                       occupancy;
  logic [3:0]                       occupancy_next;
  logic [3:0]                       pops;
  logic [4:0]                       outstanding;
  logic [4:0]                       settled;
  logic [6:0]                       load_idle;
  logic [6:0]                       load_issue;

  // --------------------------------------------------------------------------
  // Writeback input register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_ready         <= 1'b0;
      ready_seen       <= 1'b0;
      incoming_present <= 1'b0;
    end else begin
      wb_ready         <= 1'b1;
      ready_seen       <= wb_ready;
      incoming_present <= wb_valid;
    end
  end

  hwd_clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (wb_valid),
    .test_enable (test_enable),
    .gated_clk   (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    incoming_warp <= wb_warp;
    incoming_dst  <= wb_dst;
    incoming_data <= wb_data;
  end

  assign incoming_valid = incoming_present & ready_seen;
  assign incoming_bank  = incoming_dst[1:0] + incoming_warp[1:0];
  assign incoming_row   = {incoming_warp, incoming_dst[4:2]};

  // --------------------------------------------------------------------------
  // Oldest entry of each bank
  // --------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        head[b][e] = entry_valid[e] && (entry_bank[e] == 2'(b));
        for (int j = 0; j < ENTRIES; j++) begin
          if (entry_valid[j] && (entry_bank[j] == 2'(b)) && entry_older[j][e])
            head[b][e] = 1'b0;
        end
      end
    end
  end

  // A count of the entries of each bank keeps the read block off the oldest
  // entry search.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_count <= '0;
    end else begin
      for (int b = 0; b < 4; b++)
        bank_count[b] <= bank_count[b] + 4'(push && (incoming_bank == 2'(b))) - 4'(write_queue[b]);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++)
      queue_waiting[b] = bank_count[b] != 4'd0;
  end

  // --------------------------------------------------------------------------
  // Bank write data
  // --------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_row[b]  = incoming_row;
      bank_data[b] = incoming_data;
      if (queue_waiting[b]) begin
        bank_row[b]  = '0;
        bank_data[b] = '0;
        for (int e = 0; e < ENTRIES; e++) begin
          if (head[b][e]) begin
            bank_row[b]  = bank_row[b] | entry_row[e];
            bank_data[b] = bank_data[b] | entry_data[e];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Push and pop
  // --------------------------------------------------------------------------

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pop[e] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (head[b][e] && write_queue[b])
          pop[e] = 1'b1;
      end
      open_entry[e] = !entry_valid[e] || pop[e];
    end
  end

  assign push = incoming_valid && !write_incoming;

  // Lowest free entry
  always_comb begin
    push_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (open_entry[e])
        push_entry = ENTRIES'(1) << e;
    end
    push_entry = push ? push_entry : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (push_entry[e])
          entry_valid[e] <= 1'b1;
        else if (pop[e])
          entry_valid[e] <= 1'b0;
      end
    end
  end

  // Age order: one bit per pair of entries, set while the lower entry is older
  for (genvar e = 0; e < ENTRIES; e++) begin : age
    assign entry_older[e][e] = 1'b0;
    for (genvar j = e + 1; j < ENTRIES; j++) begin : pair
      logic lower_older;

      always_ff @(posedge clk) begin
        if (!rst_n)
          lower_older <= 1'b0;
        else if (push_entry[e])
          lower_older <= 1'b0;
        else if (push_entry[j])
          lower_older <= 1'b1;
      end

      assign entry_older[e][j] = lower_older;
      assign entry_older[j][e] = !lower_older;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    hwd_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_entry[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    logic [1:0]   stored_bank;
    logic [5:0]   stored_row;
    logic [511:0] stored_data;

    always_ff @(posedge entry_clk[e]) begin
      stored_bank <= incoming_bank;
      stored_row  <= incoming_row;
      stored_data <= incoming_data;
    end

    assign entry_bank[e] = stored_bank;
    assign entry_row[e]  = stored_row;
    assign entry_data[e] = stored_data;
  end

  // --------------------------------------------------------------------------
  // Issue credit
  // --------------------------------------------------------------------------

  // A writeback joins the queue only when a launch beat holds its bank, and
  // the beats hold one bank at most twice in a row and otherwise once in four
  // cycles. So n writebacks still to arrive can add at most (n + 6) / 4
  // entries, whatever their banks and timing. An operation with a destination
  // is issued only while that growth, its own writeback included, fits:
  // occupancy + (outstanding + 7) / 4 <= ENTRIES, which is the same as
  // outstanding + 4 * occupancy <= 4 * ENTRIES - 4. The credit is registered
  // for both outcomes of this cycle's issue.
  always_comb begin
    pops = '0;
    for (int b = 0; b < 4; b++)
      pops = pops + 4'(write_queue[b]);
    occupancy_next = occupancy + 4'(push) - pops;
    settled        = outstanding;
    if (incoming_valid && (outstanding != 5'd0))
      settled = outstanding - 5'd1;
    load_idle  = 7'(settled) + {1'b0, occupancy_next, 2'b00};
    load_issue = load_idle + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy   <= 4'd0;
      outstanding <= 5'd0;
      credit_ok   <= 1'b1;
    end else begin
      occupancy   <= occupancy_next;
      outstanding <= issue_result ? settled + 5'd1 : settled;
      credit_ok   <= issue_result ? (load_issue <= 7'(4 * ENTRIES - 4)) : (load_idle <= 7'(4 * ENTRIES - 4));
    end
  end

endmodule
