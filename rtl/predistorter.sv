// Memory polynomial predistorter

module predistorter #(
  parameter int MEMORY_TAPS = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [39:0] pf_sample,
  input  logic        swap_issue,
  input  logic        swap_strobe,
  input  logic        shadow_we,
  input  logic [3:0]  shadow_word,
  input  logic [31:0] shadow_wdata,
  output logic [31:0] dac_code
);

  localparam int ROWS = 12;
  localparam int WIDTH = 33;
  localparam int LEVELS = 5;

  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;
  typedef logic [1:0][WIDTH-1:0] pair_t;

  // Reduce rows to a sum row and a carry row
  function automatic pair_t reduce(input rows_t rows, input int count);
    rows_t next;
    int kept;
    for (int level = 0; level < LEVELS; level++) begin
      next = '0;
      kept = 0;
      for (int group = 0; group < ROWS / 3; group++) begin
        if (3 * group + 2 < count) begin
          next[kept] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
          next[kept + 1] = ((rows[3 * group] & rows[3 * group + 1])
                            | (rows[3 * group + 2] & (rows[3 * group] | rows[3 * group + 1]))) << 1;
          kept = kept + 2;
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        if (row >= 3 * (count / 3) && row < count) begin
          next[kept] = rows[row];
          kept = kept + 1;
        end
      end
      rows = next;
      count = kept;
    end
    return {rows[1], rows[0]};
  endfunction

  // Form a * b + addend + offset as two rows, one row per radix-4 Booth digit of b
  function automatic pair_t multiply_add(
    input logic [WIDTH-1:0] a,
    input int               a_width,
    input bit               a_signed,
    input logic [WIDTH-1:0] b,
    input int               b_width,
    input bit               b_signed,
    input logic [WIDTH-1:0] addend,
    input bit               has_addend,
    input logic [WIDTH-1:0] offset
  );
    rows_t            rows;
    logic [WIDTH-1:0] constant;
    logic [WIDTH:0]   a_extended;
    logic [WIDTH+1:0] b_extended;
    logic             one;
    logic             two;
    logic             negative;
    logic             magnitude;
    logic             product_bit;
    logic             last_negative;
    int               digits;
    int               row_width;
    int               count;

    // Extend operands, b_extended[0] is the bit below b
    a_extended = '0;
    for (int j = 0; j <= WIDTH; j++) begin
      if (j < a_width)
        a_extended[j] = a[j];
      else if (a_signed)
        a_extended[j] = a[a_width - 1];
    end
    b_extended = '0;
    for (int k = 0; k <= WIDTH; k++) begin
      if (k < b_width)
        b_extended[k + 1] = b[k];
      else if (b_signed)
        b_extended[k + 1] = b[b_width - 1];
    end
    digits = (b_width + (b_signed ? 0 : 1) + 1) / 2;
    row_width = a_width + (a_signed ? 0 : 1) + 1;

    // Partial product rows with inverted sign bits
    rows = '0;
    constant = offset;
    last_negative = 1'b0;
    for (int i = 0; i < ROWS; i++) begin
      if (i < digits) begin
        one = b_extended[2 * i + 1] ^ b_extended[2 * i];
        two = (b_extended[2 * i + 2] ^ b_extended[2 * i + 1]) & ~one;
        negative = b_extended[2 * i + 2];
        for (int j = 0; j <= WIDTH; j++) begin
          if (j < row_width && 2 * i + j < WIDTH) begin
            magnitude = (one & a_extended[j]) | (two & (j > 0 ? a_extended[j - 1] : 1'b0));
            product_bit = magnitude ^ negative;
            if (j == row_width - 1) begin
              rows[i][2 * i + j] = ~product_bit;
              constant = constant - (WIDTH'(1) << (2 * i + j));
            end else begin
              rows[i][2 * i + j] = product_bit;
            end
          end
        end
        if (i < digits - 1)
          rows[i + 1][2 * i] = negative;
        else
          last_negative = negative;
      end
    end

    // Last negation bit, addend and constant
    count = digits;
    if (b_signed) begin
      rows[count][2 * (digits - 1)] = last_negative;
      count = count + 1;
    end
    if (has_addend) begin
      rows[count] = addend;
      count = count + 1;
    end
    rows[count] = constant;
    return reduce(rows, count + 1);
  endfunction

  // Coefficients
  logic [1:0][3:0][11:0]             fir_taps;
  logic [1:0][MEMORY_TAPS-1:0][15:0] coef_a1;
  logic [1:0][MEMORY_TAPS-1:0][15:0] coef_a3;
  logic [1:0][MEMORY_TAPS-1:0][15:0] coef_a5;
  logic [1:0][11:0]                  gain;

  coef_bank #(
    .MEMORY_TAPS (MEMORY_TAPS)
  ) bank (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .swap_issue   (swap_issue),
    .swap_strobe  (swap_strobe),
    .shadow_we    (shadow_we),
    .shadow_word  (shadow_word),
    .shadow_wdata (shadow_wdata),
    .fir_taps     (fir_taps),
    .coef_a1      (coef_a1),
    .coef_a3      (coef_a3),
    .coef_a5      (coef_a5),
    .gain         (gain)
  );

  // Per tributary datapath
  for (genvar t = 0; t < 2; t++) begin : tributary

    // Stages 3 and 4 shaper
    logic [1:0][11:0] shaped4;

    linear_shaper shaper (
      .clk     (clk),
      .samples (pf_sample[20 * t +: 20]),
      .taps    (fir_taps[t]),
      .shaped  (shaped4)
    );

    // Stage 5 square rows
    pair_t            square_rows [2];
    logic [1:0][22:0] square_sum5;
    logic [1:0][22:0] square_carry5;
    logic [1:0][11:0] shaped5;

    always_comb begin
      for (int lane = 0; lane < 2; lane++)
        square_rows[lane] = multiply_add(WIDTH'(shaped4[lane]), 12, 1'b1, WIDTH'(shaped4[lane]), 12, 1'b1,
                                         '0, 1'b0, WIDTH'(64));
    end

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 2; lane++) begin
        square_sum5[lane] <= square_rows[lane][0][22:0];
        square_carry5[lane] <= square_rows[lane][1][22:0];
      end
      shaped5 <= shaped4;
    end

    // Stage 6 square add
    logic [1:0][15:0] square6;
    logic [1:0][15:0] square6_last;
    logic [1:0][11:0] shaped6;

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 2; lane++) begin
        logic [22:0] total;
        total = square_sum5[lane] + square_carry5[lane];
        square6[lane] <= total[22:7];
      end
      square6_last <= square6;
      shaped6 <= shaped5;
    end

    // Memory tap windows, index 2 + lane - tap, oldest sample at 0
    logic [3:0][15:0] square6_window;

    assign square6_window = {square6, square6_last};

    // Stage 7 a5 * s + a3 rows
    pair_t                             t_rows [2][MEMORY_TAPS];
    logic [1:0][MEMORY_TAPS-1:0][31:0] t_sum7;
    logic [1:0][MEMORY_TAPS-1:0][31:0] t_carry7;
    logic [1:0][15:0]                  square7;
    logic [1:0][11:0]                  shaped7;

    always_comb begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int m = 0; m < MEMORY_TAPS; m++) begin
          t_rows[lane][m] = multiply_add(WIDTH'($signed(coef_a5[t][m])), 16, 1'b1,
                                         WIDTH'(square6_window[2 + lane - m]), 16, 1'b0,
                                         {{2{coef_a3[t][m][15]}}, coef_a3[t][m], 1'b1, 14'd0}, 1'b1, '0);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int m = 0; m < MEMORY_TAPS; m++) begin
          t_sum7[lane][m] <= t_rows[lane][m][0][31:0];
          t_carry7[lane][m] <= t_rows[lane][m][1][31:0];
        end
      end
      square7 <= square6;
      shaped7 <= shaped6;
    end

    // Stage 8 t add. As t lies in [-65536, 65534], sat18 never acts and is left out.
    logic [1:0][MEMORY_TAPS-1:0][16:0] t8;
    logic [1:0][15:0]                  square8;
    logic [1:0][15:0]                  square8_last;
    logic [1:0][11:0]                  shaped8;

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int m = 0; m < MEMORY_TAPS; m++) begin
          logic [31:0] total;
          total = t_sum7[lane][m] + t_carry7[lane][m];
          t8[lane][m] <= total[31:15];
        end
      end
      square8 <= square7;
      square8_last <= square8;
      shaped8 <= shaped7;
    end

    logic [3:0][15:0] square8_window;

    assign square8_window = {square8, square8_last};

    // Stage 9 t * s + a1 rows
    pair_t                             u_rows [2][MEMORY_TAPS];
    logic [1:0][MEMORY_TAPS-1:0][32:0] u_sum9;
    logic [1:0][MEMORY_TAPS-1:0][32:0] u_carry9;
    logic [1:0][11:0]                  shaped9;

    always_comb begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int m = 0; m < MEMORY_TAPS; m++) begin
          u_rows[lane][m] = multiply_add(WIDTH'($signed(t8[lane][m])), 17, 1'b1,
                                         WIDTH'(square8_window[2 + lane - m]), 16, 1'b0,
                                         {{2{coef_a1[t][m][15]}}, coef_a1[t][m], 1'b1, 14'd0}, 1'b1, '0);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int m = 0; m < MEMORY_TAPS; m++) begin
          u_sum9[lane][m] <= u_rows[lane][m][0];
          u_carry9[lane][m] <= u_rows[lane][m][1];
        end
      end
      shaped9 <= shaped8;
    end

    // Stage 10 u add. As u lies in [-98304, 98301], sat18 never acts and is left out.
    logic [1:0][MEMORY_TAPS-1:0][17:0] u10;
    logic [1:0][11:0]                  shaped10;
    logic [1:0][11:0]                  shaped10_last;

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int m = 0; m < MEMORY_TAPS; m++) begin
          logic [32:0] total;
          total = u_sum9[lane][m] + u_carry9[lane][m];
          u10[lane][m] <= total[32:15];
        end
      end
      shaped10 <= shaped9;
      shaped10_last <= shaped10;
    end

    logic [3:0][11:0] shaped10_window;

    assign shaped10_window = {shaped10, shaped10_last};

    // Stage 11 u * x rows
    pair_t                             p_rows [2][MEMORY_TAPS];
    logic [1:0][MEMORY_TAPS-1:0][28:0] p_sum11;
    logic [1:0][MEMORY_TAPS-1:0][28:0] p_carry11;

    always_comb begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int m = 0; m < MEMORY_TAPS; m++) begin
          p_rows[lane][m] = multiply_add(WIDTH'($signed(u10[lane][m])), 18, 1'b1,
                                         WIDTH'($signed(shaped10_window[2 + lane - m])), 12, 1'b1,
                                         '0, 1'b0, WIDTH'(128));
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int m = 0; m < MEMORY_TAPS; m++) begin
          p_sum11[lane][m] <= p_rows[lane][m][0][28:0];
          p_carry11[lane][m] <= p_rows[lane][m][1][28:0];
        end
      end
    end

    // Stage 12 p add, round and saturate
    logic [1:0][MEMORY_TAPS-1:0][19:0] p12;

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int m = 0; m < MEMORY_TAPS; m++) begin
          logic [28:0] total;
          total = p_sum11[lane][m] + p_carry11[lane][m];
          if (total[28:27] == 2'b01)
            p12[lane][m] <= 20'h7FFFF;
          else if (total[28:27] == 2'b10)
            p12[lane][m] <= 20'h80000;
          else
            p12[lane][m] <= total[27:8];
        end
      end
    end

    // Stage 13 tap sum and saturate
    logic [1:0][19:0] y13;

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 2; lane++) begin
        logic [21:0] total;
        total = '0;
        for (int m = 0; m < MEMORY_TAPS; m++)
          total = total + 22'($signed(p12[lane][m]));
        if (total[21:19] != {3{total[21]}})
          y13[lane] <= {total[21], {19{~total[21]}}};
        else
          y13[lane] <= total[19:0];
      end
    end

    // Stage 14 gain rows
    pair_t            gain_rows [2];
    logic [1:0][31:0] gain_sum14;
    logic [1:0][31:0] gain_carry14;

    always_comb begin
      for (int lane = 0; lane < 2; lane++)
        gain_rows[lane] = multiply_add(WIDTH'($signed(y13[lane])), 20, 1'b1, WIDTH'(gain[t]), 12, 1'b0,
                                       '0, 1'b0, WIDTH'(1 << 17));
    end

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 2; lane++) begin
        gain_sum14[lane] <= gain_rows[lane][0][31:0];
        gain_carry14[lane] <= gain_rows[lane][1][31:0];
      end
    end

    // Stage 15 gain add, round and saturate
    logic [1:0][7:0] codes15;

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 2; lane++) begin
        logic [31:0] total;
        total = gain_sum14[lane] + gain_carry14[lane];
        if (total[31:25] != {7{total[31]}})
          codes15[lane] <= {total[31], {7{~total[31]}}};
        else
          codes15[lane] <= total[25:18];
      end
    end

  end

  logic [31:0] codes;

  assign codes = {tributary[1].codes15, tributary[0].codes15};

  // Hold dac_code at 0 for 15 cycles after reset. Slots from before reset are
  // still in the pipeline, and the codes of the discarded slots are 0 anyway.
  logic [3:0] warm_up;

  always_ff @(posedge clk) begin
    if (rst)
      warm_up <= '0;
    else if (warm_up != 4'd15)
      warm_up <= warm_up + 4'd1;
  end

  // Stage 16 output register
  always_ff @(posedge clk) begin
    if (rst || warm_up != 4'd15)
      dac_code <= '0;
    else
      dac_code <= codes;
  end

endmodule
