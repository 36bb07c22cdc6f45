module policer_slice_issue
  import policer_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   boundary,
  input  logic                   init_active,
  input  logic [6:0]             init_index,
  input  logic                   refresh_enable,
  input  logic                   refresh_forced,
  input  logic [CHILD_BITS-1:0]  refresh_child,
  input  logic                   hold_refresh,
  input  logic                   request_valid,
  input  logic                   request_urgent,
  input  logic                   request_write,
  input  logic [3:0]             request_table,
  input  logic [CHILD_BITS-1:0]  request_child,
  input  logic [63:0]            request_data,
  input  logic                   hold_ring,
  input  logic                   queue_empty,
  input  logic                   head_valid,
  input  logic [CHILD_BITS-1:0]  head_child,
  input  logic [LENGTH_BITS-1:0] head_length,
  input  logic [1:0]             head_color,
  input  logic [PARENT_BITS-1:0] head_parent,
  input  logic                   head_index_error,
  input  logic                   hold_head,
  input  logic [2:0]             head_child_age,
  input  logic [2:0]             head_parent_age,
  input  logic [2:0]             refresh_child_age,
  input  logic [2:0]             refresh_parent_age,
  output logic                   issue_head,
  output logic                   issue_ring,
  output logic                   issue_refresh,
  output logic                   issue_write_child,
  output logic                   issue_write_parent,
  output logic                   issue_ordered,
  output logic                   ring_uses_child,
  output logic                   ring_uses_parent,
  output logic                   map_write,
  output logic [CHILD_BANKS-1:0] child_clock_enable,
  output logic [1:0]             parent_clock_enable,
  output logic [CHILD_BANKS-1:0] child_read_enable,
  output logic [CHILD_BANKS-1:0] child_config_enable,
  output logic [CHILD_BANKS-1:0] child_config_write,
  output logic [6:0]             child_address,
  output logic [63:0]            child_config_data,
  output logic [1:0]             parent_read_enable,
  output logic [1:0]             parent_config_enable,
  output logic [1:0]             parent_config_write,
  output logic [5:0]             parent_address,
  output logic [27:0]            parent_config_data,
  output logic                   s2_valid,
  output kind_t                  s2_kind,
  output logic                   s2_index_error,
  output logic [LENGTH_BITS-1:0] s2_length,
  output logic [1:0]             s2_color,
  output logic [CHILD_BITS-1:0]  s2_child,
  output logic [PARENT_BITS-1:0] s2_parent,
  output logic [2:0]             s2_child_age,
  output logic [2:0]             s2_parent_age
);

  function automatic logic [2:0] saturated_add(input logic [2:0] age, input logic [1:0] steps);
    logic [3:0] sum;
    sum = {1'b0, age} + {2'd0, steps};
    saturated_add = sum[3] ? 3'd7 : sum[2:0];
  endfunction

  // ring access classes
  logic ring_child_config;
  logic ring_child_state;
  logic ring_parent_config;
  logic ring_parent_state;
  logic ring_config_write;

  assign ring_child_config = request_table == TABLE_CHILD_CONFIG;
  assign ring_child_state = request_table == TABLE_CHILD_STATE;
  assign ring_parent_config = request_table == TABLE_PARENT_CONFIG;
  assign ring_parent_state = request_table == TABLE_PARENT_STATE;
  assign ring_config_write = request_write && (ring_child_config || ring_parent_config);
  assign ring_uses_child = ring_child_config || ring_child_state;
  assign ring_uses_parent = ring_parent_config || ring_parent_state;

  // priority: init sweep, forced refresh, ring, head descriptor, idle refresh
  logic refresh_go;
  logic forced_go;
  logic ring_go;
  logic head_allowed;

  assign refresh_go = refresh_enable && !init_active && !hold_refresh;
  assign forced_go = refresh_go && refresh_forced;

  // A forced refresh that is held by a conflict stops the other candidates
  // until it issues. Otherwise a stream that keeps touching its child or
  // parent could postpone it past the age bound.
  logic refresh_issued_last;
  logic forced_waiting;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refresh_issued_last <= 1'b0;
    end else begin
      refresh_issued_last <= issue_refresh;
    end
  end

  assign forced_waiting = refresh_enable && refresh_forced && !init_active && hold_refresh && !refresh_issued_last;
  assign ring_go = request_valid && (queue_empty || request_urgent) && !hold_ring && !forced_go && !forced_waiting && !init_active;

  // An urgent ring request that is held likewise stops descriptors and idle
  // refreshes, so that new accesses to its entry cannot keep it waiting.
  logic urgent_waiting;

  assign urgent_waiting = request_valid && request_urgent && hold_ring && !init_active;
  assign head_allowed = head_valid && !forced_go && !forced_waiting && !urgent_waiting && !ring_go && !init_active;

  assign issue_head = head_allowed && !hold_head;
  assign issue_ring = ring_go;
  assign issue_refresh = refresh_go && !ring_go && !issue_head && (refresh_forced || !urgent_waiting);
  assign map_write = ring_go && request_write && request_table == TABLE_PARENT_MAP;

  // everything but the head descriptor is settled before the tracker answers,
  // so the late select is a single multiplexer in front of the macro pins
  logic [CHILD_BITS-1:0]  other_child;
  logic [PARENT_BITS-1:0] other_parent;
  logic [CHILD_BANKS-1:0] head_child_bank;
  logic [CHILD_BANKS-1:0] other_child_bank;
  logic [1:0]             head_parent_bank;
  logic [1:0]             other_parent_bank;
  logic                   other_child_read;
  logic                   other_child_config;
  logic                   other_parent_read;
  logic                   other_parent_config;
  logic [6:0]             other_child_address;
  logic [5:0]             other_parent_address;

  assign other_child = ring_go ? request_child : refresh_child;
  assign other_parent = ring_go ? request_child[PARENT_BITS-1:0] : refresh_child[PARENT_BITS-1:0];
  assign other_child_read = ring_go ? ring_child_state : refresh_go;
  assign other_child_config = ring_go ? ring_child_config : refresh_go;
  assign other_parent_read = ring_go ? ring_parent_state : refresh_go;
  assign other_parent_config = ring_go ? ring_parent_config : refresh_go;
  assign other_child_address = init_active ? init_index : other_child[6:0];
  assign other_parent_address = init_active ? init_index[5:0] : other_parent[5:0];

  always_comb begin
    for (int bank = 0; bank < CHILD_BANKS; bank++) begin
      head_child_bank[bank] = 32'(head_child) / 128 == bank;
      other_child_bank[bank] = 32'(other_child) / 128 == bank;
    end
    for (int bank = 0; bank < 2; bank++) begin
      head_parent_bank[bank] = 32'(head_parent) / 64 == bank;
      other_parent_bank[bank] = 32'(other_parent) / 64 == bank;
    end
  end

  assign child_read_enable = issue_head ? head_child_bank : other_child_bank & {CHILD_BANKS{other_child_read}};
  assign child_config_enable = {CHILD_BANKS{init_active}} | (issue_head ? head_child_bank : other_child_bank & {CHILD_BANKS{other_child_config}});
  assign child_config_write = {CHILD_BANKS{init_active}} | (other_child_bank & {CHILD_BANKS{ring_go && ring_child_config && request_write}});
  assign child_address = issue_head ? head_child[6:0] : other_child_address;
  assign child_config_data = init_active ? 64'd0 : request_data;

  assign parent_read_enable = issue_head ? head_parent_bank : other_parent_bank & {2{other_parent_read}};
  assign parent_config_enable = {2{init_active}} | (issue_head ? head_parent_bank : other_parent_bank & {2{other_parent_config}});
  assign parent_config_write = {2{init_active}} | (other_parent_bank & {2{ring_go && ring_parent_config && request_write}});
  assign parent_address = issue_head ? head_parent[5:0] : other_parent_address;
  assign parent_config_data = init_active ? 28'd0 : request_data[27:0];

  // The bank clocks open for every candidate that can take the slot, from
  // signals that settle before the tracker answers. A refresh that issued in
  // the last cycle is held, so its pointer is left out then.
  logic                   refresh_candidate;
  logic [CHILD_BANKS-1:0] request_child_bank;
  logic [CHILD_BANKS-1:0] refresh_child_bank;
  logic [1:0]             request_parent_bank;
  logic [1:0]             refresh_parent_bank;

  assign refresh_candidate = refresh_enable && !refresh_issued_last;

  always_comb begin
    for (int bank = 0; bank < CHILD_BANKS; bank++) begin
      request_child_bank[bank] = 32'(request_child) / 128 == bank;
      refresh_child_bank[bank] = 32'(refresh_child) / 128 == bank;
    end
    for (int bank = 0; bank < 2; bank++) begin
      request_parent_bank[bank] = 32'(request_child[PARENT_BITS-1:0]) / 64 == bank;
      refresh_parent_bank[bank] = 32'(refresh_child[PARENT_BITS-1:0]) / 64 == bank;
    end
  end

  assign child_clock_enable = {CHILD_BANKS{init_active}} | (head_child_bank & {CHILD_BANKS{head_valid}})
                            | (request_child_bank & {CHILD_BANKS{request_valid}})
                            | (refresh_child_bank & {CHILD_BANKS{refresh_candidate}});
  assign parent_clock_enable = {2{init_active}} | (head_parent_bank & {2{head_valid}})
                             | (request_parent_bank & {2{request_valid}})
                             | (refresh_parent_bank & {2{refresh_candidate}});

  // tracker flags of the access entering S2
  assign issue_write_child = (issue_head && !head_index_error) || issue_refresh || (ring_go && ring_child_config && request_write);
  assign issue_write_parent = (issue_head && !head_index_error) || issue_refresh || (ring_go && ring_parent_config && request_write);
  assign issue_ordered = issue_head || (ring_go && ring_config_write);

  // issue register
  logic [2:0] head_child_sampled;
  logic [2:0] head_parent_sampled;
  logic [2:0] refresh_child_sampled;
  logic [2:0] refresh_parent_sampled;
  logic       s2_refresh;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= issue_head || issue_refresh || (ring_go && ring_config_write);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_head) begin
      s2_kind <= KIND_DESCRIPTOR;
    end else if (!ring_go) begin
      s2_kind <= KIND_REFRESH;
    end else if (ring_child_config) begin
      s2_kind <= KIND_CHILD_CONFIG;
    end else begin
      s2_kind <= KIND_PARENT_CONFIG;
    end
    s2_index_error <= issue_head && head_index_error;
    s2_length <= issue_head ? head_length : '0;
    s2_color <= issue_head ? head_color : COLOR_GREEN;
    s2_child <= issue_head ? head_child : other_child;
    s2_parent <= issue_head ? head_parent : other_parent;
    s2_refresh <= !issue_head;
  end

  // ages are read in S1 for both candidates without waiting for the issue
  // choice; S2 adds the boundaries of the read cycle and of its own
  logic       boundary_before;
  logic [1:0] boundary_steps;

  always_ff @(posedge clk) begin
    head_child_sampled <= head_child_age;
    head_parent_sampled <= head_parent_age;
    refresh_child_sampled <= refresh_child_age;
    refresh_parent_sampled <= refresh_parent_age;
    boundary_before <= boundary;
  end

  assign boundary_steps = {1'b0, boundary_before} + {1'b0, boundary};
  assign s2_child_age = saturated_add(s2_refresh ? refresh_child_sampled : head_child_sampled, boundary_steps);
  assign s2_parent_age = saturated_add(s2_refresh ? refresh_parent_sampled : head_parent_sampled, boundary_steps);

endmodule
