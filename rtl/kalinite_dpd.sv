// Kalinite-DPD top

module kalinite_dpd #(
  parameter int MEMORY_TAPS = 1
) (
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic [39:0] samp_data,
  input  logic        samp_type,
  output logic [31:0] dac_code,
  input  logic        clk_obs,
  input  logic        rst_obs_n,
  input  logic [63:0] obs_data,
  output logic [31:0] stat_data,
  output logic        stat_valid,
  input  logic        stat_ready,
  input  logic        clk_scan,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // derive clocks and resets
  logic dsp_clk;
  logic obs_clk;
  logic rst_dsp;
  logic rst_obs;

  clock_mux u_dsp_clock_mux (
    .clk_func  (clk_dsp),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (dsp_clk)
  );

  clock_mux u_obs_clock_mux (
    .clk_func  (clk_obs),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (obs_clk)
  );

  reset_sync u_dsp_reset_sync (
    .clk   (dsp_clk),
    .rst_n (rst_dsp_n),
    .rst   (rst_dsp)
  );

  reset_sync u_obs_reset_sync (
    .clk   (obs_clk),
    .rst_n (rst_obs_n),
    .rst   (rst_obs)
  );

  assign scan_out = 16'd0;

  // declare the datapath nets
  logic [39:0] pf_sample;
  logic        swap_issue;
  logic        swap_strobe;
  logic        shadow_we;
  logic [3:0]  shadow_word;
  logic [31:0] shadow_wdata;

  // link packet filter and coefficient store
  logic        cs_store_write;
  logic        cs_store_read;
  logic        cs_load;
  logic        cs_swap;
  logic [7:0]  cs_address;
  logic [31:0] cs_wdata;
  logic [3:0]  cs_set;
  logic        cs_refuse_busy;
  logic        cs_refuse_in_use;
  logic [31:0] cs_rdata;
  logic        cs_load_pending;
  logic        cs_swap_pending;
  logic        cs_active_valid;
  logic [3:0]  cs_active_set;

  // link packet filter and capture
  logic        cap_start;
  logic [11:0] delay;
  logic        delay_write;
  logic        cap_ready;
  logic        cap_busy;
  logic        cap_valid;
  logic        cap_abort;
  logic        cnt_synced;
  logic        cal_valid;
  logic        obs_in_reset;
  logic        ro_rd_en;
  logic        ro_rd_src;
  logic [8:0]  ro_rd_addr;
  logic [63:0] ro_rd_data;

  // link packet filter and learner
  logic        lrn_start;
  logic [3:0]  lrn_set;
  logic        lrn_wb;
  logic        lrn_clear;
  logic [3:0]  lrn_mu;
  logic [2:0]  lrn_dshift;
  logic        lrn_busy;
  logic [4:0]  wt_sel;
  logic        wt_hi;
  logic [15:0] wt_rdata;

  // link learner and capture memories
  logic        lm_rd_en;
  logic        lm_rd_src;
  logic [8:0]  lm_rd_addr;
  logic [63:0] lm_rd_data;

  // link the learner write-back
  logic        wb_req;
  logic [3:0]  wb_set;
  logic        wb_grant;
  logic        wb_op_valid;
  logic        wb_op_we;
  logic [3:0]  wb_op_word;
  logic [31:0] wb_op_wdata;
  logic        wb_op_ready;
  logic [31:0] wb_rdata;
  logic        wb_rvalid;

  packet_filter #(
    .MEMORY_TAPS (MEMORY_TAPS)
  ) u_packet_filter (
    .clk              (dsp_clk),
    .rst              (rst_dsp),
    .scan_en          (scan_en),
    .samp_data        (samp_data),
    .samp_type        (samp_type),
    .pf_sample        (pf_sample),
    .stat_data        (stat_data),
    .stat_valid       (stat_valid),
    .stat_ready       (stat_ready),
    .cs_store_write   (cs_store_write),
    .cs_store_read    (cs_store_read),
    .cs_load          (cs_load),
    .cs_swap          (cs_swap),
    .cs_address       (cs_address),
    .cs_wdata         (cs_wdata),
    .cs_set           (cs_set),
    .cs_refuse_busy   (cs_refuse_busy),
    .cs_refuse_in_use (cs_refuse_in_use),
    .cs_rdata         (cs_rdata),
    .cs_load_pending  (cs_load_pending),
    .cs_swap_pending  (cs_swap_pending),
    .cs_active_valid  (cs_active_valid),
    .cs_active_set    (cs_active_set),
    .cap_start        (cap_start),
    .delay            (delay),
    .delay_write      (delay_write),
    .cap_ready        (cap_ready),
    .cap_busy         (cap_busy),
    .cap_valid        (cap_valid),
    .cap_abort        (cap_abort),
    .cnt_synced       (cnt_synced),
    .cal_valid        (cal_valid),
    .obs_in_reset     (obs_in_reset),
    .ro_rd_en         (ro_rd_en),
    .ro_rd_src        (ro_rd_src),
    .ro_rd_addr       (ro_rd_addr),
    .ro_rd_data       (ro_rd_data),
    .lrn_start        (lrn_start),
    .lrn_set          (lrn_set),
    .lrn_wb           (lrn_wb),
    .lrn_clear        (lrn_clear),
    .lrn_mu           (lrn_mu),
    .lrn_dshift       (lrn_dshift),
    .lrn_busy         (lrn_busy),
    .wt_sel           (wt_sel),
    .wt_hi            (wt_hi),
    .wt_rdata         (wt_rdata)
  );

  coef_store u_coef_store (
    .clk             (dsp_clk),
    .rst             (rst_dsp),
    .scan_en         (scan_en),
    .cmd_store_write (cs_store_write),
    .cmd_store_read  (cs_store_read),
    .cmd_load        (cs_load),
    .cmd_swap        (cs_swap),
    .cmd_address     (cs_address),
    .cmd_wdata       (cs_wdata),
    .cmd_set         (cs_set),
    .refuse_busy     (cs_refuse_busy),
    .refuse_in_use   (cs_refuse_in_use),
    .store_rdata     (cs_rdata),
    .load_pending    (cs_load_pending),
    .swap_pending    (cs_swap_pending),
    .active_valid    (cs_active_valid),
    .active_set      (cs_active_set),
    .shadow_we       (shadow_we),
    .shadow_word     (shadow_word),
    .shadow_wdata    (shadow_wdata),
    .swap_issue      (swap_issue),
    .swap_strobe     (swap_strobe),
    .wb_req          (wb_req),
    .wb_set          (wb_set),
    .wb_grant        (wb_grant),
    .wb_op_valid     (wb_op_valid),
    .wb_op_we        (wb_op_we),
    .wb_op_word      (wb_op_word),
    .wb_op_wdata     (wb_op_wdata),
    .wb_op_ready     (wb_op_ready),
    .wb_rdata        (wb_rdata),
    .wb_rvalid       (wb_rvalid)
  );

  predistorter #(
    .MEMORY_TAPS (MEMORY_TAPS)
  ) u_predistorter (
    .clk          (dsp_clk),
    .rst          (rst_dsp),
    .scan_en      (scan_en),
    .pf_sample    (pf_sample),
    .swap_issue   (swap_issue),
    .swap_strobe  (swap_strobe),
    .shadow_we    (shadow_we),
    .shadow_word  (shadow_word),
    .shadow_wdata (shadow_wdata),
    .dac_code     (dac_code)
  );

  capture u_capture (
    .clk          (dsp_clk),
    .rst          (rst_dsp),
    .obs_clk      (obs_clk),
    .obs_rst      (rst_obs),
    .obs_data     (obs_data),
    .scan_en      (scan_en),
    .dac_code     (dac_code),
    .cap_start    (cap_start),
    .delay        (delay),
    .delay_write  (delay_write),
    .cap_ready    (cap_ready),
    .cap_busy     (cap_busy),
    .cap_valid    (cap_valid),
    .cap_abort    (cap_abort),
    .cnt_synced   (cnt_synced),
    .cal_valid    (cal_valid),
    .obs_in_reset (obs_in_reset),
    .ro_rd_en     (ro_rd_en),
    .ro_rd_src    (ro_rd_src),
    .ro_rd_addr   (ro_rd_addr),
    .ro_rd_data   (ro_rd_data),
    .lm_rd_en     (lm_rd_en),
    .lm_rd_src    (lm_rd_src),
    .lm_rd_addr   (lm_rd_addr),
    .lm_rd_data   (lm_rd_data)
  );

  learner #(
    .MEMORY_TAPS (MEMORY_TAPS)
  ) u_learner (
    .clk         (dsp_clk),
    .rst         (rst_dsp),
    .scan_en     (scan_en),
    .lrn_start   (lrn_start),
    .lrn_set     (lrn_set),
    .lrn_wb      (lrn_wb),
    .lrn_clear   (lrn_clear),
    .lrn_mu      (lrn_mu),
    .lrn_dshift  (lrn_dshift),
    .lrn_busy    (lrn_busy),
    .wt_sel      (wt_sel),
    .wt_hi       (wt_hi),
    .wt_rdata    (wt_rdata),
    .lm_rd_en    (lm_rd_en),
    .lm_rd_src   (lm_rd_src),
    .lm_rd_addr  (lm_rd_addr),
    .lm_rd_data  (lm_rd_data),
    .wb_req      (wb_req),
    .wb_set      (wb_set),
    .wb_grant    (wb_grant),
    .wb_op_valid (wb_op_valid),
    .wb_op_we    (wb_op_we),
    .wb_op_word  (wb_op_word),
    .wb_op_wdata (wb_op_wdata),
    .wb_op_ready (wb_op_ready),
    .wb_rdata    (wb_rdata),
    .wb_rvalid   (wb_rvalid)
  );

endmodule
