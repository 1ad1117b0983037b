// ============================================================================
// hwd_rf_bank.sv  One register bank of two lane halves
// ============================================================================

module hwd_rf_bank (
  input  logic         clk,

  input  logic         launch_write,
  input  logic         launch_half,
  input  logic [5:0]   launch_row,
  input  logic [255:0] launch_data,

  input  logic         wb_write,
  input  logic [5:0]   wb_row,
  input  logic [511:0] wb_data,

  input  logic         read_valid,
  input  logic [5:0]   read_row,

  output logic [511:0] read_data
);

  logic [1:0]         launch_here;
  logic [1:0]         enable;
  logic [1:0]         write_enable;
  logic [5:0]         address;
  logic [1:0][255:0]  write_data;

  assign launch_here[0] = launch_write & ~launch_half;
  assign launch_here[1] = launch_write & launch_half;

  // A launch beat fills one half and leaves the other half idle.
  always_comb begin
    address = read_row;
    if (wb_write)
      address = wb_row;
    if (launch_write)
      address = launch_row;
    for (int h = 0; h < 2; h++) begin
      enable[h]       = launch_here[h] | wb_write | read_valid;
      write_enable[h] = launch_here[h] | wb_write;
      write_data[h]   = launch_here[h] ? launch_data : wb_data[256 * h +: 256];
    end
  end

  hwd_ram_sp_64x256 u_ram_low (
    .clk          (clk),
    .enable       (enable[0]),
    .write_enable (write_enable[0]),
    .address      (address),
    .write_data   (write_data[0]),
    .read_data    (read_data[255:0])
  );

  hwd_ram_sp_64x256 u_ram_high (
    .clk          (clk),
    .enable       (enable[1]),
    .write_enable (write_enable[1]),
    .address      (address),
    .write_data   (write_data[1]),
    .read_data    (read_data[511:256])
  );

endmodule
