`timescale 1ns / 1ps

// An index error reaches the meter with every flag set and every precolor.
// At 512 children the slice cannot make one, so the meter is driven directly.
module metal_meter_tb;
  import policer_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s2_valid = 1'b0;
  kind_t s2_kind = KIND_DESCRIPTOR;
  logic s2_index_error = 1'b0;
  logic [13:0] s2_length = '0;
  logic [1:0] s2_color = '0;
  logic [63:0] s2_child_state = '0;
  logic [63:0] s2_child_config = '0;
  logic s6_child_write;
  logic s6_parent_write;
  logic verdict_valid;
  logic [1:0] verdict_color;
  logic [1:0] verdict_action;

  policer_meter dut (
    .clk(clk),
    .rst_n(rst_n),
    .s2_valid(s2_valid),
    .s2_kind(s2_kind),
    .s2_index_error(s2_index_error),
    .s2_length(s2_length),
    .s2_color(s2_color),
    .s2_child_state(s2_child_state),
    .s2_child_config(s2_child_config),
    .s2_child_age(3'd0),
    .s2_parent_state(64'd0),
    .s2_parent_config(28'd0),
    .s2_parent_age(3'd0),
    .s2_now(16'd0),
    .s6_child_write(s6_child_write),
    .s6_child_state(),
    .s6_parent_write(s6_parent_write),
    .s6_parent_state(),
    .verdict_valid(verdict_valid),
    .verdict_color(verdict_color),
    .verdict_action(verdict_action),
    .verdict_length()
  );

  always #0.5 clk = ~clk;

  int cases = 0;
  int wrong = 0;
  int writes = 0;

  // each case alone in the pipeline, its verdict five edges later
  task automatic meter(logic index_error, logic [3:0] flags, logic [1:0] precolor, logic [63:0] state,
                       output logic [1:0] color, output logic [1:0] action);
    @(negedge clk);
    s2_valid = 1'b1;
    s2_kind = KIND_DESCRIPTOR;
    s2_index_error = index_error;
    s2_length = 14'd100;
    s2_color = precolor;
    s2_child_state = state;
    s2_child_config = {12'h010, 12'h010, 12'hC88, 12'hC89, 12'h000, flags};
    @(negedge clk);
    s2_valid = 1'b0;
    s2_child_config = '0;
    for (int edge_count = 0; edge_count < 6; edge_count++) begin
      if (s6_child_write === 1'b1 || s6_parent_write === 1'b1) writes += index_error;
      if (verdict_valid === 1'b1) break;
      @(negedge clk);
    end
    color = verdict_color;
    action = verdict_action;
    if (verdict_valid !== 1'b1) begin
      color = 2'bxx;
      action = 2'bxx;
    end
  endtask

  initial begin
    logic [1:0] color;
    logic [1:0] action;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int flags = 0; flags < 16; flags++)
      for (int precolor = 0; precolor < 4; precolor++)
        for (int state_index = 0; state_index < 2; state_index++) begin
          logic [63:0] state;
          state = state_index == 0 ? 64'd0 : {24'h00C800, 24'h019000, 16'd0};
          meter(1'b1, 4'(flags), 2'(precolor), state, color, action);
          cases++;
          if (color !== COLOR_RED || action !== ACTION_INDEX_ERROR) begin
            wrong++;
            if (wrong <= 10)
              $display("index error, flags %b, precolor %0d: verdict %b/%b, expected red with action 3", 4'(flags),
                       precolor, color, action);
          end
        end
    if (wrong == 0 && writes == 0 && cases == 128)
      $display("PASS meter_index_errors: %0d index errors with every flag and precolor, all red with action 3, no state write",
               cases);
    else
      $display("FAIL meter_index_errors: %0d of %0d index errors not red with action 3, %0d state writes", wrong,
               cases, writes);
    $display("%0d passed, %0d failed", wrong == 0 && writes == 0, wrong != 0 || writes != 0);
    if (wrong != 0 || writes != 0) $error("meter index errors failed");
    $finish;
  end

endmodule
