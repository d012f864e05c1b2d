module bpd_window_load (
  input  logic        clock,
  input  logic        reset,
  input  logic        halt,
  input  logic        bist_mode,
  input  logic        win_valid,
  input  logic [35:0] win_data,
  input  logic        win_last,
  output logic        win_ready,
  input  logic        init_active,
  input  logic        idle,
  input  logic        load_active,
  input  logic        first_slide,
  input  logic [3:0]  base_slot,
  output logic        window_transfer,
  output logic        init_done,
  output logic        load_done,
  output logic        prior_request,
  output logic [3:0]  prior_slot,
  output logic [3:0]  prior_row,
  output logic        syndrome_request,
  output logic        syndrome_in_bank6,
  output logic [5:0]  syndrome_address,
  output logic [59:0] syndrome_word
);

  logic        words_complete;
  logic        next_words_complete;
  logic        word_valid;
  logic        word_last;
  logic [35:0] word;
  logic        words_written;
  logic [3:0]  word_slot;
  logic [3:0]  word_row;
  logic [5:0]  init_count;
  logic [3:0]  init_slot;
  logic [3:0]  init_row;
  logic [2:0]  prior_rounds_left;
  logic        prior_written;
  logic [3:0]  new_round_slot;
  logic [3:0]  syndrome_slot;
  logic [3:0]  syndrome_row;

  // port handshake, ready drops after the last word
  assign window_transfer = win_valid & win_ready;
  assign next_words_complete = (window_transfer & win_last) | (words_complete & ~idle);

  always_ff @(posedge clock) begin
    if (reset) begin
      words_complete <= 1'b0;
      win_ready <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      words_complete <= next_words_complete;
      win_ready <= ~bist_mode & ~halt & (idle | load_active) & ~next_words_complete;
      word_valid <= window_transfer;
    end
  end

  always_ff @(posedge clock) begin
    word <= win_data;
    word_last <= win_last;
  end

  // slot of the first new round
  assign new_round_slot = (base_slot >= 4'd7) ? base_slot - 4'd7 : base_slot + 4'd3;

  // syndrome rows of the new rounds, in arrival order
  always_ff @(posedge clock) begin
    if (reset || idle) begin
      word_slot <= new_round_slot;
      word_row <= '0;
      words_written <= 1'b0;
    end else if (word_valid) begin
      if (word_row == 4'd11) begin
        word_row <= '0;
        word_slot <= next_slot(word_slot);
      end else begin
        word_row <= word_row + 4'd1;
      end
      words_written <= word_last;
    end
  end

  // rounds -3 to -1 after reset, syndrome known zero
  always_ff @(posedge clock) begin
    if (reset) begin
      init_count <= '0;
      init_slot <= 4'd7;
      init_row <= '0;
    end else if (init_active && !halt && !init_done) begin
      init_count <= init_count + 6'd1;
      if (init_row == 4'd11) begin
        init_row <= '0;
        init_slot <= next_slot(init_slot);
      end else begin
        init_row <= init_row + 4'd1;
      end
    end
  end

  assign init_done = init_count == 6'd36;

  assign syndrome_request = (init_active & ~halt & ~init_done) | word_valid;
  assign syndrome_slot = init_active ? init_slot : word_slot;
  assign syndrome_row = init_active ? init_row : word_row;
  assign syndrome_in_bank6 = syndrome_slot[0];
  assign syndrome_address = 6'({syndrome_slot[3:1], 3'b000} + {syndrome_slot[3:1], 2'b00} + {2'b00, syndrome_row});

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      if (init_active) begin
        syndrome_word[10 * lane +: 10] = 10'h1ff;
      end else begin
        syndrome_word[10 * lane +: 10] = {{4{word[6 * lane + 5]}}, word[6 * lane +: 6]};
      end
    end
  end

  // data priors and cleared messages, rounds -3 to -1 included on the first slide
  always_ff @(posedge clock) begin
    if (reset || idle) begin
      prior_slot <= first_slide ? base_slot : new_round_slot;
      prior_row <= '0;
      prior_rounds_left <= first_slide ? 3'd6 : 3'd3;
      prior_written <= 1'b0;
    end else if (prior_request) begin
      if (prior_row == 4'd11) begin
        prior_row <= '0;
        prior_slot <= next_slot(prior_slot);
        prior_rounds_left <= prior_rounds_left - 3'd1;
        prior_written <= prior_rounds_left == 3'd1;
      end else begin
        prior_row <= prior_row + 4'd1;
      end
    end
  end

  assign prior_request = load_active & ~halt & (prior_rounds_left != 3'd0);
  assign load_done = words_written & prior_written;

  function automatic logic [3:0] next_slot(input logic [3:0] slot);
    next_slot = (slot == 4'd9) ? 4'd0 : slot + 4'd1;
  endfunction

endmodule
