// ============================================================================
// hwd_ctrl.sv  Registers, sensor interface, resets and droop halt
// ============================================================================

module hwd_ctrl (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        sns_ref_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        sns_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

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

  output logic        sns_enable,
  output logic [3:0]  sns_trim,
  input  logic [7:0]  sns_temp_code,
  input  logic        sns_temp_valid,
  input  logic        sns_droop_alert,

  output logic        core_rst,
  output logic [3:0]  regfile_rst_n,
  output logic        alloc_halt,
  output logic        droop_halt,

  input  logic [31:0] vtx_launches,
  input  logic [31:0] pix_launches,
  input  logic [31:0] slots
);

  logic       test_enable;

  logic       axi_reset;
  logic       core_reset_at_axi;
  logic       sns_reset_at_axi;
  logic       axi_link_clear;
  logic       sns_reset;
  logic       sns_link_clear;

  logic       droop_synchronized;
  logic       droop_enable;

  logic       trim_req;
  logic [4:0] trim_staging;
  logic       trim_ack;
  logic       temp_req;
  logic [7:0] temp_capture;
  logic       temp_ack;

  // clock gates open in shift and test mode
  assign test_enable = scan_en | test_mode;

  // ==========================================================================
  // Resets
  // ==========================================================================

  hwd_ctrl_resets u_resets (
    .core_clk          (core_clk),
    .axi_clk           (axi_clk),
    .sns_ref_clk       (sns_ref_clk),
    .core_rst_n        (core_rst_n),
    .axi_rst_n         (axi_rst_n),
    .sns_rst_n         (sns_rst_n),
    .core_reset        (core_rst),
    .partition_rst_n   (regfile_rst_n),
    .axi_reset         (axi_reset),
    .core_reset_at_axi (core_reset_at_axi),
    .sns_reset_at_axi  (sns_reset_at_axi),
    .axi_link_clear    (axi_link_clear),
    .sns_reset         (sns_reset),
    .sns_link_clear    (sns_link_clear)
  );

  // ==========================================================================
  // Droop halt
  // ==========================================================================

  hwd_sync u_droop_sync (
    .clk      (core_clk),
    .data_in  (sns_droop_alert),
    .data_out (droop_synchronized)
  );

  // The allocator takes the halt without a further register, to keep the
  // alert-to-halt latency within four core cycles.
  assign droop_halt = droop_synchronized & droop_enable;

  // ==========================================================================
  // AXI slave and registers
  // ==========================================================================

  hwd_ctrl_axi u_axi (
    .clk                (axi_clk),
    .reset              (axi_reset),
    .test_enable        (test_enable),
    .link_clear         (axi_link_clear),
    .core_in_reset      (core_reset_at_axi),
    .sns_in_reset       (sns_reset_at_axi),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .droop_synchronized (droop_synchronized),
    .vtx_launches       (vtx_launches),
    .pix_launches       (pix_launches),
    .slots              (slots),
    .alloc_halt         (alloc_halt),
    .droop_enable       (droop_enable),
    .trim_req           (trim_req),
    .trim_staging       (trim_staging),
    .trim_ack           (trim_ack),
    .temp_req           (temp_req),
    .temp_capture       (temp_capture),
    .temp_ack           (temp_ack)
  );

  // ==========================================================================
  // Sensor interface
  // ==========================================================================

  hwd_ctrl_sensor u_sensor_if (
    .clk            (sns_ref_clk),
    .reset          (sns_reset),
    .test_enable    (test_enable),
    .link_clear     (sns_link_clear),
    .trim_req       (trim_req),
    .trim_staging   (trim_staging),
    .trim_ack       (trim_ack),
    .temp_req       (temp_req),
    .temp_capture   (temp_capture),
    .temp_ack       (temp_ack),
    .sns_enable     (sns_enable),
    .sns_trim       (sns_trim),
    .sns_temp_code  (sns_temp_code),
    .sns_temp_valid (sns_temp_valid)
  );

endmodule
