// Kit cells without a Liberty function

// Clock gate: the enable latch is open while CLK is low, and SE forces it open.
// yosys read_liberty leaves ICG cells out, because their Liberty has a statetable.
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @* if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
