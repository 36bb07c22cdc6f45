module policer_top_time
  import policer_pkg::*;
#(
  parameter int RESET_LAG = 3
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        write_tick_cycles,
  input  logic        write_tick_count,
  input  logic [15:0] write_value,
  output logic [15:0] tick_cycles,
  output logic [15:0] tick_count
);

  logic [15:0] divider;
  logic [15:0] divider_last;
  logic        tick_end;

  assign tick_end = divider == divider_last;

  // tick length, 0 counts as 1
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_cycles <= 16'(TICK_RESET);
      divider_last <= 16'(TICK_RESET - 1);
    end else if (write_tick_cycles) begin
      tick_cycles <= write_value;
      divider_last <= (write_value == 16'd0) ? 16'd0 : write_value - 16'd1;
    end
  end

  // reset_n leaves reset RESET_LAG cycles after the rst_n pin, so the divider
  // is held at that count to read 0 in the first cycle the pin is high
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      divider <= 16'(RESET_LAG);
    end else if (write_tick_cycles || write_tick_count || tick_end) begin
      divider <= 16'd0;
    end else begin
      divider <= divider + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_count <= 16'd0;
    end else if (write_tick_count) begin
      tick_count <= write_value;
    end else if (tick_end) begin
      tick_count <= tick_count + 16'd1;
    end
  end

endmodule
