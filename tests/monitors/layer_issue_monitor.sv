`timescale 1ns/1ps

module layer_issue_monitor (
  input logic       clock,
  input logic       reset,
  input logic       layer_request,
  input logic       layer_boundary,
  input logic [6:0] bank_read_enable,
  input logic       issue_s_in_bank6,
  input logic [8:0] stage_valid
);

  bit reset_seen = 1'b0;

  always @(posedge clock) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // syndrome reads: input 7 of a boundary layer comes from the boundary register
  a_boundary_read: assert property (@(posedge clock) disable iff (reset || !reset_seen)
      layer_request && layer_boundary |=> bank_read_enable[6:5] == {issue_s_in_bank6, !issue_s_in_bank6})
    else $error("layer issue: a boundary layer read the syndrome bank of round r-1");

  a_inner_read: assert property (@(posedge clock) disable iff (reset || !reset_seen)
      layer_request && !layer_boundary |=> bank_read_enable[6:5] == 2'b11)
    else $error("layer issue: a layer inside the window left a syndrome bank unread");

  // stage tags: a tag enters only from an issued layer and moves one stage a cycle
  a_tag_issued: assert property (@(posedge clock) disable iff (reset || !reset_seen)
      stage_valid[0] |-> $past(layer_request) && !$past(reset))
    else $error("layer issue: stage 0 holds a layer that was never issued");

  a_tag_moved: assert property (@(posedge clock) disable iff (reset || !reset_seen)
      stage_valid[8:1] != 8'd0 |-> !$past(reset) && (stage_valid[8:1] & ~$past(stage_valid[7:0])) == 8'd0)
    else $error("layer issue: a stage tag appeared without a layer in the stage before");

endmodule
