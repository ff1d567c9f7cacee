// Packet filter, registers and reply port

module packet_filter #(
  parameter int MEMORY_TAPS = 2,
  // Set to let stat_ready only select between next states worked out for both of its values
  parameter bit READY_SELECT_LAST = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [39:0] samp_data,
  input  logic        samp_type,
  output logic [39:0] pf_sample,

  output logic [31:0] stat_data,
  output logic        stat_valid,
  input  logic        stat_ready,

  output logic        cs_store_write,
  output logic        cs_store_read,
  output logic        cs_load,
  output logic        cs_swap,
  output logic [7:0]  cs_address,
  output logic [31:0] cs_wdata,
  output logic [3:0]  cs_set,
  input  logic        cs_refuse_busy,
  input  logic        cs_refuse_in_use,
  input  logic [31:0] cs_rdata,
  input  logic        cs_load_pending,
  input  logic        cs_swap_pending,
  input  logic        cs_active_valid,
  input  logic [3:0]  cs_active_set,

  output logic        cap_start,
  output logic [11:0] delay,
  output logic        delay_write,
  input  logic        cap_ready,
  input  logic        cap_busy,
  input  logic        cap_valid,
  input  logic        cap_abort,
  input  logic        cnt_synced,
  input  logic        cal_valid,
  input  logic        obs_in_reset,
  output logic        ro_rd_en,
  output logic        ro_rd_src,
  output logic [8:0]  ro_rd_addr,
  input  logic [63:0] ro_rd_data,

  output logic        lrn_start,
  output logic [3:0]  lrn_set,
  output logic        lrn_wb,
  output logic        lrn_clear,
  output logic [3:0]  lrn_mu,
  output logic [2:0]  lrn_dshift,
  input  logic        lrn_busy,
  output logic [4:0]  wt_sel,
  output logic        wt_hi,
  input  logic [15:0] wt_rdata
);

  // port registers that stat_ready reaches, at READY_SELECT_LAST = 1
  typedef struct packed {
    logic        stat_valid;
    logic        stat_counted;
    logic        stat_last;
    logic [15:0] queue_read;
    logic        stream;
    logic [9:0]  stream_words;
    logic        ro_half;
    logic [2:0]  ro_buffer_read;
    logic        ro_busy;
    logic [4:0]  queue_filled;
    logic [4:0]  queue_words;
  } port_state_t;
  port_state_t next_selected;

  localparam logic [3:0] OP_REG_WRITE   = 4'h1;
  localparam logic [3:0] OP_REG_READ    = 4'h2;
  localparam logic [3:0] OP_STORE_LOW   = 4'h3;
  localparam logic [3:0] OP_STORE_WRITE = 4'h4;
  localparam logic [3:0] OP_STORE_READ  = 4'h5;
  localparam logic [3:0] OP_LOAD        = 4'h6;
  localparam logic [3:0] OP_SWAP        = 4'h7;
  localparam logic [3:0] OP_CAPTURE     = 4'h8;
  localparam logic [3:0] OP_READOUT     = 4'h9;
  localparam logic [3:0] OP_LEARN       = 4'hA;
  localparam logic [3:0] OP_LEARN_CLEAR = 4'hB;

  localparam logic [3:0] ST_OK        = 4'd0;
  localparam logic [3:0] ST_BUSY      = 4'd1;
  localparam logic [3:0] ST_BAD_OP    = 4'd2;
  localparam logic [3:0] ST_SET_IN_USE = 4'd3;
  localparam logic [3:0] ST_NOT_READY = 4'd4;

  localparam logic [15:0] ID_VALUE = 16'h4B40 + 16'(MEMORY_TAPS);

  // register the input slot
  logic [39:0] in_data;
  logic        in_type;
  logic        in_live;

  always_ff @(posedge clk) begin
    in_data <= samp_data;
    in_type <= samp_type;
    in_live <= !rst;
  end

  // pass samples to the datapath
  always_ff @(posedge clk) begin
    if (in_type || !in_live) begin
      pf_sample <= 40'd0;
    end else begin
      pf_sample <= in_data;
    end
  end

  // decode the command slot
  logic       command;
  logic [3:0] opcode;

  assign command = in_live && in_type;
  assign opcode = in_data[39:36];

  // check queue room at decode
  logic [4:0] queue_words;
  logic       two_words;
  logic       room;
  logic       accept;

  assign two_words = opcode == OP_REG_READ || opcode == OP_STORE_READ;
  assign room = two_words ? (queue_words < 5'd15) : !queue_words[4];
  assign accept = command && room;

  // hold the accepted command
  logic        drop;
  logic        op_reg_write;
  logic        op_reg_read;
  logic        op_store_low;
  logic        op_store_write;
  logic        op_store_read;
  logic        op_load;
  logic        op_swap;
  logic        op_capture;
  logic        op_readout;
  logic        op_learn;
  logic        op_learn_clear;
  logic        op_bad;
  logic        accepted;
  logic [3:0]  command_opcode;
  logic [3:0]  tag;
  logic [31:0] payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop <= 1'b0;
      accepted <= 1'b0;
      op_reg_write <= 1'b0;
      op_reg_read <= 1'b0;
      op_store_low <= 1'b0;
      op_store_write <= 1'b0;
      op_store_read <= 1'b0;
      op_load <= 1'b0;
      op_swap <= 1'b0;
      op_capture <= 1'b0;
      op_readout <= 1'b0;
      op_learn <= 1'b0;
      op_learn_clear <= 1'b0;
      op_bad <= 1'b0;
    end else begin
      drop <= command && !room;
      accepted <= accept;
      op_reg_write <= accept && opcode == OP_REG_WRITE;
      op_reg_read <= accept && opcode == OP_REG_READ;
      op_store_low <= accept && opcode == OP_STORE_LOW;
      op_store_write <= accept && opcode == OP_STORE_WRITE;
      op_store_read <= accept && opcode == OP_STORE_READ;
      op_load <= accept && opcode == OP_LOAD;
      op_swap <= accept && opcode == OP_SWAP;
      op_capture <= accept && opcode == OP_CAPTURE;
      op_readout <= accept && opcode == OP_READOUT;
      op_learn <= accept && opcode == OP_LEARN;
      op_learn_clear <= accept && opcode == OP_LEARN_CLEAR;
      op_bad <= accept && (opcode == 4'h0 || opcode >= 4'hC);
    end
  end

  always_ff @(posedge clk) begin
    command_opcode <= opcode;
    tag <= in_data[35:32];
    payload <= in_data[31:0];
  end

  // decide the reply status
  logic       ro_busy;
  logic       memory_owned;
  logic       learn_owned;
  logic [3:0] status;

  assign memory_owned = cap_busy || cap_start || lrn_busy || lrn_start || ro_busy;
  assign learn_owned = lrn_busy || lrn_start;

  always_comb begin
    status = ST_OK;
    if (op_store_write && cs_refuse_in_use) begin
      status = ST_SET_IN_USE;
    end
    if ((op_load || op_swap) && cs_refuse_busy) begin
      status = ST_BUSY;
    end
    if (op_capture) begin
      if (memory_owned) begin
        status = ST_BUSY;
      end else if (!cap_ready) begin
        status = ST_NOT_READY;
      end
    end
    if (op_readout && memory_owned) begin
      status = ST_BUSY;
    end
    // Capture valid clears one cycle after cap_start, so a capture just accepted counts as none
    if (op_learn) begin
      if (!cap_valid || cap_start) begin
        status = ST_NOT_READY;
      end else if (memory_owned) begin
        status = ST_BUSY;
      end
    end
    if (op_learn_clear && learn_owned) begin
      status = ST_BUSY;
    end
    if (op_bad) begin
      status = ST_BAD_OP;
    end
  end

  logic execute;
  logic refuse;
  logic learn_not_ready;

  assign execute = accepted && status == ST_OK;
  assign refuse = accepted && status != ST_OK;
  assign learn_not_ready = op_learn && status == ST_NOT_READY;

  // forward store commands
  logic [15:0] staging;

  assign cs_store_write = op_store_write;
  assign cs_store_read = op_store_read;
  assign cs_load = op_load;
  assign cs_swap = op_swap;
  assign cs_address = payload[23:16];
  assign cs_wdata = {payload[15:0], staging};
  assign cs_set = payload[3:0];

  // write the register file
  logic [7:0] write_address;
  logic       write_errors;
  logic       write_drops;
  logic       write_delay;
  logic       write_control;
  logic       write_staging;
  logic       register_update;
  logic       register_clk;

  assign write_address = payload[31:24];
  assign write_errors = op_reg_write && write_address == 8'h02;
  assign write_drops = op_reg_write && write_address == 8'h03;
  assign write_delay = op_reg_write && write_address == 8'h04;
  assign write_control = op_reg_write && write_address == 8'h05;
  assign write_staging = op_store_low;
  assign register_update = write_errors || write_drops || write_delay || write_control || write_staging
                           || drop || refuse || cap_abort || rst;

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_update),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  logic [2:0]  errors;
  logic [15:0] drops;
  logic [6:0]  learn_control;

  always_ff @(posedge register_clk) begin
    if (rst) begin
      errors <= 3'd0;
      drops <= 16'd0;
      delay <= 12'd0;
      learn_control <= 7'h26;
      staging <= 16'd0;
    end else begin
      errors[0] <= (errors[0] && !(write_errors && payload[0])) || cap_abort;
      errors[1] <= (errors[1] && !(write_errors && payload[1])) || refuse;
      errors[2] <= (errors[2] && !(write_errors && payload[2])) || learn_not_ready;

      if (write_drops) begin
        drops <= 16'd0;
      end else if (drop && drops != 16'hFFFF) begin
        drops <= drops + 16'd1;
      end

      if (write_delay) begin
        delay <= payload[11:0];
      end

      if (write_control) begin
        learn_control <= payload[6:0];
      end

      if (write_staging) begin
        staging <= payload[15:0];
      end
    end
  end

  assign lrn_mu = learn_control[3:0];
  assign lrn_dshift = learn_control[6:4];

  // start capture and learner
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_start <= 1'b0;
      lrn_start <= 1'b0;
      lrn_clear <= 1'b0;
      delay_write <= 1'b0;
    end else begin
      cap_start <= execute && op_capture;
      lrn_start <= execute && op_learn;
      lrn_clear <= execute && op_learn_clear;
      delay_write <= write_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lrn_set <= 4'd0;
      lrn_wb <= 1'b0;
    end else if (execute && op_learn) begin
      lrn_set <= payload[3:0];
      lrn_wb <= payload[4];
    end
  end

  // build the reply header
  logic [10:0] reply_length;
  logic [9:0]  readout_count;
  logic        readout_start;

  assign readout_count = {1'b0, payload[8:0]} + 10'd1;
  assign readout_start = execute && op_readout;

  always_comb begin
    reply_length = 11'd0;
    if (op_reg_read || op_store_read) begin
      reply_length = 11'd1;
    end
    if (readout_start) begin
      reply_length = {readout_count, 1'b0};
    end
  end

  logic        reply1_valid;
  logic [31:0] reply1_header;
  logic        reply1_readout;
  logic        reply1_reg_read;
  logic        reply1_store_read;
  logic [7:0]  reply1_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      reply1_valid <= 1'b0;
    end else begin
      reply1_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    reply1_header <= {command_opcode, tag, status, 9'd0, reply_length};
    reply1_readout <= readout_start;
    reply1_reg_read <= op_reg_read;
    reply1_store_read <= op_store_read;
    reply1_address <= write_address;
  end

  // read the addressed register
  logic [15:0] status_word;
  logic [15:0] read_value;

  assign status_word = {cs_active_set, cs_active_valid, 2'd0, cap_valid, cal_valid, cnt_synced,
                        obs_in_reset, ro_busy, lrn_busy, cap_busy, cs_swap_pending, cs_load_pending};
  assign wt_sel = reply1_address[5:1];
  assign wt_hi = reply1_address[0];

  always_comb begin
    read_value = 16'd0;
    case (reply1_address)
      8'h00: read_value = ID_VALUE;
      8'h01: read_value = status_word;
      8'h02: read_value = {13'd0, errors};
      8'h03: read_value = drops;
      8'h04: read_value = {4'd0, delay};
      8'h05: read_value = {9'd0, learn_control};
      default: begin
        if (reply1_address[7:6] == 2'b01 && reply1_address[5:0] <= 6'h23) begin
          read_value = wt_rdata;
        end
      end
    endcase
  end

  logic        reply2_valid;
  logic [31:0] reply2_header;
  logic        reply2_readout;
  logic        reply2_data_word;
  logic        reply2_store_read;
  logic [15:0] reply2_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      reply2_valid <= 1'b0;
    end else begin
      reply2_valid <= reply1_valid;
    end
  end

  always_ff @(posedge clk) begin
    reply2_header <= reply1_header;
    reply2_readout <= reply1_readout;
    reply2_data_word <= reply1_reg_read || reply1_store_read;
    reply2_store_read <= reply1_store_read;
    reply2_value <= read_value;
  end

  // push header and data word together
  logic [32:0] queue [16];
  logic [15:0] queue_write;
  logic [15:0] queue_read;
  logic [4:0]  queue_filled;
  logic [4:0]  queue_pushed;
  logic        queue_pop;
  logic [31:0] data_word;

  assign data_word = reply2_store_read ? cs_rdata : {16'd0, reply2_value};

  // Keep both queue pointers one-hot, so that each selects its entry without a decoder.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (reply2_valid && queue_write[e]) begin
        queue[e] <= {reply2_readout, reply2_header};
      end else if (reply2_valid && reply2_data_word && queue_write[(e + 15) % 16]) begin
        queue[e] <= {1'b0, data_word};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 16'd1;
    end else if (reply2_valid && reply2_data_word) begin
      queue_write <= {queue_write[13:0], queue_write[15:14]};
    end else if (reply2_valid) begin
      queue_write <= {queue_write[14:0], queue_write[15]};
    end
  end

  assign queue_pushed = queue_filled + {3'd0, reply2_valid && reply2_data_word, reply2_valid && !reply2_data_word};

  always_ff @(posedge clk) begin
    if (READY_SELECT_LAST) begin
      queue_filled <= next_selected.queue_filled;
    end else if (rst) begin
      queue_filled <= 5'd0;
    end else if (queue_pop) begin
      queue_filled <= queue_pushed - 5'd1;
    end else begin
      queue_filled <= queue_pushed;
    end
  end

  // fetch readout words ahead of the port
  logic        ro_source;
  logic [8:0]  ro_next;
  logic [9:0]  ro_reads_left;
  logic [9:0]  ro_count;
  logic        ro_pipe1;
  logic        ro_pipe2;
  logic        ro_pipe3;
  logic [63:0] ro_buffer [4];
  logic [2:0]  ro_buffer_write;
  logic [2:0]  ro_buffer_read;
  logic [2:0]  ro_buffer_used;
  logic [2:0]  ro_in_flight;
  logic        ro_issue;

  assign ro_buffer_used = ro_buffer_write - ro_buffer_read;
  assign ro_in_flight = {2'd0, ro_rd_en} + {2'd0, ro_pipe1} + {2'd0, ro_pipe2} + {2'd0, ro_pipe3};
  assign ro_issue = ro_reads_left != 10'd0 && (ro_buffer_used + ro_in_flight) < 3'd4;
  assign ro_rd_src = ro_source;

  always_ff @(posedge clk) begin
    if (rst) begin
      ro_reads_left <= 10'd0;
      ro_rd_en <= 1'b0;
      ro_pipe1 <= 1'b0;
      ro_pipe2 <= 1'b0;
      ro_pipe3 <= 1'b0;
    end else begin
      if (readout_start) begin
        ro_reads_left <= readout_count;
      end else if (ro_issue) begin
        ro_reads_left <= ro_reads_left - 10'd1;
      end
      ro_rd_en <= ro_issue;
      ro_pipe1 <= ro_rd_en;
      ro_pipe2 <= ro_pipe1;
      ro_pipe3 <= ro_pipe2;
    end
  end

  always_ff @(posedge clk) begin
    if (readout_start) begin
      ro_source <= payload[31];
      ro_next <= payload[24:16];
      ro_count <= readout_count;
    end else if (ro_issue) begin
      ro_next <= ro_next + 9'd1;
    end
    if (ro_issue) begin
      ro_rd_addr <= ro_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ro_pipe3) begin
      ro_buffer[ro_buffer_write[1:0]] <= ro_rd_data;
    end
  end

  // load the stat port register
  logic        stream;
  logic [9:0]  stream_words;
  logic        stream_final;
  logic        stat_counted;
  logic        stat_last;
  logic [32:0] queue_head;
  logic [63:0] buffer_head;
  logic        ro_half;
  logic        queue_empty;
  logic        buffer_empty;
  logic        next_available;
  logic [31:0] next_word;
  logic        take;
  logic        transfer;

  always_comb begin
    queue_head = 33'd0;
    for (int e = 0; e < 16; e++) begin
      queue_head = queue_head | (queue[e] & {33{queue_read[e]}});
    end
  end

  assign buffer_head = ro_buffer[ro_buffer_read[1:0]];
  assign queue_empty = queue_filled == 5'd0;
  assign buffer_empty = ro_buffer_write == ro_buffer_read;
  assign stream_final = stream_words == 10'd1;
  assign next_available = stream ? !buffer_empty : !queue_empty;
  assign next_word = stream ? (ro_half ? buffer_head[63:32] : buffer_head[31:0]) : queue_head[31:0];

  // Prepare the next port word for both values of stat_ready, which arrives late and then only selects.
  logic [31:0] word_if_ready;
  logic [31:0] word_if_stalled;

  assign word_if_ready = next_available ? next_word : stat_data;
  assign word_if_stalled = (next_available && !stat_valid) ? next_word : stat_data;
  assign take = next_available && (!stat_valid || stat_ready);
  assign transfer = stat_valid && stat_ready;
  assign queue_pop = take && !stream;

  always_ff @(posedge clk) begin
    if (READY_SELECT_LAST) begin
      stat_valid <= next_selected.stat_valid;
    end else if (rst) begin
      stat_valid <= 1'b0;
    end else if (!stat_valid || stat_ready) begin
      stat_valid <= next_available;
    end
  end

  always_ff @(posedge clk) begin
    stat_data <= stat_ready ? word_if_ready : word_if_stalled;
  end

  always_ff @(posedge clk) begin
    if (READY_SELECT_LAST) begin
      stat_counted <= next_selected.stat_counted;
      stat_last <= next_selected.stat_last;
    end else if (take) begin
      stat_counted <= !stream;
      stat_last <= stream && ro_half && stream_final;
    end
  end

  always_ff @(posedge clk) begin
    if (READY_SELECT_LAST) begin
      queue_read <= next_selected.queue_read;
      stream <= next_selected.stream;
      stream_words <= next_selected.stream_words;
      ro_half <= next_selected.ro_half;
      ro_buffer_read <= next_selected.ro_buffer_read;
      ro_busy <= next_selected.ro_busy;
      if (rst) begin
        ro_buffer_write <= 3'd0;
      end else if (ro_pipe3) begin
        ro_buffer_write <= ro_buffer_write + 3'd1;
      end
    end else if (rst) begin
      queue_read <= 16'd1;
      stream <= 1'b0;
      stream_words <= 10'd0;
      ro_half <= 1'b0;
      ro_buffer_read <= 3'd0;
      ro_buffer_write <= 3'd0;
      ro_busy <= 1'b0;
    end else begin
      if (queue_pop) begin
        queue_read <= {queue_read[14:0], queue_read[15]};
        if (queue_head[32]) begin
          stream <= 1'b1;
          stream_words <= ro_count;
        end
      end

      if (take && stream) begin
        ro_half <= !ro_half;
        if (ro_half) begin
          ro_buffer_read <= ro_buffer_read + 3'd1;
          stream_words <= stream_words - 10'd1;
          if (stream_final) begin
            stream <= 1'b0;
          end
        end
      end

      if (ro_pipe3) begin
        ro_buffer_write <= ro_buffer_write + 3'd1;
      end

      if (readout_start) begin
        ro_busy <= 1'b1;
      end else if (transfer && stat_last) begin
        ro_busy <= 1'b0;
      end
    end
  end

  // count queue words, including the one on the port
  logic [4:0] queue_words_added;

  assign queue_words_added = accept ? (two_words ? 5'd2 : 5'd1) : 5'd0;

  always_ff @(posedge clk) begin
    if (READY_SELECT_LAST) begin
      queue_words <= next_selected.queue_words;
    end else if (rst) begin
      queue_words <= 5'd0;
    end else if (transfer && stat_counted) begin
      queue_words <= queue_words + queue_words_added - 5'd1;
    end else begin
      queue_words <= queue_words + queue_words_added;
    end
  end

  // Work out the port registers' next state for one value of stat_ready
  // The reset is folded in, so that at READY_SELECT_LAST = 1 the select on stat_ready is the last
  // logic in front of each register. Every line repeats the released logic above with take,
  // transfer and queue_pop taken at that value.

  function automatic port_state_t port_next(input logic ready);
    logic taken;
    logic transferred;
    logic popped;
    port_state_t next;

    taken = next_available && (!stat_valid || ready);
    transferred = stat_valid && ready;
    popped = taken && !stream;

    next.stat_valid = (!stat_valid || ready) ? next_available : stat_valid;
    next.stat_counted = taken ? !stream : stat_counted;
    next.stat_last = taken ? stream && ro_half && stream_final : stat_last;

    // step the queue and the readout stream
    next.queue_read = queue_read;
    next.stream = stream;
    next.stream_words = stream_words;
    next.ro_half = ro_half;
    next.ro_buffer_read = ro_buffer_read;
    if (popped) begin
      next.queue_read = {queue_read[14:0], queue_read[15]};
      if (queue_head[32]) begin
        next.stream = 1'b1;
        next.stream_words = ro_count;
      end
    end
    if (taken && stream) begin
      next.ro_half = !ro_half;
      if (ro_half) begin
        next.ro_buffer_read = ro_buffer_read + 3'd1;
        next.stream_words = stream_words - 10'd1;
        if (stream_final) begin
          next.stream = 1'b0;
        end
      end
    end

    next.ro_busy = ro_busy;
    if (readout_start) begin
      next.ro_busy = 1'b1;
    end else if (transferred && stat_last) begin
      next.ro_busy = 1'b0;
    end

    // count the queue
    next.queue_filled = popped ? queue_pushed - 5'd1 : queue_pushed;
    next.queue_words = (transferred && stat_counted) ? queue_words + queue_words_added - 5'd1
                                                     : queue_words + queue_words_added;

    // apply the reset
    if (rst) begin
      next.stat_valid = 1'b0;
      next.queue_read = 16'd1;
      next.stream = 1'b0;
      next.stream_words = 10'd0;
      next.ro_half = 1'b0;
      next.ro_buffer_read = 3'd0;
      next.ro_busy = 1'b0;
      next.queue_filled = 5'd0;
      next.queue_words = 5'd0;
    end
    return next;
  endfunction

  // Select the port registers' next state with stat_ready
  // One AO22 kit cell per bit makes the select the last logic in front of each register. In RTL
  // form, synthesis folded stat_ready back into the enables and put up to seven cells after it.
  if (READY_SELECT_LAST) begin : g_ready_select
    port_state_t if_ready;
    port_state_t if_stalled;
    logic        stat_ready_n;

    assign if_ready = port_next(1'b1);
    assign if_stalled = port_next(1'b0);
    assign stat_ready_n = !stat_ready;

    for (genvar i = 0; i < $bits(port_state_t); i++) begin : g_bit
      AO22x1_ASAP7_75t_R u_select (
        .A1(stat_ready),
        .A2(if_ready[i]),
        .B1(stat_ready_n),
        .B2(if_stalled[i]),
        .Y(next_selected[i])
      );
    end
  end else begin : g_no_select
    assign next_selected = '0;
  end

endmodule
