module policer_slice_memory
  import policer_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   init_active,
  input  logic [6:0]             init_index,
  input  logic [CHILD_BANKS-1:0] child_clock_enable,
  input  logic [CHILD_BANKS-1:0] child_read_enable,
  input  logic [CHILD_BANKS-1:0] child_config_enable,
  input  logic [CHILD_BANKS-1:0] child_config_write,
  input  logic [6:0]             child_address,
  input  logic [63:0]            child_config_data,
  input  logic [1:0]             parent_clock_enable,
  input  logic [1:0]             parent_read_enable,
  input  logic [1:0]             parent_config_enable,
  input  logic [1:0]             parent_config_write,
  input  logic [5:0]             parent_address,
  input  logic [27:0]            parent_config_data,
  input  logic [CHILD_BITS-8:0]  s2_child_bank,
  input  logic                   s2_parent_bank,
  output logic [63:0]            s2_child_state,
  output logic [63:0]            s2_child_config,
  output logic [63:0]            s2_parent_state,
  output logic [27:0]            s2_parent_config,
  input  logic                   child_write,
  input  logic [CHILD_BITS-1:0]  child_write_index,
  input  logic [63:0]            child_write_data,
  input  logic                   parent_write,
  input  logic [PARENT_BITS-1:0] parent_write_index,
  input  logic [63:0]            parent_write_data
);

  logic [63:0] child_state_data [CHILD_BANKS];
  logic [63:0] child_config_read [CHILD_BANKS];
  logic [63:0] parent_state_data [2];
  logic [27:0] parent_config_read [2];

  // the init sweep writes zero through the write ports of every state bank
  logic [6:0]  child_write_address;
  logic [63:0] child_state_write_data;
  logic [5:0]  parent_write_address;
  logic [63:0] parent_state_write_data;

  assign child_write_address = init_active ? init_index : child_write_index[6:0];
  assign child_state_write_data = init_active ? 64'd0 : child_write_data;
  assign parent_write_address = init_active ? init_index[5:0] : parent_write_index[5:0];
  assign parent_state_write_data = init_active ? 64'd0 : parent_write_data;

  for (genvar bank = 0; bank < CHILD_BANKS; bank++) begin : g_child_bank
    logic write_enable;

    assign write_enable = init_active || (child_write && 32'(child_write_index) / 128 == bank);

    policer_ram_child_state u_state (
      .clk(clk),
      .scan_en(scan_en),
      .read_clock_enable(child_clock_enable[bank]),
      .read_enable(child_read_enable[bank]),
      .read_address(child_address),
      .read_data(child_state_data[bank]),
      .write_enable(write_enable),
      .write_address(child_write_address),
      .write_data(child_state_write_data)
    );

    policer_ram_child_config u_config (
      .clk(clk),
      .scan_en(scan_en),
      .clock_enable(child_clock_enable[bank]),
      .enable(child_config_enable[bank]),
      .write(child_config_write[bank]),
      .address(child_address),
      .write_data(child_config_data),
      .read_data(child_config_read[bank])
    );
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_parent_bank
    logic write_enable;

    assign write_enable = init_active || (parent_write && 32'(parent_write_index) / 64 == bank);

    policer_ram_parent_state u_state (
      .clk(clk),
      .scan_en(scan_en),
      .read_clock_enable(parent_clock_enable[bank]),
      .read_enable(parent_read_enable[bank]),
      .read_address(parent_address),
      .read_data(parent_state_data[bank]),
      .write_enable(write_enable),
      .write_address(parent_write_address),
      .write_data(parent_state_write_data)
    );

    policer_ram_parent_config u_config (
      .clk(clk),
      .scan_en(scan_en),
      .clock_enable(parent_clock_enable[bank]),
      .enable(parent_config_enable[bank]),
      .write(parent_config_write[bank]),
      .address(parent_address),
      .write_data(parent_config_data),
      .read_data(parent_config_read[bank])
    );
  end

  // S2 bank select
  assign s2_child_state = child_state_data[s2_child_bank];
  assign s2_child_config = child_config_read[s2_child_bank];
  assign s2_parent_state = parent_state_data[s2_parent_bank];
  assign s2_parent_config = parent_config_read[s2_parent_bank];

endmodule
