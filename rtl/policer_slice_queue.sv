module policer_slice_queue
  import policer_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   ready_reset_n,
  input  logic                   init_done,
  input  logic                   ready_block,
  input  logic                   push,
  input  logic [CHILD_BITS-1:0]  push_child,
  input  logic [LENGTH_BITS-1:0] push_length,
  input  logic [1:0]             push_color,
  input  logic [PARENT_BITS-1:0] push_parent,
  input  logic                   pop,
  input  logic                   map_write,
  input  logic [CHILD_BITS-1:0]  map_child,
  input  logic [PARENT_BITS-1:0] map_parent,
  output logic                   head_valid,
  output logic [CHILD_BITS-1:0]  head_child,
  output logic [LENGTH_BITS-1:0] head_length,
  output logic [1:0]             head_color,
  output logic [PARENT_BITS-1:0] head_parent,
  output logic                   head_index_error,
  output logic                   empty,
  output logic                   desc_ready
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [CHILD_BITS-1:0]  child;
    logic [LENGTH_BITS-1:0] length;
    logic [1:0]             color;
    logic [PARENT_BITS-1:0] parent;
    logic                   index_error;
  } entry_t;

  entry_t     entries [DEPTH];
  entry_t     corrected [DEPTH];
  entry_t     arriving;
  logic [3:0] count;
  logic [3:0] kept;

  // parent map write: queued descriptors of that child take the new parent
  always_comb begin
    arriving.child = push_child;
    arriving.length = push_length;
    arriving.color = push_color;
    arriving.parent = push_parent;
    arriving.index_error = {1'b0, push_child} >= (CHILD_BITS + 1)'(CHILDREN);
    if (map_write && push_child == map_child) begin
      arriving.parent = map_parent;
    end
    for (int slot = 0; slot < DEPTH; slot++) begin
      corrected[slot] = entries[slot];
      if (map_write && entries[slot].child == map_child) begin
        corrected[slot].parent = map_parent;
      end
    end
  end

  // entry 0 is the head; a pop shifts every entry one place
  assign kept = count - {3'd0, pop};

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push && kept == 4'(slot)) begin
        entries[slot] <= arriving;
      end else if (pop && slot < DEPTH - 1) begin
        entries[slot] <= corrected[(slot + 1) % DEPTH];
      end else begin
        entries[slot] <= corrected[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 4'd0;
    end else begin
      count <= kept + {3'd0, push};
    end
  end

  assign head_valid = count != 4'd0;
  assign empty = count == 4'd0;
  assign head_child = entries[0].child;
  assign head_length = entries[0].length;
  assign head_color = entries[0].color;
  assign head_parent = entries[0].parent;
  assign head_index_error = entries[0].index_error;

  // ready credit: entries plus the transfers still possible from ready
  // already sent (pin register, top input station, pin, top output station
  // and this register) must leave room for one more
  logic [2:0] ready_history;
  logic [3:0] committed;
  logic       room;

  assign committed = count + {3'd0, push} + {3'd0, desc_ready} + {3'd0, ready_history[0]} + {3'd0, ready_history[1]} + {3'd0, ready_history[2]};
  assign room = committed <= 4'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!ready_reset_n) begin
      desc_ready <= 1'b0;
      ready_history <= 3'd0;
    end else begin
      desc_ready <= init_done && !ready_block && room;
      ready_history <= {ready_history[1:0], desc_ready};
    end
  end

endmodule
