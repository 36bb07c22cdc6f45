// totals of every bound port, read by the report
package gating_totals;
  // above 512 children the parent map's two SRAM copies add four ports
  localparam bit MAP_IN_SRAM = policer_pkg::CHILDREN > 512;
  localparam int PORTS = MAP_IN_SRAM ? 10 : 6;
  localparam int TABLES = MAP_IN_SRAM ? 4 : 2;
  localparam string PORT_NAMES[10] = '{
    "child state read", "child state write", "child config",
    "parent state read", "parent state write", "parent config",
    "map lookup read", "map lookup write", "map copy read", "map copy write"
  };
  localparam string TABLE_NAMES[4] = '{"child state", "parent state", "map lookup", "map copy"};

  int cycles[10];
  int opened[10];
  int accessed[10];
  int scan_cycles[10];
  int same_word[4];
  int other_word[4];
  int errors;

  function automatic void fault(string message);
    if (errors < 20) $display("- gating FAIL %s", message);
    errors++;
  endfunction

  // Both copies of the map are instances of one wrapper, so a checker bound
  // into it tells the second copy by its path.
  function automatic bit second_copy(string path);
    for (int at = 0; at + 8 <= path.len(); at++) begin
      if (path.substr(at, at + 7) == ".u_copy.") return 1'b1;
    end
    return 1'b0;
  endfunction
endpackage

// One port of a macro behind its own gate. The gate's own pins and the
// macro's own enable are sampled at each rising clock edge, and the gated
// clock must rise in that cycle exactly when the gate is open.
module gating_port_check #(
  parameter int PORT = 0,
  parameter bit EXACT = 0,
  parameter bit MAP = 0,
  parameter bit COVER_IDLE = !EXACT
) (
  input logic clk,
  input logic scan_en,
  input logic gate_enable,
  input logic gate_test,
  input logic macro_enable,
  input logic gated_clock
);

`ifdef FORMAL
  logic checking = 1'b0;

  // Every state reached after one clock edge is checked, from any start
  // state, so that no reset sequence is assumed. Each pin keeps its own
  // assertion and cover, which optimization would otherwise merge where two
  // gates share one enable, as the map's write gates do.
  always @(posedge clk) begin
    checking <= 1'b1;
    if (checking) begin
      if (macro_enable) (* keep *) assert (gate_enable);
      if (EXACT) assert (gate_enable == macro_enable);
      assert (gate_test == scan_en);
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      (* keep *) cover (macro_enable);
      cover (!gate_enable);
      if (COVER_IDLE) cover (gate_enable && !macro_enable);
    end
  end
`else
  import gating_totals::*;

  logic expect_open = 1'b0;
  logic sampled = 1'b0;
  logic rose = 1'b0;
  int port = PORT;

  initial if (MAP && second_copy($sformatf("%m"))) port = PORT + 2;

  always @(posedge clk) begin
    if (macro_enable && !gate_enable) fault($sformatf("%m: macro enable without the gate's enable at %0t", $time));
    if (EXACT && gate_enable && !macro_enable) fault($sformatf("%m: write gate open without a write at %0t", $time));
    if (macro_enable && !(gate_enable || gate_test)) fault($sformatf("%m: access on a closed gate at %0t", $time));
    if (gate_test !== scan_en) fault($sformatf("%m: test enable %b with scan_en %b at %0t", gate_test, scan_en, $time));
    expect_open <= gate_enable || gate_test;
    sampled <= 1'b1;
    if (gate_test) begin
      scan_cycles[port]++;
    end else begin
      cycles[port]++;
      if (gate_enable) opened[port]++;
      if (macro_enable) accessed[port]++;
    end
  end

  always @(posedge gated_clock) rose <= 1'b1;

  always @(negedge clk) begin
    if (sampled && rose && !expect_open) fault($sformatf("%m: gated clock rose with the gate closed at %0t", $time));
    if (sampled && !rose && expect_open) fault($sformatf("%m: gated clock stayed low with the gate open at %0t", $time));
    rose <= 1'b0;
  end
`endif

endmodule

// a two-port bank read and written at the same edge, at one word or two
module gating_overlap_check #(
  parameter int TABLE = 0,
  parameter int BITS = 7,
  parameter bit MAP = 0
) (
  input logic            clk,
  input logic            scan_en,
  input logic            read_enable,
  input logic [BITS-1:0] read_address,
  input logic            write_enable,
  input logic [BITS-1:0] write_address
);

`ifndef FORMAL
  import gating_totals::*;

  int table_index = TABLE;

  initial if (MAP && second_copy($sformatf("%m"))) table_index = TABLE + 1;

  always @(posedge clk) begin
    if (read_enable && write_enable && !scan_en) begin
      if (read_address == write_address) same_word[table_index]++;
      else other_word[table_index]++;
    end
  end
`endif

endmodule

module gating_report;
`ifndef FORMAL
  import gating_totals::*;

  final begin
    for (int port = 0; port < PORTS; port++) begin
      $display("- gating %-18s cycles %9d  open %9d  accesses %9d  open without access %9d  shift cycles %7d",
               PORT_NAMES[port], cycles[port], opened[port], accessed[port], opened[port] - accessed[port],
               scan_cycles[port]);
    end
    for (int index = 0; index < TABLES; index++) begin
      $display("- gating %s read and write at one edge: same word %0d, other word %0d", TABLE_NAMES[index],
               same_word[index], other_word[index]);
    end
    for (int port = 0; port < PORTS; port++) begin
      if (cycles[port] + scan_cycles[port] == 0) fault($sformatf("no %s port was clocked", PORT_NAMES[port]));
    end
    if (errors == 0) $display("- gating PASS");
    else $display("- gating FAIL %0d errors", errors);
  end
`endif
endmodule
