module policer_top_config
  import policer_pkg::*;
(
  input  logic             clk,
  input  logic             port_reset_n,
  input  logic             core_reset_n,

  input  logic             cfg_in_valid,
  input  logic [31:0]      cfg_in_data,
  input  logic             cfg_in_last,
  output logic             cfg_in_ready,
  output logic             cfg_out_valid,
  output logic [31:0]      cfg_out_data,
  output logic             cfg_out_last,
  input  logic             cfg_out_ready,

  input  logic [PIPES-1:0] init_done,

  output logic             ring_send,
  output logic [1:0]       ring_opcode,
  output logic [3:0]       ring_slice,
  output logic [3:0]       ring_table,
  output logic [15:0]      ring_index,
  output logic [63:0]      ring_data,
  input  logic             ring_return_valid,
  input  logic             ring_return_kind,
  input  logic             ring_return_error,
  input  logic [63:0]      ring_return_data,

  output logic             write_tick_cycles,
  output logic             write_tick_count,
  output logic             write_counter,
  output logic [5:0]       counter_index,
  output logic [47:0]      write_value,
  output logic             clear_counter,
  input  logic [15:0]      tick_cycles,
  input  logic [15:0]      tick_count,
  input  logic [47:0]      counter_value
);

  typedef enum logic [1:0] {
    STATE_COLLECT,
    STATE_EXECUTE,
    STATE_RING,
    STATE_RESPOND
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        in_valid;
  logic [31:0] in_data;
  logic        in_last;
  logic        in_ready;
  logic        taken;

  logic        held_valid;
  logic        held_valid_next;
  logic [31:0] held_data;
  logic        held_last;

  logic        collect;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        consume;
  logic [1:0]  word_count;
  logic [1:0]  packet_opcode;
  logic        length_fits;
  logic        read_clear_header;

  logic [31:0] header;
  logic [31:0] data_high;
  logic [31:0] data_low;
  logic        malformed;
  logic [1:0]  opcode;
  logic [3:0]  target;
  logic [3:0]  table_number;
  logic [15:0] index;
  logic        unused_header_bits;

  logic        to_top;
  logic        time_access;
  logic        counter_access;
  logic        top_access;
  logic        top_write;
  logic        top_read;
  logic        read_opcode;

  logic        header_start;
  logic [1:0]  status;
  logic [1:0]  response_words;
  logic [31:0] response_header;
  logic        top_read_first;
  logic [63:0] top_value;
  logic [63:0] response_data;
  logic [31:0] first_data_word;
  logic [1:0]  words_left;
  logic        out_advance;
  logic        swept;

  // input station
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cfg_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= cfg_in_data;
    in_last <= cfg_in_last;
  end

  // ready as the pin showed it when the station took the word
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= cfg_in_ready;
    end
  end

  assign taken = in_valid && in_ready;

  // cfg_in_ready falls two cycles after the last word of a request, so the
  // word of the cycle in between is taken and held here until the response ends
  assign collect = state == STATE_COLLECT;
  assign held_valid_next = collect ? 1'b0 : (held_valid || taken);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!collect && taken) begin
      held_data <= in_data;
      held_last <= in_last;
    end
  end

  assign word_valid = held_valid || taken;
  assign word_data = held_valid ? held_data : in_data;
  assign word_last = held_valid ? held_last : in_last;
  assign consume = collect && word_valid;

  // packet collection
  assign packet_opcode = (word_count == 2'd0) ? word_data[31:30] : header[31:30];
  assign read_clear_header = word_data[31:30] == OPCODE_READ_CLEAR
                          && word_data[29:26] == TARGET_TOP
                          && word_data[25:22] == TABLE_COUNTERS;
  assign length_fits = (packet_opcode == OPCODE_READ && word_count == 2'd0)
                    || (packet_opcode == OPCODE_WRITE && word_count == 2'd2)
                    || (read_clear_header && word_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      word_count <= 2'd0;
    end else if (consume) begin
      if (word_last) begin
        word_count <= 2'd0;
      end else if (word_count != 2'd3) begin
        word_count <= word_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      header <= 32'd0;
      data_high <= 32'd0;
      data_low <= 32'd0;
      malformed <= 1'b0;
    end else if (consume) begin
      if (word_count == 2'd0) begin
        header <= word_data;
      end
      if (word_count == 2'd1) begin
        data_high <= word_data;
      end
      if (word_count == 2'd2) begin
        data_low <= word_data;
      end
      if (word_last) begin
        malformed <= !length_fits;
      end
    end
  end

  assign opcode = header[31:30];
  assign target = header[29:26];
  assign table_number = header[25:22];
  assign index = header[15:0];
  assign unused_header_bits = ^header[21:16];

  // top register decode
  assign to_top = target == TARGET_TOP;
  assign time_access = table_number == TABLE_TIME_BASE && index[15:1] == 15'd0;
  assign counter_access = table_number == TABLE_COUNTERS && index[15:6] == 10'd0;
  assign top_access = state == STATE_EXECUTE && !malformed && to_top;
  assign read_opcode = opcode == OPCODE_READ || opcode == OPCODE_READ_CLEAR;
  assign top_write = top_access && opcode == OPCODE_WRITE;
  assign top_read = top_access && read_opcode && (time_access || counter_access);

  // a top write takes effect in the cycle its response header is first valid
  assign write_tick_cycles = top_write && time_access && !index[0];
  assign write_tick_count = top_write && time_access && index[0];
  assign write_counter = top_write && counter_access;
  assign write_value = {data_high[15:0], data_low};
  assign counter_index = index[5:0];

  // ring request
  assign ring_send = state == STATE_EXECUTE && !malformed && !to_top;
  assign ring_opcode = opcode;
  assign ring_slice = target;
  assign ring_table = table_number;
  assign ring_index = index;
  assign ring_data = {data_high, data_low};

  // sequence
  always_comb begin
    state_next = state;
    case (state)
      STATE_COLLECT: begin
        if (consume && word_last) begin
          state_next = STATE_EXECUTE;
        end
      end
      STATE_EXECUTE: begin
        state_next = ring_send ? STATE_RING : STATE_RESPOND;
      end
      STATE_RING: begin
        if (ring_return_valid) begin
          state_next = STATE_RESPOND;
        end
      end
      STATE_RESPOND: begin
        if (!cfg_out_valid && words_left == 2'd0) begin
          state_next = STATE_COLLECT;
        end
      end
      default: begin
        state_next = STATE_COLLECT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state <= STATE_COLLECT;
    end else begin
      state <= state_next;
    end
  end

  // response status
  always_comb begin
    header_start = 1'b0;
    status = STATUS_DONE;
    if (state == STATE_EXECUTE && !ring_send) begin
      header_start = 1'b1;
      if (malformed) begin
        status = STATUS_MALFORMED;
      end else if (!(time_access || counter_access)) begin
        status = STATUS_BAD_ACCESS;
      end
    end else if (state == STATE_RING && ring_return_valid) begin
      header_start = 1'b1;
      if (!ring_return_kind) begin
        status = STATUS_UNCLAIMED;
      end else if (ring_return_error) begin
        status = STATUS_BAD_ACCESS;
      end
    end
  end

  assign response_words = (status == STATUS_DONE && read_opcode) ? 2'd2 : 2'd0;
  assign response_header = {opcode, target, table_number, status, 4'd0, index};

  // a top read returns the register as it is in the header's first cycle,
  // taken live for the first data word and held for the second
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      top_read_first <= 1'b0;
    end else begin
      top_read_first <= top_read;
    end
  end

  // a read-and-clear clears the counter in the cycle in which it is read
  assign clear_counter = top_read_first && opcode == OPCODE_READ_CLEAR;

  assign top_value = time_access ? {48'd0, index[0] ? tick_count : tick_cycles} : {16'd0, counter_value};

  always_ff @(posedge clk) begin
    if (state == STATE_RING && ring_return_valid) begin
      response_data <= ring_return_data;
    end else if (top_read_first) begin
      response_data <= top_value;
    end
  end

  assign first_data_word = top_read_first ? top_value[63:32] : response_data[63:32];

  // response words
  assign out_advance = !cfg_out_valid || cfg_out_ready;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      words_left <= 2'd0;
    end else if (header_start) begin
      words_left <= response_words;
    end else if (out_advance && words_left != 2'd0) begin
      words_left <= words_left - 2'd1;
    end
  end

  // cfg_out registers, advanced by cfg_out_ready in the same cycle
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data <= 32'd0;
      cfg_out_last <= 1'b0;
    end else if (header_start) begin
      cfg_out_valid <= 1'b1;
      cfg_out_data <= response_header;
      cfg_out_last <= response_words == 2'd0;
    end else if (out_advance) begin
      cfg_out_valid <= words_left != 2'd0;
      if (words_left != 2'd0) begin
        cfg_out_data <= (words_left == 2'd2) ? first_data_word : response_data[31:0];
        cfg_out_last <= words_left == 2'd1;
      end
    end
  end

  // a slice raises desc_ready one cycle after init_done, so the extra register
  // on init_done lets cfg_in_ready rise together with the desc_ready outputs
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      swept <= 1'b0;
    end else begin
      swept <= &init_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      cfg_in_ready <= 1'b0;
    end else begin
      cfg_in_ready <= swept && state_next == STATE_COLLECT && !held_valid_next;
    end
  end

endmodule
