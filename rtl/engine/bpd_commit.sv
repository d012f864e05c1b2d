module bpd_commit (
  input  logic        clock,
  input  logic        gated_clock,
  input  logic        reset,
  input  logic        halt,
  input  logic        check_type,
  input  logic        start,
  input  logic [3:0]  base_slot,
  output logic        read_request,
  output logic [3:0]  read_slot,
  output logic [3:0]  read_row,
  input  logic        data_valid,
  input  logic [5:0]  d_sign,
  input  logic [5:0]  t_sign,
  input  logic        cmt_ready,
  output logic        cmt_valid,
  output logic [11:0] cmt_data,
  output logic        cmt_last,
  output logic [71:0] boundary,
  output logic        done
);

  logic         reading;
  logic [1:0]   read_round;
  logic [5:0]   received;
  logic         sending;
  logic [3:0]   beats_loaded;
  logic         load_beat;
  logic [11:0]  row_bits;
  logic [143:0] commit_word;
  logic [71:0]  check_parity;

  // read T(k) and D(k) of the three oldest rounds
  assign read_request = reading & ~halt;

  always_ff @(posedge clock) begin
    if (reset) begin
      reading <= 1'b0;
      read_round <= '0;
      read_row <= '0;
      read_slot <= '0;
    end else if (start) begin
      reading <= 1'b1;
      read_round <= '0;
      read_row <= '0;
      read_slot <= base_slot;
    end else if (read_request) begin
      if (read_row == 4'd11) begin
        read_row <= '0;
        read_slot <= (read_slot == 4'd9) ? 4'd0 : read_slot + 4'd1;
        read_round <= read_round + 2'd1;
        if (read_round == 2'd2) begin
          reading <= 1'b0;
        end
      end else begin
        read_row <= read_row + 4'd1;
      end
    end
  end

  // commit word holds row k at [12k+11:12k] as {R(k), L(k)} and turns by one row per read
  assign row_bits = check_type ? {d_sign, t_sign} : {t_sign, d_sign};

  always_ff @(posedge gated_clock) begin
    if (data_valid) begin
      if (received < 6'd12) begin
        commit_word <= {row_bits, commit_word[143:12]};
      end else begin
        commit_word <= {commit_word[11:0] ^ row_bits, commit_word[143:12]};
      end
    end else if (load_beat) begin
      commit_word <= {commit_word[11:0], commit_word[143:12]};
    end
  end

  always_ff @(posedge clock) begin
    if (reset || start || done) begin
      received <= '0;
    end else if (data_valid) begin
      received <= received + 6'd1;
    end
  end

  // twelve beats, held until taken
  assign load_beat = sending & (beats_loaded != 4'd12) & (~cmt_valid | cmt_ready) & ~halt;
  assign done = cmt_valid & cmt_ready & cmt_last;

  always_ff @(posedge clock) begin
    if (reset || start || done) begin
      sending <= 1'b0;
      beats_loaded <= '0;
    end else if (received == 6'd36 && !sending) begin
      sending <= 1'b1;
    end else if (load_beat) begin
      beats_loaded <= beats_loaded + 4'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      cmt_valid <= 1'b0;
      cmt_last <= 1'b0;
      cmt_data <= '0;
    end else if (load_beat) begin
      cmt_valid <= 1'b1;
      cmt_last <= beats_loaded == 4'd11;
      cmt_data <= commit_word[11:0];
    end else if (cmt_ready) begin
      cmt_valid <= 1'b0;
      cmt_last <= 1'b0;
    end
  end

  // boundary update from the commit parity of each check
  always_comb begin
    for (int row = 0; row < 12; row++) begin
      for (int lane = 0; lane < 6; lane++) begin
        if (!check_type) begin
          check_parity[6 * row + lane] = left(row, lane + 1) ^ left(row, lane + 2) ^ left(row + 3, lane) ^ right(row, lane + 3) ^ right(row + 1, lane) ^ right(row + 2, lane);
        end else begin
          check_parity[6 * row + lane] = right(row, lane + 5) ^ right(row, lane + 4) ^ right(row + 9, lane) ^ left(row, lane + 3) ^ left(row + 11, lane) ^ left(row + 10, lane);
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      boundary <= '0;
    end else if (done) begin
      boundary <= boundary ^ check_parity;
    end
  end

  function automatic logic left(input int row, input int lane);
    left = commit_word[12 * (row % 12) + lane % 6];
  endfunction

  function automatic logic right(input int row, input int lane);
    right = commit_word[12 * (row % 12) + 6 + lane % 6];
  endfunction

endmodule
