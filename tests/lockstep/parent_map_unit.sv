module policer_slice_parent_map
  import policer_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [CHILD_BITS-1:0]  lookup_child,
  output logic [PARENT_BITS-1:0] lookup_parent,
  input  logic                   write_enable,
  input  logic [CHILD_BITS-1:0]  write_child,
  input  logic [PARENT_BITS-1:0] write_parent
);

  // the inputs of the SRAM copies, which exist above 512 children only
  logic [PARENT_BITS-1:0] unused_read_parent;

  policer_slice_parent_map_unit u_map (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .init_active(1'b0),
    .init_index(7'd0),
    .pin_valid(1'b0),
    .pin_child('0),
    .lookup_child(lookup_child),
    .lookup_parent(lookup_parent),
    .read_pending(1'b0),
    .read_enable(1'b0),
    .read_child('0),
    .read_parent(unused_read_parent),
    .write_enable(write_enable),
    .write_child(write_child),
    .write_parent(write_parent)
  );

endmodule
