module policer_ram_parent_map (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_clock_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data
);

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

  fakeregfile_128x64 u_macro (
    .rdata_out(read_data),
    .wdata_in(write_data),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wmask_in(write_mask),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .wclk(write_clock),
    .rclk(read_clock)
  );

endmodule
