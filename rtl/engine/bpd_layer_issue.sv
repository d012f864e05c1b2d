module bpd_layer_issue (
  input  logic            clock,
  input  logic            reset,
  input  logic            check_type,
  input  logic            layer_request,
  input  logic [3:0]      layer_slot,
  input  logic [2:0]      layer_previous_pair,
  input  logic [3:0]      layer_row,
  input  logic            layer_boundary,
  input  logic            commit_request,
  input  logic [3:0]      commit_slot,
  input  logic [3:0]      commit_row,
  output logic [6:0]      bank_read_enable,
  output logic [6:0][5:0] bank_read_address,
  output logic            message_read_enable,
  output logic [6:0]      message_read_address,
  output logic [8:0]      stage_valid,
  output logic [2:0]      select_t3,
  output logic [2:0]      select_t4,
  output logic [2:0]      select_t5,
  output logic            select_d_in_bank4,
  output logic            select_s_in_bank6,
  output logic [3:0]      select_row,
  output logic [2:0][5:0] select_t_address,
  output logic            input_commit,
  output logic [2:0]      input_t3,
  output logic [2:0]      input_t4,
  output logic [2:0]      input_t5,
  output logic            input_boundary,
  output logic [6:0]      message_write_address,
  output logic [3:0]      write_slot,
  output logic [2:0]      write_previous_pair,
  output logic [3:0]      write_row,
  output logic            write_boundary
);

  logic [3:0]      address_slot;
  logic [3:0]      address_row;
  logic [6:0][5:0] address_bank;
  logic [2:0]      address_t3;
  logic [2:0]      address_t4;
  logic [2:0]      address_t5;
  logic            address_d_in_bank4;
  logic            address_s_in_bank6;
  logic [6:0]      address_message;
  logic [6:0]      read_mask;
  logic            issue_commit;
  logic            select_commit;
  logic [2:0]      issue_t3;
  logic [2:0]      issue_t4;
  logic [2:0]      issue_t5;
  logic            issue_d_in_bank4;
  logic            issue_s_in_bank6;
  logic [7:0][3:0] stage_slot;
  logic [7:0][2:0] stage_previous_pair;
  logic [7:0][3:0] stage_row;
  logic [7:0]      stage_boundary;
  logic [6:0][6:0] stage_message_address;

  // address generation
  assign address_slot = commit_request ? commit_slot : layer_slot;
  assign address_row = commit_request ? commit_row : layer_row;

  bpd_layer_address u_address (
    .check_type         (check_type),
    .slot               (address_slot),
    .previous_pair      (layer_previous_pair),
    .row                (address_row),
    .bank_address       (address_bank),
    .select_t3          (address_t3),
    .select_t4          (address_t4),
    .select_t5          (address_t5),
    .first_d_in_bank4   (address_d_in_bank4),
    .current_s_in_bank6 (address_s_in_bank6),
    .message_address    (address_message)
  );

  // a commit read fetches only T(row) and D(row)
  always_comb begin
    read_mask = '0;
    if (layer_request) begin
      read_mask[4:0] = 5'b11111;
      read_mask[5] = ~address_s_in_bank6 | ~layer_boundary;
      read_mask[6] = address_s_in_bank6 | ~layer_boundary;
    end else if (commit_request) begin
      read_mask[2:0] = address_t3;
      read_mask[3] = ~address_d_in_bank4;
      read_mask[4] = address_d_in_bank4;
    end
  end

  // issue register
  always_ff @(posedge clock) begin
    if (reset) begin
      bank_read_enable <= '0;
      message_read_enable <= 1'b0;
      stage_valid[0] <= 1'b0;
      issue_commit <= 1'b0;
    end else begin
      bank_read_enable <= read_mask;
      message_read_enable <= layer_request;
      stage_valid[0] <= layer_request;
      issue_commit <= commit_request;
    end
  end

  always_ff @(posedge clock) begin
    bank_read_address <= address_bank;
    message_read_address <= address_message;
    issue_t3 <= address_t3;
    issue_t4 <= address_t4;
    issue_t5 <= address_t5;
    issue_d_in_bank4 <= address_d_in_bank4;
    issue_s_in_bank6 <= address_s_in_bank6;
    stage_slot[0] <= layer_slot;
    stage_previous_pair[0] <= layer_previous_pair;
    stage_row[0] <= layer_row;
    stage_boundary[0] <= layer_boundary;
    stage_message_address[0] <= address_message;
  end

  // stage tags
  always_ff @(posedge clock) begin
    if (reset) begin
      stage_valid[8:1] <= '0;
      select_commit <= 1'b0;
      input_commit <= 1'b0;
    end else begin
      stage_valid[8:1] <= stage_valid[7:0];
      select_commit <= issue_commit;
      input_commit <= select_commit;
    end
  end

  always_ff @(posedge clock) begin
    select_t3 <= issue_t3;
    select_t4 <= issue_t4;
    select_t5 <= issue_t5;
    select_d_in_bank4 <= issue_d_in_bank4;
    select_s_in_bank6 <= issue_s_in_bank6;
    select_t_address <= bank_read_address[2:0];
    input_t3 <= select_t3;
    input_t4 <= select_t4;
    input_t5 <= select_t5;
    stage_slot[7:1] <= stage_slot[6:0];
    stage_previous_pair[7:1] <= stage_previous_pair[6:0];
    stage_row[7:1] <= stage_row[6:0];
    stage_boundary[7:1] <= stage_boundary[6:0];
    stage_message_address[6:1] <= stage_message_address[5:0];
  end

  assign select_row = stage_row[1];
  assign input_boundary = stage_boundary[2];
  assign message_write_address = stage_message_address[6];
  assign write_slot = stage_slot[7];
  assign write_previous_pair = stage_previous_pair[7];
  assign write_row = stage_row[7];
  assign write_boundary = stage_boundary[7];

endmodule
