module bpd_check_node (
  input  logic             clock,
  input  logic [3:0]       norm,
  input  logic [7:0][9:0]  posterior,
  input  logic [20:0]      old_message,
  output logic [7:0][10:0] difference,
  output logic [20:0]      new_message,
  output logic             hard_parity
);

  logic [7:0]       old_sign;
  logic [7:0][4:0]  old_magnitude;
  logic             input_hard_parity;
  logic [7:0]       input_sign;
  logic [7:0][4:0]  input_magnitude;
  logic [7:0][10:0] absolute;
  logic [3:0][4:0]  pair_low;
  logic [3:0][4:0]  pair_high;
  logic [3:0]       pair_index;
  logic [1:0][4:0]  quad_min1;
  logic [1:0][4:0]  quad_min2;
  logic [1:0][1:0]  quad_index;
  logic [3:0][4:0]  pair_low_q;
  logic [3:0][4:0]  pair_high_q;
  logic [3:0]       pair_index_q;
  logic [7:0]       pair_sign_q;
  logic             pair_parity_q;
  logic             pair_hard_parity_q;
  logic [4:0]       min1;
  logic [4:0]       min2;
  logic [2:0]       min_index;
  logic [4:0]       merge_min1_q;
  logic [4:0]       merge_min2_q;
  logic [2:0]       merge_index_q;
  logic [7:0]       merge_sign_q;
  logic             merge_parity_q;
  logic             merge_hard_parity_q;
  logic [4:0]       normalized_min1;
  logic [4:0]       normalized_min2;

  // input register: q = P - m_old, kept unsaturated
  bpd_message_unpack u_old_message (
    .packed_message (old_message),
    .sign           (old_sign),
    .magnitude      (old_magnitude)
  );

  for (genvar k = 0; k < 8; k++) begin : g_input
    always_ff @(posedge clock) begin
      if (old_sign[k]) begin
        difference[k] <= {posterior[k][9], posterior[k]} + {6'b000000, old_magnitude[k]};
      end else begin
        difference[k] <= {posterior[k][9], posterior[k]} - {6'b000000, old_magnitude[k]};
      end
    end
  end

  always_ff @(posedge clock) begin
    input_hard_parity <= posterior[0][9] ^ posterior[1][9] ^ posterior[2][9] ^ posterior[3][9] ^ posterior[4][9] ^ posterior[5][9] ^ posterior[6][9] ^ posterior[7][9];
  end

  // magnitudes clamped to 31
  for (genvar k = 0; k < 8; k++) begin : g_magnitude
    assign input_sign[k] = difference[k][10];
    assign absolute[k] = difference[k][10] ? 11'(-difference[k]) : difference[k];
    assign input_magnitude[k] = (absolute[k] > 11'd31) ? 5'd31 : absolute[k][4:0];
  end

  // pairs, ties to the lower input
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_index[pair] = input_magnitude[2 * pair] > input_magnitude[2 * pair + 1];
    assign pair_low[pair] = pair_index[pair] ? input_magnitude[2 * pair + 1] : input_magnitude[2 * pair];
    assign pair_high[pair] = pair_index[pair] ? input_magnitude[2 * pair] : input_magnitude[2 * pair + 1];
  end

  always_ff @(posedge clock) begin
    pair_low_q <= pair_low;
    pair_high_q <= pair_high;
    pair_index_q <= pair_index;
    pair_sign_q <= input_sign;
    pair_parity_q <= ^input_sign;
    pair_hard_parity_q <= input_hard_parity;
  end

  // quads, then the final merge
  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    logic first_pair;
    logic [4:0] first_second;
    logic [4:0] second_second;
    assign first_pair = pair_low_q[2 * quad] <= pair_low_q[2 * quad + 1];
    assign first_second = (pair_high_q[2 * quad] <= pair_low_q[2 * quad + 1]) ? pair_high_q[2 * quad] : pair_low_q[2 * quad + 1];
    assign second_second = (pair_high_q[2 * quad + 1] <= pair_low_q[2 * quad]) ? pair_high_q[2 * quad + 1] : pair_low_q[2 * quad];
    assign quad_min1[quad] = first_pair ? pair_low_q[2 * quad] : pair_low_q[2 * quad + 1];
    assign quad_min2[quad] = first_pair ? first_second : second_second;
    assign quad_index[quad] = first_pair ? {1'b0, pair_index_q[2 * quad]} : {1'b1, pair_index_q[2 * quad + 1]};
  end

  always_comb begin
    if (quad_min1[0] <= quad_min1[1]) begin
      min1 = quad_min1[0];
      min2 = (quad_min2[0] <= quad_min1[1]) ? quad_min2[0] : quad_min1[1];
      min_index = {1'b0, quad_index[0]};
    end else begin
      min1 = quad_min1[1];
      min2 = (quad_min2[1] <= quad_min1[0]) ? quad_min2[1] : quad_min1[0];
      min_index = {1'b1, quad_index[1]};
    end
  end

  always_ff @(posedge clock) begin
    merge_min1_q <= min1;
    merge_min2_q <= min2;
    merge_index_q <= min_index;
    merge_sign_q <= pair_sign_q;
    merge_parity_q <= pair_parity_q;
    merge_hard_parity_q <= pair_hard_parity_q;
  end

  // normalization by norm / 16
  assign normalized_min1 = 5'((9'(merge_min1_q) * 9'(norm)) >> 4);
  assign normalized_min2 = 5'((9'(merge_min2_q) * 9'(norm)) >> 4);

  always_ff @(posedge clock) begin
    new_message <= {merge_sign_q ^ {8{merge_parity_q}}, merge_index_q, normalized_min2, normalized_min1};
    hard_parity <= merge_hard_parity_q;
  end

endmodule
