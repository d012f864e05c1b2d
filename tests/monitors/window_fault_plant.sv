`timescale 1ns/1ps

module window_fault_plant (
  input logic clk,
  input logic rst_n,
  input logic bist_mode_q,
  input logic bist_read_q,
  input logic bist_write_q,
  input logic bist_fail
);

  localparam logic [7:0]  ADDRESS = 8'd255;
  localparam logic [63:0] STUCK_BIT = 64'h20;
  localparam int          QUIET_CYCLES = 64;

  bit          armed;
  bit          planted = 1'b0;
  bit          reads_seen = 1'b0;
  int          quiet = 0;
  logic [63:0] saved;

  initial armed = $test$plusargs("plant_window_fault");

  // cycles since the last march operation
  always @(posedge clk) begin
    if (!rst_n) begin
      reads_seen <= 1'b0;
      quiet      <= 0;
    end else if (bist_read_q || bist_write_q) begin
      reads_seen <= reads_seen | bist_read_q;
      quiet      <= 0;
    end else if (bist_mode_q && reads_seen) begin
      quiet <= quiet + 1;
    end
  end

  // After a finished run the wrapper stays in BIST mode until the next core reset, and the
  // controller has stopped collecting fail flags. One r0 read of window RAM 0 is replayed
  // there on a word with a stuck bit, so the wrapper must flag it while the status that the
  // bench reads through the TAP stays clean.
  initial begin
    if (armed) begin
      wait (quiet == QUIET_CYCLES);
      @(negedge clk);
      saved = u_window_ram0.u_macro.mem[ADDRESS];
      u_window_ram0.u_macro.mem[ADDRESS] = saved | STUCK_BIT;
      force u_window_ram0.bist_read_q = 1'b1;
      force u_window_ram0.bist_write_q = 1'b0;
      force u_window_ram0.bist_addr_q = ADDRESS;
      force u_window_ram0.bist_pattern_q = 1'b0;
      @(negedge clk);
      release u_window_ram0.bist_read_q;
      release u_window_ram0.bist_write_q;
      release u_window_ram0.bist_addr_q;
      release u_window_ram0.bist_pattern_q;
      repeat (4) @(negedge clk);
      a_planted_fault: assert (saved == 64'd0 && bist_fail)
        else $error("memory BIST: window RAM 0 did not flag a planted stuck bit");
      u_window_ram0.u_macro.mem[ADDRESS] = saved;
      planted = 1'b1;
      $display("window fault plant: stuck bit in word %0d of window RAM 0 read at %0.1f ns, bist_fail %b",
               ADDRESS, $realtime, bist_fail);
    end
  end

  final begin
    if (armed) begin
      a_plant_read: assert (planted)
        else $error("memory BIST: no run finished, so the planted stuck bit was never read");
    end
  end

endmodule
