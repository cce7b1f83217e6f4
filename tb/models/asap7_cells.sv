// ASAP7 cell models for simulation

// Integrated clock gate
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // open the latch while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Two-input NOR
module NOR2x1_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = ~(A | B);

endmodule

// Two-input NAND
module NAND2x1_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = ~(A & B);

endmodule

// AND-OR-invert 2-2
module AOI22x1_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = ~((A1 & A2) | (B1 & B2));

endmodule

// AND-OR 2-2
module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// Inverter
module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
