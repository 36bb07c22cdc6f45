package netsim_level;
  localparam string LEVEL = "policer_slice";
  localparam int CHAINS = 4;
  localparam int READY = 1;
  localparam int CONTROLS = 5;
  localparam int QUIET = 2;
  localparam int RESET_ACTS = 4;
  localparam bit INIT_DONE = 1;
  localparam string CONTROL_NAMES[CONTROLS] = '{
    "desc_ready", "init_done", "verdict_valid", "ring_out_valid", "ring_out_kind"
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

  logic desc_ready;
  logic verdict_valid;
  logic ring_out_valid;
  logic ring_out_kind;

  policer_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(3'd0),
    .desc_valid(1'b0),
    .desc_child('0),
    .desc_length('0),
    .desc_color(2'd0),
    .desc_ready(desc_ready),
    .init_done(init_done),
    .verdict_valid(verdict_valid),
    .verdict_color(),
    .verdict_action(),
    .verdict_length(),
    .ring_in_valid(1'b0),
    .ring_in_kind(1'b0),
    .ring_in_opcode(2'd0),
    .ring_in_slice(4'd0),
    .ring_in_table(4'd0),
    .ring_in_index(16'd0),
    .ring_in_data(64'd0),
    .ring_in_error(1'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_kind(ring_out_kind),
    .ring_out_opcode(),
    .ring_out_slice(),
    .ring_out_table(),
    .ring_out_index(),
    .ring_out_data(),
    .ring_out_error(),
    .time_now(16'd0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  assign ready = desc_ready;
  assign control = {ring_out_kind, ring_out_valid, verdict_valid, init_done, desc_ready};
  assign quiet = {ring_out_valid, verdict_valid};

endmodule
