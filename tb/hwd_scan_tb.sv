// ============================================================================
// hwd_scan_tb.sv  Shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

`ifndef HWD_SCAN_DUT
  `define HWD_SCAN_DUT hwd_regfile
`endif

module hwd_scan_tb;

  `include "scan_chains.svh"

  // 100 MHz shift clock, as the shift constraints give
  localparam realtime PERIOD = 10.0;

  // chain signature, walking one, walking zero
  localparam int SIGNATURE = 8;
  localparam int WALK      = 32;
  localparam int PATTERN   = SIGNATURE + 2 * WALK;

  logic                clock = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  int longest;
  int cycles;
  int failures;
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  always #(PERIOD / 2) clock = ~clock;

`ifdef HWD_SCAN_CLUSTER
  // All three clocks run in phase in shift mode.
  `HWD_SCAN_DUT dut (
    .core_clk    (clock),
    .axi_clk     (clock),
    .sns_ref_clk (clock),
    .core_rst_n  (1'b1),
    .axi_rst_n   (1'b1),
    .sns_rst_n   (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  `HWD_SCAN_DUT dut (
    .core_clk  (clock),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  function automatic logic pattern_bit(int chain, int index);
    if (index < SIGNATURE)
      return 1'((chain + 1) >> (SIGNATURE - 1 - index));
    if (index < SIGNATURE + WALK)
      return logic'((index - SIGNATURE) % 8 == (index - SIGNATURE) / 8 % 8);
    if (index < PATTERN)
      return logic'((index - SIGNATURE - WALK) % 8 != (index - SIGNATURE - WALK) / 8 % 8);
    return 1'b0;
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain]     = 0;
      first_mismatch[chain] = -1;
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
    end
    cycles = longest + PATTERN;

    // Bit t enters before edge t and reaches scan_out after edge t + L - 1.
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, edge_count);
      @(posedge clock);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        if (LENGTH[chain] == 0)
          continue;
        index = edge_count - LENGTH[chain] + 1;
        if (index < 0 || index >= PATTERN)
          continue;
        expected = pattern_bit(chain, index) ^ INVERT[chain];
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0)
            first_mismatch[chain] = index;
          mismatches[chain]++;
        end
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] == 0) begin
        $display("SCAN chain %0d length 0 invert 0 result UNTRACED mismatches 0 first -1", chain);
        failures++;
      end else begin
        $display("SCAN chain %0d length %0d invert %0d result %s mismatches %0d first %0d", chain,
                 LENGTH[chain], INVERT[chain], mismatches[chain] == 0 ? "PASS" : "FAIL",
                 mismatches[chain], first_mismatch[chain]);
        if (mismatches[chain] != 0)
          failures++;
      end
    end
    $display("SCAN_SUMMARY chains %0d failed %0d cycles %0d", CHAINS, failures, cycles);
    $finish;
  end

endmodule
