`timescale 1ns/1ps

module slide_timing_tb;

  localparam int ENGINES = 4;
  localparam int ROUND_BEATS = 28;
  localparam int MAX_SLIDES = 32;
  localparam real CORE_PERIOD = 1.0;
  localparam real IN_PERIOD = 4.0;
  localparam real TCK_PERIOD = 20.0;
  localparam real ROUND_NS = 1000.0;

  logic clk_core = 1'b0;
  logic clk_in = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_in_n = 1'b0;
  logic trst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic tdo;
  logic [9:0] scan_out;

  longan_bpd dut (
    .clk_in        (clk_in),
    .rst_in_n      (rst_in_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .tck           (tck),
    .tms           (1'b1),
    .tdi           (1'b0),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    #0.4;
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #1.3;
    forever begin
      clk_in = 1'b1;
      #(IN_PERIOD / 2.0);
      clk_in = 1'b0;
      #(IN_PERIOD / 2.0);
    end
  end

  initial begin
    #6.1;
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // settings
  int max_iter = 24;
  int measured_slides = 4;
  int unsigned random_state = 32'h2545_f491;

  initial begin
    void'($value$plusargs("max_iter=%d", max_iter));
    void'($value$plusargs("slides=%d", measured_slides));
    void'($value$plusargs("seed=%d", random_state));
    if (max_iter < 0 || max_iter > 63 || measured_slides < 1 || measured_slides >= MAX_SLIDES) begin
      $display("ERROR: max_iter %0d or slides %0d out of range", max_iter, measured_slides);
      $finish;
    end
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // source
  // beats are driven and s_axis_tready is read on the falling edge of clk_in. The ready is a
  // register output, so that value holds through the rising edge that takes the beat.
  task automatic send_beat(input logic [63:0] data, input logic last);
    bit ready;
    @(negedge clk_in);
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    ready = 1'b0;
    while (!ready) begin
      ready = s_axis_tready === 1'b1;
      @(posedge clk_in);
      if (!ready)
        @(negedge clk_in);
    end
    #1.0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic send_round();
    logic [1727:0] payload;
    logic [5:0] magnitude;
    for (int check = 0; check < 288; check++) begin
      magnitude = 6'(1 + next_random() % 31);
      payload[6 * check +: 6] = next_random() & 1 ? -magnitude : magnitude;
    end
    send_beat({4'h1, 60'h0}, 1'b0);
    for (int beat = 0; beat < ROUND_BEATS - 1; beat++)
      send_beat(payload[64 * beat +: 64], beat == ROUND_BEATS - 2);
  endtask

  int rounds_sent = 0;
  bit source_done = 1'b0;

  initial begin
    real first_round_ns;

    #100.0;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_in);
    rst_in_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    #200.0;

    // dummy and configuration packets
    // norm 0 zeroes every check message, so a layer is good only where the random syndrome signs
    // happen to pair up, and no slide can stop early.
    send_beat(64'h0, 1'b1);
    send_beat({4'h2, 32'h0, 4'hF, 8'h0, 3'h0, 5'd10, 2'h0, 6'(max_iter)}, 1'b1);

    // maximum noise, one round a microsecond
    first_round_ns = $realtime + 100.0;
    for (int round = 0; round < 3 * (measured_slides + 1); round++) begin
      while ($realtime < first_round_ns + round * ROUND_NS)
        @(negedge clk_in);
      send_round();
      rounds_sent++;
    end
    source_done = 1'b1;
  end

  // slide records
  longint cycle = 0;
  int slides_started = 0;
  bit dist_active_before = 1'b0;
  longint start_cycle [MAX_SLIDES];
  longint first_word_cycle [MAX_SLIDES];
  longint last_word_cycle [MAX_SLIDES];
  longint commit_cycle [MAX_SLIDES][ENGINES];
  int commit_beats [MAX_SLIDES][ENGINES];
  int layers [MAX_SLIDES][ENGINES];
  int pin_max_iter [MAX_SLIDES];
  logic [ENGINES-1:0] layer_request;
  logic [ENGINES-1:0] commit_beat;
  logic [ENGINES-1:0] commit_last;

  initial begin
    for (int slide = 0; slide < MAX_SLIDES; slide++) begin
      first_word_cycle[slide] = -1;
      for (int engine = 0; engine < ENGINES; engine++) begin
        commit_cycle[slide][engine] = -1;
        commit_beats[slide][engine] = 0;
        layers[slide][engine] = 0;
      end
    end
  end

  assign layer_request[0] = dut.u_engine0.u_control.layer_request;
  assign layer_request[1] = dut.u_engine1.u_control.layer_request;
  assign layer_request[2] = dut.u_engine2.u_control.layer_request;
  assign layer_request[3] = dut.u_engine3.u_control.layer_request;
  assign commit_beat = dut.cmt_valid & {ENGINES{dut.cmt_ready}};
  assign commit_last = commit_beat & dut.cmt_last;

  always @(posedge clk_core)
    if (rst_core_n)
      cycle++;

  // everything is sampled mid-cycle, so a cycle number names the cycle between two rising edges
  always @(negedge clk_core) begin
    if (rst_core_n) begin
      if (dut.u_window_buffer.dist_active && !dist_active_before && slides_started < MAX_SLIDES) begin
        start_cycle[slides_started] = cycle;
        pin_max_iter[slides_started] = int'(dut.cfg_max_iter);
        slides_started++;
      end
      dist_active_before = dut.u_window_buffer.dist_active;

      if (slides_started > 0) begin
        if (|dut.win_valid && first_word_cycle[slides_started - 1] < 0)
          first_word_cycle[slides_started - 1] = cycle;
        if (|(dut.win_valid & dut.win_last))
          last_word_cycle[slides_started - 1] = cycle;
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (layer_request[engine])
            layers[slides_started - 1][engine]++;
          if (commit_beat[engine])
            commit_beats[slides_started - 1][engine]++;
          if (commit_last[engine])
            commit_cycle[slides_started - 1][engine] = cycle;
        end
      end
    end
  end

  // slide 0 at each engine
  // A transfer seen in cycle k is taken at edge k+1, and sts_busy seen low in cycle m fell at edge m.
  int slide0_phase [ENGINES];
  longint slide0_first [ENGINES];
  longint slide0_last [ENGINES];
  longint slide0_low [ENGINES];
  int slide0_layers [ENGINES];
  logic [ENGINES-1:0] busy;
  logic [ENGINES-1:0] window_transfer;

  assign busy = dut.sts_busy;
  assign window_transfer = dut.win_valid & dut.win_ready;

  initial
    for (int engine = 0; engine < ENGINES; engine++) begin
      slide0_phase[engine] = 0;
      slide0_layers[engine] = 0;
    end

  always @(negedge clk_core)
    if (rst_core_n)
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (slide0_phase[engine] == 2 && !busy[engine]) begin
          slide0_low[engine] = cycle;
          slide0_phase[engine] = 3;
        end
        if (slide0_phase[engine] inside {1, 2} && layer_request[engine])
          slide0_layers[engine]++;
        if (slide0_phase[engine] == 0 && window_transfer[engine]) begin
          slide0_first[engine] = cycle + 1;
          slide0_phase[engine] = 1;
        end
        if (slide0_phase[engine] == 1 && window_transfer[engine] && dut.win_last[engine]) begin
          slide0_last[engine] = cycle + 1;
          slide0_phase[engine] = 2;
        end
      end

  // report
  function automatic bit slide_committed(input int slide);
    for (int engine = 0; engine < ENGINES; engine++)
      if (commit_cycle[slide][engine] < 0)
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int last_slide;
    int limit;
    int worst;
    int worst_from_word;
    int full_slides;
    int cycles;
    bit full;
    longint slowest;

    wait (source_done);
    last_slide = measured_slides;
    for (int waited = 0; waited < 20000; waited++) begin
      if (slides_started > last_slide && slide_committed(last_slide))
        break;
      @(posedge clk_core);
    end
    repeat (20) @(posedge clk_core);

    limit = 72 * max_iter;
    worst = 0;
    worst_from_word = 0;
    full_slides = 0;
    for (int slide = 0; slide < slides_started; slide++) begin
      full = pin_max_iter[slide] == max_iter;
      for (int engine = 0; engine < ENGINES; engine++)
        if (layers[slide][engine] != limit)
          full = 1'b0;
      slowest = -1;
      for (int engine = 0; engine < ENGINES; engine++)
        if (commit_cycle[slide][engine] > slowest)
          slowest = commit_cycle[slide][engine];
      cycles = slide_committed(slide) ? int'(slowest - start_cycle[slide]) : -1;
      $write("slide %0d start %0d first_word %0d last_word %0d last_commit %0d cycles %0d cfg_max_iter %0d", slide,
             start_cycle[slide], first_word_cycle[slide], last_word_cycle[slide], slowest, cycles, pin_max_iter[slide]);
      $display(" layers %0d %0d %0d %0d beats %0d %0d %0d %0d full %0d",
               layers[slide][0], layers[slide][1], layers[slide][2], layers[slide][3],
               commit_beats[slide][0], commit_beats[slide][1], commit_beats[slide][2], commit_beats[slide][3], full);

      // slide 0 commits nothing, so it gives no figure
      if (slide > 0 && full && cycles > 0) begin
        full_slides++;
        if (cycles > worst)
          worst = cycles;
        if (slowest - first_word_cycle[slide] > worst_from_word)
          worst_from_word = int'(slowest - first_word_cycle[slide]);
      end
    end

    for (int engine = 0; engine < ENGINES; engine++)
      if (slide0_phase[engine] == 3)
        $display("slide 0 engine %0d first_word_edge %0d last_word_edge %0d busy_low_edge %0d layers %0d after_first %0d after_last %0d",
                 engine, slide0_first[engine], slide0_last[engine], slide0_low[engine], slide0_layers[engine],
                 slide0_low[engine] - slide0_first[engine], slide0_low[engine] - slide0_last[engine]);
      else
        $display("slide 0 engine %0d did not end, phase %0d", engine, slide0_phase[engine]);

    $display("RESULT max_iter %0d slide_cycles %0d slides %0d limit %0d rounds %0d from_first_word %0d", max_iter, worst,
             full_slides, limit, rounds_sent, worst_from_word);
    $finish;
  end

endmodule
