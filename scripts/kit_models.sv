// Behavioural models of the kit cells that the RTL instantiates: pads and three standard cells.
// They serve the project's own RTL simulations, which do not read the kit's gate-level models.
`timescale 1ns/1ps
module sg13g2_IOPadIOVdd();
endmodule
module sg13g2_IOPadIOVss();
endmodule
module sg13g2_IOPadVdd();
endmodule
module sg13g2_IOPadVss();
endmodule
module sg13g2_IOPadIn(output wire p2c, input wire pad);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA(output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadTriOut16mA(output wire pad, input wire c2p, input wire c2p_en);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule
module sg13g2_and2_2(output wire X, input wire A, input wire B);
  assign X = A & B;
endmodule
module sg13g2_mux2_1(output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule
// Clock gate with a test enable: the latch opens while CLK is low.
module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
