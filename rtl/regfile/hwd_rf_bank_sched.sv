// ============================================================================
// hwd_rf_bank_sched.sv  One access per bank and cycle
// ============================================================================

module hwd_rf_bank_sched #(
  parameter int ENTRIES = 2
) (
  input  logic [3:0]                      launch_bank,
  input  logic [3:0]                      queue_waiting,
  input  logic                            incoming_valid,
  input  logic [1:0]                      incoming_bank,

  input  logic [ENTRIES-1:0][1:0]         request,
  input  logic [ENTRIES-1:0][1:0][1:0]    request_bank,
  input  logic [ENTRIES-1:0][1:0][5:0]    request_row,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] older,

  output logic [3:0]                      write_queue,
  output logic                            write_incoming,
  output logic [3:0]                      bank_write,
  output logic [ENTRIES-1:0][1:0]         grant,
  output logic [3:0]                      read_valid,
  output logic [3:0][5:0]                 read_row
);

  logic [3:0]               incoming_here;
  logic [3:0]               read_free;
  logic [3:0][ENTRIES-1:0]  wants_a;
  logic [3:0][ENTRIES-1:0]  wants_b;
  logic [3:0][ENTRIES-1:0]  wants;
  logic [3:0][ENTRIES-1:0]  winner;

  // --------------------------------------------------------------------------
  // Writes: launch beat, then the oldest writeback
  // --------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      incoming_here[b] = incoming_valid && (incoming_bank == 2'(b));
      write_queue[b]   = queue_waiting[b] && !launch_bank[b];
      read_free[b]     = !launch_bank[b] && !queue_waiting[b] && !incoming_here[b];
    end
  end

  // The incoming writeback goes straight to its bank only when no older
  // writeback waits there, so each bank is written in arrival order.
  assign write_incoming = incoming_valid && !launch_bank[incoming_bank] && !queue_waiting[incoming_bank];

  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_write[b] = write_queue[b] || (write_incoming && incoming_here[b]);
  end

  // --------------------------------------------------------------------------
  // Operand reads: oldest entry first, source a before source b
  // --------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        wants_a[b][e] = request[e][0] && (request_bank[e][0] == 2'(b));
        wants_b[b][e] = request[e][1] && (request_bank[e][1] == 2'(b));
        wants[b][e]   = wants_a[b][e] || wants_b[b][e];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        winner[b][e] = wants[b][e];
        for (int j = 0; j < ENTRIES; j++) begin
          if (wants[b][j] && older[j][e])
            winner[b][e] = 1'b0;
        end
      end
    end
  end

  // Grants and read rows
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      grant[e] = 2'b00;
      for (int b = 0; b < 4; b++) begin
        if (read_free[b] && winner[b][e] && wants_a[b][e])
          grant[e][0] = 1'b1;
        if (read_free[b] && winner[b][e] && wants_b[b][e] && !wants_a[b][e])
          grant[e][1] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_valid[b] = read_free[b] && (wants[b] != '0);
      read_row[b]   = 6'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (winner[b][e] && wants_a[b][e])
          read_row[b] = read_row[b] | request_row[e][0];
        if (winner[b][e] && wants_b[b][e] && !wants_a[b][e])
          read_row[b] = read_row[b] | request_row[e][1];
      end
    end
  end

endmodule
