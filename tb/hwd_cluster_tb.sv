// ============================================================================
// hwd_cluster_tb.sv  Self-checking top-level testbench of hwd_cluster
// ============================================================================

`timescale 1ns/1ps

module hwd_cluster_tb;

  import hwd_ref_model::*;
  import hwd_tb_pkg::*;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic         core_clk;
  logic         axi_clk;
  logic         sns_ref_clk;
  logic         core_rst_n;
  logic         axi_rst_n;
  logic         sns_rst_n;

  logic         vtx_valid;
  logic         vtx_ready;
  logic         vtx_last;
  logic [127:0] vtx_data;
  logic         pix_valid;
  logic         pix_ready;
  logic         pix_last;
  logic [127:0] pix_data;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         scan_en;
  logic         test_mode;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  logic         seq_op_valid     [PARTITIONS];
  logic [7:0]   seq_op_ready     [PARTITIONS];
  logic [2:0]   seq_op_warp      [PARTITIONS];
  logic [5:0]   seq_op_code      [PARTITIONS];
  logic [4:0]   seq_op_srca      [PARTITIONS];
  logic [4:0]   seq_op_srcb      [PARTITIONS];
  logic [4:0]   seq_op_dst       [PARTITIONS];
  logic         seq_op_dst_valid [PARTITIONS];
  logic         seq_op_exit      [PARTITIONS];
  logic         seq_start_valid  [PARTITIONS];
  logic [2:0]   seq_start_warp   [PARTITIONS];
  logic         seq_start_type   [PARTITIONS];
  logic [15:0]  seq_start_mask   [PARTITIONS];
  logic         ex_valid         [PARTITIONS];
  logic [2:0]   ex_warp          [PARTITIONS];
  logic [5:0]   ex_code          [PARTITIONS];
  logic [4:0]   ex_dst           [PARTITIONS];
  logic         ex_dst_valid     [PARTITIONS];
  logic         ex_exit          [PARTITIONS];
  logic [511:0] ex_opa           [PARTITIONS];
  logic [511:0] ex_opb           [PARTITIONS];
  logic         wb_valid         [PARTITIONS];
  logic         wb_ready         [PARTITIONS];
  logic [2:0]   wb_warp          [PARTITIONS];
  logic [4:0]   wb_dst           [PARTITIONS];
  logic [511:0] wb_data          [PARTITIONS];

  // ==========================================================================
  // Design under test
  // ==========================================================================

  hwd_cluster dut (
    .core_clk             (core_clk),
    .axi_clk              (axi_clk),
    .sns_ref_clk          (sns_ref_clk),
    .core_rst_n           (core_rst_n),
    .axi_rst_n            (axi_rst_n),
    .sns_rst_n            (sns_rst_n),
    .vtx_valid            (vtx_valid),
    .vtx_ready            (vtx_ready),
    .vtx_last             (vtx_last),
    .vtx_data             (vtx_data),
    .pix_valid            (pix_valid),
    .pix_ready            (pix_ready),
    .pix_last             (pix_last),
    .pix_data             (pix_data),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .sm0_seq_op_valid     (seq_op_valid[0]),
    .sm0_seq_op_ready     (seq_op_ready[0]),
    .sm0_seq_op_warp      (seq_op_warp[0]),
    .sm0_seq_op_code      (seq_op_code[0]),
    .sm0_seq_op_srca      (seq_op_srca[0]),
    .sm0_seq_op_srcb      (seq_op_srcb[0]),
    .sm0_seq_op_dst       (seq_op_dst[0]),
    .sm0_seq_op_dst_valid (seq_op_dst_valid[0]),
    .sm0_seq_op_exit      (seq_op_exit[0]),
    .sm0_seq_start_valid  (seq_start_valid[0]),
    .sm0_seq_start_warp   (seq_start_warp[0]),
    .sm0_seq_start_type   (seq_start_type[0]),
    .sm0_seq_start_mask   (seq_start_mask[0]),
    .sm0_ex_valid         (ex_valid[0]),
    .sm0_ex_warp          (ex_warp[0]),
    .sm0_ex_code          (ex_code[0]),
    .sm0_ex_dst           (ex_dst[0]),
    .sm0_ex_dst_valid     (ex_dst_valid[0]),
    .sm0_ex_exit          (ex_exit[0]),
    .sm0_ex_opa           (ex_opa[0]),
    .sm0_ex_opb           (ex_opb[0]),
    .sm0_wb_valid         (wb_valid[0]),
    .sm0_wb_ready         (wb_ready[0]),
    .sm0_wb_warp          (wb_warp[0]),
    .sm0_wb_dst           (wb_dst[0]),
    .sm0_wb_data          (wb_data[0]),
    .sm1_seq_op_valid     (seq_op_valid[1]),
    .sm1_seq_op_ready     (seq_op_ready[1]),
    .sm1_seq_op_warp      (seq_op_warp[1]),
    .sm1_seq_op_code      (seq_op_code[1]),
    .sm1_seq_op_srca      (seq_op_srca[1]),
    .sm1_seq_op_srcb      (seq_op_srcb[1]),
    .sm1_seq_op_dst       (seq_op_dst[1]),
    .sm1_seq_op_dst_valid (seq_op_dst_valid[1]),
    .sm1_seq_op_exit      (seq_op_exit[1]),
    .sm1_seq_start_valid  (seq_start_valid[1]),
    .sm1_seq_start_warp   (seq_start_warp[1]),
    .sm1_seq_start_type   (seq_start_type[1]),
    .sm1_seq_start_mask   (seq_start_mask[1]),
    .sm1_ex_valid         (ex_valid[1]),
    .sm1_ex_warp          (ex_warp[1]),
    .sm1_ex_code          (ex_code[1]),
    .sm1_ex_dst           (ex_dst[1]),
    .sm1_ex_dst_valid     (ex_dst_valid[1]),
    .sm1_ex_exit          (ex_exit[1]),
    .sm1_ex_opa           (ex_opa[1]),
    .sm1_ex_opb           (ex_opb[1]),
    .sm1_wb_valid         (wb_valid[1]),
    .sm1_wb_ready         (wb_ready[1]),
    .sm1_wb_warp          (wb_warp[1]),
    .sm1_wb_dst           (wb_dst[1]),
    .sm1_wb_data          (wb_data[1]),
    .sm2_seq_op_valid     (seq_op_valid[2]),
    .sm2_seq_op_ready     (seq_op_ready[2]),
    .sm2_seq_op_warp      (seq_op_warp[2]),
    .sm2_seq_op_code      (seq_op_code[2]),
    .sm2_seq_op_srca      (seq_op_srca[2]),
    .sm2_seq_op_srcb      (seq_op_srcb[2]),
    .sm2_seq_op_dst       (seq_op_dst[2]),
    .sm2_seq_op_dst_valid (seq_op_dst_valid[2]),
    .sm2_seq_op_exit      (seq_op_exit[2]),
    .sm2_seq_start_valid  (seq_start_valid[2]),
    .sm2_seq_start_warp   (seq_start_warp[2]),
    .sm2_seq_start_type   (seq_start_type[2]),
    .sm2_seq_start_mask   (seq_start_mask[2]),
    .sm2_ex_valid         (ex_valid[2]),
    .sm2_ex_warp          (ex_warp[2]),
    .sm2_ex_code          (ex_code[2]),
    .sm2_ex_dst           (ex_dst[2]),
    .sm2_ex_dst_valid     (ex_dst_valid[2]),
    .sm2_ex_exit          (ex_exit[2]),
    .sm2_ex_opa           (ex_opa[2]),
    .sm2_ex_opb           (ex_opb[2]),
    .sm2_wb_valid         (wb_valid[2]),
    .sm2_wb_ready         (wb_ready[2]),
    .sm2_wb_warp          (wb_warp[2]),
    .sm2_wb_dst           (wb_dst[2]),
    .sm2_wb_data          (wb_data[2]),
    .sm3_seq_op_valid     (seq_op_valid[3]),
    .sm3_seq_op_ready     (seq_op_ready[3]),
    .sm3_seq_op_warp      (seq_op_warp[3]),
    .sm3_seq_op_code      (seq_op_code[3]),
    .sm3_seq_op_srca      (seq_op_srca[3]),
    .sm3_seq_op_srcb      (seq_op_srcb[3]),
    .sm3_seq_op_dst       (seq_op_dst[3]),
    .sm3_seq_op_dst_valid (seq_op_dst_valid[3]),
    .sm3_seq_op_exit      (seq_op_exit[3]),
    .sm3_seq_start_valid  (seq_start_valid[3]),
    .sm3_seq_start_warp   (seq_start_warp[3]),
    .sm3_seq_start_type   (seq_start_type[3]),
    .sm3_seq_start_mask   (seq_start_mask[3]),
    .sm3_ex_valid         (ex_valid[3]),
    .sm3_ex_warp          (ex_warp[3]),
    .sm3_ex_code          (ex_code[3]),
    .sm3_ex_dst           (ex_dst[3]),
    .sm3_ex_dst_valid     (ex_dst_valid[3]),
    .sm3_ex_exit          (ex_exit[3]),
    .sm3_ex_opa           (ex_opa[3]),
    .sm3_ex_opb           (ex_opb[3]),
    .sm3_wb_valid         (wb_valid[3]),
    .sm3_wb_ready         (wb_ready[3]),
    .sm3_wb_warp          (wb_warp[3]),
    .sm3_wb_dst           (wb_dst[3]),
    .sm3_wb_data          (wb_data[3]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Stream sources, sequencers and lanes
  // ==========================================================================

  hwd_stream_driver u_vertex (
    .core_clk (core_clk),
    .kind     (1'b0),
    .valid    (vtx_valid),
    .last     (vtx_last),
    .data     (vtx_data),
    .ready    (vtx_ready)
  );

  hwd_stream_driver u_pixel (
    .core_clk (core_clk),
    .kind     (1'b1),
    .valid    (pix_valid),
    .last     (pix_last),
    .data     (pix_data),
    .ready    (pix_ready)
  );

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_sm
    hwd_sm_agent u_agent (
      .core_clk         (core_clk),
      .partition        (p),
      .seq_op_valid     (seq_op_valid[p]),
      .seq_op_ready     (seq_op_ready[p]),
      .seq_op_warp      (seq_op_warp[p]),
      .seq_op_code      (seq_op_code[p]),
      .seq_op_srca      (seq_op_srca[p]),
      .seq_op_srcb      (seq_op_srcb[p]),
      .seq_op_dst       (seq_op_dst[p]),
      .seq_op_dst_valid (seq_op_dst_valid[p]),
      .seq_op_exit      (seq_op_exit[p]),
      .seq_start_valid  (seq_start_valid[p]),
      .seq_start_warp   (seq_start_warp[p]),
      .seq_start_type   (seq_start_type[p]),
      .seq_start_mask   (seq_start_mask[p]),
      .ex_valid         (ex_valid[p]),
      .ex_warp          (ex_warp[p]),
      .ex_code          (ex_code[p]),
      .ex_dst           (ex_dst[p]),
      .ex_dst_valid     (ex_dst_valid[p]),
      .ex_exit          (ex_exit[p]),
      .ex_opa           (ex_opa[p]),
      .ex_opb           (ex_opb[p]),
      .wb_valid         (wb_valid[p]),
      .wb_ready         (wb_ready[p]),
      .wb_warp          (wb_warp[p]),
      .wb_dst           (wb_dst[p]),
      .wb_data          (wb_data[p])
    );
  end

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string        test_name;
  int unsigned  seed;
  real          period_ns;
  longint       period_ps;
  longint       sensor_offset_ps;
  longint       watchdog_ns;

  initial begin
    test_name = "workload";
    seed      = 1;
    period_ns = 1.176;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps        = longint'(period_ns * 1000.0 + 0.5);
    period_ps        = period_ps - (period_ps % 2);
    sensor_offset_ps = 1237 + longint'((seed * 2749) % 7400);
    watchdog_ns      = 40000;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axi_clk toggles in the same step as every core rising edge, so both
  // domains sample the values from before the shared edge.
  initial begin
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    #0.001;
    #((period_ps / 2) / 1000.0 - 0.001);
    forever begin
      core_clk = 1'b1;
      axi_clk  = !axi_clk;
      #((period_ps / 2) / 1000.0);
      core_clk = 1'b0;
      #((period_ps / 2) / 1000.0);
    end
  end

  initial begin
    sns_ref_clk = 1'b0;
    #0.001;
    #(sensor_offset_ps / 1000.0 - 0.001);
    forever begin
      sns_ref_clk = 1'b1;
      #5;
      sns_ref_clk = 1'b0;
      #5;
    end
  end

  // ==========================================================================
  // Launch timing from the macro access log
  // ==========================================================================

  typedef struct {
    longint edge_index;
    int     address;
  } bank_write_t;

  int          attribute_kind [string];
  int          attribute_count [2];
  longint      beat0_read_edge [2][RING];
  bank_write_t bank_writes [PARTITIONS][$];
  int unsigned unknown_attribute_reads;

  initial begin
    attribute_count[0] = 0;
    attribute_count[1] = 0;
    unknown_attribute_reads = 0;
    foreach (beat0_read_edge[k, e])
      beat0_read_edge[k][e] = -1;
  end

  function automatic int bank_of(string path, output bit high);
    high = 1'b0;
    for (int i = 0; i + 9 < path.len(); i++)
      if (path.substr(i, i + 8) == "u_ram_hig")
        high = 1'b1;
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_bank") begin
        byte character;
        character = path.getc(i + 6);
        if (character >= "0" && character <= "3")
          return character - "0";
      end
    return -1;
  endfunction

  function automatic int partition_of(string path);
    for (int i = 0; i + 9 < path.len(); i++)
      if (path.substr(i, i + 8) == "u_regfile") begin
        byte character;
        character = path.getc(i + 9);
        if (character >= "0" && character <= "3")
          return character - "0";
      end
    return -1;
  endfunction

  // The log is drained at every falling edge, so each record belongs to
  // the rising edge just before it. The records' own times are not used,
  // because Verilator truncates them to whole nanoseconds.
  function automatic void process_accesses();
    longint edge_index;
    int     half_row [PARTITIONS][4][2];
    edge_index = env.edge_now();
    foreach (half_row[p, b, h])
      half_row[p][b][h] = -1;
    while (hwd_mem_monitor_pkg::accesses.size() > 0) begin
      hwd_mem_monitor_pkg::access_t access;
      int p;
      access = hwd_mem_monitor_pkg::accesses.pop_front();
      p = partition_of(access.instance_name);
      if (p >= 0) begin
        if (access.write) begin
          int bank;
          bit high;
          bank_writes[p].push_back('{edge_index, int'(access.address)});
          bank = bank_of(access.instance_name, high);
          if (bank >= 0)
            half_row[p][bank][high] = int'(access.address);
        end
      end
      else if (access.write) begin
        if (env.calibrating_kind >= 0) begin
          if (!attribute_kind.exists(access.instance_name)) begin
            attribute_kind[access.instance_name] = env.calibrating_kind;
            attribute_count[env.calibrating_kind]++;
          end
          else if (attribute_kind[access.instance_name] != env.calibrating_kind)
            fail($sformatf("attribute macro %s written by both streams", access.instance_name));
        end
      end
      else if (access.address[2:0] == 3'd0) begin
        if (attribute_kind.exists(access.instance_name))
          beat0_read_edge[attribute_kind[access.instance_name]][access.address[6:3]] = edge_index;
        else
          unknown_attribute_reads++;
      end
    end
    foreach (bank_writes[p])
      while (bank_writes[p].size() > 0 && bank_writes[p][0].edge_index < edge_index - 48)
        void'(bank_writes[p].pop_front());

    // A launch beat writes one half of a bank and a writeback both.
    foreach (half_row[p, b])
      if (half_row[p][b][0] >= 0 && half_row[p][b][0] == half_row[p][b][1])
        env.writeback_landed(p, b, half_row[p][b][0]);
  endfunction

  // The beat 0 read is at A1, one edge after the allocation, and beats 0
  // to 7 are written at A4 to A11 on row {w, 0}. Writes of the slot's last
  // warp can land shortly before the new allocation, so only the ten edges
  // before the start notice are searched.
  function automatic void check_launch(Warp warp);
    longint      first_write, read_edge;
    longint      writes [$];
    bank_write_t recent [$];
    int     cycles;
    recent = bank_writes[warp.partition];
    foreach (recent[i])
      if (recent[i].address == warp.slot_warp * 8 && recent[i].edge_index <= warp.start_edge &&
          recent[i].edge_index >= warp.start_edge - 10)
        writes.push_back(recent[i].edge_index);
    if (writes.size() == 0) begin
      fail($sformatf("%s on slot %0d: no register-file write of row %0d seen before its start notice",
                     warp.name(), warp.slot(), warp.slot_warp * 8));
      return;
    end
    writes.sort();
    first_write = writes[0];
    foreach (writes[i])
      if (writes[i] - first_write >= BEATS)
        fail($sformatf("%s on slot %0d: write of row %0d at edge %0d is not one of beats 0 to 7 from edge %0d",
                       warp.name(), warp.slot(), warp.slot_warp * 8, writes[i], first_write));
    for (int beat = 1; beat < BEATS; beat++) begin
      bit seen;
      seen = 1'b0;
      foreach (writes[i])
        if (writes[i] == first_write + beat)
          seen = 1'b1;
      if (!seen)
        fail($sformatf("%s on slot %0d: no write of beat %0d in the cycle after beat %0d",
                       warp.name(), warp.slot(), beat, beat - 1));
    end
    if (warp.start_edge - first_write < 8 || warp.start_edge - first_write > 9)
      fail($sformatf("%s on slot %0d: start notice %0d cycles after the beat 0 write, expected 8 or 9",
                     warp.name(), warp.slot(), warp.start_edge - first_write));

    if (attribute_count[warp.kind] == 0) begin
      fail($sformatf("no %s attribute macro identified, launch timing not measured", kind_name(warp.kind)));
      return;
    end
    read_edge = beat0_read_edge[warp.kind][warp.entry];
    if (read_edge < 0 || read_edge >= first_write || first_write - read_edge > 12) begin
      fail($sformatf("%s on slot %0d: no beat 0 read of attribute entry %0d before the first write",
                     warp.name(), warp.slot(), warp.entry));
      return;
    end
    cycles = int'(first_write - read_edge) + 1;
    env.note_alloc_to_write(cycles);
    warp.alloc_edge = read_edge - 1;
    if (cycles != 4)
      fail($sformatf("%s on slot %0d: allocation to first register-file write is %0d cycles, section 4.3 gives 4",
                     warp.name(), warp.slot(), cycles));
  endfunction

  always @(negedge core_clk) begin
    if (env != null) begin
      process_accesses();
      while (env.launch_checks.size() > 0) begin
        Warp warp;
        warp = env.launch_checks.pop_front();
        check_launch(warp);
      end
    end
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // The scan capture state of the test in test_core_reset, and its window
  // as the AXI rules see it
  bit      capture_window;
  logic    axi_capture;

  initial begin
    capture_window = 1'b0;
    axi_capture    = 1'b0;
  end

  bit      axi_owner;
  longint  axi_aw_ps;
  longint  axi_ar_ps;
  longint  axi_response_ps;
  longint  axi_handshake_ps;
  bit      axi_aborted;
  int      axi_bready_delay;
  int      axi_rready_delay;

  initial begin
    s_axi_awvalid    = 1'b0;
    s_axi_awaddr     = '0;
    s_axi_wvalid     = 1'b0;
    s_axi_wdata      = '0;
    s_axi_wstrb      = '0;
    s_axi_bready     = 1'b0;
    s_axi_arvalid    = 1'b0;
    s_axi_araddr     = '0;
    s_axi_rready     = 1'b0;
    axi_owner        = 1'b0;
    axi_aw_ps        = -1;
    axi_ar_ps        = -1;
    axi_response_ps  = -1;
    axi_handshake_ps = -1;
    axi_aborted      = 1'b0;
    axi_bready_delay = 0;
    axi_rready_delay = 0;
  end

  task automatic axi_drive_point();
    @(posedge axi_clk);
    @(negedge core_clk);
  endtask

  // A reset within three edges after the handshake may still cut the
  // response, so the window starts a little before it.
  function automatic bit axi_reset_hit(longint since_ps);
    return env.axi_reset.pulses > 0 && env.axi_reset.fall_ps > since_ps;
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                           output logic [1:0] response);
    longint start_ps;
    int     waited;
    wait (!axi_owner);
    axi_owner   = 1'b1;
    axi_aborted = 1'b0;
    response    = 2'bxx;
    axi_drive_point();
    start_ps      = env.now_ps();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = value;
    s_axi_wstrb   = strobe;
    waited        = 0;
    forever begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
        break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI write to %03h not taken in 400 cycles", address));
        axi_aborted = 1'b1;
        break;
      end
    end
    axi_aw_ps        = env.now_ps();
    axi_handshake_ps = axi_aw_ps;
    @(negedge core_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    if (!axi_aborted) begin
      repeat (axi_bready_delay)
        axi_drive_point();
      s_axi_bready = 1'b1;
      waited = 0;
      forever begin
        @(posedge axi_clk);
        if (axi_reset_hit(axi_handshake_ps - 6 * period_ps)) begin
          axi_aborted = 1'b1;
          break;
        end
        if (s_axi_bvalid === 1'b1)
          break;
        waited++;
        if (waited > 400) begin
          fail($sformatf("AXI write to %03h: no response in 400 cycles", address));
          axi_aborted = 1'b1;
          break;
        end
      end
      response        = s_axi_bresp;
      axi_response_ps = env.now_ps();
      @(negedge core_clk);
      s_axi_bready = 1'b0;
    end
    axi_owner = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    longint start_ps;
    int     waited;
    wait (!axi_owner);
    axi_owner   = 1'b1;
    axi_aborted = 1'b0;
    response    = 2'bxx;
    value       = 'x;
    axi_drive_point();
    start_ps      = env.now_ps();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    waited        = 0;
    forever begin
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1)
        break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI read of %03h not taken in 400 cycles", address));
        axi_aborted = 1'b1;
        break;
      end
    end
    axi_ar_ps        = env.now_ps();
    axi_handshake_ps = axi_ar_ps;
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    if (!axi_aborted) begin
      repeat (axi_rready_delay)
        axi_drive_point();
      s_axi_rready = 1'b1;
      waited = 0;
      forever begin
        @(posedge axi_clk);
        if (axi_reset_hit(axi_handshake_ps - 6 * period_ps)) begin
          axi_aborted = 1'b1;
          break;
        end
        if (s_axi_rvalid === 1'b1)
          break;
        waited++;
        if (waited > 400) begin
          fail($sformatf("AXI read of %03h: no data in 400 cycles", address));
          axi_aborted = 1'b1;
          break;
        end
      end
      value           = s_axi_rdata;
      response        = s_axi_rresp;
      axi_response_ps = env.now_ps();
      @(negedge core_clk);
      s_axi_rready = 1'b0;
    end
    axi_owner = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] value;
    logic [1:0]  response;
    axi_read(address, value, response);
    if (axi_aborted)
      return;
    if (response !== (register_exists(address) ? OKAY : SLVERR))
      fail($sformatf("%s: read of %03h answered %0d", what, address, response));
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: read of %03h gave %08h, expected %08h under mask %08h", what, address, value, expected, mask));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                              input string what);
    logic [1:0] response;
    axi_write(address, value, strobe, response);
    if (axi_aborted)
      return;
    if (response !== env.model.registers.write(address, value, strobe))
      fail($sformatf("%s: write of %08h to %03h answered %0d", what, value, address, response));
  endtask

  task automatic check_register(input logic [11:0] address, input string what);
    expect_read(address, env.model.registers.value(address), env.model.registers.mask(address), what);
  endtask

  // ==========================================================================
  // AXI protocol rules
  // ==========================================================================

  int          axi_state;
  longint      axi_write_offered_edge;
  longint      axi_read_offered_edge;
  logic        previous_bvalid;
  logic        previous_bready;
  logic [1:0]  previous_bresp;
  logic        previous_rvalid;
  logic        previous_rready;
  logic [31:0] previous_rdata;
  int unsigned axi_writes_taken;
  int unsigned axi_write_responses;
  int unsigned axi_writes_cut;

  initial begin
    axi_state              = 0;
    axi_write_offered_edge = -1;
    axi_read_offered_edge  = -1;
    previous_bvalid        = 1'b0;
    previous_bready        = 1'b0;
    previous_bresp         = 2'b00;
    previous_rvalid        = 1'b0;
    previous_rready        = 1'b0;
    previous_rdata         = '0;
    axi_writes_taken       = 0;
    axi_write_responses    = 0;
    axi_writes_cut         = 0;
  end

  always @(posedge axi_clk) begin
    longint edge_index;
    bit     write_taken, read_taken, write_done, read_done;
    if (bench_running()) begin
      edge_index = env.axi_reset.edge_at(env.now_ps());
      if (env.axi_reset.unjudged(edge_index) || env.axi_reset.quiet(edge_index)) begin
        if (axi_state == 1)
          axi_writes_cut++;
        axi_state = 0;
        axi_write_offered_edge = -1;
        axi_read_offered_edge  = -1;
        if (env.axi_reset.quiet(edge_index) &&
            (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
             s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
          fail($sformatf("AXI outputs active in AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      else begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
          fail("AXI control output unknown");
        if (s_axi_awready !== s_axi_wready)
          fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));

        if (s_axi_awvalid && s_axi_wvalid && axi_write_offered_edge < 0)
          axi_write_offered_edge = edge_index;
        if (s_axi_arvalid && axi_read_offered_edge < 0)
          axi_read_offered_edge = edge_index;

        write_taken = s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
        read_taken  = s_axi_arvalid && s_axi_arready === 1'b1;
        write_done  = s_axi_bvalid === 1'b1 && s_axi_bready;
        read_done   = s_axi_rvalid === 1'b1 && s_axi_rready;

        if (previous_bvalid === 1'b1 && !previous_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp))
          fail("bvalid or bresp changed before bready");
        // In the scan capture state the read data register loads in every
        // cycle, so only rvalid is held to the rule there.
        if (previous_rvalid === 1'b1 && !previous_rready &&
            (s_axi_rvalid !== 1'b1 || (s_axi_rdata !== previous_rdata && !axi_capture)))
          fail("rvalid or rdata changed before rready");
        if (s_axi_bvalid === 1'b1 && axi_state != 1)
          fail("bvalid with no write taken");
        if (s_axi_rvalid === 1'b1 && axi_state != 2)
          fail("rvalid with no read taken");

        if (write_taken && read_taken)
          fail("a write and a read taken at one edge");
        if ((write_taken || read_taken) && axi_state != 0)
          fail("an access taken before the previous response was accepted");
        if (read_taken && axi_write_offered_edge >= 0 && axi_write_offered_edge <= axi_read_offered_edge)
          fail("a read taken ahead of a write offered in the same cycle");

        if (write_done) begin
          axi_state = 0;
          axi_write_responses++;
        end
        if (read_done)
          axi_state = 0;
        if (write_taken) begin
          axi_state = 1;
          axi_writes_taken++;
          axi_write_offered_edge = -1;
        end
        if (read_taken) begin
          axi_state = 2;
          axi_read_offered_edge = -1;
        end
        if (!s_axi_awvalid || !s_axi_wvalid)
          axi_write_offered_edge = -1;
        if (!s_axi_arvalid)
          axi_read_offered_edge = -1;
      end
      previous_bvalid = s_axi_bvalid;
      previous_bready = s_axi_bready;
      previous_bresp  = s_axi_bresp;
      previous_rvalid = s_axi_rvalid;
      previous_rready = s_axi_rready;
      previous_rdata  = s_axi_rdata;
    end
  end

  // ==========================================================================
  // Port rules
  // ==========================================================================

  // Reset windows of the coming rising edges, set half a cycle ahead
  logic spine_quiet;
  logic partition_quiet;
  logic partition_normal;
  logic axi_quiet;
  logic axi_judged;

  initial begin
    spine_quiet      = 1'b0;
    partition_quiet  = 1'b0;
    partition_normal = 1'b0;
    axi_quiet        = 1'b0;
    axi_judged       = 1'b0;
  end

  always @(negedge core_clk) begin
    if (bench_running()) begin
      longint core_edge, axi_edge;
      core_edge        = env.core_reset.edge_after(env.now_ps());
      axi_edge         = env.axi_reset.edge_after(env.now_ps());
      spine_quiet      = env.core_quiet(core_edge);
      partition_quiet  = env.partition_quiet(core_edge);
      partition_normal = env.core_normal(core_edge);
      axi_quiet        = env.axi_reset.quiet(axi_edge);
      axi_judged       = !env.axi_reset.unjudged(axi_edge) && !axi_quiet;
      axi_capture      = capture_window;
    end
  end

  assert property (@(posedge core_clk) spine_quiet |-> !vtx_ready && !pix_ready)
    else fail("stream ready high in core reset");

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_rules
    assert property (@(posedge core_clk) partition_quiet |-> !wb_ready[p] && seq_op_ready[p] == 8'h00 && !ex_valid[p])
      else fail($sformatf("sm%0d port active in core reset", p));
    assert property (@(posedge core_clk) partition_normal |-> wb_ready[p])
      else fail($sformatf("sm%0d_wb_ready low outside reset", p));
  end

  assert property (@(posedge axi_clk) axi_quiet |-> !s_axi_awready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid)
    else fail("AXI handshake output high in AXI reset");
  assert property (@(posedge axi_clk) axi_judged |-> s_axi_awready == s_axi_wready)
    else fail("awready and wready differ");
  assert property (@(posedge axi_clk) axi_judged && s_axi_bvalid && !s_axi_bready |=> !axi_judged || (s_axi_bvalid && $stable(s_axi_bresp)))
    else fail("write response dropped before bready");
  assert property (@(posedge axi_clk) axi_judged && s_axi_rvalid && !s_axi_rready |=> !axi_judged || (s_axi_rvalid && ($stable(s_axi_rdata) || axi_capture)))
    else fail("read data dropped before rready");

  // ==========================================================================
  // Sensor observation
  // ==========================================================================

  typedef struct {
    longint   time_ps;
    bit [3:0] trim;
    bit       enable;
  } trim_change_t;

  longint       reading_ps [$];
  byte unsigned reading_code [$];
  trim_change_t trim_history [$];
  int unsigned  readings_seen;

  initial begin
    readings_seen = 0;
  end

  // The model updates its outputs 250 ps after the reference edge, so
  // they are read half a period later.
  always @(negedge sns_ref_clk) begin
    if (hwd_sensor_stim_pkg::readings_sent != readings_seen) begin
      readings_seen = hwd_sensor_stim_pkg::readings_sent;
      reading_ps.push_back(env == null ? 0 : env.now_ps());
      reading_code.push_back(hwd_sensor_stim_pkg::temperature);
    end
    if (trim_history.size() == 0 ||
        trim_history[$].trim != hwd_sensor_stim_pkg::trim_seen ||
        trim_history[$].enable != hwd_sensor_stim_pkg::enable_seen)
      trim_history.push_back('{env == null ? 0 : env.now_ps(), hwd_sensor_stim_pkg::trim_seen,
                               hwd_sensor_stim_pkg::enable_seen});
  end

  function automatic bit trim_changed_between(longint from_ps, longint to_ps);
    foreach (trim_history[i])
      if (trim_history[i].time_ps > from_ps && trim_history[i].time_ps <= to_ps)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit trim_was(bit [3:0] trim, bit enable, longint from_ps, longint to_ps);
    for (int i = 0; i < trim_history.size(); i++) begin
      longint until_ps;
      until_ps = (i + 1 < trim_history.size()) ? trim_history[i + 1].time_ps : env.now_ps() + 1;
      if (trim_history[i].trim == trim && trim_history[i].enable == enable &&
          until_ps > from_ps && trim_history[i].time_ps <= to_ps)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int readings_between(longint from_ps, longint to_ps);
    int count;
    count = 0;
    foreach (reading_ps[i])
      if (reading_ps[i] > from_ps && reading_ps[i] <= to_ps)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void core_reset_assert();
    core_rst_n = 1'b0;
    env.clear_writebacks();
    env.core_reset.fall(env.now_ps());
    env.core_generation++;
    env.model.core_reset();
    env.first_take_edge[0] = -1;
    env.first_take_edge[1] = -1;
  endfunction

  function automatic void core_reset_release();
    core_rst_n = 1'b1;
    env.core_reset.rise(env.now_ps());
  endfunction

  function automatic void axi_reset_assert();
    axi_rst_n = 1'b0;
    env.axi_reset.fall(env.now_ps());
    env.model.registers.axi_reset();
  endfunction

  function automatic void axi_reset_release();
    axi_rst_n = 1'b1;
    env.axi_reset.rise(env.now_ps());
  endfunction

  function automatic void sensor_reset_assert();
    sns_rst_n = 1'b0;
    env.sensor_reset.fall(env.now_ps());
    env.model.registers.sensor_reset();
  endfunction

  function automatic void sensor_reset_release();
    sns_rst_n = 1'b1;
    env.sensor_reset.rise(env.now_ps());
  endfunction

  // Every pulse of the bench outlasts the synchronizer, so each rise counts.
  function automatic void set_droop(bit value);
    if (value && !hwd_sensor_stim_pkg::droop)
      env.model.registers.droop_rise();
    hwd_sensor_stim_pkg::droop = value;
  endfunction

  // a random point strictly between two core edges
  task automatic random_phase();
    @(posedge core_clk);
    #((period_ps * (5 + env.random.below(90)) / 100) / 1000.0);
  endtask

  task automatic core_reset_pulse(int cycles);
    random_phase();
    core_reset_assert();
    repeat (cycles)
      @(posedge core_clk);
    random_phase();
    core_reset_release();
  endtask

  task automatic axi_reset_pulse(int cycles);
    random_phase();
    axi_reset_assert();
    repeat (cycles)
      @(posedge axi_clk);
    random_phase();
    axi_reset_release();
  endtask

  task automatic sensor_reset_pulse(int cycles);
    random_phase();
    sensor_reset_assert();
    repeat (cycles)
      @(posedge sns_ref_clk);
    random_phase();
    sensor_reset_release();
  endtask

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic edges(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  function automatic Warp submit(bit kind, int unsigned threads, profile_e profile, int unsigned length,
                                 int unsigned hold);
    Warp warp;
    warp = env.new_warp(kind, threads, profile, length);
    warp.hold_at = hold;
    env.plan(warp);
    return warp;
  endfunction

  task automatic wait_started(Warp warp, int limit, string what);
    int waited;
    waited = 0;
    while (warp.start_edge < 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    @(negedge core_clk);
    if (warp.start_edge < 0)
      fail($sformatf("%s: %s not launched within %0d cycles", what, warp.name(), limit));
  endtask

  task automatic wait_done(Warp warp, int limit, string what);
    int waited;
    waited = 0;
    while (!warp.done && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!warp.done)
      fail($sformatf("%s: %s not finished within %0d cycles", what, warp.name(), limit));
  endtask

  task automatic wait_planned_empty(int limit);
    int waited;
    waited = 0;
    while ((env.planned(VERTEX) != 0 || env.planned(PIXEL) != 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic drain(int limit, string what);
    int waited;
    env.auto_stream[VERTEX] = 1'b0;
    env.auto_stream[PIXEL]  = 1'b0;
    env.release_all_holds();
    waited = 0;
    while (!env.all_done() && waited < limit) begin
      @(posedge core_clk);
      waited++;
      if (waited % 64 == 0)
        env.release_all_holds();
    end
    if (!env.all_done())
      fail($sformatf("%s: traffic not drained in %0d cycles: %0d planned, %0d+%0d waiting, %0d slots busy",
                     what, limit, env.planned(VERTEX) + env.planned(PIXEL), env.model.waiting_count(VERTEX),
                     env.model.waiting_count(PIXEL), env.model.busy_slots()));
    edges(40);
  endtask

  function automatic string slots_text(logic [31:0] value);
    return $sformatf("vertex free %0d, pixel free %0d, vertex owned %0d, pixel owned %0d",
                     value[5:0], value[13:8], value[21:16], value[29:24]);
  endfunction

  // Free and owned counts at rest, compared with the slot model when it is exact
  task automatic check_slots(string what);
    logic [31:0] value;
    logic [1:0]  response;
    axi_read(ADDR_SLOTS, value, response);
    if (response !== OKAY)
      fail($sformatf("%s: SLOTS read answered %0d", what, response));
    if (value[21:16] + value[29:24] != SLOT_COUNT || value[21:16] == 0 || value[29:24] == 0)
      fail($sformatf("%s: SLOTS %s does not account for 32 slots", what, slots_text(value)));
    if (value[5:0] > value[21:16] || value[13:8] > value[29:24])
      fail($sformatf("%s: SLOTS %s has more free than owned", what, slots_text(value)));
    if (value[5:0] + value[13:8] + env.model.busy_slots() != SLOT_COUNT)
      fail($sformatf("%s: SLOTS %s with %0d slots busy in the model", what, slots_text(value), env.model.busy_slots()));
    if (env.model.exact && value !== env.model.allocator.slots_register())
      fail($sformatf("%s: SLOTS %s, slot model %s", what, slots_text(value),
                     slots_text(env.model.allocator.slots_register())));
  endtask

  task automatic check_counters(string what);
    expect_read(ADDR_VTX_LAUNCHES, env.model.launches[VERTEX], 32'hFFFF_FFFF, {what, " VTX_LAUNCHES"});
    expect_read(ADDR_PIX_LAUNCHES, env.model.launches[PIXEL], 32'hFFFF_FFFF, {what, " PIX_LAUNCHES"});
  endtask

  // ==========================================================================
  // Calibration
  // ==========================================================================

  // One warp of each type alone identifies the four attribute macros of
  // each buffer from the writes they log.
  task automatic calibrate();
    Warp warp;
    foreach (bank_writes[p])
      bank_writes[p].delete();
    for (int k = 0; k < 2; k++) begin
      env.calibrating_kind = k;
      warp = submit(k[0], 1, PROFILE_EXIT_ONLY, 1, 32'hFFFF_FFFF);
      wait_started(warp, 60, "calibration");
      env.calibrating_kind = -1;
      if (attribute_count[k] != 4)
        fail($sformatf("%0d %s attribute macros identified from the log, expected 4", attribute_count[k], kind_name(k[0])));
      wait_done(warp, 60, "calibration");
    end
    edges(20);
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  real launch_interval;
  real operand_rate [PARTITIONS];

  task automatic test_workload();
    longint window_from, window_to;
    int     count [2];

    // Launch rate first, with programs short enough that the register
    // files keep up, then operand rate with every slot full of long programs.
    env.auto_profile[VERTEX] = PROFILE_RANDOM;
    env.auto_profile[PIXEL]  = PROFILE_RANDOM;
    env.full_warp_percent    = 100;
    env.program_min          = 10;
    env.program_max          = 16;
    env.war_percent          = 20;
    env.no_write_percent     = 10;
    foreach (env.latency_min[p]) begin
      env.latency_min[p] = 6;
      env.latency_max[p] = 6;
      env.issue_gap[p]   = 0;
    end
    env.auto_stream[VERTEX] = 1'b1;
    env.auto_stream[PIXEL]  = 1'b1;

    edges(300);
    window_from = env.edge_now();
    edges(2400);
    window_to = env.edge_now();

    env.program_min = 40;
    env.program_max = 60;
    edges(500);
    env.window_start = env.edge_now();
    env.window_end   = env.window_start + 1000;
    edges(1000);
    env.auto_stream[VERTEX] = 1'b0;
    env.auto_stream[PIXEL]  = 1'b0;

    // least-squares slope of allocation edge against launch number
    launch_interval = 0.0;
    for (int k = 0; k < 2; k++) begin
      real sum_index, sum_edge, sum_index_edge, sum_index_square, interval;
      count[k]         = 0;
      sum_index        = 0.0;
      sum_edge         = 0.0;
      sum_index_edge   = 0.0;
      sum_index_square = 0.0;
      foreach (env.launched[i]) begin
        Warp warp;
        warp = env.launched[i];
        if (warp.kind == k[0] && warp.alloc_edge >= window_from && warp.alloc_edge <= window_to) begin
          sum_index        += real'(count[k]);
          sum_edge         += real'(warp.alloc_edge);
          sum_index_edge   += real'(count[k]) * real'(warp.alloc_edge);
          sum_index_square += real'(count[k]) * real'(count[k]);
          count[k]++;
        end
      end
      if (count[k] < 2) begin
        fail($sformatf("workload: %0d %s launches in the window", count[k], kind_name(k[0])));
        interval = 1.0e9;
      end
      else
        interval = (real'(count[k]) * sum_index_edge - sum_index * sum_edge) /
                   (real'(count[k]) * sum_index_square - sum_index * sum_index);
      $display("INFO workload: %s launches %0d, mean interval %0.3f cycles", kind_name(k[0]), count[k], interval);
      if (interval > launch_interval)
        launch_interval = interval;
    end
    foreach (operand_rate[p])
      operand_rate[p] = 2.0 * real'(env.window_operations[p]) / real'(env.window_end - env.window_start + 1);
    drain(3000, "workload");
  endtask

  // ==========================================================================
  // Test: operand delivery, issue order, ordering hazards and operations
  // without writeback
  // ==========================================================================

  task automatic test_operands();
    Warp    warps [$];
    longint first_ex [PARTITIONS];
    longint last_ex [PARTITIONS];

    foreach (env.latency_min[p]) begin
      env.latency_min[p] = 6;
      env.latency_max[p] = 6;
      env.issue_gap[p]   = 0;
    end

    // conflict-free windows with one and with two warps in a partition
    for (int per_partition = 1; per_partition <= 2; per_partition++) begin
      int matched;
      warps.delete();
      for (int i = 0; i < PARTITIONS * per_partition; i++)
        warps.push_back(submit(VERTEX, 16, PROFILE_CONFLICT_FREE, 160, HOLD_START));
      foreach (warps[i])
        wait_started(warps[i], 400, "few-warp window");
      edges(20);
      env.window_start = env.edge_now() + 30;
      env.window_end   = env.window_start + 100;
      foreach (warps[i])
        warps[i].release_hold();
      edges(140);
      matched = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        int count, cycles;
        count = 0;
        foreach (warps[i])
          if (warps[i].partition == p)
            count++;
        if (count != per_partition)
          continue;
        matched++;
        cycles = int'(env.window_end - env.window_start + 1);
        $display("INFO operands: sm%0d sent %0d operations of %0d warps in a %0d-cycle conflict-free window",
                 p, env.window_operations[p], per_partition, cycles);
        if (env.window_operations[p] != cycles)
          fail($sformatf("sm%0d delivered %0d operations of %0d warps in %0d conflict-free cycles, expected one every cycle",
                         p, env.window_operations[p], per_partition, cycles));
      end
      if (matched == 0)
        fail($sformatf("few-warp window: no partition got exactly %0d warps", per_partition));
      env.window_start = -1;
      foreach (env.window_operations[p])
        env.window_operations[p] = 0;
      foreach (env.window_warp_operations[p, w])
        env.window_warp_operations[p][w] = 0;
      drain(2000, "few-warp window");
    end

    // A read of the first result fills the buffer while it waits. Once it
    // has issued, the conflict-free operations behind it must still leave
    // one per cycle. Each slot runs alone in its partition in turn.
    stalled_streams();

    // Operations sent to an idle partition after gaps of any length have
    // nothing to wait for, so each takes the same time to reach ex_.
    foreach (env.issue_gap[p]) begin
      env.latency_min[p] = 1;
      env.latency_max[p] = 3;
      env.issue_gap[p]   = 95;
    end
    env.clear_isolated();
    for (int i = 0; i < PARTITIONS; i++)
      void'(submit(VERTEX, 16, PROFILE_CONFLICT_FREE, 40, 32'hFFFF_FFFF));
    drain(4000, "operations after idle gaps");
    foreach (env.isolated_count[p]) begin
      $display("INFO operands: sm%0d took %0d operations while idle, %0d to %0d cycles to ex_", p,
               env.isolated_count[p], env.isolated_fastest[p], env.isolated_slowest[p]);
      if (env.isolated_slowest[p] != env.isolated_fastest[p])
        fail($sformatf("sm%0d: operations sent to an idle partition took %0d to %0d cycles to ex_",
                       p, env.isolated_fastest[p], env.isolated_slowest[p]));
    end
    if (env.isolated_count.sum() < 40)
      fail($sformatf("only %0d operations were sent to an idle partition", env.isolated_count.sum()));
    foreach (env.issue_gap[p]) begin
      env.latency_min[p] = 6;
      env.latency_max[p] = 6;
      env.issue_gap[p]   = 0;
    end

    // conflict-free window with a warp in every slot
    warps.delete();
    submit_spaced(VERTEX, WARPS * PARTITIONS / 2, 12, 0, warps, PROFILE_CONFLICT_FREE, 40, HOLD_START);
    submit_spaced(PIXEL, WARPS * PARTITIONS / 2, 12, 6, warps, PROFILE_CONFLICT_FREE, 40, HOLD_START);
    foreach (warps[i])
      wait_started(warps[i], 2000, "operand window");
    edges(20);
    env.window_start = env.edge_now() + 30;
    env.window_end   = env.window_start + 150;
    foreach (warps[i])
      warps[i].release_hold();
    edges(220);
    foreach (env.window_operations[p]) begin
      int cycles;
      cycles = int'(env.window_end - env.window_start + 1);
      $display("INFO operands: sm%0d sent %0d operations in a %0d-cycle conflict-free window",
               p, env.window_operations[p], cycles);
      if (env.window_operations[p] != cycles)
        fail($sformatf("sm%0d delivered %0d operations (%0d operands) in %0d conflict-free cycles, expected two operands every cycle",
                       p, env.window_operations[p], 2 * env.window_operations[p], cycles));
    end
    env.window_start = -1;
    drain(2000, "operand window");

    // Both sources of every operation in bank 0, so issue is slower than
    // the sequencer and every warp keeps two operations waiting. The round
    // robin over both warp groups then gives each warp an eighth of the
    // issues.
    warps.delete();
    foreach (env.window_operations[p])
      env.window_operations[p] = 0;
    foreach (env.window_warp_operations[p, w])
      env.window_warp_operations[p][w] = 0;
    submit_spaced(VERTEX, WARPS * PARTITIONS / 2, 12, 0, warps, PROFILE_SHARED_BANK, 40, HOLD_START);
    submit_spaced(PIXEL, WARPS * PARTITIONS / 2, 12, 6, warps, PROFILE_SHARED_BANK, 40, HOLD_START);
    foreach (warps[i])
      wait_started(warps[i], 2000, "issue contention");
    edges(20);
    env.window_start = env.edge_now() + 30;
    env.window_end   = env.window_start + 150;
    foreach (warps[i])
      warps[i].release_hold();
    edges(220);
    for (int p = 0; p < PARTITIONS; p++) begin
      string counts;
      counts = "";
      for (int w = 0; w < WARPS; w++)
        counts = {counts, $sformatf(" %0d", env.window_warp_operations[p][w])};
      $display("INFO operands: sm%0d issued%s operations of warps 0 to 7 under issue contention", p, counts);
      for (int w = 0; w < WARPS; w++)
        if (env.window_warp_operations[p][w] * 2 * WARPS < env.window_operations[p])
          fail($sformatf("sm%0d warp %0d issued %0d of %0d operations under issue contention, under half its round-robin share",
                         p, w, env.window_warp_operations[p][w], env.window_operations[p]));
      if (env.window_operations[p] < 40)
        fail($sformatf("sm%0d issued only %0d operations under issue contention", p, env.window_operations[p]));
    end
    env.window_start = -1;
    drain(3000, "issue contention");

    round_robin_order();

    // mul r8, r1, r5 then mov r5, r2 against writebacks into the same bank
    warps.delete();
    foreach (env.latency_min[p]) begin
      env.latency_min[p] = 1;
      env.latency_max[p] = 9;
    end
    for (int i = 0; i < 24; i++) begin
      warps.push_back(submit(VERTEX, 16, PROFILE_HAZARD, 6, 32'hFFFF_FFFF));
      warps.push_back(submit(PIXEL, 1 + env.random.below(16), PROFILE_BANK_PRESSURE, 24, 32'hFFFF_FFFF));
    end
    env.war_percent      = 60;
    env.no_write_percent = 15;
    for (int i = 0; i < 24; i++) begin
      warps.push_back(submit(i % 2 ? PIXEL : VERTEX, 1 + env.random.below(16), PROFILE_RANDOM, 16, 32'hFFFF_FFFF));
    end
    drain(6000, "ordering hazards");

    // Every slot busy with writebacks and reads of r0 to r3. The sequencer
    // leaves gaps, so that most operations meet the pending writebacks of
    // other warps as they arrive rather than after waiting in the buffer.
    foreach (env.latency_min[p]) begin
      env.latency_min[p] = 1;
      env.latency_max[p] = 12;
      env.issue_gap[p]   = 80;
    end
    for (int i = 0; i < WARPS * PARTITIONS / 2; i++) begin
      void'(submit(VERTEX, 16, PROFILE_ATTRIBUTE_HAZARD, 48, 32'hFFFF_FFFF));
      void'(submit(PIXEL, 16, PROFILE_ATTRIBUTE_HAZARD, 48, 32'hFFFF_FFFF));
    end
    drain(8000, "attribute register hazards");
    foreach (env.issue_gap[p])
      env.issue_gap[p] = 0;

    // stores and exits without a destination
    for (int i = 0; i < 40; i++) begin
      void'(submit(VERTEX, 1 + env.random.below(16), PROFILE_NO_DESTINATION, 1 + env.random.below(6), 32'hFFFF_FFFF));
      void'(submit(PIXEL, 1 + env.random.below(16), PROFILE_NO_DESTINATION, 1 + env.random.below(6), 32'hFFFF_FFFF));
    end
    drain(6000, "operations without destination");

    held_reads();
  endtask

  // Section 5.3: operations issue from the warps' buffers by a two-level
  // round robin, the groups of warps 0 to 3 and 4 to 7 served in turn and
  // the warps of a group in turn. Every slot of every partition runs a
  // conflict-free program (sources in banks 0 and 1, writebacks in banks 2
  // and 3, no operation reading or writing a register that one of the ten
  // before it writes). The lanes first return no result, so the writeback
  // credit lets 13 operations of each partition issue and then holds every
  // operation with a destination, while the sequencer fills the buffers of
  // all eight warps with two operations each. The lanes then return results
  // one per cycle, each freeing room for one more operation. Nothing else
  // holds an operation and no operand waits for its bank, so operations
  // leave on ex_ in the order they issue. Each of the first 16 to leave
  // after the lanes resume issues while all eight warps hold an operation
  // that can issue, so it must come from the other group than the one
  // before it, and from the warp that follows, in its group, the one two
  // places before it.
  task automatic round_robin_order();
    logic [31:0] value;
    logic [1:0]  response;
    Warp         warps [$];
    longint      resume;

    foreach (env.latency_min[p]) begin
      env.latency_min[p] = 2;
      env.latency_max[p] = 2;
      env.issue_gap[p]   = 0;
      env.lane_budget[p] = 0;
    end
    axi_read(ADDR_SLOTS, value, response);
    submit_spaced(VERTEX, value[21:16], 12, 0, warps, PROFILE_CONFLICT_FREE, 24, HOLD_START);
    submit_spaced(PIXEL, value[29:24], 12, 6, warps, PROFILE_CONFLICT_FREE, 24, HOLD_START);
    foreach (warps[i])
      wait_started(warps[i], 1200, "round robin setup");
    edges(10);
    for (int p = 0; p < PARTITIONS; p++)
      for (int w = 0; w < WARPS; w++)
        if (warp_in(warps, p, w) == null) begin
          fail($sformatf("round robin setup: no warp in slot %0d", p * WARPS + w));
          foreach (env.lane_budget[q])
            env.lane_budget[q] = -1;
          drain(3000, "round robin setup");
          return;
        end

    // credit taken, buffers filled
    foreach (warps[i])
      warps[i].release_hold();
    begin
      int unsigned last_count;
      int unsigned count;
      int          quiet;
      quiet      = 0;
      last_count = 0;
      for (int waited = 0; waited < 400 && quiet < 40; waited++) begin
        @(posedge core_clk);
        count = 0;
        foreach (warps[i])
          count += warps[i].executed;
        quiet      = (count == last_count) ? quiet + 1 : 0;
        last_count = count;
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      int unsigned count;
      count = 0;
      foreach (warps[i])
        if (warps[i].partition == p)
          count += warps[i].executed;
      if (count != WRITEBACK_CREDIT)
        fail($sformatf("round robin: sm%0d sent %0d operations on ex_ with its lanes returning nothing, expected %0d (section 5.3)",
                       p, count, WRITEBACK_CREDIT));
    end

    resume = env.edge_now();
    foreach (env.lane_budget[p])
      env.lane_budget[p] = -1;
    edges(80);

    for (int p = 0; p < PARTITIONS; p++) begin
      longint edge_of_warp [WARPS][$];
      int     order [$];
      string  text;
      for (int w = 0; w < WARPS; w++) begin
        Warp warp;
        warp = warp_in(warps, p, w);
        if (warp != null)
          foreach (warp.execution_edges[k])
            if (warp.execution_edges[k] > resume)
              edge_of_warp[w].push_back(warp.execution_edges[k]);
      end
      // one operation leaves a partition per cycle at most, so the edges
      // give the order
      for (int n = 0; n < 16; n++) begin
        int     first_warp;
        longint first_edge;
        first_warp = -1;
        first_edge = 0;
        for (int w = 0; w < WARPS; w++)
          if (edge_of_warp[w].size() > 0 && (first_warp < 0 || edge_of_warp[w][0] < first_edge)) begin
            first_warp = w;
            first_edge = edge_of_warp[w][0];
          end
        if (first_warp < 0)
          break;
        void'(edge_of_warp[first_warp].pop_front());
        order.push_back(first_warp);
      end
      text = "";
      foreach (order[n])
        text = {text, $sformatf(" %0d", order[n])};
      $display("INFO round robin: sm%0d warps of the first %0d operations after the lanes resumed:%s",
               p, order.size(), text);
      if (order.size() < 16) begin
        fail($sformatf("round robin: sm%0d sent only %0d operations in 80 cycles after the lanes resumed",
                       p, order.size()));
        continue;
      end
      for (int n = 1; n < 16; n++)
        if (order[n] / 4 == order[n - 1] / 4) begin
          fail($sformatf("round robin: sm%0d operation %0d after the lanes resumed came from warp %0d, in the group of warp %0d before it (section 5.3)",
                         p, n, order[n], order[n - 1]));
          break;
        end
      for (int n = 2; n < 16; n++)
        if (order[n] != 4 * (order[n - 2] / 4) + (order[n - 2] + 1) % 4) begin
          fail($sformatf("round robin: sm%0d operation %0d after the lanes resumed came from warp %0d, expected warp %0d after warp %0d in its group (section 5.3)",
                         p, n, order[n], 4 * (order[n - 2] / 4) + (order[n - 2] + 1) % 4, order[n - 2]));
          break;
        end
    end
    drain(3000, "round robin");
  endtask

  task automatic stalled_streams();
    logic [31:0] value;
    logic [1:0]  response;
    Warp         warps [$];
    Warp         in_slot [PARTITIONS][WARPS];

    axi_read(ADDR_SLOTS, value, response);
    submit_spaced(VERTEX, value[21:16], 12, 0, warps, PROFILE_STALL_STREAM, 16, HOLD_START);
    submit_spaced(PIXEL, value[29:24], 12, 6, warps, PROFILE_STALL_STREAM, 16, HOLD_START);
    foreach (warps[i])
      wait_started(warps[i], 1200, "stalled stream setup");
    edges(10);
    foreach (in_slot[p, w])
      in_slot[p][w] = warp_in(warps, p, w);

    for (int w = 0; w < WARPS; w++) begin
      for (int p = 0; p < PARTITIONS; p++)
        if (in_slot[p][w] == null)
          fail($sformatf("stalled stream: no warp in slot %0d", p * WARPS + w));
        else
          in_slot[p][w].release_hold();
      for (int p = 0; p < PARTITIONS; p++) begin
        Warp warp;
        warp = in_slot[p][w];
        if (warp == null)
          continue;
        wait_done(warp, 200, "stalled stream");
        for (int k = 3; k < warp.execution_edges.size(); k++)
          if (warp.execution_edges[k] - warp.execution_edges[k - 1] != 1) begin
            fail($sformatf("slot %0d: operation %0d left on ex_ %0d cycles after operation %0d, behind a stalled read",
                           warp.slot(), k, warp.execution_edges[k] - warp.execution_edges[k - 1], k - 1));
            break;
          end
      end
    end
    drain(1000, "stalled stream");
  endtask

  // Every slot writes one register of a bank and reads it back once the
  // writebacks of the slots before it to that bank have landed. The read
  // must still wait for its own writeback, which the lanes hold back. Round
  // n uses bank n mod 4, and the writes land 16 cycles apart in rising warp
  // order in rounds 0 to 3 and in falling order in rounds 4 to 7.
  task automatic held_reads();
    logic [31:0] value;
    logic [1:0]  response;
    Warp         warps [$];
    Warp         in_slot [PARTITIONS][WARPS];

    axi_read(ADDR_SLOTS, value, response);
    submit_spaced(VERTEX, value[21:16], 12, 0, warps, PROFILE_HELD_READ, 1, HOLD_START);
    submit_spaced(PIXEL, value[29:24], 12, 6, warps, PROFILE_HELD_READ, 1, HOLD_START);
    foreach (warps[i])
      wait_started(warps[i], 1200, "held reads setup");
    edges(10);
    foreach (in_slot[p, w])
      in_slot[p][w] = warp_in(warps, p, w);
    foreach (in_slot[p, w])
      if (in_slot[p][w] == null) begin
        fail($sformatf("held reads: no warp in slot %0d", p * WARPS + w));
        return;
      end

    for (int round = 0; round < 8; round++) begin
      int waited;

      // writes
      foreach (in_slot[p, w]) begin
        int position;
        position = (round < 4) ? w : WARPS - 1 - w;
        in_slot[p][w].lane_delay = 20 + 16 * position;
        in_slot[p][w].hold_at    = 2 * round + 1;
      end
      waited = 0;
      while (!held_reads_reached(in_slot, 2 * round + 1, 1'b0) && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end

      // reads, each after the writebacks before it have landed
      for (int position = 0; position < WARPS; position++) begin
        int w;
        w = (round < 4) ? position : WARPS - 1 - position;
        if (position > 0) begin
          int previous;
          previous = (round < 4) ? w - 1 : w + 1;
          waited = 0;
          while (waited < 100) begin
            bit landed;
            landed = 1'b1;
            for (int p = 0; p < PARTITIONS; p++)
              if (in_slot[p][previous].outstanding != 0)
                landed = 1'b0;
            if (landed)
              break;
            @(posedge core_clk);
            waited++;
          end
          edges(4);
        end
        for (int p = 0; p < PARTITIONS; p++) begin
          if (in_slot[p][w].outstanding == 0)
            fail($sformatf("held reads round %0d: the write of slot %0d landed before its read was sent",
                           round, p * WARPS + w));
          in_slot[p][w].hold_at = 2 * round + 2;
        end
      end
      waited = 0;
      while (!held_reads_reached(in_slot, 2 * round + 2, 1'b1) && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      if (!held_reads_reached(in_slot, 2 * round + 2, 1'b1))
        fail($sformatf("held reads round %0d: not finished in 200 cycles", round));
    end

    foreach (warps[i]) begin
      warps[i].lane_delay = -1;
      warps[i].release_hold();
    end
    drain(1000, "held reads");
  endtask

  function automatic bit held_reads_reached(ref Warp in_slot [PARTITIONS][WARPS], input int unsigned executed,
                                            input bit landed);
    foreach (in_slot[p, w])
      if (in_slot[p][w].executed < executed || (landed && in_slot[p][w].outstanding != 0))
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Test: back-to-back launches into one partition under writeback load
  // ==========================================================================

  task automatic test_launch_banks();
    Warp setup [$];
    Warp loaders [$];
    int  p0_vertex;

    foreach (env.latency_min[p]) begin
      env.latency_min[p] = 1;
      env.latency_max[p] = 3;
    end

    // every vertex slot outside sm0 is held, sm0's vertex slots come back
    // free, and sm0's pixel slots carry writeback-heavy programs
    for (int i = 0; i < 16; i++) begin
      Warp warp;
      warp = submit(VERTEX, 1, PROFILE_BY_PARTITION, 1, HOLD_EXIT);
      for (int p = 1; p < PARTITIONS; p++)
        warp.partition_profile[p] = PROFILE_EXIT_ONLY;
      warp.partition_profile[0] = PROFILE_EXIT_ONLY;
      setup.push_back(warp);
      warp = submit(PIXEL, 1, PROFILE_BY_PARTITION, 120, HOLD_START);
      warp.partition_profile[0] = PROFILE_BANK_PRESSURE;
      setup.push_back(warp);
    end
    foreach (setup[i])
      wait_started(setup[i], 2000, "launch bank setup");
    edges(10);
    p0_vertex = 0;
    foreach (setup[i]) begin
      if (setup[i].partition == 0) begin
        if (setup[i].kind == VERTEX) begin
          setup[i].release_hold();
          p0_vertex++;
        end
        else
          loaders.push_back(setup[i]);
      end
    end
    if (p0_vertex != 4 || loaders.size() != 4)
      fail($sformatf("launch bank setup: sm0 got %0d vertex and %0d pixel warps, expected 4 and 4",
                     p0_vertex, loaders.size()));
    foreach (setup[i])
      if (setup[i].kind == VERTEX && setup[i].partition == 0)
        wait_done(setup[i], 200, "launch bank setup");
    edges(30);
    foreach (loaders[i])
      loaders[i].release_hold();
    edges(10);

    // three bursts of four vertex launches, all into sm0's free slots
    for (int burst = 0; burst < 3; burst++) begin
      Warp burst_warps [$];
      for (int i = 0; i < 4; i++)
        burst_warps.push_back(submit(VERTEX, 1 + env.random.below(3), PROFILE_BANK_PRESSURE, 6, 32'hFFFF_FFFF));
      foreach (burst_warps[i])
        wait_started(burst_warps[i], 200, "launch burst");
      for (int i = 1; i < burst_warps.size(); i++)
        if (burst_warps[i].alloc_edge - burst_warps[i - 1].alloc_edge != BEATS)
          fail($sformatf("launch burst %0d: allocations %0d cycles apart, expected back to back (8)",
                         burst, burst_warps[i].alloc_edge - burst_warps[i - 1].alloc_edge));
      foreach (burst_warps[i])
        if (burst_warps[i].partition != 0)
          fail($sformatf("launch burst %0d: %s went to sm%0d, expected sm0", burst, burst_warps[i].name(),
                         burst_warps[i].partition));
      foreach (burst_warps[i])
        wait_done(burst_warps[i], 400, "launch burst");
      edges(20);
    end
    foreach (loaders[i])
      if (loaders[i].executed == 0 || loaders[i].done)
        fail($sformatf("launch bank test: loader %s was not running during the bursts", loaders[i].name()));
    drain(4000, "launch banks");

    for (int target = 0; target < PARTITIONS; target++)
      queue_behind_launches(target);
    queue_four_deep();
    credit_limit();
  endtask

  // One warp alone in the cluster sends twenty operations with a
  // destination that nothing holds but the writeback credit, and the lanes
  // return none of their results. With the queue empty the credit of
  // section 5.3 lets exactly 13 issue; each writeback then taken frees room
  // for one more, which the round robin must give to the only warp that
  // can issue.
  task automatic credit_limit();
    Warp warp;
    int  expected;

    foreach (env.lane_budget[p])
      env.lane_budget[p] = 0;
    foreach (env.latency_min[p]) begin
      env.latency_min[p] = 2;
      env.latency_max[p] = 2;
      env.issue_gap[p]   = 0;
    end
    warp = env.new_warp(VERTEX, 16, PROFILE_EXIT_ONLY, 1);
    env.credit_warp = warp;
    env.plan(warp);
    wait_started(warp, 200, "credit limit");
    expected = WRITEBACK_CREDIT;
    for (int returned = 0; returned <= 3; returned++) begin
      int unsigned last_count;
      int          quiet;
      if (returned > 0)
        env.lane_budget[warp.partition] = 1;
      quiet = 0;
      last_count = warp.executed;
      for (int waited = 0; waited < 200 && quiet < 40; waited++) begin
        @(posedge core_clk);
        quiet = (warp.executed == last_count) ? quiet + 1 : 0;
        last_count = warp.executed;
      end
      $display("INFO credit limit: %0d operations with a destination on ex_ of sm%0d after %0d of their writebacks",
               warp.executed, warp.partition, returned);
      if (warp.executed != expected)
        fail($sformatf("credit limit: %0d operations with a destination left on ex_ after %0d of their writebacks were taken, expected %0d (section 5.3)",
                       warp.executed, returned, expected));
      expected++;
    end
    foreach (env.lane_budget[p])
      env.lane_budget[p] = -1;
    wait_done(warp, 400, "credit limit");
    env.credit_warp = null;
    drain(1000, "credit limit");
  endtask

  // Two loaders in sm0 return writebacks into bank 3 one per cycle while
  // vertex warps launch back to back into sm0's slots 0, 3, 2 and 1. That
  // order holds bank 3 on two cycles in a row where slot 0 hands over to
  // slot 3, so the queue can fill to its four entries. The burst is moved
  // one cycle later against the launches in each of 16 trials, and every
  // bank must still be written in the order its writebacks were taken.
  task automatic queue_four_deep();
    logic [31:0] value;
    logic [1:0]  response;
    Warp         held [$];
    Warp         loaders [$];
    int          order [4];

    order = '{0, 3, 2, 1};
    env.loaded_bank = 3;
    axi_read(ADDR_SLOTS, value, response);
    submit_spaced(VERTEX, value[21:16], 12, 0, held);
    submit_spaced(PIXEL, value[29:24], 12, 6, held, PROFILE_BY_PARTITION, 1, HOLD_START);
    foreach (held[i])
      if (held[i].kind == PIXEL)
        held[i].partition_profile[0] = PROFILE_QUEUE_FILL;
    foreach (held[i])
      wait_started(held[i], 1200, "four-deep queue setup");
    edges(10);

    // sm0's vertex slots return to the queue in launch order
    foreach (order[i]) begin
      Warp warp;
      warp = warp_in(held, 0, order[i]);
      if (warp == null || warp.kind != VERTEX) begin
        fail($sformatf("four-deep queue setup: no vertex warp in slot %0d", order[i]));
        return;
      end
      warp.release_hold();
      wait_done(warp, 100, "four-deep queue setup");
      edges(6);
    end
    for (int w = 4; w < 6; w++) begin
      Warp warp;
      warp = warp_in(held, 0, w);
      if (warp == null || warp.kind != PIXEL) begin
        fail($sformatf("four-deep queue setup: no pixel warp in slot %0d", w));
        return;
      end
      warp.lane_delay = 24;
      loaders.push_back(warp);
    end

    for (int trial = 0; trial < 16; trial++) begin
      Warp    burst [$];
      longint base;
      int     waited;
      base = env.edge_now();
      foreach (loaders[i])
        loaders[i].hold_at = 6 * (trial + 1);
      for (int i = 0; i < 4; i++) begin
        Warp warp;
        warp = submit(VERTEX, 1, PROFILE_EXIT_ONLY, 1, 32'hFFFF_FFFF);
        warp.offer_edge = int'(base + 12 + trial);
        burst.push_back(warp);
      end
      foreach (burst[i])
        wait_done(burst[i], 200, "four-deep queue");
      foreach (burst[i])
        if (burst[i].partition != 0 || burst[i].slot_warp != order[i])
          fail($sformatf("four-deep queue trial %0d: %s went to slot %0d, expected slot %0d", trial,
                         burst[i].name(), burst[i].slot(), order[i]));
      waited = 0;
      while (waited < 200 && (loaders[0].executed < 6 * (trial + 1) || loaders[1].executed < 6 * (trial + 1) ||
                              loaders[0].outstanding != 0 || loaders[1].outstanding != 0)) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 200)
        fail($sformatf("four-deep queue trial %0d: loader writebacks not returned in 200 cycles", trial));
      edges(10);
    end

    foreach (held[i]) begin
      held[i].lane_delay = -1;
      held[i].release_hold();
    end
    drain(3000, "four-deep queue");
  endtask

  // Writebacks stream into one bank of the target partition while vertex
  // warps launch back to back into it, so several wait in the queue for
  // that bank and must still land oldest first.
  task automatic queue_behind_launches(int target);
    logic [31:0] value;
    logic [1:0]  response;
    Warp         held [$];
    Warp         loaders [$];
    Warp         burst [$];
    int          free_vertex;

    env.loaded_bank = env.random.below(4);
    axi_read(ADDR_SLOTS, value, response);
    submit_spaced(VERTEX, value[21:16], 12, 0, held);
    submit_spaced(PIXEL, value[29:24], 12, 6, held, PROFILE_BY_PARTITION, 40, HOLD_START);
    foreach (held[i])
      if (held[i].kind == PIXEL)
        held[i].partition_profile[target] = PROFILE_ONE_BANK;
    foreach (held[i])
      wait_started(held[i], 1200, "queue behind launches setup");
    edges(10);

    free_vertex = 0;
    foreach (held[i])
      if (held[i].partition == target) begin
        if (held[i].kind == VERTEX) begin
          held[i].release_hold();
          free_vertex++;
        end
        else
          loaders.push_back(held[i]);
      end
    foreach (held[i])
      if (held[i].partition == target && held[i].kind == VERTEX)
        wait_done(held[i], 200, "queue behind launches setup");
    edges(20);
    foreach (loaders[i])
      loaders[i].release_hold();
    edges(12);

    for (int i = 0; i < free_vertex; i++)
      burst.push_back(submit(VERTEX, 1, PROFILE_EXIT_ONLY, 1, 32'hFFFF_FFFF));
    foreach (burst[i])
      wait_done(burst[i], 400, "queue behind launches");
    foreach (burst[i])
      if (burst[i].partition != target)
        fail($sformatf("queue behind launches: %s went to sm%0d, expected sm%0d", burst[i].name(),
                       burst[i].partition, target));
    $display("INFO launch banks: %0d launches into sm%0d beside %0d loaders of bank %0d", free_vertex, target,
             loaders.size(), env.loaded_bank);
    if (free_vertex == 0 || loaders.size() == 0)
      fail($sformatf("queue behind launches: sm%0d got %0d vertex and %0d pixel slots", target, free_vertex,
                     loaders.size()));
    drain(4000, "queue behind launches");
  endtask

  // ==========================================================================
  // Test: rebalance at the queue limits, with a droop halt
  // ==========================================================================

  task automatic check_slots_stable(string what);
    check_slots({what, " (first read)"});
    edges(60);
    check_slots({what, " (60 cycles later)"});
  endtask

  task automatic test_rebalance();
    Warp vertex_warps [$];
    Warp pixel_warps [$];
    Warp held [$];
    Warp vertex_late, pixel_late;
    longint release_edge;

    check_slots_stable("idle after reset");

    // vertex alone takes every slot pixel can give
    for (int i = 0; i < 33; i++)
      vertex_warps.push_back(submit(VERTEX, 1, PROFILE_EXIT_ONLY, 1, HOLD_EXIT));
    edges(400);
    env.model.settle();
    check_slots_stable("vertex saturated");
    if (env.model.allocator.owned_count(PIXEL) != 1)
      fail("slot model: pixel should be down to one owned slot");

    // pixel's last slot, then vertex releases feed waiting vertex warps
    pixel_warps.push_back(submit(PIXEL, 1, PROFILE_EXIT_ONLY, 1, HOLD_EXIT));
    wait_started(pixel_warps[0], 100, "pixel last slot");
    edges(20);
    check_slots("pixel on its last slot");
    for (int i = 0; i < 4; i++) begin
      vertex_warps[i].release_hold();
      wait_done(vertex_warps[i], 100, "vertex release");
      edges(40);
    end
    env.model.settle();
    check_slots_stable("vertex releases taken");

    // a pixel warp takes a slot from vertex's two free ones
    pixel_warps.push_back(submit(PIXEL, 1, PROFILE_EXIT_ONLY, 1, HOLD_EXIT));
    wait_started(pixel_warps[1], 100, "pixel rebalance");
    edges(20);
    check_slots_stable("pixel took a vertex slot");

    // two free vertex slots and one pixel slot, then both types wait in a
    // halt, where no move may be undone in the next cycle
    vertex_warps[4].release_hold();
    wait_done(vertex_warps[4], 100, "vertex release");
    pixel_warps[0].release_hold();
    wait_done(pixel_warps[0], 100, "pixel release");
    edges(40);
    check_slots_stable("two vertex and one pixel slot free");
    set_droop(1'b1);
    edges(8);
    env.model.set_halt(1'b1);
    pixel_warps.push_back(submit(PIXEL, 1, PROFILE_EXIT_ONLY, 1, HOLD_EXIT));
    edges(40);
    if (pixel_warps[2].start_edge >= 0)
      fail("pixel warp launched during the droop halt");
    check_slots("pixel waiting in the halt");
    vertex_warps.push_back(submit(VERTEX, 1, PROFILE_EXIT_ONLY, 1, HOLD_EXIT));
    edges(40);
    check_slots("both waiting in the halt");
    edges(1 + env.random.below(2));
    release_edge = env.edge_now();
    set_droop(1'b0);
    env.model.set_halt(1'b0);
    wait_started(pixel_warps[2], 100, "after the halt");
    wait_started(vertex_warps[$], 100, "after the halt");
    edges(20);
    begin
      logic [31:0] value;
      logic [1:0]  response;
      axi_read(ADDR_SLOTS, value, response);
      $display("INFO rebalance: alert dropped after edge %0d, then SLOTS %s", release_edge, slots_text(value));
    end
    check_slots_stable("after the halt");
    drain(3000, "rebalance");
    check_slots_stable("rebalance drained");

    // from the reset split, one free slot each and both types waiting in
    // a halt
    core_reset_pulse(20);
    edges(20);
    env.model.exact = 1'b1;
    submit_spaced(VERTEX, 15, 20, 0, held);
    submit_spaced(PIXEL, 15, 20, 10, held);
    foreach (held[i])
      wait_started(held[i], 800, "one free slot each");
    edges(20);
    check_slots_stable("one free slot each");
    set_droop(1'b1);
    edges(8);
    env.model.set_halt(1'b1);
    pixel_late = submit(PIXEL, 1, PROFILE_EXIT_ONLY, 1, HOLD_EXIT);
    edges(40);
    check_slots_stable("pixel waiting in the halt at one free slot each");
    vertex_late = submit(VERTEX, 1, PROFILE_EXIT_ONLY, 1, HOLD_EXIT);
    edges(40);
    check_slots_stable("both waiting in the halt at one free slot each");
    if (pixel_late.start_edge >= 0 || vertex_late.start_edge >= 0)
      fail("a warp launched during the droop halt");
    set_droop(1'b0);
    env.model.set_halt(1'b0);
    wait_started(pixel_late, 100, "after the second halt");
    wait_started(vertex_late, 100, "after the second halt");
    edges(20);
    check_slots_stable("after the second halt");
    drain(3000, "rebalance from the reset split");
    check_slots_stable("rebalance from the reset split drained");
  endtask

  // ==========================================================================
  // Test: releases of several partitions in one cycle
  // ==========================================================================

  // Warps far enough apart that none is still waiting when the next comes,
  // so the rebalance never sees a type waiting at its last free slot.
  task automatic submit_spaced(bit kind, int count, int spacing, int offset, ref Warp warps [$],
                               input profile_e profile = PROFILE_EXIT_ONLY, input int unsigned length = 1,
                               input int unsigned hold = HOLD_EXIT);
    longint base;
    base = env.edge_now() + 4 + offset;
    for (int i = 0; i < count; i++) begin
      Warp warp;
      warp = submit(kind, 1, profile, length, hold);
      warp.offer_edge = int'(base + i * spacing);
      warps.push_back(warp);
    end
  endtask

  function automatic Warp warp_in(ref Warp warps [$], input int partition, input int slot_warp);
    foreach (warps[i])
      if (warps[i].partition == partition && warps[i].slot_warp == slot_warp && !warps[i].done)
        return warps[i];
    return null;
  endfunction

  task automatic release_together(ref Warp warps [$], input int slots [$], input int group, string what);
    Warp chosen [$];
    foreach (slots[i]) begin
      Warp warp;
      warp = warp_in(warps, slots[i] / WARPS, slots[i] % WARPS);
      if (warp == null)
        fail($sformatf("%s: no held warp on slot %0d", what, slots[i]));
      else
        chosen.push_back(warp);
    end
    @(posedge core_clk);
    env.model.release_group = group;
    foreach (chosen[i])
      chosen[i].release_hold();
    foreach (chosen[i])
      wait_done(chosen[i], 100, what);
    for (int p = 0; p < PARTITIONS; p++) begin
      longint first_exit;
      first_exit = -1;
      foreach (chosen[i])
        if (chosen[i].partition == p && (first_exit < 0 || chosen[i].exit_edge < first_exit))
          first_exit = chosen[i].exit_edge;
      if (first_exit >= 0 && first_exit != chosen[0].exit_edge && chosen[0].partition != p)
        fail($sformatf("%s: first exits of sm%0d and sm%0d left on edges %0d and %0d, so the releases did not meet",
                       what, chosen[0].partition, p, chosen[0].exit_edge, first_exit));
    end
    env.model.release_group = 0;
    edges(30);
  endtask

  task automatic test_release_burst();
    Warp held [$];
    Warp extra [$];
    Warp late;
    int  group_slots [$];

    submit_spaced(VERTEX, 16, 20, 0, held);
    submit_spaced(PIXEL, 16, 20, 10, held);
    foreach (held[i])
      wait_started(held[i], 800, "burst setup");
    edges(20);
    check_slots("all slots held");

    // the four partitions release vertex warps together
    group_slots = '{0, 8, 16, 24};
    release_together(held, group_slots, 1, "burst of four");
    check_slots("after the burst of four");
    submit_spaced(VERTEX, 4, 20, 0, extra);
    foreach (extra[i])
      wait_started(extra[i], 200, "burst refill");
    late = submit(VERTEX, 1, PROFILE_EXIT_ONLY, 1, HOLD_EXIT);
    edges(40);
    if (late.start_edge >= 0)
      fail("a fifth vertex warp was launched with no free slot left");
    check_slots("vertex waiting with none free");

    // one pixel release cannot be given away, one vertex release is taken
    group_slots = '{12};
    release_together(held, group_slots, 0, "single pixel release");
    edges(20);
    if (late.start_edge >= 0)
      fail("a vertex warp took a slot from a pixel queue holding one");
    group_slots = '{25};
    release_together(held, group_slots, 0, "single vertex release");
    wait_started(late, 100, "vertex refill");
    edges(20);
    check_slots("queues refilled");

    // two types over four partitions, then several warps of one partition
    group_slots = '{1, 9, 20, 28};
    release_together(held, group_slots, 2, "mixed burst");
    check_slots("after the mixed burst");
    group_slots = '{2, 3, 5, 6, 10, 13};
    release_together(held, group_slots, 3, "burst within partitions");
    check_slots("after the burst within partitions");
    submit_spaced(VERTEX, 4, 20, 0, extra);
    submit_spaced(PIXEL, 5, 20, 10, extra);
    foreach (extra[i])
      wait_started(extra[i], 400, "second refill");
    edges(20);
    check_slots("after the second refill");

    drain(3000, "release burst");
    check_slots("release burst drained");

    // A pixel release and a move into the pixel queue are swept until they
    // fall in one cycle, so slot numbers are not predicted here.
    env.model.exact = 1'b0;
    held.delete();
    submit_spaced(PIXEL, env.model.allocator.owned_count(PIXEL), 12, 0, held);
    foreach (held[i])
      wait_started(held[i], 800, "pixel queue emptied");
    edges(20);
    for (int offset = 0; offset < 12; offset++) begin
      Warp arriving, filler;
      Warp releasing;
      releasing = null;
      foreach (held[i])
        if (!held[i].done && held[i].hold_at != 32'hFFFF_FFFF && releasing == null)
          releasing = held[i];
      arriving = submit(PIXEL, 1, PROFILE_EXIT_ONLY, 1, HOLD_EXIT);
      arriving.offer_edge = int'(env.edge_now() + 2 + offset);
      @(negedge core_clk);
      releasing.release_hold();
      wait_started(arriving, 200, "pixel release against a move");
      wait_done(releasing, 200, "pixel release against a move");
      edges(30);
      check_slots($sformatf("pixel release %0d cycles before a pixel warp waits", offset));
      held.push_back(arriving);
      filler = submit(PIXEL, 1, PROFILE_EXIT_ONLY, 1, HOLD_EXIT);
      held.push_back(filler);
      wait_started(filler, 200, "pixel queue emptied again");
      edges(20);
    end
    drain(3000, "pixel release against a move");
    check_slots("pixel release against a move drained");

    // Every free slot is taken once more, so a slot that the sweep lost or
    // queued twice shows up as a launch into a busy slot or a warp left over.
    begin
      logic [31:0] value;
      logic [1:0]  response;
      Warp         fill [$];
      axi_read(ADDR_SLOTS, value, response);
      submit_spaced(VERTEX, value[5:0], 20, 0, fill);
      submit_spaced(PIXEL, value[13:8], 20, 10, fill);
      foreach (fill[i])
        wait_started(fill[i], 800, "every free slot taken");
      edges(20);
      check_slots("every free slot taken");
      if (value[5:0] + value[13:8] != SLOT_COUNT)
        fail($sformatf("pixel release against a move: SLOTS %s after the drain", slots_text(value)));
      drain(3000, "every free slot taken");
    end
  endtask

  // ==========================================================================
  // Test: droop alert to allocation halt
  // ==========================================================================

  int droop_worst;
  int droop_pulses;

  task automatic droop_pulse_around(Warp warp, longint alert_ps, int hold_cycles);
    longint delay_ps;
    delay_ps = alert_ps - env.now_ps();
    if (delay_ps > 0)
      #(delay_ps / 1000.0);
    set_droop(1'b1);
    droop_pulses++;
    #((hold_cycles * period_ps) / 1000.0);
    set_droop(1'b0);
  endtask

  task automatic test_droop();
    int     allocation_delay [2];
    logic [31:0] status;
    logic [1:0]  response;

    droop_worst  = -1;
    droop_pulses = 0;

    // allocation edge of a lone warp, counted from its last thread
    for (int k = 0; k < 2; k++) begin
      for (int trial = 0; trial < 2; trial++) begin
        Warp warp;
        warp = submit(k[0], 1, PROFILE_EXIT_ONLY, 1, 32'hFFFF_FFFF);
        warp.offer_edge = int'(env.edge_now() + 3);
        wait_started(warp, 100, "droop baseline");
        wait_done(warp, 100, "droop baseline");
        if (trial == 0)
          allocation_delay[k] = int'(warp.alloc_edge - warp.assembled_edge);
        else if (allocation_delay[k] != warp.alloc_edge - warp.assembled_edge)
          fail($sformatf("%s allocation %0d cycles after the last thread, before %0d", kind_name(k[0]),
                         warp.alloc_edge - warp.assembled_edge, allocation_delay[k]));
        edges(12);
      end
      $display("INFO droop: a lone %s warp is allocated %0d cycles after its last thread", kind_name(k[0]),
               allocation_delay[k]);
    end

    // alert at a random phase, allocation due k edges later
    for (int phase = 0; phase < 6; phase++) begin
      longint phase_ps;
      bit     blocked;
      bit     kind;
      phase_ps = period_ps * (3 + env.random.below(94)) / 100;
      kind     = env.random.below(2);
      blocked  = 1'b0;
      for (int k = 1; k <= 8 && !blocked; k++) begin
        Warp    warp;
        longint alert_edge, due_edge;
        alert_edge = env.edge_now() + 8;
        warp = submit(kind, 1, PROFILE_EXIT_ONLY, 1, 32'hFFFF_FFFF);
        warp.offer_edge = int'(alert_edge + k - allocation_delay[kind]);
        fork
          droop_pulse_around(warp, env.core_reset.edge_time(alert_edge) + phase_ps, 24);
          wait_started(warp, 120, "droop trial");
        join
        due_edge = warp.assembled_edge + allocation_delay[kind];
        if (warp.alloc_edge > due_edge) begin
          int cycles;
          cycles = int'(due_edge - alert_edge);
          blocked = 1'b1;
          $display("INFO droop: phase %0d ps, first blocked allocation edge %0d cycles after the alert",
                   phase_ps, cycles);
          if (cycles > droop_worst)
            droop_worst = cycles;
          if (cycles > 4)
            fail($sformatf("droop alert to halt took %0d cycles, section 4.5 allows 4", cycles));
        end
        else if (warp.alloc_edge != due_edge)
          fail($sformatf("droop trial: %s allocated at edge %0d, expected %0d", warp.name(), warp.alloc_edge, due_edge));
        wait_done(warp, 100, "droop trial");
        edges(10);
      end
      if (!blocked)
        fail($sformatf("droop alert at phase %0d ps halted no allocation within 8 cycles", phase_ps));
    end

    // status and count of the alert
    expect_read(ADDR_STATUS, 32'h1, 32'h3, "droop seen, alert low");
    expect_read(ADDR_DROOP_COUNT, droop_pulses, 32'hFFFF_FFFF, "droop count");
    set_droop(1'b1);
    droop_pulses++;
    edges(10);
    expect_read(ADDR_STATUS, 32'h3, 32'h3, "droop seen, alert high");
    edges(20);
    set_droop(1'b0);
    edges(10);
    expect_write(ADDR_STATUS, 32'h0, 4'hF, "status write of 0");
    expect_read(ADDR_STATUS, 32'h1, 32'h3, "droop seen kept by a 0 write");
    expect_write(ADDR_STATUS, 32'h1, 4'hF, "status clear");
    expect_read(ADDR_STATUS, 32'h0, 32'h3, "droop seen cleared");
    expect_read(ADDR_DROOP_COUNT, droop_pulses, 32'hFFFF_FFFF, "droop count");

    // alert with droop_enable 0
    expect_write(ADDR_CTRL, 32'h0, 4'hF, "droop disabled");
    begin
      Warp warp;
      longint alert_edge;
      alert_edge = env.edge_now() + 8;
      warp = submit(VERTEX, 1, PROFILE_EXIT_ONLY, 1, 32'hFFFF_FFFF);
      warp.offer_edge = int'(alert_edge + 6 - allocation_delay[VERTEX]);
      fork
        droop_pulse_around(warp, env.core_reset.edge_time(alert_edge) + period_ps / 3, 24);
        wait_started(warp, 120, "droop disabled");
      join
      if (warp.alloc_edge != warp.assembled_edge + allocation_delay[VERTEX])
        fail("allocation delayed by the droop alert with droop_enable 0");
      wait_done(warp, 100, "droop disabled");
    end
    expect_read(ADDR_DROOP_COUNT, droop_pulses, 32'hFFFF_FFFF, "droop count with the halt disabled");

    // alloc_halt stops allocation until it is cleared
    expect_write(ADDR_CTRL, 32'h3, 4'hF, "allocation halted");
    begin
      Warp first, second;
      first  = submit(VERTEX, 4, PROFILE_RANDOM, 6, 32'hFFFF_FFFF);
      second = submit(PIXEL, 4, PROFILE_RANDOM, 6, 32'hFFFF_FFFF);
      edges(60);
      if (first.start_edge >= 0 || second.start_edge >= 0)
        fail("a warp was launched with CTRL.alloc_halt set");
      expect_read(ADDR_CTRL, 32'h3, 32'h3, "CTRL readback");
      expect_write(ADDR_CTRL, 32'h2, 4'hF, "allocation resumed");
      wait_started(first, 100, "after alloc_halt");
      wait_started(second, 100, "after alloc_halt");
    end
    drain(2000, "droop");
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  task automatic sensor_write(input logic [31:0] value, string what);
    longint done_ps;
    expect_write(ADDR_SNS_CTRL, value, 4'hF, what);
    done_ps = env.now_ps();
    repeat (3)
      @(posedge sns_ref_clk);
    @(negedge sns_ref_clk);
    if (!trim_was(value[3:0], value[4], done_ps, env.now_ps()))
      fail($sformatf("%s: sensor trim %0d enable %0b not seen after the write response (now trim %0d enable %0b)",
                     what, value[3:0], value[4], hwd_sensor_stim_pkg::trim_seen, hwd_sensor_stim_pkg::enable_seen));
  endtask

  task automatic wait_reading(int limit, string what);
    int count_before;
    count_before = reading_ps.size();
    for (int i = 0; i < limit && reading_ps.size() == count_before; i++)
      @(posedge sns_ref_clk);
    if (reading_ps.size() == count_before)
      fail($sformatf("%s: no temperature reading in %0d reference cycles", what, limit));
    repeat (12)
      @(posedge sns_ref_clk);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [1:0]  response;

    // identity and control
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_read(12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID with address bits 1:0 set");
    expect_write(ADDR_ID, 32'h0, 4'hF, "write to ID");
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_read(ADDR_CTRL, CTRL_DEFAULT, 32'h3, "CTRL default");
    expect_write(ADDR_CTRL, 32'h1, 4'hF, "CTRL write");
    expect_read(ADDR_CTRL, 32'h1, 32'h3, "CTRL readback");
    expect_write(ADDR_CTRL, 32'h2, 4'h0, "CTRL write without strobes");
    expect_read(ADDR_CTRL, 32'h1, 32'h3, "CTRL after a write without strobes");
    expect_write(ADDR_CTRL, 32'h2, 4'hE, "CTRL write to upper bytes");
    expect_read(ADDR_CTRL, 32'h1, 32'h3, "CTRL after a write to upper bytes");
    expect_write(12'h006, 32'h2, 4'h1, "CTRL write with address bits 1:0 set");
    expect_read(ADDR_CTRL, 32'h2, 32'h3, "CTRL readback");
    expect_read(ADDR_STATUS, 32'h0, 32'hF, "STATUS at rest");
    expect_read(ADDR_DROOP_COUNT, 32'h0, 32'hFFFF_FFFF, "DROOP_COUNT at rest");
    check_counters("after calibration");
    expect_write(ADDR_VTX_LAUNCHES, 32'h1234, 4'hF, "write to VTX_LAUNCHES");
    expect_write(ADDR_SLOTS, 32'h0, 4'hF, "write to SLOTS");
    check_counters("after writes to counters");
    check_slots("registers");

    // unmapped addresses
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      case (i)
        0: address = 12'h01C;
        1: address = 12'h028;
        2: address = 12'h02C;
        3: address = 12'h100;
        4: address = 12'h800;
        default: address = 12'hFFC;
      endcase
      axi_read(address, value, response);
      if (response !== SLVERR || value !== 32'h0)
        fail($sformatf("read of unmapped %03h gave %08h with response %0d, expected 0 with SLVERR", address, value, response));
      axi_write(address, 32'hFFFF_FFFF, 4'hF, response);
      if (response !== SLVERR)
        fail($sformatf("write to unmapped %03h answered %0d, expected SLVERR", address, response));
    end

    // a write and a read offered together
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] written;
      written = (trial % 2) ? 32'h1 : 32'h3;
      axi_bready_delay = trial;
      axi_rready_delay = 3 - trial;
      write_and_read(ADDR_CTRL, written, value, response);
      if (value[1:0] !== written[1:0])
        fail($sformatf("read offered with a write of CTRL returned %08h, expected %08h", value, written));
    end
    axi_bready_delay = 0;
    axi_rready_delay = 0;
    expect_write(ADDR_CTRL, CTRL_DEFAULT, 4'hF, "CTRL restore");

    // sensor control and temperature
    expect_read(ADDR_SNS_CTRL, SNS_CTRL_DEFAULT, 32'h1F, "SNS_CTRL default");
    if (hwd_sensor_stim_pkg::trim_seen != 4'd8 || hwd_sensor_stim_pkg::enable_seen != 1'b1)
      fail("sensor pins are not at trim 8, enable 1 after reset");
    sensor_write(32'h15, "trim 5");
    expect_read(ADDR_SNS_CTRL, 32'h15, 32'h1F, "SNS_CTRL readback");
    sensor_write(32'h1C, "trim 12");
    expect_read(ADDR_SNS_CTRL, 32'h1C, 32'h1F, "SNS_CTRL readback");
    hwd_sensor_stim_pkg::reading_period = 3;
    hwd_sensor_stim_pkg::temperature    = 8'h5A;
    wait_reading(20, "first reading");
    expect_read(ADDR_SNS_TEMP, 32'h15A, 32'h1FF, "SNS_TEMP");
    hwd_sensor_stim_pkg::temperature = 8'hC3;
    wait_reading(20, "second reading");
    expect_read(ADDR_SNS_TEMP, 32'h1C3, 32'h1FF, "SNS_TEMP after a change");
    sensor_write(32'h0C, "enable 0");
    begin
      int count_before;
      count_before = reading_ps.size();
      repeat (30)
        @(posedge sns_ref_clk);
      if (reading_ps.size() != count_before)
        fail("temperature readings went on with the sensor disabled");
    end
    sensor_write(32'h18, "defaults");

    // trim writes swept across sensor resets
    sensor_reset_sweep();

    // register traffic beside warps
    env.auto_profile[VERTEX] = PROFILE_RANDOM;
    env.auto_profile[PIXEL]  = PROFILE_RANDOM;
    env.full_warp_percent    = 50;
    env.auto_threads_min     = 1;
    env.auto_threads_max     = 15;
    env.auto_stream[VERTEX]  = 1'b1;
    env.auto_stream[PIXEL]   = 1'b1;
    for (int i = 0; i < 12; i++) begin
      axi_bready_delay = env.random.below(4);
      axi_rready_delay = env.random.below(4);
      expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID under traffic");
      axi_read(ADDR_SLOTS, value, response);
      if (response !== OKAY)
        fail("SLOTS read under traffic not OKAY");
    end
    axi_bready_delay = 0;
    axi_rready_delay = 0;
    drain(3000, "registers");
  endtask

  task automatic write_and_read(input logic [11:0] address, input logic [31:0] written,
                                output logic [31:0] value, output logic [1:0] response);
    int waited;
    bit write_done, read_done;
    wait (!axi_owner);
    axi_owner = 1'b1;
    axi_drive_point();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = written;
    s_axi_wstrb   = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    write_done    = 1'b0;
    read_done     = 1'b0;
    waited        = 0;
    value         = 'x;
    response      = 'x;
    while ((!write_done || !read_done) && waited < 200) begin
      bit aw_now, ar_now, b_now, r_now;
      @(posedge axi_clk);
      waited++;
      aw_now = s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      ar_now = s_axi_arvalid && s_axi_arready === 1'b1;
      b_now  = s_axi_bready && s_axi_bvalid === 1'b1;
      r_now  = s_axi_rready && s_axi_rvalid === 1'b1;
      if (b_now) begin
        write_done = 1'b1;
        if (s_axi_bresp !== OKAY)
          fail("write of a write-and-read pair not OKAY");
      end
      if (r_now) begin
        read_done = 1'b1;
        value     = s_axi_rdata;
        response  = s_axi_rresp;
        if (!write_done)
          fail("read answered before the write response of a write-and-read pair");
      end
      @(negedge core_clk);
      if (aw_now) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
      end
      if (ar_now)
        s_axi_arvalid = 1'b0;
      s_axi_bready = !write_done && !s_axi_awvalid && waited > axi_bready_delay;
      s_axi_rready = !read_done && !s_axi_arvalid && waited > axi_rready_delay;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
    if (!write_done || !read_done)
      fail("write-and-read pair not completed in 200 cycles");
    axi_owner = 1'b0;
  endtask

  // Every accepted write is answered once. A write whose handshake the
  // reset cuts answers SLVERR and leaves trim at its default.
  task automatic sensor_reset_sweep();
    int offsets [12] = '{-20, -14, -6, -2, 0, 1, 2, 3, 5, 8, 14, 24};
    foreach (offsets[i]) begin
      logic [31:0] value;
      logic [1:0]  response;
      longint      expected_trim;
      int unsigned responses_before;
      value            = {27'd0, 1'b1, 4'(i % 7 == 0 ? 3 : i)};
      responses_before = axi_write_responses;
      fork
        begin
          if (offsets[i] < 0)
            repeat (-offsets[i])
              @(posedge axi_clk);
          axi_write(ADDR_SNS_CTRL, value, 4'hF, response);
        end
        begin
          if (offsets[i] > 0)
            repeat (offsets[i])
              @(posedge axi_clk);
          if (offsets[i] < 0)
            @(posedge axi_clk);
          sensor_reset_pulse(5);
        end
      join
      repeat (6)
        @(posedge sns_ref_clk);
      edges(8);
      if (axi_write_responses != responses_before + 1)
        fail($sformatf("trim sweep offset %0d: %0d responses to one write", offsets[i],
                       axi_write_responses - responses_before));
      if (response === SLVERR) begin
        if (axi_response_ps < env.sensor_reset.fall_ps)
          fail($sformatf("trim sweep offset %0d: SLVERR before the sensor reset", offsets[i]));
        if (value[3:0] != 4'd8 && trim_was(value[3:0], 1'b1, axi_aw_ps, env.now_ps()))
          fail($sformatf("trim sweep offset %0d: a write answered SLVERR reached the sensor", offsets[i]));
        expected_trim = 8;
      end
      else if (response === OKAY) begin
        if (axi_aw_ps < env.sensor_reset.fall_ps && axi_response_ps > env.sensor_reset.rise_ps)
          fail($sformatf("trim sweep offset %0d: a write across the sensor reset answered OKAY", offsets[i]));
        expected_trim = (axi_response_ps > env.sensor_reset.rise_ps) ? value[3:0] : 8;
      end
      else begin
        fail($sformatf("trim sweep offset %0d: response %b", offsets[i], response));
        expected_trim = 8;
      end
      $display("INFO trim sweep offset %0d: response %0d, trim %0d", offsets[i], response, expected_trim);
      if (hwd_sensor_stim_pkg::trim_seen != expected_trim || hwd_sensor_stim_pkg::enable_seen != 1'b1)
        fail($sformatf("trim sweep offset %0d: sensor pins trim %0d enable %0b, expected trim %0d enable 1",
                       offsets[i], hwd_sensor_stim_pkg::trim_seen, hwd_sensor_stim_pkg::enable_seen, expected_trim));
      env.model.registers.sensor_control = {1'b1, 4'(expected_trim)};
      check_register(ADDR_SNS_CTRL, "SNS_CTRL after the trim sweep step");
      if (hwd_sensor_stim_pkg::trim_seen != expected_trim)
        fail($sformatf("trim sweep offset %0d: trim moved to %0d after the reset", offsets[i], hwd_sensor_stim_pkg::trim_seen));
    end
  endtask

  // ==========================================================================
  // Test: sensor and AXI resets against the handshakes
  // ==========================================================================

  task automatic test_sensor_reset();
    longint from_ps;
    logic [31:0] value;
    logic [1:0]  response;

    env.auto_profile[VERTEX] = PROFILE_RANDOM;
    env.auto_profile[PIXEL]  = PROFILE_RANDOM;
    env.full_warp_percent    = 70;
    env.auto_threads_min     = 1;
    env.auto_threads_max     = 15;
    env.auto_stream[VERTEX]  = 1'b1;
    env.auto_stream[PIXEL]   = 1'b1;

    // an odd number of trim writes, then a sensor reset alone
    hwd_sensor_stim_pkg::reading_period = 3;
    hwd_sensor_stim_pkg::temperature    = 8'h47;
    sensor_write(32'h13, "first trim write");
    sensor_write(32'h1A, "second trim write");
    sensor_write(32'h17, "third trim write");
    wait_reading(20, "reading before the sensor reset");
    expect_read(ADDR_SNS_TEMP, 32'h147, 32'h1FF, "SNS_TEMP before the sensor reset");
    hwd_sensor_stim_pkg::reading_period = 100000;
    repeat (4)
      @(posedge sns_ref_clk);

    fork
      sensor_reset_pulse(8);
      begin
        repeat (2)
          @(posedge sns_ref_clk);
        repeat (4)
          @(posedge axi_clk);
        expect_read(ADDR_STATUS, 32'h8, 32'h8, "STATUS.sns_in_reset in the sensor reset");
        expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the sensor reset");
        if (!env.sensor_reset.low && axi_response_ps > env.sensor_reset.rise_ps)
          fail("ID read held by a sensor reset");
        axi_read(ADDR_SNS_CTRL, value, response);
        if (axi_ar_ps < env.sensor_reset.rise_ps)
          fail("SNS_CTRL read taken while the sensor domain was in reset");
        else if (axi_ar_ps > env.sensor_reset.rise_ps + 40000 + 16 * period_ps)
          fail($sformatf("SNS_CTRL read held through the sensor reset taken %0d ps after the release",
                         axi_ar_ps - env.sensor_reset.rise_ps));
        if (response !== OKAY || value[4:0] !== 5'h18)
          fail($sformatf("SNS_CTRL read held through the sensor reset gave %08h, response %0d", value, response));
      end
    join
    from_ps = env.now_ps();
    repeat (30)
      @(posedge sns_ref_clk);
    if (!trim_was(4'd8, 1'b1, from_ps, env.now_ps()) || trim_changed_between(from_ps, env.now_ps()))
      fail("sensor trim not held at its default after a sensor reset alone");
    expect_read(ADDR_SNS_CTRL, SNS_CTRL_DEFAULT, 32'h1F, "SNS_CTRL after a sensor reset");
    axi_read(ADDR_SNS_TEMP, value, response);
    if (readings_between(env.sensor_reset.rise_ps, env.now_ps()) == 0 && value[8] !== 1'b0)
      fail($sformatf("SNS_TEMP %08h valid after a sensor reset with no reading since", value));
    expect_read(ADDR_STATUS, 32'h0, 32'h8, "STATUS.sns_in_reset after the sensor reset");
    hwd_sensor_stim_pkg::temperature    = 8'h2E;
    hwd_sensor_stim_pkg::reading_period = 3;
    wait_reading(200, "reading after the sensor reset");
    expect_read(ADDR_SNS_TEMP, 32'h12E, 32'h1FF, "SNS_TEMP after the sensor reset");

    // a trim write, then an AXI reset alone
    sensor_write(32'h1B, "trim before the AXI reset");
    from_ps = env.now_ps();
    fork
      axi_reset_pulse(12);
      begin
        repeat (4)
          @(posedge axi_clk);
        expect_read(ADDR_SNS_CTRL, 32'h1B, 32'h1F, "SNS_CTRL read offered in the AXI reset");
        if (axi_ar_ps < env.axi_reset.rise_ps)
          fail("AXI read taken in the AXI reset");
      end
    join
    repeat (20)
      @(posedge sns_ref_clk);
    if (trim_changed_between(from_ps, env.now_ps()))
      fail("sensor trim changed across an AXI reset alone");
    expect_read(ADDR_SNS_CTRL, 32'h1B, 32'h1F, "SNS_CTRL after the AXI reset");
    expect_read(ADDR_CTRL, CTRL_DEFAULT, 32'h3, "CTRL after the AXI reset");
    sensor_write(32'h14, "trim after the AXI reset");
    expect_read(ADDR_SNS_CTRL, 32'h14, 32'h1F, "SNS_CTRL after a write following the AXI reset");
    hwd_sensor_stim_pkg::temperature = 8'h61;
    wait_reading(20, "reading after the AXI reset");
    expect_read(ADDR_SNS_TEMP, 32'h161, 32'h1FF, "SNS_TEMP after the AXI reset");

    // both resets again with a trim write outstanding at the sensor reset
    sensor_reset_sweep();
    drain(3000, "sensor reset");
  endtask

  // ==========================================================================
  // Test: core reset alone in mid-traffic
  // ==========================================================================

  task automatic test_core_reset();
    logic [31:0] value;
    logic [1:0]  response;

    env.auto_profile[VERTEX] = PROFILE_RANDOM;
    env.auto_profile[PIXEL]  = PROFILE_RANDOM;
    env.full_warp_percent    = 60;
    env.auto_threads_min     = 1;
    env.auto_threads_max     = 15;
    env.program_min          = 8;
    env.program_max          = 20;
    foreach (env.latency_min[p]) begin
      env.latency_min[p] = 4;
      env.latency_max[p] = 16;
    end
    expect_write(ADDR_CTRL, 32'h0, 4'hF, "CTRL before the core reset");
    sensor_write(32'h16, "trim before the core reset");
    env.auto_stream[VERTEX] = 1'b1;
    env.auto_stream[PIXEL]  = 1'b1;

    for (int pulse = 0; pulse < 2; pulse++) begin
      edges(300 + env.random.below(100));
      env.full_warp_percent = 100;
      fork
        core_reset_pulse(40 + 8 * pulse);
        begin
          edges(8);
          expect_read(ADDR_STATUS, 32'h4, 32'h4, "STATUS.core_in_reset in the core reset");
          expect_read(ADDR_SNS_CTRL, 32'h16, 32'h1F, "SNS_CTRL in the core reset");
          if (!env.core_reset.low && axi_response_ps > env.core_reset.rise_ps)
            fail("SNS_CTRL read held by a core reset");
          axi_read(ADDR_SLOTS, value, response);
          if (axi_ar_ps < env.core_reset.rise_ps)
            fail("SLOTS read taken while the core was in reset");
          else if (axi_ar_ps > env.core_reset.rise_ps + 12 * period_ps)
            fail($sformatf("SLOTS read held through the core reset taken %0d ps after the release",
                           axi_ar_ps - env.core_reset.rise_ps));
          if (response !== OKAY || value !== SLOTS_DEFAULT)
            fail($sformatf("SLOTS read held through the core reset gave %08h (%s), response %0d",
                           value, slots_text(value), response));
        end
      join
      edges(12);
      for (int k = 0; k < 2; k++) begin
        if (env.first_take_edge[k] < 0 || env.first_take_edge[k] > env.core_reset.rise_edge + 5)
          fail($sformatf("%s thread offered through the core reset taken at edge %0d, reset released before edge %0d",
                         kind_name(k[0]), env.first_take_edge[k], env.core_reset.rise_edge));
        else
          $display("INFO core reset: first %s thread taken %0d edges after the release", kind_name(k[0]),
                   env.first_take_edge[k] - env.core_reset.rise_edge + 1);
      end
      expect_read(ADDR_CTRL, 32'h0, 32'h3, "CTRL kept through the core reset");
      expect_read(ADDR_SNS_CTRL, 32'h16, 32'h1F, "SNS_CTRL kept through the core reset");
      expect_read(ADDR_STATUS, 32'h0, 32'h4, "STATUS.core_in_reset after the core reset");
      env.full_warp_percent = 60;
    end
    edges(300);
    drain(4000, "core reset");
    $display("INFO core reset: %0d writebacks offered while a partition was in reset", env.stale_writebacks);
    if (env.stale_writebacks == 0)
      fail("core reset: no writeback was offered during a partition reset, so section 2.2 went untested");
    capture_state();
  endtask

  // ==========================================================================
  // Scan capture state (test_mode 1, scan_en 0), then all resets
  // ==========================================================================

  // A read whose address moves to another register after its handshake,
  // with rready held low for some cycles
  task automatic axi_read_moved(input logic [11:0] address, input logic [11:0] moved, input int delay,
                                output logic [31:0] value, output logic [1:0] response);
    int waited;
    wait (!axi_owner);
    axi_owner = 1'b1;
    value     = 'x;
    response  = 'x;
    axi_drive_point();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    waited        = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 100);
    axi_ar_ps = env.now_ps();
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = moved;
    repeat (delay)
      axi_drive_point();
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < 100);
    if (s_axi_rvalid !== 1'b1)
      fail($sformatf("capture state: read of %03h not answered", address));
    value           = s_axi_rdata;
    response        = s_axi_rresp;
    axi_response_ps = env.now_ps();
    @(negedge core_clk);
    s_axi_rready = 1'b0;
    axi_owner    = 1'b0;
  endtask

  // Proposed for interface section 3.4: with test_mode at 1 and scan_en at
  // 0 every clock gate is open, so every gated register loads on every edge
  // of its clock; ungated registers and the macros act as in functional
  // mode, and a macro that is not enabled keeps its read data. The AXI
  // slave's access register then follows s_axi_araddr outside the cycle in
  // which a write is taken, and its read data register follows the
  // register that the access register names, so a read whose address moves
  // after the handshake answers, from its second response cycle on, with
  // the register of the new address. DROOP_COUNT advances at every axi_clk
  // edge. An operation that a partition holds in its collector while a
  // source waits for its bank keeps the value of the source already read,
  // because its bank is not accessed meanwhile. The block's state is
  // undefined after the capture state until all three resets have acted.
  task automatic capture_state();
    Warp         warp;
    logic [31:0] value, first_count, expected;
    logic [1:0]  response;
    longint      first_ps;
    longint      released_edge;
    int          waited;

    // A warp whose operation 0 has written its bank 0 register above r3,
    // and whose six writebacks into bank 2 the lanes hold
    foreach (env.lane_budget[p])
      env.lane_budget[p] = 1;
    foreach (env.latency_min[p]) begin
      env.latency_min[p] = 2;
      env.latency_max[p] = 2;
      env.issue_gap[p]   = 0;
    end
    warp = env.new_warp(VERTEX, 16, PROFILE_EXIT_ONLY, 1);
    warp.hold_at = 7;
    env.capture_warp = warp;
    env.plan(warp);
    wait_started(warp, 200, "capture state setup");
    waited = 0;
    while ((warp.executed < 7 || warp.outstanding != 6) && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (warp.executed != 7 || warp.outstanding != 6)
      fail($sformatf("capture state setup: %0d operations executed, %0d writebacks outstanding, expected 7 and 6",
                     warp.executed, warp.outstanding));
    edges(10);

    @(negedge core_clk);
    capture_window = 1'b1;
    test_mode      = 1'b1;
    repeat (4)
      @(posedge axi_clk);

    // a read of ID that moves to CTRL after its handshake
    axi_read_moved(ADDR_ID, ADDR_CTRL, 3, value, response);
    expected = env.model.registers.value(ADDR_CTRL);
    if (response !== OKAY || (value & 32'h3) !== (expected & 32'h3) || value[31:2] !== 30'd0)
      fail($sformatf("capture state: read of ID moved to CTRL answered %08h (response %0d), expected CTRL %08h",
                     value, response, expected & 32'h3));

    // DROOP_COUNT at every AXI edge
    axi_read(ADDR_DROOP_COUNT, first_count, response);
    first_ps = axi_response_ps;
    repeat (9)
      @(posedge axi_clk);
    // The read data register loads at the edge that takes the response
    // too, so each read may show the count of either side of that edge.
    axi_read(ADDR_DROOP_COUNT, value, response);
    expected = first_count + 32'((axi_response_ps - first_ps) / (2 * period_ps));
    $display("INFO capture state: DROOP_COUNT %0d, then %0d after %0d AXI cycles", first_count, value,
             (axi_response_ps - first_ps) / (2 * period_ps));
    if ($isunknown(value) || $isunknown(first_count) || value + 32'd1 < expected || value > expected + 32'd1)
      fail($sformatf("capture state: DROOP_COUNT read %0d, then %0d, expected %0d give or take one (one a cycle with the gates open)",
                     first_count, value, expected));

    // The six writebacks into bank 2 and the reading operation together:
    // its bank 2 source waits behind them while the bank 0 source is held.
    @(negedge core_clk);
    env.lane_budget[warp.partition] = -1;
    warp.hold_at = 8;
    released_edge = env.edge_now();
    waited = 0;
    while (warp.executed < 8 && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    // Section 7: its bank 2 read waits for the writebacks, so it leaves
    // on ex_ only after the last of them was taken.
    if (warp.executed < 8)
      fail("capture state: the reading operation did not leave on ex_");
    else begin
      $display("INFO capture state: sm%0d warp %0d released at edge %0d, reading operation on ex_ at edge %0d, last writeback into bank 2 taken at edge %0d",
               warp.partition, warp.slot_warp, released_edge, warp.execution_edges[7], env.last_writeback_edge[warp.partition]);
      if (warp.execution_edges[7] <= env.last_writeback_edge[warp.partition])
        fail($sformatf("capture state: the reading operation left on ex_ at edge %0d, before the writeback into its bank taken at edge %0d",
                       warp.execution_edges[7], env.last_writeback_edge[warp.partition]));
    end
    edges(4);

    @(negedge core_clk);
    test_mode = 1'b0;
    edges(4);
    capture_window = 1'b0;
    warp.release_hold();
    env.capture_warp = null;
    foreach (env.lane_budget[p])
      env.lane_budget[p] = -1;
    fork
      core_reset_pulse(8);
      axi_reset_pulse(8);
      sensor_reset_pulse(5);
    join
    repeat (12)
      @(posedge sns_ref_clk);
    edges(20);
    check_counters("after the capture state");
    check_register(ADDR_DROOP_COUNT, "DROOP_COUNT after the capture state");
    check_register(ADDR_CTRL, "CTRL after the capture state");
    drain(1000, "capture state");
  endtask

  // ==========================================================================
  // Test: AXI reset alone in mid-traffic
  // ==========================================================================

  task automatic test_axi_reset();
    logic [31:0] value;
    logic [1:0]  response;
    int          launched_before;

    env.auto_profile[VERTEX] = PROFILE_RANDOM;
    env.auto_profile[PIXEL]  = PROFILE_RANDOM;
    env.full_warp_percent    = 50;
    env.auto_threads_min     = 1;
    env.auto_threads_max     = 15;
    env.auto_stream[VERTEX]  = 1'b1;
    env.auto_stream[PIXEL]   = 1'b1;
    sensor_write(32'h15, "trim before the AXI reset");
    edges(200);

    // non-default control and status, then stop allocation
    set_droop(1'b1);
    edges(24);
    set_droop(1'b0);
    edges(10);
    expect_read(ADDR_STATUS, 32'h1, 32'h1, "droop seen before the AXI reset");
    expect_read(ADDR_DROOP_COUNT, 32'h1, 32'hFFFF_FFFF, "DROOP_COUNT before the AXI reset");
    expect_write(ADDR_CTRL, 32'h1, 4'hF, "alloc_halt before the AXI reset");
    edges(30);
    launched_before = env.launched.size();
    edges(60);
    if (env.launched.size() != launched_before)
      fail("warps launched with CTRL.alloc_halt set");

    // the reset restores the defaults, so warps flow again in it
    fork
      axi_reset_pulse(16);
      begin
        repeat (5)
          @(posedge axi_clk);
        expect_read(ADDR_CTRL, CTRL_DEFAULT, 32'h3, "CTRL read offered in the AXI reset");
        if (axi_ar_ps < env.axi_reset.rise_ps)
          fail("AXI read taken in the AXI reset");
        else if (axi_ar_ps > env.axi_reset.edge_time(env.axi_reset.rise_edge + 5))
          fail($sformatf("AXI read held through the AXI reset taken %0d ps after the release",
                         axi_ar_ps - env.axi_reset.rise_ps));
      end
    join
    if (env.launched.size() == launched_before)
      fail("no warp launched through the AXI reset although its control defaults allow it");
    expect_read(ADDR_STATUS, 32'h0, 32'h3, "STATUS after the AXI reset");
    expect_read(ADDR_DROOP_COUNT, 32'h0, 32'hFFFF_FFFF, "DROOP_COUNT after the AXI reset");
    expect_read(ADDR_SNS_CTRL, 32'h15, 32'h1F, "SNS_CTRL after the AXI reset");
    if (hwd_sensor_stim_pkg::trim_seen != 4'd5)
      fail("sensor trim changed by an AXI reset");

    // an AXI reset with a write response waiting for bready
    axi_bready_delay = 30;
    fork
      begin
        axi_write(ADDR_CTRL, 32'h1, 4'hF, response);
        if (!axi_aborted)
          fail("write response delivered across an AXI reset");
      end
      begin
        repeat (8)
          @(posedge axi_clk);
        axi_reset_pulse(8);
      end
    join
    axi_bready_delay = 0;
    edges(8);
    expect_read(ADDR_CTRL, CTRL_DEFAULT, 32'h3, "CTRL after a reset cut a write response");
    sensor_write(32'h1D, "trim after the AXI reset");

    // sensor register read through AXI resets of every short length
    for (int i = 0; i < 5; i++) begin
      int length;
      length = (i < 3) ? 4 + i : 4 * i - 4;
      fork
        axi_reset_pulse(length);
        begin
          repeat (2)
            @(posedge axi_clk);
          axi_read(ADDR_SNS_CTRL, value, response);
        end
      join
      if (axi_aborted || response !== OKAY || value[4:0] !== 5'h1D)
        fail($sformatf("SNS_CTRL read through a %0d-cycle AXI reset gave %08h, response %0d", length, value, response));
      else if (axi_ar_ps > env.axi_reset.edge_time(env.axi_reset.rise_edge + 5) + 40000)
        fail($sformatf("SNS_CTRL read through a %0d-cycle AXI reset taken %0d ps after the release", length,
                       axi_ar_ps - env.axi_reset.rise_ps));
      else
        $display("INFO SNS_CTRL read through a %0d-cycle AXI reset taken %0d ps after the release", length,
                 axi_ar_ps - env.axi_reset.rise_ps);
      edges(40);
    end

    // AXI resets swept across a trim handshake. The sensor must end on the
    // old or the new trim, and the next write and reading must get through.
    hwd_sensor_stim_pkg::reading_period = 2;
    for (int offset = 0; offset < 10; offset++) begin
      logic [31:0] old_value, new_value;
      old_value = {27'd0, 1'b1, 4'(3 + offset)};
      new_value = {27'd0, 1'b1, 4'(12 - offset)};
      sensor_write(old_value, "trim before the swept AXI reset");
      fork
        axi_write(ADDR_SNS_CTRL, new_value, 4'hF, response);
        begin
          repeat (1 + 2 * offset)
            @(posedge axi_clk);
          axi_reset_pulse(6);
        end
      join
      repeat (8)
        @(posedge sns_ref_clk);
      if (axi_aborted)
        $display("INFO AXI reset %0d cycles into a trim write: response cut, trim now %0d", 1 + 2 * offset,
                 hwd_sensor_stim_pkg::trim_seen);
      else
        $display("INFO AXI reset %0d cycles into a trim write: response %0d, trim now %0d", 1 + 2 * offset,
                 response, hwd_sensor_stim_pkg::trim_seen);
      if (hwd_sensor_stim_pkg::trim_seen != old_value[3:0] && hwd_sensor_stim_pkg::trim_seen != new_value[3:0])
        fail($sformatf("AXI reset %0d cycles into a trim write left trim %0d, expected %0d or %0d", 1 + 2 * offset,
                       hwd_sensor_stim_pkg::trim_seen, old_value[3:0], new_value[3:0]));
      env.model.registers.sensor_control = {1'b1, hwd_sensor_stim_pkg::trim_seen};
      check_register(ADDR_SNS_CTRL, "SNS_CTRL against the sensor pins after a swept AXI reset");
      sensor_write({27'd0, 1'b0, 4'(offset)}, "trim write after a swept AXI reset");
      sensor_write(32'h18, "trim restore after a swept AXI reset");
      hwd_sensor_stim_pkg::temperature = 8'(8'h20 + offset);
      wait_reading(20, "reading after a swept AXI reset");
      expect_read(ADDR_SNS_TEMP, {23'd0, 1'b1, 8'(8'h20 + offset)}, 32'h1FF, "SNS_TEMP after a swept AXI reset");
    end

    // A reading whose handshake reaches the AXI end during an AXI reset is
    // dropped. The port falls half a reference cycle after the reading, so
    // the reset acts before the handshake gets there.
    hwd_sensor_stim_pkg::reading_period = 8;
    hwd_sensor_stim_pkg::temperature    = 8'h3C;
    wait_reading(20, "reading before an AXI reset");
    expect_read(ADDR_SNS_TEMP, 32'h13C, 32'h1FF, "SNS_TEMP before a reading cut by an AXI reset");
    hwd_sensor_stim_pkg::temperature = 8'hA5;
    begin
      int unsigned sent;
      sent = hwd_sensor_stim_pkg::readings_sent;
      while (hwd_sensor_stim_pkg::readings_sent == sent)
        @(negedge sns_ref_clk);
    end
    hwd_sensor_stim_pkg::reading_period = 100000;
    axi_reset_assert();
    repeat (12)
      @(posedge axi_clk);
    random_phase();
    axi_reset_release();
    repeat (12)
      @(posedge sns_ref_clk);
    expect_read(ADDR_SNS_TEMP, 32'h13C, 32'h1FF, "SNS_TEMP after a reading cut by an AXI reset");
    hwd_sensor_stim_pkg::reading_period = 8;
    wait_reading(20, "reading after a reading cut by an AXI reset");
    expect_read(ADDR_SNS_TEMP, 32'h1A5, 32'h1FF, "SNS_TEMP after the next reading");

    edges(200);
    drain(4000, "AXI reset");
  endtask

  // ==========================================================================
  // Test: mixed random traffic
  // ==========================================================================

  task automatic test_random();
    logic [31:0] value;
    logic [1:0]  response;

    env.auto_profile[VERTEX] = PROFILE_RANDOM;
    env.auto_profile[PIXEL]  = PROFILE_RANDOM;
    env.full_warp_percent    = 40;
    env.auto_threads_min     = 1;
    env.auto_threads_max     = 15;
    env.stream_gap[VERTEX]   = env.random.below(40);
    env.stream_gap[PIXEL]    = env.random.below(40);
    env.program_min          = 1;
    env.program_max          = 30;
    env.war_percent          = 40;
    env.no_write_percent     = 20;
    foreach (env.latency_min[p]) begin
      env.latency_min[p] = 1 + env.random.below(4);
      env.latency_max[p] = env.latency_min[p] + env.random.below(12);
      env.issue_gap[p]   = env.random.below(30);
    end
    env.auto_stream[VERTEX] = 1'b1;
    env.auto_stream[PIXEL]  = 1'b1;
    for (int step = 0; step < 10; step++) begin
      edges(150 + env.random.below(100));
      case (env.random.below(4))
        0: begin
          set_droop(1'b1);
          edges(20 + env.random.below(20));
          set_droop(1'b0);
        end
        1: begin
          expect_write(ADDR_CTRL, 32'h3, 4'hF, "random alloc_halt");
          edges(20 + env.random.below(40));
          expect_write(ADDR_CTRL, 32'h2, 4'hF, "random alloc_halt clear");
        end
        2: begin
          axi_read(ADDR_SLOTS, value, response);
          if (response !== OKAY)
            fail("SLOTS read not OKAY");
        end
        default: begin
          foreach (env.latency_min[p]) begin
            env.latency_min[p] = 1 + env.random.below(6);
            env.latency_max[p] = env.latency_min[p] + env.random.below(14);
          end
        end
      endcase
    end
    drain(5000, "random");
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #1;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    sns_rst_n  = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    hwd_sensor_stim_pkg::droop          = 1'b0;
    hwd_sensor_stim_pkg::temperature    = 8'd64;
    hwd_sensor_stim_pkg::reading_period = 8;
    #0.001;
    env = new(test_name, seed, period_ps);
    hwd_mem_monitor_pkg::enable = 1'b1;
    $display("INFO test %s, seed %0d, core period %0d ps, reference clock offset %0d ps",
             test_name, seed, period_ps, sensor_offset_ps);

    // all three resets for eight reference cycles
    #80;
    random_phase();
    sensor_reset_release();
    random_phase();
    axi_reset_release();
    random_phase();
    core_reset_release();
    edges(16);
    env.running = 1'b1;
    if (test_name == "rebalance" || test_name == "release_burst")
      env.model.exact = 1'b1;
    calibrate();

    case (test_name)
      "workload":      test_workload();
      "operands":      test_operands();
      "launch_banks":  test_launch_banks();
      "rebalance":     test_rebalance();
      "release_burst": test_release_burst();
      "droop":         test_droop();
      "registers":     test_registers();
      "sensor_reset":  test_sensor_reset();
      "core_reset":    test_core_reset();
      "axi_reset":     test_axi_reset();
      "random":        test_random();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    // ------------------------------------------------------------------------
    // Closing checks
    // ------------------------------------------------------------------------

    check_slots("end of run");
    check_counters("end of run");
    check_register(ADDR_ID, "ID at the end of the run");
    check_register(ADDR_CTRL, "CTRL at the end of the run");
    check_register(ADDR_STATUS, "STATUS at the end of the run");
    check_register(ADDR_DROOP_COUNT, "DROOP_COUNT at the end of the run");
    check_register(ADDR_SNS_CTRL, "SNS_CTRL at the end of the run");
    if (hwd_sensor_stim_pkg::trim_seen != env.model.registers.sensor_control[3:0] ||
        hwd_sensor_stim_pkg::enable_seen != env.model.registers.sensor_control[4])
      fail($sformatf("sensor pins at trim %0d enable %0b at the end of the run, expected %05b",
                     hwd_sensor_stim_pkg::trim_seen, hwd_sensor_stim_pkg::enable_seen,
                     env.model.registers.sensor_control));
    if (unknown_attribute_reads > 0)
      $display("INFO %0d attribute reads before the macros were identified", unknown_attribute_reads);
    $display("INFO %0d of %0d writebacks seen landing in their banks", env.writebacks_landed, env.writebacks_taken);
    if (env.writebacks_taken > 0 && env.writebacks_landed == 0)
      fail("no writeback was seen landing in a bank, so their order went unchecked");
    if (axi_writes_taken != axi_write_responses + axi_writes_cut)
      fail($sformatf("%0d AXI writes taken, %0d answered and %0d cut by an AXI reset", axi_writes_taken,
                     axi_write_responses, axi_writes_cut));

    // ------------------------------------------------------------------------
    // Figures
    // ------------------------------------------------------------------------

    $display("INFO %0d launches timed, %0d warps finished", env.launches_measured, env.model.warps_done);
    if (env.launches_measured > 0)
      $display("FIGURE alloc_to_write_cycles %0d", env.alloc_to_write_worst);
    if (test_name == "workload") begin
      real lowest;
      lowest = 1.0e9;
      $display("FIGURE launch_interval_cycles %0.1f", launch_interval);
      foreach (operand_rate[p]) begin
        $display("FIGURE operands_per_cycle_sm%0d %0.3f", p, operand_rate[p]);
        if (operand_rate[p] < lowest)
          lowest = operand_rate[p];
      end
      $display("FIGURE operands_per_cycle %0.3f", lowest);
    end
    if (test_name == "droop" && droop_worst >= 0)
      $display("FIGURE droop_to_halt_cycles %0d", droop_worst);
    if (env.alloc_to_write_worst > 6)
      fail($sformatf("allocation to first write %0d cycles, the requirement is 6", env.alloc_to_write_worst));

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "test %s failed", test_name);
    end
  end

endmodule
