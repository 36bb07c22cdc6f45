// The yellow_drop change at the registers and SRAM pins of the routed slice.
// Inputs are the QN pins of the base's flops, the read data of the four child
// configuration banks and the present next state of the verdict action.
module policer_slice_yellow_drop_patch (
  input  logic       clk,
  input  logic [1:0] s2_kind_q_n,
  input  logic [1:0] s2_bank_q_n,
  input  logic       request_data_q_n,
  input  logic [3:0] config_read,
  input  logic [1:0] action_d,
  output logic [1:0] action_next
);

  // bit 2 of the S2 configuration word: the request's own word on a
  // configuration write, the bank's read data otherwise
  logic [1:0] s2_kind;
  logic [1:0] s2_bank;
  logic       s2_yellow_drop;

  assign s2_kind = ~s2_kind_q_n;
  assign s2_bank = ~s2_bank_q_n;
  assign s2_yellow_drop = s2_kind == 2'd2 ? !request_data_q_n : config_read[s2_bank];

  // S3 to S6 beside red_mark
  logic s3_yellow_drop;
  logic s4_yellow_drop;
  logic s5_yellow_drop;
  logic s6_yellow_drop;

  always_ff @(posedge clk) begin
    s3_yellow_drop <= s2_yellow_drop;
    s4_yellow_drop <= s3_yellow_drop;
    s5_yellow_drop <= s4_yellow_drop;
    s6_yellow_drop <= s5_yellow_drop;
  end

  // a mark (01) becomes a drop (10); pass, drop and index error stay
  assign action_next[1] = action_d[1] || (action_d[0] && s6_yellow_drop);
  assign action_next[0] = action_d[0] && (action_d[1] || !s6_yellow_drop);

endmodule
