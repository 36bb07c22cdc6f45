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

  logic [PARENT_BITS-1:0] parent_of [CHILDREN];

  // one gated clock per bank of 128 children
  for (genvar bank = 0; bank < CHILD_BANKS; bank++) begin : g_bank
    logic bank_enable;
    logic bank_clock;

    assign bank_enable = !reset_n || (write_enable && 32'(write_child) / 128 == bank);

    policer_clock_gate u_clock_gate (
      .clk(clk),
      .enable(bank_enable),
      .test_enable(scan_en),
      .gated_clock(bank_clock)
    );

    for (genvar entry = bank * 128; entry < bank * 128 + 128; entry++) begin : g_entry
      logic [PARENT_BITS-1:0] parent;

      always_ff @(posedge bank_clock) begin
        if (!reset_n) begin
          parent <= PARENT_BITS'(entry % PARENTS);
        end else if (write_enable && write_child == CHILD_BITS'(entry)) begin
          parent <= write_parent;
        end
      end

      assign parent_of[entry] = parent;
    end
  end

  assign lookup_parent = parent_of[lookup_child];

endmodule
