// ============================================================================
// hwd_ref_model.sv  Reference model of the cluster's visible behaviour
// ============================================================================

`timescale 1ns/1ps

package hwd_ref_model;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int PARTITIONS = 4;
  localparam int WARPS      = 8;
  localparam int SLOT_COUNT = 32;
  localparam int LANES      = 16;
  localparam int REGISTERS  = 32;
  localparam int RING       = 16;
  localparam int BEATS      = 8;

  localparam bit VERTEX = 1'b0;
  localparam bit PIXEL  = 1'b1;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_DROOP_COUNT  = 12'h00C;
  localparam logic [11:0] ADDR_VTX_LAUNCHES = 12'h010;
  localparam logic [11:0] ADDR_PIX_LAUNCHES = 12'h014;
  localparam logic [11:0] ADDR_SLOTS        = 12'h018;
  localparam logic [11:0] ADDR_SNS_CTRL     = 12'h020;
  localparam logic [11:0] ADDR_SNS_TEMP     = 12'h024;

  localparam logic [31:0] ID_VALUE          = 32'h4857_4401;
  localparam logic [31:0] CTRL_DEFAULT      = 32'h0000_0002;
  localparam logic [31:0] SNS_CTRL_DEFAULT  = 32'h0000_0018;
  localparam logic [31:0] SLOTS_DEFAULT     = 32'h1010_1010;

  localparam logic [1:0]  OKAY   = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;

  // ==========================================================================
  // Error log
  // ==========================================================================

  int unsigned errors = 0;
  int unsigned error_print_limit = 40;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_print_limit)
      $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors == error_print_limit)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic string kind_name(bit kind);
    return kind ? "pixel" : "vertex";
  endfunction

  function automatic logic [11:0] register_address(logic [11:0] address);
    return {address[11:2], 2'b00};
  endfunction

  function automatic bit register_exists(logic [11:0] address);
    case (register_address(address))
      ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_DROOP_COUNT, ADDR_VTX_LAUNCHES,
      ADDR_PIX_LAUNCHES, ADDR_SLOTS, ADDR_SNS_CTRL, ADDR_SNS_TEMP:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The bench keeps its own generator so that a seed gives the same run in
  // every simulator, whatever the simulator does with $urandom.
  class Random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = (seed + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0)
        state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      if (high <= low)
        return low;
      return low + below(high - low + 1);
    endfunction

    function bit percent(int unsigned chance);
      return below(100) < chance;
    endfunction
  endclass

  // ==========================================================================
  // Operations and lane arithmetic
  // ==========================================================================

  typedef struct packed {
    logic [5:0] code;
    logic [4:0] srca;
    logic [4:0] srcb;
    logic [4:0] dst;
    logic       dst_valid;
    logic       last;
  } operation_t;

  function automatic operation_t make_operation(logic [5:0] code, int srca, int srcb, int dst, bit dst_valid, bit last);
    operation_t op;
    op.code      = code;
    op.srca      = 5'(srca);
    op.srcb      = 5'(srcb);
    op.dst       = 5'(dst);
    op.dst_valid = dst_valid;
    op.last      = last;
    return op;
  endfunction

  function automatic string operation_text(operation_t op);
    string names [4] = '{"add", "xrot", "mul", "mov"};
    return $sformatf("%s(code %0d) r%0d%s, r%0d, r%0d%s", names[op.code[1:0]], op.code,
                     op.dst, op.dst_valid ? "" : "(no write)", op.srca, op.srcb, op.last ? " exit" : "");
  endfunction

  // code[1:0]: add, xor with a byte rotate, multiply, move
  function automatic logic [31:0] lane_result(logic [5:0] code, logic [31:0] a, logic [31:0] b);
    case (code[1:0])
      2'd0:    return a + b + 32'(code);
      2'd1:    return {a[23:0], a[31:24]} ^ b;
      2'd2:    return a * b;
      default: return a;
    endcase
  endfunction

  function automatic logic [511:0] warp_result(logic [5:0] code, logic [511:0] a, logic [511:0] b);
    logic [511:0] value;
    for (int lane = 0; lane < LANES; lane++)
      value[32*lane +: 32] = lane_result(code, a[32*lane +: 32], b[32*lane +: 32]);
    return value;
  endfunction

  function automatic logic [15:0] result_known(logic [5:0] code, logic [15:0] known_a, logic [15:0] known_b);
    return (code[1:0] == 2'd3) ? known_a : (known_a & known_b);
  endfunction

  // ==========================================================================
  // Warp
  // ==========================================================================

  // Program profiles, resolved at the start notice when the slot is known
  typedef enum int {
    PROFILE_RANDOM,
    PROFILE_EXIT_ONLY,
    PROFILE_CONFLICT_FREE,
    PROFILE_BANK_PRESSURE,
    PROFILE_HAZARD,
    PROFILE_NO_DESTINATION,
    PROFILE_BY_PARTITION,
    PROFILE_ONE_BANK,
    PROFILE_ATTRIBUTE_HAZARD,
    PROFILE_SHARED_BANK,
    PROFILE_STALL_STREAM,
    PROFILE_HELD_READ,
    PROFILE_QUEUE_FILL
  } profile_e;

  class Warp;
    bit           kind;
    int unsigned  number;
    int unsigned  threads;
    bit           last_on_full;
    logic [31:0]  attribute [LANES][4];
    operation_t   instructions [$];
    profile_e     profile;
    int unsigned  length;
    int unsigned  hold_at;
    int           offer_edge;
    int           partition_profile [PARTITIONS];
    int           lane_delay;

    longint       assembled_edge;
    longint       alloc_edge;
    longint       start_edge;
    longint       exit_edge;
    int           partition;
    int           slot_warp;
    int unsigned  entry;
    int unsigned  issued;
    int unsigned  executed;
    int unsigned  outstanding;
    longint       execution_edges [$];
    bit           exited;
    bit           done;

    function new(bit kind, int unsigned number, int unsigned threads);
      this.kind         = kind;
      this.number       = number;
      this.threads      = threads;
      last_on_full      = 1'b0;
      profile           = PROFILE_EXIT_ONLY;
      length            = 1;
      hold_at           = 32'hFFFF_FFFF;
      offer_edge        = -1;
      lane_delay        = -1;
      assembled_edge    = -1;
      alloc_edge        = -1;
      start_edge        = -1;
      exit_edge         = -1;
      partition         = -1;
      slot_warp         = -1;
      entry             = 0;
      issued            = 0;
      executed          = 0;
      outstanding       = 0;
      exited            = 1'b0;
      done              = 1'b0;
      foreach (partition_profile[p])
        partition_profile[p] = PROFILE_EXIT_ONLY;
      foreach (attribute[lane, register])
        attribute[lane][register] = 32'd0;
    endfunction

    function logic [15:0] mask();
      if (threads >= LANES)
        return 16'hFFFF;
      return 16'((32'd1 << threads) - 1);
    endfunction

    function int slot();
      return partition * WARPS + slot_warp;
    endfunction

    function string name();
      return $sformatf("%s warp %0d", kind_name(kind), number);
    endfunction

    function bit may_issue();
      return issued < instructions.size() && issued < hold_at;
    endfunction

    function void release_hold();
      hold_at = 32'hFFFF_FFFF;
    endfunction
  endclass

  // ==========================================================================
  // Register file contents of one slot
  // ==========================================================================

  class SlotState;
    Warp          occupant;
    logic [511:0] value [REGISTERS];
    logic [15:0]  known [REGISTERS];
    operation_t   issued [$];
    int unsigned  busy_writes [REGISTERS];

    function new();
      clear();
    endfunction

    function void clear();
      occupant = null;
      issued.delete();
      for (int r = 0; r < REGISTERS; r++) begin
        value[r]       = '0;
        known[r]       = 16'h0000;
        busy_writes[r] = 0;
      end
    endfunction
  endclass

  // ==========================================================================
  // Slot allocator
  // ==========================================================================

  // Exact model of the free queues, run ahead of the design whenever the
  // state changes. It is only exact when events are far enough apart for
  // the design to settle, which the directed slot runs arrange.
  class Allocator;
    int  queue_vertex [$];
    int  queue_pixel [$];
    bit  owner [SLOT_COUNT];
    int  group_of [SLOT_COUNT];
    int  pending_release [$];
    int  pending_group [$];
    int  predicted_vertex [$];
    int  predicted_pixel [$];
    int  waiting [2];
    int  engine_busy [2];
    int  bus_busy [PARTITIONS];
    int  last_move;
    int  alternations;
    bit  swinging;

    function new();
      reset();
    endfunction

    function void reset();
      queue_vertex.delete();
      queue_pixel.delete();
      pending_release.delete();
      pending_group.delete();
      predicted_vertex.delete();
      predicted_pixel.delete();
      for (int w = 0; w < WARPS; w++)
        for (int p = 0; p < PARTITIONS; p++) begin
          int slot;
          slot = p * WARPS + w;
          owner[slot]    = (w >= 4);
          group_of[slot] = 0;
          if (w >= 4)
            queue_pixel.push_back(slot);
          else
            queue_vertex.push_back(slot);
        end
      waiting[0]     = 0;
      waiting[1]     = 0;
      engine_busy[0] = 0;
      engine_busy[1] = 0;
      foreach (bus_busy[p])
        bus_busy[p] = 0;
      last_move    = -1;
      alternations = 0;
      swinging     = 1'b0;
    endfunction

    function int free_count(bit kind);
      return kind ? queue_pixel.size() : queue_vertex.size();
    endfunction

    function int owned_count(bit kind);
      int count;
      count = 0;
      foreach (owner[s])
        if (owner[s] == kind)
          count++;
      return count;
    endfunction

    function logic [31:0] slots_register();
      return {2'b00, 6'(owned_count(PIXEL)), 2'b00, 6'(owned_count(VERTEX)),
              2'b00, 6'(free_count(PIXEL)), 2'b00, 6'(free_count(VERTEX))};
    endfunction

    function int head(bit kind);
      if (kind)
        return (queue_pixel.size() > 0) ? queue_pixel[0] : -1;
      return (queue_vertex.size() > 0) ? queue_vertex[0] : -1;
    endfunction

    function int take(bit kind);
      if (kind)
        return queue_pixel.pop_front();
      return queue_vertex.pop_front();
    endfunction

    function void push(bit kind, int slot);
      if (kind)
        queue_pixel.push_back(slot);
      else
        queue_vertex.push_back(slot);
    endfunction

    function void move(bit donor);
      int slot;
      if (donor)
        slot = queue_pixel.pop_back();
      else
        slot = queue_vertex.pop_back();
      if (group_of[slot] != 0)
        fail($sformatf("slot model: a rebalance took slot %0d of an unordered release group", slot));
      owner[slot] = !donor;
      push(!donor, slot);
      if (last_move >= 0 && last_move != int'(!donor))
        alternations++;
      else
        alternations = 0;
      last_move = int'(!donor);
    endfunction

    // one move at most, toward a type with a warp waiting
    function bit rebalance(bit wait_vertex, bit wait_pixel);
      int free_vertex, free_pixel;
      free_vertex = free_count(VERTEX);
      free_pixel  = free_count(PIXEL);
      if (wait_pixel && free_pixel <= 1 &&
          (free_vertex >= free_pixel + 2 ||
           (free_pixel == 0 && free_vertex == 1 && owned_count(VERTEX) >= 2 && !wait_vertex))) begin
        move(VERTEX);
        return 1'b1;
      end
      if (wait_vertex && free_vertex <= 1 && free_pixel >= free_vertex + 2) begin
        move(PIXEL);
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function void release_slot(int slot, int group);
      pending_release.push_back(slot);
      pending_group.push_back(group);
    endfunction

    // One allocator cycle: allocation, release, rebalance
    function bit step(bit halted);
      bit changed;
      bit moved;
      changed = 1'b0;
      for (int k = 1; k >= 0; k--) begin
        int slot;
        slot = head(k[0]);
        if (!halted && waiting[k] > 0 && slot >= 0 && engine_busy[k] == 0 && bus_busy[slot / WARPS] == 0) begin
          void'(take(k[0]));
          if (k == 1)
            predicted_pixel.push_back(slot);
          else
            predicted_vertex.push_back(slot);
          waiting[k]--;
          engine_busy[k]          = BEATS;
          bus_busy[slot / WARPS]  = BEATS;
          changed = 1'b1;
        end
      end
      if (pending_release.size() > 0) begin
        int slot;
        int group;
        slot  = pending_release.pop_front();
        group = pending_group.pop_front();
        group_of[slot] = group;
        push(owner[slot], slot);
        changed = 1'b1;
      end
      if (changed) begin
        last_move    = -1;
        alternations = 0;
      end
      moved = rebalance(waiting[0] > 0, waiting[1] > 0);
      if (!moved) begin
        last_move    = -1;
        alternations = 0;
      end
      changed = changed | moved;
      for (int k = 0; k < 2; k++)
        if (engine_busy[k] > 0)
          engine_busy[k]--;
      foreach (bus_busy[p])
        if (bus_busy[p] > 0)
          bus_busy[p]--;
      return changed;
    endfunction

    function void settle(bit halted);
      int quiet;
      int steps;
      quiet = 0;
      steps = 0;
      while (quiet < 2 * BEATS) begin
        if (step(halted))
          quiet = 0;
        else
          quiet++;
        steps++;
        // A move undone in the next cycle would go on while allocation is
        // blocked, and the rule is meant to make that impossible.
        if (alternations >= 4) begin
          if (!swinging)
            fail($sformatf("slot model: rebalance moves a slot back and forth while both types wait (vertex free %0d, pixel free %0d)",
                           free_count(VERTEX), free_count(PIXEL)));
          swinging = 1'b1;
          break;
        end
        if (steps > 4096) begin
          fail($sformatf("slot model does not settle: vertex free %0d owned %0d waiting %0d, pixel free %0d owned %0d waiting %0d",
                         free_count(VERTEX), owned_count(VERTEX), waiting[0],
                         free_count(PIXEL), owned_count(PIXEL), waiting[1]));
          break;
        end
      end
    endfunction

    // A slot of an unordered group may stand for any other member still
    // queued, because the release arbiter's starting point is not visible.
    function bit resolve(bit kind, int expected, int actual);
      if (expected == actual)
        return 1'b1;
      if (group_of[expected] == 0 || group_of[expected] != group_of[actual])
        return 1'b0;
      if (kind) begin
        foreach (queue_pixel[i])
          if (queue_pixel[i] == actual) begin
            queue_pixel[i] = expected;
            return 1'b1;
          end
        foreach (predicted_pixel[i])
          if (predicted_pixel[i] == actual) begin
            predicted_pixel[i] = expected;
            return 1'b1;
          end
      end
      else begin
        foreach (queue_vertex[i])
          if (queue_vertex[i] == actual) begin
            queue_vertex[i] = expected;
            return 1'b1;
          end
        foreach (predicted_vertex[i])
          if (predicted_vertex[i] == actual) begin
            predicted_vertex[i] = expected;
            return 1'b1;
          end
      end
      return 1'b0;
    endfunction
  endclass

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Values a read must return once every handshake has settled, with the
  // bits that the read can judge.
  class RegisterModel;
    logic [1:0]  control;
    bit          droop_seen;
    int unsigned droop_count;
    logic [4:0]  sensor_control;
    logic [7:0]  temperature;
    bit          temperature_valid;

    function new();
      axi_reset();
      sensor_reset();
    endfunction

    function void axi_reset();
      control     = CTRL_DEFAULT[1:0];
      droop_seen  = 1'b0;
      droop_count = 0;
    endfunction

    function void sensor_reset();
      sensor_control    = SNS_CTRL_DEFAULT[4:0];
      temperature_valid = 1'b0;
    endfunction

    function void droop_rise();
      droop_seen = 1'b1;
      if (droop_count < 16'hFFFF)
        droop_count++;
    endfunction

    function void reading(logic [7:0] code);
      temperature       = code;
      temperature_valid = 1'b1;
    endfunction

    // sensor control is applied when the reference domain acknowledges
    function logic [1:0] write(logic [11:0] address, logic [31:0] value, logic [3:0] strobe);
      if (!register_exists(address))
        return SLVERR;
      case (register_address(address))
        ADDR_CTRL:
          if (strobe[0])
            control = value[1:0];
        ADDR_STATUS:
          if (strobe[0] && value[0])
            droop_seen = 1'b0;
        ADDR_SNS_CTRL:
          if (strobe[0])
            sensor_control = value[4:0];
        default: ;
      endcase
      return OKAY;
    endfunction

    function logic [31:0] mask(logic [11:0] address);
      case (register_address(address))
        ADDR_ID:          return 32'hFFFF_FFFF;
        ADDR_CTRL:        return 32'h0000_0003;
        ADDR_STATUS:      return 32'h0000_0001;
        ADDR_DROOP_COUNT: return 32'hFFFF_FFFF;
        ADDR_SNS_CTRL:    return 32'h0000_001F;
        ADDR_SNS_TEMP:    return temperature_valid ? 32'h0000_01FF : 32'h0000_0100;
        default:          return register_exists(address) ? 32'h0000_0000 : 32'hFFFF_FFFF;
      endcase
    endfunction

    function logic [31:0] value(logic [11:0] address);
      case (register_address(address))
        ADDR_ID:          return ID_VALUE;
        ADDR_CTRL:        return {30'd0, control};
        ADDR_STATUS:      return {31'd0, droop_seen};
        ADDR_DROOP_COUNT: return droop_count;
        ADDR_SNS_CTRL:    return {27'd0, sensor_control};
        ADDR_SNS_TEMP:    return {23'd0, temperature_valid, temperature};
        default:          return 32'd0;
      endcase
    endfunction
  endclass

  // ==========================================================================
  // Cluster
  // ==========================================================================

  class ClusterModel;
    Warp          waiting_vertex [$];
    Warp          waiting_pixel [$];
    int unsigned  launches [2];
    SlotState     slot_state [PARTITIONS][WARPS];
    Allocator     allocator;
    RegisterModel registers;
    bit           exact;
    bit           halted;
    int           release_group;
    int unsigned  warps_done;

    function new();
      allocator = new();
      registers = new();
      foreach (slot_state[p, w])
        slot_state[p][w] = new();
      exact         = 1'b0;
      halted        = 1'b0;
      release_group = 0;
      warps_done    = 0;
      core_reset();
    endfunction

    function void core_reset();
      waiting_vertex.delete();
      waiting_pixel.delete();
      launches[0] = 0;
      launches[1] = 0;
      foreach (slot_state[p, w])
        slot_state[p][w].clear();
      allocator.reset();
    endfunction

    function int waiting_count(bit kind);
      return kind ? waiting_pixel.size() : waiting_vertex.size();
    endfunction

    function bit busy(int partition, int warp);
      return slot_state[partition][warp].occupant != null;
    endfunction

    function int busy_slots();
      int count;
      count = 0;
      foreach (slot_state[p, w])
        if (slot_state[p][w].occupant != null)
          count++;
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Assembly and launch
    // ------------------------------------------------------------------------

    function void warp_assembled(Warp warp);
      if (warp.kind)
        waiting_pixel.push_back(warp);
      else
        waiting_vertex.push_back(warp);
      if (exact) begin
        allocator.waiting[warp.kind]++;
        allocator.settle(halted);
        check_swing();
      end
    endfunction

    function void set_halt(bit value);
      halted = value;
      if (exact)
        allocator.settle(halted);
      check_swing();
    endfunction

    function Warp start_notice(int partition, int warp_index, bit kind, logic [15:0] mask, longint edge_index);
      Warp      warp;
      SlotState state;
      int       slot;

      slot = partition * WARPS + warp_index;
      if (waiting_count(kind) == 0) begin
        fail($sformatf("start notice on sm%0d warp %0d for a %s warp, but none is waiting", partition, warp_index, kind_name(kind)));
        return null;
      end
      warp = kind ? waiting_pixel.pop_front() : waiting_vertex.pop_front();
      warp.entry = launches[kind] % RING;
      launches[kind]++;

      if (mask !== warp.mask())
        fail($sformatf("%s launched to slot %0d with mask %04h, expected %04h", warp.name(), slot, mask, warp.mask()));

      state = slot_state[partition][warp_index];
      if (state.occupant != null)
        fail($sformatf("%s launched to slot %0d, which still holds %s (slot duplicated)", warp.name(), slot, state.occupant.name()));

      if (exact) begin
        int expected;
        if (kind ? (allocator.predicted_pixel.size() == 0) : (allocator.predicted_vertex.size() == 0)) begin
          fail($sformatf("%s launched to slot %0d, but the slot model expected no %s allocation", warp.name(), slot, kind_name(kind)));
        end
        else begin
          expected = kind ? allocator.predicted_pixel.pop_front() : allocator.predicted_vertex.pop_front();
          if (!allocator.resolve(kind, expected, slot))
            fail($sformatf("%s launched to slot %0d, slot model expected slot %0d", warp.name(), slot, expected));
        end
      end

      state.clear();
      state.occupant  = warp;
      warp.partition  = partition;
      warp.slot_warp  = warp_index;
      warp.start_edge = edge_index;
      for (int r = 0; r < 4; r++) begin
        for (int lane = 0; lane < LANES; lane++)
          state.value[r][32*lane +: 32] = warp.attribute[lane][r];
        state.known[r] = warp.mask();
      end
      return warp;
    endfunction

    // ------------------------------------------------------------------------
    // Operations
    // ------------------------------------------------------------------------

    function void operation_taken(int partition, int warp_index, operation_t op);
      SlotState state;
      state = slot_state[partition][warp_index];
      if (state.occupant == null) begin
        fail($sformatf("sm%0d took an operation for warp %0d, which holds no launched warp", partition, warp_index));
        return;
      end
      if (state.occupant.exited || (state.issued.size() > 0 && state.issued[$].last))
        fail($sformatf("sm%0d warp %0d took an operation after its exit", partition, warp_index));
      state.issued.push_back(op);
      state.occupant.issued++;
    endfunction

    // Checks one operation leaving on ex_ and applies it in program order.
    // Returns the warp for the lanes, or null when nothing matches.
    function Warp execution_seen(int partition, int warp_index, logic [5:0] code, logic [4:0] dst,
                                 logic dst_valid, logic last, logic [511:0] opa, logic [511:0] opb,
                                 longint edge_index);
      SlotState     state;
      operation_t   op;
      Warp          warp;
      logic [15:0]  known_a, known_b;
      logic [511:0] value;

      state = slot_state[partition][warp_index];
      warp  = state.occupant;
      if (warp == null) begin
        fail($sformatf("sm%0d ex_ for warp %0d, which holds no launched warp", partition, warp_index));
        return null;
      end
      if (state.issued.size() == 0) begin
        fail($sformatf("sm%0d ex_ for warp %0d (%s) with no operation outstanding", partition, warp_index, warp.name()));
        return null;
      end
      op = state.issued.pop_front();
      if (code !== op.code || dst !== op.dst || dst_valid !== op.dst_valid || last !== op.last)
        fail($sformatf("sm%0d warp %0d (%s) op %0d: ex_ carried code %0d dst r%0d valid %0b exit %0b, expected %s",
                       partition, warp_index, warp.name(), warp.executed, code, dst, dst_valid, last, operation_text(op)));

      known_a = state.known[op.srca];
      known_b = state.known[op.srcb];
      for (int lane = 0; lane < LANES; lane++) begin
        if (known_a[lane] && opa[32*lane +: 32] !== state.value[op.srca][32*lane +: 32]) begin
          fail($sformatf("sm%0d warp %0d (%s) op %0d %s: opa lane %0d is %08h, expected r%0d = %08h",
                         partition, warp_index, warp.name(), warp.executed, operation_text(op), lane,
                         opa[32*lane +: 32], op.srca, state.value[op.srca][32*lane +: 32]));
          break;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (known_b[lane] && opb[32*lane +: 32] !== state.value[op.srcb][32*lane +: 32]) begin
          fail($sformatf("sm%0d warp %0d (%s) op %0d %s: opb lane %0d is %08h, expected r%0d = %08h",
                         partition, warp_index, warp.name(), warp.executed, operation_text(op), lane,
                         opb[32*lane +: 32], op.srcb, state.value[op.srcb][32*lane +: 32]));
          break;
        end
      end

      if (op.dst_valid) begin
        value = warp_result(op.code, state.value[op.srca], state.value[op.srcb]);
        state.value[op.dst] = value;
        state.known[op.dst] = result_known(op.code, known_a, known_b);
        state.busy_writes[op.dst]++;
        warp.outstanding++;
      end
      warp.executed++;
      warp.execution_edges.push_back(edge_index);
      if (op.last) begin
        warp.exited    = 1'b1;
        warp.exit_edge = edge_index;
        check_done(state);
      end
      return warp;
    endfunction

    function void writeback_taken(int partition, int warp_index, logic [4:0] dst, Warp owner);
      SlotState state;
      state = slot_state[partition][warp_index];
      if (state.occupant == null || state.occupant != owner) begin
        fail($sformatf("sm%0d writeback for warp %0d r%0d after its warp left", partition, warp_index, dst));
        return;
      end
      if (state.busy_writes[dst] == 0)
        fail($sformatf("sm%0d writeback for warp %0d r%0d with none outstanding", partition, warp_index, dst));
      else
        state.busy_writes[dst]--;
      owner.outstanding--;
      check_done(state);
    endfunction

    // A warp is released once its exit has left and its writebacks landed.
    function void check_done(SlotState state);
      Warp warp;
      warp = state.occupant;
      if (warp == null || !warp.exited || warp.outstanding != 0)
        return;
      if (state.issued.size() != 0)
        fail($sformatf("%s exited with %0d operations still outstanding", warp.name(), state.issued.size()));
      warp.done = 1'b1;
      warps_done++;
      state.clear();
      if (exact) begin
        allocator.release_slot(warp.slot(), release_group);
        allocator.settle(halted);
        check_swing();
      end
    endfunction

    function void settle();
      if (exact)
        allocator.settle(halted);
      check_swing();
    endfunction

    // The owner of a swinging slot depends on the cycle in which the
    // swing stops, so slot numbers are no longer predicted.
    function void check_swing();
      if (exact && allocator.swinging) begin
        exact = 1'b0;
        $display("INFO slot model: a slot swings between the queues, slot numbers are no longer predicted");
      end
    endfunction
  endclass

endpackage
