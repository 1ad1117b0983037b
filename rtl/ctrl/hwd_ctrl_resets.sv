// ============================================================================
// hwd_ctrl_resets.sv  Reset synchronizers and reset notices between domains
// ============================================================================

module hwd_ctrl_resets (
  input  logic       core_clk,
  input  logic       axi_clk,
  input  logic       sns_ref_clk,
  input  logic       core_rst_n,
  input  logic       axi_rst_n,
  input  logic       sns_rst_n,

  output logic       core_reset,
  output logic [3:0] partition_rst_n,

  output logic       axi_reset,
  output logic       core_reset_at_axi,
  output logic       sns_reset_at_axi,
  output logic       axi_link_clear,

  output logic       sns_reset,
  output logic       sns_link_clear
);

  logic axi_notice;
  logic axi_notice_at_sns;
  logic axi_notice_echo;
  logic sns_notice;
  logic sns_notice_echo;

  // ==========================================================================
  // Core domain
  // ==========================================================================

  hwd_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  // one copy per partition
  always_ff @(posedge core_clk) begin
    partition_rst_n <= {4{~core_reset}};
  end

  // ==========================================================================
  // AXI domain
  // ==========================================================================

  hwd_reset_sync u_axi_reset_sync (
    .clk   (axi_clk),
    .rst_n (axi_rst_n),
    .reset (axi_reset)
  );

  hwd_sync u_core_reset_to_axi (
    .clk      (axi_clk),
    .data_in  (core_reset),
    .data_out (core_reset_at_axi)
  );

  // The notice stays up after the reset until the reference domain has echoed
  // it, because a reset of four AXI edges is shorter than one reference
  // period and would otherwise be missed there.
  always_ff @(posedge axi_clk) begin
    if (axi_reset)
      axi_notice <= 1'b1;
    else if (axi_notice_echo)
      axi_notice <= 1'b0;
  end

  hwd_sync u_axi_notice_to_sns (
    .clk      (sns_ref_clk),
    .data_in  (axi_notice),
    .data_out (axi_notice_at_sns)
  );

  hwd_sync u_axi_notice_echo (
    .clk      (axi_clk),
    .data_in  (axi_notice_at_sns),
    .data_out (axi_notice_echo)
  );

  // ==========================================================================
  // Sensor reference domain
  // ==========================================================================

  hwd_reset_sync u_sns_reset_sync (
    .clk   (sns_ref_clk),
    .rst_n (sns_rst_n),
    .reset (sns_reset)
  );

  always_ff @(posedge sns_ref_clk) begin
    if (sns_reset)
      sns_notice <= 1'b1;
    else if (sns_notice_echo)
      sns_notice <= 1'b0;
  end

  hwd_sync u_sns_notice_to_axi (
    .clk      (axi_clk),
    .data_in  (sns_notice),
    .data_out (sns_reset_at_axi)
  );

  hwd_sync u_sns_notice_echo (
    .clk      (sns_ref_clk),
    .data_in  (sns_reset_at_axi),
    .data_out (sns_notice_echo)
  );

  // ==========================================================================
  // Handshake clears
  // ==========================================================================

  // Each side keeps its handshake ends cleared until its own notice has come
  // back and gone again, so the domain whose reset it was resumes last and
  // never meets a request or acknowledge left over from before the reset.
  assign axi_link_clear = axi_reset | axi_notice | axi_notice_echo | sns_reset_at_axi;
  assign sns_link_clear = sns_reset | sns_notice | sns_notice_echo | axi_notice_at_sns;

endmodule
