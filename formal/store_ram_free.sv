// Store memory with free read data

module store_ram_256x32 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        rst,
  input  logic        scan_en
);

endmodule
