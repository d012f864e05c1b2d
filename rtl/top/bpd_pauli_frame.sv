module bpd_pauli_frame (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  cmt_valid,
  input  logic [3:0]  cmt_last,
  input  logic [11:0] cmt_data [4],
  output logic        cmt_ready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam logic [3:0] TYPE_FRAME = 4'h5;

  logic [3:0]   beat_valid;
  logic [3:0]   beat_last;
  logic [11:0]  beat_data [4];
  logic [3:0]   beat_index [4];
  logic [143:0] pending [4];
  logic [7:0]   slide_count [4];
  logic [3:0]   commit_open;
  logic [3:0]   candidate;

  logic         packet_active;
  logic [2:0]   packet_beat;
  logic [1:0]   packet_engine;
  logic [7:0]   packet_count;
  logic [143:0] packet_bits;
  logic [1:0]   probe [4];
  logic [1:0]   next_engine;
  logic         next_found;
  logic         packet_start;
  logic         output_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmt_ready <= 1'b0;
    end else begin
      cmt_ready <= 1'b1;
    end
  end

  // commit beat capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 4'd0;
      beat_last  <= 4'd0;
    end else begin
      beat_valid <= cmt_valid & {4{cmt_ready}};
      beat_last  <= cmt_last & cmt_valid & {4{cmt_ready}};
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (cmt_valid[engine] && cmt_ready) begin
        beat_data[engine] <= cmt_data[engine];
      end
    end
  end

  // a packet for an engine may start only between its commits
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      commit_open[engine] = beat_valid[engine] || beat_index[engine] != 4'd0;
      candidate[engine]   = slide_count[engine] != 8'd0 && !commit_open[engine];
    end
  end

  // round robin from the engine after the last one served
  assign probe[0] = packet_engine + 2'd1;
  assign probe[1] = packet_engine + 2'd2;
  assign probe[2] = packet_engine + 2'd3;
  assign probe[3] = packet_engine;

  always_comb begin
    next_engine = packet_engine;
    next_found  = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      if (candidate[probe[step]]) begin
        next_engine = probe[step];
        next_found  = 1'b1;
      end
    end
  end

  assign packet_start = !packet_active && next_found;

  // pending updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int engine = 0; engine < 4; engine++) begin
        beat_index[engine]  <= 4'd0;
        pending[engine]     <= '0;
        slide_count[engine] <= 8'd0;
      end
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        if (packet_start && next_engine == engine[1:0]) begin
          pending[engine]     <= '0;
          slide_count[engine] <= 8'd0;
        end else if (beat_valid[engine]) begin
          for (int row = 0; row < 12; row++) begin
            if (beat_index[engine] == row[3:0]) begin
              pending[engine][6*row +: 6]      <= pending[engine][6*row +: 6] ^ beat_data[engine][5:0];
              pending[engine][72 + 6*row +: 6] <= pending[engine][72 + 6*row +: 6] ^ beat_data[engine][11:6];
            end
          end
          if (beat_last[engine] && slide_count[engine] != 8'd255) begin
            slide_count[engine] <= slide_count[engine] + 8'd1;
          end
        end

        if (beat_valid[engine]) begin
          beat_index[engine] <= beat_last[engine] ? 4'd0 : beat_index[engine] + 4'd1;
        end
      end
    end
  end

  // packet snapshot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      packet_beat   <= 3'd0;
      packet_engine <= 2'd3;
      packet_count  <= 8'd0;
    end else if (packet_start) begin
      packet_active <= 1'b1;
      packet_beat   <= 3'd0;
      packet_engine <= next_engine;
      packet_count  <= slide_count[next_engine];
    end else if (output_load) begin
      packet_beat <= packet_beat + 3'd1;
      if (packet_beat == 3'd5) begin
        packet_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_start) begin
      packet_bits <= pending[next_engine];
    end else if (output_load && packet_beat != 3'd0) begin
      packet_bits <= packet_bits >> 32;
    end
  end

  // output register
  assign output_load = packet_active && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else if (output_load) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast  <= packet_beat == 3'd5;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tdata <= 32'd0;
    end else if (output_load) begin
      if (packet_beat == 3'd0) begin
        m_axis_tdata <= {TYPE_FRAME, 12'd0, packet_count, 6'd0, packet_engine};
      end else begin
        m_axis_tdata <= packet_bits[31:0];
      end
    end
  end

endmodule
