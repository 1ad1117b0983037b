// ============================================================================
// hwd_ctrl_axi.sv  AXI4-Lite slave and AXI-domain registers
// ============================================================================

module hwd_ctrl_axi (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        link_clear,
  input  logic        core_in_reset,
  input  logic        sns_in_reset,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        droop_synchronized,
  input  logic [31:0] vtx_launches,
  input  logic [31:0] pix_launches,
  input  logic [31:0] slots,
  output logic        alloc_halt,
  output logic        droop_enable,

  output logic        trim_req,
  output logic [4:0]  trim_staging,
  input  logic        trim_ack,
  input  logic        temp_req,
  input  logic [7:0]  temp_capture,
  output logic        temp_ack
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0]  WORD_ID           = 10'h000;
  localparam logic [9:0]  WORD_CTRL         = 10'h001;
  localparam logic [9:0]  WORD_STATUS       = 10'h002;
  localparam logic [9:0]  WORD_DROOP_COUNT  = 10'h003;
  localparam logic [9:0]  WORD_VTX_LAUNCHES = 10'h004;
  localparam logic [9:0]  WORD_PIX_LAUNCHES = 10'h005;
  localparam logic [9:0]  WORD_SLOTS        = 10'h006;
  localparam logic [9:0]  WORD_SNS_CTRL     = 10'h008;
  localparam logic [9:0]  WORD_SNS_TEMP     = 10'h009;

  localparam logic [31:0] ID_VALUE          = 32'h4857_4401;
  localparam logic [3:0]  TRIM_DEFAULT      = 4'd8;
  localparam logic        ENABLE_DEFAULT    = 1'b1;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_TAKE,
    WRITE_APPLY,
    TRIM_HANDSHAKE,
    WRITE_RESPONSE,
    READ_TAKE,
    READ_APPLY,
    READ_RESPONSE
  } state_t;

  state_t      state;
  state_t      next_state;

  logic        write_offered;
  logic        write_held;
  logic        read_held;
  logic [9:0]  access_word;
  logic [4:0]  access_data;
  logic        access_strobe;
  logic        word_mapped;
  logic [31:0] read_value;
  logic        write_error;
  logic        read_error;

  logic        ctrl_write;
  logic        status_clear;

  logic        droop_now;
  logic        droop_previous;
  logic        droop_seen;
  logic        droop_step;
  logic [15:0] droop_count;

  logic        trim_ack_synchronized;
  logic        trim_ack_previous;
  logic        trim_start;
  logic        trim_done;
  logic [3:0]  trim_copy;
  logic        enable_copy;

  logic        temp_req_synchronized;
  logic        temperature_load;
  logic [7:0]  temperature;
  logic        temperature_valid;

  logic        access_clk;
  logic        read_clk;
  logic        count_clk;
  logic        temperature_clk;

  // ==========================================================================
  // Address checks
  // ==========================================================================

  function automatic logic in_core_domain(input logic [9:0] word);
    return (word == WORD_VTX_LAUNCHES) || (word == WORD_PIX_LAUNCHES) || (word == WORD_SLOTS);
  endfunction

  function automatic logic in_sensor_domain(input logic [9:0] word);
    return (word == WORD_SNS_CTRL) || (word == WORD_SNS_TEMP);
  endfunction

  assign write_offered = s_axi_awvalid & s_axi_wvalid;
  assign write_held    = (core_in_reset & in_core_domain(s_axi_awaddr[11:2]))
                       | (sns_in_reset & in_sensor_domain(s_axi_awaddr[11:2]));
  assign read_held     = (core_in_reset & in_core_domain(s_axi_araddr[11:2]))
                       | (sns_in_reset & in_sensor_domain(s_axi_araddr[11:2]));

  always_comb begin
    case (access_word)
      WORD_ID,
      WORD_CTRL,
      WORD_STATUS,
      WORD_DROOP_COUNT,
      WORD_VTX_LAUNCHES,
      WORD_PIX_LAUNCHES,
      WORD_SLOTS,
      WORD_SNS_CTRL,
      WORD_SNS_TEMP:
        word_mapped = 1'b1;
      default:
        word_mapped = 1'b0;
    endcase
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // A write offered together with a read goes first, and a held write keeps
  // the read waiting too.
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (write_offered && !write_held)
          next_state = WRITE_TAKE;
        else if (s_axi_arvalid && !write_offered && !read_held)
          next_state = READ_TAKE;
      end
      WRITE_TAKE:
        next_state = WRITE_APPLY;
      WRITE_APPLY: begin
        if (access_word == WORD_SNS_CTRL)
          next_state = TRIM_HANDSHAKE;
        else
          next_state = WRITE_RESPONSE;
      end
      TRIM_HANDSHAKE: begin
        if (sns_in_reset || trim_done)
          next_state = WRITE_RESPONSE;
      end
      WRITE_RESPONSE: begin
        if (s_axi_bready)
          next_state = IDLE;
      end
      READ_TAKE:
        next_state = READ_APPLY;
      READ_APPLY:
        next_state = READ_RESPONSE;
      READ_RESPONSE: begin
        if (s_axi_rready)
          next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
    end else begin
      state         <= next_state;
      s_axi_awready <= next_state == WRITE_TAKE;
      s_axi_wready  <= next_state == WRITE_TAKE;
      s_axi_bvalid  <= next_state == WRITE_RESPONSE;
      s_axi_arready <= next_state == READ_TAKE;
      s_axi_rvalid  <= next_state == READ_RESPONSE;
    end
  end

  // access capture
  hwd_clock_gate u_access_gate (
    .clk         (clk),
    .enable      ((state == WRITE_TAKE) || (state == READ_TAKE)),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (state == WRITE_TAKE)
      access_word <= s_axi_awaddr[11:2];
    else
      access_word <= s_axi_araddr[11:2];
    access_data   <= s_axi_wdata[4:0];
    access_strobe <= s_axi_wstrb[0];
  end

  // responses
  always_ff @(posedge clk) begin
    if (reset)
      write_error <= 1'b0;
    else if (state == WRITE_APPLY)
      write_error <= !word_mapped;
    else if (state == TRIM_HANDSHAKE)
      write_error <= sns_in_reset;
  end

  always_ff @(posedge clk) begin
    if (reset)
      read_error <= 1'b0;
    else if (state == READ_APPLY)
      read_error <= !word_mapped;
  end

  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (access_word)
      WORD_ID:           read_value = ID_VALUE;
      WORD_CTRL:         read_value = {30'd0, droop_enable, alloc_halt};
      WORD_STATUS:       read_value = {28'd0, sns_in_reset, core_in_reset, droop_now, droop_seen};
      WORD_DROOP_COUNT:  read_value = {16'd0, droop_count};
      WORD_VTX_LAUNCHES: read_value = vtx_launches;
      WORD_PIX_LAUNCHES: read_value = pix_launches;
      WORD_SLOTS:        read_value = slots;
      WORD_SNS_CTRL:     read_value = {27'd0, enable_copy, trim_copy};
      WORD_SNS_TEMP:     read_value = {23'd0, temperature_valid, temperature};
      default:           read_value = 32'd0;
    endcase
  end

  hwd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (state == READ_APPLY),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axi_rdata <= read_value;
  end

  // ==========================================================================
  // Control and status
  // ==========================================================================

  assign ctrl_write   = (state == WRITE_APPLY) && (access_word == WORD_CTRL) && access_strobe;
  assign status_clear = (state == WRITE_APPLY) && (access_word == WORD_STATUS) && access_strobe && access_data[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_halt   <= 1'b0;
      droop_enable <= 1'b1;
    end else if (ctrl_write) begin
      alloc_halt   <= access_data[0];
      droop_enable <= access_data[1];
    end
  end

  // The alert is taken from the core-domain synchronizer over a timed path,
  // because axi_clk is core_clk divided by two with aligned edges.
  always_ff @(posedge clk) begin
    droop_now      <= droop_synchronized;
    droop_previous <= droop_now;
  end

  // A clear has no effect while the alert lasts.
  always_ff @(posedge clk) begin
    if (reset)
      droop_seen <= 1'b0;
    else
      droop_seen <= droop_now | (droop_seen & !status_clear);
  end

  // saturating rise counter
  assign droop_step = droop_now & !droop_previous & !(&droop_count);

  hwd_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (reset | droop_step),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset)
      droop_count <= 16'd0;
    else
      droop_count <= droop_count + 16'd1;
  end

  // ==========================================================================
  // Trim and enable handshake, AXI end
  // ==========================================================================

  hwd_sync u_trim_ack_sync (
    .clk      (clk),
    .data_in  (trim_ack),
    .data_out (trim_ack_synchronized)
  );

  assign trim_start = (state == TRIM_HANDSHAKE) && !trim_req && !trim_ack_synchronized && !link_clear;
  assign trim_done  = trim_req & trim_ack_synchronized;

  always_ff @(posedge clk) begin
    if (link_clear)
      trim_req <= 1'b0;
    else if (trim_start)
      trim_req <= 1'b1;
    else if (trim_done)
      trim_req <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (trim_start) begin
      if (access_strobe)
        trim_staging <= access_data;
      else
        trim_staging <= {enable_copy, trim_copy};
    end
  end

  // The copy follows every acknowledge, also one that arrives during an AXI
  // reset, so that it always shows what the reference domain holds.
  always_ff @(posedge clk) begin
    trim_ack_previous <= trim_ack_synchronized;
  end

  always_ff @(posedge clk) begin
    if (sns_in_reset) begin
      trim_copy   <= TRIM_DEFAULT;
      enable_copy <= ENABLE_DEFAULT;
    end else if (trim_ack_synchronized && !trim_ack_previous) begin
      trim_copy   <= trim_staging[3:0];
      enable_copy <= trim_staging[4];
    end
  end

  // ==========================================================================
  // Temperature handshake, AXI end
  // ==========================================================================

  hwd_sync u_temp_req_sync (
    .clk      (clk),
    .data_in  (temp_req),
    .data_out (temp_req_synchronized)
  );

  assign temperature_load = temp_req_synchronized & !temp_ack & !link_clear;

  always_ff @(posedge clk) begin
    if (link_clear)
      temp_ack <= 1'b0;
    else
      temp_ack <= temp_req_synchronized;
  end

  hwd_clock_gate u_temperature_gate (
    .clk         (clk),
    .enable      (temperature_load),
    .test_enable (test_enable),
    .gated_clk   (temperature_clk)
  );

  always_ff @(posedge temperature_clk) begin
    temperature <= temp_capture;
  end

  always_ff @(posedge clk) begin
    if (sns_in_reset)
      temperature_valid <= 1'b0;
    else if (temperature_load)
      temperature_valid <= 1'b1;
  end

endmodule
