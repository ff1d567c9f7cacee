// Capture of output and loopback samples

module capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [31:0] dac_code,
  input  logic        obs_clk,
  input  logic        obs_rst,
  input  logic [63:0] obs_data,
  input  logic        cap_start,
  input  logic [11:0] delay,
  input  logic        delay_write,
  output logic        cap_ready,
  output logic        cap_busy,
  output logic        cap_valid,
  output logic        cap_abort,
  output logic        cnt_synced,
  output logic        cal_valid,
  output logic        obs_in_reset,
  input  logic        ro_rd_en,
  input  logic        ro_rd_src,
  input  logic [8:0]  ro_rd_addr,
  output logic [63:0] ro_rd_data,
  input  logic        lm_rd_en,
  input  logic        lm_rd_src,
  input  logic [8:0]  lm_rd_addr,
  output logic [63:0] lm_rd_data
);

  localparam logic [2:0] LB_IDLE = 3'd0;
  localparam logic [2:0] LB_ARM = 3'd1;
  localparam logic [2:0] LB_WAIT = 3'd2;
  localparam logic [2:0] LB_RUN = 3'd3;
  localparam logic [2:0] LB_DRAIN = 3'd4;
  localparam logic [2:0] LB_DONE = 3'd5;

  // Reset state of each domain
  logic dsp_running_q;
  logic obs_running_q;
  logic obs_running_dsp;
  logic dsp_running_obs;

  always_ff @(posedge clk) begin
    dsp_running_q <= ~rst;
  end

  always_ff @(posedge obs_clk) begin
    obs_running_q <= ~obs_rst;
  end

  sync_2ff u_sync_obs_running (
    .clk(clk),
    .rst(rst),
    .d(obs_running_q),
    .q(obs_running_dsp)
  );

  sync_2ff u_sync_dsp_running (
    .clk(obs_clk),
    .rst(obs_rst),
    .d(dsp_running_q),
    .q(dsp_running_obs)
  );

  assign obs_in_reset = ~obs_running_dsp;

  // Sample counter of the output side
  logic [15:0] cnt_dsp;

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_dsp <= '0;
    end else begin
      cnt_dsp <= cnt_dsp + 16'd2;
    end
  end

  // Counter synchronization request
  // Drop the request as soon as a clk_obs reset is seen. The clk_obs synchronizers stay
  // cleared for at least four clk_obs edges, so a stale request cannot load cnt_obs.
  logic        sync_req_q;
  logic [15:0] sync_value_q;
  logic        cnt_synced_q;
  logic        sync_ack_dsp;

  always_ff @(posedge clk) begin
    if (rst || obs_in_reset) begin
      sync_req_q <= 1'b0;
      cnt_synced_q <= 1'b0;
    end else if (!cnt_synced_q && !sync_req_q && !sync_ack_dsp) begin
      sync_req_q <= 1'b1;
      sync_value_q <= {cnt_dsp[15:2] + 14'd16, 2'b00};
    end else if (sync_req_q && sync_ack_dsp) begin
      sync_req_q <= 1'b0;
      cnt_synced_q <= 1'b1;
    end
  end

  assign cnt_synced = cnt_synced_q;

  // Calibration valid
  logic cal_valid_q;

  always_ff @(posedge clk) begin
    if (rst || obs_in_reset) begin
      cal_valid_q <= 1'b0;
    end else if (delay_write) begin
      cal_valid_q <= 1'b1;
    end
  end

  assign cal_valid = cal_valid_q;

  // Capture control clock
  logic cap_clk;
  logic cap_busy_q;
  logic cap_abort_q;
  logic cap_clk_enable;

  assign cap_clk_enable = cap_start | cap_busy_q | cap_abort_q | rst;

  clock_gate u_cap_gate (
    .clk(clk),
    .enable(cap_clk_enable),
    .test_enable(scan_en),
    .gated_clk(cap_clk)
  );

  // Capture request and output capture
  logic        cap_ack_dsp;
  logic        cap_launch_q;
  logic        cap_req_q;
  logic        cap_valid_q;
  logic [15:0] cap_first_q;
  logic [11:0] cap_delay_q;
  logic [15:0] cap_x_q;
  logic        out_wait_q;
  logic        out_run_q;
  logic        out_done_q;
  logic [8:0]  out_word_q;
  logic [31:0] dac_prev_q;
  logic [63:0] out_data_q;
  logic        out_hit;
  logic        out_write;
  logic        out_last;

  assign out_hit = out_wait_q && cnt_dsp == {cap_first_q[15:2], 2'b10};
  assign out_write = out_hit || (out_run_q && cnt_dsp[1]);
  assign out_last = out_word_q == 9'd511;

  always_ff @(posedge cap_clk) begin
    dac_prev_q <= dac_code;
    if (out_write) begin
      out_data_q <= {dac_code, dac_prev_q};
    end
  end

  always_ff @(posedge cap_clk) begin
    if (rst) begin
      cap_busy_q <= 1'b0;
      cap_abort_q <= 1'b0;
      cap_launch_q <= 1'b0;
      cap_req_q <= 1'b0;
      cap_valid_q <= 1'b0;
      out_wait_q <= 1'b0;
      out_run_q <= 1'b0;
      out_done_q <= 1'b0;
      out_word_q <= '0;
    end else if (cap_busy_q && obs_in_reset) begin
      cap_busy_q <= 1'b0;
      cap_abort_q <= 1'b1;
      cap_launch_q <= 1'b0;
      cap_req_q <= 1'b0;
      out_wait_q <= 1'b0;
      out_run_q <= 1'b0;
      out_done_q <= 1'b0;
    end else begin
      cap_abort_q <= 1'b0;
      cap_launch_q <= cap_start;

      // Pick the first sample index and the loop delay
      if (cap_start) begin
        cap_busy_q <= 1'b1;
        cap_valid_q <= 1'b0;
        cap_first_q <= {cnt_dsp[15:2] + 14'd32, 2'b00};
        cap_delay_q <= delay;
      end

      // Raise the request with the loopback start index
      if (cap_launch_q) begin
        cap_x_q <= cap_first_q + {4'd0, cap_delay_q};
        cap_req_q <= 1'b1;
        out_wait_q <= 1'b1;
        out_word_q <= '0;
      end

      // Write two slots per word
      if (out_hit) begin
        out_wait_q <= 1'b0;
        out_run_q <= 1'b1;
      end
      if (out_write) begin
        out_word_q <= out_word_q + 9'd1;
      end
      if (out_write && out_last) begin
        out_run_q <= 1'b0;
        out_done_q <= 1'b1;
      end

      // Complete when both sides are done
      if (cap_busy_q && out_done_q && cap_ack_dsp) begin
        cap_busy_q <= 1'b0;
        cap_req_q <= 1'b0;
        cap_valid_q <= 1'b1;
        out_done_q <= 1'b0;
      end
    end
  end

  assign cap_busy = cap_busy_q;
  assign cap_valid = cap_valid_q;
  assign cap_abort = cap_abort_q;

  // Judge a CAPTURE on the state that a STATUS read of the same cycle shows
  assign cap_ready = cnt_synced_q && !obs_in_reset && !cap_req_q && !cap_ack_dsp && !cap_busy_q && !cap_start;

  // Loopback side synchronizers
  logic sync_req_obs;
  logic cap_req_obs;
  logic sync_ack_q;
  logic cap_ack_q;

  sync_2ff u_sync_sync_req (
    .clk(obs_clk),
    .rst(obs_rst),
    .d(sync_req_q),
    .q(sync_req_obs)
  );

  sync_2ff u_sync_sync_ack (
    .clk(clk),
    .rst(rst),
    .d(sync_ack_q),
    .q(sync_ack_dsp)
  );

  sync_2ff u_sync_cap_req (
    .clk(obs_clk),
    .rst(obs_rst),
    .d(cap_req_q),
    .q(cap_req_obs)
  );

  sync_2ff u_sync_cap_ack (
    .clk(clk),
    .rst(rst),
    .d(cap_ack_q),
    .q(cap_ack_dsp)
  );

  // Loopback word register and sample counter
  logic [63:0] obs_q;
  logic [63:0] obs_prev_q;
  logic [15:0] cnt_obs;
  logic        sync_live;

  assign sync_live = sync_req_obs && dsp_running_obs;

  always_ff @(posedge obs_clk) begin
    obs_q <= obs_data;
    obs_prev_q <= obs_q;
  end

  always_ff @(posedge obs_clk) begin
    if (obs_rst) begin
      cnt_obs <= '0;
      sync_ack_q <= 1'b0;
    end else begin
      sync_ack_q <= sync_live;
      if (sync_live && !sync_ack_q) begin
        // Load the value held stable by the clk_dsp side
        cnt_obs <= sync_value_q;
      end else begin
        cnt_obs <= cnt_obs + 16'd4;
      end
    end
  end

  // Loopback capture
  logic [2:0]  lb_state_q;
  logic [15:0] lb_x_q;
  logic [15:0] lb_target_q;
  logic [1:0]  lb_shift_q;
  logic [8:0]  lb_word_q;
  logic        lb_write;
  logic        cap_live;
  logic [63:0] lb_pair_i;
  logic [63:0] lb_pair_q;
  logic [63:0] lb_aligned;
  logic [63:0] lb_wdata_q;
  logic [6:0]  lb_waddr_q;
  logic [3:0]  lb_wen_q;

  assign cap_live = cap_req_obs && dsp_running_obs;
  assign lb_write = cap_live && ((lb_state_q == LB_WAIT && cnt_obs == lb_target_q) || lb_state_q == LB_RUN);

  always_ff @(posedge obs_clk) begin
    if (obs_rst || !cap_live) begin
      lb_state_q <= LB_IDLE;
      cap_ack_q <= 1'b0;
    end else begin
      case (lb_state_q)
        LB_IDLE: begin
          // Take the start index, held stable while the request is high
          lb_x_q <= cap_x_q;
          lb_state_q <= LB_ARM;
        end
        LB_ARM: begin
          lb_target_q <= {lb_x_q[15:2], 2'b00} + 16'd8;
          lb_shift_q <= lb_x_q[1:0];
          lb_word_q <= '0;
          lb_state_q <= LB_WAIT;
        end
        LB_WAIT: begin
          if (lb_write) begin
            lb_state_q <= LB_RUN;
          end
        end
        LB_RUN: begin
          if (lb_word_q == 9'd511) begin
            lb_state_q <= LB_DRAIN;
          end
        end
        LB_DRAIN: begin
          lb_state_q <= LB_DONE;
          cap_ack_q <= 1'b1;
        end
        default: begin
          lb_state_q <= LB_DONE;
        end
      endcase
      if (lb_write) begin
        lb_word_q <= lb_word_q + 9'd1;
      end
    end
  end

  // Align the words to the start index
  assign lb_pair_i = {obs_q[31:0], obs_prev_q[31:0]};
  assign lb_pair_q = {obs_q[63:32], obs_prev_q[63:32]};

  always_comb begin
    case (lb_shift_q)
      2'd0: lb_aligned = {lb_pair_q[31:0], lb_pair_i[31:0]};
      2'd1: lb_aligned = {lb_pair_q[39:8], lb_pair_i[39:8]};
      2'd2: lb_aligned = {lb_pair_q[47:16], lb_pair_i[47:16]};
      default: lb_aligned = {lb_pair_q[55:24], lb_pair_i[55:24]};
    endcase
  end

  always_ff @(posedge obs_clk) begin
    if (obs_rst) begin
      lb_wen_q <= '0;
    end else begin
      lb_wen_q <= '0;
      if (lb_write) begin
        lb_wen_q[lb_word_q[8:7]] <= 1'b1;
        lb_waddr_q <= lb_word_q[6:0];
        lb_wdata_q <= lb_aligned;
      end
    end
  end

  // Read request mux
  logic       rd_en;
  logic       rd_src;
  logic [8:0] rd_addr;

  assign rd_en = ro_rd_en | lm_rd_en;
  assign rd_src = lm_rd_en ? lm_rd_src : ro_rd_src;
  assign rd_addr = lm_rd_en ? lm_rd_addr : ro_rd_addr;

  // Output capture memory ports
  logic [3:0]  oc_ce_q;
  logic        oc_we_q;
  logic [6:0]  oc_addr_q;
  logic [63:0] oc_rdata [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      oc_ce_q <= '0;
      oc_we_q <= 1'b0;
    end else begin
      oc_we_q <= out_write;
      for (int i = 0; i < 4; i++) begin
        oc_ce_q[i] <= (out_write && out_word_q[8:7] == 2'(i)) || (rd_en && !rd_src && rd_addr[8:7] == 2'(i));
      end
      if (out_write) begin
        oc_addr_q <= out_word_q[6:0];
      end else if (rd_en) begin
        oc_addr_q <= rd_addr[6:0];
      end
    end
  end

  // Loopback memory read ports
  logic [3:0]  lb_ren_q;
  logic [6:0]  lb_raddr_q;
  logic [63:0] lb_rdata [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      lb_ren_q <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        lb_ren_q[i] <= rd_en && rd_src && rd_addr[8:7] == 2'(i);
      end
      if (rd_en) begin
        lb_raddr_q <= rd_addr[6:0];
      end
    end
  end

  // Capture memories
  for (genvar i = 0; i < 4; i++) begin : g_bank
    capture_ram_128x64 u_capture_ram (
      .clk(clk),
      .chip_enable(oc_ce_q[i]),
      .write_enable(oc_we_q),
      .address(oc_addr_q),
      .write_data(out_data_q),
      .read_data(oc_rdata[i]),
      .rst(rst),
      .scan_en(scan_en)
    );

    loopback_ram_128x64 u_loopback_ram (
      .write_clk(obs_clk),
      .write_enable(lb_wen_q[i]),
      .write_address(lb_waddr_q),
      .write_data(lb_wdata_q),
      .read_clk(clk),
      .read_enable(lb_ren_q[i]),
      .read_address(lb_raddr_q),
      .read_data(lb_rdata[i]),
      .write_rst(obs_rst),
      .scan_en(scan_en)
    );
  end

  // Read data select, three cycles after the request
  logic [7:0]  rd_select1_q;
  logic [7:0]  rd_select2_q;
  logic [63:0] rd_data_q;
  logic [63:0] rd_merged;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_select1_q <= '0;
      rd_select2_q <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        rd_select1_q[i] <= rd_en && {rd_src, rd_addr[8:7]} == 3'(i);
      end
      rd_select2_q <= rd_select1_q;
    end
  end

  always_comb begin
    rd_merged = '0;
    for (int i = 0; i < 4; i++) begin
      rd_merged = rd_merged | (oc_rdata[i] & {64{rd_select2_q[i]}}) | (lb_rdata[i] & {64{rd_select2_q[i+4]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rd_select2_q != 8'd0) begin
      rd_data_q <= rd_merged;
    end
  end

  assign ro_rd_data = rd_data_q;
  assign lm_rd_data = rd_data_q;

endmodule
