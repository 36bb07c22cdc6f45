// A test input of the metal-only stage's checks and never a change of the
// slice. A few gates and a flop between two meter registers, with one more
// input from a child configuration bank, so that the mapping places buffers,
// logic and a spare flop.
module metal_test_patch (
  input  logic clk,
  input  logic color_q_n,
  input  logic config_bit,
  output logic color_next
);

  logic mixed;
  logic held;

  assign mixed = !(color_q_n ^ config_bit);

  always_ff @(posedge clk) begin
    held <= mixed;
  end

  assign color_next = !(held && color_q_n);

endmodule
