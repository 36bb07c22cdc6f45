// the macros' pins without their contents, so that the proof reaches the
// pins and leaves the read data free
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [63:0] wd_in,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic        clk
);
endmodule

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [27:0] wd_in,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic        clk
);
endmodule

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);
endmodule

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);
endmodule
