// Coefficient store sequencer

module coef_store (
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
  output logic        refuse_busy,
  output logic        refuse_in_use,
  output logic [31:0] store_rdata,

  output logic        load_pending,
  output logic        swap_pending,
  output logic        active_valid,
  output logic [3:0]  active_set,

  output logic        shadow_we,
  output logic [3:0]  shadow_word,
  output logic [31:0] shadow_wdata,
  output logic        swap_issue,
  output logic        swap_strobe,

  input  logic        wb_req,
  input  logic [3:0]  wb_set,
  output logic        wb_grant,
  input  logic        wb_op_valid,
  input  logic        wb_op_we,
  input  logic [3:0]  wb_op_word,
  input  logic [31:0] wb_op_wdata,
  output logic        wb_op_ready,
  output logic [31:0] wb_rdata,
  output logic        wb_rvalid
);

  logic       load_act;
  logic [3:0] load_set;
  logic [3:0] load_rd;
  logic       load_wait;
  logic [3:0] load_wait_set;
  logic       swap_wait;
  logic       swap_first;
  logic [3:0] strobe_hold;
  logic       wb_act;
  logic [3:0] wb_act_set;
  logic       shadow_valid;
  logic [3:0] shadow_set;

  logic       ram_ce;
  logic       ram_we;
  logic [7:0] ram_address;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;

  logic       load_read_p1;
  logic [3:0] load_word_p1;
  logic       wb_read_p1;

  // take the command (step 1)
  logic in_use;
  logic port_write;
  logic port_read;
  logic load_accept;
  logic swap_accept;
  logic load_wait_1;
  logic [3:0] load_wait_set_1;
  logic swap_wait_1;
  logic swap_first_1;

  assign in_use = (load_act && cmd_address[7:4] == load_set) || (wb_act && cmd_address[7:4] == wb_act_set);
  assign refuse_in_use = cmd_store_write && in_use;
  assign refuse_busy = (cmd_load && load_wait) || (cmd_swap && swap_wait);
  assign port_write = cmd_store_write && !in_use;
  assign port_read = cmd_store_read;
  assign load_accept = cmd_load && !load_wait;
  assign swap_accept = cmd_swap && !swap_wait;

  assign load_wait_1 = load_wait || load_accept;
  assign load_wait_set_1 = load_accept ? cmd_set : load_wait_set;
  assign swap_wait_1 = swap_wait || swap_accept;

  always_comb begin
    swap_first_1 = swap_first;
    if (load_accept) begin
      swap_first_1 = swap_wait;
    end
    if (swap_accept) begin
      swap_first_1 = !load_wait;
    end
  end

  // issue the swap (step 2)
  logic swap_wait_2;

  assign swap_issue = swap_wait_1 && !load_act && !(load_wait_1 && !swap_first_1);
  assign swap_wait_2 = swap_wait_1 && !swap_issue;

  // start a load (step 3)
  logic load_start;
  logic load_act_3;
  logic [3:0] load_set_3;
  logic [3:0] load_rd_3;
  logic load_wait_3;

  assign load_start = load_wait_1 && !load_act && strobe_hold == 4'd0 && !swap_issue
                      && !(swap_wait_2 && swap_first_1)
                      && !(wb_act && wb_act_set == load_wait_set_1);
  assign load_act_3 = load_act || load_start;
  assign load_set_3 = load_start ? load_wait_set_1 : load_set;
  assign load_rd_3 = load_start ? 4'd0 : load_rd;
  assign load_wait_3 = load_wait_1 && !load_start;

  // start a write-back after the load, so that a load of the same set wins
  logic wb_start;

  assign wb_start = wb_req && !wb_act && !(load_act_3 && load_set_3 == wb_set);

  // arbitrate the port (step 4)
  logic load_read;
  logic wb_access;

  assign load_read = !port_write && !port_read && load_act_3 && load_rd_3 != 4'd14;

  assign wb_access = !port_write && !port_read && !(load_act_3 && load_rd_3 != 4'd14) && wb_act && wb_op_valid;
  assign wb_op_ready = wb_access;

  // end the load at word 13 (step 5)
  logic load_done;

  assign load_done = shadow_we && shadow_word == 4'd13;

  // update the sequencer state
  always_ff @(posedge clk) begin
    if (rst) begin
      load_act <= 1'b0;
      load_set <= 4'd0;
      load_rd <= 4'd0;
      load_wait <= 1'b0;
      load_wait_set <= 4'd0;
      swap_wait <= 1'b0;
      swap_first <= 1'b0;
      strobe_hold <= 4'd0;
      wb_act <= 1'b0;
      wb_act_set <= 4'd0;
      shadow_valid <= 1'b0;
      shadow_set <= 4'd0;
      active_valid <= 1'b0;
      active_set <= 4'd0;
    end else begin
      load_act <= load_act_3 && !load_done;
      load_set <= load_set_3;
      load_rd <= load_rd_3 + {3'd0, load_read};
      load_wait <= load_wait_3;
      load_wait_set <= load_wait_set_1;
      swap_wait <= swap_wait_2;
      swap_first <= swap_first_1;

      // count down the strobe hold (step 6)
      if (swap_issue) begin
        strobe_hold <= 4'd14;
      end else if (strobe_hold != 4'd0) begin
        strobe_hold <= strobe_hold - 4'd1;
      end

      if (wb_start) begin
        wb_act <= 1'b1;
        wb_act_set <= wb_set;
      end else if (!wb_req) begin
        wb_act <= 1'b0;
      end

      if (load_done) begin
        shadow_valid <= 1'b1;
        shadow_set <= load_set;
      end

      if (swap_issue) begin
        active_valid <= shadow_valid;
        active_set <= shadow_set;
      end
    end
  end

  assign load_pending = load_act || load_wait;
  assign swap_pending = swap_wait;

  // register the port access
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= port_write || port_read || load_read || wb_access;
      ram_we <= port_write || (wb_access && wb_op_we);
    end
  end

  always_ff @(posedge clk) begin
    if (port_write || port_read) begin
      ram_address <= cmd_address;
    end else if (load_read) begin
      ram_address <= {load_set_3, load_rd_3};
    end else begin
      ram_address <= {wb_act_set, wb_op_word};
    end
  end

  always_ff @(posedge clk) begin
    if (port_write) begin
      ram_wdata <= cmd_wdata;
    end else begin
      ram_wdata <= wb_op_wdata;
    end
  end

  store_ram_256x32 u_ram (
    .clk          (clk),
    .chip_enable  (ram_ce),
    .write_enable (ram_we),
    .address      (ram_address),
    .write_data   (ram_wdata),
    .read_data    (ram_rdata),
    .rst          (rst),
    .scan_en      (scan_en)
  );

  // track reads to their data cycle
  // Sequencer cycle k is the cycle in which slot k sits in stage 3, so one register puts swap_strobe
  // into the cycle where slot k+1 is in stage 2.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_read_p1 <= 1'b0;
      shadow_we <= 1'b0;
      wb_read_p1 <= 1'b0;
      wb_rvalid <= 1'b0;
      swap_strobe <= 1'b0;
      wb_grant <= 1'b0;
    end else begin
      load_read_p1 <= load_read;
      shadow_we <= load_read_p1;
      wb_read_p1 <= wb_access && !wb_op_we;
      wb_rvalid <= wb_read_p1;
      swap_strobe <= swap_issue;
      wb_grant <= wb_start;
    end
  end

  always_ff @(posedge clk) begin
    load_word_p1 <= load_rd_3;
    shadow_word <= load_word_p1;
  end

  assign shadow_wdata = ram_rdata;
  assign store_rdata = ram_rdata;
  assign wb_rdata = ram_rdata;

endmodule
