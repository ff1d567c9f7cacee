// Clock mux

module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_select;

  assign func_select = ~scan_mode;

  // Instantiate one AND-OR cell so that each clock passes through a single gate
  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_func),
    .A2(func_select),
    .B1(clk_scan),
    .B2(scan_mode),
    .Y(clk_out)
  );

endmodule
