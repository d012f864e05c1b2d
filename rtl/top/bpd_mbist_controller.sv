module bpd_mbist_controller (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  output logic        acknowledge,
  output logic [39:0] status,
  output logic        halt,

  output logic        bist_mode,
  output logic        bist_clear,
  output logic        bist_read,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic        bist_pattern,

  input  logic [8:0]  engine_fail [4],
  input  logic [1:0]  window_fail
);

  localparam logic [4:0] PREPARE_CYCLES = 5'd16;
  localparam logic [4:0] CLEAR_CYCLES   = 5'd12;
  localparam logic [5:0] DRAIN_CYCLES   = 6'd32;
  localparam logic [5:0] COLLECT_CYCLES = 6'd28;
  localparam logic [2:0] LAST_ELEMENT   = 3'd5;

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] PREPARE = 2'd1;
  localparam logic [1:0] MARCH   = 2'd2;
  localparam logic [1:0] DRAIN   = 2'd3;

  logic        request_sync;
  logic        request_last;
  logic        run_start;

  logic [1:0]  state;
  logic [4:0]  prepare_count;
  logic [5:0]  drain_count;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_op;

  logic        descending;
  logic        two_ops;
  logic        op_read;
  logic        op_pattern;
  logic        element_end;
  logic        collect;

  logic [8:0]  engine_fail_q [4];
  logic [1:0]  window_fail_q;
  logic [37:0] fail_in;
  logic        done;
  logic        aborted;
  logic [37:0] fail;

  bpd_sync #(
    .WIDTH(1)
  ) u_sync_request (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  // request_last resets high, so a request already high at reset is never taken as a start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_last <= 1'b1;
      acknowledge  <= 1'b0;
    end else begin
      request_last <= request_sync;
      acknowledge  <= request_sync;
    end
  end

  assign run_start = request_sync && !request_last && (state == IDLE);

  // march c- element decode
  assign descending  = element == 3'd3 || element == 3'd4;
  assign two_ops     = element != 3'd0 && element != LAST_ELEMENT;
  assign op_read     = element != 3'd0 && !second_op;
  assign op_pattern  = op_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign element_end = (!two_ops || second_op) && address == (descending ? 8'd0 : 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      prepare_count <= 5'd0;
      drain_count   <= 6'd0;
      element       <= 3'd0;
      address       <= 8'd0;
      second_op     <= 1'b0;
      halt          <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (run_start) begin
            state         <= PREPARE;
            prepare_count <= 5'd0;
            halt          <= 1'b1;
          end
        end

        PREPARE: begin
          prepare_count <= prepare_count + 5'd1;
          if (prepare_count == PREPARE_CYCLES - 5'd1) begin
            state     <= MARCH;
            element   <= 3'd0;
            address   <= 8'd0;
            second_op <= 1'b0;
          end
        end

        MARCH: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (element_end) begin
              if (element == LAST_ELEMENT) begin
                state       <= DRAIN;
                drain_count <= 6'd0;
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
              end
            end else begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end
          end
        end

        default: begin
          drain_count <= drain_count + 6'd1;
          if (drain_count == DRAIN_CYCLES - 6'd1) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // bus register, the first of two stages to every macro wrapper
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode    <= 1'b0;
      bist_clear   <= 1'b0;
      bist_read    <= 1'b0;
      bist_write   <= 1'b0;
      bist_addr    <= 8'd0;
      bist_pattern <= 1'b0;
    end else begin
      bist_mode    <= halt;
      bist_clear   <= state == PREPARE && prepare_count < CLEAR_CYCLES;
      bist_read    <= state == MARCH && op_read;
      bist_write   <= state == MARCH && !op_read;
      bist_addr    <= address;
      bist_pattern <= op_pattern;
    end
  end

  // fail flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int engine = 0; engine < 4; engine++) begin
        engine_fail_q[engine] <= 9'd0;
      end
      window_fail_q <= 2'd0;
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        engine_fail_q[engine] <= engine_fail[engine];
      end
      window_fail_q <= window_fail;
    end
  end

  assign fail_in = {window_fail_q, engine_fail_q[3], engine_fail_q[2], engine_fail_q[1], engine_fail_q[0]};
  assign collect = state == MARCH || (state == DRAIN && drain_count < COLLECT_CYCLES);

  // the flags stop changing four cycles before done rises, so the tck side never samples a mix
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done    <= 1'b1;
      aborted <= 1'b1;
      fail    <= 38'd0;
    end else if (run_start) begin
      done    <= 1'b0;
      aborted <= 1'b0;
      fail    <= 38'd0;
    end else begin
      if (collect) begin
        fail <= fail | fail_in;
      end
      if (state == DRAIN && drain_count == DRAIN_CYCLES - 6'd1) begin
        done <= 1'b1;
      end
    end
  end

  assign status = {fail, aborted, done};

endmodule
