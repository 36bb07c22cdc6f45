module policer_slice_init (
  input  logic       clk,
  input  logic       reset_n,
  output logic       active,
  output logic [6:0] index,
  output logic       done
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index <= '0;
      done <= 1'b0;
    end else if (!done) begin
      index <= index + 7'd1;
      done <= index == 7'd127;
    end
  end

  assign active = !done;

endmodule
