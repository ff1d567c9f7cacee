// Decimated LMS learner

module learner #(
  parameter int MEMORY_TAPS = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        lrn_start,
  input  logic [3:0]  lrn_set,
  input  logic        lrn_wb,
  input  logic        lrn_clear,
  input  logic [3:0]  lrn_mu,
  input  logic [2:0]  lrn_dshift,
  output logic        lrn_busy,
  input  logic [4:0]  wt_sel,
  input  logic        wt_hi,
  output logic [15:0] wt_rdata,
  output logic        lm_rd_en,
  output logic        lm_rd_src,
  output logic [8:0]  lm_rd_addr,
  input  logic [63:0] lm_rd_data,
  output logic        wb_req,
  output logic [3:0]  wb_set,
  input  logic        wb_grant,
  output logic        wb_op_valid,
  output logic        wb_op_we,
  output logic [3:0]  wb_op_word,
  output logic [31:0] wb_op_wdata,
  input  logic        wb_op_ready,
  input  logic [31:0] wb_rdata,
  input  logic        wb_rvalid
);

  localparam int TAPS = MEMORY_TAPS;
  localparam int TERMS = 3 * TAPS;
  localparam int WIDTH = 37;

  localparam logic [3:0] PHASE_IDLE = 4'd0;
  localparam logic [3:0] PHASE_FETCH = 4'd1;
  localparam logic [3:0] PHASE_POWER2 = 4'd2;
  localparam logic [3:0] PHASE_POWER3 = 4'd3;
  localparam logic [3:0] PHASE_POWER5 = 4'd4;
  localparam logic [3:0] PHASE_DOT = 4'd5;
  localparam logic [3:0] PHASE_ERROR = 4'd6;
  localparam logic [3:0] PHASE_UPDATE = 4'd7;
  localparam logic [3:0] PHASE_GRANT = 4'd8;
  localparam logic [3:0] PHASE_GAIN_READ = 4'd9;
  localparam logic [3:0] PHASE_GAIN_WAIT = 4'd10;
  localparam logic [3:0] PHASE_GAIN2 = 4'd11;
  localparam logic [3:0] PHASE_GAIN4 = 4'd12;
  localparam logic [3:0] PHASE_COEF = 4'd13;
  localparam logic [3:0] PHASE_WRITE = 4'd14;

  localparam logic [3:0] DEST_NONE = 4'd0;
  localparam logic [3:0] DEST_POWER2 = 4'd1;
  localparam logic [3:0] DEST_POWER3 = 4'd2;
  localparam logic [3:0] DEST_POWER5 = 4'd3;
  localparam logic [3:0] DEST_FIRST = 4'd4;
  localparam logic [3:0] DEST_SUM = 4'd5;
  localparam logic [3:0] DEST_UPDATE = 4'd6;
  localparam logic [3:0] DEST_GAIN = 4'd7;
  localparam logic [3:0] DEST_COEF = 4'd8;

  // Learner clock
  logic learn_clk;
  logic busy;
  logic clk_enable;

  assign clk_enable = lrn_start | lrn_clear | busy | rst;

  clock_gate u_learn_gate (
    .clk(clk),
    .enable(clk_enable),
    .test_enable(scan_en),
    .gated_clk(learn_clk)
  );

  // Sequencer state
  logic [3:0]  phase_q;
  logic [4:0]  step_q;
  logic        trib_q;
  logic [10:0] sample_q;
  logic [3:0]  word_q;
  logic [3:0]  set_q;
  logic        writeback_q;
  logic [3:0]  mu_q;
  logic [2:0]  dshift_q;
  logic        wb_req_q;
  logic [4:0]  phase_last;
  logic [11:0] sample_next;
  logic        phase_end;

  assign busy = phase_q != PHASE_IDLE;
  assign lrn_busy = busy;

  // Last step of each phase, once its results are written
  always_comb begin
    case (phase_q)
      PHASE_FETCH: phase_last = 5'(TAPS + 3);
      PHASE_POWER2: phase_last = 5'(TAPS + 3);
      PHASE_POWER3: phase_last = 5'(TAPS + 3);
      PHASE_POWER5: phase_last = 5'(TAPS + 3);
      PHASE_DOT: phase_last = 5'(TERMS + 3);
      PHASE_ERROR: phase_last = 5'd3;
      PHASE_UPDATE: phase_last = 5'(TERMS + 5);
      default: phase_last = 5'd5;
    endcase
  end

  assign phase_end = step_q == phase_last;
  assign sample_next = {1'b0, sample_q} + (12'd1 << dshift_q);

  // Step through the phases
  always_ff @(posedge learn_clk) begin
    if (rst) begin
      phase_q <= PHASE_IDLE;
      step_q <= '0;
      wb_req_q <= 1'b0;
    end else begin
      step_q <= step_q + 5'd1;
      case (phase_q)
        PHASE_IDLE: begin
          step_q <= '0;
          if (lrn_start) begin
            phase_q <= PHASE_FETCH;
            trib_q <= 1'b0;
            sample_q <= 11'(TAPS - 1);
            set_q <= lrn_set;
            writeback_q <= lrn_wb;
            mu_q <= lrn_mu;
            dshift_q <= lrn_dshift;
          end
        end
        PHASE_FETCH, PHASE_POWER2, PHASE_POWER3, PHASE_POWER5, PHASE_DOT, PHASE_ERROR: begin
          if (phase_end) begin
            phase_q <= phase_q + 4'd1;
            step_q <= '0;
          end
        end
        PHASE_UPDATE: begin
          if (phase_end) begin
            step_q <= '0;
            phase_q <= PHASE_FETCH;
            sample_q <= sample_next[10:0];
            if (sample_next[11]) begin
              trib_q <= 1'b1;
              sample_q <= 11'(TAPS - 1);
              if (trib_q && writeback_q) begin
                phase_q <= PHASE_GRANT;
                wb_req_q <= 1'b1;
              end else if (trib_q) begin
                phase_q <= PHASE_IDLE;
              end
            end
          end
        end
        PHASE_GRANT: begin
          step_q <= '0;
          if (wb_grant) begin
            phase_q <= PHASE_GAIN_READ;
          end
        end
        PHASE_GAIN_READ: begin
          step_q <= '0;
          if (wb_op_ready) begin
            phase_q <= PHASE_GAIN_WAIT;
          end
        end
        PHASE_GAIN_WAIT: begin
          step_q <= '0;
          word_q <= '0;
          if (wb_rvalid) begin
            phase_q <= PHASE_GAIN2;
          end
        end
        PHASE_GAIN2, PHASE_GAIN4, PHASE_COEF: begin
          if (phase_end) begin
            phase_q <= phase_q + 4'd1;
            step_q <= '0;
          end
        end
        PHASE_WRITE: begin
          step_q <= '0;
          if (wb_op_ready) begin
            word_q <= word_q + 4'd1;
            phase_q <= PHASE_COEF;
            if (word_q == 4'd8) begin
              phase_q <= PHASE_IDLE;
              wb_req_q <= 1'b0;
            end
          end
        end
        default: begin
          phase_q <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Write-back port
  logic [17:0] gain_q [2];
  logic [15:0] coef_q [2];

  assign wb_req = wb_req_q;
  assign wb_set = set_q;
  assign wb_op_valid = phase_q == PHASE_GAIN_READ || phase_q == PHASE_WRITE;
  assign wb_op_we = phase_q == PHASE_WRITE;
  assign wb_op_word = phase_q == PHASE_WRITE ? word_q + 4'd4 : 4'd13;
  assign wb_op_wdata = {coef_q[1], coef_q[0]};

  always_ff @(posedge learn_clk) begin
    if (phase_q == PHASE_GAIN_WAIT && wb_rvalid) begin
      gain_q[0] <= {6'd0, wb_rdata[11:0]};
      gain_q[1] <= {6'd0, wb_rdata[27:16]};
    end
  end

  // Capture memory reads, three cycles to the data
  logic       fetch_issue;
  logic       fetch_oc;
  logic [10:0] fetch_sample;
  logic [2:0] fetch_byte;
  logic [1:0] fetch_dest [3];
  logic [2:0] fetch_offset [3];
  logic [2:0] fetch_valid_q;

  assign fetch_issue = phase_q == PHASE_FETCH && step_q <= 5'(TAPS);
  assign fetch_oc = step_q == 5'(TAPS);
  assign fetch_sample = fetch_oc ? sample_q : sample_q - 11'(step_q);
  assign fetch_byte = fetch_oc ? {fetch_sample[1], trib_q, fetch_sample[0]} : {trib_q, fetch_sample[1:0]};

  assign lm_rd_en = fetch_issue;
  assign lm_rd_src = !fetch_oc;
  assign lm_rd_addr = fetch_sample[10:2];

  always_ff @(posedge learn_clk) begin
    if (rst) begin
      fetch_valid_q <= '0;
    end else begin
      fetch_valid_q <= {fetch_valid_q[1:0], fetch_issue};
    end
    fetch_dest[0] <= step_q[1:0];
    fetch_offset[0] <= fetch_byte;
    for (int i = 1; i < 3; i++) begin
      fetch_dest[i] <= fetch_dest[i-1];
      fetch_offset[i] <= fetch_offset[i-1];
    end
  end

  // Regressors and error terms
  logic [7:0]  fetch_value;
  logic [17:0] phi_q [TERMS];
  logic [17:0] square_q [TAPS];
  logic [7:0]  target_q;
  logic [20:0] sum_low_q;
  logic [19:0] sum_high_q;
  logic [19:0] difference_q;
  logic [17:0] estimate_q;
  logic [17:0] error_q;

  assign fetch_value = lm_rd_data[8*fetch_offset[2] +: 8];

  // Weights
  logic [23:0] weight [18];
  logic        update_valid_q;
  logic [4:0]  update_index_q;
  logic [24:0] update_delta_q;
  logic [23:0] update_old_q;
  logic [25:0] update_sum;
  logic        update_write_q;
  logic [4:0]  update_target_q;
  logic [23:0] update_new_q;

  assign update_sum = {{2{update_old_q[23]}}, update_old_q} + {update_delta_q[24], update_delta_q};

  always_ff @(posedge learn_clk) begin
    if (rst) begin
      update_write_q <= 1'b0;
    end else begin
      update_write_q <= update_valid_q;
    end
    update_target_q <= update_index_q;
    update_new_q <= saturate24(update_sum);
  end

  for (genvar j = 0; j < 18; j++) begin : g_weight
    if ((j % 9) / 3 < TAPS) begin : g_used
      always_ff @(posedge learn_clk) begin
        if (rst || lrn_clear) begin
          weight[j] <= (j % 9 == 0) ? 24'h100000 : 24'h000000;
        end else if (update_write_q && update_target_q == 5'(j)) begin
          weight[j] <= update_new_q;
        end
      end
    end else begin : g_unused
      assign weight[j] = '0;
    end
  end

  // Weight readback
  logic [23:0] weight_read;

  assign weight_read = wt_sel < 5'd18 ? weight[wt_sel] : 24'd0;
  assign wt_rdata = wt_hi ? {{8{weight_read[23]}}, weight_read[23:16]} : weight_read[15:0];

  // Operand selection
  logic [4:0]  term;
  logic [1:0]  tap;
  logic [4:0]  weight_index;
  logic [4:0]  coef_index;
  logic [1:0]  coef_kind;
  logic        coef_trib;
  logic [23:0] weight_op;
  logic [17:0] weight_scaled;
  logic        issue;
  logic [17:0] operand_a;
  logic [17:0] operand_b;
  logic [24:0] operand_c;
  logic [3:0]  issue_dest;
  logic [4:0]  issue_index;
  logic [17:0] gain2_q [2];
  logic [17:0] gain4_q [2];

  assign term = step_q;
  assign tap = step_q[1:0];
  assign coef_index = {word_q, step_q[0]};
  assign coef_kind = 2'(coef_index % 5'd3);
  assign coef_trib = coef_index >= 5'd9;
  assign weight_index = phase_q == PHASE_COEF ? coef_index : (trib_q ? term + 5'd9 : term);
  assign weight_op = weight[weight_index];
  assign weight_scaled = weight_op[23:6];

  always_comb begin
    issue = 1'b0;
    operand_a = '0;
    operand_b = '0;
    operand_c = '0;
    issue_dest = DEST_NONE;
    issue_index = step_q;
    case (phase_q)
      PHASE_POWER2: begin
        issue = step_q < 5'(TAPS);
        operand_a = phi_q[3*tap];
        operand_b = phi_q[3*tap];
        operand_c = 25'd1 << 14;
        issue_dest = DEST_POWER2;
      end
      PHASE_POWER3: begin
        issue = step_q < 5'(TAPS);
        operand_a = square_q[tap];
        operand_b = phi_q[3*tap];
        operand_c = 25'd1 << 14;
        issue_dest = DEST_POWER3;
      end
      PHASE_POWER5: begin
        issue = step_q < 5'(TAPS);
        operand_a = phi_q[3*tap+1];
        operand_b = square_q[tap];
        operand_c = 25'd1 << 14;
        issue_dest = DEST_POWER5;
      end
      PHASE_DOT: begin
        issue = step_q < 5'(TERMS);
        operand_a = weight_scaled;
        operand_b = phi_q[term];
        operand_c = step_q == 5'd0 ? 25'd1 << 13 : 25'd0;
        issue_dest = step_q == 5'd0 ? DEST_FIRST : DEST_SUM;
      end
      PHASE_UPDATE: begin
        issue = step_q < 5'(TERMS);
        operand_a = error_q;
        operand_b = phi_q[term];
        operand_c = 25'd1 << (5'd9 + 5'(mu_q));
        issue_dest = DEST_UPDATE;
        issue_index = weight_index;
      end
      PHASE_GAIN2: begin
        issue = step_q < 5'd2;
        operand_a = gain_q[step_q[0]];
        operand_b = gain_q[step_q[0]];
        operand_c = 25'd1 << 9;
        issue_dest = DEST_GAIN;
      end
      PHASE_GAIN4: begin
        issue = step_q < 5'd2;
        operand_a = gain2_q[step_q[0]];
        operand_b = gain2_q[step_q[0]];
        operand_c = 25'd1 << 9;
        issue_dest = DEST_GAIN;
        issue_index = {4'd1, step_q[0]};
      end
      PHASE_COEF: begin
        issue = step_q < 5'd2;
        operand_a = weight_scaled;
        case (coef_kind)
          2'd0: begin
            operand_b = 18'd1024;
            operand_c = (25'd1 << 11) + {15'd0, weight_op[5:0], 4'd0};
          end
          2'd1: begin
            operand_b = gain2_q[coef_trib];
            operand_c = 25'd1 << 11;
          end
          default: begin
            operand_b = gain4_q[coef_trib];
            operand_c = 25'd1 << 11;
          end
        endcase
        issue_dest = DEST_COEF;
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  // Multiply-add engine and its destination tags, four cycles to the product
  logic signed [WIDTH-1:0] product;
  logic [3:0] dest_q [4];
  logic [4:0] index_q [4];

  learner_multiply_add #(
    .WIDTH(WIDTH)
  ) u_multiply_add (
    .clk(learn_clk),
    .multiplicand(operand_a),
    .multiplier(operand_b),
    .addend(operand_c),
    .result(product)
  );

  always_ff @(posedge learn_clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        dest_q[i] <= DEST_NONE;
      end
    end else begin
      dest_q[0] <= issue ? issue_dest : DEST_NONE;
      for (int i = 1; i < 4; i++) begin
        dest_q[i] <= dest_q[i-1];
      end
    end
    index_q[0] <= issue_index;
    for (int i = 1; i < 4; i++) begin
      index_q[i] <= index_q[i-1];
    end
  end

  // Results
  logic [17:0] product_q15;
  logic [24:0] product_shifted;
  logic [4:0]  result_index;
  logic [1:0]  result_tap;

  assign product_q15 = product[32:15];
  assign product_shifted = 25'(product >>> (5'd10 + 5'(mu_q)));
  assign result_index = index_q[3];
  assign result_tap = result_index[1:0];

  always_ff @(posedge learn_clk) begin
    if (rst) begin
      update_valid_q <= 1'b0;
    end else begin
      update_valid_q <= dest_q[3] == DEST_UPDATE;
    end

    // Store the fetched samples as Q2.15 values
    if (fetch_valid_q[2]) begin
      if (fetch_dest[2] == 2'(TAPS)) begin
        target_q <= fetch_value;
      end else begin
        phi_q[3*fetch_dest[2]] <= {{2{fetch_value[7]}}, fetch_value, 8'd0};
      end
    end

    case (dest_q[3])
      DEST_POWER2: square_q[result_tap] <= product_q15;
      DEST_POWER3: phi_q[3*result_tap+1] <= product_q15;
      DEST_POWER5: phi_q[3*result_tap+2] <= product_q15;
      DEST_FIRST: begin
        sum_low_q <= {1'b0, product[19:0]};
        sum_high_q <= {{(40-WIDTH){product[WIDTH-1]}}, product[WIDTH-1:20]};
      end
      DEST_SUM: begin
        sum_low_q <= {1'b0, sum_low_q[19:0]} + {1'b0, product[19:0]};
        sum_high_q <= sum_high_q + {{(40-WIDTH){product[WIDTH-1]}}, product[WIDTH-1:20]} + {19'd0, sum_low_q[20]};
      end
      DEST_UPDATE: begin
        update_delta_q <= product_shifted;
        update_old_q <= weight[result_index];
        update_index_q <= result_index;
      end
      DEST_GAIN: begin
        if (result_index[1]) begin
          gain4_q[result_index[0]] <= saturate_unsigned17(product[WIDTH-1:10]);
        end else begin
          gain2_q[result_index[0]] <= product[27:10];
        end
      end
      DEST_COEF: coef_q[result_index[0]] <= saturate16(product[WIDTH-1:12]);
      default: begin
      end
    endcase

    // Form the estimate and the error
    if (phase_q == PHASE_ERROR && step_q == 5'd0) begin
      sum_high_q <= sum_high_q + {19'd0, sum_low_q[20]};
    end
    if (phase_q == PHASE_ERROR && step_q == 5'd1) begin
      estimate_q <= saturate18({sum_high_q, sum_low_q[19:14]});
    end
    if (phase_q == PHASE_ERROR && step_q == 5'd2) begin
      difference_q <= {{4{target_q[7]}}, target_q, 8'd0} - {{2{estimate_q[17]}}, estimate_q};
    end
    if (phase_q == PHASE_ERROR && step_q == 5'd3) begin
      error_q <= saturate18({{6{difference_q[19]}}, difference_q});
    end
  end

  // Saturation helpers
  function automatic logic [23:0] saturate24(input logic [25:0] value);
    if (value[25:23] != {3{value[25]}}) begin
      return value[25] ? 24'h800000 : 24'h7FFFFF;
    end
    return value[23:0];
  endfunction

  function automatic logic [17:0] saturate18(input logic [25:0] value);
    if (value[25:17] != {9{value[25]}}) begin
      return value[25] ? 18'h20000 : 18'h1FFFF;
    end
    return value[17:0];
  endfunction

  function automatic logic [15:0] saturate16(input logic [24:0] value);
    if (value[24:15] != {10{value[24]}}) begin
      return value[24] ? 16'h8000 : 16'h7FFF;
    end
    return value[15:0];
  endfunction

  function automatic logic [17:0] saturate_unsigned17(input logic [26:0] value);
    if (value[26:17] != 10'd0) begin
      return 18'h1FFFF;
    end
    return value[17:0];
  endfunction

endmodule
