// ============================================================================
// hwd_attribute_buffer.sv  Attribute store of 16 warps, one type
// ============================================================================

module hwd_attribute_buffer (
  input  logic         core_clk,

  input  logic         write_enable,
  input  logic [3:0]   write_entry,
  input  logic [3:0]   write_lane,
  input  logic [127:0] write_data,

  input  logic         read_enable,
  input  logic [6:0]   read_row,
  input  logic [1:0]   rotate,
  output logic [255:0] read_data
);

  logic [3:0][63:0] macro_data;

  // Lane pair p of register r is kept in macro (p + r) mod 4, so the four
  // registers of one thread go to four different macros in one cycle.
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic [1:0]  register_index;
    logic [31:0] word;

    assign register_index = 2'(m) - write_lane[2:1];
    assign word           = write_data[32*register_index +: 32];

    hwd_ram_1r1w_128x64 u_ram (
      .clk           (core_clk),
      .write_enable  (write_enable),
      .write_address ({write_entry, register_index, write_lane[3]}),
      .write_data    ({word, word}),
      .write_mask    ({{32{write_lane[0]}}, {32{~write_lane[0]}}}),
      .read_enable   (read_enable),
      .read_address  (read_row),
      .read_data     (macro_data[m])
    );
  end

  // Lanes 2j and 2j+1 of the beat come from macro (j + rotate) mod 4.
  for (genvar j = 0; j < 4; j++) begin : g_rotate
    logic [1:0] source;

    assign source                = 2'(j) + rotate;
    assign read_data[64*j +: 64] = macro_data[source];
  end

endmodule
