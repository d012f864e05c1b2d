`timescale 1ns/1ps

module longan_bpd_tb;

  localparam real IN_PERIOD = 4.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int ENGINES = 4;
  localparam int ROUND_BEATS = 28;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_PACKETS = 2048;
  localparam int MAX_ROUNDS = 512;
  localparam int MAX_OUTPUT_BEATS = 8192;
  localparam int MAX_UPDATES = 512;
  localparam int MAX_SLIDE_LINES = 2048;
  localparam int MAX_SHOWN = 20;
  localparam int MAX_SLIDES = 64;
  localparam int MAX_TIMED = 1024;
  localparam int BIST_FLAGS = 38;
  localparam int ALL_ROUNDS = 1 << 20;
  localparam logic [31:0] IDCODE = 32'h1B9D_0001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [63:0] DUMMY_BEAT = 64'h0;

  localparam int TEST_LOGIC_RESET = 0;
  localparam int RUN_TEST_IDLE = 1;
  localparam int SELECT_DR = 2;
  localparam int CAPTURE_DR = 3;
  localparam int SHIFT_DR = 4;
  localparam int EXIT1_DR = 5;
  localparam int PAUSE_DR = 6;
  localparam int EXIT2_DR = 7;
  localparam int UPDATE_DR = 8;
  localparam int SELECT_IR = 9;
  localparam int CAPTURE_IR = 10;
  localparam int SHIFT_IR = 11;
  localparam int EXIT1_IR = 12;
  localparam int PAUSE_IR = 13;
  localparam int EXIT2_IR = 14;
  localparam int UPDATE_IR = 15;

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
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;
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
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  bit tap_checks = 1'b0;
  int tdo_violations;

  tdo_edge_monitor u_tdo_edge_monitor (
    .tck        (tck),
    .tdo        (tdo),
    .enable     (tap_checks),
    .violations (tdo_violations)
  );

  // clocks

  real core_period = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    #0.4;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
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

  real core_edge_ns = 0.0;
  real in_edge_ns = 0.0;
  real tck_rise_ns = 6.1 - TCK_PERIOD;

  always @(posedge clk_core) core_edge_ns = $realtime;
  always @(posedge clk_in) in_edge_ns = $realtime;
  always @(posedge tck) tck_rise_ns = $realtime;

  // errors and random numbers

  string test_name;
  int errors = 0;
  int mismatches = 0;
  real watchdog_ns = 100000.0;
  int unsigned random_state = 32'h2545_f491;

  function automatic void report_error(input string text);
    errors++;
    if (errors <= MAX_SHOWN)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % unsigned'(limit));
  endfunction

  // case vectors

  string case_name = "none";
  logic [83:0] stim [MAX_BEATS];
  int stim_count = 0;
  int beat_packet [MAX_BEATS];
  int packet_first [MAX_PACKETS];
  int packet_last [MAX_PACKETS];
  int packet_round [MAX_PACKETS];
  int packet_count = 0;
  int round_packet [MAX_ROUNDS];
  int round_count = 0;
  real round_end_ns [MAX_ROUNDS];
  logic [35:0] expect_beats [MAX_OUTPUT_BEATS];
  logic [31:0] case_head [ENGINES][MAX_UPDATES];
  logic [143:0] case_update [ENGINES][MAX_UPDATES];
  int case_packets [ENGINES];
  logic [143:0] frame_lines [8];
  logic [39:0] slide_lines [MAX_SLIDE_LINES];
  int slide_line_count = 0;
  int case_layers [MAX_SLIDES][ENGINES];

  task automatic load_case(input string name);
    string folder;
    int output_beats;
    logic [143:0] packet_frame [ENGINES];

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int index = 0; index < MAX_BEATS; index++)
      stim[index] = '1;
    for (int index = 0; index < MAX_OUTPUT_BEATS; index++)
      expect_beats[index] = '1;
    for (int index = 0; index < 8; index++)
      frame_lines[index] = '1;
    for (int index = 0; index < MAX_SLIDE_LINES; index++)
      slide_lines[index] = '1;
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "expect.hex"}, expect_beats);
    $readmemh({folder, "frame.hex"}, frame_lines);
    $readmemh({folder, "slides.hex"}, slide_lines);

    // input packets and rounds
    stim_count = 0;
    while (stim_count < MAX_BEATS && stim[stim_count] !== '1)
      stim_count++;
    packet_count = 0;
    round_count = 0;
    for (int index = 0; index < stim_count; index++) begin
      if (index == 0 || stim[index - 1][64])
        packet_first[packet_count] = index;
      beat_packet[index] = packet_count;
      if (stim[index][64] || index == stim_count - 1) begin
        packet_last[packet_count] = index;
        packet_round[packet_count] = -1;
        if (stim[packet_first[packet_count]][63:60] == 4'h1 && stim[index][64]
            && index - packet_first[packet_count] + 1 == ROUND_BEATS) begin
          packet_round[packet_count] = round_count;
          round_packet[round_count] = packet_count;
          round_count++;
        end
        packet_count++;
      end
    end

    // update packets by engine
    output_beats = 0;
    while (output_beats < MAX_OUTPUT_BEATS && expect_beats[output_beats] !== '1)
      output_beats++;
    for (int engine = 0; engine < ENGINES; engine++) begin
      case_packets[engine] = 0;
      packet_frame[engine] = '0;
    end
    for (int packet = 0; packet < output_beats / 6; packet++) begin
      logic [31:0] head;
      logic [143:0] update;
      int engine;
      head = expect_beats[6 * packet][31:0];
      update = {expect_beats[6 * packet + 5][15:0], expect_beats[6 * packet + 4][31:0], expect_beats[6 * packet + 3][31:0],
                expect_beats[6 * packet + 2][31:0], expect_beats[6 * packet + 1][31:0]};
      for (int beat = 0; beat < 6; beat++)
        if (expect_beats[6 * packet + beat][32] != (beat == 5))
          report_error($sformatf("case %s: expect.hex packet %0d has tlast misplaced on beat %0d", name, packet, beat));
      engine = head[1:0];
      case_head[engine][case_packets[engine]] = head;
      case_update[engine][case_packets[engine]] = update;
      case_packets[engine]++;
      packet_frame[engine] ^= update;
    end

    slide_line_count = 0;
    while (slide_line_count < MAX_SLIDE_LINES && slide_lines[slide_line_count] !== '1)
      slide_line_count++;
    for (int slide = 0; slide < MAX_SLIDES; slide++)
      for (int engine = 0; engine < ENGINES; engine++)
        case_layers[slide][engine] = -1;
    for (int line = 0; line < slide_line_count; line++)
      if (int'(slide_lines[line][39:32]) < MAX_SLIDES && int'(slide_lines[line][31:28]) < ENGINES)
        case_layers[slide_lines[line][39:32]][slide_lines[line][31:28]] = int'(slide_lines[line][15:0]);

    if (stim_count == 0 || stim_count == MAX_BEATS || output_beats == 0 || output_beats % 6 != 0 || slide_line_count == 0)
      report_error($sformatf("case %s: vectors missing or malformed (%0d input beats, %0d output beats, %0d slide lines)",
                             name, stim_count, output_beats, slide_line_count));
    for (int engine = 0; engine < ENGINES; engine++)
      if (frame_lines[engine] !== packet_frame[engine])
        report_error($sformatf("case %s: frame.hex line %0d disagrees with expect.hex", name, engine));
    $display("case %s: %0d input beats, %0d rounds, %0d update packets", name, stim_count, round_count, output_beats / 6);
  endtask

  // expected and received update packets

  logic [31:0] expect_head [ENGINES][MAX_UPDATES];
  logic [143:0] expect_update [ENGINES][MAX_UPDATES];
  int expect_limit [ENGINES];
  int expect_slide_limit [ENGINES];
  logic [143:0] expect_frame [ENGINES];
  bit exact_compare = 1'b1;

  logic [31:0] got_head [ENGINES][MAX_UPDATES];
  logic [143:0] got_update [ENGINES][MAX_UPDATES];
  real got_start_ns [ENGINES][MAX_UPDATES];
  real got_valid_ns [ENGINES][MAX_UPDATES];
  real got_end_ns [ENGINES][MAX_UPDATES];
  int got_count [ENGINES];
  int got_slides [ENGINES];
  logic [143:0] got_frame [ENGINES];
  int composed_packets = 0;

  // the loaded case's packets whose slides are complete after its first rounds
  function automatic void expect_rounds(input int rounds);
    int slides;
    for (int engine = 0; engine < ENGINES; engine++) begin
      slides = 0;
      expect_limit[engine] = 0;
      expect_frame[engine] = '0;
      for (int packet = 0; packet < case_packets[engine]; packet++) begin
        if (slides + int'(case_head[engine][packet][15:8]) > rounds / 3 - 1)
          break;
        slides += int'(case_head[engine][packet][15:8]);
        expect_head[engine][packet] = case_head[engine][packet];
        expect_update[engine][packet] = case_update[engine][packet];
        expect_frame[engine] ^= case_update[engine][packet];
        expect_limit[engine] = packet + 1;
      end
      expect_slide_limit[engine] = slides;
    end
  endfunction

  function automatic void expect_zero_updates(input int packets);
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int packet = 0; packet < packets; packet++) begin
        expect_head[engine][packet] = {4'h5, 12'h000, 8'd1, 6'd0, 2'(engine)};
        expect_update[engine][packet] = '0;
      end
      expect_limit[engine] = packets;
      expect_slide_limit[engine] = packets;
      expect_frame[engine] = '0;
    end
  endfunction

  // slide timing

  // rounds accepted since the last core reset, which number the slides
  real segment_round_ns [MAX_ROUNDS];
  int segment_rounds = 0;
  bit segment_timed = 1'b1;
  string segment_case = "";

  int timed_count = 0;
  int timed_engine [MAX_TIMED];
  int timed_slide [MAX_TIMED];
  real timed_offset_ns [MAX_TIMED];
  bit timed_idle [MAX_TIMED];
  bit timed_clean [MAX_TIMED];
  real timed_room_ns [MAX_TIMED][ENGINES];
  string timed_case [MAX_TIMED];

  function automatic void log_round(input real accepted_ns);
    if (segment_rounds == 0)
      segment_case = case_name;
    else if (segment_case != case_name)
      segment_timed = 1'b0;
    if (segment_rounds < MAX_ROUNDS)
      segment_round_ns[segment_rounds] = accepted_ns;
    segment_rounds++;
  endfunction

  function automatic real slide_end_ns(input int engine, input int slide);
    int slides_before;
    slides_before = 0;
    for (int packet = 0; packet < got_count[engine] && packet < MAX_UPDATES; packet++) begin
      slides_before += int'(got_head[engine][packet][15:8]);
      if (slide <= slides_before)
        return got_end_ns[engine][packet];
    end
    return -1.0;
  endfunction

  // A packet that became valid within two cycles of another packet's last beat may have waited for it.
  function automatic bit packet_waited(input int engine, input int index);
    real valid_ns;
    valid_ns = got_valid_ns[engine][index];
    for (int other = 0; other < ENGINES; other++)
      for (int packet = 0; packet < got_count[other] && packet < MAX_UPDATES; packet++)
        if (!(other == engine && packet == index) && got_end_ns[other][packet] < valid_ns + 0.01
            && got_end_ns[other][packet] > valid_ns - 2.0 * core_period - 0.01)
          return 1'b1;
    return 1'b0;
  endfunction

  // record every slide of the segment whose rounds and update are complete
  function automatic void close_segment();
    int slides_before;
    int slides;
    int layers;
    real round_ns;
    bit clean;
    bit unstalled;

    if (segment_timed && segment_rounds <= MAX_ROUNDS) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        slides_before = 0;
        for (int packet = 0; packet < got_count[engine] && packet < MAX_UPDATES; packet++) begin
          slides = int'(got_head[engine][packet][15:8]);
          unstalled = got_start_ns[engine][packet] == got_valid_ns[engine][packet]
                      && got_end_ns[engine][packet] - got_start_ns[engine][packet] < 5.01 * core_period;
          for (int slide = slides_before + 1; slide <= slides_before + slides; slide++) begin
            if (3 * slide + 2 >= segment_rounds || slide >= MAX_SLIDES || case_layers[slide][engine] < 0
                || timed_count >= MAX_TIMED)
              continue;
            layers = case_layers[slide][engine];
            round_ns = segment_round_ns[3 * slide + 2];

            // clean: the engines were idle when the slide was complete, and the update went out at once
            clean = slides == 1 && unstalled && !packet_waited(engine, packet);
            for (int other = 0; other < ENGINES; other++) begin
              timed_room_ns[timed_count][other] = 0.0;
              if (slide >= 2 && (slide_end_ns(other, slide - 1) < 0.0 || slide_end_ns(other, slide - 1) > round_ns))
                clean = 1'b0;
              if (slide == 1 && case_layers[0][other] >= 0)
                timed_room_ns[timed_count][other] = round_ns - segment_round_ns[2] - case_layers[0][other] * core_period;
              else if (slide == 1)
                clean = 1'b0;
            end

            timed_engine[timed_count] = engine;
            timed_slide[timed_count] = slide;
            timed_offset_ns[timed_count] = got_end_ns[engine][packet] - round_ns - layers * core_period;
            timed_idle[timed_count] = layers == 0;
            timed_clean[timed_count] = clean;
            timed_case[timed_count] = segment_case;
            timed_count++;
          end
          slides_before += slides;
        end
      end
    end
    segment_rounds = 0;
    segment_timed = 1'b1;
  endfunction

  // The last update beat of a slide must follow the tlast of its third round by the engine's own
  // constant plus the layers issued. Waits only add to it, so every slide is held to the lower bound.
  // A slide that issues no layer has no drain, so it is calibrated on its own.
  function automatic void check_slide_timing();
    real constant_ns [ENGINES][2];
    bit calibrated [ENGINES][2];
    int compared [ENGINES];
    int bounded [ENGINES];
    bit clean;
    int engine;
    int idle;
    real tolerance_ns;
    string bound;

    tolerance_ns = 1.5 * core_period;
    for (engine = 0; engine < ENGINES; engine++) begin
      compared[engine] = 0;
      bounded[engine] = 0;
      for (idle = 0; idle < 2; idle++) begin
        calibrated[engine][idle] = 1'b0;
        for (int record = 0; record < timed_count && !calibrated[engine][idle]; record++)
          if (timed_engine[record] == engine && timed_idle[record] == idle && timed_clean[record] && timed_slide[record] >= 2) begin
            constant_ns[engine][idle] = timed_offset_ns[record];
            calibrated[engine][idle] = 1'b1;
          end
      end
    end

    for (int record = 0; record < timed_count; record++) begin
      engine = timed_engine[record];
      idle = timed_idle[record];
      if (!calibrated[engine][idle])
        continue;
      clean = timed_clean[record];
      if (timed_slide[record] == 1)
        for (int other = 0; other < ENGINES; other++)
          if (!calibrated[other][0] || constant_ns[other][0] > timed_room_ns[record][other])
            clean = 1'b0;
      bound = "";
      if (!clean)
        bound = " or more";
      if (timed_offset_ns[record] < constant_ns[engine][idle] - tolerance_ns
          || (clean && timed_offset_ns[record] > constant_ns[engine][idle] + tolerance_ns))
        report_error($sformatf("case %s slide %0d engine %0d: update ends %0d cycles beyond its layers after the third round, expected %0d%s",
                               timed_case[record], timed_slide[record], engine, $rtoi(timed_offset_ns[record] / core_period),
                               $rtoi(constant_ns[engine][idle] / core_period), bound));
      if (clean)
        compared[engine]++;
      else
        bounded[engine]++;
    end

    for (engine = 0; engine < ENGINES; engine++)
      if (calibrated[engine][0])
        $display("slide timing, engine %0d: %0d cycles plus layers, %0d slides compared, %0d held to the bound", engine,
                 $rtoi(constant_ns[engine][0] / core_period), compared[engine], bounded[engine]);
      else if (timed_count > 0)
        $display("slide timing, engine %0d: no slide to calibrate from", engine);
  endfunction

  // A segment is closed in one process of its own, so that its records are taken before the
  // received packets are cleared, and the large closing code is not inlined at every reset.
  event segment_closing;
  bit restart_pending = 1'b0;
  bit untimed_pending = 1'b0;

  initial begin
    forever begin
      @(segment_closing);
      close_segment();
      if (restart_pending)
        for (int engine = 0; engine < ENGINES; engine++) begin
          got_count[engine] = 0;
          got_slides[engine] = 0;
          got_frame[engine] = '0;
        end
      segment_timed = !untimed_pending;
      restart_pending = 1'b0;
      untimed_pending = 1'b0;
    end
  end

  function automatic void restart_outputs();
    restart_pending = 1'b1;
    -> segment_closing;
  endfunction

  function automatic void end_timed_segment();
    untimed_pending = 1'b1;
    -> segment_closing;
  endfunction

  function automatic bit outputs_complete();
    for (int engine = 0; engine < ENGINES; engine++)
      if (exact_compare ? got_count[engine] < expect_limit[engine] : got_slides[engine] < expect_slide_limit[engine])
        return 1'b0;
    return 1'b1;
  endfunction

  // output stream

  bit collect_on = 1'b0;
  int beat_number = 0;
  logic [31:0] packet_head;
  logic [159:0] packet_body;
  real packet_start_ns;
  real packet_valid_ns;
  bit head_waiting = 1'b0;
  bit hold_pending = 1'b0;
  logic [31:0] hold_data;
  logic hold_last;
  int core_low_samples = 0;

  function automatic void finish_packet(input real edge_ns);
    int engine;
    int index;
    logic [143:0] update;

    engine = packet_head[1:0];
    update = packet_body[143:0];
    if (packet_head[31:28] != 4'h5 || packet_head[27:16] != '0 || packet_head[7:2] != '0 || packet_head[15:8] == 8'd0
        || packet_body[159:144] != '0)
      report_error($sformatf("malformed update packet: header %h, last beat %h", packet_head, packet_body[159:128]));
    index = got_count[engine];
    if (index < MAX_UPDATES) begin
      got_head[engine][index] = packet_head;
      got_update[engine][index] = update;
      got_start_ns[engine][index] = packet_start_ns;
      got_valid_ns[engine][index] = packet_valid_ns;
      got_end_ns[engine][index] = edge_ns;
    end
    got_count[engine]++;
    got_slides[engine] += int'(packet_head[15:8]);
    got_frame[engine] ^= update;
    if (packet_head[15:8] > 8'd1)
      composed_packets++;

    if (exact_compare) begin
      if (index >= expect_limit[engine])
        report_error($sformatf("engine %0d sent an unexpected update packet %0d: header %h update %h",
                               engine, index, packet_head, update));
      else if (packet_head !== expect_head[engine][index] || update !== expect_update[engine][index]) begin
        mismatches++;
        report_error($sformatf("engine %0d update packet %0d of case %s differs\n  expected header %h update %h\n  observed header %h update %h",
                               engine, index, case_name, expect_head[engine][index], expect_update[engine][index], packet_head, update));
      end
    end
  endfunction

  function automatic void take_beat(input logic [31:0] data, input logic last, input real edge_ns);
    if (beat_number == 0) begin
      head_waiting = 1'b0;
      packet_head = data;
      packet_body = '0;
      packet_start_ns = edge_ns;
    end else begin
      packet_body[32 * (beat_number - 1) +: 32] = data;
    end
    if (last && beat_number != 5) begin
      report_error($sformatf("m_axis_tlast on beat %0d of a packet with header %h", beat_number, packet_head));
      beat_number = 0;
      return;
    end
    if (beat_number == 5) begin
      if (!last)
        report_error($sformatf("m_axis packet with header %h has no tlast on its sixth beat", packet_head));
      finish_packet(edge_ns);
      beat_number = 0;
    end else begin
      beat_number++;
    end
  endfunction

  function automatic void check_output_reset();
    if (rst_core_n === 1'b0) begin
      core_low_samples++;
      if (core_low_samples >= 4 && m_axis_tvalid !== 1'b0)
        report_error("m_axis_tvalid is high during a core reset");
    end else begin
      if (core_low_samples >= 16 && m_axis_tvalid !== 1'b0)
        report_error("m_axis_tvalid is high in the first cycle after a core reset");
      core_low_samples = 0;
    end
  endfunction

  function automatic void sample_output(input real edge_ns);
    if (!collect_on) begin
      beat_number = 0;
      hold_pending = 1'b0;
      head_waiting = 1'b0;
      return;
    end
    if (beat_number == 0 && m_axis_tvalid === 1'b1 && !head_waiting) begin
      head_waiting = 1'b1;
      packet_valid_ns = edge_ns;
    end
    if (hold_pending && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== hold_data || m_axis_tlast !== hold_last))
      report_error($sformatf("m_axis beat changed while stalled: expected valid 1 data %h last %b, observed valid %b data %h last %b",
                             hold_data, hold_last, m_axis_tvalid, m_axis_tdata, m_axis_tlast));
    hold_pending = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
    hold_data = m_axis_tdata;
    hold_last = m_axis_tlast;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      take_beat(m_axis_tdata, m_axis_tlast, edge_ns);
  endfunction

  // outputs are sampled just ahead of the rising edge that transfers them
  initial begin
    forever begin
      @(posedge clk_core);
      #(0.9 * core_period);
      check_output_reset();
      sample_output($realtime + 0.1 * core_period);
    end
  end

  // input stream

  bit in_ready_sample = 1'b0;
  int in_low_samples = 0;
  real core_low_start_ns = 0.0;
  bit core_release_pending = 1'b0;

  always @(negedge rst_core_n) core_low_start_ns = $realtime;
  always @(posedge rst_core_n) core_release_pending = $realtime - core_low_start_ns > 16.0 * core_period - 0.01;

  function automatic void check_input_reset();
    if (rst_in_n === 1'b0) begin
      in_low_samples++;
      if (in_low_samples >= 4 && s_axis_tready !== 1'b0)
        report_error("s_axis_tready is high during an input reset");
    end else begin
      if (in_low_samples >= 8 && s_axis_tready !== 1'b0)
        report_error("s_axis_tready is high in the first clk_in cycle after an input reset");
      in_low_samples = 0;
    end
    if (rst_core_n === 1'b0 && $realtime - core_low_start_ns > 4.0 * core_period + 4.0 * IN_PERIOD && s_axis_tready !== 1'b0)
      report_error("s_axis_tready is high during a core reset");
    if (core_release_pending) begin
      if (s_axis_tready !== 1'b0)
        report_error("s_axis_tready is high in the first clk_in cycle after a core reset");
      core_release_pending = 1'b0;
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk_in);
      #(IN_PERIOD - 0.1);
      in_ready_sample = s_axis_tready === 1'b1;
      check_input_reset();
    end
  end

  task automatic core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(0.2 * core_period);
  endtask

  task automatic in_cycles(input int cycles);
    repeat (cycles) @(posedge clk_in);
    #1.0;
  endtask

  bit source_stop = 1'b0;
  int source_next = 0;

  task automatic idle_in_cycles(input int cycles);
    repeat (cycles) begin
      s_axis_tdata = {next_random(), next_random()};
      s_axis_tlast = next_random() & 1;
      in_cycles(1);
    end
  endtask

  task automatic offer_beat(input logic [63:0] data, input logic last, input int patience, output bit accepted,
                            output real accepted_ns);
    int waited;
    if ($realtime - in_edge_ns > IN_PERIOD - 0.5)
      in_cycles(1);
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    accepted = 1'b0;
    accepted_ns = 0.0;
    waited = 0;
    while (!accepted && !source_stop && waited < patience) begin
      @(posedge clk_in);
      accepted = in_ready_sample;
      if (accepted)
        accepted_ns = $realtime;
      #1.0;
      waited++;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = next_random() & 1;
    s_axis_tdata = {next_random(), next_random()};
  endtask

  task automatic send_beats(input int first, input int last_index, input bit use_gaps);
    bit accepted;
    real accepted_ns;
    for (int index = first; index <= last_index && index < stim_count; index++) begin
      if (source_stop)
        return;
      if (use_gaps)
        idle_in_cycles(int'(stim[index][83:68]));
      offer_beat(stim[index][63:0], stim[index][64], 20000, accepted, accepted_ns);
      if (!accepted) begin
        if (!source_stop)
          report_error($sformatf("case %s: input beat %0d was not taken", case_name, index));
        return;
      end
      if (stim[index][64] && packet_round[beat_packet[index]] >= 0) begin
        round_end_ns[packet_round[beat_packet[index]]] = accepted_ns;
        log_round(accepted_ns);
      end
      source_next = index + 1;
    end
  endtask

  task automatic send_dummy();
    bit accepted;
    real accepted_ns;
    offer_beat(DUMMY_BEAT, 1'b1, 20000, accepted, accepted_ns);
    if (!accepted)
      report_error("the dummy packet was not taken");
  endtask

  // rounds with only positive likelihoods, whose commits are all zero
  task automatic send_clean_rounds(input int rounds);
    logic [1727:0] payload;
    bit accepted;
    real accepted_ns;
    end_timed_segment();
    for (int round = 0; round < rounds; round++) begin
      for (int check = 0; check < 288; check++)
        payload[6 * check +: 6] = 6'(1 + random_below(31));
      offer_beat({4'h1, 60'h0}, 1'b0, 20000, accepted, accepted_ns);
      for (int beat = 0; beat < ROUND_BEATS - 1 && accepted; beat++)
        offer_beat(payload[64 * beat +: 64], beat == ROUND_BEATS - 2, 20000, accepted, accepted_ns);
      if (!accepted) begin
        report_error($sformatf("clean round %0d was not taken", round));
        return;
      end
    end
  endtask

  // packets that the parser must drop, or any traffic when decodable is set
  task automatic send_random_traffic(input int beats, input bit decodable);
    int sent;
    int length;
    int kind;
    logic [3:0] packet_type;
    logic [63:0] data;
    bit accepted;
    real accepted_ns;

    sent = 0;
    if (decodable)
      end_timed_segment();
    while (sent < beats && !source_stop) begin
      kind = random_below(10);
      if (decodable && kind < 4) begin
        packet_type = 4'h1;
        length = ROUND_BEATS;
      end else if (decodable && kind < 5) begin
        packet_type = 4'h2;
        length = 1;
      end else begin
        case (random_below(3))
          0: begin
            packet_type = 4'h1;
            length = 1 + random_below(40);
            if (length == ROUND_BEATS)
              length++;
          end
          1: begin
            packet_type = 4'h2;
            length = 2 + random_below(4);
          end
          default: begin
            packet_type = 4'(random_below(16));
            if (packet_type == 4'h1 || packet_type == 4'h2)
              packet_type = 4'h7;
            length = 1 + random_below(40);
          end
        endcase
      end
      for (int beat = 0; beat < length && sent < beats; beat++) begin
        data = {next_random(), next_random()};
        if (beat == 0)
          data[63:60] = packet_type;
        // random configurations keep the iteration limit short
        if (beat == 0 && packet_type == 4'h2)
          data[5:0] = 6'(random_below(9));
        idle_in_cycles(random_below(3));
        offer_beat(data, beat == length - 1, 20000, accepted, accepted_ns);
        if (!accepted)
          return;
        sent++;
      end
    end
  endtask

  // resets

  task automatic align_core();
    if ($realtime - core_edge_ns < 0.1 * core_period || $realtime - core_edge_ns > 0.6 * core_period)
      core_cycles(1);
  endtask

  task automatic align_in();
    if ($realtime - in_edge_ns < 0.5 || $realtime - in_edge_ns > 2.0)
      in_cycles(1);
  endtask

  task automatic align_tck_low();
    real since_fall;
    since_fall = $realtime - tck_rise_ns - TCK_PERIOD / 2.0;
    if (!(tck === 1'b0 && since_fall >= 2.0 && since_fall <= 7.0)) begin
      @(negedge tck);
      #3.0;
    end
  endtask

  task automatic core_reset(input int cycles);
    align_core();
    collect_on = 1'b0;
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(0.2 * core_period);
    rst_core_n = 1'b1;
    restart_outputs();
    collect_on = 1'b1;
  endtask

  task automatic input_reset(input int cycles);
    align_in();
    rst_in_n = 1'b0;
    repeat (cycles) @(posedge clk_in);
    #1.0;
    rst_in_n = 1'b1;
  endtask

  int tap_state = TEST_LOGIC_RESET;
  logic [3:0] tap_ir = IR_IDCODE;

  task automatic tap_reset(input int cycles);
    align_tck_low();
    tms = 1'b1;
    trst_n = 1'b0;
    tap_state = TEST_LOGIC_RESET;
    tap_ir = IR_IDCODE;
    repeat (cycles) @(negedge tck);
    #3.0;
    trst_n = 1'b1;
  endtask

  task automatic full_reset();
    fork
      core_reset(40);
      input_reset(12);
      tap_reset(3);
    join
  endtask

  task automatic minimum_resets();
    fork
      core_reset(16);
      input_reset(8);
      tap_reset(2);
    join
  endtask

  task automatic power_on_reset();
    #100.0;
    fork
      begin
        core_cycles(1);
        rst_core_n = 1'b1;
      end
      begin
        in_cycles(1);
        rst_in_n = 1'b1;
      end
      begin
        align_tck_low();
        trst_n = 1'b1;
      end
    join
    restart_outputs();
    collect_on = 1'b1;
    tap_checks = 1'b1;
  endtask

  // test access port

  bit tap_stop = 1'b0;
  bit tap_busy = 1'b0;
  event update_dr_entered;

  function automatic int tap_next(input int state, input bit tms_value);
    case (state)
      TEST_LOGIC_RESET: return tms_value ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms_value ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms_value ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms_value ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms_value ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms_value ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms_value ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms_value ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms_value ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms_value ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms_value ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms_value ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms_value ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms_value ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms_value ? UPDATE_IR : SHIFT_IR;
      default:          return tms_value ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // tms and tdi change in the low phase, tdo is read 1 ns ahead of the rising edge
  task automatic tap_cycle(input bit tms_value, input bit tdi_value, output bit tdo_value);
    real until_rise;
    until_rise = tck_rise_ns + TCK_PERIOD - $realtime;
    if (until_rise < 2.0) begin
      @(posedge tck);
      #3.0;
      until_rise = TCK_PERIOD - 3.0;
    end
    tms = tms_value;
    tdi = tdi_value;
    #(until_rise - 1.0);
    tdo_value = tdo === 1'b1;
    if (tap_checks && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0)
      report_error($sformatf("tdo is %b outside Shift-DR and Shift-IR (TAP state %0d)", tdo, tap_state));
    @(posedge tck);
    tap_state = tap_next(tap_state, tms_value);
    if (tap_state == TEST_LOGIC_RESET)
      tap_ir = IR_IDCODE;
    if (tap_state == UPDATE_DR)
      -> update_dr_entered;
    @(negedge tck);
    #3.0;
  endtask

  task automatic tap_to_idle();
    bit out_bit;
    if (tap_state == RUN_TEST_IDLE)
      return;
    if (tap_state != TEST_LOGIC_RESET)
      repeat (5) tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
  endtask

  // from Run-Test/Idle through one scan back to Run-Test/Idle, with an optional pause after bit pause_at
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                          input int pause_at, input bit stoppable);
    bit out_bit;
    bit last_bit;
    bit pause_here;

    data_out = '0;
    if (stoppable && tap_stop)
      return;
    tap_to_idle();
    tap_cycle(1'b1, 1'b0, out_bit);
    if (instruction)
      tap_cycle(1'b1, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
    tap_cycle(1'b0, 1'b0, out_bit);
    for (int index = 0; index < length; index++) begin
      if (stoppable && tap_stop)
        return;
      last_bit = index == length - 1;
      pause_here = index == pause_at && !last_bit;
      tap_cycle(last_bit || pause_here, data_in[index], out_bit);
      data_out[index] = out_bit;
      if (pause_here) begin
        tap_cycle(1'b0, 1'b0, out_bit);
        tap_cycle(1'b0, 1'b0, out_bit);
        tap_cycle(1'b1, 1'b0, out_bit);
        tap_cycle(1'b0, 1'b0, out_bit);
      end
    end
    tap_cycle(1'b1, 1'b0, out_bit);
    if (instruction)
      tap_ir = data_in[length - 4 +: 4];
    tap_cycle(1'b0, 1'b0, out_bit);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 4, {60'h0, code}, captured, -1, 1'b0);
    if (captured[3:0] !== IR_CAPTURE)
      report_error($sformatf("IR capture: expected %b, observed %b", IR_CAPTURE, captured[3:0]));
  endtask

  task automatic check_idcode(input string label);
    logic [63:0] captured;
    if (tap_ir != IR_IDCODE)
      tap_instruction(IR_IDCODE);
    tap_scan(1'b0, 32, {next_random(), next_random()}, captured, -1, 1'b0);
    if (captured[31:0] !== IDCODE)
      report_error($sformatf("%s: IDCODE expected %h, observed %h", label, IDCODE, captured[31:0]));
  endtask

  // random TMS walk through every transition, with tdo predicted in each cycle
  task automatic tap_walk(input logic [39:0] status);
    bit covered [16][2];
    int missing;
    int steps;
    int state;
    logic [3:0] instruction;
    logic [3:0] ir_shift;
    logic [63:0] dr_shift;
    int dr_length;
    bit tms_value;
    bit tdi_value;
    bit expected;
    bit out_bit;

    tap_to_idle();
    instruction = tap_ir;
    ir_shift = '0;
    dr_shift = '0;
    dr_length = 1;
    for (state = 0; state < 16; state++)
      covered[state] = '{1'b0, 1'b0};
    missing = 32;
    steps = 0;
    while ((missing > 0 || steps < 400) && steps < 4000) begin
      state = tap_state;
      tms_value = random_below(8) < 3;
      tdi_value = next_random() & 1;
      // a 1 at Update-DR of MBIST_CTRL would start a run
      if (state == SHIFT_DR && instruction == IR_MBIST_CTRL)
        tdi_value = 1'b0;
      expected = state == SHIFT_DR ? dr_shift[0] : state == SHIFT_IR ? ir_shift[0] : 1'b0;
      tap_cycle(tms_value, tdi_value, out_bit);
      if (out_bit != expected)
        report_error($sformatf("TAP walk step %0d: tdo %b in state %0d with tms %b, expected %b", steps, out_bit, state, tms_value,
                               expected));
      if (!covered[state][tms_value])
        missing--;
      covered[state][tms_value] = 1'b1;

      case (state)
        CAPTURE_DR: begin
          case (instruction)
            IR_IDCODE: begin
              dr_shift = {32'h0, IDCODE};
              dr_length = 32;
            end
            IR_MBIST_STATUS: begin
              dr_shift = {24'h0, status};
              dr_length = 40;
            end
            default: begin
              dr_shift = '0;
              dr_length = 1;
            end
          endcase
        end
        SHIFT_DR: begin
          dr_shift = dr_shift >> 1;
          dr_shift[dr_length - 1] = tdi_value;
        end
        CAPTURE_IR: ir_shift = IR_CAPTURE;
        SHIFT_IR: ir_shift = {tdi_value, ir_shift[3:1]};
        default: ;
      endcase
      if (tap_state == UPDATE_IR)
        instruction = ir_shift;
      if (tap_state == TEST_LOGIC_RESET)
        instruction = IR_IDCODE;
      steps++;
    end
    tap_ir = instruction;
    if (missing > 0)
      report_error($sformatf("TAP walk left %0d transitions untried", missing));
    $display("TAP walk: %0d cycles", steps);
  endtask

  task automatic tap_random_activity();
    logic [63:0] captured;
    logic [3:0] code;
    bit out_bit;

    tap_busy = 1'b1;
    while (!tap_stop) begin
      case (random_below(4))
        0: begin
          // MBIST_CTRL is left out so that no run can start
          code = 4'(random_below(16));
          if (code == IR_MBIST_CTRL)
            code = IR_BYPASS;
          tap_scan(1'b1, 4, {60'h0, code}, captured, -1, 1'b1);
        end
        1, 2: tap_scan(1'b0, 1 + random_below(48), {next_random(), next_random()}, captured,
                       random_below(2) == 0 ? random_below(40) : -1, 1'b1);
        default: begin
          tap_to_idle();
          repeat (1 + random_below(6))
            if (!tap_stop)
              tap_cycle(1'b0, next_random() & 1, out_bit);
        end
      endcase
    end
    tap_busy = 1'b0;
  endtask

  task automatic stop_tap_activity();
    tap_stop = 1'b1;
    wait (!tap_busy);
    tap_stop = 1'b0;
  endtask

  // memory BIST

  function automatic string macro_name(input int flag);
    if (flag < 36)
      return $sformatf("engine %0d macro %0d", flag / 9, flag % 9);
    return $sformatf("window buffer half %0d", flag - 36);
  endfunction

  task automatic read_status(output logic [39:0] status);
    logic [63:0] captured;
    if (tap_ir != IR_MBIST_STATUS)
      tap_instruction(IR_MBIST_STATUS);
    tap_scan(1'b0, 40, 64'h0, captured, -1, 1'b0);
    status = captured[39:0];
  endtask

  task automatic read_request(output bit request);
    logic [63:0] captured;
    if (tap_ir != IR_MBIST_CTRL)
      tap_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 64'h0, captured, -1, 1'b0);
    request = captured[0];
  endtask

  task automatic raise_request();
    logic [63:0] captured;
    if (tap_ir != IR_MBIST_CTRL)
      tap_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 64'h1, captured, -1, 1'b0);
  endtask

  task automatic wait_request_low(input string label);
    bit request;
    for (int poll = 0; poll < 20; poll++) begin
      read_request(request);
      if (!request)
        return;
    end
    report_error($sformatf("%s: the memory BIST request was never acknowledged", label));
  endtask

  task automatic check_status(input string label, input bit done, input bit aborted);
    logic [39:0] status;
    read_status(status);
    if (status[0] !== done || status[1] !== aborted || status[39:2] !== '0)
      report_error($sformatf("%s: MBIST_STATUS expected done %b aborted %b fails 0, observed done %b aborted %b fails %h",
                             label, done, aborted, status[0], status[1], status[39:2]));
  endtask

  task automatic run_bist(input string label);
    logic [39:0] status;
    bit running;

    wait_request_low(label);
    raise_request();
    running = 1'b0;
    status = '0;
    for (int poll = 0; poll < 16; poll++) begin
      read_status(status);
      if (status[0] === 1'b0)
        running = 1'b1;
      else if (running)
        break;
    end
    if (!running)
      report_error($sformatf("%s: no memory BIST run was seen, MBIST_STATUS stayed %h", label, status));
    else if (status[0] !== 1'b1)
      report_error($sformatf("%s: the memory BIST run did not finish", label));
    if (status[1] !== 1'b0)
      report_error($sformatf("%s: MBIST_STATUS reads aborted", label));
    for (int flag = 0; flag < BIST_FLAGS; flag++)
      if (status[2 + flag] !== 1'b0)
        report_error($sformatf("%s: memory BIST fail flag %0d (%s) is set", label, flag, macro_name(flag)));
    $display("%s: MBIST_STATUS %h", label, status);
  endtask

  // case runs

  task automatic wait_outputs(input string label, input real timeout_ns);
    real deadline;
    int packets;

    deadline = $realtime + timeout_ns;
    while (!outputs_complete() && $realtime < deadline)
      core_cycles(20);
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (exact_compare && got_count[engine] < expect_limit[engine])
        report_error($sformatf("%s: engine %0d sent %0d of %0d update packets", label, engine, got_count[engine], expect_limit[engine]));
      if (!exact_compare && got_slides[engine] < expect_slide_limit[engine])
        report_error($sformatf("%s: engine %0d sent updates for %0d of %0d slides", label, engine, got_slides[engine],
                               expect_slide_limit[engine]));
    end

    // a late or surplus packet would arrive here
    core_cycles(400);
    packets = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      packets += got_count[engine];
      if (!exact_compare && got_slides[engine] > expect_slide_limit[engine])
        report_error($sformatf("%s: engine %0d sent updates for %0d slides, expected %0d", label, engine, got_slides[engine],
                               expect_slide_limit[engine]));
      if (got_frame[engine] !== expect_frame[engine])
        report_error($sformatf("%s: engine %0d Pauli frame\n  expected %h\n  observed %h", label, engine, expect_frame[engine],
                               got_frame[engine]));
    end
    $display("%s: %0d update packets checked at %0.1f ns", label, packets, $realtime);
  endtask

  task automatic run_loaded_case(input bit use_gaps, input real timeout_ns);
    restart_outputs();
    expect_rounds(ALL_ROUNDS);
    send_beats(0, stim_count - 1, use_gaps);
    wait_outputs(case_name, timeout_ns);
  endtask

  // first six rounds of the loaded case back to back, one update packet per engine
  task automatic short_case(input string label);
    expect_rounds(6);
    send_beats(0, packet_last[round_packet[5]], 1'b0);
    wait_outputs(label, 20000.0);
  endtask

  // an input reset clears the FIFO, so the parser must have drained it before one
  task automatic wait_caught_up(input int rounds, input string label);
    int needed [ENGINES];
    int slides;
    real deadline;
    bit behind;

    for (int engine = 0; engine < ENGINES; engine++) begin
      slides = 0;
      needed[engine] = 0;
      for (int packet = 0; packet < case_packets[engine]; packet++) begin
        if (slides + int'(case_head[engine][packet][15:8]) > rounds / 3 - 1)
          break;
        slides += int'(case_head[engine][packet][15:8]);
        needed[engine] = packet + 1;
      end
    end
    deadline = $realtime + 20000.0;
    behind = 1'b1;
    while (behind && $realtime < deadline) begin
      behind = 1'b0;
      for (int engine = 0; engine < ENGINES; engine++)
        if (got_count[engine] < needed[engine])
          behind = 1'b1;
      if (behind)
        core_cycles(20);
    end
    if (behind)
      report_error($sformatf("%s: the decoder did not finish the slides of %0d rounds", label, rounds));
    in_cycles(8);
  endtask

  task automatic random_start(input bit decodable);
    collect_on = 1'b0;
    fork
      tap_random_activity();
    join_none
    send_random_traffic(100 + random_below(300), decodable);
    stop_tap_activity();
  endtask

  // workload figures

  function automatic bit slide_at_limit(input int slide);
    int engines_full;
    engines_full = 0;
    for (int line = 0; line < slide_line_count; line++)
      if (int'(slide_lines[line][39:32]) == slide && slide_lines[line][27:24] == 4'd0 && slide_lines[line][15:0] != 16'd0)
        engines_full++;
    return engines_full == ENGINES;
  endfunction

  task automatic report_workload_figures();
    int worst;
    int cycles;
    int slides_before;
    int chosen;
    real first_start_ns;
    real last_end_ns;

    worst = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      slides_before = 0;
      for (int packet = 0; packet < got_count[engine] && packet < MAX_UPDATES; packet++) begin
        for (int slide = slides_before + 1; slide <= slides_before + int'(got_head[engine][packet][15:8]); slide++) begin
          if (3 * slide + 2 < round_count) begin
            cycles = int'($ceil((got_end_ns[engine][packet] - round_end_ns[3 * slide + 2]) / core_period));
            if (cycles > worst)
              worst = cycles;
          end
        end
        slides_before += int'(got_head[engine][packet][15:8]);
      end
    end
    $display("FIGURE slide_cycles %0d", worst);

    chosen = -1;
    for (int slide = 1; chosen < 0 && 3 * slide + 5 < round_count; slide++) begin
      if (slide_at_limit(slide)) begin
        chosen = slide;
        for (int engine = 0; engine < ENGINES; engine++)
          if (got_count[engine] < slide || got_head[engine][slide - 1][15:8] != 8'd1)
            chosen = -1;
      end
    end
    if (chosen < 0) begin
      report_error("no slide in which every engine ran the full iteration limit");
      return;
    end
    first_start_ns = got_start_ns[0][chosen - 1];
    last_end_ns = got_end_ns[0][chosen - 1];
    for (int engine = 1; engine < ENGINES; engine++) begin
      if (got_start_ns[engine][chosen - 1] < first_start_ns)
        first_start_ns = got_start_ns[engine][chosen - 1];
      if (got_end_ns[engine][chosen - 1] > last_end_ns)
        last_end_ns = got_end_ns[engine][chosen - 1];
    end
    $display("power windows taken from slide %0d", chosen);
    if (first_start_ns - 100.0 < round_end_ns[3 * chosen + 2] + 800.0 || round_end_ns[3 * chosen + 5] - 100.0 < last_end_ns + 300.0)
      report_error($sformatf("slide %0d leaves no room for the power windows", chosen));
    $display("FIGURE iterate_start_ns %0.1f", round_end_ns[3 * chosen + 2] + 300.0);
    $display("FIGURE iterate_end_ns %0.1f", first_start_ns - 100.0);
    $display("FIGURE idle_start_ns %0.1f", last_end_ns + 100.0);
    $display("FIGURE idle_end_ns %0.1f", round_end_ns[3 * chosen + 5] - 100.0);
  endtask

  // tests

  task automatic test_workload();
    power_on_reset();
    load_case("sustained_max");
    run_loaded_case(1'b1, 10000.0);
    report_workload_figures();
  endtask

  task automatic test_low_noise();
    power_on_reset();
    load_case("low_noise");
    run_loaded_case(1'b1, 10000.0);
  endtask

  task automatic test_config();
    power_on_reset();
    load_case("config_midslide");
    run_loaded_case(1'b1, 10000.0);
    full_reset();
    load_case("config_stall");
    run_loaded_case(1'b1, 10000.0);
  endtask

  // With norm 0 every message is zero and no posterior moves, so a layer is good exactly when its six
  // checks see even syndrome parity, and the layers issued follow from the stream alone.
  logic [71:0] frozen_syndrome [MAX_ROUNDS];

  function automatic int frozen_layers(input int slide, input int max_iter);
    bit bad [6][12];
    int round;
    bit current;
    bit previous;
    int count;
    int limit;
    int position;
    int row;

    for (position = 0; position < 6; position++)
      for (row = 0; row < 12; row++) begin
        bad[position][row] = 1'b0;
        round = 3 * slide - 3 + position;
        for (int lane = 0; lane < 6; lane++) begin
          current = round >= 0 && frozen_syndrome[round][6 * row + lane];
          previous = position > 0 && round >= 1 && frozen_syndrome[round - 1][6 * row + lane];
          if (current != previous)
            bad[position][row] = 1'b1;
        end
      end

    limit = 72 * max_iter;
    count = 0;
    for (int layer = 0; layer < limit; layer++) begin
      position = layer % 6;
      row = (layer / 6 + 6 * (position % 2)) % 12;
      count = bad[position][row] ? 0 : count + 1;
      if (count == 72)
        return layer + 9 < limit ? layer + 9 : limit;
    end
    return limit;
  endfunction

  // one odd syndrome in row 3 of the newest round of every other slide, lane by lane
  task automatic frozen_stream(input int rounds, input int max_iter);
    int layers;
    logic [1727:0] payload;
    logic [5:0] magnitude;
    bit accepted;
    real accepted_ns;

    case_name = $sformatf("norm_zero_max_iter_%0d", max_iter);
    for (int round = 0; round < rounds; round++)
      frozen_syndrome[round] = '0;
    for (int lane = 0; lane < 6; lane++)
      if (3 * (2 * lane + 1) + 2 < rounds)
        frozen_syndrome[3 * (2 * lane + 1) + 2][6 * 3 + lane] = 1'b1;
    for (int slide = 0; slide < MAX_SLIDES; slide++)
      for (int engine = 0; engine < ENGINES; engine++)
        case_layers[slide][engine] = -1;
    for (int slide = 0; slide < rounds / 3; slide++) begin
      layers = frozen_layers(slide, max_iter);
      for (int engine = 0; engine < ENGINES; engine++)
        case_layers[slide][engine] = layers;
    end

    expect_zero_updates(rounds / 3 - 1);
    restart_outputs();
    send_dummy();
    offer_beat({4'h2, 32'h0, 4'hF, 8'h0, 3'h0, 5'd10, 2'h0, 6'(max_iter)}, 1'b1, 20000, accepted, accepted_ns);
    for (int round = 0; round < rounds && accepted; round++) begin
      for (int check = 0; check < 288; check++) begin
        magnitude = 6'(1 + random_below(31));
        payload[6 * check +: 6] = frozen_syndrome[round][check % 72] ? -magnitude : magnitude;
      end
      idle_in_cycles(40);
      offer_beat({4'h1, 60'h0}, 1'b0, 20000, accepted, accepted_ns);
      for (int beat = 0; beat < (ROUND_BEATS - 1) && accepted; beat++)
        offer_beat(payload[64 * beat +: 64], beat == (ROUND_BEATS - 1) - 1, 20000, accepted, accepted_ns);
      if (accepted)
        log_round(accepted_ns);
    end
    if (!accepted)
      report_error("norm 0 stream: a beat was not taken");
    wait_outputs("norm 0 stream", 20000.0);
  endtask

  task automatic test_directed();
    power_on_reset();
    load_case("early_stop_flip");
    run_loaded_case(1'b1, 10000.0);
    full_reset();
    load_case("boundary_flip");
    run_loaded_case(1'b1, 10000.0);
    full_reset();
    frozen_stream(39, 2);

    // with no layer issued from slide 0 on, every commit is the sign of the data prior
    full_reset();
    frozen_stream(9, 0);
  endtask

  bit pattern_stop = 1'b0;

  task automatic ready_pattern();
    int length;
    int mode;

    // the first stall outlasts two further commits, so that pending updates must compose
    align_core();
    m_axis_tready = 1'b0;
    wait (m_axis_tvalid === 1'b1 || pattern_stop);
    core_cycles(7000);
    while (!pattern_stop) begin
      mode = random_below(3);
      length = mode == 0 ? 100 + random_below(3000) : mode == 1 ? 50 + random_below(400) : 10 + random_below(100);
      m_axis_tready = mode != 0;
      for (int cycle = 0; cycle < length && !pattern_stop; cycle++) begin
        if (mode == 1)
          m_axis_tready = next_random() & 1;
        core_cycles(1);
      end
    end
    m_axis_tready = 1'b1;
  endtask

  task automatic test_backpressure();
    power_on_reset();
    load_case("sustained_max");
    exact_compare = 1'b0;
    restart_outputs();
    expect_rounds(ALL_ROUNDS);
    fork
      ready_pattern();
      begin
        send_beats(0, stim_count - 1, 1'b1);
        wait_outputs("backpressure", 40000.0);
        pattern_stop = 1'b1;
      end
    join
    if (composed_packets == 0)
      report_error("no update packet composed more than one slide");
    $display("backpressure: %0d packets composed several slides", composed_packets);
  endtask

  task automatic test_tap();
    logic [63:0] captured;
    logic [63:0] pattern;
    logic [3:0] other_codes [6];
    bit out_bit;

    power_on_reset();
    load_case("low_noise");
    fork
      begin
        expect_rounds(9);
        send_beats(0, packet_last[round_packet[8]], 1'b0);
        wait_outputs("decoding beside TAP traffic", 20000.0);
      end
      begin
        // IDCODE is the instruction after trst_n
        tap_cycle(1'b0, 1'b0, out_bit);
        tap_scan(1'b0, 64, {32'h0, 32'hA5C3_0F69}, captured, -1, 1'b0);
        if (captured !== {32'hA5C3_0F69, IDCODE})
          report_error($sformatf("IDCODE after trst_n: expected %h, observed %h", {32'hA5C3_0F69, IDCODE}, captured));

        // IR capture, then BYPASS
        tap_scan(1'b1, 8, 64'h00F5, captured, -1, 1'b0);
        if (captured[7:0] !== {4'h5, IR_CAPTURE})
          report_error($sformatf("IR scan of 8 bits: expected %b, observed %b", {4'h5, IR_CAPTURE}, captured[7:0]));
        pattern = {next_random(), next_random()};
        tap_scan(1'b0, 24, pattern, captured, -1, 1'b0);
        if (captured[23:0] !== {pattern[22:0], 1'b0})
          report_error($sformatf("BYPASS: expected %h, observed %h", {pattern[22:0], 1'b0}, captured[23:0]));

        // every unassigned code selects BYPASS
        other_codes = '{4'h0, 4'h2, 4'h7, 4'hA, 4'hC, 4'hE};
        foreach (other_codes[index]) begin
          tap_instruction(other_codes[index]);
          pattern = {next_random(), next_random()};
          tap_scan(1'b0, 12, pattern, captured, -1, 1'b0);
          if (captured[11:0] !== {pattern[10:0], 1'b0})
            report_error($sformatf("code %h: expected BYPASS output %h, observed %h", other_codes[index], {pattern[10:0], 1'b0},
                                   captured[11:0]));
        end

        // IDCODE by instruction, with a pause in the middle of the scan
        tap_instruction(IR_IDCODE);
        tap_scan(1'b0, 32, 64'h0, captured, 13, 1'b0);
        if (captured[31:0] !== IDCODE)
          report_error($sformatf("IDCODE with Pause-DR: expected %h, observed %h", IDCODE, captured[31:0]));

        // Test-Logic-Reset by TMS restores IDCODE
        tap_instruction(IR_BYPASS);
        repeat (5) tap_cycle(1'b1, 1'b0, out_bit);
        check_idcode("IDCODE after five TMS-high cycles");

        // trst_n in the middle of a scan
        tap_instruction(IR_BYPASS);
        tap_cycle(1'b1, 1'b0, out_bit);
        tap_cycle(1'b0, 1'b0, out_bit);
        repeat (9) tap_cycle(1'b0, 1'b1, out_bit);
        tap_reset(2);
        tap_cycle(1'b0, 1'b0, out_bit);
        tap_scan(1'b0, 32, 64'h0, captured, -1, 1'b0);
        if (captured[31:0] !== IDCODE)
          report_error($sformatf("IDCODE after trst_n in Shift-DR: expected %h, observed %h", IDCODE, captured[31:0]));

        // status registers after reset
        check_status("MBIST_STATUS after reset", 1'b1, 1'b1);
        read_request(out_bit);
        if (out_bit !== 1'b0)
          report_error("MBIST_CTRL reads a raised request after reset");

        // Pause-DR in the middle of BYPASS and MBIST_STATUS scans
        tap_instruction(IR_BYPASS);
        pattern = {next_random(), next_random()};
        tap_scan(1'b0, 20, pattern, captured, 6, 1'b0);
        if (captured[19:0] !== {pattern[18:0], 1'b0})
          report_error($sformatf("BYPASS with Pause-DR: expected %h, observed %h", {pattern[18:0], 1'b0}, captured[19:0]));
        tap_instruction(IR_MBIST_STATUS);
        tap_scan(1'b0, 40, 64'h0, captured, 17, 1'b0);
        if (captured[39:0] !== 40'h3)
          report_error($sformatf("MBIST_STATUS with Pause-DR: expected %h, observed %h", 40'h3, captured[39:0]));

        tap_walk(40'h3);
        check_idcode("IDCODE at the end");
      end
    join
  endtask

  // the round packet of the loaded case that a source drops after an input reset
  function automatic int skipped_round();
    logic [15:0] skip_lines [4];
    for (int index = 0; index < 4; index++)
      skip_lines[index] = '1;
    $readmemh({"tests/cases/", case_name, "/skip.hex"}, skip_lines);
    if (skip_lines[0] === '1 || skip_lines[1] !== '1)
      return -1;
    return int'(skip_lines[0]);
  endfunction

  task automatic test_resets();
    int cut;
    int skip;
    int resume;

    power_on_reset();

    // core reset alone in mid-traffic, then the case again from its dummy packet
    load_case("low_noise");
    restart_outputs();
    expect_rounds(ALL_ROUNDS);
    cut = packet_first[round_packet[7]] + 10;
    send_beats(0, cut, 1'b0);
    core_reset(40);
    fork
      send_beats(0, stim_count - 1, 1'b0);
      check_idcode("TAP access after a core reset");
    join
    wait_outputs("low_noise after a core reset", 10000.0);

    // error-free stream after a random start and a core reset
    random_start(1'b1);
    expect_zero_updates(1);
    core_reset(16);
    fork
      begin
        send_dummy();
        send_clean_rounds(6);
      end
      check_idcode("TAP access after a core reset from a random state");
    join
    wait_outputs("error-free rounds after a core reset", 20000.0);

    // input reset alone in the middle of the round that skip_round leaves out
    full_reset();
    load_case("skip_round");
    restart_outputs();
    expect_rounds(ALL_ROUNDS);
    skip = skipped_round();
    if (skip < 0 || skip + 2 >= round_count) begin
      report_error("skip_round: skip.hex names no round packet");
      return;
    end
    send_beats(0, packet_first[round_packet[skip]] - 1, 1'b0);
    wait_caught_up(skip, "ahead of the dropped round");
    send_beats(packet_first[round_packet[skip]], packet_first[round_packet[skip]] + 13, 1'b0);
    input_reset(12);
    fork
      begin
        send_dummy();
        send_beats(packet_last[round_packet[skip]] + 1, packet_first[round_packet[skip + 2]] + 9, 1'b0);
      end
      check_idcode("TAP access after an input reset");
    join

    // trst_n alone in the middle of a round packet
    resume = source_next;
    tap_reset(3);
    fork
      send_beats(resume, stim_count - 1, 1'b0);
      check_idcode("TAP access after trst_n");
    join
    wait_outputs("skip_round", 10000.0);
  endtask

  task automatic test_reset_lengths();
    int round;
    bit accepted;
    real accepted_ns;
    bit out_bit;

    power_on_reset();
    load_case("low_noise");
    restart_outputs();
    expect_rounds(ALL_ROUNDS);

    // input resets of minimum length, swept over the cycles of a FIFO crossing
    send_beats(0, packet_last[round_packet[0]], 1'b0);
    for (int offset = 0; offset < 5; offset++) begin
      round = offset + 1;
      wait_caught_up(round, "ahead of a minimum input reset");
      send_random_traffic(1 + random_below(60), 1'b0);
      offer_beat({4'h3, 60'h0}, 1'b0, 20000, accepted, accepted_ns);
      in_cycles(offset);
      input_reset(8);
      fork
        send_dummy();
        check_idcode("TAP access after a minimum input reset");
      join
      send_beats(packet_last[round_packet[round - 1]] + 1, packet_last[round_packet[round]], 1'b0);
    end

    // trst_n of minimum length after random TAP activity
    for (round = 6; round < 8; round++) begin
      fork
        tap_random_activity();
      join_none
      send_beats(packet_last[round_packet[round - 1]] + 1, packet_first[round_packet[round]] + 14, 1'b0);
      in_cycles(random_below(100));
      stop_tap_activity();
      tap_reset(2);
      fork
        send_beats(source_next, packet_last[round_packet[round]], 1'b0);
        begin
          tap_cycle(1'b0, 1'b0, out_bit);
          check_idcode("IDCODE after a minimum trst_n");
        end
      join
    end
    send_beats(packet_last[round_packet[7]] + 1, stim_count - 1, 1'b0);
    wait_outputs("low_noise with input and TAP resets", 20000.0);

    // core reset of minimum length from a random state
    random_start(1'b1);
    core_reset(16);
    fork
      short_case("short case after a minimum core reset");
      check_idcode("TAP access after a minimum core reset");
    join

    // all three resets at minimum length from a random state
    random_start(1'b1);
    minimum_resets();
    fork
      short_case("short case after minimum resets together");
      check_idcode("TAP access after minimum resets together");
    join

    // core reset, or all three, swept over the cycles of a FIFO crossing
    for (int offset = 0; offset < 16; offset++) begin
      offer_beat(DUMMY_BEAT, 1'b1, 20000, accepted, accepted_ns);
      align_core();
      core_cycles(offset);
      if (offset % 4 == 3)
        minimum_resets();
      else
        core_reset(16);
      short_case($sformatf("short case after a reset %0d core cycles into a FIFO crossing", offset));
    end
  endtask

  task automatic test_bist();
    int taken;
    int cut;
    bit accepted;
    real accepted_ns;
    int offsets [6];
    real update_ns;
    string label;

    power_on_reset();
    load_case("low_noise");
    short_case("decoding ahead of memory BIST");
    run_bist("first memory BIST run");

    // the input FIFO is held from the start of a run until the next core reset
    taken = 0;
    accepted = 1'b1;
    while (accepted && taken < 40) begin
      offer_beat(DUMMY_BEAT, 1'b1, 50, accepted, accepted_ns);
      taken += int'(accepted);
    end
    if (taken != 0)
      report_error($sformatf("%0d beats were taken after memory BIST, expected none before a core reset", taken));

    // trst_n or an input reset alone starts no run
    tap_reset(2);
    check_status("MBIST_STATUS after trst_n alone", 1'b1, 1'b0);
    input_reset(8);
    check_status("MBIST_STATUS after an input reset alone", 1'b1, 1'b0);
    check_idcode("IDCODE after memory BIST");

    // a core reset alone restarts decoding, and the other resets alone leave it running
    core_reset(16);
    expect_rounds(9);
    cut = packet_first[round_packet[3]] + 12;
    fork
      check_status("MBIST_STATUS after a core reset", 1'b1, 1'b1);
      send_beats(0, cut, 1'b0);
    join
    tap_reset(2);
    fork
      check_status("MBIST_STATUS after trst_n in mid-traffic", 1'b1, 1'b1);
      send_beats(cut + 1, packet_last[round_packet[5]], 1'b0);
    join
    wait_caught_up(6, "ahead of an input reset after memory BIST");
    input_reset(8);
    fork
      check_status("MBIST_STATUS after an input reset in mid-traffic", 1'b1, 1'b1);
      begin
        send_dummy();
        send_beats(packet_last[round_packet[5]] + 1, packet_last[round_packet[8]], 1'b0);
      end
    join
    wait_outputs("decoding after memory BIST and a core reset", 20000.0);

    // a request raised while the core is in reset is acknowledged without a run
    align_core();
    collect_on = 1'b0;
    rst_core_n = 1'b0;
    raise_request();
    core_cycles(64);
    rst_core_n = 1'b1;
    restart_outputs();
    collect_on = 1'b1;
    wait_request_low("request raised during a core reset");
    check_status("MBIST_STATUS after a request raised during a core reset", 1'b1, 1'b1);

    // a core reset close to the rise of the request, before or after its acknowledge
    offsets = '{0, 8, 11, 14, 21, 24};
    foreach (offsets[index]) begin
      fork
        raise_request();
        begin
          @(update_dr_entered);
          update_ns = $realtime;
          #(offsets[index]);
          core_reset(16);
          label = $sformatf("core reset from %0.1f to %0.1f ns after the tck edge into Update-DR", core_low_start_ns - update_ns,
                            $realtime - update_ns);
        end
      join
      wait_request_low(label);
      check_status({"MBIST_STATUS after a ", label}, 1'b1, 1'b1);
    end

    run_bist("memory BIST run after the aborted requests");
    core_reset(16);
    short_case("decoding after the last memory BIST run");
  endtask

  // clk_in edges from a fall of rst_in_n until s_axis_tready is low, and from its rise until it is high
  task automatic input_reset_edges(output int assert_edges, output int release_edges);
    int waited;

    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < 400) begin
      in_cycles(1);
      waited++;
    end
    if (s_axis_tready !== 1'b1)
      report_error("s_axis_tready did not rise ahead of the input reset");

    align_in();
    rst_in_n = 1'b0;
    assert_edges = -1;
    #0.5;
    if (s_axis_tready === 1'b0)
      assert_edges = 0;
    for (int edges = 1; edges <= 12; edges++) begin
      @(posedge clk_in);
      #1.0;
      if (assert_edges < 0 && s_axis_tready === 1'b0)
        assert_edges = edges;
    end

    rst_in_n = 1'b1;
    release_edges = -1;
    for (int edges = 1; edges <= 400 && release_edges < 0; edges++) begin
      @(posedge clk_in);
      #1.0;
      if (s_axis_tready === 1'b1)
        release_edges = edges;
    end
  endtask

  // clk_core edges from a fall of rst_core_n until m_axis_tvalid is low, with an update packet held by m_axis_tready
  task automatic core_reset_edges(output int assert_edges);
    int waited;

    expect_rounds(6);
    m_axis_tready = 1'b0;
    send_beats(0, packet_last[round_packet[5]], 1'b0);
    waited = 0;
    while (m_axis_tvalid !== 1'b1 && waited < 5000) begin
      core_cycles(1);
      waited++;
    end
    if (m_axis_tvalid !== 1'b1)
      report_error("no update packet came ahead of the core reset");

    align_core();
    collect_on = 1'b0;
    segment_timed = 1'b0;
    rst_core_n = 1'b0;
    assert_edges = -1;
    #(0.1 * core_period);
    if (m_axis_tvalid === 1'b0)
      assert_edges = 0;
    for (int edges = 1; edges <= 20; edges++) begin
      @(posedge clk_core);
      #(0.2 * core_period);
      if (assert_edges < 0 && m_axis_tvalid === 1'b0)
        assert_edges = edges;
    end
    rst_core_n = 1'b1;
    m_axis_tready = 1'b1;
    restart_outputs();
    collect_on = 1'b1;
  endtask

  // Test mode takes each reset from its pin, so the two synchronizer edges drop out of every reset
  // path and decoding is otherwise unchanged.
  task automatic test_test_mode();
    int in_assert [2];
    int in_release [2];
    int core_assert [2];

    power_on_reset();
    load_case("low_noise");
    for (int mode = 0; mode < 2; mode++) begin
      core_reset_edges(core_assert[mode]);
      input_reset_edges(in_assert[mode], in_release[mode]);
      $display("test_mode %0d: m_axis_tvalid low %0d clk_core edges into rst_core_n, s_axis_tready low %0d clk_in edges into rst_in_n and high %0d after it",
               mode, core_assert[mode], in_assert[mode], in_release[mode]);

      // the mode changes only while every reset is held
      if (mode == 0) begin
        fork
          begin
            align_core();
            collect_on = 1'b0;
            rst_core_n = 1'b0;
          end
          begin
            align_in();
            rst_in_n = 1'b0;
          end
          begin
            align_tck_low();
            trst_n = 1'b0;
          end
        join
        core_cycles(40);
        test_mode = 1'b1;
        core_cycles(40);
        tap_state = TEST_LOGIC_RESET;
        tap_ir = IR_IDCODE;
        power_on_reset();
      end
    end

    if (in_assert[1] < 0 || in_assert[1] > 1 || core_assert[1] < 0 || core_assert[1] > 1)
      report_error("test_mode: a reset took more than one clock edge from its pin");
    if (in_assert[0] != in_assert[1] + 2)
      report_error($sformatf("s_axis_tready fell %0d clk_in edges into rst_in_n, %0d in test_mode, expected two more", in_assert[0],
                             in_assert[1]));
    if (core_assert[0] != core_assert[1] + 2)
      report_error($sformatf("m_axis_tvalid fell %0d clk_core edges into rst_core_n, %0d in test_mode, expected two more",
                             core_assert[0], core_assert[1]));
    if (in_release[0] < 0 || in_release[0] != in_release[1] + 2)
      report_error($sformatf("s_axis_tready rose %0d clk_in edges after rst_in_n, %0d in test_mode, expected two more",
                             in_release[0], in_release[1]));

    // decoding in test mode
    fork
      run_loaded_case(1'b1, 10000.0);
      check_idcode("IDCODE in test_mode");
    join

    // resets of minimum length from a random state
    random_start(1'b1);
    minimum_resets();
    fork
      short_case("short case after minimum resets in test_mode");
      check_idcode("TAP access after minimum resets in test_mode");
    join
    random_start(1'b1);
    core_reset(16);
    short_case("short case after a minimum core reset in test_mode");
  endtask

  // sequencer and watchdog

  task automatic finish_run();
    close_segment();
    check_slide_timing();
    errors += tdo_violations;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed) && seed != 0)
      random_state = seed;
    case (test_name)
      "workload":     watchdog_ns = 80000.0;
      "low_noise":    watchdog_ns = 60000.0;
      "config":       watchdog_ns = 100000.0;
      "backpressure": watchdog_ns = 120000.0;
      "resets":       watchdog_ns = 100000.0;
      "reset_length": watchdog_ns = 150000.0;
      "tap":          watchdog_ns = 80000.0;
      "test_mode":    watchdog_ns = 80000.0;
      "bist":         watchdog_ns = 100000.0;
      "directed":     watchdog_ns = 100000.0;
      default:        watchdog_ns = 1000.0;
    endcase
    $display("test %s, core period %0.3f ns", test_name, core_period);
    case (test_name)
      "workload":     test_workload();
      "low_noise":    test_low_noise();
      "config":       test_config();
      "backpressure": test_backpressure();
      "resets":       test_resets();
      "reset_length": test_reset_lengths();
      "tap":          test_tap();
      "bist":         test_bist();
      "directed":     test_directed();
      "test_mode":    test_test_mode();
      default:        report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #1.0;
    #(watchdog_ns);
    report_error($sformatf("watchdog: test %s did not finish within %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
