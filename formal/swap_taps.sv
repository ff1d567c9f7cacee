// Swap issue against shadow FIR writes

module swap_taps_check (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cmd_store_write,
  input  logic        cmd_store_read,
  input  logic        cmd_load,
  input  logic        cmd_swap,
  input  logic [7:0]  cmd_address,
  input  logic [31:0] cmd_wdata,
  input  logic [3:0]  cmd_set,
  input  logic        wb_req,
  input  logic [3:0]  wb_set,
  input  logic        wb_op_valid,
  input  logic        wb_op_we,
  input  logic [3:0]  wb_op_word,
  input  logic [31:0] wb_op_wdata
);

  logic        swap_issue;
  logic        shadow_we;
  logic [3:0]  shadow_word;
  logic        started = 1'b0;

  coef_store u_store (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cmd_store_write (cmd_store_write),
    .cmd_store_read  (cmd_store_read),
    .cmd_load        (cmd_load),
    .cmd_swap        (cmd_swap),
    .cmd_address     (cmd_address),
    .cmd_wdata       (cmd_wdata),
    .cmd_set         (cmd_set),
    .refuse_busy     (),
    .refuse_in_use   (),
    .store_rdata     (),
    .load_pending    (),
    .swap_pending    (),
    .active_valid    (),
    .active_set      (),
    .shadow_we       (shadow_we),
    .shadow_word     (shadow_word),
    .shadow_wdata    (),
    .swap_issue      (swap_issue),
    .swap_strobe     (),
    .wb_req          (wb_req),
    .wb_set          (wb_set),
    .wb_grant        (),
    .wb_op_valid     (wb_op_valid),
    .wb_op_we        (wb_op_we),
    .wb_op_word      (wb_op_word),
    .wb_op_wdata     (wb_op_wdata),
    .wb_op_ready     (),
    .wb_rdata        (),
    .wb_rvalid       ()
  );

  // Start from a reset cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (rst);
  end

  // Check that no FIR word of the shadow bank is written on the edge that ends a swap issue cycle
  always_comb begin
    if (started && !rst && swap_issue)
      assert (!(shadow_we && shadow_word < 4'd4));
  end

endmodule
