// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  logic        clk_scan = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [31:0] dac_code;
  wire  [31:0] stat_data;
  wire         stat_valid;

  // Hold the functional clocks low and both resets released, select clk_scan and shift
  kalinite_dpd dut (
    .clk_dsp    (1'b0),
    .rst_dsp_n  (1'b1),
    .samp_data  (40'd0),
    .samp_type  (1'b0),
    .dac_code   (dac_code),
    .clk_obs    (1'b0),
    .rst_obs_n  (1'b1),
    .obs_data   (64'd0),
    .stat_data  (stat_data),
    .stat_valid (stat_valid),
    .stat_ready (1'b0),
    .clk_scan   (clk_scan),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [15:0] pattern [0:9999];
  string       pattern_file;
  string       trace_file;
  int          cycles;
  int          trace;

  // Shift one word a cycle at 10 ns: set scan_in after the falling edge, read scan_out just
  // before the rising edge, so that a bit set before edge k appears before edge k + length
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT FAIL: give +pattern, +trace and +cycles");
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1 scan_in = pattern[cycle];
      #3 $fwrite(trace, "%b\n", scan_out);
      #1 clk_scan = 1'b1;
      #5 clk_scan = 1'b0;
      if ((cycle + 1) % 250 == 0) begin
        $display("shifted %0d cycles", cycle + 1);
      end
    end
    $fclose(trace);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
