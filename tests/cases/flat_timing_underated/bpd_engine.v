module bpd_engine (clk_core,
    win_valid,
    cmt_valid);
  input clk_core;
  input win_valid;
  output cmt_valid;

  wire [63:0] read_data;
  wire commit_n;

  fakeregfile_64x64 rf (.rclk(clk_core),
    .wclk(clk_core),
    .ren_in(win_valid),
    .wen_in(win_valid),
    .rdata_out(read_data));
  DFFHQNx1_ASAP7_75t_R commit_reg (.CLK(clk_core),
    .D(read_data[0]),
    .QN(commit_n));
  INVx2_ASAP7_75t_R commit_inverter (.A(commit_n),
    .Y(cmt_valid));
endmodule
