module policer_slice_ages
  import policer_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   boundary,
  input  logic [CHILD_BITS-1:0]  head_child,
  input  logic [PARENT_BITS-1:0] head_parent,
  input  logic [CHILD_BITS-1:0]  refresh_child,
  output logic [2:0]             head_child_age,
  output logic [2:0]             head_parent_age,
  output logic [2:0]             refresh_child_age,
  output logic [2:0]             refresh_parent_age,
  input  logic                   child_write,
  input  logic [CHILD_BITS-1:0]  child_write_index,
  input  logic [2:0]             child_write_age,
  input  logic                   parent_write,
  input  logic [PARENT_BITS-1:0] parent_write_index,
  input  logic [2:0]             parent_write_age
);

  logic [2:0] child_age [CHILDREN];
  logic [2:0] parent_age [PARENTS];

  // a write-back sets the age, otherwise every boundary adds one up to 7
  for (genvar entry = 0; entry < CHILDREN; entry++) begin : g_child
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        child_age[entry] <= 3'd7;
      end else if (child_write && child_write_index == CHILD_BITS'(entry)) begin
        child_age[entry] <= child_write_age;
      end else if (boundary && child_age[entry] != 3'd7) begin
        child_age[entry] <= child_age[entry] + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < PARENTS; entry++) begin : g_parent
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        parent_age[entry] <= 3'd7;
      end else if (parent_write && parent_write_index == PARENT_BITS'(entry)) begin
        parent_age[entry] <= parent_write_age;
      end else if (boundary && parent_age[entry] != 3'd7) begin
        parent_age[entry] <= parent_age[entry] + 3'd1;
      end
    end
  end

  assign head_child_age = child_age[head_child];
  assign head_parent_age = parent_age[head_parent];
  assign refresh_child_age = child_age[refresh_child];
  assign refresh_parent_age = parent_age[refresh_child[PARENT_BITS-1:0]];

endmodule
