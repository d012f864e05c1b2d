module bpd_engine_control (
  input  logic       clock,
  input  logic       reset,
  input  logic       halt,
  input  logic [5:0] max_iter,
  input  logic       iterate_enable,
  input  logic       window_transfer,
  input  logic       init_done,
  input  logic       load_done,
  input  logic       pipeline_empty,
  input  logic       stop_now,
  input  logic       stopped,
  input  logic       converged,
  input  logic       commit_done,
  output logic       init_active,
  output logic       idle,
  output logic       load_active,
  output logic       first_slide,
  output logic [3:0] base_slot,
  output logic       slide_start,
  output logic       layer_request,
  output logic [3:0] layer_slot,
  output logic [2:0] layer_previous_pair,
  output logic [3:0] layer_row,
  output logic       layer_boundary,
  output logic       commit_start,
  output logic       clock_enable,
  output logic       sts_busy,
  output logic       sts_converged,
  output logic [5:0] sts_iterations
);

  typedef enum logic [2:0] {
    STATE_INIT,
    STATE_IDLE,
    STATE_LOAD,
    STATE_ITERATE,
    STATE_DRAIN,
    STATE_COMMIT
  } state_t;

  state_t     state;
  logic [2:0] position;
  logic [3:0] group;
  logic [5:0] iteration;
  logic [5:0] iteration_limit;
  logic       issue_allowed;

  assign init_active = state == STATE_INIT;
  assign idle = state == STATE_IDLE;
  assign load_active = state == STATE_LOAD;
  assign clock_enable = (state != STATE_IDLE) | reset | halt;

  // schedule position w = n mod 6, odd rounds six rows behind
  assign iteration_limit = iterate_enable ? max_iter : 6'd0;
  assign issue_allowed = (iteration < iteration_limit) & ~stopped & ~stop_now;
  assign layer_request = (state == STATE_ITERATE) & ~halt & issue_allowed;
  assign layer_boundary = position == 3'd0;

  always_comb begin
    if (!position[0]) begin
      layer_row = group;
    end else if (group >= 4'd6) begin
      layer_row = group - 4'd6;
    end else begin
      layer_row = group + 4'd6;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || slide_start) begin
      position <= '0;
      group <= '0;
      iteration <= '0;
      layer_slot <= base_slot;
      layer_previous_pair <= base_slot[3:1];
    end else if (layer_request) begin
      if (position == 3'd5) begin
        position <= '0;
        layer_slot <= base_slot;
        if (group == 4'd11) begin
          group <= '0;
          iteration <= iteration + 6'd1;
        end else begin
          group <= group + 4'd1;
        end
      end else begin
        position <= position + 3'd1;
        layer_slot <= next_slot(layer_slot);
      end
      layer_previous_pair <= layer_slot[3:1];
    end
  end

  // slide sequence
  assign slide_start = (state == STATE_LOAD) & load_done & ~halt;
  assign commit_start = (state == STATE_DRAIN) & pipeline_empty & ~first_slide & ~halt;

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= STATE_INIT;
    end else if (!halt) begin
      case (state)
        STATE_INIT: begin
          if (init_done) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (window_transfer) begin
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          if (load_done) begin
            state <= STATE_ITERATE;
          end
        end
        STATE_ITERATE: begin
          if (!issue_allowed) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (pipeline_empty && first_slide) begin
            state <= STATE_IDLE;
          end else if (pipeline_empty) begin
            state <= STATE_COMMIT;
          end
        end
        STATE_COMMIT: begin
          if (commit_done) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_INIT;
        end
      endcase
    end
  end

  // slot base and first slide after reset
  always_ff @(posedge clock) begin
    if (reset) begin
      base_slot <= 4'd7;
      first_slide <= 1'b1;
    end else if (!halt && ((state == STATE_DRAIN && pipeline_empty && first_slide) || (state == STATE_COMMIT && commit_done))) begin
      base_slot <= (base_slot >= 4'd7) ? base_slot - 4'd7 : base_slot + 4'd3;
      first_slide <= 1'b0;
    end
  end

  // status
  always_ff @(posedge clock) begin
    if (reset) begin
      sts_busy <= 1'b0;
      sts_converged <= 1'b0;
      sts_iterations <= '0;
    end else if (!halt) begin
      if (state == STATE_IDLE && window_transfer) begin
        sts_busy <= 1'b1;
      end else if ((state == STATE_DRAIN && pipeline_empty && first_slide) || (state == STATE_COMMIT && commit_done)) begin
        sts_busy <= 1'b0;
      end
      if (state == STATE_DRAIN && pipeline_empty) begin
        sts_converged <= converged;
        sts_iterations <= iteration + 6'((position != 3'd0) || (group != 4'd0));
      end
    end
  end

  function automatic logic [3:0] next_slot(input logic [3:0] slot);
    next_slot = (slot == 4'd9) ? 4'd0 : slot + 4'd1;
  endfunction

endmodule
