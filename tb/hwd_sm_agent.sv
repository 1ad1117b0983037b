// ============================================================================
// hwd_sm_agent.sv  Sequencer and execution lanes of one multiprocessor
// ============================================================================

`timescale 1ns/1ps

module hwd_sm_agent (
  input  logic         core_clk,
  input  int           partition,

  output logic         seq_op_valid,
  input  logic [7:0]   seq_op_ready,
  output logic [2:0]   seq_op_warp,
  output logic [5:0]   seq_op_code,
  output logic [4:0]   seq_op_srca,
  output logic [4:0]   seq_op_srcb,
  output logic [4:0]   seq_op_dst,
  output logic         seq_op_dst_valid,
  output logic         seq_op_exit,
  input  logic         seq_start_valid,
  input  logic [2:0]   seq_start_warp,
  input  logic         seq_start_type,
  input  logic [15:0]  seq_start_mask,

  input  logic         ex_valid,
  input  logic [2:0]   ex_warp,
  input  logic [5:0]   ex_code,
  input  logic [4:0]   ex_dst,
  input  logic         ex_dst_valid,
  input  logic         ex_exit,
  input  logic [511:0] ex_opa,
  input  logic [511:0] ex_opb,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [2:0]   wb_warp,
  output logic [4:0]   wb_dst,
  output logic [511:0] wb_data
);

  import hwd_ref_model::*;
  import hwd_tb_pkg::*;

  // ==========================================================================
  // State
  // ==========================================================================

  class Result;
    Warp          warp;
    int           warp_index;
    logic [4:0]   dst;
    logic [511:0] data;
    longint       due;
    bit           stale;
  endclass

  typedef struct {
    longint edge_index;
    bit     isolated;
  } taken_t;

  Warp         active [WARPS];
  Result       results [$];
  Result       presented;
  int          next_pick;
  int          generation;
  taken_t      taken [WARPS][$];
  int          in_flight;
  longint      busy_edge;
  bit          credit_failed;

  initial begin
    seq_op_valid     = 1'b0;
    seq_op_warp      = '0;
    seq_op_code      = '0;
    seq_op_srca      = '0;
    seq_op_srcb      = '0;
    seq_op_dst       = '0;
    seq_op_dst_valid = 1'b0;
    seq_op_exit      = 1'b0;
    wb_valid         = 1'b0;
    wb_warp          = '0;
    wb_dst           = '0;
    wb_data          = '0;
    presented        = null;
    next_pick        = 0;
    generation       = 0;
    in_flight        = 0;
    busy_edge        = 0;
    credit_failed    = 1'b0;
    foreach (active[w])
      active[w] = null;
  end

  function automatic void drop_work();
    foreach (active[w])
      active[w] = null;
    foreach (results[i])
      results[i].stale = 1'b1;
    foreach (taken[w])
      taken[w].delete();
    in_flight  = 0;
    generation = env.core_generation;
  endfunction

  // ==========================================================================
  // Observation
  // ==========================================================================

  always @(posedge core_clk) begin
    longint edge_index;
    if (bench_running()) begin
      edge_index = env.edge_now();
      if (generation != env.core_generation)
        drop_work();

      // ----------------------------------------------------------------------
      // Port rules
      // ----------------------------------------------------------------------

      if (env.partition_quiet(edge_index)) begin
        if (wb_valid && presented != null && presented.stale)
          env.stale_writebacks++;
        if (wb_ready !== 1'b0)
          fail($sformatf("sm%0d_wb_ready is %b in core reset", partition, wb_ready));
        if (seq_op_ready !== 8'h00)
          fail($sformatf("sm%0d_seq_op_ready is %b in core reset", partition, seq_op_ready));
        if (ex_valid !== 1'b0)
          fail($sformatf("sm%0d_ex_valid is %b in core reset", partition, ex_valid));
        if (seq_start_valid !== 1'b0)
          fail($sformatf("sm%0d_seq_start_valid is %b in core reset", partition, seq_start_valid));
      end
      else if (env.core_normal(edge_index)) begin
        if (wb_ready !== 1'b1)
          fail($sformatf("sm%0d_wb_ready is %b outside reset", partition, wb_ready));
        if ($isunknown(seq_op_ready) || $isunknown(ex_valid) || $isunknown(seq_start_valid))
          fail($sformatf("sm%0d control output unknown: seq_op_ready %b ex_valid %b seq_start_valid %b",
                         partition, seq_op_ready, ex_valid, seq_start_valid));
      end

      // ----------------------------------------------------------------------
      // Writeback transfer
      // ----------------------------------------------------------------------

      if (wb_valid && wb_ready === 1'b1 && presented != null) begin
        busy_edge = edge_index;
        if (!presented.stale && !env.partition_unjudged(edge_index)) begin
          env.model.writeback_taken(partition, presented.warp_index, presented.dst, presented.warp);
          env.writeback_taken(partition, presented.warp_index, presented.dst);
        end
        results.delete(find_result(presented));
        presented = null;
      end

      if (!env.partition_unjudged(edge_index) && !env.partition_quiet(edge_index)) begin

        // --------------------------------------------------------------------
        // Start notice
        // --------------------------------------------------------------------

        if (seq_start_valid === 1'b1) begin
          Warp warp;
          warp = env.model.start_notice(partition, seq_start_warp, seq_start_type, seq_start_mask, edge_index);
          if (warp != null) begin
            env.make_program(warp, partition, seq_start_warp);
            active[seq_start_warp] = warp;
            env.launch_checks.push_back(warp);
            env.launched.push_back(warp);
          end
        end

        // --------------------------------------------------------------------
        // Operation taken
        // --------------------------------------------------------------------

        if (seq_op_valid && seq_op_ready[seq_op_warp] === 1'b1) begin
          Warp warp;
          warp = active[seq_op_warp];
          if (warp != null && warp.may_issue() && warp.issued < warp.instructions.size())
            env.model.operation_taken(partition, seq_op_warp, warp.instructions[warp.issued]);
          else
            fail($sformatf("sm%0d took an operation the sequencer did not mean to send", partition));
          taken[seq_op_warp].push_back('{edge_index, in_flight == 0 && results.size() == 0 && presented == null &&
                                         edge_index - busy_edge >= 12});
          in_flight++;
        end

        // --------------------------------------------------------------------
        // Operation out on ex_
        // --------------------------------------------------------------------

        if (ex_valid === 1'b1) begin
          Warp warp;
          busy_edge = edge_index;
          if (!$isunknown(ex_warp) && taken[ex_warp].size() > 0) begin
            taken_t operation;
            operation = taken[ex_warp].pop_front();
            in_flight--;
            if (operation.isolated)
              env.note_isolated_latency(partition, int'(edge_index - operation.edge_index));
          end
          if (env.window_start >= 0 && edge_index >= env.window_start && edge_index <= env.window_end) begin
            env.window_operations[partition]++;
            if (!$isunknown(ex_warp))
              env.window_warp_operations[partition][ex_warp]++;
          end
          warp = env.model.execution_seen(partition, ex_warp, ex_code, ex_dst, ex_dst_valid, ex_exit,
                                          ex_opa, ex_opb, edge_index);
          if (warp != null && ex_dst_valid === 1'b1) begin
            Result result;
            result            = new();
            result.warp       = warp;
            result.warp_index = ex_warp;
            result.dst        = ex_dst;
            result.data       = warp_result(ex_code, ex_opa, ex_opb);
            if (warp.lane_delay >= 0)
              result.due      = edge_index + warp.lane_delay;
            else
              result.due      = edge_index + env.random.between(env.latency_min[partition], env.latency_max[partition]);
            result.stale      = 1'b0;
            results.push_back(result);
          end
          if (warp != null && ex_exit === 1'b1)
            active[ex_warp] = null;
        end

        // --------------------------------------------------------------------
        // Writeback credit
        // --------------------------------------------------------------------

        // Every result held here belongs to an operation issued with a
        // destination whose writeback has not yet been taken, so no more
        // than the credit of section 5.3 may be held at once.
        begin
          int held;
          held = 0;
          foreach (results[i])
            if (!results[i].stale)
              held++;
          if (held > WRITEBACK_CREDIT && !credit_failed) begin
            fail($sformatf("sm%0d: %0d operations with a destination on ex_ whose writebacks are outstanding, section 5.3 allows %0d",
                           partition, held, WRITEBACK_CREDIT));
            credit_failed = 1'b1;
          end
        end
      end
    end
  end

  function automatic int find_result(Result result);
    foreach (results[i])
      if (results[i] == result)
        return i;
    return -1;
  endfunction

  // ==========================================================================
  // Drive
  // ==========================================================================

  always @(negedge core_clk) begin
    longint edge_index;
    if (!bench_running()) begin
      seq_op_valid = 1'b0;
      wb_valid     = 1'b0;
    end
    else begin
      edge_index = env.edge_now() + 1;
      if (generation != env.core_generation)
        drop_work();

      // ----------------------------------------------------------------------
      // Sequencer
      // ----------------------------------------------------------------------

      seq_op_valid = 1'b0;
      if (!env.partition_unjudged(edge_index) && !env.partition_quiet(edge_index) && !env.random.percent(env.issue_gap[partition])) begin
        for (int i = 1; i <= WARPS; i++) begin
          int w;
          w = (next_pick + i) % WARPS;
          if (active[w] != null && active[w].may_issue() && seq_op_ready[w] === 1'b1) begin
            operation_t op;
            op               = active[w].instructions[active[w].issued];
            seq_op_valid     = 1'b1;
            seq_op_warp      = 3'(w);
            seq_op_code      = op.code;
            seq_op_srca      = op.srca;
            seq_op_srcb      = op.srcb;
            seq_op_dst       = op.dst;
            seq_op_dst_valid = op.dst_valid;
            seq_op_exit      = op.last;
            next_pick        = w;
            break;
          end
        end
      end

      // ----------------------------------------------------------------------
      // Lanes
      // ----------------------------------------------------------------------

      // Results of operations sent before a core reset are offered while
      // the reset is asserted and dropped once the port is released.
      if (!env.core_reset.low) begin
        for (int i = results.size() - 1; i >= 0; i--)
          if (results[i].stale && results[i] != presented)
            results.delete(i);
        if (presented != null && presented.stale) begin
          results.delete(find_result(presented));
          presented = null;
        end
      end

      // A directed test may let the lanes of a partition return only so
      // many more results (lane_budget, -1 for no limit).
      if (presented == null && env.lane_budget[partition] != 0) begin
        foreach (results[i])
          if (results[i].due <= edge_index) begin
            presented = results[i];
            break;
          end
        if (presented != null && env.lane_budget[partition] > 0)
          env.lane_budget[partition]--;
      end
      wb_valid = (presented != null);
      if (presented != null) begin
        wb_warp = 3'(presented.warp_index);
        wb_dst  = presented.dst;
        wb_data = presented.data;
      end
    end
  end

endmodule
