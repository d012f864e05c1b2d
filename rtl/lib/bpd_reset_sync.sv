module bpd_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic rst_sync_n;

  bpd_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (rst_pin_n),
    .q  (rst_sync_n)
  );

  // scan capture needs the reset under direct control of the pin
  assign rst_n = test_mode ? rst_pin_n : rst_sync_n;

endmodule
