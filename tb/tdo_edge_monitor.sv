`timescale 1ns/1ps

module tdo_edge_monitor (
  input  logic tck,
  input  logic tdo,
  input  logic enable,
  output int   violations
);

  initial violations = 0;

  // tdo is launched on the falling edge, so it must never move while tck is high
  always @(tdo) begin
    if (enable && tck !== 1'b0) begin
      violations++;
      if (violations <= 5)
        $display("ERROR at %0.1f ns: tdo changed to %b while tck was high", $realtime, tdo);
    end
  end

endmodule
