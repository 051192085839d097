// ---------------------------------------------------------------------------
// cxp_tracker_table.sv  Entry table in two 128x64 macros
// ---------------------------------------------------------------------------

module cxp_tracker_table (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [7:0]  write_entry,
  input  logic [63:0] write_data,

  input  logic        read_valid,
  input  logic [7:0]  read_entry,
  output logic [63:0] read_data
);

  logic [63:0] read_data_low;
  logic [63:0] read_data_high;
  logic        read_high;

  // entries 0 to 127
  cxp_regfile_128x64 u_table_lo (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_valid & ~read_entry[7]),
    .read_address  (read_entry[6:0]),
    .read_data     (read_data_low),
    .write_enable  (write_valid & ~write_entry[7]),
    .write_address (write_entry[6:0]),
    .write_data    (write_data)
  );

  // entries 128 to 255
  cxp_regfile_128x64 u_table_hi (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_valid & read_entry[7]),
    .read_address  (read_entry[6:0]),
    .read_data     (read_data_high),
    .write_enable  (write_valid & write_entry[7]),
    .write_address (write_entry[6:0]),
    .write_data    (write_data)
  );

  // macro select for the read data
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_high <= read_entry[7];
    end
  end

  assign read_data = read_high ? read_data_high : read_data_low;

endmodule
