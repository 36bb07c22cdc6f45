module policer_top_read_clear_decode
  import policer_pkg::*;
(
  // flop outputs of the frozen top, inverted as its scan flops give them
  input  logic                    core_reset_q_n,
  input  logic [1:0]              state_q_n,
  input  logic                    malformed_q_n,
  input  logic [1:0]              word_count_q_n,
  input  logic                    in_valid_q_n,
  input  logic                    in_ready_q_n,
  input  logic                    in_last_q_n,
  input  logic [31:22]            in_data_q_n,
  input  logic                    held_valid_q_n,
  input  logic                    held_last_q_n,
  input  logic [31:22]            held_data_q_n,
  input  logic [31:22]            header_q_n,
  input  logic [15:0]             index_q_n,
  input  logic                    top_read_first_q_n,
  input  logic                    return_valid_q_n,
  input  logic                    return_kind_q_n,
  input  logic                    return_error_q_n,
  input  logic                    cfg_out_valid_q_n,
  input  logic                    cfg_out_ready,
  input  logic [1:0]              words_left_q_n,
  input  logic [3*PIPES-1:0]      count_frame_q_n,
  input  logic [LENGTH_BITS*PIPES-1:0] count_length_q_n,
  input  logic [PIPES-1:0]        count_dropped_q_n,
  input  logic [PIPES-1:0]        count_error_q_n,

  // next states of the frozen logic, and the ones that replace them
  input  logic                    malformed_d,
  input  logic                    top_read_first_d,
  input  logic                    words_left_high_d,
  input  logic                    cfg_out_last_d,
  output logic                    malformed_next,
  output logic                    top_read_first_next,
  output logic                    words_left_high_next,
  output logic                    cfg_out_last_next,

  // bit 40 of a read, in the response register and in the first data word
  input  logic                    response_data_wrap_d,
  input  logic                    cfg_out_data_wrap_d,
  output logic                    response_data_wrap_next,
  output logic                    cfg_out_data_wrap_next,

  // clear of each counter, with and without the core reset, and the verdicts
  // of the clear's own cycle
  output logic [8*PIPES-1:0]       clear,
  output logic [8*PIPES-1:0]       clear_outside_reset,
  output logic [8*PIPES-1:0][23:0] increment
);

  logic        core_reset_n;
  logic [1:0]  state;
  logic        malformed;
  logic [1:0]  word_count;
  logic        held_valid;
  logic        taken;
  logic        consume;
  logic        word_last;
  logic [31:22] word_data;
  logic [31:22] header;
  logic [15:0] index;
  logic [1:0]  opcode;
  logic        read_clear;
  logic        to_top;
  logic        time_access;
  logic        counter_access;
  logic        execute_done;
  logic        ring_done;
  logic        clear_counter;
  logic        narrow_read;
  logic        header_start;
  logic        out_advance;

  assign core_reset_n = !core_reset_q_n;
  assign state = ~state_q_n;
  assign malformed = !malformed_q_n;
  assign word_count = ~word_count_q_n;
  assign held_valid = !held_valid_q_n;
  assign taken = !in_valid_q_n && !in_ready_q_n;
  assign header = ~header_q_n;
  assign index = ~index_q_n;
  assign opcode = header[31:30];
  assign read_clear = opcode == OPCODE_READ_CLEAR;

  // a one-word read-and-clear of the counters is no longer malformed
  assign consume = state == 2'd0 && (held_valid || taken);
  assign word_last = held_valid ? !held_last_q_n : !in_last_q_n;
  assign word_data = held_valid ? ~held_data_q_n : ~in_data_q_n;
  assign malformed_next = malformed_d && !(consume && word_last && word_count == 2'd0
                                           && word_data[31:30] == OPCODE_READ_CLEAR
                                           && word_data[29:26] == TARGET_TOP
                                           && word_data[25:22] == TABLE_COUNTERS);

  // read-and-clear answered as a top read, with two data words
  assign to_top = header[29:26] == TARGET_TOP;
  assign time_access = header[25:22] == TABLE_TIME_BASE && index[15:1] == 15'd0;
  assign counter_access = header[25:22] == TABLE_COUNTERS && index[15:6] == 10'd0;
  assign execute_done = state == 2'd1 && !malformed && to_top && (time_access || counter_access);
  assign ring_done = state == 2'd2 && !return_valid_q_n && !return_kind_q_n && return_error_q_n;
  assign top_read_first_next = top_read_first_d || (core_reset_n && execute_done && read_clear);
  assign words_left_high_next = words_left_high_d || (core_reset_n && (execute_done || ring_done) && read_clear);
  assign cfg_out_last_next = cfg_out_last_d && !((execute_done || ring_done) && read_clear);

  // bit 40 of a 40-bit counter's read is 0, also when a carry is pending at its wrap
  assign narrow_read = !(index[2:0] >= 3'd3 && index[2:0] <= 3'd5) && !time_access;
  assign header_start = (state == 2'd1 && (malformed || to_top)) || (state == 2'd2 && !return_valid_q_n);
  assign out_advance = cfg_out_valid_q_n || cfg_out_ready;
  assign response_data_wrap_next = response_data_wrap_d
                                && !(!top_read_first_q_n && !(state == 2'd2 && !return_valid_q_n) && narrow_read);
  assign cfg_out_data_wrap_next = cfg_out_data_wrap_d
                               && !(!header_start && out_advance && words_left_q_n == 2'b01
                                    && !top_read_first_q_n && narrow_read);

  // counter clear in the first cycle of the response header
  assign clear_counter = !top_read_first_q_n && read_clear;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    for (genvar kind = 0; kind < 8; kind++) begin : g_counter
      localparam int INDEX = 8 * pipe + kind;

      assign clear[INDEX] = clear_counter && index[5:0] == 6'(INDEX);
      assign clear_outside_reset[INDEX] = clear[INDEX] && core_reset_n;

      if (kind < 3) begin : g_frames
        assign increment[INDEX] = 24'(!count_frame_q_n[3 * pipe + kind]);
      end else if (kind < 6) begin : g_bytes
        logic [LENGTH_BITS-1:0] length;

        // inverted apart, since a cast would invert the extension too
        assign length = ~count_length_q_n[LENGTH_BITS * pipe +: LENGTH_BITS];
        assign increment[INDEX] = count_frame_q_n[3 * pipe + kind - 3] ? 24'd0 : 24'(length);
      end else if (kind == 6) begin : g_dropped
        assign increment[INDEX] = 24'(!count_dropped_q_n[pipe]);
      end else begin : g_errors
        assign increment[INDEX] = 24'(!count_error_q_n[pipe]);
      end
    end
  end

endmodule
