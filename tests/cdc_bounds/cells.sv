// Behavioural stand-in for the one ASAP7 cell that the capture unit instantiates, for the
// cross-domain bench alone: a latch-based clock gate
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
