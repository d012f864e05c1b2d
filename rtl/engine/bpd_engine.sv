module bpd_engine (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        win_valid,
  output logic        win_ready,
  input  logic [35:0] win_data,
  input  logic        win_last,
  output logic        cmt_valid,
  input  logic        cmt_ready,
  output logic [11:0] cmt_data,
  output logic        cmt_last,
  input  logic        cfg_check_type,
  input  logic [5:0]  cfg_max_iter,
  input  logic [4:0]  cfg_data_prior,
  input  logic [3:0]  cfg_norm,
  input  logic        cfg_enable,
  output logic        sts_busy,
  output logic        sts_converged,
  output logic [5:0]  sts_iterations,
  input  logic        bist_mode,
  input  logic        bist_clear,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  output logic [8:0]  bist_fail,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                  reset;
  logic                  gated_clock;
  logic                  clock_enable;
  logic                  check_type;
  logic [5:0]            max_iter;
  logic [4:0]            data_prior;
  logic [3:0]            norm;
  logic                  iterate_enable;
  logic                  bist_mode_q;
  logic                  bist_clear_q;
  logic                  bist_read_q;
  logic                  bist_write_q;
  logic [7:0]            bist_address_q;
  logic                  bist_pattern_q;
  logic                  window_transfer;
  logic                  init_active;
  logic                  idle;
  logic                  load_active;
  logic                  first_slide;
  logic [3:0]            base_slot;
  logic                  slide_start;
  logic                  init_done;
  logic                  load_done;
  logic                  layer_request;
  logic [3:0]            layer_slot;
  logic [2:0]            layer_previous_pair;
  logic [3:0]            layer_row;
  logic                  layer_boundary;
  logic                  commit_start;
  logic                  commit_done;
  logic                  commit_request;
  logic [3:0]            commit_slot;
  logic [3:0]            commit_row;
  logic                  prior_request;
  logic [3:0]            prior_slot;
  logic [3:0]            prior_row;
  logic                  syndrome_request;
  logic                  syndrome_in_bank6;
  logic [5:0]            syndrome_address;
  logic [59:0]           syndrome_word;
  logic [6:0]            bank_read_enable;
  logic [6:0][5:0]       bank_read_address;
  logic [6:0][63:0]      bank_read_data;
  logic [6:0][59:0]      bank_posterior;
  logic                  message_read_enable;
  logic [6:0]            message_read_address;
  logic [63:0]           message_a_read_data;
  logic [63:0]           message_b_read_data;
  logic [6:0]            bank_write_enable;
  logic [6:0][5:0]       bank_write_address;
  logic [6:0][59:0]      bank_write_data;
  logic                  message_write_enable;
  logic [6:0]            message_write_address;
  logic [125:0]          message_write_data;
  logic [8:0]            stage_valid;
  logic [2:0]            select_t3;
  logic [2:0]            select_t4;
  logic [2:0]            select_t5;
  logic                  select_d_in_bank4;
  logic                  select_s_in_bank6;
  logic [3:0]            select_row;
  logic [2:0][5:0]       select_t_address;
  logic                  input_commit;
  logic [2:0]            input_t3;
  logic [2:0]            input_t4;
  logic [2:0]            input_t5;
  logic                  input_boundary;
  logic [6:0]            message_write_tag;
  logic [3:0]            write_slot;
  logic [2:0]            write_previous_pair;
  logic [3:0]            write_row;
  logic                  write_boundary;
  logic [71:0]           boundary;
  logic [2:0]            forward_hit;
  logic [5:0][7:0][9:0]  check_posterior;
  logic [5:0][20:0]      old_message;
  logic [6:0][5:0]       posterior_sign;
  logic [5:0]            commit_d_sign;
  logic [5:0]            commit_t_sign;
  logic [5:0][7:0][10:0] check_difference;
  logic [5:0][20:0]      new_message;
  logic [5:0]            hard_parity;
  logic                  layer_good;
  logic                  stop_now;
  logic                  stopped;
  logic                  converged;

  assign scan_out = '0;

  // port registers
  always_ff @(posedge clk_core) begin
    reset <= ~rst_core_n;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      check_type <= 1'b0;
      max_iter <= '0;
      data_prior <= '0;
      norm <= '0;
      iterate_enable <= 1'b0;
    end else if (idle && window_transfer) begin
      check_type <= cfg_check_type;
      max_iter <= cfg_max_iter;
      data_prior <= cfg_data_prior;
      norm <= cfg_norm;
      iterate_enable <= cfg_enable;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      bist_mode_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_address_q <= '0;
      bist_pattern_q <= 1'b0;
    end else begin
      bist_mode_q <= bist_mode;
      bist_clear_q <= bist_clear;
      bist_read_q <= bist_read;
      bist_write_q <= bist_write;
      bist_address_q <= bist_addr;
      bist_pattern_q <= bist_pattern;
    end
  end

  // root clock gate
  bpd_clock_gate u_clock_gate (
    .clock       (clk_core),
    .enable      (clock_enable),
    .scan_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // schedule and control
  bpd_engine_control u_control (
    .clock               (clk_core),
    .reset               (reset),
    .halt                (bist_mode_q),
    .max_iter            (max_iter),
    .iterate_enable      (iterate_enable),
    .window_transfer     (window_transfer),
    .init_done           (init_done),
    .load_done           (load_done),
    .pipeline_empty      (stage_valid == 9'd0),
    .stop_now            (stop_now),
    .stopped             (stopped),
    .converged           (converged),
    .commit_done         (commit_done),
    .init_active         (init_active),
    .idle                (idle),
    .load_active         (load_active),
    .first_slide         (first_slide),
    .base_slot           (base_slot),
    .slide_start         (slide_start),
    .layer_request       (layer_request),
    .layer_slot          (layer_slot),
    .layer_previous_pair (layer_previous_pair),
    .layer_row           (layer_row),
    .layer_boundary      (layer_boundary),
    .commit_start        (commit_start),
    .clock_enable        (clock_enable),
    .sts_busy            (sts_busy),
    .sts_converged       (sts_converged),
    .sts_iterations      (sts_iterations)
  );

  // window load
  bpd_window_load u_window_load (
    .clock             (clk_core),
    .reset             (reset),
    .halt              (bist_mode_q),
    .bist_mode         (bist_mode),
    .win_valid         (win_valid),
    .win_data          (win_data),
    .win_last          (win_last),
    .win_ready         (win_ready),
    .init_active       (init_active),
    .idle              (idle),
    .load_active       (load_active),
    .first_slide       (first_slide),
    .base_slot         (base_slot),
    .window_transfer   (window_transfer),
    .init_done         (init_done),
    .load_done         (load_done),
    .prior_request     (prior_request),
    .prior_slot        (prior_slot),
    .prior_row         (prior_row),
    .syndrome_request  (syndrome_request),
    .syndrome_in_bank6 (syndrome_in_bank6),
    .syndrome_address  (syndrome_address),
    .syndrome_word     (syndrome_word)
  );

  // layer issue and stage tags
  bpd_layer_issue u_issue (
    .clock                 (gated_clock),
    .reset                 (reset),
    .check_type            (check_type),
    .layer_request         (layer_request),
    .layer_slot            (layer_slot),
    .layer_previous_pair   (layer_previous_pair),
    .layer_row             (layer_row),
    .layer_boundary        (layer_boundary),
    .commit_request        (commit_request),
    .commit_slot           (commit_slot),
    .commit_row            (commit_row),
    .bank_read_enable      (bank_read_enable),
    .bank_read_address     (bank_read_address),
    .message_read_enable   (message_read_enable),
    .message_read_address  (message_read_address),
    .stage_valid           (stage_valid),
    .select_t3             (select_t3),
    .select_t4             (select_t4),
    .select_t5             (select_t5),
    .select_d_in_bank4     (select_d_in_bank4),
    .select_s_in_bank6     (select_s_in_bank6),
    .select_row            (select_row),
    .select_t_address      (select_t_address),
    .input_commit          (input_commit),
    .input_t3              (input_t3),
    .input_t4              (input_t4),
    .input_t5              (input_t5),
    .input_boundary        (input_boundary),
    .message_write_address (message_write_tag),
    .write_slot            (write_slot),
    .write_previous_pair   (write_previous_pair),
    .write_row             (write_row),
    .write_boundary        (write_boundary)
  );

  // memories
  for (genvar bank = 0; bank < 7; bank++) begin : g_bank
    bpd_regfile_64x64 u_bank (
      .clock         (gated_clock),
      .reset         (reset),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (bank_read_address[bank]),
      .read_data     (bank_read_data[bank]),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address[bank]),
      .write_data    ({4'b0000, bank_write_data[bank]}),
      .bist_mode     (bist_mode_q),
      .bist_clear    (bist_clear_q),
      .bist_read     (bist_read_q),
      .bist_write    (bist_write_q),
      .bist_address  (bist_address_q),
      .bist_pattern  (bist_pattern_q),
      .bist_fail     (bist_fail[bank])
    );

    assign bank_posterior[bank] = bank_read_data[bank][59:0];
  end

  bpd_regfile_128x64 u_message_a (
    .clock         (gated_clock),
    .reset         (reset),
    .read_enable   (message_read_enable),
    .read_address  (message_read_address),
    .read_data     (message_a_read_data),
    .write_enable  (message_write_enable),
    .write_address (message_write_address),
    .write_data    ({1'b0, message_write_data[62:0]}),
    .bist_mode     (bist_mode_q),
    .bist_clear    (bist_clear_q),
    .bist_read     (bist_read_q),
    .bist_write    (bist_write_q),
    .bist_address  (bist_address_q),
    .bist_pattern  (bist_pattern_q),
    .bist_fail     (bist_fail[7])
  );

  bpd_regfile_128x64 u_message_b (
    .clock         (gated_clock),
    .reset         (reset),
    .read_enable   (message_read_enable),
    .read_address  (message_read_address),
    .read_data     (message_b_read_data),
    .write_enable  (message_write_enable),
    .write_address (message_write_address),
    .write_data    ({1'b0, message_write_data[125:63]}),
    .bist_mode     (bist_mode_q),
    .bist_clear    (bist_clear_q),
    .bist_read     (bist_read_q),
    .bist_write    (bist_write_q),
    .bist_address  (bist_address_q),
    .bist_pattern  (bist_pattern_q),
    .bist_fail     (bist_fail[8])
  );

  // posterior read, rotation and forwarding
  bpd_posterior_read u_posterior_read (
    .clock               (gated_clock),
    .check_type          (check_type),
    .bank_read_data      (bank_posterior),
    .message_a_read_data (message_a_read_data[62:0]),
    .message_b_read_data (message_b_read_data[62:0]),
    .select_t3           (select_t3),
    .select_t4           (select_t4),
    .select_t5           (select_t5),
    .select_d_in_bank4   (select_d_in_bank4),
    .select_s_in_bank6   (select_s_in_bank6),
    .select_row          (select_row),
    .boundary            (boundary),
    .input_t3            (input_t3),
    .input_t4            (input_t4),
    .input_t5            (input_t5),
    .input_boundary      (input_boundary),
    .forward_hit         (forward_hit),
    .forward_word        (bank_write_data[2:0]),
    .check_posterior     (check_posterior),
    .old_message         (old_message),
    .posterior_sign      (posterior_sign),
    .commit_d_sign       (commit_d_sign),
    .commit_t_sign       (commit_t_sign)
  );

  // check-node units, one per check of the layer
  for (genvar check = 0; check < 6; check++) begin : g_check
    bpd_check_node u_check_node (
      .clock       (gated_clock),
      .norm        (norm),
      .posterior   (check_posterior[check]),
      .old_message (old_message[check]),
      .difference  (check_difference[check]),
      .new_message (new_message[check]),
      .hard_parity (hard_parity[check])
    );
  end

  // write-back
  bpd_writeback u_writeback (
    .clock                 (gated_clock),
    .reset                 (reset),
    .check_type            (check_type),
    .old_message           (old_message),
    .posterior_sign        (posterior_sign),
    .check_difference      (check_difference),
    .new_message           (new_message),
    .hard_parity           (hard_parity),
    .select_valid          (stage_valid[1]),
    .select_t_address      (select_t_address),
    .message_valid         (stage_valid[6]),
    .message_address       (message_write_tag),
    .write_valid           (stage_valid[7]),
    .write_slot            (write_slot),
    .write_previous_pair   (write_previous_pair),
    .write_row             (write_row),
    .write_boundary        (write_boundary),
    .prior_request         (prior_request),
    .prior_slot            (prior_slot),
    .prior_row             (prior_row),
    .data_prior            (data_prior),
    .syndrome_request      (syndrome_request),
    .syndrome_in_bank6     (syndrome_in_bank6),
    .syndrome_address      (syndrome_address),
    .syndrome_word         (syndrome_word),
    .bank_write_enable     (bank_write_enable),
    .bank_write_address    (bank_write_address),
    .bank_write_data       (bank_write_data),
    .message_write_enable  (message_write_enable),
    .message_write_address (message_write_address),
    .message_write_data    (message_write_data),
    .forward_hit           (forward_hit),
    .layer_good            (layer_good)
  );

  // early stop
  bpd_early_stop u_early_stop (
    .clock      (gated_clock),
    .reset      (reset),
    .clear      (slide_start),
    .layer_done (stage_valid[8]),
    .layer_good (layer_good),
    .stop_now   (stop_now),
    .stopped    (stopped),
    .converged  (converged)
  );

  // commit and boundary
  bpd_commit u_commit (
    .clock        (clk_core),
    .gated_clock  (gated_clock),
    .reset        (reset),
    .halt         (bist_mode_q),
    .check_type   (check_type),
    .start        (commit_start),
    .base_slot    (base_slot),
    .read_request (commit_request),
    .read_slot    (commit_slot),
    .read_row     (commit_row),
    .data_valid   (input_commit),
    .d_sign       (commit_d_sign),
    .t_sign       (commit_t_sign),
    .cmt_ready    (cmt_ready),
    .cmt_valid    (cmt_valid),
    .cmt_data     (cmt_data),
    .cmt_last     (cmt_last),
    .boundary     (boundary),
    .done         (commit_done)
  );

endmodule
