// Four-state control outputs after reset

`timescale 1ns/1ps

module four_state_tb;

  localparam int IDLE_CYCLES = 300;
  localparam int PACKET_CYCLES = 200;

  logic        clk_dsp = 1'b0;
  logic        clk_obs = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        rst_obs_n = 1'b0;
  logic [39:0] samp_data = '0;
  logic        samp_type = 1'b0;
  logic [63:0] obs_data = '0;
  logic        stat_ready = 1'b0;
  wire  [31:0] dac_code;
  wire  [31:0] stat_data;
  wire         stat_valid;
  wire  [15:0] scan_out;

  always #0.4444 clk_dsp = ~clk_dsp;
  always #0.8889 clk_obs = ~clk_obs;

  // Functional mode, scan idle
  kalinite_dpd dut (
    .clk_dsp    (clk_dsp),
    .rst_dsp_n  (rst_dsp_n),
    .samp_data  (samp_data),
    .samp_type  (samp_type),
    .dac_code   (dac_code),
    .clk_obs    (clk_obs),
    .rst_obs_n  (rst_obs_n),
    .obs_data   (obs_data),
    .stat_data  (stat_data),
    .stat_valid (stat_valid),
    .stat_ready (stat_ready),
    .clk_scan   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // Check the control output at every falling clk_dsp edge once both resets are released
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  int replies = 0;

  always @(negedge clk_dsp) begin
    if (checking) begin
      checked++;
      if ($isunknown(stat_valid)) begin
        if (unknown == 0) begin
          $display("FOUR-STATE stat_valid is %b at checked cycle %0d, %0t", stat_valid, checked, $time);
        end
        unknown++;
      end
    end
  end

  always @(posedge clk_dsp) begin
    if (checking && stat_valid === 1'b1 && stat_ready === 1'b1) begin
      replies++;
      $display("  word %08h", stat_data);
    end
  end

  task automatic send(input logic [3:0] opcode, input logic [3:0] tag, input logic [31:0] payload);
    @(negedge clk_dsp);
    samp_type = 1'b1;
    samp_data = {opcode, tag, payload};
    @(negedge clk_dsp);
    samp_type = 1'b0;
    samp_data = '0;
    repeat (3) @(negedge clk_dsp);
  endtask

  initial begin
    // Apply both resets, then release them at falling edges of their own clocks
    repeat (8) @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    @(negedge clk_obs);
    rst_obs_n = 1'b1;
    @(negedge clk_dsp);
    checking = 1'b1;
    $display("FOUR-STATE resets released at %0t", $time);

    // Idle inputs, no word accepted
    repeat (IDLE_CYCLES) @(negedge clk_dsp);
    $display("FOUR-STATE idle: %0d cycles checked", checked);

    // Configuration packets, every reply accepted
    stat_ready = 1'b1;
    send(4'h2, 4'h1, 32'h0000_0000);  // REG_READ ID
    send(4'h1, 4'h2, 32'h0400_0010);  // REG_WRITE DELAY
    send(4'h2, 4'h3, 32'h0100_0000);  // REG_READ STATUS
    send(4'h3, 4'h4, 32'h0000_1234);  // STORE_LOW
    send(4'h4, 4'h5, 32'h0010_5678);  // STORE_WRITE word 16
    send(4'h5, 4'h6, 32'h0010_0000);  // STORE_READ word 16
    send(4'h6, 4'h7, 32'h0000_0001);  // LOAD set 1
    send(4'h7, 4'h8, 32'h0000_0000);  // SWAP
    send(4'hF, 4'h9, 32'h0000_0000);  // unknown opcode
    repeat (PACKET_CYCLES) @(negedge clk_dsp);
    $display("FOUR-STATE done: %0d cycles checked, %0d with stat_valid unknown, %0d words accepted",
             checked, unknown, replies);
    $finish;
  end

endmodule
