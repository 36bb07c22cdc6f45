`timescale 1ns / 1ps

module netsim_scan_tb;
  import netsim_level::*;

  localparam int WALK = CHAINS + 8;

  real period_ns = 10.0;
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int length[CHAINS];
  int mismatches[CHAINS];
  int first_mismatch[CHAINS];
  int longest = 0;

  netsim_dut dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ready(),
    .init_done(),
    .control(),
    .quiet()
  );

  // a single one at a cycle of its own for each chain, so that a wrong
  // latency or two crossed chains show, then alternating bits and a hashed
  // sequence, each through the whole chain
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] hash;
    if (cycle < WALK) return cycle == chain + 1;
    if (cycle < WALK + longest) return cycle[0];
    hash = cycle * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
    return ^hash[31:13];
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk = ~clk;
  end

  initial begin
    int cycles;
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL %s chain %0d has no recorded length", LEVEL, chain);
        $fatal(1, "missing chain length");
      end
      if (length[chain] > longest) longest = length[chain];
      mismatches[chain] = 0;
    end
    cycles = 3 * longest + WALK;

    // scan_in changes and scan_out is sampled at the falling edge, and the
    // value sampled after n rising edges left scan_in n cycles earlier
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern(chain, cycle - length[chain]) ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
              $display("%s chain %0d cycle %0d: scan_out is %b, expected %b", LEVEL, chain, cycle,
                       scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("PASS %s chain %0d length %0d inverting %0d", LEVEL, chain, length[chain], length[chain] % 2);
      end else begin
        $display("FAIL %s chain %0d length %0d (%0d of %0d bits wrong, first at cycle %0d)", LEVEL, chain,
                 length[chain], mismatches[chain], cycles - length[chain], first_mismatch[chain]);
      end
    end
    failed = 0;
    foreach (mismatches[chain]) if (mismatches[chain] != 0) failed++;
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $fatal(1, "%s scan shift failed", LEVEL);
    $finish;
  end

endmodule
