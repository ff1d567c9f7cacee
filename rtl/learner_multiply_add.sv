// Pipelined multiply-add of the learner

module learner_multiply_add #(
  parameter int WIDTH = 37
) (
  input  logic                    clk,
  input  logic signed [17:0]      multiplicand,
  input  logic signed [17:0]      multiplier,
  input  logic [24:0]             addend,
  output logic signed [WIDTH-1:0] result
);

  localparam int ROWS = 19;
  localparam int LEVELS = 6;
  localparam int FIRST_LEVELS = 3;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Operand registers
  logic [17:0] a_q;
  logic [17:0] b_q;
  logic [24:0] c_q;

  always_ff @(posedge clk) begin
    a_q <= multiplicand;
    b_q <= multiplier;
    c_q <= addend;
  end

  // Partial products with Baugh-Wooley sign handling
  logic [WIDTH-1:0] partial [ROWS];

  always_comb begin
    for (int i = 0; i < 17; i++) begin
      partial[i] = '0;
      for (int j = 0; j < 17; j++) begin
        partial[i][i+j] = a_q[j] & b_q[i];
      end
      partial[i][i+17] = ~(a_q[17] & b_q[i]);
    end
    partial[17] = '0;
    for (int j = 0; j < 17; j++) begin
      partial[17][17+j] = ~(a_q[j] & b_q[17]);
    end
    partial[17][34] = a_q[17] & b_q[17];
    partial[18] = {{(WIDTH-25){1'b0}}, c_q};

    // Add the constant of the sign terms in free bits of row 0
    partial[0][18] = 1'b1;
    partial[0][WIDTH-1:35] = '1;
  end

  // Carry-save levels, registered after FIRST_LEVELS
  logic [WIDTH-1:0] stage1_q [rows_at(FIRST_LEVELS)];
  logic [WIDTH-1:0] stage2_q [2];

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    logic [WIDTH-1:0] level_in [COUNT];
    logic [WIDTH-1:0] level_out [rows_at(level + 1)];

    for (genvar r = 0; r < COUNT; r++) begin : g_in
      if (level == 0) begin : g_partial
        assign level_in[r] = partial[r];
      end else if (level == FIRST_LEVELS) begin : g_registered
        assign level_in[r] = stage1_q[r];
      end else begin : g_direct
        assign level_in[r] = g_level[level-1].level_out[r];
      end
    end

    for (genvar g = 0; g < COUNT / 3; g++) begin : g_csa
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;
      assign x = level_in[3*g];
      assign y = level_in[3*g+1];
      assign z = level_in[3*g+2];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      assign level_out[2*g] = x ^ y ^ z;
      assign level_out[2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
      assign level_out[2*(COUNT/3)+r] = level_in[3*(COUNT/3)+r];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < rows_at(FIRST_LEVELS); r++) begin
      stage1_q[r] <= g_level[FIRST_LEVELS-1].level_out[r];
    end
    stage2_q[0] <= g_level[LEVELS-1].level_out[0];
    stage2_q[1] <= g_level[LEVELS-1].level_out[1];
  end

  // Carry-select add of the two rows
  localparam int LOW = WIDTH / 2;

  logic [LOW:0]         sum_low;
  logic [WIDTH-LOW-1:0] sum_high;
  logic [WIDTH-LOW-1:0] sum_high_carry;

  assign sum_low = {1'b0, stage2_q[0][LOW-1:0]} + {1'b0, stage2_q[1][LOW-1:0]};
  assign sum_high = stage2_q[0][WIDTH-1:LOW] + stage2_q[1][WIDTH-1:LOW];
  assign sum_high_carry = stage2_q[0][WIDTH-1:LOW] + stage2_q[1][WIDTH-1:LOW] + 1'b1;

  always_ff @(posedge clk) begin
    result <= {sum_low[LOW] ? sum_high_carry : sum_high, sum_low[LOW-1:0]};
  end

endmodule
