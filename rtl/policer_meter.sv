module policer_meter
  import policer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s2_valid,
  input  kind_t       s2_kind,
  input  logic        s2_index_error,
  input  logic [13:0] s2_length,
  input  logic [1:0]  s2_color,
  input  logic [63:0] s2_child_state,
  input  logic [63:0] s2_child_config,
  input  logic [2:0]  s2_child_age,
  input  logic [63:0] s2_parent_state,
  input  logic [27:0] s2_parent_config,
  input  logic [2:0]  s2_parent_age,
  input  logic [15:0] s2_now,
  output logic        s6_child_write,
  output logic [63:0] s6_child_state,
  output logic        s6_parent_write,
  output logic [63:0] s6_parent_state,
  output logic        verdict_valid,
  output logic [1:0]  verdict_color,
  output logic [1:0]  verdict_action,
  output logic [13:0] verdict_length
);

  function automatic logic [22:0] field_size(input logic [11:0] field);
    field_size = 23'(field[11:4]) << field[3:0];
  endfunction

  function automatic logic [15:0] low_mask(input logic [3:0] exponent);
    low_mask = 16'((17'd1 << exponent) - 17'd1);
  endfunction

  function automatic logic [22:0] frame_cost(input logic [13:0] length, input logic [3:0] exponent, input logic [15:0] dither_bits);
    logic [22:0] scaled;
    scaled = {1'b0, length, 8'd0} + {7'd0, dither_bits};
    frame_cost = scaled >> exponent;
  endfunction

  logic unused_fields;

  assign unused_fields = ^{s2_child_config[3:2], s2_parent_config[3:0], s2_parent_state[15:0]};

  // dither register
  logic        s2_metered;
  logic [15:0] dither;

  assign s2_metered = s2_valid && s2_kind == KIND_DESCRIPTOR && !s2_index_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dither <= DITHER_SEED;
    end else if (s2_metered) begin
      dither <= (dither >> 1) ^ (dither[0] ? DITHER_TAPS : 16'd0);
    end
  end

  // S2: elapsed ticks and sizes
  logic [18:0] s2_child_elapsed;
  logic [18:0] s2_parent_elapsed;
  logic        s2_child_full;
  logic        s2_parent_full;

  assign s2_child_elapsed = {s2_child_age, s2_now} - {3'b000, s2_child_state[15:0]};
  assign s2_parent_elapsed = {s2_parent_age, s2_now} - {3'b000, s2_parent_state[31:16]};
  assign s2_child_full = s2_child_age == 3'd7 || s2_kind == KIND_CHILD_CONFIG;
  assign s2_parent_full = s2_parent_age == 3'd7 || s2_kind == KIND_PARENT_CONFIG;

  logic               s3_valid;
  kind_t              s3_kind;
  logic               s3_index_error;
  logic [13:0]        s3_length;
  logic [1:0]         s3_color;
  logic               s3_color_aware;
  logic               s3_red_mark;
  logic               s3_yellow_drop;
  logic [15:0]        s3_now;
  logic [15:0]        s3_dither;
  logic               s3_child_full;
  logic               s3_parent_full;
  logic [18:0]        s3_child_elapsed;
  logic [18:0]        s3_parent_elapsed;
  logic [7:0]         s3_committed_rate;
  logic [7:0]         s3_peak_rate;
  logic [7:0]         s3_parent_rate;
  logic [3:0]         s3_committed_exponent;
  logic [3:0]         s3_peak_exponent;
  logic [3:0]         s3_parent_exponent;
  logic [22:0]        s3_committed_burst;
  logic [22:0]        s3_peak_burst;
  logic [22:0]        s3_parent_burst;
  logic [22:0]        s3_lending_limit;
  logic signed [23:0] s3_balance;
  logic [23:0]        s3_tokens;
  logic [31:0]        s3_pool;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_kind <= s2_kind;
    s3_index_error <= s2_index_error;
    s3_length <= s2_length;
    s3_color <= s2_color;
    s3_color_aware <= s2_child_config[0];
    s3_red_mark <= s2_child_config[1];
    s3_yellow_drop <= s2_child_config[2];
    s3_now <= s2_now;
    s3_dither <= dither;
    s3_child_full <= s2_child_full;
    s3_parent_full <= s2_parent_full;
    s3_child_elapsed <= s2_child_elapsed;
    s3_parent_elapsed <= s2_parent_elapsed;
    s3_committed_rate <= s2_child_config[63:56];
    s3_peak_rate <= s2_child_config[51:44];
    s3_parent_rate <= s2_parent_config[27:20];
    s3_committed_exponent <= s2_child_config[55:52];
    s3_peak_exponent <= s2_child_config[43:40];
    s3_parent_exponent <= s2_parent_config[19:16];
    s3_committed_burst <= field_size(s2_child_config[39:28]);
    s3_peak_burst <= field_size(s2_child_config[27:16]);
    s3_parent_burst <= field_size(s2_parent_config[15:4]);
    s3_lending_limit <= field_size(s2_child_config[15:4]);
    s3_balance <= s2_child_state[63:40];
    s3_tokens <= s2_child_state[39:16];
    s3_pool <= s2_parent_state[63:32];
  end

  // S3: credit products, room below each burst, frame costs
  logic [26:0]        s3_committed_credit;
  logic [26:0]        s3_peak_credit;
  logic [26:0]        s3_parent_credit;
  logic signed [24:0] s3_committed_room;
  logic signed [24:0] s3_peak_room;
  logic signed [32:0] s3_parent_room;
  logic [3:0]         s3_loan_exponent;
  logic [21:0]        s3_committed_cost;
  logic [21:0]        s3_peak_cost;
  logic [22:0]        s3_committed_cost_dithered;

  assign s3_committed_credit = s3_child_elapsed * s3_committed_rate;
  assign s3_peak_credit = s3_child_elapsed * s3_peak_rate;
  assign s3_parent_credit = s3_parent_elapsed * s3_parent_rate;
  assign s3_committed_room = $signed({2'b00, s3_committed_burst}) - 25'(s3_balance);
  assign s3_peak_room = $signed({2'b00, s3_peak_burst}) - $signed({1'b0, s3_tokens});
  assign s3_parent_room = $signed({10'd0, s3_parent_burst}) - $signed({1'b0, s3_pool});
  assign s3_committed_cost = 22'(frame_cost(s3_length, s3_committed_exponent, s3_dither & low_mask(s3_committed_exponent)));
  assign s3_peak_cost = 22'(frame_cost(s3_length, s3_peak_exponent, s3_dither & low_mask(s3_peak_exponent)));

  // the pool debit rounds at the parent exponent, so the dither bits up to
  // that exponent go into a second committed cost, which then equals the
  // committed cost plus (dither & parent mask) >> committed exponent
  assign s3_loan_exponent = s3_parent_exponent > s3_committed_exponent ? s3_parent_exponent : s3_committed_exponent;
  assign s3_committed_cost_dithered = frame_cost(s3_length, s3_committed_exponent, s3_dither & low_mask(s3_loan_exponent));

  logic               s4_valid;
  kind_t              s4_kind;
  logic               s4_index_error;
  logic [13:0]        s4_length;
  logic [1:0]         s4_color;
  logic               s4_color_aware;
  logic               s4_red_mark;
  logic               s4_yellow_drop;
  logic [15:0]        s4_now;
  logic               s4_child_full;
  logic               s4_parent_full;
  logic [26:0]        s4_committed_credit;
  logic [26:0]        s4_peak_credit;
  logic [26:0]        s4_parent_credit;
  logic signed [24:0] s4_committed_room;
  logic signed [24:0] s4_peak_room;
  logic signed [32:0] s4_parent_room;
  logic [22:0]        s4_committed_burst;
  logic [22:0]        s4_peak_burst;
  logic [22:0]        s4_parent_burst;
  logic [22:0]        s4_lending_limit;
  logic signed [23:0] s4_balance;
  logic [23:0]        s4_tokens;
  logic [31:0]        s4_pool;
  logic [21:0]        s4_committed_cost;
  logic [21:0]        s4_peak_cost;
  logic [22:0]        s4_committed_cost_dithered;
  logic               s4_debit_left;
  logic [3:0]         s4_debit_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_kind <= s3_kind;
    s4_index_error <= s3_index_error;
    s4_length <= s3_length;
    s4_color <= s3_color;
    s4_color_aware <= s3_color_aware;
    s4_red_mark <= s3_red_mark;
    s4_yellow_drop <= s3_yellow_drop;
    s4_now <= s3_now;
    s4_child_full <= s3_child_full;
    s4_parent_full <= s3_parent_full;
    s4_committed_credit <= s3_committed_credit;
    s4_peak_credit <= s3_peak_credit;
    s4_parent_credit <= s3_parent_credit;
    s4_committed_room <= s3_committed_room;
    s4_peak_room <= s3_peak_room;
    s4_parent_room <= s3_parent_room;
    s4_committed_burst <= s3_committed_burst;
    s4_peak_burst <= s3_peak_burst;
    s4_parent_burst <= s3_parent_burst;
    s4_lending_limit <= s3_lending_limit;
    s4_balance <= s3_balance;
    s4_tokens <= s3_tokens;
    s4_pool <= s3_pool;
    s4_committed_cost <= s3_committed_cost;
    s4_peak_cost <= s3_peak_cost;
    s4_committed_cost_dithered <= s3_committed_cost_dithered;
    s4_debit_left <= s3_committed_exponent >= s3_parent_exponent;
    s4_debit_shift <= s3_committed_exponent >= s3_parent_exponent ? s3_committed_exponent - s3_parent_exponent : s3_parent_exponent - s3_committed_exponent;
  end

  // S4: refill and clamp
  logic signed [28:0] s4_balance_sum;
  logic               s4_balance_over;
  logic               s4_tokens_over;
  logic               s4_pool_over;
  logic [23:0]        s4_balance_refilled;
  logic [23:0]        s4_tokens_refilled;
  logic [23:0]        s4_pool_refilled;

  assign s4_balance_sum = 29'(s4_balance) + $signed({2'b00, s4_committed_credit});
  assign s4_balance_over = s4_child_full || $signed({2'b00, s4_committed_credit}) > 29'(s4_committed_room);
  assign s4_tokens_over = s4_child_full || $signed({2'b00, s4_peak_credit}) > 29'(s4_peak_room);
  assign s4_pool_over = s4_parent_full || $signed({7'd0, s4_parent_credit}) > 34'(s4_parent_room);
  assign s4_balance_refilled = s4_balance_over ? {1'b0, s4_committed_burst} : s4_balance_sum[23:0];
  assign s4_tokens_refilled = s4_tokens_over ? {1'b0, s4_peak_burst} : 24'(s4_tokens + 24'(s4_peak_credit));
  assign s4_pool_refilled = s4_pool_over ? {1'b0, s4_parent_burst} : 24'(s4_pool + 32'(s4_parent_credit));

  // loan increase for each outcome of the refill, chosen once the clamp is known
  logic [22:0] s4_increase_full;
  logic [22:0] s4_increase_partial;
  logic [22:0] s4_increase;

  assign s4_increase_full = s4_committed_cost_dithered - s4_committed_burst;
  assign s4_increase_partial = s4_committed_cost_dithered - 23'(s4_balance) - 23'(s4_committed_credit);

  always_comb begin
    if (s4_balance_over) begin
      s4_increase = s4_increase_full;
    end else if (s4_balance_sum < 0) begin
      s4_increase = s4_committed_cost_dithered;
    end else begin
      s4_increase = s4_increase_partial;
    end
  end

  logic        s5_valid;
  kind_t       s5_kind;
  logic        s5_index_error;
  logic [13:0] s5_length;
  logic [1:0]  s5_color;
  logic        s5_color_aware;
  logic        s5_red_mark;
  logic        s5_yellow_drop;
  logic [15:0] s5_now;
  logic [23:0] s5_balance;
  logic [23:0] s5_tokens;
  logic [23:0] s5_pool;
  logic [22:0] s5_lending_limit;
  logic [21:0] s5_committed_cost;
  logic [21:0] s5_peak_cost;
  logic [22:0] s5_increase;
  logic        s5_debit_left;
  logic [3:0]  s5_debit_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_kind <= s4_kind;
    s5_index_error <= s4_index_error;
    s5_length <= s4_length;
    s5_color <= s4_color;
    s5_color_aware <= s4_color_aware;
    s5_red_mark <= s4_red_mark;
    s5_yellow_drop <= s4_yellow_drop;
    s5_now <= s4_now;
    s5_balance <= s4_balance_refilled;
    s5_tokens <= s4_tokens_refilled;
    s5_pool <= s4_pool_refilled;
    s5_lending_limit <= s4_lending_limit;
    s5_committed_cost <= s4_committed_cost;
    s5_peak_cost <= s4_peak_cost;
    s5_increase <= s4_increase;
    s5_debit_left <= s4_debit_left;
    s5_debit_shift <= s4_debit_shift;
  end

  // S5: compare with the frame and the pool
  logic signed [25:0] s5_balance_after;
  logic               s5_committed_ok;
  logic               s5_limit_ok;
  logic [24:0]        s5_tokens_after;
  logic               s5_peak_ok;
  logic [23:0]        s5_debit;
  logic [24:0]        s5_pool_after;
  logic               s5_pool_ok;

  assign s5_balance_after = 26'($signed(s5_balance)) - $signed({4'd0, s5_committed_cost});
  assign s5_committed_ok = s5_balance_after >= 0;
  assign s5_limit_ok = s5_balance_after + $signed({3'd0, s5_lending_limit}) >= 0;
  assign s5_tokens_after = {1'b0, s5_tokens} - {3'd0, s5_peak_cost};
  assign s5_peak_ok = !s5_tokens_after[24];
  // a borrowed increase is at most the committed cost, so the debit is below
  // (length * 256 + 2^16) >> parent exponent and 24 bits cannot overflow
  assign s5_debit = s5_debit_left ? {1'b0, s5_increase} << s5_debit_shift : {1'b0, s5_increase >> s5_debit_shift};
  assign s5_pool_after = {1'b0, s5_pool} - {1'b0, s5_debit};
  assign s5_pool_ok = !s5_pool_after[24];

  // color decided except for the pool, so S6 only selects
  logic s5_descriptor;
  logic s5_metered;
  logic s5_red;
  logic s5_green_eligible;

  assign s5_descriptor = s5_valid && s5_kind == KIND_DESCRIPTOR;
  assign s5_metered = s5_descriptor && !s5_index_error;
  assign s5_red = s5_index_error || (s5_color_aware && s5_color[1]) || !s5_peak_ok;
  assign s5_green_eligible = s5_metered && !s5_red && !(s5_color_aware && s5_color[0]);

  logic        s6_descriptor;
  logic        s6_index_error;
  logic        s6_red;
  logic        s6_red_mark;
  logic        s6_yellow_drop;
  logic        s6_take_peak;
  logic        s6_plain_green;
  logic        s6_borrow_candidate;
  logic        s6_pool_ok;
  logic [13:0] s6_length;
  logic [15:0] s6_now;
  logic [23:0] s6_balance;
  logic [23:0] s6_tokens;
  logic [23:0] s6_pool;
  logic [23:0] s6_balance_after;
  logic [23:0] s6_tokens_after;
  logic [23:0] s6_pool_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_descriptor <= 1'b0;
      s6_child_write <= 1'b0;
      s6_parent_write <= 1'b0;
    end else begin
      s6_descriptor <= s5_descriptor;
      s6_child_write <= s5_metered || (s5_valid && (s5_kind == KIND_REFRESH || s5_kind == KIND_CHILD_CONFIG));
      s6_parent_write <= s5_metered || (s5_valid && (s5_kind == KIND_REFRESH || s5_kind == KIND_PARENT_CONFIG));
    end
  end

  always_ff @(posedge clk) begin
    s6_index_error <= s5_index_error;
    s6_red <= s5_red;
    s6_red_mark <= s5_red_mark;
    s6_yellow_drop <= s5_yellow_drop;
    s6_take_peak <= s5_metered && !s5_red;
    s6_plain_green <= s5_green_eligible && s5_committed_ok;
    s6_borrow_candidate <= s5_green_eligible && !s5_committed_ok && s5_limit_ok;
    s6_pool_ok <= s5_pool_ok;
    s6_length <= s5_length;
    s6_now <= s5_now;
    s6_balance <= s5_balance;
    s6_tokens <= s5_tokens;
    s6_pool <= s5_pool;
    s6_balance_after <= s5_balance_after[23:0];
    s6_tokens_after <= s5_tokens_after[23:0];
    s6_pool_after <= s5_pool_after[23:0];
  end

  // S6: borrow and new state
  logic       s6_borrow;
  logic       s6_green;
  logic [1:0] s6_verdict_color;
  logic [1:0] s6_verdict_action;

  assign s6_borrow = s6_borrow_candidate && s6_pool_ok;
  assign s6_green = s6_plain_green || s6_borrow;

  assign s6_child_state[63:40] = s6_green ? s6_balance_after : s6_balance;
  assign s6_child_state[39:16] = s6_take_peak ? s6_tokens_after : s6_tokens;
  assign s6_child_state[15:0] = s6_now;
  assign s6_parent_state[63:32] = {8'd0, s6_borrow ? s6_pool_after : s6_pool};
  assign s6_parent_state[31:16] = s6_now;
  assign s6_parent_state[15:0] = 16'd0;

  always_comb begin
    if (s6_red) begin
      s6_verdict_color = COLOR_RED;
    end else if (s6_green) begin
      s6_verdict_color = COLOR_GREEN;
    end else begin
      s6_verdict_color = COLOR_YELLOW;
    end
  end

  always_comb begin
    if (s6_index_error) begin
      s6_verdict_action = ACTION_INDEX_ERROR;
    end else if (s6_red && !s6_red_mark) begin
      s6_verdict_action = ACTION_DROP;
    end else if ((s6_red || !s6_green) && s6_yellow_drop) begin
      // yellow_drop takes precedence over red_mark, so red is never forwarded
      // where yellow is dropped
      s6_verdict_action = ACTION_DROP;
    end else if (s6_red || !s6_green) begin
      s6_verdict_action = ACTION_MARK;
    end else begin
      s6_verdict_action = ACTION_PASS;
    end
  end

  // S7: verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= s6_descriptor;
    end
  end

  always_ff @(posedge clk) begin
    verdict_color <= s6_verdict_color;
    verdict_action <= s6_verdict_action;
    verdict_length <= s6_length;
  end

endmodule
