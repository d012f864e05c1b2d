`timescale 1ns/1ps

module bist_probe;

  localparam int SCAN_BITS = 64;

  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tck_rst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                     request;
  logic                     acknowledge;
  logic [`STATUS_BITS-1:0]  status;
  logic                     halt;
  logic                     bist_mode;
  logic                     bist_clear;
  logic                     bist_read;
  logic                     bist_write;
  logic [7:0]               bist_addr;
  logic                     bist_pattern;
  logic [`ENGINE_MACROS-1:0] engine_fail [`ENGINES];
  logic [`WINDOW_MACROS-1:0] window_fail;

  bpd_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .rst_n            (tck_rst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .mbist_request    (request),
    .mbist_acknowledge(acknowledge),
    .mbist_status     (status)
  );

  bpd_mbist_controller u_mbist_controller (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (request),
    .acknowledge (acknowledge),
    .status      (status),
    .halt        (halt),
    .bist_mode   (bist_mode),
    .bist_clear  (bist_clear),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .engine_fail (engine_fail),
    .window_fail (window_fail)
  );

  // core at 1 GHz, tck at 50 MHz
  always #0.5 clk = ~clk;
  always #10 tck = ~tck;

  // core cycle count and operation log
  longint cycle = 0;
  bit logging = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (logging && (bist_read || bist_write)) begin
      $display("OP %0d %s %0d %0d", cycle, bist_read ? "r" : "w", bist_addr, bist_pattern);
    end
  end

  // tms and tdi change after the falling edge, and tdo is read at the rising edge
  bit seen_tdo;

  task automatic step(input bit next_tms, input bit next_tdi);
    @(negedge tck);
    tms = next_tms;
    tdi = next_tdi;
    @(posedge tck);
    seen_tdo = tdo;
  endtask

  task automatic idle(input int count);
    repeat (count) step(1'b0, 1'b0);
  endtask

  task automatic scan(input bit instruction, input bit [SCAN_BITS-1:0] bits, input int count,
                      output bit [SCAN_BITS-1:0] seen);
    seen = '0;
    step(1'b1, 1'b0);
    if (instruction) begin
      step(1'b1, 1'b0);
    end
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);
    for (int index = 0; index < count; index++) begin
      step(index == count - 1, bits[index]);
      seen[index] = seen_tdo;
    end
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
  endtask

  function automatic string text(input bit [SCAN_BITS-1:0] bits);
    string result = "";
    for (int index = 0; index < SCAN_BITS; index++) begin
      result = {result, bits[index] ? "1" : "0"};
    end
    return result;
  endfunction

  // The last bit shifted is 0 in both probes, so no probe raises the BIST request.
  task automatic probe(input string label, input bit instruction);
    bit [SCAN_BITS-1:0] ones;
    bit [SCAN_BITS-1:0] zeros;
    scan(instruction, {1'b0, {SCAN_BITS - 1{1'b1}}}, SCAN_BITS, ones);
    scan(instruction, '0, SCAN_BITS, zeros);
    $display("%s ONES %s", label, text(ones));
    $display("%s ZEROS %s", label, text(zeros));
  endtask

  task automatic load_instruction(input bit [3:0] code);
    bit [SCAN_BITS-1:0] seen;
    scan(1'b1, SCAN_BITS'(code), 4, seen);
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // one run through the TAP, with an optional fail input held for the whole run
  task automatic run(input string label, input int engine, input int macro, input int window);
    bit [SCAN_BITS-1:0] seen;
    longint start;
    int polls = 0;
    for (int index = 0; index < `ENGINES; index++) begin
      engine_fail[index] = '0;
    end
    window_fail = '0;
    if (engine >= 0) begin
      engine_fail[engine][macro] = 1'b1;
    end
    if (window >= 0) begin
      window_fail[window] = 1'b1;
    end
    load_instruction(`CTRL_CODE);
    scan(1'b0, SCAN_BITS'(1), 1, seen);
    start = cycle;
    idle(10);
    load_instruction(`STATUS_CODE);
    do begin
      scan(1'b0, '0, `STATUS_BITS, seen);
      if (polls == 0) begin
        $display("%s FIRST %s", label, text(seen));
      end
      polls++;
    end while (!seen[0] && polls < 100);
    $display("%s %0d %0d %0d STATUS %s POLLS %0d", label, engine, macro, window, text(seen), polls);
    for (int index = 0; index < `ENGINES; index++) begin
      engine_fail[index] = '0;
    end
    window_fail = '0;
  endtask

  // run length from the first to the last operation, and done after the start
  longint first_op = -1;
  longint last_op = -1;
  longint run_start = -1;
  longint done_rise = -1;
  always @(posedge clk) begin
    if (logging && (bist_read || bist_write)) begin
      if (first_op < 0) begin
        first_op = cycle;
      end
      last_op = cycle;
    end
    if (logging && run_start < 0 && bist_mode) begin
      run_start = cycle;
    end
    if (logging && run_start >= 0 && done_rise < 0 && status[0]) begin
      done_rise = cycle;
    end
  end

  initial begin
    for (int index = 0; index < `ENGINES; index++) begin
      engine_fail[index] = '0;
    end
    window_fail = '0;

    // resets
    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    repeat (2) @(posedge tck);
    tck_rst_n = 1'b1;
    core_reset();
    idle(2);

    // registers
    probe("RESET_DR", 1'b0);
    probe("IR", 1'b1);
    for (int code = 0; code < 16; code++) begin
      load_instruction(4'(code));
      probe($sformatf("DR %0d", code), 1'b0);
    end

    // clean run with its operations
    core_reset();
    logging = 1'b1;
    run("RUN", -1, 0, -1);
    logging = 1'b0;
    $display("TIMING first_op %0d last_op %0d bist_mode %0d done %0d", first_op - run_start,
             last_op - run_start, run_start, done_rise - run_start);

    // one fail input at a time
    for (int engine = 0; engine < `ENGINES; engine++) begin
      for (int macro = 0; macro < `ENGINE_MACROS; macro++) begin
        core_reset();
        run("FAIL", engine, macro, -1);
      end
    end
    for (int window = 0; window < `WINDOW_MACROS; window++) begin
      core_reset();
      run("FAIL", -1, 0, window);
    end
    $display("PROBE DONE");
    $finish;
  end

endmodule
