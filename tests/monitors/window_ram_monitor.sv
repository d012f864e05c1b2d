`timescale 1ns/1ps

module window_ram_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       halt,
  input logic       write_valid,
  input logic       write_half,
  input logic       dist_active,
  input logic       dist_half,
  input logic [1:0] ram_ce,
  input logic [1:0] ram_we
);

  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // every macro access is a parser write or a distribution read of that half
  for (genvar half = 0; half < 2; half++) begin : g_half
    a_write_beat: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        ram_we[half] |-> $past(write_valid && !halt && write_half == half))
      else $error("window buffer: window RAM %0d written without a write beat", half);

    a_access: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        ram_ce[half] |-> $past(!halt && (write_valid && write_half == half || dist_active && dist_half == half)))
      else $error("window buffer: window RAM %0d enabled without a write beat or a distribution read", half);

    a_write_enabled: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        ram_we[half] |-> ram_ce[half])
      else $error("window buffer: window RAM %0d write enable without chip enable", half);
  end

endmodule
