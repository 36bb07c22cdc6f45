module policer_ram_parent_state (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_clock_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  // The read clock opens on an early superset of the read, because the exact
  // read enable waits for the tracker and is too late for the gate's setup.
  // The macro's own read enable still selects the cycles that read.
  logic read_clock;
  logic write_clock;

  policer_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_clock_enable),
    .test_enable(scan_en),
    .gated_clock(read_clock)
  );

  policer_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clock(write_clock)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out(read_data),
    .wdata_in(write_data),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wmask_in({64{1'b1}}),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .wclk(write_clock),
    .rclk(read_clock)
  );

endmodule
