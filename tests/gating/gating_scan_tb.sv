`timescale 1ns / 1ps

// The routed slice's SRAM clock pins, in shift, in capture and in functional
// cycles after reset. A pin must rise in a cycle exactly when its gate's test
// enable or enable was high before the edge.
module gating_scan_tb;
  import netsim_level::*;

  localparam int CAPTURES = 24;
  localparam int FILL = 1900;

  // the pins and their gates, written for the slice's number of children
  `include "gating_scan_pins.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [PINS-1:0] rose = '0;

  netsim_dut dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(),
    .ready(),
    .init_done(),
    .control(),
    .quiet()
  );

  for (genvar index = 0; index < PINS; index++) begin : g_pins
    always @(posedge pin[index]) rose[index] = 1'b1;
  end

  always #5 clk = ~clk;

  int failures = 0;
  int shift_pulses = 0;
  int shift_cycles = 0;
  int capture_cycles = 0;
  int unknown_enables = 0;
  int closed[PINS];
  int opened[PINS];
  int wrong[PINS];
  int functional = 0;

  // sampled before the edge, judged at the falling edge that follows
  logic [PINS-1:0] enable_sampled;
  logic scan_sampled;

  always @(posedge clk) begin
    enable_sampled = enable;
    scan_sampled = scan_en;
  end

  always @(negedge clk) begin
    if (scan_sampled === 1'b1) begin
      shift_cycles++;
      for (int index = 0; index < PINS; index++) begin
        if (rose[index]) shift_pulses++;
        else wrong[index]++;
      end
    end else if (scan_sampled === 1'b0) begin
      if (!functional) capture_cycles++;
      for (int index = 0; index < PINS; index++) begin
        if (enable_sampled[index] === 1'b1) begin
          opened[index]++;
          if (!rose[index]) wrong[index]++;
        end else if (enable_sampled[index] === 1'b0) begin
          closed[index]++;
          if (rose[index]) wrong[index]++;
        end else begin
          unknown_enables++;
        end
      end
    end
    rose = '0;
  end

  task automatic check(string name, bit ok, string detail);
    if (ok) $display("PASS %s %s", name, detail);
    else begin
      $display("FAIL %s %s", name, detail);
      failures++;
    end
  endtask

  int checks = 0;

  initial begin
    int open_in_capture;
    int closed_in_capture;

    // a single capture cycle after each fill of every chain with new bits
    @(negedge clk);
    for (int round = 0; round < CAPTURES; round++) begin
      scan_en = 1'b1;
      for (int count = 0; count < FILL; count++) begin
        scan_in = $urandom;
        @(negedge clk);
      end
      scan_en = 1'b0;
      @(negedge clk);
    end
    scan_en = 1'b1;
    repeat (4) @(negedge clk);
    open_in_capture = 0;
    closed_in_capture = 0;
    for (int index = 0; index < PINS; index++) begin
      open_in_capture += opened[index] > 0;
      closed_in_capture += closed[index] > 0;
    end
    check("shift_every_pin", shift_pulses == PINS * shift_cycles && shift_cycles >= CAPTURES * FILL,
          $sformatf("(%0d pulses in %0d shift cycles at %0d pins)", shift_pulses, shift_cycles, PINS));
    check("capture_follows_enable", capture_cycles == CAPTURES && open_in_capture > 0 && closed_in_capture > 0,
          $sformatf("(%0d capture cycles, %0d pins seen open, %0d seen closed, %0d unknown enables)",
                    capture_cycles, open_in_capture, closed_in_capture, unknown_enables));

    // functional cycles: reset, the init sweep and an idle slice
    functional = 1;
    for (int index = 0; index < PINS; index++) begin
      opened[index] = 0;
      closed[index] = 0;
    end
    scan_en = 1'b0;
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (400) @(negedge clk);
    open_in_capture = 0;
    closed_in_capture = 0;
    for (int index = 0; index < PINS; index++) begin
      open_in_capture += SWEEP_PINS[index] && opened[index] >= 128;
      closed_in_capture += closed[index] > 0;
    end
    check("functional_follows_enable", open_in_capture == SWEEP_COUNT && closed_in_capture == PINS,
          $sformatf("(%0d pins open for the sweep, %0d closed after it)", open_in_capture, closed_in_capture));

    for (int index = 0; index < PINS; index++) begin
      if (wrong[index] != 0) $display("pin %s: %0d cycles against its gate", PIN_NAMES[index], wrong[index]);
    end
    begin
      int against;
      against = 0;
      foreach (wrong[index]) against += wrong[index];
      check("pins_against_gates", against == 0, $sformatf("(%0d pin cycles against their gates)", against));
    end
    $display("%0d passed, %0d failed", 4 - failures, failures);
    if (failures != 0) $fatal(1, "SRAM clock pins against their gates");
    $finish;
  end

endmodule
