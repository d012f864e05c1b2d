module bpd_message_unpack (
  input  logic [20:0]     packed_message,
  output logic [7:0]      sign,
  output logic [7:0][4:0] magnitude
);

  assign sign = packed_message[20:13];

  always_comb begin
    for (int input_index = 0; input_index < 8; input_index++) begin
      if (packed_message[12:10] == 3'(input_index)) begin
        magnitude[input_index] = packed_message[9:5];
      end else begin
        magnitude[input_index] = packed_message[4:0];
      end
    end
  end

endmodule
