`timescale 1ns/1ps

module clock_gate_monitor (
  input logic clock,
  input logic enable,
  input logic scan_enable,
  input logic gated_clock
);

  logic open;
  bit   started = 1'b0;

  // enables as the latch holds them through the high phase
  always @(posedge clock) begin
    open    <= enable | scan_enable;
    started <= 1'b1;
  end

  // the gated clock is judged in the middle of each high phase
  a_open: assert property (@(negedge clock) disable iff (!started) open |-> gated_clock)
    else $error("clock gate: gated clock stayed low with enable or scan_enable high");

  a_closed: assert property (@(negedge clock) disable iff (!started) !open |-> !gated_clock)
    else $error("clock gate: gated clock pulsed with enable and scan_enable low");

endmodule
