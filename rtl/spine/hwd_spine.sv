// ============================================================================
// hwd_spine.sv  Warp assembly, slot allocation and launch
// ============================================================================

module hwd_spine (
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              test_enable,
  input  logic              alloc_halt,
  input  logic              droop_halt,

  input  logic              vtx_valid,
  output logic              vtx_ready,
  input  logic              vtx_last,
  input  logic [127:0]      vtx_data,
  input  logic              pix_valid,
  output logic              pix_ready,
  input  logic              pix_last,
  input  logic [127:0]      pix_data,

  output logic [3:0]        lnch_valid,
  input  logic [3:0]        lnch_ready,
  output logic [3:0]        lnch_type,
  output logic [3:0][2:0]   lnch_warp,
  output logic [3:0][2:0]   lnch_beat,
  output logic [3:0][15:0]  lnch_mask,
  output logic [3:0][255:0] lnch_data,
  input  logic [3:0]        rel_valid,
  output logic [3:0]        rel_ready,
  input  logic [3:0][2:0]   rel_warp,

  output logic [31:0]       vtx_launches,
  output logic [31:0]       pix_launches,
  output logic [31:0]       slots
);

  logic         vtx_waiting;
  logic         vtx_second_waiting;
  logic         vtx_engine_idle;
  logic         vtx_allocate;
  logic [4:0]   vtx_slot;
  logic         vtx_beat_valid;
  logic         vtx_beat_type;
  logic [4:0]   vtx_beat_slot;
  logic [2:0]   vtx_beat_number;
  logic [15:0]  vtx_beat_mask;
  logic [255:0] vtx_beat_data;

  logic         pix_waiting;
  logic         pix_second_waiting;
  logic         pix_engine_idle;
  logic         pix_allocate;
  logic [4:0]   pix_slot;
  logic         pix_beat_valid;
  logic         pix_beat_type;
  logic [4:0]   pix_beat_slot;
  logic [2:0]   pix_beat_number;
  logic [15:0]  pix_beat_mask;
  logic [255:0] pix_beat_data;

  logic [3:0]   bus_free;
  logic         release_valid;
  logic [4:0]   release_slot;
  logic [4:0]   vtx_free;
  logic [4:0]   pix_free;
  logic [4:0]   vtx_owned;

  // ==========================================================================
  // Assemblers
  // ==========================================================================

  hwd_warp_assembler #(
    .PIXEL (1'b0)
  ) u_vtx (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .test_enable             (test_enable),
    .thread_valid        (vtx_valid),
    .thread_ready        (vtx_ready),
    .thread_last         (vtx_last),
    .thread_data         (vtx_data),
    .warp_waiting        (vtx_waiting),
    .second_warp_waiting (vtx_second_waiting),
    .engine_idle         (vtx_engine_idle),
    .allocate            (vtx_allocate),
    .allocate_slot       (vtx_slot),
    .beat_valid          (vtx_beat_valid),
    .beat_type           (vtx_beat_type),
    .beat_slot           (vtx_beat_slot),
    .beat_number         (vtx_beat_number),
    .beat_mask           (vtx_beat_mask),
    .beat_data           (vtx_beat_data)
  );

  hwd_warp_assembler #(
    .PIXEL (1'b1)
  ) u_pix (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .test_enable             (test_enable),
    .thread_valid        (pix_valid),
    .thread_ready        (pix_ready),
    .thread_last         (pix_last),
    .thread_data         (pix_data),
    .warp_waiting        (pix_waiting),
    .second_warp_waiting (pix_second_waiting),
    .engine_idle         (pix_engine_idle),
    .allocate            (pix_allocate),
    .allocate_slot       (pix_slot),
    .beat_valid          (pix_beat_valid),
    .beat_type           (pix_beat_type),
    .beat_slot           (pix_beat_slot),
    .beat_number         (pix_beat_number),
    .beat_mask           (pix_beat_mask),
    .beat_data           (pix_beat_data)
  );

  // ==========================================================================
  // Slot allocation and release
  // ==========================================================================

  hwd_slot_allocator u_allocator (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .alloc_halt         (alloc_halt),
    .droop_halt         (droop_halt),
    .vtx_waiting        (vtx_waiting),
    .vtx_second_waiting (vtx_second_waiting),
    .vtx_engine_idle    (vtx_engine_idle),
    .pix_waiting        (pix_waiting),
    .pix_second_waiting (pix_second_waiting),
    .pix_engine_idle    (pix_engine_idle),
    .bus_free           (bus_free),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .vtx_allocate       (vtx_allocate),
    .vtx_slot           (vtx_slot),
    .pix_allocate       (pix_allocate),
    .pix_slot           (pix_slot),
    .vtx_free           (vtx_free),
    .pix_free           (pix_free),
    .vtx_owned          (vtx_owned)
  );

  hwd_release_arbiter u_release (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .rel_valid     (rel_valid),
    .rel_warp      (rel_warp),
    .rel_ready     (rel_ready),
    .release_valid (release_valid),
    .release_slot  (release_slot)
  );

  // ==========================================================================
  // Partition buses
  // ==========================================================================

  for (genvar n = 0; n < 4; n++) begin : g_bus
    hwd_launch_bus #(
      .PARTITION (2'(n))
    ) u_bus (
      .core_clk        (core_clk),
      .core_rst        (core_rst),
      .test_enable         (test_enable),
      .vtx_allocate    (vtx_allocate),
      .vtx_partition   (vtx_slot[4:3]),
      .pix_allocate    (pix_allocate),
      .pix_partition   (pix_slot[4:3]),
      .free            (bus_free[n]),
      .vtx_beat_valid  (vtx_beat_valid),
      .vtx_beat_type   (vtx_beat_type),
      .vtx_beat_slot   (vtx_beat_slot),
      .vtx_beat_number (vtx_beat_number),
      .vtx_beat_mask   (vtx_beat_mask),
      .vtx_beat_data   (vtx_beat_data),
      .pix_beat_valid  (pix_beat_valid),
      .pix_beat_type   (pix_beat_type),
      .pix_beat_slot   (pix_beat_slot),
      .pix_beat_number (pix_beat_number),
      .pix_beat_mask   (pix_beat_mask),
      .pix_beat_data   (pix_beat_data),
      .lnch_ready      (lnch_ready[n]),
      .lnch_valid      (lnch_valid[n]),
      .lnch_type       (lnch_type[n]),
      .lnch_warp       (lnch_warp[n]),
      .lnch_beat       (lnch_beat[n]),
      .lnch_mask       (lnch_mask[n]),
      .lnch_data       (lnch_data[n])
    );
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  hwd_spine_status u_status (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .test_enable      (test_enable),
    .vtx_allocate (vtx_allocate),
    .pix_allocate (pix_allocate),
    .vtx_free     (vtx_free),
    .pix_free     (pix_free),
    .vtx_owned    (vtx_owned),
    .vtx_launches (vtx_launches),
    .pix_launches (pix_launches),
    .slots        (slots)
  );

endmodule
