// Kalinite-DPD top-level testbench
`timescale 1ns/1ps

module kalinite_dpd_tb;
  import kalinite_tb_pkg::*;

  localparam int MAX_CYCLES = 1 << 19;
  localparam int MAX_SAMPLES = 2 * MAX_CYCLES;
  localparam int MAX_WORDS = 1 << 18;
  localparam int MAX_REPLIES = 1 << 16;
  localparam int MAX_COMMANDS = 1 << 16;
  localparam int MAX_VECTOR = 1 << 17;
  localparam int LATENCY = 16;
  localparam int NEVER = 1 << 30;
  localparam int OBS_MARGIN = 24;
  localparam int WRITEBACK_CYCLES = 80;
  localparam int REFUSED_STREAM = 2000;

  typedef logic [31:0] set_t [16];

  // Ports
  logic clk_dsp = 1'b1;
  logic clk_obs = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_obs_n = 1'b0;
  logic [39:0] samp_data = '0;
  logic samp_type = 1'b0;
  wire [31:0] dac_code;
  logic [63:0] obs_data = '0;
  wire [31:0] stat_data;
  wire stat_valid;
  logic stat_ready = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  kalinite_dpd dut (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(rst_dsp_n),
    .samp_data(samp_data),
    .samp_type(samp_type),
    .dac_code(dac_code),
    .clk_obs(clk_obs),
    .rst_obs_n(rst_obs_n),
    .obs_data(obs_data),
    .stat_data(stat_data),
    .stat_valid(stat_valid),
    .stat_ready(stat_ready),
    .clk_scan(clk_scan),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.8889;
  realtime half_dsp = 0.444;
  realtime half_obs = 0.888;
  realtime quarter_dsp = 0.222;
  realtime quarter_obs = 0.444;
  int errors = 0;
  int watchdog_limit = 400000;
  int memory_taps = 2;

  // Cycle bookkeeping: cycle is the number of the next clk_dsp rising edge to be driven
  int cycle = 0;
  int obs_cycle = 0;

  // Reset control
  bit dsp_hold_reset = 1'b1;
  int dsp_pulse_left = 0;
  int dsp_assert_cycle = 0;
  int dsp_release_cycle = NEVER;
  int dsp_accept = NEVER;
  int dsp_epoch = 0;
  bit obs_hold_reset = 1'b1;
  int obs_pulse_left = 0;
  int obs_release_dsp_cycle = NEVER;
  int obs_assert_dsp_cycle = NEVER;

  // Stimulus state
  int sample_mode = 0;
  int sample_amplitude = 400;
  int marker_cycle = NEVER;
  int marker_value = 0;
  bit [31:0] sample_state = 32'h1234_5678;
  bit [31:0] ready_state = 32'h8765_4321;
  int ready_mode = 1;
  bit [31:0] junk_state = 32'h2545_F491;

  // Input values for the next rising edge, driven only in a window around it
  logic [39:0] next_samp_data = '0;
  logic next_samp_type = 1'b0;
  logic next_stat_ready = 1'b0;
  logic [63:0] next_obs_data = '0;

  // Histories: sample n of a tributary is lane n % 2 of slot n / 2
  shortint x_hist [2][MAX_SAMPLES];
  byte dac_hist [2][MAX_SAMPLES];

  // Command queue
  logic [39:0] cmd_word [MAX_COMMANDS];
  int cmd_at [MAX_COMMANDS];
  int cmd_cycle [MAX_COMMANDS];
  bit cmd_taken [MAX_COMMANDS];
  logic [3:0] cmd_op [MAX_COMMANDS];
  logic [3:0] cmd_tag [MAX_COMMANDS];
  int cmd_count = 0;
  int cmd_sent = 0;
  int tag_next = 0;

  // Reply monitor
  logic [31:0] word_log [MAX_WORDS];
  int word_count = 0;
  logic [31:0] rep_hdr [MAX_REPLIES];
  int rep_pos [MAX_REPLIES];
  int rep_count = 0;
  int rep_read = 0;
  int data_left = 0;
  logic [31:0] open_hdr = '0;
  bit in_burst = 1'b0;
  int burst_seen = 0;

  // Vector case
  logic [43:0] vec_stim [MAX_VECTOR];
  logic [35:0] vec_dac [MAX_VECTOR];
  logic [32:0] vec_reply [MAX_VECTOR];
  int vec_slots = 0;
  int vec_dac_count = 0;
  int vec_reply_count = 0;
  bit vec_on = 1'b0;
  int vec_base = NEVER;
  int vec_reply_seen = 0;

  // Loopback model
  bit obs_run = 1'b1;
  realtime obs_phase = 0.4;
  bit obs_ptr_init = 1'b1;
  int obs_ptr = 0;
  int obs_shift = 0;
  int loop_delay = 10;
  int loop_mode = 0;

  // Captures read back
  int cap_oc [2][2048];
  int cap_lb [2][2048];
  logic [63:0] cap_words [2][512];
  int delay_value = 0;
  int mod4_epoch = -1;
  int mod4_value = 0;
  bit capture_retry = 1'b0;

  // Learner reference
  longint ref_w [2][3][3];

  // Requests to the check processes
  bit reply_pending = 1'b0;
  int reply_id;
  int reply_status;
  int reply_length;
  int reply_index;
  bit window_pending = 1'b0;
  set_t window_words;
  int window_start;
  int window_end;
  string window_what;
  bit check_pending = 1'b0;
  int check_parity;
  bit check_aligned;
  int check_output_base;
  int check_loop_base;

  // Reporting

  // Stop after a few errors; $finish takes effect at the end of the time step
  function automatic void fail(string message);
    if (errors >= 5)
      return;
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    errors++;
    if (errors >= 5) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void phase(string message);
    $display("PHASE %s (cycle %0d)", message, cycle);
  endfunction

  // Pseudo-random numbers

  function automatic bit [31:0] xorshift(bit [31:0] state);
    bit [31:0] s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  function automatic int random_below(int limit);
    sample_state = xorshift(sample_state);
    return int'(sample_state % limit);
  endfunction

  // Mode 2 is taken by the two-tap bench's loop with memory
  function automatic int loop_model(int code);
    if (loop_mode == 1)
      return cubic_loop(code);
    if (loop_mode == 3)
      return int'(sat(-cubic_loop(code), 8));
    return code;
  endfunction

  // Clocks

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    half_dsp = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    half_obs = 2.0 * half_dsp;
    quarter_dsp = $rtoi(period_ns * 250.0 + 0.5) / 1000.0;
    quarter_obs = 2.0 * quarter_dsp;
    obs_phase = 0.23 * 2.0 * half_obs;
    sample_state = xorshift(32'h9E37_79B9 ^ seed);
    ready_state = xorshift(32'h7F4A_7C15 ^ (seed * 7919));
    fork
      forever #(half_dsp) clk_dsp = ~clk_dsp;
      forever #(5.0) clk_scan = ~clk_scan;
      forever begin
        wait (obs_run);
        @(posedge clk_dsp);
        #(obs_phase);
        while (obs_run) begin
          clk_obs = 1'b1;
          #(half_obs);
          clk_obs = 1'b0;
          #(half_obs);
        end
      end
    join_none
  end

  // clk_dsp tick: sample outputs for edge `cycle`, then drive inputs for it

  always @(negedge clk_dsp) begin
    logic [39:0] data;
    bit is_command;
    bit accepted;
    bit ready;
    bit want_reset;

    // Record outputs
    dac_hist[0][2 * cycle] = byte'($signed(dac_code[7:0]));
    dac_hist[0][2 * cycle + 1] = byte'($signed(dac_code[15:8]));
    dac_hist[1][2 * cycle] = byte'($signed(dac_code[23:16]));
    dac_hist[1][2 * cycle + 1] = byte'($signed(dac_code[31:24]));

    // Check outputs in reset and up to the first accepted slot's code
    if (cycle >= dsp_assert_cycle + 3 && cycle < dsp_accept + LATENCY && dac_code != 32'h0)
      fail($sformatf("dac_code %08h before the first accepted slot's code", dac_code));
    if (cycle >= dsp_assert_cycle + 3 && cycle <= dsp_release_cycle + 2 && stat_valid)
      fail("stat_valid high in reset");

    // Status port
    case (ready_mode)
      0: ready = 1'b0;
      1: ready = 1'b1;
      default: begin
        ready_state = xorshift(ready_state);
        ready = ready_state[7];
      end
    endcase
    next_stat_ready = ready;

    // Take replies once reset has acted, since the port is unknown from power-up until then
    if (ready && stat_valid && cycle >= dsp_assert_cycle + 3)
      take_word(stat_data);

    // Reset control
    want_reset = dsp_hold_reset || (dsp_pulse_left > 0);
    if (dsp_pulse_left > 0)
      dsp_pulse_left--;
    if (want_reset && rst_dsp_n) begin
      dsp_assert_cycle = cycle;
      dsp_release_cycle = NEVER;
      dsp_accept = NEVER;
    end
    if (!want_reset && !rst_dsp_n) begin
      dsp_release_cycle = cycle;
      dsp_accept = cycle + 2;
      dsp_epoch++;
    end
    rst_dsp_n = !want_reset;
    accepted = (cycle >= dsp_accept);

    // Slot
    is_command = 1'b0;
    data = '0;
    if (vec_on && cycle >= vec_base && cycle < vec_base + vec_slots) begin
      is_command = vec_stim[cycle - vec_base][40];
      data = vec_stim[cycle - vec_base][39:0];
    end else if (cmd_sent < cmd_count && cycle >= cmd_at[cmd_sent]) begin
      is_command = 1'b1;
      data = cmd_word[cmd_sent];
      cmd_cycle[cmd_sent] = cycle;
      cmd_taken[cmd_sent] = accepted;
      cmd_sent++;
    end else if (cycle == marker_cycle) begin
      for (int lane = 0; lane < 4; lane++)
        data[10 * lane +: 10] = 10'(marker_value);
    end else if (sample_mode == 1) begin
      for (int lane = 0; lane < 4; lane++)
        data[10 * lane +: 10] = 10'(random_below(2 * sample_amplitude + 1) - sample_amplitude);
    end
    next_samp_type = is_command;
    next_samp_data = data;
    for (int lane = 0; lane < 2; lane++) begin
      x_hist[0][2 * cycle + lane] = (accepted && !is_command) ? shortint'($signed(data[10 * lane +: 10])) : 16'sd0;
      x_hist[1][2 * cycle + lane] = (accepted && !is_command) ? shortint'($signed(data[20 + 10 * lane +: 10])) : 16'sd0;
    end

    cycle++;
    if (cycle > watchdog_limit || cycle >= MAX_CYCLES - 8) begin
      $display("BENCH FAIL watchdog at cycle %0d in %s", cycle, test_name);
      $finish;
    end
  end

  // Drive inputs from a quarter period before to a quarter period after the capturing edge, junk
  // elsewhere, so that a register on the wrong clock edge takes junk
  function automatic bit [31:0] junk();
    junk_state = xorshift(junk_state);
    return junk_state;
  endfunction

  always @(negedge clk_dsp) begin
    #(quarter_dsp);
    samp_data = next_samp_data;
    samp_type = next_samp_type;
    stat_ready = next_stat_ready;
  end

  always @(posedge clk_dsp) begin
    #(quarter_dsp);
    samp_data = {junk(), junk()};
    samp_type = junk_state[9];
    stat_ready = junk_state[17];
  end

  always @(negedge clk_obs) begin
    #(quarter_obs);
    obs_data = next_obs_data;
  end

  always @(posedge clk_obs) begin
    #(quarter_obs);
    obs_data = {junk(), junk()};
  end

  // Reply parser

  task automatic take_word(logic [31:0] word);
    if (word_count < MAX_WORDS) begin
      word_log[word_count] = word;
      word_count++;
    end
    if (vec_on) begin
      if (vec_reply_seen >= vec_reply_count)
        fail($sformatf("unexpected reply word %08h", word));
      else if (vec_reply[vec_reply_seen][31:0] !== word)
        fail($sformatf("reply word %0d is %08h, expected %08h", vec_reply_seen, word, vec_reply[vec_reply_seen][31:0]));
      vec_reply_seen++;
    end
    if (data_left == 0) begin
      if (word[19:11] != 9'h0)
        fail($sformatf("reply header %08h has nonzero bits 19:11", word));
      if (word[23:20] > 4'd4)
        fail($sformatf("reply header %08h has an unknown status", word));
      open_hdr = word;
      rep_hdr[rep_count] = word;
      rep_pos[rep_count] = word_count;
      data_left = int'(word[10:0]);
      burst_seen = 0;
      in_burst = (word[31:28] == OP_READOUT) && (data_left > 0);
      if (data_left == 0)
        rep_count++;
    end else begin
      data_left--;
      burst_seen++;
      if (data_left == 0) begin
        rep_count++;
        in_burst = 1'b0;
      end
    end
  endtask

  // clk_obs tick: loopback model and reset control

  always @(negedge clk_obs) begin
    bit want_reset;
    int index;
    logic [63:0] word;

    want_reset = obs_hold_reset || (obs_pulse_left > 0);
    if (obs_pulse_left > 0)
      obs_pulse_left--;
    if (want_reset && rst_obs_n)
      obs_assert_dsp_cycle = cycle;
    if (!want_reset && !rst_obs_n)
      obs_release_dsp_cycle = cycle;
    rst_obs_n = !want_reset;

    if (obs_ptr_init) begin
      obs_ptr = 2 * cycle - OBS_MARGIN - loop_delay;
      obs_ptr_init = 1'b0;
    end
    obs_ptr = obs_ptr - obs_shift;
    obs_shift = 0;
    for (int i = 0; i < 4; i++) begin
      index = obs_ptr + i;
      word[8 * i +: 8] = (index >= 0) ? 8'(loop_model(dac_hist[0][index])) : 8'h0;
      word[32 + 8 * i +: 8] = (index >= 0) ? 8'(loop_model(dac_hist[1][index])) : 8'h0;
    end
    next_obs_data = word;
    obs_ptr = obs_ptr + 4;
    obs_cycle++;
  end

  // Command helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_dsp);
  endtask

  task automatic issue(input logic [3:0] op, input logic [31:0] payload, output int id, input int at = 0);
    id = cmd_count;
    cmd_word[id] = command_word(op, 4'(tag_next), payload);
    cmd_at[id] = at;
    cmd_op[id] = op;
    cmd_tag[id] = 4'(tag_next);
    cmd_taken[id] = 1'b0;
    cmd_cycle[id] = NEVER;
    tag_next++;
    cmd_count++;
  endtask

  task automatic wait_sent(int id);
    while (cmd_sent <= id)
      @(posedge clk_dsp);
  endtask

  task automatic next_reply(output int r);
    int start;
    start = cycle;
    while (rep_read >= rep_count) begin
      @(posedge clk_dsp);
      if (cycle - start > 40000) begin
        $display("BENCH FAIL no reply within 40000 cycles in %s", test_name);
        $finish;
      end
    end
    r = rep_read;
    rep_read++;
  endtask

  // status -1 accepts BUSY or NOT_READY
  // Reply, window and capture checks each run in a process of their own, so that the simulator
  // builds them once instead of once per call
  task automatic expect_reply(input int id, input int status, input int length, output int r);
    reply_id = id;
    reply_status = status;
    reply_length = length;
    reply_pending = 1'b1;
    wait (!reply_pending);
    r = reply_index;
  endtask

  always begin
    wait (reply_pending);
    reply_check(reply_id, reply_status, reply_length, reply_index);
    reply_pending = 1'b0;
  end

  task automatic reply_check(input int id, input int status, input int length, output int r);
    logic [31:0] header;
    next_reply(r);
    header = rep_hdr[r];
    if (header[31:28] != cmd_op[id] || header[27:24] != cmd_tag[id])
      fail($sformatf("reply %08h does not belong to op %0h tag %0h", header, cmd_op[id], cmd_tag[id]));
    else if (status == -1) begin
      if (header[23:20] != 4'(ST_BUSY) && header[23:20] != 4'(ST_NOT_READY))
        fail($sformatf("op %0h: reply %08h, expected a refusal", cmd_op[id], header));
      else if (header[10:0] != 0)
        fail($sformatf("refused op %0h has length %0d", cmd_op[id], header[10:0]));
    end else if (header[23:20] != 4'(status) || header[10:0] != 11'(length))
      fail($sformatf("op %0h: reply %08h, expected status %0d length %0d", cmd_op[id], header, status, length));
  endtask

  task automatic command(input logic [3:0] op, input logic [31:0] payload, input int status, output int r);
    int id;
    int length;
    length = 0;
    if (status == ST_OK && (op == OP_REG_READ || op == OP_STORE_READ))
      length = 1;
    issue(op, payload, id);
    expect_reply(id, status, length, r);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] value);
    int r;
    command(OP_REG_READ, {address, 24'h0}, ST_OK, r);
    value = word_log[rep_pos[r]][15:0];
    if (word_log[rep_pos[r]][31:16] != 16'h0)
      fail($sformatf("register %02h reply %08h is not zero-extended", address, word_log[rep_pos[r]]));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    int r;
    command(OP_REG_WRITE, {address, 8'h0, data}, ST_OK, r);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] mask, input logic [15:0] expected, input string what);
    logic [15:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %02h is %04h, expected %04h under mask %04h", what, address, value, expected, mask));
  endtask

  task automatic read_status(output logic [15:0] value);
    reg_read(REG_STATUS, value);
  endtask

  task automatic store_write(input int address, input logic [31:0] data, input int status = ST_OK);
    int r;
    command(OP_STORE_LOW, {16'h0, data[15:0]}, ST_OK, r);
    command(OP_STORE_WRITE, store_write_payload(address, data[31:16]), status, r);
  endtask

  task automatic store_read(input int address, output logic [31:0] value);
    int r;
    logic [31:0] payload;
    payload = '0;
    payload[23:16] = address[7:0];
    command(OP_STORE_READ, payload, ST_OK, r);
    value = word_log[rep_pos[r]];
  endtask

  task automatic write_set(input int set_number, input set_t words);
    for (int w = 0; w < 16; w++)
      store_write(set_number * 16 + w, words[w]);
  endtask

  // Wait until STATUS bits under mask read as value
  task automatic wait_status(input logic [15:0] mask, input logic [15:0] value, input int limit, input int spacing, input string what);
    logic [15:0] status;
    int start;
    start = cycle;
    forever begin
      read_status(status);
      if ((status & mask) == value)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS %04h after %0d cycles", what, status, limit));
        break;
      end
      wait_cycles(spacing);
    end
  endtask

  task automatic load_and_swap(input int set_number);
    int r;
    command(OP_LOAD, {28'h0, 4'(set_number)}, ST_OK, r);
    wait_status(16'h0001, 16'h0000, 400, 4, "load");
    command(OP_SWAP, 32'h0, ST_OK, r);
    wait_status(16'h0002, 16'h0000, 400, 4, "swap");
  endtask

  // Reset helpers

  task automatic dsp_reset(input int length);
    dsp_pulse_left = length;
    wait_cycles(length + 3);
    delay_value = 0;
  endtask

  task automatic start_run(input int obs_release);
    sample_mode = 1;
    ready_mode = 1;
    wait_cycles(24);
    dsp_hold_reset = 1'b0;
    wait_cycles(obs_release);
    obs_hold_reset = 1'b0;
    wait_cycles(8);
  endtask

  task automatic read_id();
    logic [15:0] value;
    reg_read(REG_ID, value);
    if (value < 16'h4B41 || value > 16'h4B43)
      fail($sformatf("ID %04h", value));
    else
      memory_taps = int'(value - 16'h4B40);
  endtask

  task automatic wait_synchronized();
    wait_status(16'h0060, 16'h0040, 3000, 16, "counter synchronization");
  endtask

  // Reset both domains and restart clk_obs at a new phase. rst_obs_n falls first, so that the
  // STATUS check sees calibration cleared by the clk_obs reset alone.
  task automatic restart_both(input real fraction, input bit obs_first);
    int id;
    int r;
    obs_hold_reset = 1'b1;
    wait_cycles(16);
    reg_expect(REG_STATUS, 16'h00E0, 16'h0020, "STATUS after rst_obs_n alone");
    dsp_hold_reset = 1'b1;
    wait_cycles(4);
    obs_run = 1'b0;
    wait_cycles(6);
    obs_phase = fraction * 2.0 * half_obs;
    obs_ptr_init = 1'b1;
    obs_run = 1'b1;
    wait_cycles(20);

    // Release rst_obs_n first, or after the check below
    if (obs_first) begin
      obs_hold_reset = 1'b0;
      wait_cycles(40);
    end
    dsp_hold_reset = 1'b0;
    delay_value = 0;
    wait_cycles(1);

    // Expect a refused CAPTURE in the first accepted slot, before the counters can be synchronized
    issue(OP_CAPTURE, 32'h0, id, dsp_accept);
    expect_reply(id, ST_NOT_READY, 0, r);
    if (cmd_cycle[id] != dsp_accept)
      fail("CAPTURE was not in the first accepted slot");
    reg_expect(REG_ERRORS, 16'h0007, 16'h0002, "refused CAPTURE after the resets");
    reg_write(REG_ERRORS, 16'h0002);
    if (!obs_first)
      obs_hold_reset = 1'b0;
  endtask

  // Coefficient sets

  function automatic set_t identity_set();
    set_t words;
    for (int w = 0; w < 16; w++)
      words[w] = '0;
    words[0] = 32'h0000_0400;
    words[2] = 32'h0000_0400;
    words[4] = 32'h0000_1000;
    words[8] = 32'h1000_0000;
    words[13] = 32'h0400_0400;
    return words;
  endfunction

  function automatic void set_coefficient(ref set_t words, input int j, input int value);
    if (j % 2 == 0)
      words[4 + j / 2][15:0] = 16'(value);
    else
      words[4 + j / 2][31:16] = 16'(value);
  endfunction

  function automatic longint coefficient(set_t words, int j);
    return field(words[4 + j / 2], 16 * (j % 2), 16);
  endfunction

  function automatic longint x_value(int t, int n);
    if (n < 0)
      return 0;
    return x_hist[t][n];
  endfunction

  // Datapath arithmetic, steady state with one set
  function automatic int model_code(int t, int n, set_t words);
    longint h [4];
    longint sum;
    longint xs;
    longint s;
    longint tv;
    longint u;
    longint y;
    longint g;
    int j;
    h[0] = field(words[2 * t], 0, 12);
    h[1] = field(words[2 * t], 16, 12);
    h[2] = field(words[2 * t + 1], 0, 12);
    h[3] = field(words[2 * t + 1], 16, 12);
    y = 0;
    for (int m = 0; m < memory_taps; m++) begin
      sum = 0;
      for (int i = 0; i < 4; i++)
        sum += h[i] * x_value(t, n - m - i);
      xs = sat(rnd(sum, 8), 12);
      s = rnd(xs * xs, 7);
      j = t * 9 + m * 3;
      tv = sat(rnd(coefficient(words, j + 2) * s, 15) + coefficient(words, j + 1), 18);
      u = sat(rnd(tv * s, 15) + coefficient(words, j), 18);
      y += sat(rnd(u * xs, 8), 20);
    end
    y = sat(y, 20);
    g = (words[13] >> (16 * t)) & 32'hFFF;
    return int'(sat(rnd(y * g, 18), 8));
  endfunction

  // Count codes of slots first..last that differ from a set
  function automatic int window_mismatches(set_t words, int first, int last, bit report);
    int count;
    int expected;
    int actual;
    count = 0;
    for (int slot = first; slot <= last; slot++)
      for (int t = 0; t < 2; t++)
        for (int lane = 0; lane < 2; lane++) begin
          expected = model_code(t, 2 * slot + lane, words);
          actual = dac_hist[t][2 * (slot + LATENCY) + lane];
          if (expected != actual) begin
            if (report && count < 3)
              $display("  slot %0d tributary %0d lane %0d: code %0d, expected %0d", slot, t, lane, actual, expected);
            count++;
          end
        end
    return count;
  endfunction

  task automatic check_window(input set_t words, input int first, input int last, input string what);
    window_words = words;
    window_start = first;
    window_end = last;
    window_what = what;
    window_pending = 1'b1;
    wait (!window_pending);
  endtask

  always begin
    int count;
    wait (window_pending);
    while (cycle <= window_end + LATENCY + 2)
      @(posedge clk_dsp);
    count = window_mismatches(window_words, window_start, window_end, 1'b1);
    if (count != 0)
      fail($sformatf("%s: %0d codes of slots %0d..%0d differ", window_what, count, window_start, window_end));
    window_pending = 1'b0;
  end

  // Capture helpers

  // After a reset the handshake may still be returning to idle, so a refusal is retried
  task automatic capture_start(input int parity, input int status, output int accept);
    int id;
    int r;
    int at;
    int tries;
    tries = 0;
    forever begin
      at = cycle + 2;
      if ((at & 1) != parity)
        at++;
      issue(OP_CAPTURE, 32'h0, id, at);
      if (capture_retry && status == ST_OK && tries < 300) begin
        next_reply(r);
        if (rep_hdr[r][23:20] == 4'(ST_BUSY) || rep_hdr[r][23:20] == 4'(ST_NOT_READY)) begin
          tries++;
          wait_cycles(8);
          continue;
        end
        rep_read--;
      end
      expect_reply(id, status, 0, r);
      break;
    end
    accept = cmd_cycle[id];
  endtask

  task automatic capture_wait(input int accept);
    logic [15:0] status;
    int id;
    int r;
    forever begin
      wait_cycles(96);
      issue(OP_REG_READ, {REG_STATUS, 24'h0}, id);
      expect_reply(id, ST_OK, 1, r);
      status = word_log[rep_pos[r]][15:0];
      if (status[8]) begin
        if (cmd_cycle[id] < accept + 64 + 1024)
          fail($sformatf("capture valid %0d cycles after CAPTURE", cmd_cycle[id] - accept));
        if (status[2])
          fail("capture valid while capture busy");
        break;
      end
      if (!status[2])
        fail($sformatf("capture neither busy nor valid, STATUS %04h", status));
      if (cycle - accept > 8000) begin
        fail("capture did not complete");
        break;
      end
    end
  endtask

  task automatic read_capture(input bit source);
    int id;
    int r;
    issue(OP_READOUT, readout_payload(source, 0, 512), id);
    expect_reply(id, ST_OK, 1024, r);
    decode_capture(source, rep_pos[r]);
  endtask

  task automatic decode_capture(input bit source, input int p);
    logic [63:0] word;
    for (int w = 0; w < 512; w++) begin
      word = {word_log[p + 2 * w + 1], word_log[p + 2 * w]};
      cap_words[source][w] = word;
      for (int i = 0; i < 4; i++)
        if (source) begin
          cap_lb[0][4 * w + i] = int'($signed(word[8 * i +: 8]));
          cap_lb[1][4 * w + i] = int'($signed(word[32 + 8 * i +: 8]));
        end else begin
          cap_oc[0][4 * w + (i % 2) + 2 * (i / 2)] = int'($signed(word[32 * (i / 2) + 8 * (i % 2) +: 8]));
          cap_oc[1][4 * w + (i % 2) + 2 * (i / 2)] = int'($signed(word[32 * (i / 2) + 16 + 8 * (i % 2) +: 8]));
        end
    end
  endtask

  // Short readouts from every macro and across the wrap must repeat the words of a full readout.
  // The first words of a readout are fetched on consecutive cycles, so a read one word off shows here.
  task automatic readout_spots(input int count);
    int id;
    int r;
    int first;
    int words;
    int w;
    logic [63:0] word;
    for (int i = 0; i < count; i++)
      for (int source = 0; source < 2; source++) begin
        first = (i % 5 == 4) ? 512 - 1 - random_below(3) : 128 * (i % 4) + random_below(124);
        words = 2 + random_below(7);
        issue(OP_READOUT, readout_payload(source[0], first, words), id);
        expect_reply(id, ST_OK, 2 * words, r);
        for (int k = 0; k < words; k++) begin
          w = (first + k) % 512;
          word = {word_log[rep_pos[r] + 2 * k + 1], word_log[rep_pos[r] + 2 * k]};
          if (word != cap_words[source][w]) begin
            fail($sformatf("READOUT source %0d from word %0d: word %0d is %016h, a full readout gave %016h", source, first, w, word, cap_words[source][w]));
            break;
          end
        end
      end
  endtask

  // Find the dac history index of the first captured output sample
  function automatic bit capture_has_signal();
    int distinct;
    distinct = 0;
    for (int n = 1; n < 2048; n++)
      if (cap_oc[0][n] != cap_oc[0][n - 1] || cap_oc[1][n] != cap_oc[1][n - 1])
        distinct++;
    return distinct > 1024;
  endfunction

  function automatic int locate_output();
    int n;
    if (!capture_has_signal())
      return -1;
    for (int b = 2 * cycle - 2048; b >= 0; b--) begin
      n = 0;
      while (n < 2048 && cap_oc[0][n] == dac_hist[0][b + n] && cap_oc[1][n] == dac_hist[1][b + n])
        n++;
      if (n == 2048)
        return b;
    end
    return -1;
  endfunction

  function automatic int locate_loopback();
    int n;
    if (!capture_has_signal())
      return -1;
    for (int b = 2 * cycle - 2048; b >= 0; b--) begin
      n = 0;
      while (n < 2048 && cap_lb[0][n] == loop_model(dac_hist[0][b + n]) && cap_lb[1][n] == loop_model(dac_hist[1][b + n]))
        n++;
      if (n == 2048)
        return b;
    end
    return -1;
  endfunction

  // Capture, read both sides back and find them in the dac history
  task automatic capture_check(input int parity, input bit aligned, output int output_base, output int loop_base);
    check_parity = parity;
    check_aligned = aligned;
    check_pending = 1'b1;
    wait (!check_pending);
    output_base = check_output_base;
    loop_base = check_loop_base;
  endtask

  always begin
    wait (check_pending);
    capture_check_steps(check_parity, check_aligned, check_output_base, check_loop_base);
    check_pending = 1'b0;
  end

  task automatic capture_check_steps(input int parity, input bit aligned, output int output_base, output int loop_base);
    int accept;
    capture_start(parity, ST_OK, accept);
    capture_wait(accept);
    read_capture(1'b0);
    read_capture(1'b1);
    readout_spots(5);
    output_base = locate_output();
    loop_base = locate_loopback();
    if (output_base < 0)
      fail("output capture is not a run of consecutive dac samples with signal");
    if (loop_base < 0)
      fail("loopback capture is not a run of consecutive loopback samples");
    if (aligned && output_base != loop_base)
      fail($sformatf("capture pairs offset by %0d samples", loop_base - output_base));

    // T is 128 samples past the output sample at acceptance, rounded down to a multiple of four,
    // and acceptance comes at most eight cycles after the command slot
    if (output_base >= 0 && (output_base - 2 * accept < 125 || output_base - 2 * accept > 144))
      fail($sformatf("capture starts %0d samples after the CAPTURE slot's sample", output_base - 2 * accept));
    if (output_base >= 0) begin
      if (mod4_epoch != dsp_epoch) begin
        mod4_epoch = dsp_epoch;
        mod4_value = output_base % 4;
      end else if (output_base % 4 != mod4_value)
        fail($sformatf("capture start moved by %0d samples modulo 4", output_base % 4 - mod4_value));
    end
    $display("  capture at cycle %0d parity %0d: output base %0d loopback base %0d DELAY %0d", accept, parity, output_base, loop_base, delay_value);
  endtask

  task automatic calibrate(input bit expect_invalid);
    int output_base;
    int loop_base;
    logic [15:0] status;
    capture_check(0, 1'b0, output_base, loop_base);
    delay_value = delay_value + output_base - loop_base;
    if (delay_value < 0 || delay_value > 4095) begin
      fail($sformatf("loop delay %0d out of range", delay_value));
      delay_value = 0;
    end
    read_status(status);
    if (expect_invalid && status[7])
      fail("calibration valid before DELAY was written");
    reg_write(REG_DELAY, 16'(delay_value));
    reg_expect(REG_DELAY, 16'h0FFF, 16'(delay_value), "DELAY");
    reg_expect(REG_STATUS, 16'h00C0, 16'h00C0, "calibration valid after DELAY write");
  endtask

  // Vector cases

  task automatic load_vectors(input string name);
    string path;
    for (int i = 0; i < MAX_VECTOR; i++) begin
      vec_stim[i] = 44'hF00_0000_0000;
      vec_dac[i] = 36'hF_0000_0000;
      vec_reply[i] = 33'h1_0000_0000;
    end
    path = {"tests/cases/", name, "/"};
    $readmemh({path, "stim.hex"}, vec_stim);
    $readmemh({path, "dac.hex"}, vec_dac);
    $readmemh({path, "replies.hex"}, vec_reply);
    vec_slots = 0;
    while (vec_slots < MAX_VECTOR && vec_stim[vec_slots][43:40] != 4'hF)
      vec_slots++;
    vec_dac_count = 0;
    while (vec_dac_count < MAX_VECTOR && vec_dac[vec_dac_count][35:32] != 4'hF)
      vec_dac_count++;
    vec_reply_count = 0;
    while (vec_reply_count < MAX_VECTOR && !vec_reply[vec_reply_count][32])
      vec_reply_count++;
    $display("  case %s: %0d slots, %0d codes, %0d reply words", name, vec_slots, vec_dac_count, vec_reply_count);
    if (vec_slots == 0 || vec_dac_count != vec_slots)
      fail($sformatf("case %s: stim and dac files disagree", name));
  endtask

  task automatic run_vectors(input string name, output real per_cycle);
    int count;
    int mismatches;
    int code;
    load_vectors(name);
    phase({"vector case ", name});
    sample_mode = 0;
    ready_mode = 1;
    wait_cycles(24);
    vec_base = cycle + 2;
    vec_on = 1'b1;
    dsp_hold_reset = 1'b0;
    obs_hold_reset = 1'b0;
    while (cycle < vec_base + vec_slots + LATENCY + 4)
      @(posedge clk_dsp);
    count = 0;
    while (vec_reply_seen < vec_reply_count && count < 4000) begin
      @(posedge clk_dsp);
      count++;
    end
    if (vec_reply_seen != vec_reply_count)
      fail($sformatf("case %s: %0d of %0d reply words seen", name, vec_reply_seen, vec_reply_count));
    wait_cycles(16);
    vec_on = 1'b0;
    mismatches = 0;
    count = 0;
    for (int slot = 0; slot < vec_dac_count; slot++) begin
      code = 0;
      for (int lane = 0; lane < 2; lane++) begin
        code = code | ((int'(dac_hist[0][2 * (vec_base + slot + LATENCY) + lane]) & 255) << (8 * lane));
        code = code | ((int'(dac_hist[1][2 * (vec_base + slot + LATENCY) + lane]) & 255) << (16 + 8 * lane));
      end
      if (32'(code) != vec_dac[slot][31:0]) begin
        if (mismatches < 4)
          $display("  slot %0d: dac_code %08h, expected %08h", slot, 32'(code), vec_dac[slot][31:0]);
        mismatches++;
      end else
        count++;
    end
    if (mismatches != 0)
      fail($sformatf("case %s: %0d of %0d dac codes differ", name, mismatches, vec_dac_count));
    rep_read = rep_count;
    per_cycle = 4.0 * count / vec_dac_count;
    $display("  case %s: %0d codes and %0d reply words checked", name, vec_dac_count, vec_reply_seen);
  endtask

  // Latency by a marker impulse after a fresh reset
  task automatic measure_latency();
    int first;
    int found;
    phase("latency marker");
    sample_mode = 0;
    dsp_reset(20);
    wait_cycles(30);
    marker_value = 200;
    marker_cycle = cycle + 10;
    first = marker_cycle;
    wait_cycles(40);
    found = -1;
    for (int edge_number = first; edge_number < first + 30 && found < 0; edge_number++)
      if (dac_hist[0][2 * edge_number] != 0)
        found = edge_number - first;
    $display("FIGURE latency_cycles %0d", found);
    if (found != LATENCY)
      fail($sformatf("latency %0d cycles", found));
    if (dac_hist[0][2 * (first + LATENCY)] != 8'sd50 || dac_hist[1][2 * (first + LATENCY) + 1] != 8'sd50)
      fail("marker code is not 50");
  endtask

  // Runs

  task automatic run_workload();
    real per_cycle;
    int start;
    start = cycle;
    run_vectors("workload", per_cycle);
    $display("FIGURE samples_per_cycle %0.2f", per_cycle);
    if (per_cycle < 4.0)
      fail("fewer than four codes per cycle");
    measure_latency();
  endtask

  task automatic run_swap();
    real per_cycle;
    run_vectors("swap", per_cycle);
  endtask

  task automatic run_datapath();
    real per_cycle;
    run_vectors("datapath", per_cycle);
  endtask

  // Vector case, then an access in the first accepted slot after a reset
  task automatic run_identity();
    real per_cycle;
    int discarded;
    int first;
    int r;
    int release_cycle;
    run_vectors("identity", per_cycle);

    phase("access in the first cycle after rst_dsp_n");
    sample_mode = 1;
    sample_amplitude = 511;
    release_cycle = cycle + 6;
    dsp_pulse_left = 6;
    issue(OP_REG_READ, {REG_ID, 24'h0}, discarded, release_cycle + 1);
    issue(OP_REG_READ, {REG_ID, 24'h0}, first, release_cycle + 2);
    expect_reply(first, ST_OK, 1, r);
    if (cmd_cycle[first] != release_cycle + 2 || dsp_accept != release_cycle + 2)
      fail("reset release was not where the bench placed it");
    if (word_log[rep_pos[r]] < 32'h4B41 || word_log[rep_pos[r]] > 32'h4B43)
      fail($sformatf("ID read in the first cycle after reset is %08h", word_log[rep_pos[r]]));
    wait_cycles(60);
    if (rep_count != rep_read)
      fail("a command captured in reset got a reply");
    check_window(identity_set(), release_cycle, release_cycle + 200, "identity after reset");
  endtask

  task automatic run_replies();
    int ids [20];
    int reads [32];
    int r;
    int readout;
    int stall_start;
    logic [15:0] value;
    logic [7:0] addresses [4];
    int accepted_reads [$];
    int output_base;
    int words_before;

    start_run(16);
    read_id();
    wait_synchronized();
    reg_write(REG_DELAY, 16'h0123);
    reg_write(REG_DROPS, 16'h0);

    phase("19 reads with stat_ready low");
    ready_mode = 0;
    words_before = word_count;
    for (int i = 0; i < 19; i++)
      issue(OP_REG_READ, {REG_ID, 24'h0}, reads[i]);
    wait_sent(reads[18]);
    wait_cycles(40);
    if (word_count != words_before)
      fail("a word transferred while stat_ready was low");
    ready_mode = 1;
    for (int i = 0; i < 8; i++) begin
      expect_reply(reads[i], ST_OK, 1, r);
      if (word_log[rep_pos[r]][15:0] != 16'h4B40 + 16'(memory_taps))
        fail("ID reply data");
    end
    wait_cycles(20);
    if (rep_count != rep_read)
      fail("more than eight read replies fit a 16-word queue");
    rep_read = rep_count;
    reg_expect(REG_DROPS, 16'hFFFF, 16'd11, "DROPS after 19 reads");
    reg_write(REG_DROPS, 16'h0);
    reg_expect(REG_DROPS, 16'hFFFF, 16'd0, "DROPS after clearing");

    phase("queue filled to the last word by replies of one and two words");
    reg_write(REG_ERRORS, 16'h0007);
    ready_mode = 0;
    words_before = word_count;
    for (int i = 0; i < 7; i++)
      issue(OP_REG_READ, {REG_ID, 24'h0}, reads[i]);
    issue(OP_REG_WRITE, {REG_DELAY, 8'h0, 16'h0456}, reads[7]);
    issue(OP_STORE_READ, 32'h0, reads[8]);
    issue(OP_STORE_LOW, 32'h0, reads[9]);
    issue(4'hC, 32'h0, reads[10]);
    issue(OP_REG_WRITE, {REG_DELAY, 8'h0, 16'h0789}, reads[11]);
    wait_sent(reads[11]);
    wait_cycles(20);
    if (word_count != words_before)
      fail("a word transferred while stat_ready was low");
    ready_mode = 1;
    for (int i = 0; i < 7; i++)
      expect_reply(reads[i], ST_OK, 1, r);
    expect_reply(reads[7], ST_OK, 0, r);
    expect_reply(reads[9], ST_OK, 0, r);
    wait_cycles(20);
    if (rep_count != rep_read)
      fail("a request that did not fit the queue got a reply");
    rep_read = rep_count;
    reg_expect(REG_DROPS, 16'hFFFF, 16'd3, "DROPS after filling the queue");
    reg_expect(REG_DELAY, 16'hFFFF, 16'h0456, "DELAY after a dropped write");
    reg_expect(REG_ERRORS, 16'h0007, 16'h0000, "ERRORS after a dropped BAD_OP");
    reg_write(REG_DELAY, 16'h0123);
    reg_write(REG_DROPS, 16'h0);

    phase("capture for the readout");
    capture_start(0, ST_OK, r);
    capture_wait(r);

    phase("readout with 20 reads, random stat_ready and a 5000-cycle stall");
    addresses[0] = REG_ID;
    addresses[1] = REG_DELAY;
    addresses[2] = REG_LEARN_CTRL;
    addresses[3] = REG_DROPS;
    ready_mode = 2;
    issue(OP_READOUT, readout_payload(1'b0, 0, 512), readout);
    while (!(in_burst && burst_seen >= 20))
      @(posedge clk_dsp);
    for (int i = 0; i < 6; i++) begin
      issue(OP_REG_READ, {addresses[i % 3], 24'h0}, ids[i]);
      accepted_reads.push_back(i);
      wait_cycles(8);
    end
    while (burst_seen < 300)
      @(posedge clk_dsp);
    ready_mode = 0;
    stall_start = cycle;
    for (int i = 6; i < 12; i++) begin
      wait_cycles(500);
      issue(OP_REG_READ, {addresses[i % 3], 24'h0}, ids[i]);
      if (i < 8)
        accepted_reads.push_back(i);
    end
    while (cycle < stall_start + 5000)
      @(posedge clk_dsp);
    if (!in_burst)
      fail("readout ended during the stall");
    ready_mode = 2;
    for (int i = 12; i < 16; i++) begin
      issue(OP_REG_READ, {addresses[i % 3], 24'h0}, ids[i]);
      wait_cycles(6);
    end
    if (!in_burst || burst_seen > 1000)
      fail("readout ended before the reads behind a full queue");
    expect_reply(readout, ST_OK, 1024, r);
    decode_capture(1'b0, rep_pos[r]);
    if (locate_output() < 0)
      fail("stalled readout is not a run of consecutive dac samples");
    for (int k = 0; k < 8; k++) begin
      int i;
      i = accepted_reads[k];
      expect_reply(ids[i], ST_OK, 1, r);
      value = word_log[rep_pos[r]][15:0];
      if (value != (i % 3 == 0 ? 16'h4B40 + 16'(memory_taps) : i % 3 == 1 ? 16'h0123 : 16'h0026))
        fail($sformatf("read %0d returned %04h", i, value));
    end
    for (int i = 16; i < 20; i++) begin
      wait_cycles(20);
      issue(OP_REG_READ, {addresses[i % 4], 24'h0}, ids[i]);
      expect_reply(ids[i], ST_OK, 1, r);
      value = word_log[rep_pos[r]][15:0];
      if (value != (i % 4 == 0 ? 16'h4B40 + 16'(memory_taps) : i % 4 == 1 ? 16'h0123 : i % 4 == 2 ? 16'h0026 : 16'd8))
        fail($sformatf("read %0d after the stall returned %04h", i, value));
    end
    wait_cycles(30);
    if (rep_count != rep_read)
      fail("a dropped read got a reply");

    ready_mode = 1;
    reg_expect(REG_DROPS, 16'hFFFF, 16'd8, "DROPS at the end");
  endtask

  task automatic run_capture();
    int output_base;
    int loop_base;
    int r;
    logic [15:0] status;
    real fraction;
    bit obs_first;

    phase("clk_obs phase 0.230, rst_obs_n held 10 us after rst_dsp_n");
    sample_mode = 1;
    ready_mode = 1;
    wait_cycles(24);
    dsp_hold_reset = 1'b0;
    wait_cycles(40);
    read_id();
    reg_expect(REG_STATUS, 16'h01E0, 16'h0020, "clk_obs in reset");
    capture_start(1, ST_NOT_READY, r);
    reg_expect(REG_ERRORS, 16'h0007, 16'h0002, "refused CAPTURE");
    command(OP_LEARN, 32'h0, ST_NOT_READY, r);
    reg_expect(REG_ERRORS, 16'h0007, 16'h0006, "refused LEARN");
    reg_write(REG_ERRORS, 16'h0000);
    reg_expect(REG_ERRORS, 16'h0007, 16'h0006, "ERRORS after writing zeros");
    reg_write(REG_ERRORS, 16'h0002);
    reg_expect(REG_ERRORS, 16'h0007, 16'h0004, "ERRORS after clearing bit 1");
    reg_write(REG_ERRORS, 16'hFFFB);
    reg_expect(REG_ERRORS, 16'h0007, 16'h0004, "ERRORS after writing ones beside bit 2");
    reg_write(REG_ERRORS, 16'h0004);
    reg_expect(REG_ERRORS, 16'h0007, 16'h0000, "ERRORS after clearing bit 2");
    while (cycle < dsp_release_cycle + int'(10000.0 / (2.0 * half_dsp)))
      @(posedge clk_dsp);
    obs_hold_reset = 1'b0;
    wait_synchronized();
    reg_expect(REG_STATUS, 16'h00A0, 16'h0000, "calibration before DELAY");

    phase("calibration");
    calibrate(1'b1);

    phase("loop delay modulo 4 with both command parities");
    for (int i = 0; i < 4; i++) begin
      if (i > 0) begin
        obs_shift = 1;
        delay_value = delay_value + 1;
        reg_write(REG_DELAY, 16'(delay_value));
        wait_cycles(20);
      end
      capture_check(i % 2, 1'b1, output_base, loop_base);
    end

    // Step clk_obs through seven more phases an eighth of its period apart, releasing the resets in turn
    for (int k = 1; k < 8; k++) begin
      fraction = 0.23 + k / 8.0;
      if (fraction >= 1.0)
        fraction = fraction - 1.0;
      obs_first = (k % 2 == 1);
      phase($sformatf("clk_obs phase %0.3f, %s released first", fraction, obs_first ? "rst_obs_n" : "rst_dsp_n"));
      restart_both(fraction, obs_first);
      wait_synchronized();
      $display("  rst_dsp_n released at cycle %0d, rst_obs_n at cycle %0d", dsp_release_cycle, obs_release_dsp_cycle);
      reg_expect(REG_STATUS, 16'h0080, 16'h0000, "calibration after the resets");
      calibrate(1'b1);
      capture_check((k / 2) % 2, 1'b1, output_base, loop_base);
    end
  endtask

  // Pulse rst_obs_n for three clk_obs cycles, with a STATUS read in slot fall + offset and a
  // CAPTURE in the slot after it, where fall is the first slot after rst_obs_n falls
  task automatic capture_behind_status_read(input int offset, output logic [15:0] status, output int capture_status);
    int ids [2];
    int r;
    int fall;

    // Start from a synchronized, idle slice with the handshake back at idle
    wait_synchronized();
    wait_cycles(100);

    // Start the pulse at the fourth clk_obs rising edge from here. rst_obs_n then falls at the next
    // clk_obs falling edge, exactly nine clk_dsp falling edges on, since no clk_obs edge meets one.
    @(posedge clk_obs);
    fall = cycle + 9;
    issue(OP_REG_READ, {REG_STATUS, 24'h0}, ids[0], fall + offset);
    issue(OP_CAPTURE, 32'h0, ids[1], fall + offset + 1);
    repeat (4) @(posedge clk_obs);
    obs_pulse_left = 3;

    // Collect both replies
    expect_reply(ids[0], ST_OK, 1, r);
    status = word_log[rep_pos[r]][15:0];
    next_reply(r);
    capture_status = int'(rep_hdr[r][23:20]);
    if (rep_hdr[r][31:28] != OP_CAPTURE || rep_hdr[r][27:24] != cmd_tag[ids[1]] || rep_hdr[r][10:0] != 0)
      fail($sformatf("CAPTURE reply %08h", rep_hdr[r]));
    if (obs_assert_dsp_cycle != fall || cmd_cycle[ids[0]] != fall + offset || cmd_cycle[ids[1]] != fall + offset + 1)
      fail("rst_obs_n, the read or the CAPTURE missed its slot");

    // Let an accepted capture abort, then clear ERRORS
    if (capture_status == ST_OK)
      wait_status(16'h0004, 16'h0000, 4000, 16, "capture busy after rst_obs_n");
    reg_write(REG_ERRORS, 16'h0007);
  endtask

  task automatic run_reset_obs();
    int output_base;
    int loop_base;
    int accept;
    int target;
    int r;
    int id;
    int start;
    int prior_release;
    int capture_status;
    int shown;
    int hidden;
    logic [15:0] status;

    start_run(4);
    read_id();
    wait_synchronized();
    calibrate(1'b1);

    phase("rst_obs_n for 8 clk_obs cycles at loopback word 300");
    capture_start(0, ST_OK, accept);
    // Loopback word 300 carries dac samples from about 2 * accept + 128 + 1200 once calibrated
    target = 2 * accept + 128 + 1200;
    while (obs_ptr < target)
      @(posedge clk_dsp);
    prior_release = obs_release_dsp_cycle;
    obs_pulse_left = 8;
    while (obs_release_dsp_cycle == prior_release)
      @(posedge clk_dsp);
    issue(OP_CAPTURE, 32'h0, id, cycle);
    expect_reply(id, -1, 0, r);
    if (cmd_cycle[id] > obs_release_dsp_cycle + 2)
      fail("CAPTURE was not in the first cycle after rst_obs_n");
    start = cycle;
    wait_status(16'h0004, 16'h0000, 4000, 32, "capture busy after abort");
    reg_expect(REG_STATUS, 16'h0100, 16'h0000, "capture valid after abort");
    reg_expect(REG_ERRORS, 16'h0001, 16'h0001, "capture aborted");
    command(OP_LEARN, 32'h0, ST_NOT_READY, r);
    reg_expect(REG_ERRORS, 16'h0004, 16'h0004, "learner refused");
    reg_write(REG_ERRORS, 16'h0007);

    phase("next capture after the clk_obs reset");
    wait_synchronized();
    reg_expect(REG_STATUS, 16'h0080, 16'h0000, "calibration after the clk_obs reset");
    capture_retry = 1'b1;
    capture_check(1, 1'b0, output_base, loop_base);
    capture_retry = 1'b0;
    if ((output_base - loop_base) % 4 != 0)
      fail($sformatf("counters resynchronized %0d samples off a multiple of four", output_base - loop_base));
    delay_value = delay_value + output_base - loop_base;
    reg_write(REG_DELAY, 16'(delay_value));
    capture_check(0, 1'b1, output_base, loop_base);
    reg_expect(REG_ERRORS, 16'h0007, 16'h0000, "ERRORS after a good capture");

    phase("STATUS read and CAPTURE in consecutive slots around the fall of rst_obs_n");
    shown = 0;
    hidden = 0;
    for (int offset = -3; offset <= 6; offset++) begin
      capture_behind_status_read(offset, status, capture_status);
      $display("  read %0d slots from the fall: STATUS %04h, next slot's CAPTURE status %0d", offset, status, capture_status);
      if (status[5] || !status[6]) begin
        if (status[5])
          shown++;
        if (capture_status != ST_NOT_READY)
          fail($sformatf("CAPTURE in the slot after a read of STATUS %04h: status %0d, expected NOT_READY", status, capture_status));
      end else if (shown == 0)
        hidden++;
    end
    if (shown == 0 || hidden == 0)
      fail("STATUS reads did not span the fall of rst_obs_n");
  endtask

  task automatic run_reset_dsp();
    set_t set_b;
    int ids [4];
    int output_base;
    int loop_base;
    int accept;
    int r;
    int id;
    int tries;
    int release_cycle;
    logic [15:0] status;

    start_run(4);
    read_id();
    wait_synchronized();

    phase("load and swap a second set");
    set_b = identity_set();
    set_b[0] = 32'h0100_0300;
    set_b[2] = 32'h0000_0400;
    set_b[3] = 32'h0FC0_0080;
    set_coefficient(set_b, 0, 3000);
    set_coefficient(set_b, 1, -1500);
    set_coefficient(set_b, 2, 900);
    set_coefficient(set_b, 3, 600);
    set_coefficient(set_b, 9, 5000);
    set_coefficient(set_b, 10, 2000);
    set_coefficient(set_b, 12, -800);
    set_b[13] = 32'h0390_0320;
    write_set(5, set_b);
    issue(OP_LOAD, 32'h5, ids[0]);
    issue(OP_REG_READ, {REG_STATUS, 24'h0}, ids[1]);
    issue(OP_SWAP, 32'h0, ids[2]);
    issue(OP_REG_READ, {REG_STATUS, 24'h0}, ids[3]);
    expect_reply(ids[0], ST_OK, 0, r);
    expect_reply(ids[1], ST_OK, 1, r);
    if (word_log[rep_pos[r]][1:0] != 2'b01)
      fail($sformatf("STATUS %04h right after LOAD", word_log[rep_pos[r]][15:0]));
    expect_reply(ids[2], ST_OK, 0, r);
    expect_reply(ids[3], ST_OK, 1, r);
    if (word_log[rep_pos[r]][1:0] != 2'b11)
      fail($sformatf("STATUS %04h right after SWAP behind a load", word_log[rep_pos[r]][15:0]));
    wait_status(16'h0003, 16'h0000, 400, 4, "load and swap");
    reg_expect(REG_STATUS, 16'hF800, 16'h5800, "active set 5");
    check_window(set_b, cycle + 8, cycle + 208, "set 5 active");

    phase("one-cycle rst_dsp_n in traffic");
    release_cycle = cycle + 1;
    dsp_pulse_left = 1;
    delay_value = 0;
    issue(OP_REG_READ, {REG_ID, 24'h0}, id, release_cycle + 2);
    expect_reply(id, ST_OK, 1, r);
    if (cmd_cycle[id] != dsp_accept)
      fail("ID read was not in the first accepted slot");
    reg_expect(REG_STATUS, 16'h0980, 16'h0000, "STATUS after rst_dsp_n");
    check_window(identity_set(), release_cycle, release_cycle + 300, "identity after rst_dsp_n");

    phase("reset while idle after a load, SWAP in the first cycle");
    command(OP_LOAD, 32'h5, ST_OK, r);
    wait_status(16'h0001, 16'h0000, 400, 4, "load");
    wait_cycles(20);
    release_cycle = cycle + 3;
    dsp_pulse_left = 3;
    issue(OP_SWAP, 32'h0, id, release_cycle + 2);
    expect_reply(id, ST_OK, 0, r);
    if (cmd_cycle[id] != dsp_accept)
      fail("SWAP was not in the first accepted slot");
    wait_cycles(30);
    reg_expect(REG_STATUS, 16'h0803, 16'h0000, "identity active after SWAP");
    check_window(identity_set(), release_cycle, release_cycle + 300, "identity after reset and SWAP");

    phase("one-cycle rst_dsp_n in a capture");
    delay_value = 0;
    wait_synchronized();
    calibrate(1'b1);
    capture_start(1, ST_OK, accept);
    wait_cycles(64 + 600);
    dsp_reset(1);
    reg_expect(REG_STATUS, 16'h0184, 16'h0000, "STATUS after rst_dsp_n in a capture");
    wait_synchronized();
    capture_retry = 1'b1;
    capture_check(0, 1'b0, output_base, loop_base);
    capture_retry = 1'b0;
    calibrate(1'b1);
    capture_check(1, 1'b1, output_base, loop_base);

    phase("rst_dsp_n as a capture completes");
    capture_start(0, ST_OK, accept);
    wait_cycles(1000);
    forever begin
      read_status(status);
      if (status[8] || cycle > accept + 6000)
        break;
    end
    dsp_reset(1);
    tries = 0;
    forever begin
      issue(OP_CAPTURE, 32'h0, id, cycle);
      next_reply(r);
      if (rep_hdr[r][23:20] == 4'(ST_OK))
        break;
      if (rep_hdr[r][23:20] != 4'(ST_NOT_READY) && rep_hdr[r][23:20] != 4'(ST_BUSY))
        fail($sformatf("CAPTURE after reset: reply %08h", rep_hdr[r]));
      tries++;
      if (tries > 200) begin
        fail("CAPTURE never accepted after rst_dsp_n");
        break;
      end
      wait_cycles(8);
    end
    accept = cmd_cycle[id];
    capture_wait(accept);
    read_capture(1'b0);
    read_capture(1'b1);
    if (locate_output() < 0 || locate_loopback() < 0)
      fail("capture after a stale acknowledge is not a clean window");
  endtask

  // Learner reference of the captured pair
  task automatic reference_clear();
    for (int t = 0; t < 2; t++)
      for (int m = 0; m < 3; m++)
        for (int k = 0; k < 3; k++)
          ref_w[t][m][k] = (m == 0 && k == 0) ? (64'sd1 <<< 20) : 64'sd0;
  endtask

  task automatic reference_pass(input int mu, input int dshift);
    longint phi [3][3];
    longint v;
    longint v2;
    longint v3;
    longint v5;
    longint acc;
    longint z;
    longint e;
    for (int t = 0; t < 2; t++)
      for (int n = memory_taps - 1; n < 2048; n += (1 << dshift)) begin
        acc = 0;
        for (int m = 0; m < memory_taps; m++) begin
          v = longint'(cap_lb[t][n - m]) * 256;
          v2 = rnd(v * v, 15);
          v3 = rnd(v2 * v, 15);
          v5 = rnd(v3 * v2, 15);
          phi[m][0] = v;
          phi[m][1] = v3;
          phi[m][2] = v5;
          for (int k = 0; k < 3; k++)
            acc += (ref_w[t][m][k] >>> 6) * phi[m][k];
        end
        z = sat(rnd(acc, 14), 18);
        e = sat(longint'(cap_oc[t][n]) * 256 - z, 18);
        for (int m = 0; m < memory_taps; m++)
          for (int k = 0; k < 3; k++)
            ref_w[t][m][k] = sat(ref_w[t][m][k] + rnd(e * phi[m][k], 10 + mu), 24);
      end
  endtask

  function automatic set_t reference_writeback(set_t words);
    set_t result;
    longint g;
    longint g2;
    longint g4;
    longint c;
    result = words;
    for (int t = 0; t < 2; t++) begin
      g = (words[13] >> (16 * t)) & 32'hFFF;
      g2 = rnd(g * g, 10);
      g4 = usat(rnd(g2 * g2, 10), 17);
      for (int m = 0; m < 3; m++)
        for (int k = 0; k < 3; k++) begin
          if (m >= memory_taps)
            c = 0;
          else if (k == 0)
            c = sat(rnd(ref_w[t][m][0], 8), 16);
          else if (k == 1)
            c = sat(rnd((ref_w[t][m][1] >>> 6) * g2, 12), 16);
          else
            c = sat(rnd((ref_w[t][m][2] >>> 6) * g4, 12), 16);
          set_coefficient(result, t * 9 + m * 3 + k, int'(c));
        end
    end
    return result;
  endfunction

  task automatic check_weights(input string what);
    logic [15:0] value;
    logic [23:0] w;
    for (int j = 0; j < 18; j++) begin
      w = 24'(ref_w[j / 9][(j % 9) / 3][j % 3]);
      reg_read(8'(REG_WEIGHT + 2 * j), value);
      if (value != w[15:0])
        fail($sformatf("%s: weight %0d low half %04h, expected %04h", what, j, value, w[15:0]));
      reg_read(8'(REG_WEIGHT + 2 * j + 1), value);
      if (value != {{8{w[23]}}, w[23:16]})
        fail($sformatf("%s: weight %0d high half %04h, expected %04h", what, j, value, {{8{w[23]}}, w[23:16]}));
    end
  endtask

  task automatic check_store_set(input int set_number, input set_t words, input string what);
    logic [31:0] value;
    for (int w = 0; w < 14; w++) begin
      store_read(set_number * 16 + w, value);
      if (value != words[w])
        fail($sformatf("%s: store word %0d of set %0d is %08h, expected %08h", what, w, set_number, value, words[w]));
    end
  endtask

  // Write word 15 of the set until the learner is idle: the writes are refused SET_IN_USE in one
  // unbroken stretch while the set is written back, and accepted before and after it
  task automatic stream_writes_during_writeback(input int set_number, output logic [15:0] last_data);
    int id;
    int r;
    int count;
    int refused;
    int stretches;
    bit was_refused;
    logic [15:0] status;
    count = 0;
    refused = 0;
    stretches = 0;
    was_refused = 1'b0;
    last_data = 16'h0;
    forever begin
      issue(OP_STORE_WRITE, store_write_payload(set_number * 16 + 15, 16'(count)), id);
      next_reply(r);
      if (rep_hdr[r][31:28] != OP_STORE_WRITE || rep_hdr[r][10:0] != 0)
        fail($sformatf("stream write reply %08h", rep_hdr[r]));
      else if (rep_hdr[r][23:20] == 4'(ST_SET_IN_USE)) begin
        refused++;
        if (!was_refused)
          stretches++;
        was_refused = 1'b1;
      end else if (rep_hdr[r][23:20] == 4'(ST_OK)) begin
        last_data = 16'(count);
        was_refused = 1'b0;
      end else
        fail($sformatf("stream write reply %08h", rep_hdr[r]));
      count++;
      if (count % 64 == 0) begin
        read_status(status);
        if (!status[3])
          break;
      end
      if (count > 20000) begin
        fail("learner busy after 20000 stream writes");
        break;
      end
    end
    $display("  %0d stream writes, %0d refused in %0d stretches", count, refused, stretches);
    if (refused == 0 || stretches != 1 || was_refused)
      fail("stream writes were not refused in one stretch during the write-back");
  endtask

  // Read words 4 to 12 of the set in bursts of nine consecutive slots until the learner is idle.
  // Every read returns the old or the new word. A burst also holds the write-back off the port.
  // The 18 reply words of a burst fit the 16-word queue only because the port drains one word a
  // cycle meanwhile, so stat_ready must stay high; a dropped read fails on its tag.
  task automatic store_reads_during_writeback(input int set_number, input set_t old_words, input set_t new_words);
    int ids [9];
    int r;
    int start;
    int reads;
    int new_reads;
    logic [31:0] payload;
    logic [31:0] value;
    logic [15:0] status;
    start = cycle;
    reads = 0;
    new_reads = 0;
    forever begin
      for (int i = 0; i < 9; i++) begin
        payload = '0;
        payload[23:16] = 8'(set_number * 16 + 4 + i);
        issue(OP_STORE_READ, payload, ids[i]);
      end
      for (int i = 0; i < 9; i++) begin
        expect_reply(ids[i], ST_OK, 1, r);
        value = word_log[rep_pos[r]];
        reads++;
        if (value != old_words[4 + i] && value != new_words[4 + i])
          fail($sformatf("store word %0d of set %0d read %08h during the pass, old %08h, new %08h",
                         4 + i, set_number, value, old_words[4 + i], new_words[4 + i]));
        else if (value != old_words[4 + i])
          new_reads++;
      end
      read_status(status);
      if (!status[3])
        break;
      if (cycle - start > 20000) begin
        fail("learner busy 20000 cycles into the store reads");
        break;
      end
    end
    $display("  %0d store reads during the pass, %0d returned new words", reads, new_reads);
  endtask

  // Stream a STORE_WRITE to word 15 of the set in every slot from the LEARN on, and return the
  // distance from the LEARN slot to the first refused one. The stream holds the write-back off the
  // port once it starts, so the pass that this measures is not timed itself.
  task automatic locate_writeback(input int set_number, input logic [31:0] learn_payload, output int offset);
    int learn_id;
    int id;
    int last_id;
    int r;
    int first;
    first = -1;
    issue(OP_LEARN, learn_payload, learn_id);
    last_id = learn_id;
    expect_reply(learn_id, ST_OK, 0, r);
    id = learn_id + 1;
    while (first < 0) begin
      while (cmd_count - cmd_sent < 32)
        issue(OP_STORE_WRITE, store_write_payload(set_number * 16 + 15, 16'h0), last_id);
      next_reply(r);
      if (rep_hdr[r][31:28] != OP_STORE_WRITE || rep_hdr[r][27:24] != cmd_tag[id] || rep_hdr[r][10:0] != 0)
        fail($sformatf("probe reply %08h", rep_hdr[r]));
      else if (rep_hdr[r][23:20] == 4'(ST_SET_IN_USE))
        first = id;
      else if (rep_hdr[r][23:20] != 4'(ST_OK))
        fail($sformatf("probe reply %08h", rep_hdr[r]));
      id++;
      if (id > learn_id + 20000) begin
        fail("no write-back within 20000 probes");
        break;
      end
    end

    // Drain the probes still queued
    for (int k = id; k <= last_id; k++) begin
      next_reply(r);
      if (rep_hdr[r][31:28] != OP_STORE_WRITE || rep_hdr[r][27:24] != cmd_tag[k])
        fail($sformatf("probe reply %08h", rep_hdr[r]));
    end
    if (first > learn_id + 1 && cmd_cycle[first] != cmd_cycle[first - 1] + 1)
      fail("probes around the start of the write-back were not in consecutive slots");
    offset = (first < 0) ? 0 : cmd_cycle[first] - cmd_cycle[learn_id];
    $display("  write-back of set %0d refuses STORE_WRITE from %0d cycles after the LEARN slot", set_number, offset);
  endtask

  // Probe the set in the cycle before the write-back starts and in its last and first free
  // cycles, with no other store command meanwhile
  task automatic time_writeback(input int set_number, input logic [31:0] learn_payload, input int offset);
    int learn_id;
    int ids [3];
    int at [3];
    int expected [3];
    int r;
    int start;
    issue(OP_LEARN, learn_payload, learn_id);
    expect_reply(learn_id, ST_OK, 0, r);
    start = cmd_cycle[learn_id] + offset;
    at[0] = start - 1;
    at[1] = start + WRITEBACK_CYCLES - 1;
    at[2] = start + WRITEBACK_CYCLES;
    expected[0] = ST_OK;
    expected[1] = ST_SET_IN_USE;
    expected[2] = ST_OK;
    for (int k = 0; k < 3; k++)
      issue(OP_STORE_WRITE, store_write_payload(set_number * 16 + 15, 16'(k)), ids[k], at[k]);
    for (int k = 0; k < 3; k++) begin
      next_reply(r);
      if (cmd_cycle[ids[k]] != at[k])
        fail("a write-back probe missed its slot");
      else if (rep_hdr[r][31:28] != OP_STORE_WRITE || rep_hdr[r][27:24] != cmd_tag[ids[k]] || rep_hdr[r][10:0] != 0)
        fail($sformatf("probe reply %08h", rep_hdr[r]));
      else if (rep_hdr[r][23:20] != 4'(expected[k]))
        fail($sformatf("STORE_WRITE %0d cycles into the write-back of set %0d: status %0d, expected %0d",
                       at[k] - start, set_number, rep_hdr[r][23:20], expected[k]));
    end
    $display("  STORE_WRITE to set %0d refused %0d cycles into the write-back and accepted at %0d", set_number,
             WRITEBACK_CYCLES - 1, WRITEBACK_CYCLES);
  endtask

  // Send LEARN with write-back to the set in slot L, then a STORE_WRITE to word 15 of the set in
  // every slot of 2,000 from w - 2, where w = L + 3 + the length of the fit is the first cycle of
  // the write-back. Refused writes leave the port to the write-back, so only w to w + 79 are refused.
  task automatic writeback_under_refused_writes(input int set_number, input logic [31:0] learn_payload, input int dshift);
    int learn_id;
    int first_id;
    int id;
    int r;
    int fit;
    int start;
    int slot;
    int expected;
    int refused;
    int refused_first;
    int refused_last;
    int mismatches;
    issue(OP_LEARN, learn_payload, learn_id);
    expect_reply(learn_id, ST_OK, 0, r);
    fit = 2 * ((2049 - memory_taps + (1 << dshift) - 1) >> dshift) * (10 * memory_taps + 30);
    start = cmd_cycle[learn_id] + 3 + fit;
    $display("  LEARN in slot %0d, fit of %0d cycles, write-back from cycle %0d", cmd_cycle[learn_id], fit, start);

    // Queue the writes, one a slot
    first_id = cmd_count;
    for (int k = 0; k < REFUSED_STREAM; k++)
      issue(OP_STORE_WRITE, store_write_payload(set_number * 16 + 15, 16'(k)), id, start - 2 + k);

    // Compare each reply with the write-back window
    refused = 0;
    refused_first = NEVER;
    refused_last = -NEVER;
    mismatches = 0;
    for (int k = 0; k < REFUSED_STREAM; k++) begin
      id = first_id + k;
      next_reply(r);
      slot = cmd_cycle[id] - start;
      expected = (slot >= 0 && slot < WRITEBACK_CYCLES) ? ST_SET_IN_USE : ST_OK;
      if (cmd_cycle[id] != start - 2 + k)
        fail("a refused-write probe missed its slot");
      else if (rep_hdr[r][31:28] != OP_STORE_WRITE || rep_hdr[r][27:24] != cmd_tag[id] || rep_hdr[r][10:0] != 0)
        fail($sformatf("probe reply %08h", rep_hdr[r]));
      if (rep_hdr[r][23:20] == 4'(ST_SET_IN_USE)) begin
        refused++;
        if (refused_first == NEVER)
          refused_first = slot;
        refused_last = slot;
      end
      if (rep_hdr[r][23:20] != 4'(expected)) begin
        if (mismatches == 0)
          fail($sformatf("STORE_WRITE to set %0d in cycle w + %0d: status %0d, expected %0d", set_number, slot,
                         rep_hdr[r][23:20], expected));
        mismatches++;
      end
    end
    $display("  %0d STORE_WRITEs to set %0d from w - 2, %0d refused from w + %0d to w + %0d, %0d off the expected window",
             REFUSED_STREAM, set_number, refused, refused_first, refused_last, mismatches);
    if (mismatches != 0)
      fail($sformatf("%0d of %0d STORE_WRITEs from w - 2 differ from refused in w to w + %0d", mismatches,
                     REFUSED_STREAM, WRITEBACK_CYCLES - 1));
  endtask

  task automatic wait_learner();
    wait_status(16'h0008, 16'h0000, 200000, 200, "learner");
  endtask

  // Ratio of the cubic to the linear term of the loop, by least squares over the capture
  function automatic real cubic_ratio(int base);
    real x;
    real l;
    real s2;
    real s4;
    real s6;
    real s1l;
    real s3l;
    real c1;
    real c3;
    real det;
    s2 = 0.0;
    s4 = 0.0;
    s6 = 0.0;
    s1l = 0.0;
    s3l = 0.0;
    for (int t = 0; t < 2; t++)
      for (int n = 0; n < 2048; n++) begin
        x = x_hist[t][base + n - 2 * LATENCY] / 512.0;
        l = cap_lb[t][n] / 128.0;
        s2 += x * x;
        s4 += x * x * x * x;
        s6 += x * x * x * x * x * x;
        s1l += x * l;
        s3l += x * x * x * l;
      end
    det = s2 * s6 - s4 * s4;
    c1 = (s6 * s1l - s4 * s3l) / det;
    c3 = (s2 * s3l - s4 * s1l) / det;
    return c3 / c1;
  endfunction

  task automatic run_learn();
    set_t start_set;
    set_t learned;
    int output_base;
    int loop_base;
    int r;
    real ratio_before;
    real ratio_after;
    logic [15:0] last_data;
    logic [31:0] value;
    int offset;

    loop_mode = 1;
    sample_amplitude = 460;
    start_run(4);
    read_id();
    wait_synchronized();

    phase("calibration through the cubic loop");
    calibrate(1'b1);
    start_set = identity_set();
    start_set[13] = 32'h0200_0200;
    write_set(7, start_set);

    // Fit an inverted loopback, whose post-inverse has negative a1, a3 and a5
    phase("pass with write-back through an inverted loop");
    loop_mode = 3;
    capture_check(0, 1'b1, output_base, loop_base);
    write_set(12, start_set);
    reg_write(REG_LEARN_CTRL, 16'h0070);
    command(OP_LEARN_CLEAR, 32'h0, ST_OK, r);
    command(OP_LEARN, 32'h0000_001C, ST_OK, r);
    wait_learner();
    reference_clear();
    reference_pass(0, 7);
    check_weights("pass through the inverted loop");
    learned = reference_writeback(start_set);
    check_store_set(12, learned, "write-back through the inverted loop");
    for (int t = 0; t < 2; t++) begin
      $display("  tributary %0d a1 %0d a3 %0d a5 %0d", t, coefficient(learned, t * 9),
               coefficient(learned, t * 9 + 1), coefficient(learned, t * 9 + 2));
      if (coefficient(learned, t * 9) >= 0 || coefficient(learned, t * 9) <= -32768)
        fail($sformatf("inverted loop: tributary %0d a1 %0d is not negative in range", t, coefficient(learned, t * 9)));
    end
    loop_mode = 1;

    phase("capture with the identity set");
    capture_check(0, 1'b1, output_base, loop_base);
    ratio_before = cubic_ratio(output_base);
    $display("  cubic to linear ratio before learning %0.4f", ratio_before);

    phase("first pass without write-back");
    reg_write(REG_LEARN_CTRL, 16'h0040);
    reg_expect(REG_LEARN_CTRL, 16'h007F, 16'h0040, "LEARN_CTRL");
    command(OP_LEARN_CLEAR, 32'h0, ST_OK, r);
    reference_clear();
    check_weights("after LEARN_CLEAR");
    command(OP_LEARN, 32'h0000_0007, ST_OK, r);
    command(OP_LEARN_CLEAR, 32'h0, ST_BUSY, r);
    wait_learner();
    reference_pass(0, 4);
    check_weights("first pass");
    check_store_set(7, start_set, "store after a pass without write-back");

    phase("LEARN_CLEAR, then a pass with mu 1 and decimation 32");
    command(OP_LEARN_CLEAR, 32'h0, ST_OK, r);
    reference_clear();
    check_weights("LEARN_CLEAR after a pass");
    reg_write(REG_LEARN_CTRL, 16'h0051);
    reg_expect(REG_LEARN_CTRL, 16'h007F, 16'h0051, "LEARN_CTRL");
    command(OP_LEARN, 32'h0000_0007, ST_OK, r);
    wait_learner();
    reference_pass(1, 5);
    check_weights("pass with decimation 32");
    reg_write(REG_LEARN_CTRL, 16'h0040);

    phase("second pass with write-back, stream writes to the set meanwhile");
    command(OP_STORE_LOW, 32'h0000_5A5A, ST_OK, r);
    command(OP_LEARN, 32'h0000_0017, ST_OK, r);
    stream_writes_during_writeback(7, last_data);
    reference_pass(0, 4);
    check_weights("second pass");
    learned = reference_writeback(start_set);
    learned[15] = {last_data, 16'h5A5A};
    check_store_set(7, learned, "write-back");
    store_read(7 * 16 + 15, value);
    if (value != learned[15])
      fail($sformatf("word 15 of set 7 is %08h after the stream writes, expected %08h", value, learned[15]));

    phase("loop with the learned set");
    load_and_swap(7);
    reg_expect(REG_STATUS, 16'hF800, 16'h7800, "active set 7");
    check_window(learned, cycle + 8, cycle + 400, "learned set active");
    capture_check(1, 1'b1, output_base, loop_base);
    ratio_after = cubic_ratio(output_base);
    $display("  cubic to linear ratio after learning %0.4f", ratio_after);
    if ((ratio_after < 0.0 ? -ratio_after : ratio_after) > 0.85 * (ratio_before < 0.0 ? -ratio_before : ratio_before))
      fail("cubic error of the loop did not fall");

    phase("third pass with write-back, store reads of the set meanwhile");
    write_set(8, start_set);
    reg_write(REG_LEARN_CTRL, 16'h0070);
    command(OP_LEARN, 32'h0000_0018, ST_OK, r);
    reference_pass(0, 7);
    learned = reference_writeback(start_set);
    store_reads_during_writeback(8, start_set, learned);
    check_weights("third pass");
    check_store_set(8, learned, "write-back under store reads");

    phase("write-back under a refused STORE_WRITE in every slot");
    wait_learner();
    write_set(11, start_set);
    reg_write(REG_LEARN_CTRL, 16'h0076);
    command(OP_LEARN_CLEAR, 32'h0, ST_OK, r);
    reference_clear();
    writeback_under_refused_writes(11, 32'h0000_001B, 7);
    wait_learner();
    reference_pass(6, 7);
    check_weights("pass under refused writes");
    check_store_set(11, reference_writeback(start_set), "write-back under refused writes");

    phase("write-back timing with the port free");
    wait_learner();
    write_set(10, start_set);
    reg_write(REG_LEARN_CTRL, 16'h0070);
    command(OP_LEARN_CLEAR, 32'h0, ST_OK, r);
    reference_clear();
    locate_writeback(10, 32'h0000_001A, offset);
    wait_learner();
    reference_pass(0, 7);
    time_writeback(10, 32'h0000_001A, offset);
    wait_learner();
    reference_pass(0, 7);
    check_weights("timed pass");
    check_store_set(10, reference_writeback(start_set), "timed write-back");
  endtask

  // Registers, weights and STATUS after a clk_dsp reset
  task automatic check_reset_values(input string what);
    reg_expect(REG_ID, 16'hFFFF, 16'h4B40 + 16'(memory_taps), what);
    reg_expect(REG_ERRORS, 16'hFFFF, 16'h0000, what);
    reg_expect(REG_DROPS, 16'hFFFF, 16'h0000, what);
    reg_expect(REG_DELAY, 16'hFFFF, 16'h0000, what);
    reg_expect(REG_LEARN_CTRL, 16'hFFFF, 16'h0026, what);
    reg_expect(REG_STATUS, 16'h099F, 16'h0000, what);
    reference_clear();
    check_weights(what);
  endtask

  // Start one pulse of rst_dsp_n and wait for the first accepted slot
  task automatic pulse_dsp_reset(input int length);
    dsp_pulse_left = length;
    wait_cycles(1);
    while (cycle <= dsp_accept)
      @(posedge clk_dsp);
    delay_value = 0;
  endtask

  task automatic run_resets();
    set_t words;
    int ids [24];
    int accept;
    int r;
    int id;
    int count;
    int words_before;
    logic [15:0] status;

    start_run(4);
    read_id();
    wait_synchronized();

    phase("rst_dsp_n with every register changed and replies queued");
    reg_write(REG_DELAY, 16'h0ABC);
    reg_write(REG_LEARN_CTRL, 16'h0013);
    command(OP_LEARN, 32'h0, ST_NOT_READY, r);
    command(4'hC, 32'h0, ST_BAD_OP, r);
    reg_expect(REG_ERRORS, 16'h0007, 16'h0006, "ERRORS before the reset");
    reg_expect(REG_STATUS, 16'h00C0, 16'h00C0, "STATUS before the reset");
    ready_mode = 0;
    for (int i = 0; i < 24; i++)
      issue(OP_REG_READ, {REG_DELAY, 24'h0}, ids[i]);
    wait_sent(ids[23]);
    wait_cycles(10);
    words_before = word_count;
    pulse_dsp_reset(2);
    ready_mode = 1;
    wait_cycles(40);
    if (word_count != words_before)
      fail("replies queued before rst_dsp_n left after it");
    rep_read = rep_count;
    check_reset_values("after rst_dsp_n with replies queued");

    phase("rst_dsp_n during a load with a swap waiting");
    words = identity_set();
    set_coefficient(words, 0, 2500);
    set_coefficient(words, 9, 6000);
    words[13] = 32'h0300_0500;
    write_set(3, words);
    issue(OP_LOAD, 32'h3, ids[0]);
    issue(OP_SWAP, 32'h0, ids[1]);
    expect_reply(ids[0], ST_OK, 0, r);
    expect_reply(ids[1], ST_OK, 0, r);
    pulse_dsp_reset(1);
    reg_expect(REG_STATUS, 16'h0803, 16'h0000, "STATUS after rst_dsp_n in a load");
    command(OP_SWAP, 32'h0, ST_OK, r);
    wait_cycles(30);
    reg_expect(REG_STATUS, 16'h0803, 16'h0000, "STATUS after a SWAP of the reset shadow");
    check_window(identity_set(), dsp_accept, cycle + 100, "identity after rst_dsp_n in a load");
    load_and_swap(3);
    check_window(words, cycle + 8, cycle + 100, "set 3 after the reset");

    phase("rst_dsp_n during a fit");
    wait_synchronized();
    capture_start(0, ST_OK, accept);
    capture_wait(accept);
    reg_write(REG_LEARN_CTRL, 16'h0072);
    command(OP_LEARN, 32'h0000_0013, ST_OK, r);
    wait_cycles(500);
    reg_expect(REG_STATUS, 16'h0108, 16'h0108, "learner busy");
    pulse_dsp_reset(1);
    check_reset_values("after rst_dsp_n in a fit");
    command(OP_LEARN, 32'h0, ST_NOT_READY, r);

    phase("rst_dsp_n during a readout");
    wait_synchronized();
    capture_retry = 1'b1;
    capture_start(1, ST_OK, accept);
    capture_retry = 1'b0;
    capture_wait(accept);
    ready_mode = 2;
    issue(OP_READOUT, readout_payload(1'b1, 0, 512), id);
    while (!(in_burst && burst_seen >= 100))
      @(posedge clk_dsp);
    pulse_dsp_reset(1);
    if (!in_burst)
      fail("readout ended by itself");
    in_burst = 1'b0;
    data_left = 0;
    rep_count++;
    rep_read = rep_count;
    words_before = word_count;
    wait_cycles(20);
    if (word_count != words_before)
      fail("readout words after rst_dsp_n");
    ready_mode = 1;
    check_reset_values("after rst_dsp_n in a readout");
  endtask

  // Send CAPTURE, then LEARN the given number of slots after it and read ERRORS. The capture
  // clears capture valid, so the LEARN is refused NOT_READY and sets ERRORS bit 2.
  task automatic learn_during_capture(input int distance, output int accept);
    int ids [3];
    int r;
    issue(OP_CAPTURE, 32'h0, ids[0], cycle + 2);
    issue(OP_LEARN, 32'h0000_0005, ids[1], cycle + 2 + distance);
    issue(OP_REG_READ, {REG_ERRORS, 24'h0}, ids[2]);
    expect_reply(ids[0], ST_OK, 0, r);
    expect_reply(ids[1], ST_NOT_READY, 0, r);
    expect_reply(ids[2], ST_OK, 1, r);
    if (cmd_cycle[ids[1]] != cmd_cycle[ids[0]] + distance)
      fail($sformatf("LEARN was not %0d slots after the CAPTURE", distance));
    $display("  LEARN %0d slots after CAPTURE: reply %08h, ERRORS %04h", cmd_cycle[ids[1]] - cmd_cycle[ids[0]],
             rep_hdr[r - 1], word_log[rep_pos[r]][15:0]);
    if (word_log[rep_pos[r]][2:0] != 3'b110)
      fail($sformatf("LEARN %0d slots into a capture: ERRORS %04h, expected 0006", distance, word_log[rep_pos[r]][15:0]));
    accept = cmd_cycle[ids[0]];
  endtask

  task automatic run_owners();
    set_t old_set;
    set_t new_set;
    int accept;
    int r;
    int id;
    int readout;
    int ids [3];
    int window_first [$];
    int window_last [$];
    int after_idle;
    int mismatches_old;
    int mismatches_new;
    bit seen_new;
    logic [15:0] status;
    logic [31:0] value;
    int saved_oc [2][2048];

    start_run(4);
    read_id();
    wait_synchronized();
    calibrate(1'b1);

    phase("READOUT, CAPTURE and LEARN during a capture");
    capture_start(1, ST_OK, accept);
    command(OP_READOUT, readout_payload(1'b1, 0, 4), ST_BUSY, r);
    command(OP_CAPTURE, 32'h0, -1, r);
    command(OP_LEARN, 32'h0, -1, r);
    capture_wait(accept);
    read_capture(1'b0);
    for (int t = 0; t < 2; t++)
      for (int n = 0; n < 2048; n++)
        saved_oc[t][n] = cap_oc[t][n];

    phase("CAPTURE, LEARN and READOUT during a readout");
    ready_mode = 2;
    issue(OP_READOUT, readout_payload(1'b0, 0, 512), readout);
    while (!(in_burst && burst_seen >= 10))
      @(posedge clk_dsp);
    issue(OP_CAPTURE, 32'h0, ids[0]);
    issue(OP_LEARN, 32'h0, ids[1]);
    issue(OP_READOUT, readout_payload(1'b1, 0, 4), ids[2]);
    issue(OP_REG_READ, {REG_STATUS, 24'h0}, id);
    expect_reply(readout, ST_OK, 1024, r);
    for (int i = 0; i < 3; i++)
      expect_reply(ids[i], ST_BUSY, 0, r);
    expect_reply(id, ST_OK, 1, r);
    if ((word_log[rep_pos[r]] & 32'h011C) != 32'h0110)
      fail($sformatf("STATUS %04h during a readout", word_log[rep_pos[r]][15:0]));
    ready_mode = 1;
    read_capture(1'b0);
    for (int t = 0; t < 2; t++)
      for (int n = 0; n < 2048; n++)
        if (cap_oc[t][n] != saved_oc[t][n]) begin
          fail($sformatf("output capture sample %0d changed by refused commands", n));
          break;
        end
    reg_expect(REG_STATUS, 16'h0114, 16'h0100, "capture still valid");

    phase("owners during a fit, LOAD against write-back");
    old_set = identity_set();
    set_coefficient(old_set, 0, 2048);
    set_coefficient(old_set, 1, 3000);
    set_coefficient(old_set, 3, 1000);
    set_coefficient(old_set, 9, 2500);
    set_coefficient(old_set, 10, -2000);
    write_set(9, old_set);
    reg_write(REG_LEARN_CTRL, 16'h0040);
    command(OP_LEARN_CLEAR, 32'h0, ST_OK, r);
    command(OP_LEARN, 32'h0000_0019, ST_OK, r);
    command(OP_CAPTURE, 32'h0, ST_BUSY, r);
    command(OP_READOUT, readout_payload(1'b0, 0, 4), ST_BUSY, r);
    command(OP_LEARN, 32'h0000_0019, ST_BUSY, r);
    after_idle = 0;
    while (after_idle < 3) begin
      // Issue the stream write in the slot after LOAD, while the load is certainly active or waiting
      issue(OP_LOAD, 32'h9, ids[0]);
      issue(OP_STORE_WRITE, store_write_payload(9 * 16 + 15, 16'h0), ids[1]);
      issue(OP_STORE_WRITE, store_write_payload(10 * 16 + 15, 16'h0), ids[2]);
      expect_reply(ids[0], ST_OK, 0, r);
      expect_reply(ids[1], ST_SET_IN_USE, 0, r);
      expect_reply(ids[2], ST_OK, 0, r);
      wait_status(16'h0001, 16'h0000, 2000, 2, "load");
      command(OP_SWAP, 32'h0, ST_OK, r);
      window_first.push_back(cycle + 24);
      window_last.push_back(cycle + 44);
      wait_cycles(48);
      read_status(status);
      if (!status[3])
        after_idle++;
      if (cycle > 300000) begin
        fail("learner still busy");
        break;
      end
    end
    while (cycle <= window_last[window_last.size() - 1] + LATENCY + 2)
      @(posedge clk_dsp);
    phase("sets seen by each load");
    new_set = old_set;
    for (int w = 4; w < 13; w++) begin
      store_read(9 * 16 + w, value);
      new_set[w] = value;
    end
    reference_clear();
    if (new_set != reference_writeback(old_set))
      fail("write-back of a fit on an unchanged loop is not the identity polynomial");
    seen_new = 1'b0;
    for (int i = 0; i < window_first.size(); i++) begin
      mismatches_old = window_mismatches(old_set, window_first[i], window_last[i], 1'b0);
      mismatches_new = window_mismatches(new_set, window_first[i], window_last[i], 1'b0);
      if (errors >= 5)
        break;
      if (mismatches_new == 0)
        seen_new = 1'b1;
      else if (mismatches_old != 0)
        fail($sformatf("load %0d gave a mixed set (%0d codes off the old set, %0d off the new)", i, mismatches_old, mismatches_new));
      else if (seen_new)
        fail($sformatf("load %0d returned the old set after the new one", i));
    end
    if (!seen_new || window_mismatches(old_set, window_first[0], window_last[0], 1'b0) != 0)
      fail("loads did not span the write-back");
    $display("  %0d loads during the fit", window_first.size());

    phase("LEARN 200 slots into a capture");
    reg_expect(REG_STATUS, 16'h017C, 16'h0140, "STATUS before the capture");
    reg_write(REG_ERRORS, 16'h0007);
    learn_during_capture(200, accept);
    capture_wait(accept);

    phase("LEARN in the slot after an accepted CAPTURE");
    reg_write(REG_ERRORS, 16'h0007);
    learn_during_capture(1, accept);
    capture_wait(accept);

    phase("LEARN during a readout with no valid capture");
    pulse_dsp_reset(2);
    wait_synchronized();
    reg_expect(REG_STATUS, 16'h0114, 16'h0000, "STATUS after rst_dsp_n");
    ready_mode = 0;
    issue(OP_READOUT, readout_payload(1'b0, 0, 512), readout, cycle + 2);
    issue(OP_LEARN, 32'h0000_0005, ids[0], cycle + 10);
    issue(OP_REG_READ, {REG_STATUS, 24'h0}, ids[1]);
    issue(OP_REG_READ, {REG_ERRORS, 24'h0}, ids[2]);
    wait_sent(ids[2]);
    wait_cycles(8);
    ready_mode = 1;
    if (cmd_cycle[ids[0]] != cmd_cycle[readout] + 8)
      fail("LEARN was not 8 slots after the READOUT");
    expect_reply(readout, ST_OK, 1024, r);
    expect_reply(ids[0], ST_NOT_READY, 0, r);
    expect_reply(ids[1], ST_OK, 1, r);
    if ((word_log[rep_pos[r]] & 32'h0114) != 32'h0010)
      fail($sformatf("STATUS %04h after the LEARN, expected a readout without a valid capture", word_log[rep_pos[r]][15:0]));
    expect_reply(ids[2], ST_OK, 1, r);
    $display("  LEARN %0d slots after READOUT: reply %08h, ERRORS %04h", cmd_cycle[ids[0]] - cmd_cycle[readout],
             rep_hdr[r - 2], word_log[rep_pos[r]][15:0]);
    if (word_log[rep_pos[r]][2:0] != 3'b110)
      fail($sformatf("LEARN during a readout with no valid capture: ERRORS %04h, expected 0006", word_log[rep_pos[r]][15:0]));
  endtask

  // Main sequence

  initial begin
    @(posedge clk_dsp);
    phase({"run ", test_name});
    case (test_name)
      "workload": run_workload();
      "swap": run_swap();
      "datapath": run_datapath();
      "identity": run_identity();
      "replies": run_replies();
      "capture": run_capture();
      "reset_obs": run_reset_obs();
      "reset_dsp": run_reset_dsp();
      "learn": run_learn();
      "owners": run_owners();
      "resets": run_resets();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(20);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
