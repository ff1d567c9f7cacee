// Loopback capture memory

module loopback_ram_128x64 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_rst,
  input  logic        scan_en
);

  logic write_allowed;

  // Hold writes off in shift and in the write domain's reset. The enable register keeps chain data
  // until the first edge after shift resets it, and the memory samples that same edge.
  assign write_allowed = write_enable & ~scan_en & ~write_rst;

  fakeregfile_128x64 u_ram (
    .wclk(write_clk),
    .waddr_in(write_address),
    .wen_in(write_allowed),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .rdata_out(read_data)
  );

endmodule
