module bpd_engine(clk_core, a, b, y);
  input clk_core;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire [63:0] rdata;

  NAND2xp33_ASAP7_75t_SL _0_ (
    .A(a),
    .B(b),
    .Y(n1)
  );
  INVx1_ASAP7_75t_SL _1_ (
    .A(n1),
    .Y(n2)
  );
  DFFHQNx1_ASAP7_75t_R \state_reg  (
    .CLK(clk_core),
    .D(n2),
    .QN(n3)
  );
  INVx1_ASAP7_75t_R _2_ (
    .A(n3),
    .Y(y)
  );
  fakeregfile_64x64 \u_bank.u_macro  (
    .rclk(clk_core),
    .wclk(clk_core),
    .rdata_out(rdata)
  );
endmodule

module longan_bpd(clk_core, a, b, y);
  input clk_core;
  input a;
  input b;
  output [3:0] y;
  wire [3:0] z;

  bpd_engine u_engine0 (.clk_core(clk_core), .a(a), .b(b), .y(z[0]));
  bpd_engine u_engine1 (.clk_core(clk_core), .a(a), .b(b), .y(z[1]));
  bpd_engine u_engine2 (.clk_core(clk_core), .a(a), .b(b), .y(z[2]));
  bpd_engine u_engine3 (.clk_core(clk_core), .a(a), .b(b), .y(z[3]));
  BUFx2_ASAP7_75t_R _0_ (.A(z[0]), .Y(y[0]));
  BUFx2_ASAP7_75t_R _1_ (.A(z[1]), .Y(y[1]));
  BUFx2_ASAP7_75t_R _2_ (.A(z[2]), .Y(y[2]));
  BUFx2_ASAP7_75t_R _3_ (.A(z[3]), .Y(y[3]));
  INVx1_ASAP7_75t_L _4_ (.A(a), .Y());
  INVx1_ASAP7_75t_L _5_ (.A(b), .Y());
  INVx1_ASAP7_75t_L _6_ (.A(a), .Y());
  INVx1_ASAP7_75t_L _7_ (.A(b), .Y());
  TAPCELL_ASAP7_75t_R PHY_0 ();
  TAPCELL_ASAP7_75t_R PHY_1 ();
  FILLER_ASAP7_75t_R FILLER_0 ();
  FILLERxp5_ASAP7_75t_R FILLER_1 ();
  DECAPx2_ASAP7_75t_R FILLER_2 ();
  DECAPx10_ASAP7_75t_R FILLER_3 ();
endmodule
