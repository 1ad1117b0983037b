// ============================================================================
// hwd_rf_crossbar.sv  Operand slots and ex_ operands, one lane half
// ============================================================================

module hwd_rf_crossbar #(
  parameter int ENTRIES = 2
) (
  input  logic                          clk,
  input  logic                          test_enable,

  input  logic [3:0][255:0]             bank_data,

  input  logic [ENTRIES-1:0][1:0]       slot_capture,
  input  logic [ENTRIES-1:0][1:0][3:0]  slot_bank,

  input  logic                          dispatch_valid,
  input  logic [1:0][3:0]               dispatch_bank,
  input  logic [1:0][ENTRIES-1:0]       dispatch_slot,

  output logic [255:0]                  ex_opa,
  output logic [255:0]                  ex_opb
);

  logic [255:0]            slot [ENTRIES][2];
  logic [255:0]            slot_next [ENTRIES][2];
  logic [1:0][255:0]       operand_next;
  logic [ENTRIES-1:0][1:0] slot_clk;
  logic                    ex_clk;

  // --------------------------------------------------------------------------
  // Operand slots
  // --------------------------------------------------------------------------

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int s = 0; s < 2; s++) begin
        slot_next[e][s] = '0;
        for (int b = 0; b < 4; b++) begin
          if (slot_bank[e][s][b])
            slot_next[e][s] = slot_next[e][s] | bank_data[b];
        end
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    for (genvar s = 0; s < 2; s++) begin : source
      hwd_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_capture[e][s]),
        .test_enable (test_enable),
        .gated_clk   (slot_clk[e][s])
      );

      logic [255:0] stored;

      always_ff @(posedge slot_clk[e][s])
        stored <= slot_next[e][s];

      assign slot[e][s] = stored;
    end
  end

  // --------------------------------------------------------------------------
  // ex_ operands
  // --------------------------------------------------------------------------

  // The selects are registered, so the path from the macro outputs is one
  // AND-OR level ahead of the ex_ register.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      operand_next[s] = '0;
      for (int b = 0; b < 4; b++) begin
        if (dispatch_bank[s][b])
          operand_next[s] = operand_next[s] | bank_data[b];
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (dispatch_slot[s][e])
          operand_next[s] = operand_next[s] | slot[e][s];
      end
    end
  end

  hwd_clock_gate u_ex_gate (
    .clk         (clk),
    .enable      (dispatch_valid),
    .test_enable (test_enable),
    .gated_clk   (ex_clk)
  );

  always_ff @(posedge ex_clk) begin
    ex_opa <= operand_next[0];
    ex_opb <= operand_next[1];
  end

endmodule
