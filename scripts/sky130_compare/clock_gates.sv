`timescale 1ns/1ps

// The Liberty-derived cell models leave out the integrated clock gates, whose function is a
// state table, so both kits' gates are written here: a latch open while CLK is low, and an AND.

module sg13g2_slgcp_1 (
  input logic CLK,
  input logic GATE,
  input logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

module sky130_fd_sc_hd__sdlclkp_1 (
  input logic CLK,
  input logic GATE,
  input logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
