`timescale 1ns/1ps

module engine_clock_monitor (
  input logic clk_core,
  input logic gated_clock,
  input logic scan_en,
  input logic reset,
  input logic bist_mode_q
);

  logic forced_open;
  bit   started = 1'b0;

  always @(posedge clk_core) begin
    forced_open <= scan_en | reset | bist_mode_q;
    started     <= 1'b1;
  end

  a_forced_open: assert property (@(negedge clk_core) disable iff (!started) forced_open |-> gated_clock)
    else $error("engine clock: root gate closed during scan_en, engine reset or a BIST run");

endmodule
