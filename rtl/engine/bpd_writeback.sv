module bpd_writeback (
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  check_type,
  input  logic [5:0][20:0]      old_message,
  input  logic [6:0][5:0]       posterior_sign,
  input  logic [5:0][7:0][10:0] check_difference,
  input  logic [5:0][20:0]      new_message,
  input  logic [5:0]            hard_parity,
  input  logic                  select_valid,
  input  logic [2:0][5:0]       select_t_address,
  input  logic                  message_valid,
  input  logic [6:0]            message_address,
  input  logic                  write_valid,
  input  logic [3:0]            write_slot,
  input  logic [2:0]            write_previous_pair,
  input  logic [3:0]            write_row,
  input  logic                  write_boundary,
  input  logic                  prior_request,
  input  logic [3:0]            prior_slot,
  input  logic [3:0]            prior_row,
  input  logic [4:0]            data_prior,
  input  logic                  syndrome_request,
  input  logic                  syndrome_in_bank6,
  input  logic [5:0]            syndrome_address,
  input  logic [59:0]           syndrome_word,
  output logic [6:0]            bank_write_enable,
  output logic [6:0][5:0]       bank_write_address,
  output logic [6:0][59:0]      bank_write_data,
  output logic                  message_write_enable,
  output logic [6:0]            message_write_address,
  output logic [125:0]          message_write_data,
  output logic [2:0]            forward_hit,
  output logic                  layer_good
);

  localparam int ROLE_DA = 0;
  localparam int ROLE_DB = 1;
  localparam int ROLE_T3 = 2;
  localparam int ROLE_T4 = 3;
  localparam int ROLE_T5 = 4;
  localparam int ROLE_S6 = 5;
  localparam int ROLE_S7 = 6;

  logic [5:0][7:0]        old_sign;
  logic [5:0][7:0][4:0]   old_magnitude;
  logic [5:0][7:0]        new_sign;
  logic [5:0][7:0][4:0]   new_magnitude;
  logic [3:0][5:0][5:0]   second_old_message;
  logic [4:0][6:0][5:0]   old_posterior_sign;
  logic [2:0][5:0][7:0][10:0] difference;
  logic [6:0][5:0][11:0]  partial_sum;
  logic [6:0][5:0][11:0]  partial_sum_q;
  logic [5:0][6:0]        second_update;
  logic [5:0][6:0]        second_update_q;
  logic [6:0][5:0][9:0]   new_posterior;
  logic [5:0]             new_hard_parity;
  logic [3:0]             address_slot;
  logic [3:0]             address_row;
  logic [6:0][5:0]        address_bank;
  logic [2:0]             address_t3;
  logic [2:0]             address_t4;
  logic [2:0]             address_t5;
  logic                   address_d_in_bank4;
  logic                   address_s_in_bank6;
  logic [6:0]             address_message;
  logic [6:0]             next_write_enable;
  logic [6:0][59:0]       next_write_data;
  logic                   sign_changed;
  logic [6:0][5:0]        lane_changed;
  logic [59:0]            prior_word;

  // old message of the second use, kept with the posterior signs
  for (genvar check = 0; check < 6; check++) begin : g_unpack
    bpd_message_unpack u_old (
      .packed_message (old_message[check]),
      .sign           (old_sign[check]),
      .magnitude      (old_magnitude[check])
    );

    bpd_message_unpack u_new (
      .packed_message (new_message[check]),
      .sign           (new_sign[check]),
      .magnitude      (new_magnitude[check])
    );
  end

  for (genvar check = 0; check < 6; check++) begin : g_second
    always_ff @(posedge clock) begin
      second_old_message[0][check] <= {old_sign[check][1], old_magnitude[check][1]};
    end
  end

  always_ff @(posedge clock) begin
    second_old_message[3:1] <= second_old_message[2:0];
    old_posterior_sign[0] <= posterior_sign;
    old_posterior_sign[4:1] <= old_posterior_sign[3:0];
  end

  // differences from the check-node input registers
  always_ff @(posedge clock) begin
    difference[0] <= check_difference;
    difference[2:1] <= difference[1:0];
  end

  // new posterior from the check node's P - m_old and the new message
  // the twice-read row adds its second update one stage later, which keeps both stages short
  for (genvar lane = 0; lane < 6; lane++) begin : g_partial
    localparam int X_FIRST = (lane + 5) % 6;
    localparam int X_SECOND = (lane + 4) % 6;
    localparam int Z_FIRST = (lane + 1) % 6;
    localparam int Z_SECOND = (lane + 2) % 6;
    localparam int OPPOSITE = (lane + 3) % 6;
    logic signed [11:0] x_first;
    logic signed [11:0] z_first;
    logic [6:0]         x_second;
    logic [6:0]         z_second;

    assign x_first = add_message(difference[2][X_FIRST][0], new_sign[X_FIRST][0], new_magnitude[X_FIRST][0]);
    assign z_first = add_message(difference[2][Z_FIRST][0], new_sign[Z_FIRST][0], new_magnitude[Z_FIRST][0]);
    assign x_second = 7'(message_value(new_sign[X_SECOND][1], new_magnitude[X_SECOND][1]) - message_value(second_old_message[3][X_SECOND][5], second_old_message[3][X_SECOND][4:0]));
    assign z_second = 7'(message_value(new_sign[Z_SECOND][1], new_magnitude[Z_SECOND][1]) - message_value(second_old_message[3][Z_SECOND][5], second_old_message[3][Z_SECOND][4:0]));
    assign partial_sum[ROLE_DA][lane] = check_type ? z_first : x_first;
    assign second_update[lane] = check_type ? z_second : x_second;
    assign partial_sum[ROLE_DB][lane] = add_message(difference[2][lane][2], new_sign[lane][2], new_magnitude[lane][2]);
    assign partial_sum[ROLE_T3][lane] = add_message(difference[2][OPPOSITE][3], new_sign[OPPOSITE][3], new_magnitude[OPPOSITE][3]);

    for (genvar input_index = 4; input_index < 8; input_index++) begin : g_single
      assign partial_sum[ROLE_T4 + input_index - 4][lane] = add_message(difference[2][lane][input_index], new_sign[lane][input_index], new_magnitude[lane][input_index]);
    end
  end

  always_ff @(posedge clock) begin
    partial_sum_q <= partial_sum;
    second_update_q <= second_update;
    new_hard_parity <= hard_parity;
  end

  for (genvar lane = 0; lane < 6; lane++) begin : g_posterior
    assign new_posterior[ROLE_DA][lane] = saturate(partial_sum_q[ROLE_DA][lane] + 12'(signed'(second_update_q[lane])));
    for (genvar role = 1; role < 7; role++) begin : g_role
      assign new_posterior[role][lane] = saturate(partial_sum_q[role][lane]);
    end
  end

  // write address: the layer in the write stage, else the prior fill
  assign address_slot = write_valid ? write_slot : prior_slot;
  assign address_row = write_valid ? write_row : prior_row;

  bpd_layer_address u_address (
    .check_type         (check_type),
    .slot               (address_slot),
    .previous_pair      (write_previous_pair),
    .row                (address_row),
    .bank_address       (address_bank),
    .select_t3          (address_t3),
    .select_t4          (address_t4),
    .select_t5          (address_t5),
    .first_d_in_bank4   (address_d_in_bank4),
    .current_s_in_bank6 (address_s_in_bank6),
    .message_address    (address_message)
  );

  // role to bank
  assign prior_word = {6{5'b00000, data_prior}};

  always_comb begin
    next_write_enable = '0;
    next_write_data = '0;
    if (write_valid) begin
      next_write_data[0] = pick_role(address_t3[0], address_t4[0], address_t5[0]);
      next_write_data[1] = pick_role(address_t3[1], address_t4[1], address_t5[1]);
      next_write_data[2] = pick_role(address_t3[2], address_t4[2], address_t5[2]);
      next_write_data[3] = address_d_in_bank4 ? new_posterior[ROLE_DB] : new_posterior[ROLE_DA];
      next_write_data[4] = address_d_in_bank4 ? new_posterior[ROLE_DA] : new_posterior[ROLE_DB];
      next_write_data[5] = address_s_in_bank6 ? new_posterior[ROLE_S7] : new_posterior[ROLE_S6];
      next_write_data[6] = address_s_in_bank6 ? new_posterior[ROLE_S6] : new_posterior[ROLE_S7];
      next_write_enable[4:0] = 5'b11111;
      next_write_enable[5] = ~address_s_in_bank6 | ~write_boundary;
      next_write_enable[6] = address_s_in_bank6 | ~write_boundary;
    end else if (prior_request) begin
      next_write_data[0] = prior_word;
      next_write_data[1] = prior_word;
      next_write_data[2] = prior_word;
      next_write_data[3] = prior_word;
      next_write_data[4] = prior_word;
      next_write_enable[2:0] = address_t3;
      next_write_enable[3] = ~address_d_in_bank4;
      next_write_enable[4] = address_d_in_bank4;
    end
    if (syndrome_request) begin
      next_write_data[5] = syndrome_word;
      next_write_data[6] = syndrome_word;
      next_write_enable[5] = ~syndrome_in_bank6;
      next_write_enable[6] = syndrome_in_bank6;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      bank_write_enable <= '0;
    end else begin
      bank_write_enable <= next_write_enable;
    end
  end

  always_ff @(posedge clock) begin
    bank_write_data <= next_write_data;
    bank_write_address[4:0] <= address_bank[4:0];
    bank_write_address[5] <= syndrome_request ? syndrome_address : address_bank[5];
    bank_write_address[6] <= syndrome_request ? syndrome_address : address_bank[6];
  end

  // message write, one cycle ahead of the posterior write
  always_ff @(posedge clock) begin
    if (reset) begin
      message_write_enable <= 1'b0;
    end else begin
      message_write_enable <= message_valid | prior_request;
    end
  end

  always_ff @(posedge clock) begin
    message_write_address <= message_valid ? message_address : address_message;
    message_write_data <= message_valid ? new_message : '0;
  end

  // the layer six issues behind read these words before this write, so its check-node
  // input register takes the write register where the bank address matches
  always_ff @(posedge clock) begin
    if (reset) begin
      forward_hit <= '0;
    end else begin
      forward_hit[0] <= write_valid & select_valid & (address_bank[0] == select_t_address[0]);
      forward_hit[1] <= write_valid & select_valid & (address_bank[1] == select_t_address[1]);
      forward_hit[2] <= write_valid & select_valid & (address_bank[2] == select_t_address[2]);
    end
  end

  // layer status for early stop
  for (genvar role = 0; role < 7; role++) begin : g_change
    for (genvar lane = 0; lane < 6; lane++) begin : g_lane
      assign lane_changed[role][lane] = new_posterior[role][lane][9] ^ old_posterior_sign[4][role][lane];
    end
  end

  assign sign_changed = (lane_changed[5:0] != '0) | (~write_boundary & (lane_changed[ROLE_S7] != '0));

  always_ff @(posedge clock) begin
    layer_good <= (new_hard_parity == 6'b000000) & ~sign_changed;
  end

  function automatic logic signed [11:0] message_value(input logic sign, input logic [4:0] magnitude);
    logic signed [11:0] extended;
    extended = signed'({7'b0000000, magnitude});
    message_value = sign ? -extended : extended;
  endfunction

  function automatic logic signed [11:0] add_message(input logic [10:0] value, input logic sign, input logic [4:0] magnitude);
    logic signed [11:0] extended;
    extended = signed'({value[10], value});
    add_message = sign ? extended - 12'(magnitude) : extended + 12'(magnitude);
  endfunction

  function automatic logic [59:0] pick_role(input logic t3, input logic t4, input logic t5);
    pick_role = ({60{t3}} & new_posterior[ROLE_T3]) | ({60{t4}} & new_posterior[ROLE_T4]) | ({60{t5}} & new_posterior[ROLE_T5]);
  endfunction

  function automatic logic [9:0] saturate(input logic signed [11:0] value);
    if (value > 12'sd511) begin
      saturate = 10'h1ff;
    end else if (value < -12'sd511) begin
      saturate = 10'h201;
    end else begin
      saturate = value[9:0];
    end
  endfunction

endmodule
