module policer_ram_child_config (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // the clock opens on an early superset of the access, the macro's own
  // enable selects the cycles that read or write
  logic gated_clock;

  policer_clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  fakeram7_128x64 u_macro (
    .rd_out(read_data),
    .wd_in(write_data),
    .addr_in(address),
    .we_in(write),
    .ce_in(enable),
    .clk(gated_clock)
  );

endmodule
