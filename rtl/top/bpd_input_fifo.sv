module bpd_input_fifo (
  input  logic        clk_in,
  input  logic        rst_in_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last,
  input  logic        beat_ready,
  input  logic        halt,
  output logic        core_hold
);

  logic [64:0] entries [16];

  // input side
  logic       in_reset_flag;
  logic       in_ack;
  logic [1:0] core_flags_sync;
  logic       core_reset_seen;
  logic       core_ack_seen;
  logic       in_hold;
  logic [4:0] write_bin;
  logic [4:0] write_gray;
  logic [4:0] read_gray_sync;
  logic [4:0] read_bin_sync;
  logic       write_enable;
  logic [4:0] write_bin_next;
  logic [4:0] write_level;
  logic       tready_q;

  // core side
  logic       core_reset_flag;
  logic       core_ack;
  logic [1:0] in_flags_sync;
  logic       in_reset_seen;
  logic       in_ack_seen;
  logic [4:0] read_bin;
  logic [4:0] read_gray;
  logic [4:0] read_bin_next;
  logic [4:0] write_gray_sync;
  logic       empty;
  logic       read_enable;
  logic       beat_valid_q;
  logic [64:0] beat_q;

  bpd_sync #(
    .WIDTH(2)
  ) u_sync_core_flags (
    .clk(clk_in),
    .d  ({core_reset_flag, core_ack}),
    .q  (core_flags_sync)
  );

  bpd_sync #(
    .WIDTH(5)
  ) u_sync_read_pointer (
    .clk(clk_in),
    .d  (read_gray),
    .q  (read_gray_sync)
  );

  assign core_reset_seen = core_flags_sync[1];
  assign core_ack_seen   = core_flags_sync[0];

  // pointers stay at zero until the reset handshakes of both sides have completed
  assign in_hold = in_reset_flag | in_ack | core_reset_seen | core_ack_seen;

  assign read_bin_sync[4] = read_gray_sync[4];
  assign read_bin_sync[3] = read_bin_sync[4] ^ read_gray_sync[3];
  assign read_bin_sync[2] = read_bin_sync[3] ^ read_gray_sync[2];
  assign read_bin_sync[1] = read_bin_sync[2] ^ read_gray_sync[1];
  assign read_bin_sync[0] = read_bin_sync[1] ^ read_gray_sync[0];

  assign write_enable   = s_axis_tvalid & s_axis_tready;
  assign write_bin_next = write_bin + {4'd0, write_enable};
  assign write_level    = write_bin_next - read_bin_sync;

  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      in_reset_flag <= 1'b1;
      in_ack        <= 1'b0;
      write_bin     <= 5'd0;
      write_gray    <= 5'd0;
      tready_q      <= 1'b0;
    end else begin
      if (core_ack_seen) begin
        in_reset_flag <= 1'b0;
      end
      in_ack <= core_reset_seen;

      if (in_hold) begin
        write_bin  <= 5'd0;
        write_gray <= 5'd0;
        tready_q   <= 1'b0;
      end else begin
        write_bin  <= write_bin_next;
        write_gray <= write_bin_next ^ (write_bin_next >> 1);
        tready_q   <= write_level != 5'd16;
      end
    end
  end

  always_ff @(posedge clk_in) begin
    if (write_enable) begin
      entries[write_bin[3:0]] <= {s_axis_tlast, s_axis_tdata};
    end
  end

  // tready_q clears only at the first edge of a reset, so the reset itself also masks the port
  assign s_axis_tready = tready_q & rst_in_n;

  bpd_sync #(
    .WIDTH(2)
  ) u_sync_in_flags (
    .clk(clk_core),
    .d  ({in_reset_flag, in_ack}),
    .q  (in_flags_sync)
  );

  bpd_sync #(
    .WIDTH(5)
  ) u_sync_write_pointer (
    .clk(clk_core),
    .d  (write_gray),
    .q  (write_gray_sync)
  );

  assign in_reset_seen = in_flags_sync[1];
  assign in_ack_seen   = in_flags_sync[0];

  assign core_hold = core_reset_flag | core_ack | in_reset_seen | in_ack_seen;

  assign empty         = read_gray == write_gray_sync;
  assign read_bin_next = read_bin + 5'd1;
  assign read_enable   = ~empty & ~core_hold & (~beat_valid_q | beat_ready);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_flag <= 1'b1;
      core_ack        <= 1'b0;
      read_bin        <= 5'd0;
      read_gray       <= 5'd0;
      beat_valid_q    <= 1'b0;
    end else begin
      // a memory BIST run holds the input side as a core reset would, so no beat is taken
      // while decoding is halted
      if (halt) begin
        core_reset_flag <= 1'b1;
      end else if (in_ack_seen) begin
        core_reset_flag <= 1'b0;
      end
      core_ack <= in_reset_seen;

      if (core_hold) begin
        read_bin     <= 5'd0;
        read_gray    <= 5'd0;
        beat_valid_q <= 1'b0;
      end else if (read_enable) begin
        read_bin     <= read_bin_next;
        read_gray    <= read_bin_next ^ (read_bin_next >> 1);
        beat_valid_q <= 1'b1;
      end else if (beat_ready) begin
        beat_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_enable) begin
      beat_q <= entries[read_bin[3:0]];
    end
  end

  // the pointer bits and the reset flag of the input side can resolve one cycle apart, so a
  // beat read in the cycle before the hold is seen is dropped here
  assign beat_valid = beat_valid_q & ~core_hold;
  assign beat_data  = beat_q[63:0];
  assign beat_last  = beat_q[64];

endmodule
