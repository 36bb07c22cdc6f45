module policer_top_counters
  import policer_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,

  input  logic [PIPES-1:0]                    verdict_valid,
  input  logic [PIPES-1:0][1:0]               verdict_color,
  input  logic [PIPES-1:0][1:0]               verdict_action,
  input  logic [PIPES-1:0][LENGTH_BITS-1:0]   verdict_length,

  input  logic                                write_enable,
  input  logic [5:0]                          write_index,
  input  logic [47:0]                         write_value,
  input  logic                                clear_enable,
  input  logic [5:0]                          read_index,
  output logic [47:0]                         read_value
);

  logic [PIPES-1:0][2:0]             count_frame;
  logic [PIPES-1:0]                  count_dropped;
  logic [PIPES-1:0]                  count_error;
  logic [PIPES-1:0][LENGTH_BITS-1:0] count_length;
  logic [8*PIPES-1:0][23:0]          counter_low;
  logic [8*PIPES-1:0]                counter_carry;
  logic [8*PIPES-1:0][23:0]          counter_high;
  logic [23:0]                       read_high;
  logic                              read_wide;

  // verdicts are taken in the same cycle as the output station takes them,
  // so a counter holds every verdict of the cycles before its own
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_frame <= '0;
      count_dropped <= '0;
      count_error <= '0;
    end else begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int color = 0; color < 3; color++) begin
          count_frame[pipe][color] <= verdict_valid[pipe] && verdict_color[pipe] == 2'(color);
        end
        count_dropped[pipe] <= verdict_valid[pipe] && verdict_action[pipe][1];
        count_error[pipe] <= verdict_valid[pipe] && verdict_action[pipe] == ACTION_INDEX_ERROR;
      end
    end
  end

  always_ff @(posedge clk) begin
    count_length <= verdict_length;
  end

  // a counter is kept as a low part and a high part that takes the carry of
  // the low part one cycle later, so a read adds the carry still pending
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    for (genvar kind = 0; kind < 8; kind++) begin : g_counter
      localparam int WIDTH = (kind >= 3 && kind <= 5) ? 48 : 40;
      localparam int HIGH = WIDTH - 24;
      localparam int INDEX = 8 * pipe + kind;

      logic [23:0]     increment;
      logic [23:0]     low;
      logic            carry;
      logic [HIGH-1:0] high;

      // which verdicts this counter takes
      if (kind < 3) begin : g_frames
        assign increment = 24'(count_frame[pipe][kind]);
      end else if (kind < 6) begin : g_bytes
        assign increment = count_frame[pipe][kind - 3] ? 24'(count_length[pipe]) : 24'd0;
      end else if (kind == 6) begin : g_dropped
        assign increment = 24'(count_dropped[pipe]);
      end else begin : g_errors
        assign increment = 24'(count_error[pipe]);
      end

      // a write replaces the count of the cycles before it, and a clear keeps
      // the verdicts of its own cycle
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          low <= 24'd0;
          carry <= 1'b0;
          high <= '0;
        end else if (clear_enable && read_index == 6'(INDEX)) begin
          low <= increment;
          carry <= 1'b0;
          high <= '0;
        end else if (write_enable && write_index == 6'(INDEX)) begin
          low <= write_value[23:0];
          carry <= 1'b0;
          high <= write_value[WIDTH-1:24];
        end else begin
          {carry, low} <= {1'b0, low} + {1'b0, increment};
          high <= high + HIGH'(carry);
        end
      end

      assign counter_low[INDEX] = low;
      assign counter_carry[INDEX] = carry;
      assign counter_high[INDEX] = 24'(high);
    end
  end

  // The high part of a 40-bit counter is 16 bits wide, so a carry pending at
  // its wrap must not show in bit 40 of a read.
  assign read_wide = read_index[2:0] >= 3'd3 && read_index[2:0] <= 3'd5;
  assign read_high = (counter_high[read_index] + 24'(counter_carry[read_index])) & (read_wide ? 24'hFF_FFFF : 24'h00_FFFF);
  assign read_value = {read_high, counter_low[read_index]};

endmodule
