// Output capture memory

module capture_ram_128x64 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        rst,
  input  logic        scan_en
);

  logic chip_allowed;
  logic write_allowed;

  // Hold the enables off in shift and in reset. The enable registers keep chain data until the
  // first edge after shift resets them, and the SRAM samples that same edge.
  assign chip_allowed = chip_enable & ~scan_en & ~rst;
  assign write_allowed = write_enable & ~scan_en & ~rst;

  fakeram7_128x64 u_ram (
    .clk(clk),
    .ce_in(chip_allowed),
    .we_in(write_allowed),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
