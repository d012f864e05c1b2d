module bpd_regfile_128x64 (
  input  logic        clock,
  input  logic        reset,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        bist_mode,
  input  logic        bist_clear,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_pattern,
  output logic        bist_fail
);

  logic        bist_in_range;
  logic        macro_read_enable;
  logic        macro_write_enable;
  logic [6:0]  macro_read_address;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic        compare_valid;
  logic        expected_bit;

  // port multiplexers
  assign bist_in_range = ~bist_address[7];

  always_comb begin
    if (bist_mode) begin
      macro_read_enable = bist_read & bist_in_range;
      macro_write_enable = bist_write & bist_in_range;
      macro_read_address = bist_address[6:0];
      macro_write_address = bist_address[6:0];
      macro_write_data = {64{bist_pattern}};
    end else begin
      macro_read_enable = read_enable;
      macro_write_enable = write_enable;
      macro_read_address = read_address;
      macro_write_address = write_address;
      macro_write_data = write_data;
    end
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clock),
    .wclk      (clock),
    .ren_in    (macro_read_enable),
    .wen_in    (macro_write_enable),
    .raddr_in  (macro_read_address),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

  // read compare
  always_ff @(posedge clock) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= bist_mode & bist_read & bist_in_range;
    end
  end

  always_ff @(posedge clock) begin
    expected_bit <= bist_pattern;
  end

  always_ff @(posedge clock) begin
    if (reset || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_valid && read_data != {64{expected_bit}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
