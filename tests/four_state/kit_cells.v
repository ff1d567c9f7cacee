// Kit cells instantiated in the RTL

// Clock mux gate of rtl/clock_mux.sv
module AO22x2_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// Late stat_ready select of rtl/packet_filter.sv at READY_SELECT_LAST = 1
module AO22x1_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// Clock gate of rtl/clock_gate.sv: the enable latch is open while CLK is low, and SE forces it open
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @* if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
