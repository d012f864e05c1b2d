module bpd_packet_parser (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  output logic        beat_ready,
  input  logic        resync,
  input  logic        halt,

  input  logic [1:0]  half_full,
  output logic        write_valid,
  output logic        write_half,
  output logic [7:0]  write_addr,
  output logic [35:0] write_data,
  output logic        fill_done,
  output logic        fill_done_half,

  output logic [5:0]  snapshot_max_iter [2],
  output logic [4:0]  snapshot_data_prior [2],
  output logic [3:0]  snapshot_norm [2],
  output logic [3:0]  snapshot_enable [2]
);

  localparam logic [3:0] TYPE_ROUND  = 4'h1;
  localparam logic [3:0] TYPE_CONFIG = 4'h2;
  localparam logic [4:0] LAST_PAYLOAD_BEAT = 5'd27;
  localparam logic [5:0] WORDS_PER_ROUND = 6'd48;

  localparam logic [1:0] DISCARD   = 2'd0;
  localparam logic [1:0] HEADER    = 2'd1;
  localparam logic [1:0] ROUND     = 2'd2;
  localparam logic [1:0] ROUND_END = 2'd3;

  logic [1:0]    state;
  logic [4:0]    payload_beat;
  logic          fill_half;
  logic [1:0]    fill_round;
  logic [7:0]    round_base;

  logic [99:0]   unpack_bits;
  logic [6:0]    unpack_count;
  logic [5:0]    word_count;
  logic [7:0]    word_addr;

  logic [5:0]    shadow_max_iter;
  logic [4:0]    shadow_data_prior;
  logic [3:0]    shadow_norm;
  logic [3:0]    shadow_enable;

  logic          take;
  logic [3:0]    beat_type;
  logic          emit;
  logic [6:0]    count_after_emit;
  logic [99:0]   bits_after_emit;
  logic [99:0]   beat_placed;
  logic          room;
  logic          round_complete;

  assign beat_type = beat_data[63:60];

  // unpacking
  assign emit             = (state == ROUND || state == ROUND_END) && unpack_count >= 7'd36;
  assign count_after_emit = emit ? unpack_count - 7'd36 : unpack_count;
  assign bits_after_emit  = emit ? unpack_bits >> 36 : unpack_bits;
  assign beat_placed      = {36'd0, beat_data} << count_after_emit;
  assign room             = count_after_emit <= 7'd36;
  assign round_complete   = state == ROUND_END && word_count == WORDS_PER_ROUND;

  always_comb begin
    beat_ready = 1'b0;
    if (!halt && !half_full[fill_half]) begin
      case (state)
        ROUND:     beat_ready = room;
        ROUND_END: beat_ready = 1'b0;
        default:   beat_ready = 1'b1;
      endcase
    end
  end

  assign take = beat_valid & beat_ready;

  // packet framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= DISCARD;
      payload_beat <= 5'd0;
      fill_half    <= 1'b0;
      fill_round   <= 2'd0;
      round_base   <= 8'd0;
    end else if (resync && state != ROUND_END) begin
      state <= DISCARD;
    end else begin
      case (state)
        DISCARD: begin
          if (take && beat_last) begin
            state <= HEADER;
          end
        end

        HEADER: begin
          if (take && !beat_last) begin
            if (beat_type == TYPE_ROUND) begin
              state        <= ROUND;
              payload_beat <= 5'd1;
            end else begin
              state <= DISCARD;
            end
          end
        end

        ROUND: begin
          if (take) begin
            if (beat_last) begin
              state <= payload_beat == LAST_PAYLOAD_BEAT ? ROUND_END : HEADER;
            end else if (payload_beat == LAST_PAYLOAD_BEAT) begin
              state <= DISCARD;
            end
            payload_beat <= payload_beat + 5'd1;
          end
        end

        ROUND_END: begin
          if (round_complete) begin
            state <= HEADER;
            if (fill_round == 2'd2) begin
              fill_round <= 2'd0;
              round_base <= 8'd0;
              fill_half  <= ~fill_half;
            end else begin
              fill_round <= fill_round + 2'd1;
              round_base <= round_base + 8'd48;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done      <= 1'b0;
      fill_done_half <= 1'b0;
    end else begin
      fill_done      <= round_complete && fill_round == 2'd2;
      fill_done_half <= fill_half;
    end
  end

  // a dropped round leaves its words in the buffer, and the next round overwrites them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpack_count <= 7'd0;
      word_count   <= 6'd0;
      word_addr    <= 8'd0;
    end else if (resync && state != ROUND_END) begin
      unpack_count <= 7'd0;
    end else if (state == HEADER && take) begin
      unpack_count <= 7'd0;
      word_count   <= 6'd0;
      word_addr    <= round_base;
    end else if (state == ROUND && take && beat_last && payload_beat != LAST_PAYLOAD_BEAT) begin
      unpack_count <= 7'd0;
    end else if (state == ROUND && take && !beat_last && payload_beat == LAST_PAYLOAD_BEAT) begin
      unpack_count <= 7'd0;
    end else begin
      if (state == ROUND && take) begin
        unpack_count <= count_after_emit + 7'd64;
      end else begin
        unpack_count <= count_after_emit;
      end
      if (emit) begin
        word_count <= word_count + 6'd1;
        word_addr  <= word_addr + 8'd1;
      end
    end
  end

  // bits above the count must be zero for the merge, so every round starts from a cleared register
  always_ff @(posedge clk) begin
    if (state == HEADER && take) begin
      unpack_bits <= '0;
    end else if (state == ROUND && take) begin
      unpack_bits <= bits_after_emit | beat_placed;
    end else if (emit) begin
      unpack_bits <= bits_after_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      write_half <= fill_half;
      write_addr <= word_addr;
      write_data <= unpack_bits[35:0];
    end
  end

  // configuration shadow and per-half snapshots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_max_iter   <= 6'd24;
      shadow_data_prior <= 5'd10;
      shadow_norm       <= 4'd12;
      shadow_enable     <= 4'b1111;
    end else if (state == HEADER && take && beat_last && beat_type == TYPE_CONFIG) begin
      shadow_max_iter   <= beat_data[5:0];
      shadow_data_prior <= beat_data[12:8];
      shadow_norm       <= beat_data[19:16];
      shadow_enable     <= beat_data[27:24];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int half = 0; half < 2; half++) begin
        snapshot_max_iter[half]   <= 6'd24;
        snapshot_data_prior[half] <= 5'd10;
        snapshot_norm[half]       <= 4'd12;
        snapshot_enable[half]     <= 4'b1111;
      end
    end else if (state == HEADER && take && !beat_last && beat_type == TYPE_ROUND && fill_round == 2'd0) begin
      snapshot_max_iter[fill_half]   <= shadow_max_iter;
      snapshot_data_prior[fill_half] <= shadow_data_prior;
      snapshot_norm[fill_half]       <= shadow_norm;
      snapshot_enable[fill_half]     <= shadow_enable;
    end
  end

endmodule
