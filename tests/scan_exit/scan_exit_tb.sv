// Scan exit testbench

`timescale 1ns/1ps

// Memory models, in the banks that CAPTURE_BANK and LOOPBACK_BANK name
`define STORE_RAM dut.\u_coef_store.u_ram.u_ram
`define CAPTURE_RAM dut.\u_capture.g_bank[2].u_capture_ram.u_ram
`define LOOPBACK_RAM dut.\u_capture.g_bank[1].u_loopback_ram.u_ram

module scan_exit_tb;

  // Known words and the chain data aimed at them
  localparam logic [7:0]  STORE_ADDRESS = 8'h35;
  localparam logic [31:0] STORE_WORD = 32'h0001_0000;
  localparam logic [31:0] STORE_CHAIN = 32'hDEAD_BEEF;
  localparam int          CAPTURE_BANK = 2;
  localparam logic [6:0]  CAPTURE_ADDRESS = 7'h2A;
  localparam logic [63:0] CAPTURE_WORD = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] CAPTURE_CHAIN = 64'hDEAD_BEEF_0BAD_F00D;
  localparam int          LOOPBACK_BANK = 1;
  localparam logic [6:0]  LOOPBACK_ADDRESS = 7'h51;
  localparam logic [63:0] LOOPBACK_WORD = 64'hFEDC_BA98_7654_3210;
  localparam logic [63:0] LOOPBACK_CHAIN = 64'hC0FF_EE00_DEAD_BEEF;
  localparam int          SHIFT_CYCLES = 8;
  localparam int          RESET_CYCLES = 8;

  // Register numbers of the flop table that the check writes
  localparam int STORE_CE = 0;
  localparam int STORE_WE = 1;
  localparam int STORE_ADDR = 2;
  localparam int STORE_DATA = 3;
  localparam int CAPTURE_CE = 4;
  localparam int CAPTURE_WE = 5;
  localparam int CAPTURE_ADDR = 6;
  localparam int CAPTURE_DATA = 7;
  localparam int LOOPBACK_WE = 8;
  localparam int LOOPBACK_ADDR = 9;
  localparam int LOOPBACK_DATA = 10;
  localparam int REGISTERS = 11;

  function automatic int width(input int register);
    case (register)
      STORE_ADDR:                  return 8;
      STORE_DATA:                  return 32;
      CAPTURE_ADDR, LOOPBACK_ADDR: return 7;
      CAPTURE_DATA, LOOPBACK_DATA: return 64;
      CAPTURE_CE, LOOPBACK_WE:     return 4;
      default:                     return 1;
    endcase
  endfunction

  function automatic bit enable(input int register);
    case (register)
      STORE_CE, STORE_WE, CAPTURE_CE, CAPTURE_WE, LOOPBACK_WE: return 1'b1;
      default:                                                 return 1'b0;
    endcase
  endfunction

  logic        clk_dsp = 1'b0;
  logic        clk_obs = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        rst_obs_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [39:0] samp_data = '0;
  logic        samp_type = 1'b0;
  logic        stat_ready = 1'b1;
  wire  [31:0] dac_code;
  wire  [31:0] stat_data;
  wire         stat_valid;
  wire  [15:0] scan_out;

  kalinite_dpd dut (
    .clk_dsp    (clk_dsp),
    .rst_dsp_n  (rst_dsp_n),
    .samp_data  (samp_data),
    .samp_type  (samp_type),
    .dac_code   (dac_code),
    .clk_obs    (clk_obs),
    .rst_obs_n  (rst_obs_n),
    .obs_data   (64'd0),
    .stat_data  (stat_data),
    .stat_valid (stat_valid),
    .stat_ready (stat_ready),
    .clk_scan   (clk_scan),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "scan_exit_flops.vh"

  int errors = 0;

  task automatic error(input string text);
    $display("SCAN-EXIT error: %s", text);
    errors++;
  endtask

  // One clk_dsp cycle of 10 ns, rising at 3 ns, with a clk_obs edge at 5 ns so that clk_obs
  // runs at half the rate. Inputs change at the cycle boundary, while both clocks are low or
  // clk_obs is high.
  task automatic cycle;
    #3 clk_dsp = 1'b1;
    #2 clk_obs = ~clk_obs;
    #3 clk_dsp = 1'b0;
    #2;
  endtask

  task automatic run(input int cycles);
    repeat (cycles) cycle();
  endtask

  // Bring clk_obs low before a stop
  task automatic stop_clocks;
    if (clk_obs) cycle();
  endtask

  // Reply words, as the host takes them
  logic [31:0] replies [$];

  always @(posedge clk_dsp) begin
    if (stat_valid === 1'b1 && stat_ready) begin
      replies.push_back(stat_data);
    end
  end

  task automatic send(input logic [3:0] opcode, input logic [3:0] tag, input logic [31:0] payload);
    samp_type = 1'b1;
    samp_data = {opcode, tag, payload};
    cycle();
    samp_type = 1'b0;
    samp_data = '0;
    run(3);
  endtask

  // Check the words of one reply at the head of the log
  task automatic expect_reply(input logic [31:0] header, input int words, output logic [31:0] data);
    data = 'x;
    if (replies.size() < 1 + words) begin
      error($sformatf("no reply %08h, %0d words in the log", header, replies.size()));
      return;
    end
    if (replies[0] !== header) begin
      error($sformatf("reply %08h, expected %08h", replies[0], header));
    end
    void'(replies.pop_front());
    if (words > 0) begin
      data = replies.pop_front();
    end
  endtask

  // Memory pin that shows one bit of an address or data register
  function automatic logic pin(input int register, input int index);
    case (register)
      STORE_ADDR:    return `STORE_RAM .addr_in[index];
      STORE_DATA:    return `STORE_RAM .wd_in[index];
      CAPTURE_ADDR:  return `CAPTURE_RAM .addr_in[index];
      CAPTURE_DATA:  return `CAPTURE_RAM .wd_in[index];
      LOOPBACK_ADDR: return `LOOPBACK_RAM .waddr_in[index];
      LOOPBACK_DATA: return `LOOPBACK_RAM .wdata_in[index];
      default:       return 1'bx;
    endcase
  endfunction

  // Flop states of the enables while idle, and so at 0, taken before the shift
  logic [63:0] idle_state [REGISTERS];

  task automatic take_idle_states;
    logic state;
    for (int register = 0; register < REGISTERS; register++) begin
      idle_state[register] = 'x;
      if (enable(register)) begin
        for (int index = 0; index < width(register); index++) begin
          state = flop_state(register, index);
          idle_state[register][index] = state;
          if ($isunknown(state)) begin
            error($sformatf("register %0d bit %0d is unknown before the shift", register, index));
          end
        end
      end
    end
  endtask

  // Leave a value in a register as the shift would. The state of a flop can be the register's
  // value or its inverse, depending on how the cell was mapped. An enable takes its polarity from
  // its idle state, an address or data bit from the memory pin that it drives.
  int inverted_bits = 0;
  int deposited_bits = 0;

  task automatic deposit(input int register, input logic [63:0] value);
    logic shown;
    for (int index = 0; index < width(register); index++) begin
      if (enable(register)) begin
        set_flop(register, index, value[index] ^ idle_state[register][index]);
        inverted_bits += idle_state[register][index];
      end else begin
        set_flop(register, index, 1'b0);
        #0.1 shown = pin(register, index);
        if ($isunknown(shown)) begin
          error($sformatf("register %0d bit %0d does not reach its memory pin", register, index));
        end
        set_flop(register, index, value[index] ^ shown);
        inverted_bits += shown;
      end
      deposited_bits++;
    end
    #0.1;
    for (int index = 0; index < width(register); index++) begin
      if (!enable(register) && pin(register, index) !== value[index]) begin
        error($sformatf("register %0d bit %0d reads %b at its memory pin after the deposit", register, index,
                        pin(register, index)));
      end
    end
  endtask

  // Count the enable bits whose flops are not at their idle state
  function automatic int enables_set;
    int count = 0;
    for (int register = 0; register < REGISTERS; register++) begin
      for (int index = 0; enable(register) && index < width(register); index++) begin
        count += flop_state(register, index) !== idle_state[register][index];
      end
    end
    return count;
  endfunction

  // Copies of the memories before the shift
  logic [31:0] store_before [256];
  logic [63:0] capture_before [128];
  logic [63:0] loopback_before [128];

  task automatic report(input string name, input logic [7:0] address, input string written, input string found,
                        input int changed);
    $display("SCAN-EXIT memory %s word %h written %s found %s, words changed %0d", name, address, written, found,
             changed);
  endtask

  bit broken_exit;
  logic [31:0] data;
  int changed;

  initial begin
    broken_exit = $test$plusargs("broken_exit");

    // Power up and release both resets
    $display("SCAN-EXIT power-up, %0s exit", broken_exit ? "broken" : "documented");
    run(4);
    rst_dsp_n = 1'b1;
    rst_obs_n = 1'b1;
    run(20);

    // Write the store word through the command port
    send(4'h3, 4'h1, {16'h0, STORE_WORD[15:0]});
    send(4'h4, 4'h2, {8'h0, STORE_ADDRESS, STORE_WORD[31:16]});
    run(20);
    expect_reply(32'h3100_0000, 0, data);
    expect_reply(32'h4200_0000, 0, data);
    if (`STORE_RAM .memory[STORE_ADDRESS] !== STORE_WORD) begin
      error($sformatf("store word %02h is %h after STORE_WRITE", STORE_ADDRESS, `STORE_RAM .memory[STORE_ADDRESS]));
    end

    // Put known words into both capture memories
    `CAPTURE_RAM .memory[CAPTURE_ADDRESS] = CAPTURE_WORD;
    `LOOPBACK_RAM .memory[LOOPBACK_ADDRESS] = LOOPBACK_WORD;
    for (int address = 0; address < 256; address++) begin
      store_before[address] = `STORE_RAM .memory[address];
    end
    for (int address = 0; address < 128; address++) begin
      capture_before[address] = `CAPTURE_RAM .memory[address];
      loopback_before[address] = `LOOPBACK_RAM .memory[address];
    end
    stop_clocks();
    take_idle_states();
    $display("SCAN-EXIT store word %02h = %h by STORE_WRITE, capture word %02h of bank %0d %s",
             STORE_ADDRESS, `STORE_RAM .memory[STORE_ADDRESS], CAPTURE_ADDRESS, CAPTURE_BANK,
             $sformatf("and loopback word %02h of bank %0d set", LOOPBACK_ADDRESS, LOOPBACK_BANK));

    // Enter shift and shift with clk_dsp and clk_obs low
    #5 scan_mode = 1'b1;
    #5 scan_en = 1'b1;
    for (int shift = 0; shift < SHIFT_CYCLES; shift++) begin
      #2 scan_in = 16'($urandom);
      #3 clk_scan = 1'b1;
      #5 clk_scan = 1'b0;
    end
    $display("SCAN-EXIT shifted %0d clk_scan cycles", SHIFT_CYCLES);

    // Leave chain data that sets the enables of all three memories
    #5;
    deposit(STORE_CE, 1);
    deposit(STORE_WE, 1);
    deposit(STORE_ADDR, STORE_ADDRESS);
    deposit(STORE_DATA, STORE_CHAIN);
    deposit(CAPTURE_CE, 1 << CAPTURE_BANK);
    deposit(CAPTURE_WE, 1);
    deposit(CAPTURE_ADDR, CAPTURE_ADDRESS);
    deposit(CAPTURE_DATA, CAPTURE_CHAIN);
    deposit(LOOPBACK_WE, 1 << LOOPBACK_BANK);
    deposit(LOOPBACK_ADDR, LOOPBACK_ADDRESS);
    deposit(LOOPBACK_DATA, LOOPBACK_CHAIN);
    $display("SCAN-EXIT deposited %0d flop bits, %0d of them inverted in the flop, %0d enables set", deposited_bits,
             inverted_bits, enables_set());
    if (enables_set() != 5) begin
      error($sformatf("%0d enable bits set after the deposit, expected 5", enables_set()));
    end
    if (inverted_bits != 0 && inverted_bits != deposited_bits) begin
      error("the flops hold their registers' values in both polarities, so the enables' idle states cannot be trusted");
    end

    // Leave shift in the documented order, or with a clock edge before the resets
    #5 scan_en = 1'b0;
    #5 scan_mode = 1'b0;
    if (broken_exit) begin
      cycle();
      $display("SCAN-EXIT one clk_dsp and one clk_obs edge before the resets");
    end
    #5 rst_dsp_n = 1'b0;
    rst_obs_n = 1'b0;
    run(RESET_CYCLES);
    $display("SCAN-EXIT %0d clk_dsp and %0d clk_obs cycles in reset, %0d enables still set", RESET_CYCLES,
             RESET_CYCLES / 2, enables_set());
    if (enables_set() != 0) begin
      error($sformatf("%0d enable bits still set in reset", enables_set()));
    end
    rst_dsp_n = 1'b1;
    rst_obs_n = 1'b1;
    run(20);

    // Read the three words back, and count every changed word
    begin
      changed = 0;
      for (int address = 0; address < 256; address++) begin
        changed += `STORE_RAM .memory[address] !== store_before[address];
      end
      report("store", STORE_ADDRESS, $sformatf("%h", STORE_WORD), $sformatf("%h", `STORE_RAM .memory[STORE_ADDRESS]),
             changed);
      changed = 0;
      for (int address = 0; address < 128; address++) begin
        changed += `CAPTURE_RAM .memory[address] !== capture_before[address];
      end
      report("capture", CAPTURE_ADDRESS, $sformatf("%h", CAPTURE_WORD),
             $sformatf("%h", `CAPTURE_RAM .memory[CAPTURE_ADDRESS]), changed);
      changed = 0;
      for (int address = 0; address < 128; address++) begin
        changed += `LOOPBACK_RAM .memory[address] !== loopback_before[address];
      end
      report("loopback", LOOPBACK_ADDRESS, $sformatf("%h", LOOPBACK_WORD),
             $sformatf("%h", `LOOPBACK_RAM .memory[LOOPBACK_ADDRESS]), changed);
    end

    // Read the store word through the command port
    replies.delete();
    send(4'h5, 4'h3, {8'h0, STORE_ADDRESS, 16'h0});
    run(20);
    expect_reply(32'h5300_0001, 1, data);
    $display("SCAN-EXIT STORE_READ of word %02h returns %h", STORE_ADDRESS, data);

    $display("SCAN-EXIT done, %0d errors", errors);
    $finish;
  end

endmodule
