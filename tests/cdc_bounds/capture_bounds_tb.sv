// Cross-domain latencies of the capture unit, in clk_dsp rising edges
//
// Measures, for one phase of clk_obs against clk_dsp (+ph=NS, clk_dsp period 10 ns, clk_obs
// 20 ns): STATUS bit 5 after rst_obs_n falls and rises, STATUS bit 6 after the later reset
// release, capture completion after the later of the last output slot and the clk_obs edge that
// registers the last loopback word, and the handshake's return to idle after completion. The
// bounds in the specification, section Capture and alignment, are derived from the synchronizers;
// this bench has no metastability, so it shows the second-edge cases only. It prints figures and
// judges nothing.
`timescale 1ns/1ps
module capture_bounds_tb;
  real ph;
  logic clk = 0, obs_clk = 0, rst_dsp_n = 0, rst_obs_n = 0;
  logic rst, obs_rst;
  logic cap_start = 0;
  logic [11:0] delay = 0;
  logic cap_ready, cap_busy, cap_valid, cap_abort, cnt_synced, cal_valid, obs_in_reset;
  logic [63:0] ro_data, lm_data;
  logic [15:0] last_base;
  realtime t_out, t_lb, t_comp;
  int e_bit5_set = 0, e_bit5_clear = 0, e_bit6 = 0, e_complete = 0, e_idle = 0;

  reset_sync u_dsp_reset_sync (.clk(clk), .rst_n(rst_dsp_n), .rst(rst));
  reset_sync u_obs_reset_sync (.clk(obs_clk), .rst_n(rst_obs_n), .rst(obs_rst));

  capture dut (
    .clk(clk), .rst(rst), .scan_en(1'b0), .dac_code(32'h0), .obs_clk(obs_clk), .obs_rst(obs_rst),
    .obs_data(64'h0), .cap_start(cap_start), .delay(delay), .delay_write(1'b0),
    .cap_ready(cap_ready), .cap_busy(cap_busy), .cap_valid(cap_valid), .cap_abort(cap_abort),
    .cnt_synced(cnt_synced), .cal_valid(cal_valid), .obs_in_reset(obs_in_reset),
    .ro_rd_en(1'b0), .ro_rd_src(1'b0), .ro_rd_addr(9'd0), .ro_rd_data(ro_data),
    .lm_rd_en(1'b0), .lm_rd_src(1'b0), .lm_rd_addr(9'd0), .lm_rd_data(lm_data)
  );

  initial begin
    if (!$value$plusargs("ph=%f", ph))
      ph = 3.3;
    forever #5 clk = ~clk;
  end

  initial begin
    #(ph);
    forever #10 obs_clk = ~obs_clk;
  end

  // Edge at which dac_code carries the last output slot, and clk_obs edge that registers the
  // obs_data word holding loopback sample X + 2047
  always @(posedge clk)
    if (dut.out_run_q && dut.cnt_dsp == dut.cap_first_q + 16'd2046)
      t_out = $realtime;
  always @(posedge obs_clk)
    if (dut.cap_busy_q && dut.cnt_obs == last_base)
      t_lb = $realtime;

  // clk_dsp rising edges in (a, b]
  function automatic int edges_between(realtime a, realtime b);
    return int'($floor((b - 5.001) / 10.0)) - int'($floor((a - 5.001) / 10.0));
  endfunction

  // Count clk_dsp edges until a condition holds after the edge
  task automatic edges_until(input int which, output int n);
    n = 0;
    forever begin
      @(posedge clk);
      #1;
      n = n + 1;
      if (which == 0 && obs_in_reset) break;
      if (which == 1 && !obs_in_reset) break;
      if (which == 2 && cnt_synced) break;
      if (which == 3 && cap_ready) break;
      if (n > 1000) begin
        $display("CDC-BOUNDS FAIL no change within 1000 edges (event %0d)", which);
        $fatal(1);
      end
    end
  endtask

  initial begin
    int n;
    logic [15:0] t, x;
    #(37.1);
    rst_dsp_n = 1;
    #(13.7);
    rst_obs_n = 1;
    edges_until(2, n);
    if (n > e_bit6) e_bit6 = n;
    for (int k = 0; k < 6; k++) begin
      #($urandom % 100 + 0.37);
      rst_obs_n = 0;
      edges_until(0, n);
      if (n > e_bit5_set) e_bit5_set = n;
      #(61.3 - n * 10);
      rst_obs_n = 1;
      edges_until(1, n);
      if (n > e_bit5_clear) e_bit5_clear = n;
      edges_until(2, n);
    end
    for (int k = 0; k < 4; k++) begin
      #($urandom % 50 + 0.71);
      rst_obs_n = 0;
      #(61.3);
      rst_obs_n = 1;
      edges_until(2, n);
      if (n > e_bit6) e_bit6 = n;
      #($urandom % 50 + 0.53);
      rst_dsp_n = 0;
      #(31.3);
      rst_dsp_n = 1;
      edges_until(2, n);
      if (n > e_bit6) e_bit6 = n;
      #($urandom % 50 + 0.29);
      rst_dsp_n = 0;
      rst_obs_n = 0;
      #(61.3);
      rst_dsp_n = 1;
      rst_obs_n = 1;
      edges_until(2, n);
      if (n > e_bit6) e_bit6 = n;
    end
    // Captures at eight loop delays, two of each shift
    for (int d = 0; d < 8; d++) begin
      @(negedge clk);
      delay = 12'(d * 38);
      cap_start = 1;
      t = {dut.cnt_dsp[15:2] + 14'd32, 2'b00};
      x = t + {4'd0, delay};
      last_base = (x[1:0] == 2'd0) ? x + 16'd2044 : {x[15:2], 2'b00} + 16'd2048;
      @(negedge clk);
      cap_start = 0;
      @(negedge cap_busy);
      t_comp = $realtime;
      n = edges_between(t_out > t_lb ? t_out : t_lb, t_comp);
      if (n > e_complete) e_complete = n;
      edges_until(3, n);
      if (n > e_idle) e_idle = n;
    end
    $display("CDC-BOUNDS ph=%0.1f bit5_set=%0d bit5_clear=%0d bit6=%0d complete=%0d idle=%0d",
             ph, e_bit5_set, e_bit5_clear, e_bit6, e_complete, e_idle);
    $finish;
  end
endmodule
