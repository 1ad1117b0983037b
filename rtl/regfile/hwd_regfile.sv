// ============================================================================
// hwd_regfile.sv  Register-file partition of one multiprocessor
// ============================================================================

module hwd_regfile #(
  parameter int COLLECTOR_ENTRIES = 1
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         lnch_valid,
  output logic         lnch_ready,
  input  logic         lnch_type,
  input  logic [2:0]   lnch_warp,
  input  logic [2:0]   lnch_beat,
  input  logic [15:0]  lnch_mask,
  input  logic [255:0] lnch_data,
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [2:0]   rel_warp,

  input  logic         seq_op_valid,
  output logic [7:0]   seq_op_ready,
  input  logic [2:0]   seq_op_warp,
  input  logic [5:0]   seq_op_code,
  input  logic [4:0]   seq_op_srca,
  input  logic [4:0]   seq_op_srcb,
  input  logic [4:0]   seq_op_dst,
  input  logic         seq_op_dst_valid,
  input  logic         seq_op_exit,
  output logic         seq_start_valid,
  output logic [2:0]   seq_start_warp,
  output logic         seq_start_type,
  output logic [15:0]  seq_start_mask,
  output logic         ex_valid,
  output logic [2:0]   ex_warp,
  output logic [5:0]   ex_code,
  output logic [4:0]   ex_dst,
  output logic         ex_dst_valid,
  output logic         ex_exit,
  output logic [511:0] ex_opa,
  output logic [511:0] ex_opb,
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [2:0]   wb_warp,
  input  logic [4:0]   wb_dst,
  input  logic [511:0] wb_data
);

  localparam int ENTRIES          = COLLECTOR_ENTRIES;
  localparam int WB_QUEUE_ENTRIES = 4;
  localparam int READ_WAIT_LIMIT  = 4;

  logic                            test_enable;

  logic [3:0]                      launch_bank;
  logic                            launch_half;
  logic [5:0]                      launch_row;
  logic [255:0]                    launch_data;

  logic                            issue_valid;
  logic [2:0]                      issue_warp;
  logic [5:0]                      issue_code;
  logic [2:0]                      issue_row_a;
  logic [2:0]                      issue_row_b;
  logic [1:0]                      issue_bank_a;
  logic [1:0]                      issue_bank_b;
  logic                            issue_same;
  logic [4:0]                      issue_dst;
  logic                            issue_dst_valid;
  logic                            issue_exit;
  logic                            recent_valid;
  logic [2:0]                      recent_warp;
  logic [4:0]                      recent_register;
  logic                            issue_result;
  logic                            collector_free;
  logic                            issue_hold;
  logic                            credit_ok;
  logic [255:0]                    pending;
  logic [7:0]                      warp_busy;

  logic                            incoming_valid;
  logic [1:0]                      incoming_bank;
  logic [3:0]                      queue_waiting;
  logic [3:0]                      write_queue;
  logic                            write_incoming;
  logic [3:0]                      bank_write;
  logic [3:0][5:0]                 write_row;
  logic [3:0][511:0]               write_data;

  logic [ENTRIES-1:0][1:0]         request;
  logic [ENTRIES-1:0][1:0][1:0]    request_bank;
  logic [ENTRIES-1:0][1:0][5:0]    request_row;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0][1:0]         grant;
  logic [3:0]                      read_valid;
  logic [3:0][5:0]                 read_row;
  logic [3:0][511:0]               read_data;
  logic [3:0][255:0]               read_data_low;
  logic [3:0][255:0]               read_data_high;

  logic [ENTRIES-1:0][1:0]         slot_capture;
  logic [ENTRIES-1:0][1:0][3:0]    slot_bank;
  logic                            dispatch_valid;
  logic [1:0][3:0]                 dispatch_bank;
  logic [1:0][ENTRIES-1:0]         dispatch_slot;

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  // scan_in is read by the chains that the layout stitches, so the RTL leaves
  // it unconnected and ties scan_out low.
  assign test_enable = scan_en | test_mode;
  assign scan_out    = 8'd0;

  // --------------------------------------------------------------------------
  // Launch landing and start notice
  // --------------------------------------------------------------------------

  hwd_rf_launch u_launch (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .lnch_valid  (lnch_valid),
    .lnch_ready  (lnch_ready),
    .lnch_type   (lnch_type),
    .lnch_warp   (lnch_warp),
    .lnch_beat   (lnch_beat),
    .lnch_mask   (lnch_mask),
    .lnch_data   (lnch_data),
    .write_bank  (launch_bank),
    .write_half  (launch_half),
    .write_row   (launch_row),
    .write_data  (launch_data),
    .start_valid (seq_start_valid),
    .start_warp  (seq_start_warp),
    .start_type  (seq_start_type),
    .start_mask  (seq_start_mask)
  );

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  hwd_rf_selector u_selector (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .seq_op_valid     (seq_op_valid),
    .seq_op_ready     (seq_op_ready),
    .seq_op_warp      (seq_op_warp),
    .seq_op_code      (seq_op_code),
    .seq_op_srca      (seq_op_srca),
    .seq_op_srcb      (seq_op_srcb),
    .seq_op_dst       (seq_op_dst),
    .seq_op_dst_valid (seq_op_dst_valid),
    .seq_op_exit      (seq_op_exit),
    .pending          (pending),
    .recent_valid     (recent_valid),
    .recent_warp      (recent_warp),
    .recent_register  (recent_register),
    .clear_valid      (bank_write),
    .clear_row        (write_row),
    .credit_ok        (credit_ok),
    .collector_free   (collector_free),
    .issue_hold       (issue_hold),
    .issue_valid      (issue_valid),
    .issue_warp       (issue_warp),
    .issue_code       (issue_code),
    .issue_row_a      (issue_row_a),
    .issue_row_b      (issue_row_b),
    .issue_bank_a     (issue_bank_a),
    .issue_bank_b     (issue_bank_b),
    .issue_same       (issue_same),
    .issue_dst        (issue_dst),
    .issue_dst_valid  (issue_dst_valid),
    .issue_exit       (issue_exit)
  );

  assign issue_result = issue_valid & issue_dst_valid;

  hwd_rf_scoreboard u_scoreboard (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .set_valid       (issue_result),
    .set_warp        (issue_warp),
    .set_register    (issue_dst),
    .clear_valid     (bank_write),
    .clear_row       (write_row),
    .pending         (pending),
    .recent_valid    (recent_valid),
    .recent_warp     (recent_warp),
    .recent_register (recent_register),
    .warp_busy       (warp_busy)
  );

  // --------------------------------------------------------------------------
  // Writeback queue and bank scheduler
  // --------------------------------------------------------------------------

  hwd_rf_wb_queue #(
    .ENTRIES (WB_QUEUE_ENTRIES)
  ) u_wb_queue (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_warp        (wb_warp),
    .wb_dst         (wb_dst),
    .wb_data        (wb_data),
    .issue_result   (issue_result),
    .credit_ok      (credit_ok),
    .incoming_valid (incoming_valid),
    .incoming_bank  (incoming_bank),
    .queue_waiting  (queue_waiting),
    .write_queue    (write_queue),
    .write_incoming (write_incoming),
    .bank_row       (write_row),
    .bank_data      (write_data)
  );

  hwd_rf_bank_sched #(
    .ENTRIES (ENTRIES)
  ) u_bank_sched (
    .launch_bank    (launch_bank),
    .queue_waiting  (queue_waiting),
    .incoming_valid (incoming_valid),
    .incoming_bank  (incoming_bank),
    .request        (request),
    .request_bank   (request_bank),
    .request_row    (request_row),
    .older          (older),
    .write_queue    (write_queue),
    .write_incoming (write_incoming),
    .bank_write     (bank_write),
    .grant          (grant),
    .read_valid     (read_valid),
    .read_row       (read_row)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  hwd_rf_bank u_bank0 (
    .clk          (core_clk),
    .launch_write (launch_bank[0]),
    .launch_half  (launch_half),
    .launch_row   (launch_row),
    .launch_data  (launch_data),
    .wb_write     (bank_write[0]),
    .wb_row       (write_row[0]),
    .wb_data      (write_data[0]),
    .read_valid   (read_valid[0]),
    .read_row     (read_row[0]),
    .read_data    (read_data[0])
  );

  hwd_rf_bank u_bank1 (
    .clk          (core_clk),
    .launch_write (launch_bank[1]),
    .launch_half  (launch_half),
    .launch_row   (launch_row),
    .launch_data  (launch_data),
    .wb_write     (bank_write[1]),
    .wb_row       (write_row[1]),
    .wb_data      (write_data[1]),
    .read_valid   (read_valid[1]),
    .read_row     (read_row[1]),
    .read_data    (read_data[1])
  );

  hwd_rf_bank u_bank2 (
    .clk          (core_clk),
    .launch_write (launch_bank[2]),
    .launch_half  (launch_half),
    .launch_row   (launch_row),
    .launch_data  (launch_data),
    .wb_write     (bank_write[2]),
    .wb_row       (write_row[2]),
    .wb_data      (write_data[2]),
    .read_valid   (read_valid[2]),
    .read_row     (read_row[2]),
    .read_data    (read_data[2])
  );

  hwd_rf_bank u_bank3 (
    .clk          (core_clk),
    .launch_write (launch_bank[3]),
    .launch_half  (launch_half),
    .launch_row   (launch_row),
    .launch_data  (launch_data),
    .wb_write     (bank_write[3]),
    .wb_row       (write_row[3]),
    .wb_data      (write_data[3]),
    .read_valid   (read_valid[3]),
    .read_row     (read_row[3]),
    .read_data    (read_data[3])
  );

  // --------------------------------------------------------------------------
  // Operand collectors and crossbar
  // --------------------------------------------------------------------------

  hwd_rf_collector #(
    .ENTRIES    (ENTRIES),
    .WAIT_LIMIT (READ_WAIT_LIMIT)
  ) u_collector (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .issue_valid     (issue_valid),
    .issue_warp      (issue_warp),
    .issue_code      (issue_code),
    .issue_row_a     (issue_row_a),
    .issue_row_b     (issue_row_b),
    .issue_bank_a    (issue_bank_a),
    .issue_bank_b    (issue_bank_b),
    .issue_same      (issue_same),
    .issue_dst       (issue_dst),
    .issue_dst_valid (issue_dst_valid),
    .issue_exit      (issue_exit),
    .collector_free  (collector_free),
    .issue_hold      (issue_hold),
    .request         (request),
    .request_bank    (request_bank),
    .request_row     (request_row),
    .older           (older),
    .grant           (grant),
    .slot_capture    (slot_capture),
    .slot_bank       (slot_bank),
    .dispatch_valid  (dispatch_valid),
    .dispatch_bank   (dispatch_bank),
    .dispatch_slot   (dispatch_slot),
    .ex_valid        (ex_valid),
    .ex_warp         (ex_warp),
    .ex_code         (ex_code),
    .ex_dst          (ex_dst),
    .ex_dst_valid    (ex_dst_valid),
    .ex_exit         (ex_exit)
  );

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_data_low[b]  = read_data[b][255:0];
      read_data_high[b] = read_data[b][511:256];
    end
  end

  hwd_rf_crossbar #(
    .ENTRIES (ENTRIES)
  ) u_crossbar_low (
    .clk            (core_clk),
    .test_enable    (test_enable),
    .bank_data      (read_data_low),
    .slot_capture   (slot_capture),
    .slot_bank      (slot_bank),
    .dispatch_valid (dispatch_valid),
    .dispatch_bank  (dispatch_bank),
    .dispatch_slot  (dispatch_slot),
    .ex_opa         (ex_opa[255:0]),
    .ex_opb         (ex_opb[255:0])
  );

  hwd_rf_crossbar #(
    .ENTRIES (ENTRIES)
  ) u_crossbar_high (
    .clk            (core_clk),
    .test_enable    (test_enable),
    .bank_data      (read_data_high),
    .slot_capture   (slot_capture),
    .slot_bank      (slot_bank),
    .dispatch_valid (dispatch_valid),
    .dispatch_bank  (dispatch_bank),
    .dispatch_slot  (dispatch_slot),
    .ex_opa         (ex_opa[511:256]),
    .ex_opb         (ex_opb[511:256])
  );

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------

  hwd_rf_release u_release (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .exit_valid (ex_valid & ex_exit),
    .exit_warp  (ex_warp),
    .warp_busy  (warp_busy),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .rel_warp   (rel_warp)
  );

endmodule
