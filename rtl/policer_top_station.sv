module policer_top_station
  import policer_pkg::*;
(
  input  logic                   clk,
  input  logic                   port_reset_n,
  input  logic                   pipe_reset_n,

  input  logic                   desc_valid,
  input  logic [CHILD_BITS-1:0]  desc_child,
  input  logic [LENGTH_BITS-1:0] desc_length,
  input  logic [1:0]             desc_color,
  output logic                   desc_ready,
  output logic                   verdict_valid,
  output logic [1:0]             verdict_color,
  output logic [1:0]             verdict_action,

  output logic                   slice_desc_valid,
  output logic [CHILD_BITS-1:0]  slice_desc_child,
  output logic [LENGTH_BITS-1:0] slice_desc_length,
  output logic [1:0]             slice_desc_color,
  input  logic                   slice_desc_ready,
  input  logic                   slice_verdict_valid,
  input  logic [1:0]             slice_verdict_color,
  input  logic [1:0]             slice_verdict_action
);

  // descriptor station
  always_ff @(posedge clk) begin
    if (!pipe_reset_n) begin
      slice_desc_valid <= 1'b0;
    end else begin
      slice_desc_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_desc_child <= desc_child;
    slice_desc_length <= desc_length;
    slice_desc_color <= desc_color;
  end

  // ready and verdict stations leave their reset two cycles ahead of the slice
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      desc_ready <= 1'b0;
      verdict_valid <= 1'b0;
      verdict_color <= 2'd0;
      verdict_action <= 2'd0;
    end else begin
      desc_ready <= slice_desc_ready;
      verdict_valid <= slice_verdict_valid;
      verdict_color <= slice_verdict_color;
      verdict_action <= slice_verdict_action;
    end
  end

endmodule
