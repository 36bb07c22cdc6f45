`timescale 1ns / 1ps

// The synthesized patch against the action rule, for every input: the bit of
// the S2 word four edges later turns a mark into a drop and leaves pass, drop
// and index error (3) as they are.
module metal_patch_tb;

  logic clk = 1'b0;
  logic [1:0] s2_kind_q_n;
  logic [1:0] s2_bank_q_n;
  logic request_data_q_n;
  logic [3:0] config_read;
  logic [1:0] action_d;
  logic [1:0] action_next;

  policer_slice_yellow_drop_patch dut (
    .clk(clk),
    .s2_kind_q_n(s2_kind_q_n),
    .s2_bank_q_n(s2_bank_q_n),
    .request_data_q_n(request_data_q_n),
    .config_read(config_read),
    .action_d(action_d),
    .action_next(action_next)
  );

  always #0.5 clk = ~clk;

  int cases = 0;
  int wrong = 0;
  int index_kept = 0;

  initial begin
    for (int word = 0; word < 512; word++) begin
      logic [1:0] kind;
      logic [1:0] bank;
      logic bit_two;
      kind = 2'(word >> 7);
      bank = 2'(word >> 5);
      bit_two = kind == 2'd2 ? word[4] : word[bank];
      @(negedge clk);
      s2_kind_q_n = ~kind;
      s2_bank_q_n = ~bank;
      request_data_q_n = ~word[4];
      config_read = 4'(word);
      repeat (4) begin
        @(negedge clk);
        s2_kind_q_n = 2'(~word);
        s2_bank_q_n = 2'(word >> 2);
        request_data_q_n = word[6];
        config_read = ~4'(word);
      end
      for (int action = 0; action < 4; action++) begin
        logic [1:0] expected;
        action_d = 2'(action);
        expected = action == 1 && bit_two ? 2'd2 : 2'(action);
        #0.1;
        cases++;
        if (action_next !== expected) begin
          wrong++;
          if (wrong <= 10)
            $display("kind %0d bank %0d word bit %b: action %0d becomes %b, the rule gives %0d", kind, bank,
                     bit_two, action, action_next, expected);
        end
        if (action == 3 && bit_two && action_next === 2'd3) index_kept++;
      end
    end
    if (wrong == 0 && cases == 2048 && index_kept > 0)
      $display("PASS patch_rule: %0d cases, %0d index errors (3) kept with the bit set", cases, index_kept);
    else
      $display("FAIL patch_rule: %0d of %0d cases differ from the rule", wrong, cases);
    $display("%0d passed, %0d failed", wrong == 0, wrong != 0);
    if (wrong != 0) $error("patch rule failed");
    $finish;
  end

endmodule
