`timescale 1ns/1ps

// the latch is transparent while CLK is low, as in the kit's model and Liberty
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg open;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
