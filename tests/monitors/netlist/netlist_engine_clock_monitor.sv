`timescale 1ns/1ps

module netlist_engine_clock_monitor #(
  parameter real SAMPLE_DELAY = 2.5,
  parameter int  SETTLE_CYCLES = 4
) (
  input logic clk_core,
  input logic scan_en,
  input logic gated_clock
);

  logic forced_open;
  int   cycles = 0;
  int   forced_checks = 0;

  // judged a fixed delay after the rising edge, as in netlist_clock_gate_monitor
  always @(posedge clk_core) begin
    forced_open = scan_en;
    if (cycles < SETTLE_CYCLES) begin
      cycles++;
    end else begin
      #(SAMPLE_DELAY);
      if (forced_open === 1'b1) begin
        forced_checks++;
        if (gated_clock !== 1'b1)
          $error("engine clock: root gate closed in a cycle that starts with scan_en high");
      end
    end
  end

endmodule
