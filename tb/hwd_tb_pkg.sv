// ============================================================================
// hwd_tb_pkg.sv  Shared state, programs and reset windows of the bench
// ============================================================================

`timescale 1ns/1ps

package hwd_tb_pkg;

  import hwd_ref_model::*;

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // Edge n of a clock is at first_edge_ps + n * period_ps. A reset takes
  // effect within three edges and ends two to three edges after release,
  // so outputs are left unjudged on the three edges after the port falls,
  // must be quiet from then to the second edge after it rises, and get
  // three more edges to come up.
  class ResetTracker;
    string  name;
    longint period_ps;
    longint first_edge_ps;
    longint fall_edge;
    longint rise_edge;
    longint fall_ps;
    longint rise_ps;
    bit     low;
    int     pulses;

    function new(string name, longint period_ps, longint first_edge_ps);
      this.name          = name;
      this.period_ps     = period_ps;
      this.first_edge_ps = first_edge_ps;
      fall_edge          = 0;
      rise_edge          = 64'sh3FFF_FFFF_FFFF_FFFF;
      fall_ps            = 0;
      rise_ps            = 0;
      low                = 1'b1;
      pulses             = 0;
    endfunction

    function longint edge_after(longint time_ps);
      if (time_ps < first_edge_ps)
        return 0;
      return (time_ps - first_edge_ps) / period_ps + 1;
    endfunction

    function longint edge_at(longint time_ps);
      if (time_ps < first_edge_ps)
        return -1;
      return (time_ps - first_edge_ps + period_ps / 2) / period_ps;
    endfunction

    function longint edge_time(longint edge_index);
      return first_edge_ps + edge_index * period_ps;
    endfunction

    function void fall(longint time_ps);
      low       = 1'b1;
      fall_ps   = time_ps;
      fall_edge = edge_after(time_ps);
      rise_edge = 64'sh3FFF_FFFF_FFFF_FFFF;
      pulses++;
    endfunction

    function void rise(longint time_ps);
      low       = 1'b0;
      rise_ps   = time_ps;
      rise_edge = edge_after(time_ps);
    endfunction

    function bit unjudged(longint edge_index, int lag = 0);
      return edge_index >= fall_edge && edge_index <= fall_edge + 2 + lag;
    endfunction

    function bit quiet(longint edge_index, int lag = 0);
      return edge_index >= fall_edge + 3 + lag && edge_index <= rise_edge + 2;
    endfunction

    function bit settling(longint edge_index);
      return edge_index >= rise_edge + 3 && edge_index <= rise_edge + 5;
    endfunction

    function bit normal(longint edge_index);
      return edge_index >= rise_edge + 6 || edge_index < fall_edge;
    endfunction
  endclass

  // ==========================================================================
  // Bench environment
  // ==========================================================================

  class Environment;
    ClusterModel  model;
    Random        random;
    string        test;
    int unsigned  seed;
    longint       period_ps;
    bit           running;

    ResetTracker  core_reset;
    ResetTracker  axi_reset;
    ResetTracker  sensor_reset;
    int           core_generation;
    int unsigned  stale_writebacks;

    // streams
    Warp          plan_vertex [$];
    Warp          plan_pixel [$];
    Warp          all_warps [$];
    int unsigned  warp_numbers [2];
    bit           auto_stream [2];
    int unsigned  stream_gap [2];
    profile_e     auto_profile [2];
    int unsigned  auto_threads_min;
    int unsigned  auto_threads_max;
    int unsigned  full_warp_percent;
    longint       first_take_edge [2];

    // programs
    int unsigned  program_min;
    int unsigned  program_max;
    int unsigned  war_percent;
    int unsigned  no_write_percent;
    int           loaded_bank;

    // sequencer and lanes
    int unsigned  latency_min [PARTITIONS];
    int unsigned  latency_max [PARTITIONS];
    int unsigned  issue_gap [PARTITIONS];
    int           lane_budget [PARTITIONS];

    // warps whose programs a directed test builds at the start notice
    Warp          credit_warp;
    Warp          capture_warp;

    // launch timing
    Warp          launch_checks [$];
    Warp          launched [$];
    int           alloc_to_write_worst;
    int unsigned  launches_measured;
    int           calibrating_kind;

    // operand window
    longint       window_start;
    longint       window_end;
    int unsigned  window_operations [PARTITIONS];
    int unsigned  window_warp_operations [PARTITIONS][WARPS];

    // rows of writebacks taken and not yet written, per partition and bank
    int           writeback_rows [PARTITIONS][4][$];
    int unsigned  writebacks_taken;
    int unsigned  writebacks_landed;
    longint       last_writeback_edge [PARTITIONS];

    // latency of operations sent to an idle partition
    int unsigned  isolated_count [PARTITIONS];
    int           isolated_fastest [PARTITIONS];
    int           isolated_slowest [PARTITIONS];

    function new(string test, int unsigned seed, longint period_ps);
      this.test      = test;
      this.seed      = seed;
      this.period_ps = period_ps;
      model          = new();
      random         = new(seed);
      running        = 1'b0;
      core_reset     = new("core", period_ps, period_ps / 2);
      axi_reset      = new("axi", 2 * period_ps, period_ps / 2);
      sensor_reset   = new("sensor", 10000, 0);
      core_generation = 0;
      stale_writebacks = 0;
      foreach (warp_numbers[k]) begin
        warp_numbers[k]    = 0;
        auto_stream[k]     = 1'b0;
        stream_gap[k]      = 0;
        auto_profile[k]    = PROFILE_RANDOM;
        first_take_edge[k] = -1;
      end
      auto_threads_min  = 16;
      auto_threads_max  = 16;
      full_warp_percent = 100;
      program_min       = 8;
      program_max       = 16;
      war_percent       = 20;
      no_write_percent  = 10;
      loaded_bank       = 0;
      foreach (latency_min[p]) begin
        latency_min[p] = 6;
        latency_max[p] = 6;
        issue_gap[p]   = 0;
        lane_budget[p] = -1;
      end
      credit_warp  = null;
      capture_warp = null;
      alloc_to_write_worst = -1;
      launches_measured    = 0;
      calibrating_kind     = -1;
      window_start         = -1;
      window_end           = -1;
      foreach (window_operations[p])
        window_operations[p] = 0;
      foreach (window_warp_operations[p, w])
        window_warp_operations[p][w] = 0;
      clear_isolated();
      writebacks_taken  = 0;
      writebacks_landed = 0;
      foreach (last_writeback_edge[p])
        last_writeback_edge[p] = -1;
    endfunction

    function void writeback_taken(int partition, int warp_index, int dst);
      writeback_rows[partition][(dst + warp_index) % 4].push_back(8 * warp_index + dst / 4);
      writebacks_taken++;
      last_writeback_edge[partition] = edge_now();
    endfunction

    function void clear_writebacks();
      foreach (writeback_rows[p, b])
        writeback_rows[p][b].delete();
    endfunction

    // A writeback passed by a younger one of its bank fails, and one that is
    // not found is left alone, because a core reset may drop it.
    function void writeback_landed(int partition, int bank, int row);
      foreach (writeback_rows[partition][bank][i])
        if (writeback_rows[partition][bank][i] == row) begin
          if (i > 0)
            fail($sformatf("sm%0d bank %0d: writeback to row %0d landed before %0d older ones of that bank",
                           partition, bank, row, i));
          writebacks_landed++;
          writeback_rows[partition][bank].delete(i);
          return;
        end
    endfunction

    function void clear_isolated();
      foreach (isolated_count[p]) begin
        isolated_count[p]   = 0;
        isolated_fastest[p] = -1;
        isolated_slowest[p] = -1;
      end
    endfunction

    function void note_isolated_latency(int partition, int cycles);
      isolated_count[partition]++;
      if (isolated_fastest[partition] < 0 || cycles < isolated_fastest[partition])
        isolated_fastest[partition] = cycles;
      if (cycles > isolated_slowest[partition])
        isolated_slowest[partition] = cycles;
    endfunction

    // ------------------------------------------------------------------------
    // Time
    // ------------------------------------------------------------------------

    // $realtime goes through a real variable, because Verilator truncates
    // it to whole units when it is cast directly.
    function longint now_ps();
      real now;
      now = $realtime;
      return longint'(now * 1000.0 + 0.5);
    endfunction

    // index of the latest core rising edge at or before now
    function longint edge_now();
      longint t;
      t = now_ps();
      if (t < period_ps / 2)
        return -1;
      return (t - period_ps / 2) / period_ps;
    endfunction

    function longint edge_of(longint time_ps);
      return core_reset.edge_at(time_ps);
    endfunction

    function bit core_unjudged(longint edge_index);
      return !running || core_reset.unjudged(edge_index);
    endfunction

    function bit core_quiet(longint edge_index);
      return running && core_reset.quiet(edge_index);
    endfunction

    function bit core_normal(longint edge_index);
      return running && core_reset.normal(edge_index);
    endfunction

    // A partition takes the synchronized core reset through one more
    // register, so its ports are judged one edge later than the spine's.
    function bit partition_unjudged(longint edge_index);
      return !running || core_reset.unjudged(edge_index, 1);
    endfunction

    function bit partition_quiet(longint edge_index);
      return running && core_reset.quiet(edge_index, 1);
    endfunction

    // ------------------------------------------------------------------------
    // Warps and programs
    // ------------------------------------------------------------------------

    function Warp new_warp(bit kind, int unsigned threads, profile_e profile, int unsigned length);
      Warp warp;
      warp = new(kind, warp_numbers[kind], threads);
      warp_numbers[kind]++;
      warp.profile      = profile;
      warp.length       = length;
      warp.last_on_full = random.percent(50);
      for (int lane = 0; lane < LANES; lane++)
        for (int r = 0; r < 4; r++)
          warp.attribute[lane][r] = random.next();
      all_warps.push_back(warp);
      return warp;
    endfunction

    function void plan(Warp warp);
      if (warp.kind)
        plan_pixel.push_back(warp);
      else
        plan_vertex.push_back(warp);
    endfunction

    function int planned(bit kind);
      return kind ? plan_pixel.size() : plan_vertex.size();
    endfunction

    function Warp next_plan(bit kind);
      Warp warp;
      if (planned(kind) == 0 && auto_stream[kind]) begin
        int unsigned threads;
        threads = random.percent(full_warp_percent) ? 16 : random.between(auto_threads_min, auto_threads_max);
        warp = new_warp(kind, threads, auto_profile[kind], random.between(program_min, program_max));
        return warp;
      end
      if (planned(kind) == 0)
        return null;
      return kind ? plan_pixel.pop_front() : plan_vertex.pop_front();
    endfunction

    function int pick_known(input bit known [REGISTERS]);
      int candidates [$];
      for (int r = 0; r < REGISTERS; r++)
        if (known[r])
          candidates.push_back(r);
      return candidates[random.below(candidates.size())];
    endfunction

    function void random_program(Warp warp, int unsigned length, int unsigned war, int unsigned no_write);
      bit         known [REGISTERS];
      operation_t previous;
      foreach (known[r])
        known[r] = (r < 4);
      for (int unsigned i = 0; i < length; i++) begin
        operation_t op;
        op.code      = 6'(random.next());
        op.srca      = 5'(pick_known(known));
        op.srcb      = 5'(pick_known(known));
        op.last      = (i == length - 1);
        op.dst_valid = op.last ? random.percent(30) : !random.percent(no_write);
        if (i > 0 && random.percent(war))
          op.dst = random.percent(50) ? previous.srca : previous.srcb;
        else
          op.dst = 5'(random.between(0, REGISTERS - 1));
        if (op.dst_valid)
          known[op.dst] = 1'b1;
        warp.instructions.push_back(op);
        previous = op;
      end
    endfunction

    // Sources in banks 0 and 1 and the writeback in bank 2 or 3. The 14
    // destinations are used in turn, so no operation waits for one of the
    // ten before it.
    function void conflict_free_program(Warp warp, int warp_index, int unsigned length);
      int source_a, source_b, base;
      source_a = (4 - warp_index % 4) % 4;
      source_b = (5 - warp_index % 4) % 4;
      for (int unsigned i = 0; i < length; i++) begin
        int dst;
        base = (6 + i % 2 - warp_index % 4) % 4;
        dst  = base + 4 * (1 + (i / 2) % 7);
        warp.instructions.push_back(make_operation(6'(random.next()), source_a, source_b, dst,
                                              i != length - 1, i == length - 1));
      end
    endfunction

    // The conflict-free stream, but its second operation reads the first's
    // destination and so waits for that writeback.
    function void stall_stream_program(Warp warp, int warp_index, int unsigned length);
      conflict_free_program(warp, warp_index, length);
      warp.instructions[1].srca = warp.instructions[0].dst;
    endfunction

    // Eight rounds of a write and a read of the one register of r0 to r3
    // in bank (round mod 4). The read has no destination.
    function void held_read_program(Warp warp, int warp_index);
      for (int round = 0; round < 8; round++) begin
        int r;
        r = (round % 4 - warp_index % 4 + 4) % 4;
        warp.instructions.push_back(make_operation({4'(random.next()), 2'd0}, r, r, r, 1'b1, 1'b0));
        warp.instructions.push_back(make_operation(6'(random.next()), r, r, 0, 1'b0, 1'b0));
      end
      warp.instructions.push_back(make_operation(6'(random.next()), 0, 1, 0, 1'b0, 1'b1));
    endfunction

    // 96 writebacks into loaded_bank, cycling over the warp's seven
    // registers above r3 in that bank, with sources in the next two banks
    function void queue_fill_program(Warp warp, int warp_index);
      int first;
      first = (loaded_bank - warp_index % 4 + 4) % 4;
      for (int i = 0; i < 96; i++)
        warp.instructions.push_back(make_operation(6'(random.next()), (first + 1) % 4, (first + 2) % 4,
                                                   first + 4 * (1 + i % 7), 1'b1, 1'b0));
      warp.instructions.push_back(make_operation(6'(random.next()), 0, 1, 0, 1'b0, 1'b1));
    endfunction

    // Writebacks spread over every bank while launches stream into it
    function void bank_pressure_program(Warp warp, int warp_index, int unsigned length);
      int target_bank;
      target_bank = random.below(4);
      for (int unsigned i = 0; i < length; i++) begin
        int bank, dst;
        bank = random.percent(50) ? target_bank : random.below(4);
        dst  = (bank - warp_index % 4 + 8) % 4 + 4 * random.between(1, 7);
        warp.instructions.push_back(make_operation(6'(random.next()), random.below(4), random.below(4), dst,
                                              1'b1, i == length - 1));
      end
    endfunction

    // Both sources in bank 0 on different rows, writebacks as above
    function void shared_bank_program(Warp warp, int warp_index, int unsigned length);
      int source;
      source = (4 - warp_index % 4) % 4;
      for (int unsigned i = 0; i < length; i++) begin
        int base;
        base = (6 + i % 2 - warp_index % 4) % 4;
        warp.instructions.push_back(make_operation(6'(random.next()), source, source + 4 * (1 + i % 7),
                                              base + 4 * (1 + (i / 2) % 7), i != length - 1, i == length - 1));
      end
    endfunction

    // Every writeback into one bank, with sources in two others
    function void one_bank_program(Warp warp, int warp_index, int unsigned length);
      int offset;
      offset = (loaded_bank - warp_index % 4 + 4) % 4;
      for (int unsigned i = 0; i < length; i++)
        warp.instructions.push_back(make_operation(6'(random.next()), (offset + 1) % 4, (offset + 2) % 4,
                                              offset + 4 * (1 + i % 7), 1'b1, i == length - 1));
    endfunction

    // Sources and destinations in r0 to r3, each operation reading the
    // result of the one before, so that the warps of a partition wait on
    // writebacks to the same rows of their banks.
    function void attribute_hazard_program(Warp warp, int unsigned length);
      int previous;
      previous = random.below(4);
      for (int unsigned i = 0; i < length; i++) begin
        int dst;
        dst = random.below(4);
        warp.instructions.push_back(make_operation(6'(random.next()), previous, random.below(4), dst, 1'b1,
                                              i == length - 1));
        previous = dst;
      end
    endfunction

    // mul r8, r1, r5 then mov r5, r2 (r1 and r5 share a bank in every warp)
    function void hazard_program(Warp warp, int unsigned rounds);
      bit known [REGISTERS];
      foreach (known[r])
        known[r] = (r < 4);
      warp.instructions.push_back(make_operation(6'b000000, 0, 3, 5, 1'b1, 1'b0));
      known[5] = 1'b1;
      for (int unsigned round = 0; round < rounds; round++) begin
        int fillers;
        fillers = random.below(4);
        for (int i = 0; i < fillers; i++) begin
          int dst;
          dst = random.between(10, 31);
          warp.instructions.push_back(make_operation(6'(random.next()), pick_known(known), pick_known(known), dst, 1'b1, 1'b0));
          known[dst] = 1'b1;
        end
        warp.instructions.push_back(make_operation({4'(random.next()), 2'd2}, 1, 5, 8, 1'b1, 1'b0));
        warp.instructions.push_back(make_operation({4'(random.next()), 2'd3}, 2, 0, 5, 1'b1, 1'b0));
        known[8] = 1'b1;
        warp.instructions.push_back(make_operation({4'(random.next()), 2'd0}, 5, 8, 5, 1'b1, 1'b0));
      end
      warp.instructions.push_back(make_operation(6'(random.next()), 8, 5, 9, 1'b1, 1'b1));
    endfunction

    // Twenty operations with a destination each, r4 to r23 in turn, read
    // only r0 and r1, so that nothing holds them but the writeback credit.
    function void credit_program(Warp warp);
      for (int i = 0; i < 20; i++)
        warp.instructions.push_back(make_operation(6'(random.next()), 0, 1, 4 + i, 1'b1, 1'b0));
      warp.instructions.push_back(make_operation(6'(random.next()), 2, 3, 0, 1'b0, 1'b1));
    endfunction

    // Operation 0 adds r0 and r1 into the register above r3 in bank 0
    // (row {w, 1}), so that its value differs from every attribute,
    // operations 1 to 6 write six registers of bank 2, operation 7 reads
    // the bank 0 register as its first source and the attribute register of
    // bank 2 as its second, with no destination, and operation 8 exits.
    function void capture_program(Warp warp, int warp_index);
      int in_bank0, in_bank2;
      in_bank0 = (4 - warp_index % 4) % 4;
      in_bank2 = (6 - warp_index % 4) % 4;
      warp.instructions.push_back(make_operation({4'(random.next()), 2'd0}, 0, 1, in_bank0 + 4, 1'b1, 1'b0));
      for (int k = 1; k <= 6; k++)
        warp.instructions.push_back(make_operation(6'(random.next()), 2, 3, in_bank2 + 4 * k, 1'b1, 1'b0));
      warp.instructions.push_back(make_operation(6'(random.next()), in_bank0 + 4, in_bank2, 0, 1'b0, 1'b0));
      warp.instructions.push_back(make_operation(6'(random.next()), 0, 1, 0, 1'b0, 1'b1));
    endfunction

    function void make_program(Warp warp, int partition, int warp_index);
      profile_e profile;
      if (warp.instructions.size() > 0)
        return;
      if (warp == credit_warp) begin
        credit_program(warp);
        return;
      end
      if (warp == capture_warp) begin
        capture_program(warp, warp_index);
        return;
      end
      profile = warp.profile;
      if (profile == PROFILE_BY_PARTITION)
        profile = profile_e'(warp.partition_profile[partition]);
      case (profile)
        PROFILE_RANDOM:           random_program(warp, warp.length, war_percent, no_write_percent);
        PROFILE_CONFLICT_FREE:    conflict_free_program(warp, warp_index, warp.length);
        PROFILE_BANK_PRESSURE:    bank_pressure_program(warp, warp_index, warp.length);
        PROFILE_HAZARD:           hazard_program(warp, warp.length);
        PROFILE_NO_DESTINATION:   random_program(warp, warp.length, war_percent, 60);
        PROFILE_ONE_BANK:         one_bank_program(warp, warp_index, warp.length);
        PROFILE_ATTRIBUTE_HAZARD: attribute_hazard_program(warp, warp.length);
        PROFILE_SHARED_BANK:      shared_bank_program(warp, warp_index, warp.length);
        PROFILE_STALL_STREAM:     stall_stream_program(warp, warp_index, warp.length);
        PROFILE_HELD_READ:        held_read_program(warp, warp_index);
        PROFILE_QUEUE_FILL:       queue_fill_program(warp, warp_index);
        default:                  warp.instructions.push_back(make_operation(6'(random.next()), 0, 1, 0, 1'b0, 1'b1));
      endcase
      if (warp.hold_at == 32'hFFFF_FFFE)
        warp.hold_at = warp.instructions.size() - 1;
    endfunction

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    function bit all_done();
      if (planned(VERTEX) != 0 || planned(PIXEL) != 0)
        return 1'b0;
      if (model.waiting_count(VERTEX) != 0 || model.waiting_count(PIXEL) != 0)
        return 1'b0;
      return model.busy_slots() == 0;
    endfunction

    function void release_all_holds();
      foreach (all_warps[i])
        all_warps[i].release_hold();
    endfunction

    function void note_alloc_to_write(int cycles);
      launches_measured++;
      if (cycles > alloc_to_write_worst)
        alloc_to_write_worst = cycles;
    endfunction
  endclass

  Environment env;

  // Clocked blocks test env through this function, because the simulator
  // turns || and && of one-bit terms into | and & and so reads env.running
  // even when env is null. A random start can give the clock a falling
  // edge at time 0, before the run has built env.
  function automatic bit bench_running();
    if (env == null)
      return 1'b0;
    return env.running;
  endfunction

  // Writebacks of issued operations that may be outstanding at once
  // (interface section 5.3). A writeback joins the queue only while a
  // launch beat holds its bank or older ones wait there, and a bank is held
  // by beats once in four cycles and twice in a row at a launch boundary
  // (section 4.3), so n writebacks still to arrive can need (n + 6) / 4 of
  // the four entries (warps 1, 3 and 0 of one partition launched back to
  // back hold bank 0 five times in 14 cycles). An operation with a
  // destination can therefore issue only with at most 12 writebacks
  // outstanding ahead of it (4 x queued + outstanding <= 12 in general), so
  // at most 13 are ever outstanding, and with the queue empty the 13th is
  // not held, so the round robin must give it its turn.
  localparam int WRITEBACK_CREDIT = 13;

  // hold_at value that the program builder turns into "hold the exit"
  localparam int unsigned HOLD_EXIT  = 32'hFFFF_FFFE;
  localparam int unsigned HOLD_START = 32'd0;

endpackage
