module bpd_ram_256x64 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        bist_mode,
  input  logic        bist_clear,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  output logic        bist_fail
);

  logic        bist_mode_q;
  logic        bist_clear_q;
  logic        bist_read_q;
  logic        bist_write_q;
  logic [7:0]  bist_addr_q;
  logic        bist_pattern_q;
  logic        compare_valid;
  logic        compare_pattern;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic        mismatch;

  // bist input stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode_q    <= 1'b0;
      bist_clear_q   <= 1'b0;
      bist_read_q    <= 1'b0;
      bist_write_q   <= 1'b0;
      bist_addr_q    <= 8'd0;
      bist_pattern_q <= 1'b0;
    end else begin
      bist_mode_q    <= bist_mode;
      bist_clear_q   <= bist_clear;
      bist_read_q    <= bist_read;
      bist_write_q   <= bist_write;
      bist_addr_q    <= bist_addr;
      bist_pattern_q <= bist_pattern;
    end
  end

  // macro port select
  assign macro_ce    = bist_mode_q ? (bist_read_q | bist_write_q) : ce;
  assign macro_we    = bist_mode_q ? bist_write_q : we;
  assign macro_addr  = bist_mode_q ? bist_addr_q : addr;
  assign macro_wdata = bist_mode_q ? {64{bist_pattern_q}} : wdata;

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (macro_ce),
    .we_in  (macro_we),
    .addr_in(macro_addr),
    .wd_in  (macro_wdata),
    .rd_out (macro_rdata)
  );

  assign rdata = macro_rdata;

  // read compare
  assign mismatch = macro_rdata != {64{compare_pattern}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid   <= 1'b0;
      compare_pattern <= 1'b0;
      bist_fail       <= 1'b0;
    end else begin
      compare_valid   <= bist_mode_q & bist_read_q & ~bist_write_q;
      compare_pattern <= bist_pattern_q;
      if (bist_clear_q) begin
        bist_fail <= 1'b0;
      end else if (compare_valid && mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
