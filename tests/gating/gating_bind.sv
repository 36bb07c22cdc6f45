bind policer_ram_child_state gating_port_check #(.PORT(0)) u_gating_read (
  .clk(clk),
  .scan_en(scan_en),
  .gate_enable(u_read_gate.enable),
  .gate_test(u_read_gate.test_enable),
  .macro_enable(u_macro.ren_in),
  .gated_clock(u_macro.rclk)
);

bind policer_ram_child_state gating_port_check #(.PORT(1), .EXACT(1)) u_gating_write (
  .clk(clk),
  .scan_en(scan_en),
  .gate_enable(u_write_gate.enable),
  .gate_test(u_write_gate.test_enable),
  .macro_enable(u_macro.wen_in),
  .gated_clock(u_macro.wclk)
);

bind policer_ram_child_state gating_overlap_check #(.TABLE(0), .BITS(7)) u_gating_overlap (
  .clk(clk),
  .scan_en(scan_en),
  .read_enable(u_macro.ren_in),
  .read_address(u_macro.raddr_in),
  .write_enable(u_macro.wen_in),
  .write_address(u_macro.waddr_in)
);

bind policer_ram_child_config gating_port_check #(.PORT(2)) u_gating_port (
  .clk(clk),
  .scan_en(scan_en),
  .gate_enable(u_gate.enable),
  .gate_test(u_gate.test_enable),
  .macro_enable(u_macro.ce_in),
  .gated_clock(u_macro.clk)
);

bind policer_ram_parent_state gating_port_check #(.PORT(3)) u_gating_read (
  .clk(clk),
  .scan_en(scan_en),
  .gate_enable(u_read_gate.enable),
  .gate_test(u_read_gate.test_enable),
  .macro_enable(u_macro.ren_in),
  .gated_clock(u_macro.rclk)
);

bind policer_ram_parent_state gating_port_check #(.PORT(4), .EXACT(1)) u_gating_write (
  .clk(clk),
  .scan_en(scan_en),
  .gate_enable(u_write_gate.enable),
  .gate_test(u_write_gate.test_enable),
  .macro_enable(u_macro.wen_in),
  .gated_clock(u_macro.wclk)
);

bind policer_ram_parent_state gating_overlap_check #(.TABLE(1), .BITS(6)) u_gating_overlap (
  .clk(clk),
  .scan_en(scan_en),
  .read_enable(u_macro.ren_in),
  .read_address(u_macro.raddr_in),
  .write_enable(u_macro.wen_in),
  .write_address(u_macro.waddr_in)
);

bind policer_ram_parent_config gating_port_check #(.PORT(5)) u_gating_port (
  .clk(clk),
  .scan_en(scan_en),
  .gate_enable(u_gate.enable),
  .gate_test(u_gate.test_enable),
  .macro_enable(u_macro.ce_in),
  .gated_clock(u_macro.clk)
);

// The lookup copy's read gate opens exactly on its reads, so the map's read
// ports have no cover of a gate open without a read.
bind policer_ram_parent_map gating_port_check #(.PORT(6), .MAP(1), .COVER_IDLE(0)) u_gating_read (
  .clk(clk),
  .scan_en(scan_en),
  .gate_enable(u_read_gate.enable),
  .gate_test(u_read_gate.test_enable),
  .macro_enable(u_macro.ren_in),
  .gated_clock(u_macro.rclk)
);

bind policer_ram_parent_map gating_port_check #(.PORT(7), .EXACT(1), .MAP(1)) u_gating_write (
  .clk(clk),
  .scan_en(scan_en),
  .gate_enable(u_write_gate.enable),
  .gate_test(u_write_gate.test_enable),
  .macro_enable(u_macro.wen_in),
  .gated_clock(u_macro.wclk)
);

bind policer_ram_parent_map gating_overlap_check #(.TABLE(2), .BITS(7), .MAP(1)) u_gating_overlap (
  .clk(clk),
  .scan_en(scan_en),
  .read_enable(u_macro.ren_in),
  .read_address(u_macro.raddr_in),
  .write_enable(u_macro.wen_in),
  .write_address(u_macro.waddr_in)
);
