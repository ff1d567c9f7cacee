// Kalinite-DPD testbench arithmetic
`timescale 1ns/1ps

package kalinite_tb_pkg;

  // Opcodes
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

  // Reply status codes
  localparam int ST_OK         = 0;
  localparam int ST_BUSY       = 1;
  localparam int ST_BAD_OP     = 2;
  localparam int ST_SET_IN_USE = 3;
  localparam int ST_NOT_READY  = 4;

  // Registers
  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_STATUS     = 8'h01;
  localparam logic [7:0] REG_ERRORS     = 8'h02;
  localparam logic [7:0] REG_DROPS      = 8'h03;
  localparam logic [7:0] REG_DELAY      = 8'h04;
  localparam logic [7:0] REG_LEARN_CTRL = 8'h05;
  localparam logic [7:0] REG_WEIGHT     = 8'h40;

  function automatic longint rnd(longint value, int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint usat(longint value, int bits);
    longint high;
    high = (64'sd1 <<< bits) - 1;
    if (value > high)
      return high;
    if (value < 0)
      return 0;
    return value;
  endfunction

  // Sign-extend a field of a word
  function automatic longint field(longint word, int low, int bits);
    longint value;
    value = (word >>> low) & ((64'sd1 <<< bits) - 1);
    if (value >= (64'sd1 <<< (bits - 1)))
      value = value - (64'sd1 <<< bits);
    return value;
  endfunction

  // Floor division for the modulator model
  function automatic longint floor_div(longint numerator, longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
      quotient = quotient - 1;
    return quotient;
  endfunction

  // Cubic modulator behind a DAC gain of 0.5: z = u - 0.2 u^3 with u = code / 256, rounded to 8 bits
  function automatic int cubic_loop(int code);
    longint c;
    c = code;
    return int'(sat(floor_div(327680 * c - c * c * c + 327680, 655360), 8));
  endfunction

  function automatic logic [39:0] command_word(logic [3:0] op, logic [3:0] tag, logic [31:0] payload);
    return {op, tag, payload};
  endfunction

  function automatic logic [31:0] readout_payload(bit source, int first, int count);
    logic [31:0] payload;
    payload = '0;
    payload[31] = source;
    payload[24:16] = first[8:0];
    payload[8:0] = 9'(count - 1);
    return payload;
  endfunction

  function automatic logic [31:0] store_write_payload(int address, logic [15:0] high);
    logic [31:0] payload;
    payload = '0;
    payload[23:16] = address[7:0];
    payload[15:0] = high;
    return payload;
  endfunction

endpackage
