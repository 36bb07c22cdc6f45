module policer_slice
  import policer_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             slice_id,
  input  logic                   desc_valid,
  input  logic [CHILD_BITS-1:0]  desc_child,
  input  logic [LENGTH_BITS-1:0] desc_length,
  input  logic [1:0]             desc_color,
  output logic                   desc_ready,
  output logic                   init_done,
  output logic                   verdict_valid,
  output logic [1:0]             verdict_color,
  output logic [1:0]             verdict_action,
  output logic [LENGTH_BITS-1:0] verdict_length,
  input  logic                   ring_in_valid,
  input  logic                   ring_in_kind,
  input  logic [1:0]             ring_in_opcode,
  input  logic [3:0]             ring_in_slice,
  input  logic [3:0]             ring_in_table,
  input  logic [15:0]            ring_in_index,
  input  logic [63:0]            ring_in_data,
  input  logic                   ring_in_error,
  output logic                   ring_out_valid,
  output logic                   ring_out_kind,
  output logic [1:0]             ring_out_opcode,
  output logic [3:0]             ring_out_slice,
  output logic [3:0]             ring_out_table,
  output logic [15:0]            ring_out_index,
  output logic [63:0]            ring_out_data,
  output logic                   ring_out_error,
  input  logic [15:0]            time_now,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  // reset: ready from the pin register, the rest two registers later
  logic rst_pin;
  logic reset_delayed;
  logic reset_n;

  always_ff @(posedge clk) begin
    rst_pin <= rst_n;
    reset_delayed <= rst_pin;
    reset_n <= reset_delayed;
  end

  // S0 pin registers
  logic                   desc_valid_pin;
  logic [CHILD_BITS-1:0]  desc_child_pin;
  logic [LENGTH_BITS-1:0] desc_length_pin;
  logic [1:0]             desc_color_pin;
  logic [15:0]            time_pin;
  logic                   time_high_before;
  logic                   boundary;

  // a parent map read takes the S0 lookup in a cycle without a descriptor,
  // loading its index into the child pin register to keep the lookup short;
  // above 512 children that cycle reads the map's second copy instead
  logic                   lookup_borrowed;
  logic                   map_read_pending;
  logic [CHILD_BITS-1:0]  request_child;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_valid_pin <= 1'b0;
      lookup_borrowed <= 1'b0;
    end else begin
      desc_valid_pin <= desc_valid;
      lookup_borrowed <= map_read_pending && !desc_valid;
    end
    desc_child_pin <= map_read_pending && !desc_valid ? request_child : desc_child;
    desc_length_pin <= desc_length;
    desc_color_pin <= desc_color;
    time_pin <= time_now;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      time_high_before <= 1'b0;
    end else begin
      time_high_before <= time_pin[15];
    end
  end

  assign boundary = time_high_before && !time_pin[15];

  assign scan_out = 4'd0;

  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in;

  // init sweep
  logic       init_active;
  logic [6:0] init_index;

  policer_slice_init u_init (
    .clk(clk),
    .reset_n(reset_n),
    .active(init_active),
    .index(init_index),
    .done(init_done)
  );

  // ring station
  logic                   request_valid;
  logic                   request_urgent;
  logic                   request_write;
  logic [3:0]             request_table;
  logic [63:0]            request_data;
  logic [63:0]            response_data;
  logic                   issue_ring;
  logic [PARENT_BITS-1:0] lookup_parent;
  logic [PARENT_BITS-1:0] map_read_parent;

  policer_slice_ring u_ring (
    .clk(clk),
    .reset_n(reset_n),
    .slice_id(slice_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_kind(ring_in_kind),
    .ring_in_opcode(ring_in_opcode),
    .ring_in_slice(ring_in_slice),
    .ring_in_table(ring_in_table),
    .ring_in_index(ring_in_index),
    .ring_in_data(ring_in_data),
    .ring_in_error(ring_in_error),
    .ring_out_valid(ring_out_valid),
    .ring_out_kind(ring_out_kind),
    .ring_out_opcode(ring_out_opcode),
    .ring_out_slice(ring_out_slice),
    .ring_out_table(ring_out_table),
    .ring_out_index(ring_out_index),
    .ring_out_data(ring_out_data),
    .ring_out_error(ring_out_error),
    .request_valid(request_valid),
    .request_urgent(request_urgent),
    .request_write(request_write),
    .request_table(request_table),
    .request_child(request_child),
    .request_data(request_data),
    .request_issued(issue_ring),
    .read_data(response_data),
    .map_read_pending(map_read_pending),
    .map_read_done(lookup_borrowed),
    .map_read_parent(map_read_parent)
  );

  // parent lookup in S0
  logic                   map_write;
  logic [PARENT_BITS-1:0] request_parent;

  assign request_parent = request_data[PARENT_BITS-1:0];

  policer_slice_parent_map u_parent_map (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .init_active(init_active),
    .init_index(init_index),
    .pin_valid(desc_valid),
    .pin_child(desc_child),
    .lookup_child(desc_child_pin),
    .lookup_parent(lookup_parent),
    .read_pending(map_read_pending),
    .read_enable(map_read_pending && !desc_valid),
    .read_child(request_child),
    .read_parent(map_read_parent),
    .write_enable(map_write),
    .write_child(request_child),
    .write_parent(request_parent)
  );

  // S1 input queue
  logic                   head_valid;
  logic [CHILD_BITS-1:0]  head_child;
  logic [LENGTH_BITS-1:0] head_length;
  logic [1:0]             head_color;
  logic [PARENT_BITS-1:0] head_parent;
  logic                   head_index_error;
  logic                   queue_empty;
  logic                   issue_head;

  policer_slice_queue u_queue (
    .clk(clk),
    .reset_n(reset_n),
    .ready_reset_n(rst_pin),
    .init_done(init_done),
    .ready_block(map_read_pending),
    .push(desc_valid_pin),
    .push_child(desc_child_pin),
    .push_length(desc_length_pin),
    .push_color(desc_color_pin),
    .push_parent(lookup_parent),
    .pop(issue_head),
    .map_write(map_write),
    .map_child(request_child),
    .map_parent(request_parent),
    .head_valid(head_valid),
    .head_child(head_child),
    .head_length(head_length),
    .head_color(head_color),
    .head_parent(head_parent),
    .head_index_error(head_index_error),
    .empty(queue_empty),
    .desc_ready(desc_ready)
  );

  // refresh engine
  logic                  refresh_forced;
  logic [CHILD_BITS-1:0] refresh_child;
  logic                  issue_refresh;

  policer_slice_refresh u_refresh (
    .clk(clk),
    .reset_n(reset_n),
    .boundary(boundary),
    .issued(issue_refresh),
    .pointer(refresh_child),
    .forced(refresh_forced)
  );

  // ages
  logic [2:0]             head_child_age;
  logic [2:0]             head_parent_age;
  logic [2:0]             refresh_child_age;
  logic [2:0]             refresh_parent_age;
  logic                   child_write;
  logic                   parent_write;
  logic                   tracker_child_write;
  logic                   tracker_parent_write;
  logic [CHILD_BITS-1:0]  s6_child;
  logic [PARENT_BITS-1:0] s6_parent;
  logic [2:0]             s6_age;

  policer_slice_ages u_ages (
    .clk(clk),
    .reset_n(reset_n),
    .boundary(boundary),
    .head_child(head_child),
    .head_parent(head_parent),
    .refresh_child(refresh_child),
    .head_child_age(head_child_age),
    .head_parent_age(head_parent_age),
    .refresh_child_age(refresh_child_age),
    .refresh_parent_age(refresh_parent_age),
    .child_write(child_write),
    .child_write_index(s6_child),
    .child_write_age(s6_age),
    .parent_write(parent_write),
    .parent_write_index(s6_parent),
    .parent_write_age(s6_age)
  );

  // issue arbitration and the issue register
  logic                   hold_head;
  logic                   hold_ring;
  logic                   hold_refresh;
  logic                   issue_write_child;
  logic                   issue_write_parent;
  logic                   issue_ordered;
  logic                   ring_uses_child;
  logic                   ring_uses_parent;
  logic [CHILD_BANKS-1:0] child_clock_enable;
  logic [CHILD_BANKS-1:0] child_read_enable;
  logic [CHILD_BANKS-1:0] child_config_enable;
  logic [CHILD_BANKS-1:0] child_config_write;
  logic [6:0]             child_address;
  logic [63:0]            child_config_data;
  logic [1:0]             parent_clock_enable;
  logic [1:0]             parent_read_enable;
  logic [1:0]             parent_config_enable;
  logic [1:0]             parent_config_write;
  logic [5:0]             parent_address;
  logic [27:0]            parent_config_data;
  logic                   s2_valid;
  kind_t                  s2_kind;
  logic                   s2_index_error;
  logic [LENGTH_BITS-1:0] s2_length;
  logic [1:0]             s2_color;
  logic [CHILD_BITS-1:0]  s2_child;
  logic [PARENT_BITS-1:0] s2_parent;
  logic [2:0]             s2_child_age;
  logic [2:0]             s2_parent_age;

  policer_slice_issue u_issue (
    .clk(clk),
    .reset_n(reset_n),
    .boundary(boundary),
    .init_active(init_active),
    .init_index(init_index),
    .refresh_enable(init_done),
    .refresh_forced(refresh_forced),
    .refresh_child(refresh_child),
    .hold_refresh(hold_refresh),
    .request_valid(request_valid),
    .request_urgent(request_urgent),
    .request_write(request_write),
    .request_table(request_table),
    .request_child(request_child),
    .request_data(request_data),
    .hold_ring(hold_ring),
    .queue_empty(queue_empty),
    .head_valid(head_valid),
    .head_child(head_child),
    .head_length(head_length),
    .head_color(head_color),
    .head_parent(head_parent),
    .head_index_error(head_index_error),
    .hold_head(hold_head),
    .head_child_age(head_child_age),
    .head_parent_age(head_parent_age),
    .refresh_child_age(refresh_child_age),
    .refresh_parent_age(refresh_parent_age),
    .issue_head(issue_head),
    .issue_ring(issue_ring),
    .issue_refresh(issue_refresh),
    .issue_write_child(issue_write_child),
    .issue_write_parent(issue_write_parent),
    .issue_ordered(issue_ordered),
    .ring_uses_child(ring_uses_child),
    .ring_uses_parent(ring_uses_parent),
    .map_write(map_write),
    .child_clock_enable(child_clock_enable),
    .parent_clock_enable(parent_clock_enable),
    .child_read_enable(child_read_enable),
    .child_config_enable(child_config_enable),
    .child_config_write(child_config_write),
    .child_address(child_address),
    .child_config_data(child_config_data),
    .parent_read_enable(parent_read_enable),
    .parent_config_enable(parent_config_enable),
    .parent_config_write(parent_config_write),
    .parent_address(parent_address),
    .parent_config_data(parent_config_data),
    .s2_valid(s2_valid),
    .s2_kind(s2_kind),
    .s2_index_error(s2_index_error),
    .s2_length(s2_length),
    .s2_color(s2_color),
    .s2_child(s2_child),
    .s2_parent(s2_parent),
    .s2_child_age(s2_child_age),
    .s2_parent_age(s2_parent_age)
  );

  // dependency tracker over S2 to S6
  policer_slice_tracker u_tracker (
    .clk(clk),
    .reset_n(reset_n),
    .boundary(boundary),
    .issue_head(issue_head),
    .issue_ring(issue_ring),
    .issue_refresh(issue_refresh),
    .issue_write_child(issue_write_child),
    .issue_write_parent(issue_write_parent),
    .issue_ordered(issue_ordered),
    .s2_child(s2_child),
    .s2_parent(s2_parent),
    .head_child(head_child),
    .head_parent(head_parent),
    .ring_child(request_child),
    .ring_parent(request_child[PARENT_BITS-1:0]),
    .ring_uses_child(ring_uses_child),
    .ring_uses_parent(ring_uses_parent),
    .refresh_child(refresh_child),
    .hold_head(hold_head),
    .hold_ring(hold_ring),
    .hold_refresh(hold_refresh),
    .s6_child_write(tracker_child_write),
    .s6_child(s6_child),
    .s6_parent_write(tracker_parent_write),
    .s6_parent(s6_parent),
    .s6_age(s6_age)
  );

  // state and configuration banks
  logic [63:0] memory_child_state;
  logic [63:0] memory_child_config;
  logic [63:0] memory_parent_state;
  logic [27:0] memory_parent_config;
  logic        meter_child_write;
  logic        meter_parent_write;
  logic [63:0] s6_child_state;
  logic [63:0] s6_parent_state;

  assign child_write = tracker_child_write && meter_child_write;
  assign parent_write = tracker_parent_write && meter_parent_write;

  policer_slice_memory u_memory (
    .clk(clk),
    .scan_en(scan_en),
    .init_active(init_active),
    .init_index(init_index),
    .child_clock_enable(child_clock_enable),
    .child_read_enable(child_read_enable),
    .child_config_enable(child_config_enable),
    .child_config_write(child_config_write),
    .child_address(child_address),
    .child_config_data(child_config_data),
    .parent_clock_enable(parent_clock_enable),
    .parent_read_enable(parent_read_enable),
    .parent_config_enable(parent_config_enable),
    .parent_config_write(parent_config_write),
    .parent_address(parent_address),
    .parent_config_data(parent_config_data),
    .s2_child_bank(s2_child[CHILD_BITS-1:7]),
    .s2_parent_bank(s2_parent[6]),
    .s2_child_state(memory_child_state),
    .s2_child_config(memory_child_config),
    .s2_parent_state(memory_parent_state),
    .s2_parent_config(memory_parent_config),
    .child_write(child_write),
    .child_write_index(s6_child),
    .child_write_data(s6_child_state),
    .parent_write(parent_write),
    .parent_write_index(s6_parent),
    .parent_write_data(s6_parent_state)
  );

  // read data of a ring access in S2
  always_comb begin
    case (request_table)
      TABLE_CHILD_CONFIG: response_data = memory_child_config;
      TABLE_CHILD_STATE: response_data = memory_child_state;
      TABLE_PARENT_CONFIG: response_data = 64'(memory_parent_config);
      default: response_data = memory_parent_state;
    endcase
  end

  // metering datapath, S2 to S7; a configuration write feeds the new word
  logic [63:0] s2_child_config;
  logic [27:0] s2_parent_config;

  assign s2_child_config = s2_kind == KIND_CHILD_CONFIG ? request_data : memory_child_config;
  assign s2_parent_config = s2_kind == KIND_PARENT_CONFIG ? request_data[27:0] : memory_parent_config;

  policer_meter u_meter (
    .clk(clk),
    .rst_n(reset_n),
    .s2_valid(s2_valid),
    .s2_kind(s2_kind),
    .s2_index_error(s2_index_error),
    .s2_length(s2_length),
    .s2_color(s2_color),
    .s2_child_state(memory_child_state),
    .s2_child_config(s2_child_config),
    .s2_child_age(s2_child_age),
    .s2_parent_state(memory_parent_state),
    .s2_parent_config(s2_parent_config),
    .s2_parent_age(s2_parent_age),
    .s2_now(time_pin),
    .s6_child_write(meter_child_write),
    .s6_child_state(s6_child_state),
    .s6_parent_write(meter_parent_write),
    .s6_parent_state(s6_parent_state),
    .verdict_valid(verdict_valid),
    .verdict_color(verdict_color),
    .verdict_action(verdict_action),
    .verdict_length(verdict_length)
  );

endmodule
