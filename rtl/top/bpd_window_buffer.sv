module bpd_window_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        halt,

  input  logic        write_valid,
  input  logic        write_half,
  input  logic [7:0]  write_addr,
  input  logic [35:0] write_data,
  input  logic        fill_done,
  input  logic        fill_done_half,
  output logic [1:0]  half_full,

  input  logic [5:0]  snapshot_max_iter [2],
  input  logic [4:0]  snapshot_data_prior [2],
  input  logic [3:0]  snapshot_norm [2],
  input  logic [3:0]  snapshot_enable [2],

  input  logic [3:0]  win_ready,
  input  logic [3:0]  sts_busy,
  output logic [3:0]  win_valid,
  output logic [3:0]  win_last,
  output logic [35:0] win_data [4],
  output logic [5:0]  cfg_max_iter,
  output logic [4:0]  cfg_data_prior,
  output logic [3:0]  cfg_norm,
  output logic [3:0]  cfg_enable,

  input  logic        bist_mode,
  input  logic        bist_clear,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  output logic [1:0]  bist_fail
);

  localparam logic [7:0] LAST_WORD = 8'd143;

  logic [3:0]  win_ready_q;
  logic [3:0]  sts_busy_q;
  logic [3:0]  engine_loaded;
  logic        engines_idle;

  logic        dist_active;
  logic        dist_half;
  logic [7:0]  dist_word;
  logic [3:0]  dist_row;
  logic [1:0]  dist_engine;
  logic [1:0]  dist_round;
  logic        dist_start;
  logic        dist_end;

  logic        ram_ce [2];
  logic        ram_we [2];
  logic [7:0]  ram_addr [2];
  logic [35:0] ram_wdata [2];
  logic [63:0] ram_rdata [2];

  logic        read_valid1;
  logic        read_half1;
  logic [1:0]  read_engine1;
  logic        read_last1;
  logic        read_valid2;
  logic        read_half2;
  logic [1:0]  read_engine2;
  logic        read_last2;
  logic [35:0] read_word;

  // engine status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_ready_q <= 4'd0;
      sts_busy_q  <= 4'hf;
    end else begin
      win_ready_q <= win_ready;
      sts_busy_q  <= sts_busy;
    end
  end

  // win_ready is seen here one cycle late, so an engine counts as loaded from its last word
  // until its ready has been seen low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_loaded <= 4'd0;
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        if (win_valid[engine] && win_last[engine]) begin
          engine_loaded[engine] <= 1'b1;
        end else if (!win_ready_q[engine]) begin
          engine_loaded[engine] <= 1'b0;
        end
      end
    end
  end

  assign engines_idle = &(win_ready_q & ~sts_busy_q & ~engine_loaded);

  // half state
  assign dist_start = !dist_active && !halt && half_full[dist_half] && engines_idle;
  assign dist_end   = dist_active && dist_word == LAST_WORD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_full <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (fill_done && fill_done_half == half[0]) begin
          half_full[half] <= 1'b1;
        end else if (dist_end && !halt && dist_half == half[0]) begin
          half_full[half] <= 1'b0;
        end
      end
    end
  end

  // distribution
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_active <= 1'b0;
      dist_half   <= 1'b0;
      dist_word   <= 8'd0;
      dist_row    <= 4'd0;
      dist_engine <= 2'd0;
      dist_round  <= 2'd0;
    end else if (halt) begin
      dist_active <= 1'b0;
    end else if (dist_start) begin
      dist_active <= 1'b1;
      dist_word   <= 8'd0;
      dist_row    <= 4'd0;
      dist_engine <= 2'd0;
      dist_round  <= 2'd0;
    end else if (dist_active) begin
      dist_word <= dist_word + 8'd1;
      if (dist_end) begin
        dist_active <= 1'b0;
        dist_half   <= ~dist_half;
      end
      if (dist_row == 4'd11) begin
        dist_row <= 4'd0;
        if (dist_engine == 2'd3) begin
          dist_round <= dist_round + 2'd1;
        end
        dist_engine <= dist_engine + 2'd1;
      end else begin
        dist_row <= dist_row + 4'd1;
      end
    end
  end

  // configuration pins change only when all four engines are idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_max_iter   <= 6'd24;
      cfg_data_prior <= 5'd10;
      cfg_norm       <= 4'd12;
      cfg_enable     <= 4'b1111;
    end else if (dist_start) begin
      cfg_max_iter   <= snapshot_max_iter[dist_half];
      cfg_data_prior <= snapshot_data_prior[dist_half];
      cfg_norm       <= snapshot_norm[dist_half];
      cfg_enable     <= snapshot_enable[dist_half];
    end
  end

  // macro port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int half = 0; half < 2; half++) begin
        ram_ce[half] <= 1'b0;
        ram_we[half] <= 1'b0;
      end
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (dist_active && !halt && dist_half == half[0]) begin
          ram_ce[half] <= 1'b1;
          ram_we[half] <= 1'b0;
        end else if (write_valid && !halt && write_half == half[0]) begin
          ram_ce[half] <= 1'b1;
          ram_we[half] <= 1'b1;
        end else begin
          ram_ce[half] <= 1'b0;
          ram_we[half] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (dist_active && dist_half == half[0]) begin
        ram_addr[half] <= dist_word;
      end else if (write_valid && write_half == half[0]) begin
        ram_addr[half]  <= write_addr;
        ram_wdata[half] <= write_data;
      end
    end
  end

  bpd_ram_256x64 u_window_ram0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (ram_ce[0]),
    .we          (ram_we[0]),
    .addr        (ram_addr[0]),
    .wdata       ({28'd0, ram_wdata[0]}),
    .rdata       (ram_rdata[0]),
    .bist_mode   (bist_mode),
    .bist_clear  (bist_clear),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .bist_fail   (bist_fail[0])
  );

  bpd_ram_256x64 u_window_ram1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (ram_ce[1]),
    .we          (ram_we[1]),
    .addr        (ram_addr[1]),
    .wdata       ({28'd0, ram_wdata[1]}),
    .rdata       (ram_rdata[1]),
    .bist_mode   (bist_mode),
    .bist_clear  (bist_clear),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .bist_fail   (bist_fail[1])
  );

  // read pipeline tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
    end else begin
      read_valid1 <= dist_active & ~halt;
      read_valid2 <= read_valid1 & ~halt;
    end
  end

  always_ff @(posedge clk) begin
    read_half1   <= dist_half;
    read_engine1 <= dist_engine;
    read_last1   <= dist_round == 2'd2 && dist_row == 4'd11;
    read_half2   <= read_half1;
    read_engine2 <= read_engine1;
    read_last2   <= read_last1;
  end

  assign read_word = read_half2 ? ram_rdata[1][35:0] : ram_rdata[0][35:0];

  // engine window ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 4'd0;
      win_last  <= 4'd0;
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        win_valid[engine] <= read_valid2 && read_engine2 == engine[1:0];
        win_last[engine]  <= read_valid2 && read_engine2 == engine[1:0] && read_last2;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (read_valid2 && read_engine2 == engine[1:0]) begin
        win_data[engine] <= read_word;
      end
    end
  end

endmodule
