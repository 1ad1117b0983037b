// ============================================================================
// hwd_stream_driver.sv  Vertex or pixel thread stream source
// ============================================================================

`timescale 1ns/1ps

module hwd_stream_driver (
  input  logic         core_clk,
  input  logic         kind,
  output logic         valid,
  output logic         last,
  output logic [127:0] data,
  input  logic         ready
);

  import hwd_ref_model::*;
  import hwd_tb_pkg::*;

  Warp         current;
  int unsigned lane;
  int          generation;
  bit          offered;

  initial begin
    valid      = 1'b0;
    last       = 1'b0;
    data       = '0;
    current    = null;
    lane       = 0;
    generation = 0;
    offered    = 1'b0;
  end

  // ==========================================================================
  // Transfers and checks
  // ==========================================================================

  always @(posedge core_clk) begin
    longint edge_index;
    if (bench_running()) begin
      edge_index = env.edge_now();

      if (env.core_quiet(edge_index) && ready !== 1'b0)
        fail($sformatf("%s_ready is %b in core reset", kind ? "pix" : "vtx", ready));
      if (env.core_normal(edge_index) && ready !== 1'b0 && ready !== 1'b1)
        fail($sformatf("%s_ready is %b", kind ? "pix" : "vtx", ready));

      if (valid && ready === 1'b1 && current != null && generation == env.core_generation &&
          !env.core_unjudged(edge_index) && !env.core_quiet(edge_index)) begin
        if (env.first_take_edge[kind] < 0)
          env.first_take_edge[kind] = edge_index;
        lane++;
        offered = 1'b0;
        if (lane == current.threads) begin
          current.assembled_edge = edge_index;
          env.model.warp_assembled(current);
          current = null;
        end
      end
    end
  end

  // ==========================================================================
  // Offer
  // ==========================================================================

  // A core reset drops the warp being sent, and the stream stays silent
  // until the reset has surely taken effect, so that the next warp starts
  // at lane 0 on both sides.
  always @(negedge core_clk) begin
    longint edge_index;
    if (!bench_running()) begin
      valid = 1'b0;
    end
    else begin
      edge_index = env.edge_now() + 1;
      if (generation != env.core_generation) begin
        current    = null;
        offered    = 1'b0;
        generation = env.core_generation;
      end

      if (env.core_unjudged(edge_index)) begin
        valid   = 1'b0;
        offered = 1'b0;
      end
      else begin
        if (current == null) begin
          current = env.next_plan(kind);
          lane    = 0;
        end
        if (current != null && !offered) begin
          if (current.offer_edge >= 0 ? edge_index >= current.offer_edge : !env.random.percent(env.stream_gap[kind]))
            offered = 1'b1;
        end
        valid = offered;
        if (offered) begin
          for (int r = 0; r < 4; r++)
            data[32*r +: 32] = current.attribute[lane][r];
          last = (lane == current.threads - 1) && (current.threads < LANES || current.last_on_full);
        end
        else begin
          data = '0;
          last = 1'b0;
        end
      end
    end
  end

endmodule
