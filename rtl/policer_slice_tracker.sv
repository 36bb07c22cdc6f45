module policer_slice_tracker
  import policer_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   boundary,
  input  logic                   issue_head,
  input  logic                   issue_ring,
  input  logic                   issue_refresh,
  input  logic                   issue_write_child,
  input  logic                   issue_write_parent,
  input  logic                   issue_ordered,
  input  logic [CHILD_BITS-1:0]  s2_child,
  input  logic [PARENT_BITS-1:0] s2_parent,
  input  logic [CHILD_BITS-1:0]  head_child,
  input  logic [PARENT_BITS-1:0] head_parent,
  input  logic [CHILD_BITS-1:0]  ring_child,
  input  logic [PARENT_BITS-1:0] ring_parent,
  input  logic                   ring_uses_child,
  input  logic                   ring_uses_parent,
  input  logic [CHILD_BITS-1:0]  refresh_child,
  output logic                   hold_head,
  output logic                   hold_ring,
  output logic                   hold_refresh,
  output logic                   s6_child_write,
  output logic [CHILD_BITS-1:0]  s6_child,
  output logic                   s6_parent_write,
  output logic [PARENT_BITS-1:0] s6_parent,
  output logic [2:0]             s6_age
);

  // stage 0 is S2, stage 4 is S6
  localparam int STAGES = 5;

  logic [PARENT_BITS-1:0] refresh_parent;
  logic [STAGES-1:0]      write_child;
  logic [STAGES-1:0]      write_parent;
  logic [STAGES-1:0]      ordered;
  logic [STAGES-2:0]      refresh;
  logic [CHILD_BITS-1:0]  child [STAGES];
  logic [PARENT_BITS-1:0] parent [STAGES];
  logic [CHILD_BITS-1:0]  later_child [1:STAGES-1];
  logic [PARENT_BITS-1:0] later_parent [1:STAGES-1];
  logic [2:0]             boundaries [1:STAGES-1];

  assign refresh_parent = refresh_child[PARENT_BITS-1:0];
  always_comb begin
    child[0] = s2_child;
    parent[0] = s2_parent;
    for (int stage = 1; stage < STAGES; stage++) begin
      child[stage] = later_child[stage];
      parent[stage] = later_parent[stage];
    end
  end

  // head descriptor against S2 to S6, one cycle
  logic [STAGES-1:0] head_child_match;
  logic [STAGES-1:0] head_parent_match;
  logic [STAGES-1:0] head_conflict;
  logic [STAGES-2:0] cancel_child;
  logic [STAGES-2:0] cancel_parent;

  always_comb begin
    for (int stage = 0; stage < STAGES; stage++) begin
      head_child_match[stage] = head_child == child[stage];
      head_parent_match[stage] = head_parent == parent[stage];
    end
  end

  assign head_conflict = ordered & ((head_child_match & write_child) | (head_parent_match & write_parent));
  assign hold_head = |head_conflict;

  // an issuing descriptor drops the write-back of older refreshes it shares an entry with
  assign cancel_child = {STAGES-1{issue_head}} & refresh & head_child_match[STAGES-2:0];
  assign cancel_parent = {STAGES-1{issue_head}} & refresh & head_parent_match[STAGES-2:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_child <= '0;
      write_parent <= '0;
      ordered <= '0;
      refresh <= '0;
    end else begin
      write_child <= {write_child[STAGES-2:0] & ~cancel_child, issue_write_child};
      write_parent <= {write_parent[STAGES-2:0] & ~cancel_parent, issue_write_parent};
      ordered <= {ordered[STAGES-2:0], issue_ordered};
      refresh <= {refresh[STAGES-3:0], issue_refresh};
    end
  end

  // boundaries counted from the cycle after S2
  always_ff @(posedge clk) begin
    for (int stage = 1; stage < STAGES; stage++) begin
      later_child[stage] <= child[stage-1];
      later_parent[stage] <= parent[stage-1];
    end
    boundaries[1] <= 3'd0;
    for (int stage = 2; stage < STAGES; stage++) begin
      boundaries[stage] <= boundaries[stage-1] + {2'd0, boundary};
    end
  end

  assign s6_child_write = write_child[STAGES-1];
  assign s6_parent_write = write_parent[STAGES-1];
  assign s6_child = child[STAGES-1];
  assign s6_parent = parent[STAGES-1];
  assign s6_age = boundaries[STAGES-1] + {2'd0, boundary};

  // ring and refresh candidates are compared a cycle ahead: S3 to S6 of the
  // next cycle are S2 to S5 now, and the next S2 is whatever issues now
  logic [STAGES-1:0] ring_child_next;
  logic [STAGES-1:0] ring_parent_next;
  logic [STAGES-1:0] refresh_child_next;
  logic [STAGES-1:0] refresh_parent_next;
  logic [STAGES-1:0] ring_child_match;
  logic [STAGES-1:0] ring_parent_match;
  logic [STAGES-1:0] refresh_child_match;
  logic [STAGES-1:0] refresh_parent_match;
  logic              refresh_issued;

  always_comb begin
    ring_child_next[0] = (issue_head && ring_child == head_child) || (issue_refresh && ring_child == refresh_child);
    ring_parent_next[0] = (issue_head && ring_parent == head_parent) || (issue_refresh && ring_parent == refresh_parent);
    refresh_child_next[0] = (issue_head && refresh_child == head_child) || (issue_ring && refresh_child == ring_child);
    refresh_parent_next[0] = (issue_head && refresh_parent == head_parent) || (issue_ring && refresh_parent == ring_parent);
    for (int stage = 1; stage < STAGES; stage++) begin
      ring_child_next[stage] = ring_child == child[stage-1];
      ring_parent_next[stage] = ring_parent == parent[stage-1];
      refresh_child_next[stage] = refresh_child == child[stage-1];
      refresh_parent_next[stage] = refresh_parent == parent[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    ring_child_match <= ring_child_next;
    ring_parent_match <= ring_parent_next;
    refresh_child_match <= refresh_child_next;
    refresh_parent_match <= refresh_parent_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refresh_issued <= 1'b0;
    end else begin
      refresh_issued <= issue_refresh;
    end
  end

  assign hold_ring = |((ring_child_match & write_child & {STAGES{ring_uses_child}}) | (ring_parent_match & write_parent & {STAGES{ring_uses_parent}}));

  // the comparison above used the pointer before it moved, so a refresh never issues twice in a row
  assign hold_refresh = refresh_issued || |((refresh_child_match & write_child) | (refresh_parent_match & write_parent));

endmodule
