module bpd_posterior_read (
  input  logic                  clock,
  input  logic                  check_type,
  input  logic [6:0][59:0]      bank_read_data,
  input  logic [62:0]           message_a_read_data,
  input  logic [62:0]           message_b_read_data,
  input  logic [2:0]            select_t3,
  input  logic [2:0]            select_t4,
  input  logic [2:0]            select_t5,
  input  logic                  select_d_in_bank4,
  input  logic                  select_s_in_bank6,
  input  logic [3:0]            select_row,
  input  logic [71:0]           boundary,
  input  logic [2:0]            input_t3,
  input  logic [2:0]            input_t4,
  input  logic [2:0]            input_t5,
  input  logic                  input_boundary,
  input  logic [2:0]            forward_hit,
  input  logic [2:0][59:0]      forward_word,
  output logic [5:0][7:0][9:0]  check_posterior,
  output logic [5:0][20:0]      old_message,
  output logic [6:0][5:0]       posterior_sign,
  output logic [5:0]            commit_d_sign,
  output logic [5:0]            commit_t_sign
);

  localparam int ROLE_DA = 0;
  localparam int ROLE_DB = 1;
  localparam int ROLE_T3 = 2;
  localparam int ROLE_T4 = 3;
  localparam int ROLE_T5 = 4;
  localparam int ROLE_S6 = 5;
  localparam int ROLE_S7 = 6;

  logic [6:0][5:0][9:0] selected_word;
  logic [6:0][5:0][9:0] role_word;
  logic [5:0]           boundary_lane;
  logic [2:0][2:0]      t_select;
  logic [6:0][5:0][9:0] current_word;

  // bank to role, the only work after the macro read
  assign selected_word[ROLE_DA] = select_d_in_bank4 ? bank_read_data[4] : bank_read_data[3];
  assign selected_word[ROLE_DB] = select_d_in_bank4 ? bank_read_data[3] : bank_read_data[4];
  assign selected_word[ROLE_T3] = pick_bank(select_t3, bank_read_data[0], bank_read_data[1], bank_read_data[2]);
  assign selected_word[ROLE_T4] = pick_bank(select_t4, bank_read_data[0], bank_read_data[1], bank_read_data[2]);
  assign selected_word[ROLE_T5] = pick_bank(select_t5, bank_read_data[0], bank_read_data[1], bank_read_data[2]);
  assign selected_word[ROLE_S6] = select_s_in_bank6 ? bank_read_data[6] : bank_read_data[5];
  assign selected_word[ROLE_S7] = select_s_in_bank6 ? bank_read_data[5] : bank_read_data[6];

  always_ff @(posedge clock) begin
    role_word <= selected_word;
    old_message <= {message_b_read_data, message_a_read_data};
    boundary_lane <= boundary[6 * select_row +: 6];
  end

  // forwarding from the write stage, boundary round substitution
  assign t_select[0] = input_t3;
  assign t_select[1] = input_t4;
  assign t_select[2] = input_t5;
  assign current_word[ROLE_DA] = role_word[ROLE_DA];
  assign current_word[ROLE_DB] = role_word[ROLE_DB];
  assign current_word[ROLE_S6] = role_word[ROLE_S6];

  for (genvar t_role = 0; t_role < 3; t_role++) begin : g_forward
    logic [2:0] forward_select;
    assign forward_select = t_select[t_role] & forward_hit;
    assign current_word[ROLE_T3 + t_role] = (forward_select == 3'b000) ? role_word[ROLE_T3 + t_role] : pick_bank(forward_select, forward_word[0], forward_word[1], forward_word[2]);
  end

  for (genvar lane = 0; lane < 6; lane++) begin : g_boundary
    assign current_word[ROLE_S7][lane] = !input_boundary ? role_word[ROLE_S7][lane] : boundary_lane[lane] ? 10'h201 : 10'h1ff;
  end

  for (genvar role = 0; role < 7; role++) begin : g_sign
    for (genvar lane = 0; lane < 6; lane++) begin : g_lane
      assign posterior_sign[role][lane] = current_word[role][lane][9];
    end
  end

  // rotation into check lanes
  for (genvar check = 0; check < 6; check++) begin : g_check
    assign check_posterior[check][0] = check_type ? current_word[ROLE_DA][(check + 5) % 6] : current_word[ROLE_DA][(check + 1) % 6];
    assign check_posterior[check][1] = check_type ? current_word[ROLE_DA][(check + 4) % 6] : current_word[ROLE_DA][(check + 2) % 6];
    assign check_posterior[check][2] = current_word[ROLE_DB][check];
    assign check_posterior[check][3] = current_word[ROLE_T3][(check + 3) % 6];
    assign check_posterior[check][4] = current_word[ROLE_T4][check];
    assign check_posterior[check][5] = current_word[ROLE_T5][check];
    assign check_posterior[check][6] = current_word[ROLE_S6][check];
    assign check_posterior[check][7] = current_word[ROLE_S7][check];
  end

  for (genvar lane = 0; lane < 6; lane++) begin : g_commit
    assign commit_d_sign[lane] = role_word[ROLE_DA][lane][9];
    assign commit_t_sign[lane] = role_word[ROLE_T3][lane][9];
  end

  function automatic logic [59:0] pick_bank(input logic [2:0] select, input logic [59:0] bank0, input logic [59:0] bank1, input logic [59:0] bank2);
    pick_bank = ({60{select[0]}} & bank0) | ({60{select[1]}} & bank1) | ({60{select[2]}} & bank2);
  endfunction

endmodule
