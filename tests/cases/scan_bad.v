// ============================================================================
// scan_bad.v  Scan netlist with two faulty chains
// ============================================================================
// Chain 0 is sound: a gated clock, a lockup latch and an inverter at its end.
// Chain 1 traces, but its middle flop has SE tied low, so it never shifts.
// Chain 2 is broken: its last flop takes SI from a tie cell.

module scan_case (core_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire gated_clk;
 wire low;
 wire high;
 wire chain0_in;
 wire f0_0_q;
 wire f0_1_q;
 wire lockup_q;
 wire f0_2_q;
 wire chain0_out;
 wire f1_0_q;
 wire f1_1_q;
 wire f1_2_q;
 wire f2_0_q;
 wire f2_1_q;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 TIEHIx1_ASAP7_75t_R tie_high (.H(high));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(core_clk),
    .ENA(low),
    .SE(scan_en),
    .GCLK(gated_clk));

 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(chain0_in));
 SDFHx1_ASAP7_75t_R f0_0 (.CLK(gated_clk),
    .D(low),
    .SE(scan_en),
    .SI(chain0_in),
    .QN(f0_0_q));
 SDFHx1_ASAP7_75t_R f0_1 (.CLK(gated_clk),
    .D(f0_0_q),
    .SE(scan_en),
    .SI(f0_0_q),
    .QN(f0_1_q));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(gated_clk),
    .D(f0_1_q),
    .Q(lockup_q));
 SDFHx1_ASAP7_75t_R f0_2 (.CLK(core_clk),
    .D(high),
    .SE(scan_en),
    .SI(lockup_q),
    .QN(f0_2_q));
 INVx1_ASAP7_75t_R output0 (.A(f0_2_q),
    .Y(chain0_out));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(chain0_out),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R f1_0 (.CLK(core_clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(f1_0_q));
 SDFHx1_ASAP7_75t_R f1_1 (.CLK(core_clk),
    .D(high),
    .SE(low),
    .SI(f1_0_q),
    .QN(f1_1_q));
 SDFHx1_ASAP7_75t_R f1_2 (.CLK(core_clk),
    .D(low),
    .SE(scan_en),
    .SI(f1_1_q),
    .QN(f1_2_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(f1_2_q),
    .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_R f2_0 (.CLK(core_clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(f2_0_q));
 SDFHx1_ASAP7_75t_R f2_1 (.CLK(core_clk),
    .D(f2_0_q),
    .SE(scan_en),
    .SI(high),
    .QN(f2_1_q));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(f2_1_q),
    .Y(scan_out[2]));
endmodule
