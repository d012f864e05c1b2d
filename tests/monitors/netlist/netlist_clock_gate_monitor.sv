`timescale 1ns/1ps

module netlist_clock_gate_monitor #(
  parameter real SAMPLE_DELAY = 2.5,
  parameter int  SETTLE_CYCLES = 4
) (
  input logic clock,
  input logic enable,
  input logic scan_enable,
  input logic gated_clock
);

  logic open;
  int   cycles = 0;
  int   open_checks = 0;
  int   closed_checks = 0;
  int   unknown_checks = 0;

  // The gated clock falls in the same time step as the clock in a zero-delay
  // netlist, so each high phase is judged a fixed delay after its rising edge.
  always @(posedge clock) begin
    open = enable | scan_enable;
    if (cycles < SETTLE_CYCLES) begin
      cycles++;
    end else begin
      #(SAMPLE_DELAY);
      if (open === 1'b1) begin
        open_checks++;
        if (gated_clock !== 1'b1)
          $error("clock gate: gated clock stayed low with ENA or scan_en high");
      end else if (open === 1'b0) begin
        closed_checks++;
        if (gated_clock !== 1'b0)
          $error("clock gate: gated clock pulsed with ENA and scan_en low");
      end else begin
        unknown_checks++;
      end
    end
  end

endmodule
