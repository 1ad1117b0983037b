// ============================================================================
// hwd_cluster.sv  Warp dispatch and register-file cluster
// ============================================================================

module hwd_cluster (
  // clocks, resets and test
  input  logic           core_clk,
  input  logic           axi_clk,
  input  logic           sns_ref_clk,
  input  logic           core_rst_n,
  input  logic           axi_rst_n,
  input  logic           sns_rst_n,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [35:0]    scan_in,
  output logic [35:0]    scan_out,

  // warp streams
  input  logic           vtx_valid,
  output logic           vtx_ready,
  input  logic           vtx_last,
  input  logic [127:0]   vtx_data,
  input  logic           pix_valid,
  output logic           pix_ready,
  input  logic           pix_last,
  input  logic [127:0]   pix_data,

  // AXI4-Lite slave
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [11:0]    s_axi_awaddr,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [11:0]    s_axi_araddr,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,

  // multiprocessor 0, outer edge
  input  logic           sm0_seq_op_valid,
  output logic [7:0]     sm0_seq_op_ready,
  input  logic [2:0]     sm0_seq_op_warp,
  input  logic [5:0]     sm0_seq_op_code,
  input  logic [4:0]     sm0_seq_op_srca,
  input  logic [4:0]     sm0_seq_op_srcb,
  input  logic [4:0]     sm0_seq_op_dst,
  input  logic           sm0_seq_op_dst_valid,
  input  logic           sm0_seq_op_exit,
  output logic           sm0_seq_start_valid,
  output logic [2:0]     sm0_seq_start_warp,
  output logic           sm0_seq_start_type,
  output logic [15:0]    sm0_seq_start_mask,
  output logic           sm0_ex_valid,
  output logic [2:0]     sm0_ex_warp,
  output logic [5:0]     sm0_ex_code,
  output logic [4:0]     sm0_ex_dst,
  output logic           sm0_ex_dst_valid,
  output logic           sm0_ex_exit,
  output logic [511:0]   sm0_ex_opa,
  output logic [511:0]   sm0_ex_opb,
  input  logic           sm0_wb_valid,
  output logic           sm0_wb_ready,
  input  logic [2:0]     sm0_wb_warp,
  input  logic [4:0]     sm0_wb_dst,
  input  logic [511:0]   sm0_wb_data,

  // multiprocessor 1, outer edge
  input  logic           sm1_seq_op_valid,
  output logic [7:0]     sm1_seq_op_ready,
  input  logic [2:0]     sm1_seq_op_warp,
  input  logic [5:0]     sm1_seq_op_code,
  input  logic [4:0]     sm1_seq_op_srca,
  input  logic [4:0]     sm1_seq_op_srcb,
  input  logic [4:0]     sm1_seq_op_dst,
  input  logic           sm1_seq_op_dst_valid,
  input  logic           sm1_seq_op_exit,
  output logic           sm1_seq_start_valid,
  output logic [2:0]     sm1_seq_start_warp,
  output logic           sm1_seq_start_type,
  output logic [15:0]    sm1_seq_start_mask,
  output logic           sm1_ex_valid,
  output logic [2:0]     sm1_ex_warp,
  output logic [5:0]     sm1_ex_code,
  output logic [4:0]     sm1_ex_dst,
  output logic           sm1_ex_dst_valid,
  output logic           sm1_ex_exit,
  output logic [511:0]   sm1_ex_opa,
  output logic [511:0]   sm1_ex_opb,
  input  logic           sm1_wb_valid,
  output logic           sm1_wb_ready,
  input  logic [2:0]     sm1_wb_warp,
  input  logic [4:0]     sm1_wb_dst,
  input  logic [511:0]   sm1_wb_data,

  // multiprocessor 2, outer edge
  input  logic           sm2_seq_op_valid,
  output logic [7:0]     sm2_seq_op_ready,
  input  logic [2:0]     sm2_seq_op_warp,
  input  logic [5:0]     sm2_seq_op_code,
  input  logic [4:0]     sm2_seq_op_srca,
  input  logic [4:0]     sm2_seq_op_srcb,
  input  logic [4:0]     sm2_seq_op_dst,
  input  logic           sm2_seq_op_dst_valid,
  input  logic           sm2_seq_op_exit,
  output logic           sm2_seq_start_valid,
  output logic [2:0]     sm2_seq_start_warp,
  output logic           sm2_seq_start_type,
  output logic [15:0]    sm2_seq_start_mask,
  output logic           sm2_ex_valid,
  output logic [2:0]     sm2_ex_warp,
  output logic [5:0]     sm2_ex_code,
  output logic [4:0]     sm2_ex_dst,
  output logic           sm2_ex_dst_valid,
  output logic           sm2_ex_exit,
  output logic [511:0]   sm2_ex_opa,
  output logic [511:0]   sm2_ex_opb,
  input  logic           sm2_wb_valid,
  output logic           sm2_wb_ready,
  input  logic [2:0]     sm2_wb_warp,
  input  logic [4:0]     sm2_wb_dst,
  input  logic [511:0]   sm2_wb_data,

  // multiprocessor 3, outer edge
  input  logic           sm3_seq_op_valid,
  output logic [7:0]     sm3_seq_op_ready,
  input  logic [2:0]     sm3_seq_op_warp,
  input  logic [5:0]     sm3_seq_op_code,
  input  logic [4:0]     sm3_seq_op_srca,
  input  logic [4:0]     sm3_seq_op_srcb,
  input  logic [4:0]     sm3_seq_op_dst,
  input  logic           sm3_seq_op_dst_valid,
  input  logic           sm3_seq_op_exit,
  output logic           sm3_seq_start_valid,
  output logic [2:0]     sm3_seq_start_warp,
  output logic           sm3_seq_start_type,
  output logic [15:0]    sm3_seq_start_mask,
  output logic           sm3_ex_valid,
  output logic [2:0]     sm3_ex_warp,
  output logic [5:0]     sm3_ex_code,
  output logic [4:0]     sm3_ex_dst,
  output logic           sm3_ex_dst_valid,
  output logic           sm3_ex_exit,
  output logic [511:0]   sm3_ex_opa,
  output logic [511:0]   sm3_ex_opb,
  input  logic           sm3_wb_valid,
  output logic           sm3_wb_ready,
  input  logic [2:0]     sm3_wb_warp,
  input  logic [4:0]     sm3_wb_dst,
  input  logic [511:0]   sm3_wb_data
);

  logic              core_rst;
  logic [3:0]        regfile_rst_n;
  logic              alloc_halt;
  logic              droop_halt;
  logic [31:0]       vtx_launches;
  logic [31:0]       pix_launches;
  logic [31:0]       slots;

  logic              sns_enable;
  logic [3:0]        sns_trim;
  logic [7:0]        sns_temp_code;
  logic              sns_temp_valid;
  logic              sns_droop_alert;

  logic [3:0]        lnch_valid;
  logic [3:0]        lnch_ready;
  logic [3:0]        lnch_type;
  logic [3:0][2:0]   lnch_warp;
  logic [3:0][2:0]   lnch_beat;
  logic [3:0][15:0]  lnch_mask;
  logic [3:0][255:0] lnch_data;
  logic [3:0]        rel_valid;
  logic [3:0]        rel_ready;
  logic [3:0][2:0]   rel_warp;

  // The top's own chains on bits 35 to 32 are stitched in the layout.
  assign scan_out[35:32] = 4'd0;

  // ==========================================================================
  // Spine
  // ==========================================================================

  logic clock_test_enable;

  assign clock_test_enable = scan_en | test_mode;

  hwd_spine u_spine (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .test_enable  (clock_test_enable),
    .alloc_halt   (alloc_halt),
    .droop_halt   (droop_halt),
    .vtx_valid    (vtx_valid),
    .vtx_ready    (vtx_ready),
    .vtx_last     (vtx_last),
    .vtx_data     (vtx_data),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_last     (pix_last),
    .pix_data     (pix_data),
    .lnch_valid   (lnch_valid),
    .lnch_ready   (lnch_ready),
    .lnch_type    (lnch_type),
    .lnch_warp    (lnch_warp),
    .lnch_beat    (lnch_beat),
    .lnch_mask    (lnch_mask),
    .lnch_data    (lnch_data),
    .rel_valid    (rel_valid),
    .rel_ready    (rel_ready),
    .rel_warp     (rel_warp),
    .vtx_launches (vtx_launches),
    .pix_launches (pix_launches),
    .slots        (slots)
  );

  // ==========================================================================
  // Control, registers and sensor
  // ==========================================================================

  hwd_ctrl u_ctrl (
    .core_clk        (core_clk),
    .axi_clk         (axi_clk),
    .sns_ref_clk     (sns_ref_clk),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .sns_rst_n       (sns_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .sns_enable      (sns_enable),
    .sns_trim        (sns_trim),
    .sns_temp_code   (sns_temp_code),
    .sns_temp_valid  (sns_temp_valid),
    .sns_droop_alert (sns_droop_alert),
    .core_rst        (core_rst),
    .regfile_rst_n   (regfile_rst_n),
    .alloc_halt      (alloc_halt),
    .droop_halt      (droop_halt),
    .vtx_launches    (vtx_launches),
    .pix_launches    (pix_launches),
    .slots           (slots)
  );

  droop_thermal_sensor u_sensor (
    .ref_clk     (sns_ref_clk),
    .enable      (sns_enable),
    .trim        (sns_trim),
    .temp_code   (sns_temp_code),
    .temp_valid  (sns_temp_valid),
    .droop_alert (sns_droop_alert)
  );

  // ==========================================================================
  // Register-file partitions
  // ==========================================================================

  hwd_regfile u_regfile0 (
    .core_clk         (core_clk),
    .rst_n            (regfile_rst_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0]),
    .lnch_valid       (lnch_valid[0]),
    .lnch_ready       (lnch_ready[0]),
    .lnch_type        (lnch_type[0]),
    .lnch_warp        (lnch_warp[0]),
    .lnch_beat        (lnch_beat[0]),
    .lnch_mask        (lnch_mask[0]),
    .lnch_data        (lnch_data[0]),
    .rel_valid        (rel_valid[0]),
    .rel_ready        (rel_ready[0]),
    .rel_warp         (rel_warp[0]),
    .seq_op_valid     (sm0_seq_op_valid),
    .seq_op_ready     (sm0_seq_op_ready),
    .seq_op_warp      (sm0_seq_op_warp),
    .seq_op_code      (sm0_seq_op_code),
    .seq_op_srca      (sm0_seq_op_srca),
    .seq_op_srcb      (sm0_seq_op_srcb),
    .seq_op_dst       (sm0_seq_op_dst),
    .seq_op_dst_valid (sm0_seq_op_dst_valid),
    .seq_op_exit      (sm0_seq_op_exit),
    .seq_start_valid  (sm0_seq_start_valid),
    .seq_start_warp   (sm0_seq_start_warp),
    .seq_start_type   (sm0_seq_start_type),
    .seq_start_mask   (sm0_seq_start_mask),
    .ex_valid         (sm0_ex_valid),
    .ex_warp          (sm0_ex_warp),
    .ex_code          (sm0_ex_code),
    .ex_dst           (sm0_ex_dst),
    .ex_dst_valid     (sm0_ex_dst_valid),
    .ex_exit          (sm0_ex_exit),
    .ex_opa           (sm0_ex_opa),
    .ex_opb           (sm0_ex_opb),
    .wb_valid         (sm0_wb_valid),
    .wb_ready         (sm0_wb_ready),
    .wb_warp          (sm0_wb_warp),
    .wb_dst           (sm0_wb_dst),
    .wb_data          (sm0_wb_data)
  );

  hwd_regfile u_regfile1 (
    .core_clk         (core_clk),
    .rst_n            (regfile_rst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8]),
    .lnch_valid       (lnch_valid[1]),
    .lnch_ready       (lnch_ready[1]),
    .lnch_type        (lnch_type[1]),
    .lnch_warp        (lnch_warp[1]),
    .lnch_beat        (lnch_beat[1]),
    .lnch_mask        (lnch_mask[1]),
    .lnch_data        (lnch_data[1]),
    .rel_valid        (rel_valid[1]),
    .rel_ready        (rel_ready[1]),
    .rel_warp         (rel_warp[1]),
    .seq_op_valid     (sm1_seq_op_valid),
    .seq_op_ready     (sm1_seq_op_ready),
    .seq_op_warp      (sm1_seq_op_warp),
    .seq_op_code      (sm1_seq_op_code),
    .seq_op_srca      (sm1_seq_op_srca),
    .seq_op_srcb      (sm1_seq_op_srcb),
    .seq_op_dst       (sm1_seq_op_dst),
    .seq_op_dst_valid (sm1_seq_op_dst_valid),
    .seq_op_exit      (sm1_seq_op_exit),
    .seq_start_valid  (sm1_seq_start_valid),
    .seq_start_warp   (sm1_seq_start_warp),
    .seq_start_type   (sm1_seq_start_type),
    .seq_start_mask   (sm1_seq_start_mask),
    .ex_valid         (sm1_ex_valid),
    .ex_warp          (sm1_ex_warp),
    .ex_code          (sm1_ex_code),
    .ex_dst           (sm1_ex_dst),
    .ex_dst_valid     (sm1_ex_dst_valid),
    .ex_exit          (sm1_ex_exit),
    .ex_opa           (sm1_ex_opa),
    .ex_opb           (sm1_ex_opb),
    .wb_valid         (sm1_wb_valid),
    .wb_ready         (sm1_wb_ready),
    .wb_warp          (sm1_wb_warp),
    .wb_dst           (sm1_wb_dst),
    .wb_data          (sm1_wb_data)
  );

  hwd_regfile u_regfile2 (
    .core_clk         (core_clk),
    .rst_n            (regfile_rst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16]),
    .lnch_valid       (lnch_valid[2]),
    .lnch_ready       (lnch_ready[2]),
    .lnch_type        (lnch_type[2]),
    .lnch_warp        (lnch_warp[2]),
    .lnch_beat        (lnch_beat[2]),
    .lnch_mask        (lnch_mask[2]),
    .lnch_data        (lnch_data[2]),
    .rel_valid        (rel_valid[2]),
    .rel_ready        (rel_ready[2]),
    .rel_warp         (rel_warp[2]),
    .seq_op_valid     (sm2_seq_op_valid),
    .seq_op_ready     (sm2_seq_op_ready),
    .seq_op_warp      (sm2_seq_op_warp),
    .seq_op_code      (sm2_seq_op_code),
    .seq_op_srca      (sm2_seq_op_srca),
    .seq_op_srcb      (sm2_seq_op_srcb),
    .seq_op_dst       (sm2_seq_op_dst),
    .seq_op_dst_valid (sm2_seq_op_dst_valid),
    .seq_op_exit      (sm2_seq_op_exit),
    .seq_start_valid  (sm2_seq_start_valid),
    .seq_start_warp   (sm2_seq_start_warp),
    .seq_start_type   (sm2_seq_start_type),
    .seq_start_mask   (sm2_seq_start_mask),
    .ex_valid         (sm2_ex_valid),
    .ex_warp          (sm2_ex_warp),
    .ex_code          (sm2_ex_code),
    .ex_dst           (sm2_ex_dst),
    .ex_dst_valid     (sm2_ex_dst_valid),
    .ex_exit          (sm2_ex_exit),
    .ex_opa           (sm2_ex_opa),
    .ex_opb           (sm2_ex_opb),
    .wb_valid         (sm2_wb_valid),
    .wb_ready         (sm2_wb_ready),
    .wb_warp          (sm2_wb_warp),
    .wb_dst           (sm2_wb_dst),
    .wb_data          (sm2_wb_data)
  );

  hwd_regfile u_regfile3 (
    .core_clk         (core_clk),
    .rst_n            (regfile_rst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24]),
    .lnch_valid       (lnch_valid[3]),
    .lnch_ready       (lnch_ready[3]),
    .lnch_type        (lnch_type[3]),
    .lnch_warp        (lnch_warp[3]),
    .lnch_beat        (lnch_beat[3]),
    .lnch_mask        (lnch_mask[3]),
    .lnch_data        (lnch_data[3]),
    .rel_valid        (rel_valid[3]),
    .rel_ready        (rel_ready[3]),
    .rel_warp         (rel_warp[3]),
    .seq_op_valid     (sm3_seq_op_valid),
    .seq_op_ready     (sm3_seq_op_ready),
    .seq_op_warp      (sm3_seq_op_warp),
    .seq_op_code      (sm3_seq_op_code),
    .seq_op_srca      (sm3_seq_op_srca),
    .seq_op_srcb      (sm3_seq_op_srcb),
    .seq_op_dst       (sm3_seq_op_dst),
    .seq_op_dst_valid (sm3_seq_op_dst_valid),
    .seq_op_exit      (sm3_seq_op_exit),
    .seq_start_valid  (sm3_seq_start_valid),
    .seq_start_warp   (sm3_seq_start_warp),
    .seq_start_type   (sm3_seq_start_type),
    .seq_start_mask   (sm3_seq_start_mask),
    .ex_valid         (sm3_ex_valid),
    .ex_warp          (sm3_ex_warp),
    .ex_code          (sm3_ex_code),
    .ex_dst           (sm3_ex_dst),
    .ex_dst_valid     (sm3_ex_dst_valid),
    .ex_exit          (sm3_ex_exit),
    .ex_opa           (sm3_ex_opa),
    .ex_opb           (sm3_ex_opb),
    .wb_valid         (sm3_wb_valid),
    .wb_ready         (sm3_wb_ready),
    .wb_warp          (sm3_wb_warp),
    .wb_dst           (sm3_wb_dst),
    .wb_data          (sm3_wb_data)
  );

endmodule
