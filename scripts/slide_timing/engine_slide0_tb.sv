`timescale 1ns/1ps

module engine_slide0_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam int WORDS = 36;
  localparam int PATTERNS = 4;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic win_valid = 1'b0;
  logic win_ready;
  logic [35:0] win_data = '0;
  logic win_last = 1'b0;
  logic cmt_valid;
  logic [11:0] cmt_data;
  logic cmt_last;
  logic cfg_check_type = 1'b0;
  logic [5:0] cfg_max_iter = '0;
  logic [4:0] cfg_data_prior = 5'd10;
  logic [3:0] cfg_norm = 4'd12;
  logic cfg_enable = 1'b1;
  logic sts_busy;
  logic sts_converged;
  logic [5:0] sts_iterations;
  logic [8:0] bist_fail;
  logic [7:0] scan_out;

  bpd_engine dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_data       (win_data),
    .win_last       (win_last),
    .cmt_valid      (cmt_valid),
    .cmt_ready      (1'b1),
    .cmt_data       (cmt_data),
    .cmt_last       (cmt_last),
    .cfg_check_type (cfg_check_type),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_data_prior (cfg_data_prior),
    .cfg_norm       (cfg_norm),
    .cfg_enable     (cfg_enable),
    .sts_busy       (sts_busy),
    .sts_converged  (sts_converged),
    .sts_iterations (sts_iterations),
    .bist_mode      (1'b0),
    .bist_clear     (1'b0),
    .bist_read      (1'b0),
    .bist_write     (1'b0),
    .bist_addr      (8'd0),
    .bist_pattern   (1'b0),
    .bist_fail      (bist_fail),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  initial begin
    #0.4;
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  // rising edges, k in the cycle after edge k
  longint edges = 0;
  always @(posedge clk_core)
    edges++;

  int unsigned random_state = 32'h7f4a_7c15;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // stall patterns: none, the top's distribution, short and long random stalls
  function automatic int gap_before(input int pattern, input int word);
    case (pattern)
      0: return 0;
      1: return (word == 12 || word == 24) ? 36 : 0;
      2: return next_random() % 4 == 0 ? int'(1 + next_random() % 3) : 0;
      default: return next_random() % 3 == 0 ? int'(next_random() % 41) : 0;
    endcase
  endfunction

  // "window" is the interface's rule, "last" counts from the last word alone and fails on a stalled load
  function automatic longint rule_edge(input string rule, input longint first, input longint last, input int layers);
    longint end_of_load;
    if (rule == "last")
      return last + (layers > 0 ? 48 + layers : 40);
    end_of_load = first + 75 > last + 4 ? first + 75 : last + 4;
    return end_of_load + (layers > 0 ? 8 + layers : 0);
  endfunction

  string rule = "window";
  int cases_per_pattern = 100;
  int cases = 0;
  int matched = 0;
  int mismatched = 0;
  int with_layers = 0;
  int load_bound = 0;
  int word_bound = 0;

  // slide 0 after a reset, pins driven and sampled on the falling edge
  task automatic run_case(input int pattern, input int index);
    int word;
    int gap;
    int layers;
    int waited;
    longint first;
    longint last;
    longint low;
    longint expected;

    rst_core_n = 1'b0;
    win_valid = 1'b0;
    win_last = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    waited = 0;
    while (win_ready !== 1'b1) begin
      @(negedge clk_core);
      if (++waited > 1000) begin
        $display("ERROR: pattern %0d case %0d: win_ready did not rise after reset", pattern, index);
        $finish;
      end
    end

    // held through the first window word, which samples them
    cfg_check_type = 1'(next_random());
    cfg_max_iter = 6'(next_random());
    cfg_norm = 4'(next_random());
    cfg_data_prior = 5'(next_random());
    cfg_enable = next_random() % 4 != 0;
    if (index % 8 == 0)
      cfg_max_iter = 6'(index / 8 % 4);

    word = 0;
    gap = gap_before(pattern, 0);
    layers = 0;
    first = -1;
    last = -1;
    low = -1;
    waited = 0;
    while (low < 0) begin
      if (last >= 0 && sts_busy === 1'b0)
        low = edges;
      else begin
        if (first >= 0 && dut.u_control.layer_request === 1'b1)
          layers++;
        if (word < WORDS && gap > 0) begin
          win_valid = 1'b0;
          gap--;
        end else if (word < WORDS) begin
          win_valid = 1'b1;
          win_data = {4'(next_random()), next_random()};
          win_last = word == WORDS - 1;
          if (win_ready === 1'b1) begin
            // taken at the next rising edge
            if (word == 0)
              first = edges + 1;
            if (word == WORDS - 1)
              last = edges + 1;
            word++;
            if (word < WORDS)
              gap = gap_before(pattern, word);
          end
        end
        @(negedge clk_core);
        if (word == WORDS) begin
          win_valid = 1'b0;
          win_last = 1'b0;
        end
        if (++waited > 20000) begin
          $display("ERROR: pattern %0d case %0d: sts_busy did not fall", pattern, index);
          $finish;
        end
      end
    end

    expected = rule_edge(rule, first, last, layers);
    cases++;
    if (layers > 0)
      with_layers++;
    if (first + 75 > last + 4)
      load_bound++;
    else
      word_bound++;
    if (low == expected)
      matched++;
    else begin
      mismatched++;
      if (mismatched <= 5)
        $display("MISMATCH pattern %0d case %0d max_iter %0d enable %0d layers %0d last_after_first %0d low_after_first %0d low_after_last %0d rule %0d",
                 pattern, index, cfg_max_iter, cfg_enable, layers, last - first, low - first, low - last,
                 expected - last);
    end
    if (index == 0)
      $display("pattern %0d case 0 max_iter %0d enable %0d layers %0d last_after_first %0d low_after_first %0d low_after_last %0d",
               pattern, cfg_max_iter, cfg_enable, layers, last - first, low - first, low - last);
  endtask

  initial begin
    void'($value$plusargs("rule=%s", rule));
    void'($value$plusargs("cases=%d", cases_per_pattern));
    void'($value$plusargs("seed=%d", random_state));
    if (rule != "window" && rule != "last") begin
      $display("ERROR: rule %s is neither window nor last", rule);
      $finish;
    end
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      for (int index = 0; index < cases_per_pattern; index++)
        run_case(pattern, index);
    $display("RESULT rule %s cases %0d matched %0d mismatched %0d with_layers %0d load_bound %0d word_bound %0d",
             rule, cases, matched, mismatched, with_layers, load_bound, word_bound);
    $finish;
  end

endmodule
