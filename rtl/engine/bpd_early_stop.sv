module bpd_early_stop (
  input  logic clock,
  input  logic reset,
  input  logic clear,
  input  logic layer_done,
  input  logic layer_good,
  output logic stop_now,
  output logic stopped,
  output logic converged
);

  localparam logic [6:0] RUN_LENGTH = 7'd72;

  logic [6:0] good_count;

  assign stop_now = layer_done & layer_good & (good_count == RUN_LENGTH - 7'd1);
  assign converged = good_count == RUN_LENGTH;

  // the count saturates at the run length
  always_ff @(posedge clock) begin
    if (reset || clear) begin
      good_count <= '0;
      stopped <= 1'b0;
    end else if (layer_done) begin
      if (!layer_good) begin
        good_count <= '0;
      end else if (good_count != RUN_LENGTH) begin
        good_count <= good_count + 7'd1;
      end
      stopped <= stopped | stop_now;
    end
  end

endmodule
