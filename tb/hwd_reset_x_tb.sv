// ============================================================================
// hwd_reset_x_tb.sv  Outputs and registers known after reset
// ============================================================================

`timescale 1ns/1ps

module hwd_reset_x_tb;

  localparam realtime CORE_PERIOD = 1.176;
  localparam realtime SNS_PERIOD  = 10.0;
  localparam realtime SNS_PHASE   = 3.3;

  // The shortest reset the interface allows, in edges of its own clock
  localparam int RESET_EDGES  = 4;
  localparam int SETTLE_EDGES = 8;
  localparam int CHECK_CYCLES = 32;

  logic core_clk    = 1'b0;
  logic axi_clk     = 1'b0;
  logic sns_ref_clk = 1'b0;
  logic core_rst_n  = 1'b0;
  logic axi_rst_n   = 1'b0;
  logic sns_rst_n   = 1'b0;
  logic rst_n       = 1'b0;

  `include "reset_x_dut.svh"

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // The AXI clock rises with every other core edge, in the same time step.
  initial begin
    #(CORE_PERIOD / 2);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(CORE_PERIOD / 2);
    forever begin
      axi_clk = 1'b1;
      #(CORE_PERIOD);
      axi_clk = 1'b0;
      #(CORE_PERIOD);
    end
  end

  initial begin
    #(SNS_PHASE);
    forever begin
      sns_ref_clk = 1'b1;
      #(SNS_PERIOD / 2);
      sns_ref_clk = 1'b0;
      #(SNS_PERIOD / 2);
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  initial begin
    repeat (RESET_EDGES) @(posedge core_clk);
    #(CORE_PERIOD / 4);
    core_rst_n = 1'b1;
    rst_n      = 1'b1;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge axi_clk);
    #(CORE_PERIOD / 4);
    axi_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge sns_ref_clk);
    #(SNS_PERIOD / 4);
    sns_rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  string port_kind [string];
  string port_qualifier [string];
  int    port_x_cycles [string];
  int    port_x_while_valid [string];
  int    registers_checked;
  int    registers_unknown;

  function automatic void note(string name, string kind, string qualifier, logic [511:0] value,
                               logic valid);
    if (!port_kind.exists(name)) begin
      port_kind[name]          = kind;
      port_qualifier[name]     = qualifier;
      port_x_cycles[name]      = 0;
      port_x_while_valid[name] = 0;
    end
    if ($isunknown(value)) begin
      port_x_cycles[name]++;
      if (valid !== 1'b0)
        port_x_while_valid[name]++;
    end
  endfunction

  function automatic void control(string name, logic [511:0] value);
    note(name, "control", "-", value, 1'b1);
  endfunction

  function automatic void data(string name, logic [511:0] value, string qualifier, logic valid);
    note(name, "data", qualifier, value, valid);
  endfunction

  function automatic void undefined(string name, logic [511:0] value);
    note(name, "undefined", "-", value, 1'b0);
  endfunction

  function automatic void register(string name, logic [16383:0] value, int bit_index);
    registers_checked++;
    if ($isunknown(value[bit_index])) begin
      registers_unknown++;
      $display("RESET_X register %s state X", name);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Output ports, by the interface specification
  // --------------------------------------------------------------------------
  task automatic check_ports();
`ifdef HWD_RESET_X_CLUSTER
    // warp streams, AXI slave, test
    control("vtx_ready", vtx_ready);
    control("pix_ready", pix_ready);
    control("s_axi_awready", s_axi_awready);
    control("s_axi_wready", s_axi_wready);
    control("s_axi_bvalid", s_axi_bvalid);
    control("s_axi_bresp", s_axi_bresp);
    control("s_axi_arready", s_axi_arready);
    control("s_axi_rvalid", s_axi_rvalid);
    control("s_axi_rresp", s_axi_rresp);
    data("s_axi_rdata", s_axi_rdata, "s_axi_rvalid", s_axi_rvalid);
    undefined("scan_out", scan_out);

    // multiprocessor 0
    control("sm0_seq_op_ready", sm0_seq_op_ready);
    control("sm0_seq_start_valid", sm0_seq_start_valid);
    control("sm0_ex_valid", sm0_ex_valid);
    control("sm0_wb_ready", sm0_wb_ready);
    data("sm0_seq_start_warp", sm0_seq_start_warp, "sm0_seq_start_valid", sm0_seq_start_valid);
    data("sm0_seq_start_type", sm0_seq_start_type, "sm0_seq_start_valid", sm0_seq_start_valid);
    data("sm0_seq_start_mask", sm0_seq_start_mask, "sm0_seq_start_valid", sm0_seq_start_valid);
    data("sm0_ex_warp", sm0_ex_warp, "sm0_ex_valid", sm0_ex_valid);
    data("sm0_ex_code", sm0_ex_code, "sm0_ex_valid", sm0_ex_valid);
    data("sm0_ex_dst", sm0_ex_dst, "sm0_ex_valid", sm0_ex_valid);
    data("sm0_ex_dst_valid", sm0_ex_dst_valid, "sm0_ex_valid", sm0_ex_valid);
    data("sm0_ex_exit", sm0_ex_exit, "sm0_ex_valid", sm0_ex_valid);
    data("sm0_ex_opa", sm0_ex_opa, "sm0_ex_valid", sm0_ex_valid);
    data("sm0_ex_opb", sm0_ex_opb, "sm0_ex_valid", sm0_ex_valid);

    // multiprocessor 1
    control("sm1_seq_op_ready", sm1_seq_op_ready);
    control("sm1_seq_start_valid", sm1_seq_start_valid);
    control("sm1_ex_valid", sm1_ex_valid);
    control("sm1_wb_ready", sm1_wb_ready);
    data("sm1_seq_start_warp", sm1_seq_start_warp, "sm1_seq_start_valid", sm1_seq_start_valid);
    data("sm1_seq_start_type", sm1_seq_start_type, "sm1_seq_start_valid", sm1_seq_start_valid);
    data("sm1_seq_start_mask", sm1_seq_start_mask, "sm1_seq_start_valid", sm1_seq_start_valid);
    data("sm1_ex_warp", sm1_ex_warp, "sm1_ex_valid", sm1_ex_valid);
    data("sm1_ex_code", sm1_ex_code, "sm1_ex_valid", sm1_ex_valid);
    data("sm1_ex_dst", sm1_ex_dst, "sm1_ex_valid", sm1_ex_valid);
    data("sm1_ex_dst_valid", sm1_ex_dst_valid, "sm1_ex_valid", sm1_ex_valid);
    data("sm1_ex_exit", sm1_ex_exit, "sm1_ex_valid", sm1_ex_valid);
    data("sm1_ex_opa", sm1_ex_opa, "sm1_ex_valid", sm1_ex_valid);
    data("sm1_ex_opb", sm1_ex_opb, "sm1_ex_valid", sm1_ex_valid);

    // multiprocessor 2
    control("sm2_seq_op_ready", sm2_seq_op_ready);
    control("sm2_seq_start_valid", sm2_seq_start_valid);
    control("sm2_ex_valid", sm2_ex_valid);
    control("sm2_wb_ready", sm2_wb_ready);
    data("sm2_seq_start_warp", sm2_seq_start_warp, "sm2_seq_start_valid", sm2_seq_start_valid);
    data("sm2_seq_start_type", sm2_seq_start_type, "sm2_seq_start_valid", sm2_seq_start_valid);
    data("sm2_seq_start_mask", sm2_seq_start_mask, "sm2_seq_start_valid", sm2_seq_start_valid);
    data("sm2_ex_warp", sm2_ex_warp, "sm2_ex_valid", sm2_ex_valid);
    data("sm2_ex_code", sm2_ex_code, "sm2_ex_valid", sm2_ex_valid);
    data("sm2_ex_dst", sm2_ex_dst, "sm2_ex_valid", sm2_ex_valid);
    data("sm2_ex_dst_valid", sm2_ex_dst_valid, "sm2_ex_valid", sm2_ex_valid);
    data("sm2_ex_exit", sm2_ex_exit, "sm2_ex_valid", sm2_ex_valid);
    data("sm2_ex_opa", sm2_ex_opa, "sm2_ex_valid", sm2_ex_valid);
    data("sm2_ex_opb", sm2_ex_opb, "sm2_ex_valid", sm2_ex_valid);

    // multiprocessor 3
    control("sm3_seq_op_ready", sm3_seq_op_ready);
    control("sm3_seq_start_valid", sm3_seq_start_valid);
    control("sm3_ex_valid", sm3_ex_valid);
    control("sm3_wb_ready", sm3_wb_ready);
    data("sm3_seq_start_warp", sm3_seq_start_warp, "sm3_seq_start_valid", sm3_seq_start_valid);
    data("sm3_seq_start_type", sm3_seq_start_type, "sm3_seq_start_valid", sm3_seq_start_valid);
    data("sm3_seq_start_mask", sm3_seq_start_mask, "sm3_seq_start_valid", sm3_seq_start_valid);
    data("sm3_ex_warp", sm3_ex_warp, "sm3_ex_valid", sm3_ex_valid);
    data("sm3_ex_code", sm3_ex_code, "sm3_ex_valid", sm3_ex_valid);
    data("sm3_ex_dst", sm3_ex_dst, "sm3_ex_valid", sm3_ex_valid);
    data("sm3_ex_dst_valid", sm3_ex_dst_valid, "sm3_ex_valid", sm3_ex_valid);
    data("sm3_ex_exit", sm3_ex_exit, "sm3_ex_valid", sm3_ex_valid);
    data("sm3_ex_opa", sm3_ex_opa, "sm3_ex_valid", sm3_ex_valid);
    data("sm3_ex_opb", sm3_ex_opb, "sm3_ex_valid", sm3_ex_valid);
`elsif HWD_RESET_X_CASE
    control("out_valid", out_valid);
    control("out_ready", out_ready);
`else
    // inner edge
    control("lnch_ready", lnch_ready);
    control("rel_valid", rel_valid);
    data("rel_warp", rel_warp, "rel_valid", rel_valid);
    undefined("scan_out", scan_out);

    // outer edge
    control("seq_op_ready", seq_op_ready);
    control("seq_start_valid", seq_start_valid);
    control("ex_valid", ex_valid);
    control("wb_ready", wb_ready);
    data("seq_start_warp", seq_start_warp, "seq_start_valid", seq_start_valid);
    data("seq_start_type", seq_start_type, "seq_start_valid", seq_start_valid);
    data("seq_start_mask", seq_start_mask, "seq_start_valid", seq_start_valid);
    data("ex_warp", ex_warp, "ex_valid", ex_valid);
    data("ex_code", ex_code, "ex_valid", ex_valid);
    data("ex_dst", ex_dst, "ex_valid", ex_valid);
    data("ex_dst_valid", ex_dst_valid, "ex_valid", ex_valid);
    data("ex_exit", ex_exit, "ex_valid", ex_valid);
    data("ex_opa", ex_opa, "ex_valid", ex_valid);
    data("ex_opb", ex_opb, "ex_valid", ex_valid);
`endif
  endtask

  task automatic check_registers();
    `include "reset_x_registers.svh"
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  // Ports are sampled in the middle of each core cycle once every reset has
  // ended, and registers once at the end.
  initial begin
    registers_checked = 0;
    registers_unknown = 0;
    wait (core_rst_n && axi_rst_n && sns_rst_n);
    repeat (SETTLE_EDGES) @(posedge sns_ref_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      check_ports();
    end
    check_registers();

    foreach (port_kind[name])
      $display("RESET_X port %s kind %s qualifier %s x_cycles %0d x_while_valid %0d", name,
               port_kind[name], port_qualifier[name], port_x_cycles[name], port_x_while_valid[name]);
    $display("RESET_X_SUMMARY ports %0d registers %0d registers_x %0d cycles %0d", port_kind.num(),
             registers_checked, registers_unknown, CHECK_CYCLES);
    $finish;
  end

endmodule
