module bpd_layer_address (
  input  logic            check_type,
  input  logic [3:0]      slot,
  input  logic [2:0]      previous_pair,
  input  logic [3:0]      row,
  output logic [6:0][5:0] bank_address,
  output logic [2:0]      select_t3,
  output logic [2:0]      select_t4,
  output logic [2:0]      select_t5,
  output logic            first_d_in_bank4,
  output logic            current_s_in_bank6,
  output logic [6:0]      message_address
);

  logic [1:0] group;
  logic [1:0] residue;
  logic       other_upper;
  logic       bank3_upper;
  logic       bank4_upper;
  logic [5:0] slot_times_six;
  logic [2:0] even_pair;
  logic [2:0] odd_pair;

  // row = 3 * group + residue
  always_comb begin
    if (row >= 4'd9) begin
      group = 2'd3;
    end else if (row >= 4'd6) begin
      group = 2'd2;
    end else if (row >= 4'd3) begin
      group = 2'd1;
    end else begin
      group = 2'd0;
    end
  end

  assign residue = 2'(row - 4'(3 * group));

  // three-bank rows i, i+s, i+2s
  for (genvar bank = 0; bank < 3; bank++) begin : g_three_bank
    logic [2:0] offset;
    logic [1:0] distance;
    logic [1:0] bank_group;
    assign offset = check_type ? 3'({1'b0, residue} - 3'(bank)) : 3'(3'(bank) - {1'b0, residue});
    assign distance = offset[2] ? 2'(offset + 3'd3) : offset[1:0];
    always_comb begin
      if (!offset[2]) begin
        bank_group = group;
      end else if (check_type) begin
        bank_group = 2'(group - 2'd1);
      end else begin
        bank_group = 2'(group + 2'd1);
      end
    end
    assign select_t3[bank] = distance == 2'd0;
    assign select_t4[bank] = distance == 2'd1;
    assign select_t5[bank] = distance == 2'd2;
    assign bank_address[bank] = {slot, bank_group};
  end

  // two-bank rows i and i+3s
  assign other_upper = check_type ? group[1] ^ ~group[0] : group[1] ^ group[0];
  assign first_d_in_bank4 = group[0];
  assign bank3_upper = group[0] ? other_upper : group[1];
  assign bank4_upper = group[0] ? group[1] : other_upper;
  assign slot_times_six = 6'({slot, 2'b00} + {slot, 1'b0});
  assign bank_address[3] = 6'(slot_times_six + {4'b0000, residue} + (bank3_upper ? 6'd3 : 6'd0));
  assign bank_address[4] = 6'(slot_times_six + {4'b0000, residue} + (bank4_upper ? 6'd3 : 6'd0));

  // syndrome rows, even slots in bank 5, slot div 2 as the pair
  assign current_s_in_bank6 = slot[0];
  assign even_pair = slot[0] ? previous_pair : slot[3:1];
  assign odd_pair = slot[0] ? slot[3:1] : previous_pair;
  assign bank_address[5] = 6'({even_pair, 3'b000} + {even_pair, 2'b00} + {2'b00, row});
  assign bank_address[6] = 6'({odd_pair, 3'b000} + {odd_pair, 2'b00} + {2'b00, row});

  assign message_address = 7'({slot, 3'b000} + {slot, 2'b00} + {3'b000, row});

endmodule
