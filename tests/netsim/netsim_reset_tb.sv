`timescale 1ns / 1ps

module netsim_reset_tb;
  import netsim_level::*;

  localparam int RESET_CYCLES = 16;
  localparam int READY_EARLIEST = 128;
  localparam int READY_LATEST = 160;
  localparam int AFTER_READY = 64;

  real period_ns = 0.8;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [CHAINS-1:0] scan_out;
  logic [READY-1:0] ready;
  logic init_done;
  logic [CONTROLS-1:0] control;
  logic [QUIET-1:0] quiet;

  netsim_dut dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .ready(ready),
    .init_done(init_done),
    .control(control),
    .quiet(quiet)
  );

  int init_cycle = -1;
  int ready_cycle = -1;
  int checks = 0;
  int failures[string];
  int first_cycle[string];

  function automatic void fail(string check, int cycle, string message);
    if (!failures.exists(check)) begin
      failures[check] = 0;
      first_cycle[check] = cycle;
      $display("cycle %0d: %s: %s", cycle, check, message);
    end
    failures[check]++;
  endfunction

  function automatic void result(string check);
    checks++;
    if (failures.exists(check)) begin
      $display("FAIL %s %s (%0d times, first at cycle %0d)", LEVEL, check,
               failures[check], first_cycle[check]);
    end else begin
      $display("PASS %s %s", LEVEL, check);
    end
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk = ~clk;
  end

  // cycle n is sampled at the falling edge after the nth rising edge, and
  // rst_n is low at the first RESET_CYCLES rising edges
  initial begin
    for (int cycle = 1; ; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) rst_n = 1'b1;

      if (cycle >= RESET_ACTS) begin
        for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
          if ($isunknown(control[bit_index])) begin
            fail("known_controls", cycle, $sformatf("%s is %b", CONTROL_NAMES[bit_index], control[bit_index]));
          end
        end
        if (quiet !== '0) begin
          fail("quiet_at_rest", cycle, $sformatf("valid outputs are %b with every input at rest", quiet));
        end
        if (INIT_DONE && init_cycle < 0 && init_done === 1'b1) init_cycle = cycle;
        if (ready_cycle < 0) begin
          if (ready === '1) begin
            ready_cycle = cycle;
          end else if (ready !== '0) begin
            fail("ready_together", cycle, $sformatf("ready outputs are %b", ready));
          end
        end else if (ready !== '1) begin
          fail("ready_held", cycle, $sformatf("ready outputs are %b after they rose", ready));
        end
      end

      if (ready_cycle >= 0 && cycle >= ready_cycle + AFTER_READY) break;
      if (cycle > RESET_CYCLES + READY_LATEST + AFTER_READY) break;
    end

    if (ready_cycle < 0) begin
      fail("ready_rise", RESET_CYCLES, $sformatf("ready outputs never rose within %0d cycles of the release",
                                                 READY_LATEST + AFTER_READY));
    end else if (ready_cycle - RESET_CYCLES < READY_EARLIEST || ready_cycle - RESET_CYCLES > READY_LATEST) begin
      fail("ready_rise", ready_cycle, $sformatf("ready rose %0d cycles after the release, expected %0d to %0d",
                                               ready_cycle - RESET_CYCLES, READY_EARLIEST, READY_LATEST));
    end else begin
      $display("ready rose %0d cycles after the release", ready_cycle - RESET_CYCLES);
    end
    if (INIT_DONE && ready_cycle >= 0 && init_cycle != ready_cycle - 1) begin
      fail("init_done_first", init_cycle, $sformatf("init_done rose in cycle %0d and ready in cycle %0d",
                                                   init_cycle, ready_cycle));
    end

    result("known_controls");
    result("quiet_at_rest");
    result("ready_together");
    result("ready_rise");
    result("ready_held");
    if (INIT_DONE) result("init_done_first");
    $display("%0d passed, %0d failed", checks - failures.num(), failures.num());
    if (failures.num() != 0) $fatal(1, "%s reset simulation failed", LEVEL);
    $finish;
  end

endmodule
