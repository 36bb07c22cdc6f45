module policer_top_reset
  import policer_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             port_reset_n,
  output logic [PIPES-1:0] pipe_reset_n,
  output logic             core_reset_n
);

  logic west_reset_n;
  logic east_reset_n;
  logic middle_reset_n;

  // station of the rst_n pin, drives the ready and output registers
  always_ff @(posedge clk) begin
    port_reset_n <= rst_n;
  end

  // second stage, one register a region
  always_ff @(posedge clk) begin
    west_reset_n <= port_reset_n;
    east_reset_n <= port_reset_n;
    middle_reset_n <= port_reset_n;
  end

  // third stage, one register a slice and one for the top logic
  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipe_reset_n[pipe] <= (pipe < PIPES / 2) ? west_reset_n : east_reset_n;
    end
    core_reset_n <= middle_reset_n;
  end

endmodule
