package netsim_level;
  localparam string LEVEL = "policer_top";
  localparam int CHAINS = 36;
  localparam int READY = 9;
  localparam int CONTROLS = 19;
  localparam int QUIET = 9;
  localparam int RESET_ACTS = 2;
  localparam bit INIT_DONE = 0;
  localparam string CONTROL_NAMES[CONTROLS] = '{
    "desc0_ready", "desc1_ready", "desc2_ready", "desc3_ready",
    "desc4_ready", "desc5_ready", "desc6_ready", "desc7_ready",
    "cfg_in_ready", "verdict0_valid", "verdict1_valid", "verdict2_valid",
    "verdict3_valid", "verdict4_valid", "verdict5_valid", "verdict6_valid",
    "verdict7_valid", "cfg_out_valid", "cfg_out_last"
  };
endpackage

module netsim_dut (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [netsim_level::CHAINS-1:0]     scan_in,
  output logic [netsim_level::CHAINS-1:0]     scan_out,
  output logic [netsim_level::READY-1:0]      ready,
  output logic                                init_done,
  output logic [netsim_level::CONTROLS-1:0]   control,
  output logic [netsim_level::QUIET-1:0]      quiet
);

  logic [7:0] desc_ready;
  logic [7:0] verdict_valid;
  logic cfg_in_ready;
  logic cfg_out_valid;
  logic cfg_out_last;

  policer_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc0_valid(1'b0),
    .desc0_child('0),
    .desc0_length('0),
    .desc0_color(2'd0),
    .desc0_ready(desc_ready[0]),
    .verdict0_valid(verdict_valid[0]),
    .verdict0_color(),
    .verdict0_action(),
    .desc1_valid(1'b0),
    .desc1_child('0),
    .desc1_length('0),
    .desc1_color(2'd0),
    .desc1_ready(desc_ready[1]),
    .verdict1_valid(verdict_valid[1]),
    .verdict1_color(),
    .verdict1_action(),
    .desc2_valid(1'b0),
    .desc2_child('0),
    .desc2_length('0),
    .desc2_color(2'd0),
    .desc2_ready(desc_ready[2]),
    .verdict2_valid(verdict_valid[2]),
    .verdict2_color(),
    .verdict2_action(),
    .desc3_valid(1'b0),
    .desc3_child('0),
    .desc3_length('0),
    .desc3_color(2'd0),
    .desc3_ready(desc_ready[3]),
    .verdict3_valid(verdict_valid[3]),
    .verdict3_color(),
    .verdict3_action(),
    .desc4_valid(1'b0),
    .desc4_child('0),
    .desc4_length('0),
    .desc4_color(2'd0),
    .desc4_ready(desc_ready[4]),
    .verdict4_valid(verdict_valid[4]),
    .verdict4_color(),
    .verdict4_action(),
    .desc5_valid(1'b0),
    .desc5_child('0),
    .desc5_length('0),
    .desc5_color(2'd0),
    .desc5_ready(desc_ready[5]),
    .verdict5_valid(verdict_valid[5]),
    .verdict5_color(),
    .verdict5_action(),
    .desc6_valid(1'b0),
    .desc6_child('0),
    .desc6_length('0),
    .desc6_color(2'd0),
    .desc6_ready(desc_ready[6]),
    .verdict6_valid(verdict_valid[6]),
    .verdict6_color(),
    .verdict6_action(),
    .desc7_valid(1'b0),
    .desc7_child('0),
    .desc7_length('0),
    .desc7_color(2'd0),
    .desc7_ready(desc_ready[7]),
    .verdict7_valid(verdict_valid[7]),
    .verdict7_color(),
    .verdict7_action(),
    .cfg_in_valid(1'b0),
    .cfg_in_data(32'd0),
    .cfg_in_last(1'b0),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(),
    .cfg_out_last(cfg_out_last),
    .cfg_out_ready(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  assign ready = {cfg_in_ready, desc_ready};
  assign init_done = 1'b0;
  assign control = {cfg_out_last, cfg_out_valid, verdict_valid, cfg_in_ready, desc_ready};
  assign quiet = {cfg_out_valid, verdict_valid};

endmodule
