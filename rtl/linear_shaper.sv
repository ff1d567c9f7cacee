// Linear shaper

module linear_shaper (
  input  logic             clk,
  input  logic [1:0][9:0]  samples,
  input  logic [3:0][11:0] taps,
  output logic [1:0][11:0] shaped
);

  localparam int ROWS = 25;
  localparam int WIDTH = 24;
  localparam int LEVELS = 7;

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

  // Input history
  logic [1:0][9:0] last_slot;
  logic [9:0]      older_odd;

  // No reset is needed, as after reset the identity taps ignore the history
  // until the zero samples of the discarded slots have filled it.
  always_ff @(posedge clk) begin
    last_slot <= samples;
    older_odd <= last_slot[1];
  end

  // Sample windows, newest first
  logic [1:0][3:0][9:0] window;

  assign window[0] = {older_odd, last_slot[0], last_slot[1], samples[0]};
  assign window[1] = {last_slot[0], last_slot[1], samples[0], samples[1]};

  // Stage 3 products and rounding offset as two rows, radix-4 Booth digits of the samples
  pair_t rows3 [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      rows_t            rows;
      logic [WIDTH-1:0] constant;
      logic [10:0]      digit_bits;
      logic             one;
      logic             two;
      logic             negative;
      logic             magnitude;
      logic             product_bit;
      rows = '0;
      constant = WIDTH'(128);
      for (int tap = 0; tap < 4; tap++) begin
        digit_bits = {window[lane][tap], 1'b0};
        for (int i = 0; i < 5; i++) begin
          one = digit_bits[2 * i + 1] ^ digit_bits[2 * i];
          two = (digit_bits[2 * i + 2] ^ digit_bits[2 * i + 1]) & ~one;
          negative = digit_bits[2 * i + 2];
          for (int j = 0; j < 13; j++) begin
            magnitude = (one & taps[tap][j < 12 ? j : 11]) | (two & (j > 0 ? taps[tap][j - 1] : 1'b0));
            product_bit = magnitude ^ negative;
            if (j == 12) begin
              rows[5 * tap + i][2 * i + j] = ~product_bit;
              constant = constant - (WIDTH'(1) << (2 * i + j));
            end else begin
              rows[5 * tap + i][2 * i + j] = product_bit;
            end
          end
          if (i < 4)
            rows[5 * tap + i + 1][2 * i] = negative;
          else
            rows[20 + tap][8] = negative;
        end
      end
      rows[24] = constant;
      rows3[lane] = reduce(rows, 25);
    end
  end

  pair_t sum_rows [2];

  always_ff @(posedge clk) begin
    sum_rows <= rows3;
  end

  // Stage 4 add, round and saturate
  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    logic [WIDTH-1:0] total;
    logic [15:0]      rounded;
    logic             overflow;

    assign total = sum_rows[lane][0] + sum_rows[lane][1];
    assign rounded = total[23:8];
    assign overflow = (rounded[15:11] != {5{rounded[15]}});

    always_ff @(posedge clk) begin
      if (overflow)
        shaped[lane] <= {rounded[15], {11{~rounded[15]}}};
      else
        shaped[lane] <= rounded[11:0];
    end
  end

endmodule
