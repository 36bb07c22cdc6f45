`timescale 1ns / 1ps

`define LOCKSTEP_PIPE(side, p) \
  .desc``p``_valid(pin_desc_valid[p]), \
  .desc``p``_child(pin_desc_child[p]), \
  .desc``p``_length(pin_desc_length[p]), \
  .desc``p``_color(pin_desc_color[p]), \
  .desc``p``_ready(side``_desc_ready[p]), \
  .verdict``p``_valid(side``_verdict_valid[p]), \
  .verdict``p``_color(side``_verdict_color[p]), \
  .verdict``p``_action(side``_verdict_action[p])

`define LOCKSTEP_PORTS(side) \
  .clk(clk), \
  .rst_n(pin_rst_n), \
  `LOCKSTEP_PIPE(side, 0), \
  `LOCKSTEP_PIPE(side, 1), \
  `LOCKSTEP_PIPE(side, 2), \
  `LOCKSTEP_PIPE(side, 3), \
  `LOCKSTEP_PIPE(side, 4), \
  `LOCKSTEP_PIPE(side, 5), \
  `LOCKSTEP_PIPE(side, 6), \
  `LOCKSTEP_PIPE(side, 7), \
  .cfg_in_valid(pin_cfg_in_valid), \
  .cfg_in_data(pin_cfg_in_data), \
  .cfg_in_last(pin_cfg_in_last), \
  .cfg_in_ready(side``_cfg_in_ready), \
  .cfg_out_valid(side``_cfg_out_valid), \
  .cfg_out_data(side``_cfg_out_data), \
  .cfg_out_last(side``_cfg_out_last), \
  .cfg_out_ready(pin_cfg_out_ready), \
  .scan_en(pin_scan_en), \
  .scan_in(pin_scan_in), \
  .scan_out(side``_scan_out)

`ifndef LOCKSTEP_REFERENCE_TOP
`define LOCKSTEP_REFERENCE_TOP ref_policer_top
`endif
`ifndef LOCKSTEP_REFERENCE_PACKAGE
`define LOCKSTEP_REFERENCE_PACKAGE ref_policer_pkg
`endif

module lockstep_tb;

  localparam int PIPES = 8;
  localparam int CHILDREN = policer_pkg::CHILDREN;
  localparam int CHILD_BITS = $clog2(CHILDREN);
  localparam int HOT = 12;

  // inputs shared by both tops
  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic [PIPES-1:0]           desc_valid = '0;
  logic [PIPES-1:0][CHILD_BITS-1:0] desc_child = '0;
  logic [PIPES-1:0][13:0]     desc_length = '0;
  logic [PIPES-1:0][1:0]      desc_color = '0;
  logic                       cfg_in_valid = 1'b0;
  logic [31:0]                cfg_in_data = '0;
  logic                       cfg_in_last = 1'b0;
  logic                       cfg_out_ready = 1'b0;
  logic                       scan_en = 1'b0;
  logic [35:0]                scan_in = '0;

  // the same, moved to the pins by nonblocking assignment
  logic                       pin_rst_n = 1'b0;
  logic [PIPES-1:0]           pin_desc_valid = '0;
  logic [PIPES-1:0][CHILD_BITS-1:0] pin_desc_child = '0;
  logic [PIPES-1:0][13:0]     pin_desc_length = '0;
  logic [PIPES-1:0][1:0]      pin_desc_color = '0;
  logic                       pin_cfg_in_valid = 1'b0;
  logic [31:0]                pin_cfg_in_data = '0;
  logic                       pin_cfg_in_last = 1'b0;
  logic                       pin_cfg_out_ready = 1'b0;
  logic                       pin_scan_en = 1'b0;
  logic [35:0]                pin_scan_in = '0;

  // outputs of the new RTL and of the reference
  logic [PIPES-1:0]           rtl_desc_ready;
  logic [PIPES-1:0]           rtl_verdict_valid;
  logic [PIPES-1:0][1:0]      rtl_verdict_color;
  logic [PIPES-1:0][1:0]      rtl_verdict_action;
  logic                       rtl_cfg_in_ready;
  logic                       rtl_cfg_out_valid;
  logic [31:0]                rtl_cfg_out_data;
  logic                       rtl_cfg_out_last;
  logic [35:0]                rtl_scan_out;

  logic [PIPES-1:0]           reference_desc_ready;
  logic [PIPES-1:0]           reference_verdict_valid;
  logic [PIPES-1:0][1:0]      reference_verdict_color;
  logic [PIPES-1:0][1:0]      reference_verdict_action;
  logic                       reference_cfg_in_ready;
  logic                       reference_cfg_out_valid;
  logic [31:0]                reference_cfg_out_data;
  logic                       reference_cfg_out_last;
  logic [35:0]                reference_scan_out;

  policer_top u_rtl (`LOCKSTEP_PORTS(rtl));
  `LOCKSTEP_REFERENCE_TOP u_reference (`LOCKSTEP_PORTS(reference));

  always #0.4 clk = ~clk;

  // run settings
  int unsigned seed = 1;
  longint unsigned cycles = 200000;
  int unsigned min_verdicts = 100;
  int unsigned min_responses = 10;
  int unsigned min_resets = 3;
  int unsigned min_accesses = 0;
  int unsigned min_upper = 0;
  bit qualified = 1'b0;
  bit follow_map = 1'b0;
  bit quiet_resets = 1'b0;

  // xorshift64*, so that a seed gives the same stimulus in any simulator
  logic [63:0] random_state;

  function automatic logic [63:0] random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned pick(int unsigned bound);
    logic [63:0] value;
    value = random64();
    return int'(value[63:32] % bound);
  endfunction

  function automatic bit chance(int unsigned percent);
    return pick(100) < percent;
  endfunction

  function automatic int unsigned between(int unsigned low, int unsigned high);
    return low + pick(high - low + 1);
  endfunction

  // children that most descriptors use, in pairs that share a parent
  logic [PIPES-1:0][HOT-1:0][CHILD_BITS-1:0] hot_child;

  function automatic logic [CHILD_BITS-1:0] some_child(int unsigned slice);
    if (chance(85)) begin
      return hot_child[3'(slice)][4'(pick(HOT))];
    end
    return CHILD_BITS'(pick(CHILDREN));
  endfunction

  function automatic logic [6:0] some_parent(int unsigned slice);
    if (chance(80)) begin
      return hot_child[3'(slice)][4'(pick(HOT))][6:0];
    end
    return 7'(pick(128));
  endfunction

  // counts
  longint unsigned cycle = 0;
  longint unsigned compared = 0;
  longint unsigned descriptors = 0;
  longint unsigned verdicts = 0;
  longint unsigned verdict_colors[4];
  longint unsigned verdict_actions[4];
  longint unsigned verdict_pairs[4][4];
  longint unsigned requests = 0;
  longint unsigned responses = 0;
  longint unsigned response_status[4];
  longint unsigned data_responses = 0;
  longint unsigned read_clears = 0;
  longint unsigned ready_low = 0;
  longint unsigned response_stalls = 0;
  int unsigned resets = 0;
  int unsigned resets_in_packet = 0;
  int unsigned resets_in_sweep = 0;
  int unsigned resets_idle = 0;
  int unsigned mismatches = 0;
  longint unsigned upper_descriptors = 0;
  longint unsigned slice_done[2][5];
  longint unsigned map_done_full_load[2];
  longint unsigned after_map_write = 0;

  // sampled by the monitor at the rising edge, used by the drivers at the falling one
  bit          comparing = 1'b0;
  bit          cfg_in_moved = 1'b0;
  bit          read_clear_moved = 1'b0;
  bit          response_open = 1'b0;
  bit          response_header = 1'b1;
  logic [PIPES-1:0] ready_seen = '0;
  logic [PIPES-1:0] ever_ready = '0;

  // comparison

  task automatic differ(string port, logic [63:0] rtl_value, logic [63:0] reference_value);
    if (rtl_value !== reference_value) begin
      $display("LOCKSTEP MISMATCH cycle %0d port %s: rtl %0h, reference %0h", cycle, port, rtl_value, reference_value);
      mismatches++;
    end
  endtask

  task automatic report_difference();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      differ($sformatf("desc%0d_ready", pipe), 64'(rtl_desc_ready[pipe]), 64'(reference_desc_ready[pipe]));
      differ($sformatf("verdict%0d_valid", pipe), 64'(rtl_verdict_valid[pipe]), 64'(reference_verdict_valid[pipe]));
      if (!qualified || rtl_verdict_valid[pipe] || reference_verdict_valid[pipe]) begin
        differ($sformatf("verdict%0d_color", pipe), 64'(rtl_verdict_color[pipe]), 64'(reference_verdict_color[pipe]));
        differ($sformatf("verdict%0d_action", pipe), 64'(rtl_verdict_action[pipe]), 64'(reference_verdict_action[pipe]));
      end
    end
    differ("cfg_in_ready", 64'(rtl_cfg_in_ready), 64'(reference_cfg_in_ready));
    differ("cfg_out_valid", 64'(rtl_cfg_out_valid), 64'(reference_cfg_out_valid));
    if (!qualified || rtl_cfg_out_valid || reference_cfg_out_valid) begin
      differ("cfg_out_data", 64'(rtl_cfg_out_data), 64'(reference_cfg_out_data));
      differ("cfg_out_last", 64'(rtl_cfg_out_last), 64'(reference_cfg_out_last));
    end
    differ("scan_out", 64'(rtl_scan_out), 64'(reference_scan_out));
  endtask

  // In the qualified mode verdict and response fields are compared only
  // where a valid is high on either side.
  function automatic bit outputs_equal();
    logic [PIPES-1:0] shown;
    logic [PIPES-1:0][3:0] rtl_fields;
    logic [PIPES-1:0][3:0] reference_fields;
    bit response_shown;
    shown = qualified ? (rtl_verdict_valid | reference_verdict_valid) : '1;
    response_shown = !qualified || rtl_cfg_out_valid || reference_cfg_out_valid;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      rtl_fields[pipe] = shown[pipe] ? {rtl_verdict_color[pipe], rtl_verdict_action[pipe]} : 4'd0;
      reference_fields[pipe] = shown[pipe] ? {reference_verdict_color[pipe], reference_verdict_action[pipe]} : 4'd0;
    end
    return {rtl_desc_ready, rtl_verdict_valid, rtl_fields, rtl_cfg_in_ready, rtl_cfg_out_valid,
            response_shown ? {rtl_cfg_out_data, rtl_cfg_out_last} : 33'd0, rtl_scan_out}
       === {reference_desc_ready, reference_verdict_valid, reference_fields, reference_cfg_in_ready, reference_cfg_out_valid,
            response_shown ? {reference_cfg_out_data, reference_cfg_out_last} : 33'd0, reference_scan_out};
  endfunction

  // monitor

  always @(posedge clk) begin
    cycle++;
    if (comparing) begin
      compared++;
      if (!outputs_equal()) begin
        report_difference();
        finish_run();
      end
    end

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (desc_valid[pipe]) begin
        descriptors++;
      end
      if (reference_verdict_valid[pipe] && comparing) begin
        verdicts++;
        verdict_colors[reference_verdict_color[pipe]]++;
        verdict_actions[reference_verdict_action[pipe]]++;
        verdict_pairs[reference_verdict_color[pipe]][reference_verdict_action[pipe]]++;
      end
      if (rst_n && ever_ready[pipe] && !reference_desc_ready[pipe]) begin
        ready_low++;
      end
    end
    ready_seen = reference_desc_ready;
    ever_ready = rst_n ? ever_ready | reference_desc_ready : '0;

    cfg_in_moved = cfg_in_valid && reference_cfg_in_ready;
    read_clear_moved = cfg_in_moved && cfg_in_last && cfg_in_data[31:22] == {2'd2, 4'd8, 4'd1};
    if (cfg_in_moved && cfg_in_last) begin
      requests++;
    end
    note_accesses();

    if (!rst_n) begin
      response_header = 1'b1;
      response_open = 1'b0;
    end else if (reference_cfg_out_valid && !cfg_out_ready) begin
      response_stalls++;
    end else if (reference_cfg_out_valid && cfg_out_ready && comparing) begin
      if (response_header) begin
        response_status[reference_cfg_out_data[21:20]]++;
        if (!reference_cfg_out_last && reference_cfg_out_data[31:30] == 2'd2) begin
          read_clears++;
        end
      end else if (reference_cfg_out_last) begin
        data_responses++;
      end
      response_open = !reference_cfg_out_last;
      response_header = reference_cfg_out_last;
      if (reference_cfg_out_last) begin
        responses++;
      end
    end

    if (rst_n) begin
      comparing = 1'b1;
    end
    if (compared >= cycles) begin
      finish_run();
    end
  end

  // reset: held 16 to 40 cycles, at random times, some in a packet, some
  // 1 to 6 cycles after a read-and-clear, some in the init sweep and, with
  // +quiet_resets, some on an idle die
  typedef enum int {RESET_ANY, RESET_IN_PACKET, RESET_AFTER_READ_CLEAR, RESET_IDLE} reset_kind_t;

  int unsigned reset_hold = 20;
  int unsigned reset_wait = 0;
  int unsigned reset_delay = 0;
  reset_kind_t reset_kind = RESET_ANY;
  bit          reset_armed = 1'b0;
  bit          packet_active = 1'b0;
  int unsigned packet_position = 0;
  int unsigned since_release = 0;
  bit          quieting = 1'b0;
  int unsigned idle_cycles = 0;

  task automatic schedule_reset();
    int unsigned choice;
    reset_hold = between(16, 40);
    if (chance(10)) begin
      reset_wait = between(20, 300);
      reset_kind = RESET_ANY;
    end else begin
      reset_wait = between(5000, 30000);
      choice = pick(3);
      case (choice)
        0: reset_kind = RESET_ANY;
        1: reset_kind = RESET_IN_PACKET;
        default: reset_kind = RESET_AFTER_READ_CLEAR;
      endcase
      if (quiet_resets && reset_kind == RESET_ANY && chance(50)) begin
        reset_kind = RESET_IDLE;
      end
    end
    reset_delay = between(1, 6);
    reset_armed = 1'b0;
    idle_cycles = 0;
  endtask

  task automatic assert_reset();
    rst_n = 1'b0;
    resets++;
    if ((packet_active && packet_position > 0) || response_open) begin
      resets_in_packet++;
    end
    if (since_release < 136 + 4) begin
      resets_in_sweep++;
    end
    if (quieting) begin
      resets_idle++;
      quieting = 1'b0;
    end
  endtask

  task automatic drive_reset();
    if (!rst_n) begin
      if (reset_hold > 0) begin
        reset_hold--;
      end else begin
        rst_n = 1'b1;
        since_release = 0;
        schedule_reset();
        begin_setup();
      end
      return;
    end
    since_release++;
    if (reset_wait > 0) begin
      reset_wait--;
      return;
    end
    case (reset_kind)
      RESET_IN_PACKET: begin
        if ((packet_active && packet_position > 0) || response_open) begin
          assert_reset();
        end
      end
      // nothing is sent, and every verdict and response leaves before this reset
      RESET_IDLE: begin
        quieting = 1'b1;
        idle_cycles = (packet_active || response_open || reference_cfg_out_valid || reference_verdict_valid != '0)
                      ? 0 : idle_cycles + 1;
        if (idle_cycles >= 64) begin
          assert_reset();
        end
      end
      RESET_AFTER_READ_CLEAR: begin
        if (read_clear_moved) begin
          reset_armed = 1'b1;
        end
        if (reset_armed) begin
          if (reset_delay == 0) begin
            assert_reset();
          end else begin
            reset_delay--;
          end
        end
      end
      default: assert_reset();
    endcase
  endtask

  // descriptors: each pipe has a load that changes every few thousand cycles
  int unsigned pipe_load[PIPES];
  int unsigned load_left = 0;
  int unsigned map_window[PIPES];
  logic [PIPES-1:0][CHILD_BITS-1:0] map_written_child;

  task automatic drive_descriptors();
    int unsigned choice;
    if (load_left == 0) begin
      load_left = between(500, 4000);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        choice = pick(5);
        case (choice)
          0: pipe_load[pipe] = 5;
          1: pipe_load[pipe] = 30;
          2: pipe_load[pipe] = 60;
          3: pipe_load[pipe] = 90;
          default: pipe_load[pipe] = 100;
        endcase
      end
    end
    load_left--;

    // fields are random also where valid is low
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      desc_valid[pipe] = rst_n && ready_seen[pipe] && chance(pipe_load[pipe]) && !quieting;
      desc_child[pipe] = some_child(pipe);
      if (follow_map && map_window[pipe] > 0) begin
        if (chance(50)) begin
          desc_child[pipe] = map_written_child[pipe];
        end
      end
      choice = pick(20);
      case (choice)
        0: desc_length[pipe] = 14'd0;
        1, 2, 3: desc_length[pipe] = 14'(between(2048, 16383));
        4, 5, 6, 7, 8, 9, 10, 11: desc_length[pipe] = 14'(between(256, 2047));
        default: desc_length[pipe] = 14'(pick(256));
      endcase
      desc_color[pipe] = chance(50) ? 2'd0 : 2'(pick(4));
    end
    scan_in[35:32] = 4'(pick(16));
    scan_in[31:0] = 32'(random64());
  endtask

  // configuration packets, as the interface describes them
  localparam logic [1:0] READ = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] READ_CLEAR = 2'd2;
  localparam logic [3:0] TOP = 4'd8;

  logic [31:0] packet_words[8];
  int unsigned packet_length = 0;
  int unsigned packet_gap = 0;
  int unsigned setup_step = 0;
  int unsigned tick_count_wait = 0;
  logic [15:0] watched_counter = '0;
  int unsigned watch_reads = 0;

  localparam int SETUP_STEPS = 1 + PIPES * HOT + PIPES * HOT / 2;

  // Every random value is drawn in a statement of its own, never in an
  // argument list or a concatenation, whose order of evaluation is free.
  task automatic packet(logic [1:0] opcode, logic [3:0] target, logic [3:0] table_number, logic [15:0] index,
                        int unsigned words, logic [63:0] data);
    logic [5:0] ignored;
    ignored = 6'(pick(64));
    packet_words[0] = {opcode, target, table_number, ignored, index};
    packet_words[1] = data[63:32];
    packet_words[2] = data[31:0];
    for (int word = 3; word < 8; word++) begin
      packet_words[word] = 32'(random64());
    end
    packet_length = words;
  endtask

  function automatic logic [11:0] field(int unsigned low_exponent, int unsigned high_exponent);
    logic [7:0] mantissa;
    logic [3:0] exponent;
    mantissa = 8'(between(128, 255));
    exponent = 4'(between(low_exponent, high_exponent));
    return {mantissa, exponent};
  endfunction

  function automatic logic [63:0] child_config();
    logic [7:0]  committed_rate;
    logic [3:0]  committed_exponent;
    logic [7:0]  peak_rate;
    logic [3:0]  peak_exponent;
    logic [11:0] committed_burst;
    logic [11:0] peak_burst;
    logic [11:0] lending_limit;
    logic [3:0]  flags;
    if (chance(8)) begin
      return random64();
    end
    committed_rate = 8'(between(128, 255));
    committed_exponent = 4'(between(6, 10));
    peak_rate = 8'(between(128, 255));
    peak_exponent = committed_exponent + 4'(pick(3));
    committed_burst = field(2, 9);
    peak_burst = field(3, 10);
    lending_limit = field(0, 8);
    flags[3] = chance(15);
    flags[2] = chance(25);
    flags[1] = chance(30);
    flags[0] = chance(40);
    return {committed_rate, committed_exponent, peak_rate, peak_exponent, committed_burst, peak_burst,
            lending_limit, flags};
  endfunction

  function automatic logic [63:0] parent_config();
    logic [35:0] unused_bits;
    logic [11:0] rate;
    logic [11:0] burst;
    logic [3:0]  stored;
    if (chance(8)) begin
      return random64();
    end
    unused_bits = 36'(random64());
    rate = field(6, 11);
    burst = field(4, 10);
    stored = 4'(pick(16));
    return {unused_bits, rate, burst, stored};
  endfunction

  function automatic logic [15:0] tick_cycles_value();
    int unsigned choice;
    choice = pick(10);
    case (choice)
      0: return 16'd0;
      1: return 16'd480;
      2: return 16'(between(17, 600));
      default: return 16'(1 << pick(5));
    endcase
  endfunction

  task automatic begin_setup();
    setup_step = 0;
    watch_reads = 0;
    packet_active = 1'b0;
    packet_gap = 0;
    tick_count_wait = 0;
  endtask

  // after each reset: the tick, every hot child and half as many parents
  task automatic setup_packet();
    int unsigned step;
    int unsigned slice;
    logic [63:0] data;
    step = setup_step++;
    slice = (step - 1) % PIPES;
    if (step == 0) begin
      data = 64'(tick_cycles_value());
      packet(WRITE, TOP, 4'd0, 16'd0, 3, data);
    end else if (step <= PIPES * HOT) begin
      data = child_config();
      packet(WRITE, 4'(slice), 4'd0, 16'(hot_child[3'(slice)][4'((step - 1) / PIPES)]), 3, data);
    end else begin
      data = parent_config();
      packet(WRITE, 4'(slice), 4'd2, 16'(hot_child[3'(slice)][4'(2 * ((step - 1 - PIPES * HOT) / PIPES))][6:0]), 3, data);
    end
  endtask

  task automatic random_packet();
    int unsigned choice;
    logic [3:0]  slice;
    logic [15:0] child;
    logic [15:0] parent;
    logic [15:0] counter;
    logic [15:0] any_child;
    logic [63:0] data;
    logic [63:0] child_word;
    logic [63:0] parent_word;
    logic [63:0] tick_word;
    logic [1:0]  access;
    logic [1:0]  read_or_clear;
    int unsigned access_words;
    bit          flip;
    bit          other_flip;
    logic [3:0]  any_target;
    logic [3:0]  any_table;
    logic [3:0]  low_table;
    logic [3:0]  nobody;
    logic [3:0]  bad_table;
    logic [3:0]  unknown_table;
    logic [15:0] any_index;
    logic [15:0] bad_top_index;
    logic [15:0] bad_counter;
    logic [15:0] bad_child;
    logic [15:0] bad_parent;
    int unsigned short_words;
    int unsigned long_words;
    int unsigned few_words;
    int unsigned malformed_words;
    logic [15:0] near_wrap;
    logic [63:0] near_top;

    choice = pick(100);
    slice = 4'(pick(PIPES));
    child = 16'(some_child(slice));
    parent = 16'(some_parent(slice));
    counter = 16'(pick(64));
    any_child = 16'(pick(CHILDREN));
    data = random64();
    child_word = child_config();
    parent_word = parent_config();
    tick_word = 64'(tick_cycles_value());
    flip = chance(50);
    access = flip ? READ : WRITE;
    access_words = flip ? 1 : 3;
    flip = chance(50);
    read_or_clear = flip ? READ : READ_CLEAR;
    flip = chance(50);
    other_flip = chance(50);
    any_target = 4'(pick(16));
    any_table = 4'(pick(16));
    low_table = 4'(pick(5));
    nobody = 4'(between(9, 15));
    bad_table = 4'(between(2, 15));
    unknown_table = 4'(between(5, 15));
    any_index = 16'(random64());
    // half the bad indices are the first one out of range
    bad_top_index = chance(50) ? 16'd2 : 16'(between(3, 65535));
    bad_counter = chance(50) ? 16'd64 : 16'(between(65, 65535));
    bad_child = chance(50) ? 16'(CHILDREN) : 16'(between(CHILDREN + 1, 65535));
    bad_parent = chance(50) ? 16'd128 : 16'(between(129, 65535));
    short_words = between(1, 2);
    long_words = between(4, 6);
    few_words = between(2, 4);
    malformed_words = between(1, 5);
    near_wrap = 16'(16'hFFFF - pick(200));
    // a counter written just below its wrap, so that reads meet the wrap and its carry
    near_top = 64'hFFFF_FFFF_FFFF_FFFF - 64'(pick(64));

    case (choice) inside
      [0:17]: packet(WRITE, slice, 4'd0, child, 3, child_word);
      [18:23]: packet(READ, slice, 4'd0, child, 1, data);
      [24:30]: packet(READ, slice, 4'd1, child, 1, data);
      [31:35]: packet(WRITE, slice, 4'd2, parent, 3, parent_word);
      [36:38]: packet(READ, slice, 4'd2, parent, 1, data);
      [39:42]: packet(READ, slice, 4'd3, parent, 1, data);
      [43:45]: packet(WRITE, slice, 4'd4, child, 3, {data[63:7], parent[6:0]});
      [46:48]: packet(READ, slice, 4'd4, child, 1, data);
      [49:56]: packet(READ, TOP, 4'd1, counter, 1, data);
      [57:64]: packet(READ_CLEAR, TOP, 4'd1, counter, 1, data);
      [65:66]: begin
        packet(WRITE, TOP, 4'd1, counter, 3, flip ? near_top : data);
        if (flip) begin
          watched_counter = counter;
          watch_reads = 40;
        end
      end
      [67:68]: packet(READ, TOP, 4'd0, {15'd0, flip}, 1, data);
      69: packet(WRITE, TOP, 4'd0, 16'd0, 3, tick_word);
      70: begin
        // a write of the tick counter near its wrap makes a boundary soon after;
        // they are kept 3,000 cycles apart, inside the interface's bound
        if (tick_count_wait == 0) begin
          tick_count_wait = 3000;
          packet(WRITE, TOP, 4'd0, 16'd1, 3, 64'(flip ? near_wrap : data[15:0]));
        end else begin
          packet(READ, TOP, 4'd0, 16'd1, 1, data);
        end
      end
      // status 2: bad table or index, or a write to a read-only table
      71: packet(access, TOP, 4'd0, bad_top_index, access_words, data);
      72: packet(access, TOP, bad_table, counter, access_words, data);
      73: packet(read_or_clear, TOP, 4'd1, bad_counter, 1, data);
      74: packet(access, slice, flip ? 4'd0 : 4'd4, bad_child, access_words, data);
      75: packet(access, slice, flip ? 4'd2 : 4'd3, bad_parent, access_words, data);
      76: packet(WRITE, slice, flip ? 4'd1 : 4'd3, child, 3, data);
      77: packet(access, slice, unknown_table, any_child, access_words, data);
      // status 1: nobody claims targets 9 to 15
      78, 79: packet(access, nobody, any_table, any_child, access_words, data);
      // status 3: malformed
      80, 81: packet(2'd3, any_target, any_table, any_index, malformed_words, data);
      82: packet(READ_CLEAR, flip ? slice : nobody, any_table, counter, 1, data);
      83: packet(READ_CLEAR, TOP, flip ? 4'd0 : bad_table, counter, 1, data);
      84: packet(READ_CLEAR, TOP, 4'd1, counter, few_words, data);
      85, 86: packet(WRITE, flip ? slice : TOP, low_table, any_child, other_flip ? short_words : long_words, data);
      87: packet(READ, flip ? slice : TOP, low_table, any_child, few_words, data);
      default: packet(READ, TOP, 4'd1, counter, 1, data);
    endcase
  endtask

  task automatic drive_config();
    if (!rst_n) begin
      packet_active = 1'b0;
      cfg_in_valid = 1'b0;
      cfg_in_data = 32'(random64());
      cfg_in_last = chance(50);
      return;
    end
    if (tick_count_wait > 0) begin
      tick_count_wait--;
    end
    if (packet_active && cfg_in_valid && cfg_in_moved) begin
      packet_position++;
      if (packet_position == packet_length) begin
        packet_active = 1'b0;
        packet_gap = chance(50) ? 0 : between(1, 12);
      end else if (chance(10)) begin
        packet_gap = between(1, 3);
      end
    end
    if (packet_gap > 0) begin
      packet_gap--;
      cfg_in_valid = 1'b0;
      cfg_in_data = 32'(random64());
      cfg_in_last = chance(50);
      return;
    end
    if (!packet_active && quieting) begin
      cfg_in_valid = 1'b0;
      cfg_in_data = 32'(random64());
      cfg_in_last = chance(50);
      return;
    end
    if (!packet_active) begin
      if (setup_step < SETUP_STEPS) begin
        setup_packet();
      end else if (watch_reads > 0) begin
        // reads back to back while the counter passes its wrap and carry
        watch_reads--;
        packet(READ, TOP, 4'd1, watched_counter, 1, 64'd0);
      end else begin
        random_packet();
      end
      packet_active = 1'b1;
      packet_position = 0;
    end
    cfg_in_valid = 1'b1;
    cfg_in_data = packet_words[3'(packet_position)];
    cfg_in_last = packet_position == packet_length - 1;
  endtask

  // accesses that completed, and the descriptors of a child in the 48 cycles after its map write
  task automatic note_accesses();
    logic [31:0] header;
    logic [1:0]  opcode;
    logic [3:0]  target;
    logic [3:0]  table_number;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (comparing && desc_valid[pipe]) begin
        if (32'(desc_child[pipe]) >= CHILDREN / 2) begin
          upper_descriptors++;
        end
        if (map_window[pipe] > 0 && desc_child[pipe] == map_written_child[pipe]) begin
          after_map_write++;
        end
      end
      if (map_window[pipe] > 0) begin
        map_window[pipe]--;
      end
    end

    header = packet_words[0];
    if (comparing && cfg_in_moved && cfg_in_last && header[31:30] == WRITE && header[29:26] < TOP
        && header[25:22] == 4'd4 && packet_length == 3 && header[15:0] < 16'(CHILDREN)) begin
      map_written_child[header[28:26]] = CHILD_BITS'(header[15:0]);
      map_window[header[28:26]] = 48;
    end

    opcode = reference_cfg_out_data[31:30];
    target = reference_cfg_out_data[29:26];
    table_number = reference_cfg_out_data[25:22];
    if (rst_n && comparing && reference_cfg_out_valid && cfg_out_ready && response_header
        && reference_cfg_out_data[21:20] == 2'd0 && target < TOP && opcode <= WRITE && table_number <= 4'd4) begin
      slice_done[int'(opcode)][int'(table_number)]++;
      if (table_number == 4'd4 && pipe_load[target[2:0]] == 100) begin
        map_done_full_load[int'(opcode)]++;
      end
    end
  endtask

  // back-pressure on responses, in phases
  int unsigned out_ready_percent = 100;
  int unsigned out_ready_left = 0;

  task automatic drive_response_ready();
    int unsigned choice;
    if (out_ready_left == 0) begin
      out_ready_left = between(200, 3000);
      choice = pick(4);
      case (choice)
        0: out_ready_percent = 100;
        1: out_ready_percent = 70;
        2: out_ready_percent = 30;
        default: out_ready_percent = 5;
      endcase
    end
    out_ready_left--;
    cfg_out_ready = chance(out_ready_percent) || quieting;
  endtask

  always @(negedge clk) begin
    drive_reset();
    drive_descriptors();
    drive_config();
    drive_response_ready();
    pin_rst_n <= rst_n;
    pin_desc_valid <= desc_valid;
    pin_desc_child <= desc_child;
    pin_desc_length <= desc_length;
    pin_desc_color <= desc_color;
    pin_cfg_in_valid <= cfg_in_valid;
    pin_cfg_in_data <= cfg_in_data;
    pin_cfg_in_last <= cfg_in_last;
    pin_cfg_out_ready <= cfg_out_ready;
    pin_scan_en <= scan_en;
    pin_scan_in <= scan_in;
  end

  // summary and the floor that shows the stimulus reached the design
  task automatic require(string what, longint unsigned count, longint unsigned least, inout int unsigned short);
    if (count < least) begin
      $display("LOCKSTEP SHORT %s: %0d, at least %0d", what, count, least);
      short++;
    end
  endtask

  task automatic finish_run();
    int unsigned short;
    short = 0;
    $display("lockstep seed %0d: %0d cycles compared, %0d descriptors, %0d verdicts, %0d configuration packets, %0d resets",
             seed, compared, descriptors, verdicts, requests, resets);
    $display("verdicts: green %0d, yellow %0d, red %0d; pass %0d, mark %0d, drop %0d, index error %0d; yellow dropped %0d, red marked %0d",
             verdict_colors[0], verdict_colors[1], verdict_colors[2],
             verdict_actions[0], verdict_actions[1], verdict_actions[2], verdict_actions[3],
             verdict_pairs[1][2], verdict_pairs[2][1]);
    $display("responses %0d: done %0d (%0d with data, %0d read-and-clear), unclaimed %0d, bad access %0d, malformed %0d",
             responses, response_status[0], data_responses, read_clears, response_status[1], response_status[2],
             response_status[3]);
    $display("resets %0d: %0d in a packet or response, %0d in the init sweep; ready low %0d pipe cycles, response stalls %0d",
             resets, resets_in_packet, resets_in_sweep, ready_low, response_stalls);
    $display("slice writes done: child %0d, parent %0d, map %0d; reads done: child %0d, child state %0d, parent %0d, parent state %0d, map %0d",
             slice_done[1][0], slice_done[1][2], slice_done[1][4], slice_done[0][0], slice_done[0][1], slice_done[0][2],
             slice_done[0][3], slice_done[0][4]);
    $display("map writes %0d and reads %0d at full load, %0d descriptors after a map write of their child; %0d descriptors of children %0d to %0d; %0d resets of an idle die",
             map_done_full_load[1], map_done_full_load[0], after_map_write, upper_descriptors, CHILDREN / 2, CHILDREN - 1,
             resets_idle);
    if (mismatches == 0) begin
      for (int color = 0; color < 3; color++) begin
        require($sformatf("verdicts of color %0d", color), verdict_colors[color], min_verdicts, short);
        require($sformatf("verdicts of action %0d", color), verdict_actions[color], min_verdicts, short);
      end
      require("yellow verdicts dropped", verdict_pairs[1][2], min_verdicts, short);
      require("red verdicts marked", verdict_pairs[2][1], min_verdicts, short);
      for (int status = 0; status < 4; status++) begin
        require($sformatf("responses of status %0d", status), response_status[status], min_responses, short);
      end
      require("read responses with data", data_responses, min_responses, short);
      require("read-and-clear responses with data", read_clears, min_responses, short);
      require("resets", resets, min_resets, short);
      require("resets in a packet or response", resets_in_packet, 1, short);
      require("pipe cycles with ready low", ready_low, min_verdicts, short);
      require("response stalls", response_stalls, min_responses, short);
      for (int table_number = 0; table_number <= 4; table_number++) begin
        require($sformatf("slice reads done of table %0d", table_number), slice_done[0][table_number], min_accesses, short);
        if (table_number % 2 == 0) begin
          require($sformatf("slice writes done of table %0d", table_number), slice_done[1][table_number], min_accesses,
                  short);
        end
      end
      require("map writes done at full load", map_done_full_load[1], min_accesses, short);
      require("map reads done at full load", map_done_full_load[0], min_accesses, short);
      require("descriptors after a map write of their child", after_map_write, min_accesses, short);
      require("descriptors of the upper half of the children", upper_descriptors, min_upper, short);
      require("resets of an idle die", resets_idle, quiet_resets ? 1 : 0, short);
    end
    if (mismatches == 0 && short == 0) begin
      $display("LOCKSTEP PASS");
      $finish;
    end else begin
      $display("LOCKSTEP FAIL");
      $fatal(1, "lockstep failed");
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("min_verdicts=%d", min_verdicts));
    void'($value$plusargs("min_responses=%d", min_responses));
    void'($value$plusargs("min_resets=%d", min_resets));
    void'($value$plusargs("min_accesses=%d", min_accesses));
    void'($value$plusargs("min_upper=%d", min_upper));
    qualified = $test$plusargs("qualified");
    follow_map = $test$plusargs("follow_map");
    quiet_resets = $test$plusargs("quiet_resets");
    if (`LOCKSTEP_REFERENCE_PACKAGE::CHILDREN != CHILDREN) begin
      $display("LOCKSTEP SIZE the reference has %0d children, the RTL %0d", `LOCKSTEP_REFERENCE_PACKAGE::CHILDREN, CHILDREN);
      $display("LOCKSTEP FAIL");
      $fatal(1, "lockstep failed");
    end
    random_state = {32'h9E37_79B9, seed} ^ 64'hD1B5_4A32_D192_ED03;
    void'(random64());

    for (int slice = 0; slice < PIPES; slice++) begin
      for (int pair = 0; pair < HOT / 2; pair++) begin
        hot_child[slice][2 * pair] = CHILD_BITS'(pick(128));
        hot_child[slice][2 * pair + 1] = hot_child[slice][2 * pair] + CHILD_BITS'(128 * between(1, CHILDREN / 128 - 1));
      end
    end

    reset_hold = 20;
    rst_n = 1'b0;
    resets = 0;
  end

endmodule
