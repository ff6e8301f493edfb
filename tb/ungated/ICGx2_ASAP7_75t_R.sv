`timescale 1ns/1ps

// stand-in for the kit's clock gate that never gates, so that a run with it shows whether the
// units' clock requests change any output
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  assign GCLK = CLK;

endmodule
