`timescale 1ns / 1ps

`define LOCKSTEP_PIPE(side, p) \
  .desc``p``_valid(desc_valid[p]), \
  .desc``p``_child(desc_child[p]), \
  .desc``p``_length(desc_length[p]), \
  .desc``p``_color(desc_color[p]), \
  .desc``p``_ready(side``_desc_ready[p]), \
  .verdict``p``_valid(side``_verdict_valid[p]), \
  .verdict``p``_color(side``_verdict_color[p]), \
  .verdict``p``_action(side``_verdict_action[p])

`define LOCKSTEP_PORTS(side) \
  .clk(clk), \
  .rst_n(rst_n), \
  `LOCKSTEP_PIPE(side, 0), \
  `LOCKSTEP_PIPE(side, 1), \
  `LOCKSTEP_PIPE(side, 2), \
  `LOCKSTEP_PIPE(side, 3), \
  `LOCKSTEP_PIPE(side, 4), \
  `LOCKSTEP_PIPE(side, 5), \
  `LOCKSTEP_PIPE(side, 6), \
  `LOCKSTEP_PIPE(side, 7), \
  .cfg_in_valid(cfg_in_valid), \
  .cfg_in_data(cfg_in_data), \
  .cfg_in_last(cfg_in_last), \
  .cfg_in_ready(side``_cfg_in_ready), \
  .cfg_out_valid(side``_cfg_out_valid), \
  .cfg_out_data(side``_cfg_out_data), \
  .cfg_out_last(side``_cfg_out_last), \
  .cfg_out_ready(cfg_out_ready), \
  .scan_en(scan_en), \
  .scan_in(scan_in), \
  .scan_out(side``_scan_out)

module lockstep_tb;

  localparam int PIPES = 8;
  localparam int CHILDREN = 512;
  localparam int CHILD_BITS = 9;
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
  ref_policer_top u_reference (`LOCKSTEP_PORTS(reference));

  always #0.4 clk = ~clk;

  // run settings
  int unsigned seed = 1;
  longint unsigned cycles = 200000;
  int unsigned min_verdicts = 100;
  int unsigned min_responses = 10;
  int unsigned min_resets = 3;
  bit qualified = 1'b0;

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
      return hot_child[slice][pick(HOT)];
    end
    return CHILD_BITS'(pick(CHILDREN));
  endfunction

  function automatic logic [6:0] some_parent(int unsigned slice);
    if (chance(80)) begin
      return hot_child[slice][pick(HOT)][6:0];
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
  int unsigned mismatches = 0;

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
  // 1 to 6 cycles after a read-and-clear, some in the init sweep
  typedef enum int {RESET_ANY, RESET_IN_PACKET, RESET_AFTER_READ_CLEAR} reset_kind_t;

  int unsigned reset_hold = 20;
  int unsigned reset_wait = 0;
  int unsigned reset_delay = 0;
  reset_kind_t reset_kind = RESET_ANY;
  bit          reset_armed = 1'b0;
  bit          packet_active = 1'b0;
  int unsigned packet_position = 0;
  int unsigned since_release = 0;

  task automatic schedule_reset();
    reset_hold = between(16, 40);
    if (chance(10)) begin
      reset_wait = between(20, 300);
      reset_kind = RESET_ANY;
    end else begin
      reset_wait = between(32'(cycles / 8), 32'(cycles / 4));
      case (pick(3))
        0: reset_kind = RESET_ANY;
        1: reset_kind = RESET_IN_PACKET;
        default: reset_kind = RESET_AFTER_READ_CLEAR;
      endcase
    end
    reset_delay = between(1, 6);
    reset_armed = 1'b0;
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

  task automatic drive_descriptors();
    if (load_left == 0) begin
      load_left = between(500, 4000);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        case (pick(5))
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
      desc_valid[pipe] = rst_n && ready_seen[pipe] && chance(pipe_load[pipe]);
      desc_child[pipe] = some_child(pipe);
      case (pick(20))
        0: desc_length[pipe] = 14'd0;
        1, 2, 3: desc_length[pipe] = 14'(between(2048, 16383));
        4, 5, 6, 7, 8, 9, 10, 11: desc_length[pipe] = 14'(between(256, 2047));
        default: desc_length[pipe] = 14'(pick(256));
      endcase
      desc_color[pipe] = chance(50) ? 2'd0 : 2'(pick(4));
    end
    scan_in = {4'(pick(16)), 32'(random64())};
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

  localparam int SETUP_STEPS = 1 + PIPES * HOT + PIPES * HOT / 2;

  function automatic logic [31:0] header(logic [1:0] opcode, logic [3:0] target, logic [3:0] table_number,
                                         logic [15:0] index);
    return {opcode, target, table_number, 6'(pick(64)), index};
  endfunction

  task automatic packet(logic [31:0] first, int unsigned words, logic [63:0] data);
    packet_words[0] = first;
    packet_words[1] = data[63:32];
    packet_words[2] = data[31:0];
    for (int word = 3; word < 8; word++) begin
      packet_words[word] = 32'(random64());
    end
    packet_length = words;
  endtask

  function automatic logic [11:0] field(int unsigned low_exponent, int unsigned high_exponent);
    return {8'(between(128, 255)), 4'(between(low_exponent, high_exponent))};
  endfunction

  function automatic logic [63:0] child_config();
    logic [3:0] committed_exponent;
    logic [3:0] peak_exponent;
    if (chance(8)) begin
      return random64();
    end
    committed_exponent = 4'(between(6, 10));
    peak_exponent = committed_exponent + 4'(pick(3));
    return {8'(between(128, 255)), committed_exponent,
            8'(between(128, 255)), peak_exponent,
            field(2, 9), field(3, 10), field(0, 8),
            chance(15), chance(25), chance(30), chance(40)};
  endfunction

  function automatic logic [63:0] parent_config();
    if (chance(8)) begin
      return random64();
    end
    return {32'(random64()), 4'(pick(16)), field(6, 11), field(4, 10), 4'(pick(16))};
  endfunction

  function automatic logic [15:0] tick_cycles_value();
    case (pick(10))
      0: return 16'd0;
      1: return 16'd480;
      2: return 16'(between(17, 600));
      default: return 16'(1 << pick(5));
    endcase
  endfunction

  task automatic begin_setup();
    setup_step = 0;
    packet_active = 1'b0;
    packet_gap = 0;
    tick_count_wait = 0;
  endtask

  // after each reset: the tick, every hot child and half as many parents
  task automatic setup_packet();
    int unsigned step;
    int unsigned slice;
    step = setup_step++;
    if (step == 0) begin
      packet(header(WRITE, TOP, 4'd0, 16'd0), 3, 64'(tick_cycles_value()));
    end else if (step <= PIPES * HOT) begin
      slice = (step - 1) % PIPES;
      packet(header(WRITE, 4'(slice), 4'd0, 16'(hot_child[slice][(step - 1) / PIPES])), 3, child_config());
    end else begin
      slice = (step - 1) % PIPES;
      packet(header(WRITE, 4'(slice), 4'd2, 16'(hot_child[slice][2 * ((step - 1 - PIPES * HOT) / PIPES)][6:0])), 3,
             parent_config());
    end
  endtask

  task automatic random_packet();
    logic [3:0] slice;
    slice = 4'(pick(PIPES));
    case (pick(100)) inside
      [0:17]: packet(header(WRITE, slice, 4'd0, 16'(some_child(slice))), 3, child_config());
      [18:23]: packet(header(READ, slice, 4'd0, 16'(some_child(slice))), 1, random64());
      [24:30]: packet(header(READ, slice, 4'd1, 16'(some_child(slice))), 1, random64());
      [31:35]: packet(header(WRITE, slice, 4'd2, 16'(some_parent(slice))), 3, parent_config());
      [36:38]: packet(header(READ, slice, 4'd2, 16'(some_parent(slice))), 1, random64());
      [39:42]: packet(header(READ, slice, 4'd3, 16'(some_parent(slice))), 1, random64());
      [43:45]: packet(header(WRITE, slice, 4'd4, 16'(some_child(slice))), 3,
                      {57'(random64()), some_parent(slice)});
      [46:48]: packet(header(READ, slice, 4'd4, 16'(some_child(slice))), 1, random64());
      [49:56]: packet(header(READ, TOP, 4'd1, 16'(pick(64))), 1, random64());
      [57:64]: packet(header(READ_CLEAR, TOP, 4'd1, 16'(pick(64))), 1, random64());
      [65:66]: packet(header(WRITE, TOP, 4'd1, 16'(pick(64))), 3, random64());
      [67:68]: packet(header(READ, TOP, 4'd0, 16'(pick(2))), 1, random64());
      69: packet(header(WRITE, TOP, 4'd0, 16'd0), 3, 64'(tick_cycles_value()));
      70: begin
        // a write of the tick counter near its wrap makes a boundary soon after;
        // they are kept 3,000 cycles apart, inside the interface's bound
        if (tick_count_wait == 0) begin
          tick_count_wait = 3000;
          packet(header(WRITE, TOP, 4'd0, 16'd1), 3,
                 64'(chance(50) ? 16'(16'hFFFF - pick(200)) : 16'(random64())));
        end else begin
          packet(header(READ, TOP, 4'd0, 16'd1), 1, random64());
        end
      end
      // status 2: bad table or index, or a write to a read-only table
      71: packet(header(chance(50) ? READ : WRITE, TOP, 4'd0, 16'(between(2, 65535))), chance(50) ? 1 : 3, random64());
      72: packet(header(chance(50) ? READ : WRITE, TOP, 4'(between(2, 15)), 16'(pick(64))), chance(50) ? 1 : 3, random64());
      73: packet(header(chance(50) ? READ : READ_CLEAR, TOP, 4'd1, 16'(between(64, 65535))), 1, random64());
      74: packet(header(chance(50) ? READ : WRITE, slice, 4'(chance(50) ? 0 : 4), 16'(between(CHILDREN, 65535))),
                 chance(50) ? 1 : 3, random64());
      75: packet(header(chance(50) ? READ : WRITE, slice, 4'(chance(50) ? 2 : 3), 16'(between(128, 65535))),
                 chance(50) ? 1 : 3, random64());
      76: packet(header(WRITE, slice, 4'(chance(50) ? 1 : 3), 16'(some_child(slice))), 3, random64());
      77: packet(header(chance(50) ? READ : WRITE, slice, 4'(between(5, 15)), 16'(pick(CHILDREN))), chance(50) ? 1 : 3, random64());
      // status 1: nobody claims targets 9 to 15
      78, 79: packet(header(chance(50) ? READ : WRITE, 4'(between(9, 15)), 4'(pick(16)), 16'(pick(CHILDREN))),
                     chance(50) ? 1 : 3, random64());
      // status 3: malformed
      80, 81: packet(header(2'd3, 4'(pick(16)), 4'(pick(16)), 16'(random64())), between(1, 5), random64());
      82: packet(header(READ_CLEAR, 4'(chance(50) ? pick(8) : between(9, 15)), 4'(pick(16)), 16'(pick(64))), 1, random64());
      83: packet(header(READ_CLEAR, TOP, 4'(chance(50) ? 0 : between(2, 15)), 16'(pick(64))), 1, random64());
      84: packet(header(READ_CLEAR, TOP, 4'd1, 16'(pick(64))), between(2, 4), random64());
      85, 86: packet(header(WRITE, chance(50) ? slice : TOP, 4'(pick(5)), 16'(pick(CHILDREN))),
                     chance(50) ? between(1, 2) : between(4, 6), random64());
      87: packet(header(READ, chance(50) ? slice : TOP, 4'(pick(5)), 16'(pick(CHILDREN))), between(2, 4), random64());
      default: packet(header(READ, TOP, 4'd1, 16'(pick(64))), 1, random64());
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
    if (!packet_active) begin
      if (setup_step < SETUP_STEPS) begin
        setup_packet();
      end else begin
        random_packet();
      end
      packet_active = 1'b1;
      packet_position = 0;
    end
    cfg_in_valid = 1'b1;
    cfg_in_data = packet_words[packet_position];
    cfg_in_last = packet_position == packet_length - 1;
  endtask

  // back-pressure on responses, in phases
  int unsigned out_ready_percent = 100;
  int unsigned out_ready_left = 0;

  task automatic drive_response_ready();
    if (out_ready_left == 0) begin
      out_ready_left = between(200, 3000);
      case (pick(4))
        0: out_ready_percent = 100;
        1: out_ready_percent = 70;
        2: out_ready_percent = 30;
        default: out_ready_percent = 5;
      endcase
    end
    out_ready_left--;
    cfg_out_ready = chance(out_ready_percent);
  endtask

  always @(negedge clk) begin
    drive_reset();
    drive_descriptors();
    drive_config();
    drive_response_ready();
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
    qualified = $test$plusargs("qualified");
    random_state = {32'h9E37_79B9, seed} ^ 64'hD1B5_4A32_D192_ED03;
    void'(random64());

    for (int slice = 0; slice < PIPES; slice++) begin
      for (int pair = 0; pair < HOT / 2; pair++) begin
        hot_child[slice][2 * pair] = CHILD_BITS'(pick(128));
        hot_child[slice][2 * pair + 1] = hot_child[slice][2 * pair] + CHILD_BITS'(128 * between(1, 3));
      end
    end

    reset_hold = 20;
    rst_n = 1'b0;
    resets = 0;
  end

endmodule
