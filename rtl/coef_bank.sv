// Coefficient bank

module coef_bank #(
  parameter int MEMORY_TAPS = 2
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 swap_issue,
  input  logic                                 swap_strobe,
  input  logic                                 shadow_we,
  input  logic [3:0]                           shadow_word,
  input  logic [31:0]                          shadow_wdata,
  output logic [1:0][3:0][11:0]                fir_taps,
  output logic [1:0][MEMORY_TAPS-1:0][15:0]    coef_a1,
  output logic [1:0][MEMORY_TAPS-1:0][15:0]    coef_a3,
  output logic [1:0][MEMORY_TAPS-1:0][15:0]    coef_a5,
  output logic [1:0][11:0]                     gain
);

  // Shadow bank clock
  logic shadow_clk;

  clock_gate shadow_clock_gate (
    .clk         (clk),
    .enable      (shadow_we | rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // Shadow bank
  logic [1:0][3:0][11:0]                 shadow_fir;
  logic [1:0][MEMORY_TAPS-1:0][2:0][15:0] shadow_poly;
  logic [1:0][11:0]                      shadow_gain;

  // Decode the word without shadow_we, because the gated clock only runs
  // when shadow_we or rst is high.
  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow_fir <= '0;
      shadow_poly <= '0;
      for (int t = 0; t < 2; t++) begin
        shadow_fir[t][0] <= 12'd1024;
        shadow_poly[t][0][0] <= 16'd4096;
        shadow_gain[t] <= 12'd1024;
      end
    end else begin
      for (int t = 0; t < 2; t++) begin
        for (int k = 0; k < 4; k++) begin
          if (shadow_word == 4'(2 * t + k / 2))
            shadow_fir[t][k] <= shadow_wdata[16 * (k % 2) +: 12];
        end
        for (int m = 0; m < MEMORY_TAPS; m++) begin
          for (int k = 0; k < 3; k++) begin
            if (shadow_word == 4'(4 + (9 * t + 3 * m + k) / 2))
              shadow_poly[t][m][k] <= shadow_wdata[16 * ((9 * t + 3 * m + k) % 2) +: 16];
          end
        end
      end
      if (shadow_word == 4'd13) begin
        shadow_gain[0] <= shadow_wdata[11:0];
        shadow_gain[1] <= shadow_wdata[27:16];
      end
    end
  end

  // Strobe delay line, one load flop per tributary at stage 7
  logic [2:1]  strobe_early;
  logic [1:0]  stage7_load;
  logic [10:4] strobe_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_early <= '0;
      stage7_load <= '0;
      strobe_late <= '0;
    end else begin
      strobe_early <= {strobe_early[1], swap_strobe};
      stage7_load <= {2{strobe_early[2]}};
      strobe_late <= {strobe_late[9:4], stage7_load[0]};
    end
  end

  // Active copies load from the shadow bank in every reset cycle. The shadow
  // bank holds the identity set from the first reset edge on, and rst lasts
  // at least two edges, so the active copies end the reset as identity too.

  // FIR group at stage 3
  // Load the taps on the edge before the strobe cycle, as stage 3 of the first new slot runs in
  // that cycle. No shadow FIR word is written on that edge, because the store issues a swap only
  // after its load has ended, so the taps come straight from a register.
  always_ff @(posedge clk) begin
    if (swap_issue | rst)
      fir_taps <= shadow_fir;
  end

  // Polynomial and gain groups at stages 7, 9 and 14
  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (stage7_load[t] | rst) begin
        for (int m = 0; m < MEMORY_TAPS; m++) begin
          coef_a3[t][m] <= shadow_poly[t][m][1];
          coef_a5[t][m] <= shadow_poly[t][m][2];
        end
      end
    end
    if (strobe_late[5] | rst) begin
      for (int t = 0; t < 2; t++) begin
        for (int m = 0; m < MEMORY_TAPS; m++)
          coef_a1[t][m] <= shadow_poly[t][m][0];
      end
    end
    if (strobe_late[10] | rst)
      gain <= shadow_gain;
  end

endmodule
