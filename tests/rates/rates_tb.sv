`timescale 1ns / 1ps

module rates_tb;

  localparam int CHILD_BITS = $clog2(policer_pkg::CHILDREN);
  localparam int PIPES = 8;

  // The 1.125 GHz grade runs at the reset tick alone, where 10 Mb/s takes a
  // normalized mantissa. The 1.25 GHz grade runs at ticks of 391 and 466.
`ifdef RATES_889PS
  localparam real PERIOD_NS = 0.889;
  localparam real FAST_GBPS = 600.0;
  localparam bit SLOW_BELOW_128 = 1'b0;
`else
  localparam real PERIOD_NS = 0.8;
  localparam real FAST_GBPS = 700.0;
  localparam bit SLOW_BELOW_128 = 1'b1;
`endif

  localparam int SLICE_CHILD_CONFIG = 0;
  localparam int SLICE_CHILD_STATE = 1;
  localparam int TOP_TARGET = 8;
  localparam int TOP_TIME = 0;
  localparam int TOP_COUNTERS = 1;
  localparam int GREEN_BYTES = 3;

  // targets in bytes a second
  localparam real SLOW_RATE = 10.0e6 / 8.0;
  localparam real FAST_RATE = FAST_GBPS * 1.0e9 / 8.0;
  localparam real BURST_SECONDS = 10.0e-3;

  // The slow child sends 1-byte frames, so a window of 1,000 ticks holds about
  // 400 green bytes and one frame plus one tick of refill stays under 0.4%.
  // The fast child's 1,500-byte frames offer 250 bytes a cycle against 70,
  // and its window holds 27 MB, so there one tick is 0.1%. The burst child
  // sends the largest frames to drain 10 ms in about 330,000 cycles.
  localparam int SLOW_LENGTH = 1;
  localparam int FAST_LENGTH = 1500;
  localparam int BURST_LENGTH = 16383;

  // one child takes one descriptor in six cycles
  localparam int CHILD_SPACING = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic [PIPES-1:0] desc_valid = '0;
  logic [CHILD_BITS-1:0] desc_child [PIPES];
  logic [13:0] desc_length [PIPES];
  logic [1:0] desc_color [PIPES];
  wire [PIPES-1:0] desc_ready;
  wire [PIPES-1:0] verdict_valid;
  wire [1:0] verdict_color [PIPES];
  wire [1:0] verdict_action [PIPES];

  logic cfg_in_valid = 1'b0;
  logic [31:0] cfg_in_data = '0;
  logic cfg_in_last = 1'b0;
  wire cfg_in_ready;
  wire cfg_out_valid;
  wire [31:0] cfg_out_data;
  wire cfg_out_last;
  logic cfg_out_ready = 1'b1;

  wire [35:0] scan_out;

`define PIPE_PORTS(p) \
    .desc``p``_valid(desc_valid[p]), \
    .desc``p``_child(desc_child[p]), \
    .desc``p``_length(desc_length[p]), \
    .desc``p``_color(desc_color[p]), \
    .desc``p``_ready(desc_ready[p]), \
    .verdict``p``_valid(verdict_valid[p]), \
    .verdict``p``_color(verdict_color[p]), \
    .verdict``p``_action(verdict_action[p]),

  policer_top dut (
    .clk(clk),
    .rst_n(rst_n),
    `PIPE_PORTS(0)
    `PIPE_PORTS(1)
    `PIPE_PORTS(2)
    `PIPE_PORTS(3)
    `PIPE_PORTS(4)
    `PIPE_PORTS(5)
    `PIPE_PORTS(6)
    `PIPE_PORTS(7)
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_in_last(cfg_in_last),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .cfg_out_last(cfg_out_last),
    .cfg_out_ready(cfg_out_ready),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void report(input bit ok, input string name, input string text);
    if (ok) passed++;
    else failed++;
    $display("%s %s: %s", ok ? "PASS" : "FAIL", name, text);
  endfunction

  function automatic void close_run();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("RATES PASS");
    else $display("RATES FAIL");
  endfunction

  // Every pipe sends a slow and a fast child, and pipe 3 also the burst
  // child, in turn and whenever ready allows. Each tally is kept by role.
  localparam int ROLES = 3;
  localparam int SLOW = 0;
  localparam int FAST = 1;
  localparam int BURST = 2;

  typedef struct packed {
    logic [1:0] role;
    logic [13:0] length;
  } sent_t;

  longint cycle = 0;
  logic [ROLES-1:0] send [PIPES];
  int send_child [PIPES][ROLES];
  int send_length [PIPES][ROLES];
  int last_role [PIPES];
  longint first_sent [PIPES][ROLES];
  sent_t in_flight [PIPES][$];

  // verdicts, tallied as the counters count them
  longint green_bytes [PIPES][ROLES];
  longint verdict_bytes [PIPES][ROLES];
  int wrong_actions = 0;
  int stray_verdicts = 0;

  initial begin
    for (int p = 0; p < PIPES; p++) begin
      desc_child[p] = '0;
      desc_length[p] = '0;
      desc_color[p] = '0;
      send[p] = '0;
      last_role[p] = ROLES - 1;
      for (int r = 0; r < ROLES; r++) begin
        send_child[p][r] = 0;
        send_length[p][r] = 0;
        first_sent[p][r] = -1;
        green_bytes[p][r] = 0;
        verdict_bytes[p][r] = 0;
      end
    end
  end

  // responses, with the tallies of the cycles before their header
  typedef struct {
    logic [31:0] header;
    logic [63:0] data;
    int words;
    longint header_cycle;
    longint green_before [PIPES][ROLES];
    longint bytes_before [PIPES][ROLES];
  } response_t;

  response_t responses [$];
  response_t partial;
  bit in_response = 1'b0;

  // Words and verdicts of the first cycles of reset belong to nothing that
  // was sent, and are ignored as software discards them.
  always @(posedge clk) begin
    if (!rst_n) in_response = 1'b0;

    if (rst_n && cfg_out_valid && cfg_out_ready) begin
      if (!in_response) begin
        partial.header = cfg_out_data;
        partial.data = '0;
        partial.words = 1;
        partial.header_cycle = cycle;
        partial.green_before = green_bytes;
        partial.bytes_before = verdict_bytes;
      end else begin
        partial.data = {partial.data[31:0], cfg_out_data};
        partial.words++;
      end
      in_response = !cfg_out_last;
      if (cfg_out_last) responses.push_back(partial);
    end

    for (int p = 0; p < PIPES; p++) begin
      if (rst_n && verdict_valid[p]) begin
        if (in_flight[p].size() == 0) begin
          stray_verdicts++;
        end else begin
          sent_t sent;
          sent = in_flight[p].pop_front();
          verdict_bytes[p][sent.role] += longint'(sent.length);
          if (verdict_color[p] == 2'd0) green_bytes[p][sent.role] += longint'(sent.length);
          if (verdict_action[p] != verdict_color[p] || verdict_color[p] == 2'd3) wrong_actions++;
        end
      end

      if (send[p] != '0 && desc_ready[p] && rst_n) begin
        int role;
        role = last_role[p];
        do role = (role + 1) % ROLES; while (!send[p][role]);
        last_role[p] = role;
        desc_valid[p] <= 1'b1;
        desc_child[p] <= CHILD_BITS'(send_child[p][role]);
        desc_length[p] <= 14'(send_length[p][role]);
        in_flight[p].push_back('{role: 2'(role), length: 14'(send_length[p][role])});
        if (first_sent[p][role] < 0) first_sent[p][role] = cycle + 1;
      end else begin
        desc_valid[p] <= 1'b0;
      end
    end

    cycle = cycle + 1;
  end

  longint max_cycles = 2_000_000;

  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      report(0, "timeout", $sformatf("still running after %0d cycles", max_cycles));
      close_run();
      $finish;
    end
  end

  // configuration stream
  int config_errors = 0;

  // The stream is driven and sampled on the falling edge, where the outputs
  // of the last rising edge have settled, so a word moves at the next rising
  // edge exactly when ready is seen high here.
  task automatic send_word(input logic [31:0] word, input bit last);
    cfg_in_valid = 1'b1;
    cfg_in_data = word;
    cfg_in_last = last;
    while (!cfg_in_ready) @(negedge clk);
    @(negedge clk);
    cfg_in_valid = 1'b0;
    cfg_in_last = 1'b0;
  endtask

  task automatic request(input int opcode, input int target, input int table_number, input int index,
                         input logic [63:0] data, output response_t answer);
    logic [31:0] header;
    int waited = 0;

    header = {2'(opcode), 4'(target), 4'(table_number), 6'd0, 16'(index)};
    send_word(header, opcode == 0);
    if (opcode == 1) begin
      send_word(data[63:32], 1'b0);
      send_word(data[31:0], 1'b1);
    end

    while (responses.size() == 0) begin
      @(negedge clk);
      if (++waited > 2000) begin
        config_errors++;
        $display("no response to header %08h", header);
        answer.header = '0;
        answer.data = '0;
        answer.words = 0;
        answer.header_cycle = cycle;
        answer.green_before = green_bytes;
        answer.bytes_before = verdict_bytes;
        return;
      end
    end
    answer = responses.pop_front();

    if (answer.header[31:22] != header[31:22] || answer.header[15:0] != header[15:0]
        || answer.header[21:20] != 2'd0 || answer.words != (opcode == 0 ? 3 : 1)) begin
      config_errors++;
      $display("request %08h answered %08h in %0d words", header, answer.header, answer.words);
    end
  endtask

  task automatic write_word(input int target, input int table_number, input int index, input logic [63:0] data,
                            output longint header_cycle);
    response_t answer;
    request(1, target, table_number, index, data, answer);
    header_cycle = answer.header_cycle;
  endtask

  task automatic read_word(input int target, input int table_number, input int index, output response_t answer);
    request(0, target, table_number, index, '0, answer);
  endtask

  // rate and size fields
  typedef struct {
    int mantissa;
    int exponent;
  } field_t;

  function automatic logic [11:0] encode(input field_t field);
    return {8'(field.mantissa), 4'(field.exponent)};
  endfunction

  function automatic longint units(input field_t field);
    return longint'(field.mantissa) << field.exponent;
  endfunction

  // nearest field to a number of units, at the smallest exponent that holds it
  function automatic field_t nearest(input real wanted);
    field_t field;
    for (int exponent = 0; exponent < 16; exponent++) begin
      longint mantissa = longint'(wanted / real'(longint'(1) << exponent));
      if (mantissa <= 255 || exponent == 15) begin
        field.mantissa = mantissa > 255 ? 255 : int'(mantissa);
        field.exponent = exponent;
        break;
      end
    end
    return field;
  endfunction

  // m * 2^(e-8) bytes a tick
  function automatic real bytes_per_tick(input field_t rate);
    return real'(rate.mantissa) * (2.0 ** (rate.exponent - 8));
  endfunction

  function automatic real bytes_per_second(input field_t rate, input int tick);
    return bytes_per_tick(rate) / (real'(tick) * PERIOD_NS * 1.0e-9);
  endfunction

  function automatic string speed(input real bytes_a_second);
    real bits = bytes_a_second * 8.0;
    if (bits >= 1.0e9) return $sformatf("%0.3f Gb/s", bits / 1.0e9);
    return $sformatf("%0.4f Mb/s", bits / 1.0e6);
  endfunction

  function automatic string percent(input real fraction);
    return $sformatf("%s%0.3f%%", fraction < 0.0 ? "-" : "+", (fraction < 0.0 ? -fraction : fraction) * 100.0);
  endfunction

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  // The peak bucket of every child runs at the fastest setting with the
  // largest burst, so that the committed bucket alone limits green.
  localparam field_t PEAK_RATE = '{mantissa: 255, exponent: 15};
  localparam field_t LARGEST_BURST = '{mantissa: 255, exponent: 15};

  // A drained bucket holds less than one tick's refill plus one frame's cost
  // (at most 255 + 256 units here). A burst of 1,024 units keeps that refill
  // from being clamped away and still drains in a few frames.
  localparam field_t SMALL_BURST = '{mantissa: 128, exponent: 3};

  function automatic logic [63:0] child_word(input field_t rate, input field_t burst);
    return {encode(rate), encode(PEAK_RATE), encode(burst), encode(LARGEST_BURST), 12'd0, 4'b0000};
  endfunction

  // a window between two reads of a pipe's green bytes counter
  typedef struct {
    longint start_cycle;
    longint end_cycle;
    longint counter_start;
    longint counter_end;
    longint green_start [ROLES];
    longint green_end [ROLES];
    longint offered_start [ROLES];
    longint offered_end [ROLES];
  } window_t;

  task automatic open_window(input int pipe, output window_t window);
    response_t answer;
    read_word(TOP_TARGET, TOP_COUNTERS, 8 * pipe + GREEN_BYTES, answer);
    window.start_cycle = answer.header_cycle;
    window.counter_start = longint'(answer.data[47:0]);
    window.green_start = answer.green_before[pipe];
    window.offered_start = answer.bytes_before[pipe];
  endtask

  task automatic close_window(input int pipe, inout window_t window);
    response_t answer;
    read_word(TOP_TARGET, TOP_COUNTERS, 8 * pipe + GREEN_BYTES, answer);
    window.end_cycle = answer.header_cycle;
    window.counter_end = longint'(answer.data[47:0]);
    window.green_end = answer.green_before[pipe];
    window.offered_end = answer.bytes_before[pipe];
  endtask

  task automatic read_balance(input int pipe, input int role, output longint balance, output longint peak,
                              output longint header_cycle, output longint green_before);
    response_t answer;
    read_word(pipe, SLICE_CHILD_STATE, send_child[pipe][role], answer);
    balance = longint'($signed(answer.data[63:40]));
    peak = longint'(answer.data[39:16]);
    header_cycle = answer.header_cycle;
    green_before = answer.green_before[pipe][role];
  endtask

  task automatic wait_until(input longint target_cycle);
    while (cycle < target_cycle) @(negedge clk);
  endtask

  task automatic drain_pipes();
    int waited = 0;
    int left;
    for (int p = 0; p < PIPES; p++) send[p] = '0;
    do begin
      @(negedge clk);
      waited++;
      left = 0;
      for (int p = 0; p < PIPES; p++) left += in_flight[p].size();
    end while (left != 0 && waited <= 2000);
    if (left != 0) begin
      stray_verdicts += left;
      $display("%0d descriptors without verdicts after %0d cycles", left, waited);
    end
  endtask

  // green bytes of one child at its pipe's verdicts, against the expected field
  task automatic check_rate(input string name, input int pipe, input int role, input field_t rate,
                            input field_t written, input int expected_tick, input window_t window);
    longint green = window.green_end[role] - window.green_start[role];
    longint cycles = window.end_cycle - window.start_cycle;
    real seconds = real'(cycles) * PERIOD_NS * 1.0e-9;
    real configured = bytes_per_second(rate, expected_tick);
    real expected = configured * seconds;
    real offered = real'(window.offered_end[role] - window.offered_start[role]) / seconds;
    real error = real'(green) / expected - 1.0;
    string setting = $sformatf("m %0d e %0d", rate.mantissa, rate.exponent);
    if (written != rate) setting = {setting, $sformatf(" (written m %0d e %0d)", written.mantissa, written.exponent)};
    report(magnitude(error) <= 0.01 && offered > 1.1 * configured, name,
           $sformatf("child %0d pipe %0d %s, configured %s, measured %s, error %s, offered %s (%0d green bytes in %0d cycles, %0.1f expected)",
                     send_child[pipe][role], pipe, setting, speed(configured), speed(real'(green) / seconds),
                     percent(error), speed(offered), green, cycles, expected));
  endtask

  // the counter against the verdicts of all children of the pipe in the same cycles
  task automatic check_tally(input string name, input int pipe, input window_t window);
    longint counter = window.counter_end - window.counter_start;
    longint tally = 0;
    for (int r = 0; r < ROLES; r++) tally += window.green_end[r] - window.green_start[r];
    report(counter == tally, name, $sformatf("pipe %0d counter %0d green bytes, verdicts at the pins %0d",
                                             pipe, counter, tally));
  endtask

  // settings that verification varies
  int tick_error = 0;
  int expect_tick = 0;
  int burst_error = 0;
  int window_ticks = 1000;
  int fast_error = 0;
  int error_pipe = 5;

  // After reset child c has parent c mod 128, and every descriptor writes its
  // parent, so the children of one slice get parents of their own (5 or 69
  // for the slow children, 2 mod 16 for the fast ones, 127 for the burst
  // child). Each then issues once in six cycles beside the others. Above 512
  // children the fast child of an even pipe and the slow child of an odd one
  // lie 512 places on, which keeps their parents, and the burst child is the
  // last.
  localparam int BURST_PIPE = 3;
  localparam int BURST_CHILD = policer_pkg::CHILDREN - 1;
  localparam int UPPER_HALF = policer_pkg::CHILDREN > 512 ? 512 : 0;

  function automatic int slow_child(input int pipe);
    return 5 + 64 * pipe + (pipe % 2 == 1 ? UPPER_HALF : 0);
  endfunction

  function automatic int fast_child(input int pipe);
    return 82 + 48 * pipe + (pipe % 2 == 0 ? UPPER_HALF : 0);
  endfunction

  // On every pipe a child at 10 Mb/s and one at 700 Gb/s are drained of a
  // small burst first and then measured between two counter reads. A third
  // child on pipe 3 starts full and is sent beside them: at the first tick
  // with 10 ms at 700 Gb/s, at the second with the largest burst field. A
  // configuration write fills the buckets, so the 12.5 M cycles of a 10 ms
  // fill are not simulated, and a run at two ticks is about 870,000 cycles.
  task automatic run_tick(input int tick, input bit largest_burst);
    int expected_tick = expect_tick > 0 ? expect_tick : tick;
    real tick_seconds = real'(tick) * PERIOD_NS * 1.0e-9;
    string suffix = $sformatf("%0d", tick);
    field_t slow_rate, fast_rate, burst, burst_written;
    field_t fast_written [PIPES];
    longint written_at, unused;
    longint time_first, time_last, ticks_first, ticks_last, ticks_expected;
    response_t answer;
    window_t windows [PIPES];
    window_t burst_window;
    longint balance, peak, balance_cycle, balance_green;
    longint steady_end, burst_end, drain_cycles, burst_cycles, burst_units, first_burst, first_metered;
    real burst_bytes, fast_per_cycle, predicted, worst = 0.0;
    bit balance_ok;
    string balance_text;

    // time base
    write_word(TOP_TARGET, TOP_TIME, 0, 64'(tick + tick_error), written_at);
    read_word(TOP_TARGET, TOP_TIME, 1, answer);
    ticks_first = longint'(answer.data[15:0]);
    time_first = answer.header_cycle;

    // nearest settings at this tick, in base units (1/256 byte) a tick
    slow_rate = nearest(SLOW_RATE * tick_seconds * 256.0);
    fast_rate = nearest(FAST_RATE * tick_seconds * 256.0);
    report(slow_rate.exponent == 0 && (slow_rate.mantissa < 128 || !SLOW_BELOW_128)
           && magnitude(bytes_per_second(slow_rate, expected_tick) / SLOW_RATE - 1.0) <= 0.01,
           {"setting-", suffix, "-slow"},
           $sformatf("m %0d e %0d gives %s for %s", slow_rate.mantissa, slow_rate.exponent,
                     speed(bytes_per_second(slow_rate, expected_tick)), speed(SLOW_RATE)));
    report(magnitude(bytes_per_second(fast_rate, expected_tick) / FAST_RATE - 1.0) <= 0.01,
           {"setting-", suffix, "-fast"},
           $sformatf("m %0d e %0d gives %s for %s", fast_rate.mantissa, fast_rate.exponent,
                     speed(bytes_per_second(fast_rate, expected_tick)), speed(FAST_RATE)));

    // 10 ms at the fast rate in units of its bucket, or the largest field
    burst = largest_burst ? LARGEST_BURST : nearest(real'(fast_rate.mantissa) * BURST_SECONDS / tick_seconds);
    burst_units = units(burst);
    burst_bytes = real'(burst_units) * 2.0 ** (fast_rate.exponent - 8);
    burst_written = burst;
    burst_written.mantissa += burst_error;

    // children
    for (int p = 0; p < PIPES; p++) begin
      fast_written[p] = fast_rate;
      if (p == error_pipe) fast_written[p].mantissa += fast_error;
      write_word(p, SLICE_CHILD_CONFIG, slow_child(p), child_word(slow_rate, SMALL_BURST), unused);
      write_word(p, SLICE_CHILD_CONFIG, fast_child(p), child_word(fast_written[p], SMALL_BURST), unused);
      send_child[p][SLOW] = slow_child(p);
      send_length[p][SLOW] = SLOW_LENGTH;
      send_child[p][FAST] = fast_child(p);
      send_length[p][FAST] = FAST_LENGTH;
      send[p][SLOW] = 1'b1;
      send[p][FAST] = 1'b1;
    end
    write_word(BURST_PIPE, SLICE_CHILD_CONFIG, BURST_CHILD, child_word(fast_rate, burst_written), unused);
    send_child[BURST_PIPE][BURST] = BURST_CHILD;
    send_length[BURST_PIPE][BURST] = BURST_LENGTH;
    first_sent[BURST_PIPE][BURST] = -1;

    // The small bursts drain within a few frames, and the refresh sweeps the
    // burst slice's children in its idle slots meanwhile, so the burst child's
    // state word holds the full bucket refilled and clamped at the burst.
    repeat (2048) @(negedge clk);

    read_balance(BURST_PIPE, BURST, balance, peak, balance_cycle, balance_green);
    balance_ok = balance == burst_units && peak == units(LARGEST_BURST);
    balance_text = $sformatf("full %0d units (burst %0d), peak %0d (burst %0d)", balance, burst_units,
                             peak, units(LARGEST_BURST));

    for (int p = 0; p < PIPES; p++) open_window(p, windows[p]);
    steady_end = windows[0].start_cycle + longint'(window_ticks) * tick;

    // The full bucket drains at the offered bytes less the rate, and the
    // window runs 10% past that. The peak bucket is at least as large and as
    // fast, so it holds out past the window.
    fast_per_cycle = bytes_per_tick(fast_rate) / real'(tick);
    drain_cycles = longint'(burst_bytes / (real'(BURST_LENGTH) / CHILD_SPACING - fast_per_cycle));
    burst_cycles = drain_cycles + drain_cycles / 10;
    open_window(BURST_PIPE, burst_window);
    send[BURST_PIPE][BURST] = 1'b1;
    wait_until(burst_window.start_cycle + 8);
    first_burst = first_sent[BURST_PIPE][BURST];
    burst_end = first_burst + burst_cycles;

    // metered in cycle v-7 of a verdict that comes 10 cycles after the pins
    first_metered = first_burst + 3;

    // Balance reads at quarters of the window, against the full burst plus the
    // refill since the first descriptor less the mean cost of the green bytes
    // seen before the header. Frames metered but not yet at the pins and one
    // tick of refill are well inside 0.1% of the burst.
    for (int quarter = 1; quarter <= 3; quarter++) begin
      wait_until(first_burst + burst_cycles * quarter / 4);
      read_balance(BURST_PIPE, BURST, balance, peak, balance_cycle, balance_green);
      predicted = real'(burst_units)
                  + real'(fast_rate.mantissa) * real'((balance_cycle - written_at) / expected_tick
                                                      - (first_metered - written_at) / expected_tick)
                  - real'(balance_green - burst_window.green_start[BURST]) * 256.0 / 2.0 ** fast_rate.exponent;
      if (predicted < 0.0) predicted = 0.0;
      if (magnitude(real'(balance) - predicted) > worst) worst = magnitude(real'(balance) - predicted);
      balance_ok &= balance >= 0 && balance <= burst_units;
      balance_text = {balance_text, $sformatf(", %0d at cycle %0d", balance, balance_cycle - first_burst)};
    end
    balance_ok &= worst <= real'(burst_units) / 1000.0;

    // The burst window closes first at the default window. A shorter steady
    // window only closes later than planned, which its own header cycles measure.
    wait_until(burst_end);
    close_window(BURST_PIPE, burst_window);
    read_balance(BURST_PIPE, BURST, balance, peak, balance_cycle, balance_green);
    send[BURST_PIPE][BURST] = 1'b0;
    balance_ok &= balance >= 0 && balance <= fast_rate.mantissa + 2 * (BURST_LENGTH * 256 >> fast_rate.exponent);
    balance_text = {balance_text, $sformatf(", %0d at the end", balance)};

    wait_until(steady_end);
    for (int p = 0; p < PIPES; p++) close_window(p, windows[p]);

    drain_pipes();
    read_word(TOP_TARGET, TOP_TIME, 1, answer);
    ticks_last = longint'(answer.data[15:0]);
    time_last = answer.header_cycle;

    // results
    for (int p = 0; p < PIPES; p++) begin
      string pipe_suffix = $sformatf("%s-pipe%0d", suffix, p);
      check_rate({"rate-", pipe_suffix, "-slow"}, p, SLOW, slow_rate, slow_rate, expected_tick, windows[p]);
      check_rate({"rate-", pipe_suffix, "-fast"}, p, FAST, fast_rate, fast_written[p], expected_tick, windows[p]);
      check_tally({"tally-", pipe_suffix}, p, windows[p]);
    end

    begin
      longint green = burst_window.green_end[BURST] - burst_window.green_start[BURST];
      longint cycles = burst_window.end_cycle - first_burst;
      real expected = burst_bytes + bytes_per_tick(fast_rate) / real'(expected_tick) * real'(cycles);
      real error = real'(green) / expected - 1.0;
      report(magnitude(error) <= 0.01, {"burst-", suffix},
             $sformatf("child %0d pipe %0d burst %0d units (m %0d e %0d), %0.0f bytes or %0.3f ms at %s, %0d green bytes in %0d cycles from the first descriptor, %0.0f expected, error %s",
                       BURST_CHILD, BURST_PIPE, burst_units, burst.mantissa, burst.exponent, burst_bytes,
                       burst_bytes / bytes_per_second(fast_rate, expected_tick) * 1.0e3,
                       speed(bytes_per_second(fast_rate, expected_tick)), green, cycles, expected, percent(error)));
    end
    check_tally({"tally-", suffix, "-burst"}, BURST_PIPE, burst_window);
    report(balance_ok, {"balance-", suffix}, $sformatf("%s, worst %0.0f units from the prediction", balance_text, worst));

    ticks_expected = ((time_last - written_at) / expected_tick - (time_first - written_at) / expected_tick) % 65536;
    report(((ticks_last - ticks_first) & 16'hFFFF) == ticks_expected, {"timebase-", suffix},
           $sformatf("tick counter %0d to %0d in %0d cycles, %0d steps expected", ticks_first, ticks_last,
                     time_last - time_first, ticks_expected));
  endtask

  initial begin
    if (!$value$plusargs("tick_error=%d", tick_error)) tick_error = 0;
    if (!$value$plusargs("expect_tick=%d", expect_tick)) expect_tick = 0;
    if (!$value$plusargs("burst_error=%d", burst_error)) burst_error = 0;
    if (!$value$plusargs("window_ticks=%d", window_ticks)) window_ticks = 1000;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 2_000_000;
    if (!$value$plusargs("fast_error=%d", fast_error)) fast_error = 0;
    if (!$value$plusargs("error_pipe=%d", error_pipe)) error_pipe = 5;
    $display("period %0.3f ns, tick error %0d, expected tick %0d, burst mantissa error %0d, window %0d ticks, fast mantissa error %0d on pipe %0d",
             PERIOD_NS, tick_error, expect_tick, burst_error, window_ticks, fast_error, error_pipe);

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    while (!cfg_in_ready) begin
      @(negedge clk);
      if (cycle > 2000) begin
        report(0, "reset", "cfg_in_ready still low 2,000 cycles after reset");
        close_run();
        $finish;
      end
    end

`ifdef RATES_889PS
    run_tick(480, 1'b0);
`else
    run_tick(391, 1'b0);
    run_tick(466, 1'b1);
`endif

    report(config_errors == 0, "config", $sformatf("%0d requests refused or unanswered", config_errors));
    report(stray_verdicts == 0 && wrong_actions == 0, "verdicts",
           $sformatf("%0d verdicts without a descriptor or missing, %0d actions against the color",
                     stray_verdicts, wrong_actions));
    close_run();
    $finish;
  end

endmodule
