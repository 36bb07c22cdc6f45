module policer_slice_refresh
  import policer_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  boundary,
  input  logic                  issued,
  output logic [CHILD_BITS-1:0] pointer,
  output logic                  forced
);

  logic       sweep_end;
  logic [1:0] boundaries_seen;

  assign sweep_end = issued && pointer == CHILD_BITS'(CHILDREN - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= '0;
    end else if (sweep_end) begin
      pointer <= '0;
    end else if (issued) begin
      pointer <= pointer + 1'b1;
    end
  end

  // boundaries since the sweep started, saturating at 2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      boundaries_seen <= 2'd0;
    end else if (sweep_end) begin
      boundaries_seen <= {1'b0, boundary};
    end else if (boundary && !boundaries_seen[1]) begin
      boundaries_seen <= boundaries_seen + 2'd1;
    end
  end

  assign forced = boundaries_seen[1];

endmodule
