`timescale 1ns/1ps
// Functional models of the cells that the Liberty reader leaves out

// Clock gates. The latch follows the enable while CLK is low.
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (output wire GCLK, input wire CLK, input wire GATE);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = GATE;
    end
  end
  assign GCLK = CLK & enable;
endmodule

// Pads
module sg13g2_IOPadIn (output wire p2c, input wire pad);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module bondpad_70x70 (input wire pad);
endmodule

// Supply pads, corners and fillers
module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_Corner;
endmodule

module sg13g2_Filler200;
endmodule

module sg13g2_Filler400;
endmodule

module sg13g2_Filler1000;
endmodule

module sg13g2_Filler2000;
endmodule

module sg13g2_Filler4000;
endmodule

module sg13g2_Filler10000;
endmodule
