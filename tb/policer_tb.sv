`timescale 1ns / 1ps

module policer_tb;
  import policer_model::*;

  localparam int PIPES = 8;
  localparam int CHILD_BITS = $clog2(MOST_CHILDREN);
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  typedef struct {
    int child;
    int length;
    bit [1:0] color;
    longint not_before;
    longint sent;
  } descriptor_t;

  typedef struct {
    int child;
    int parent;
    longint verdict;
  } issued_t;

  typedef struct {
    bit [31:0] word [8];
    bit last [8];
    int count;
    int status;
    bit [1:0] opcode;
    bit [3:0] target;
    bit [3:0] table_id;
    bit [15:0] index;
    bit [63:0] data;
    int tag;
    longint first_cycle;
    longint last_cycle;
    longint header_cycle;
    bit [31:0] reply [3];
    int reply_count;
    bit [63:0] expected;
    bit [47:0] total;
  } request_t;

  typedef struct {
    int kind;
    int index;
    bit [63:0] data;
    longint earliest;
    longint response;
  } write_t;

  // ports
  logic clk = 1'b0;
  logic rst_n;
  logic [PIPES-1:0] desc_valid;
  logic [PIPES-1:0][CHILD_BITS-1:0] desc_child;
  logic [PIPES-1:0][13:0] desc_length;
  logic [PIPES-1:0][1:0] desc_color;
  wire [PIPES-1:0] desc_ready;
  wire [PIPES-1:0] verdict_valid;
  wire [PIPES-1:0][1:0] verdict_color;
  wire [PIPES-1:0][1:0] verdict_action;
  logic cfg_in_valid;
  logic [31:0] cfg_in_data;
  logic cfg_in_last;
  wire cfg_in_ready;
  wire cfg_out_valid;
  wire [31:0] cfg_out_data;
  wire cfg_out_last;
  logic cfg_out_ready;
  logic scan_en;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

`define POLICER_PIPE(p) \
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
    `POLICER_PIPE(0)
    `POLICER_PIPE(1)
    `POLICER_PIPE(2)
    `POLICER_PIPE(3)
    `POLICER_PIPE(4)
    `POLICER_PIPE(5)
    `POLICER_PIPE(6)
    `POLICER_PIPE(7)
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_in_last(cfg_in_last),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .cfg_out_last(cfg_out_last),
    .cfg_out_ready(cfg_out_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`undef POLICER_PIPE

  // run control
  real period_ns;
  string test_name;
  int seed;
  longint cycle;
  longint watchdog;
  int errors;
  int max_errors;

  // verdicts of the run that yellow_drop alone dropped, as the model has them
  longint yellow_dropped;
  longint red_dropped;
  bit drops_reported;

  // printed once, also by a run that stops early
  function automatic void report_drops();
    if (drops_reported) return;
    drops_reported = 1;
    $display("- yellow_drop: %0d verdicts dropped by yellow_drop (%0d yellow, %0d red with red_mark)",
             yellow_dropped + red_dropped, yellow_dropped, red_dropped);
  endfunction

  // random source of the bench
  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int between(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= max_errors) begin
      report_drops();
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // time base copy
  longint tick_cycles;
  longint divider;
  longint tick;
  longint boundaries;
  bit base_running;
  bit tick_uncertain;
  bit tick_cycles_written;
  bit tick_written;
  bit [15:0] written_tick_cycles;
  bit [15:0] written_tick;
  bit [15:0] tick_at [$];
  longint boundary_cycles [$];
  longint unbounded_at [$];
  bit uncertain_at [$];

  // reset
  int reset_left;
  bit in_reset;
  bit waiting_ready;
  longint reset_start;
  longint release_cycle;
  longint ready_rise;
  longint ignore_until;
  bit excused_at [$];

  // pipes
  descriptor_t pending [PIPES][$];
  descriptor_t flight [PIPES][$];
  issued_t issued [PIPES][$];
  int load [PIPES];
  bit ready_before [PIPES];
  bit expect_ready [PIPES];
  bit ready_at [PIPES][$];
  int occupancy [PIPES][$];
  longint last_verdict [PIPES];
  int hold_slack;
  slice_model models [PIPES][$];
  int applied [PIPES][$];
  write_t writes [PIPES][$];
  pipe_counters counters [PIPES];
  longint ring_start [PIPES][$];
  longint ring_end [PIPES][$];

  // observations for the tests
  longint verdicts_seen [PIPES];
  longint window_from;
  longint window_to;
  longint window_count [PIPES];
  longint latency_from;
  longint latency_to;
  longint latency_max;
  int tracked_child [PIPES];
  longint tracked_time [PIPES][$];
  longint tracked_green [PIPES][$];
  bit tracked_denied [PIPES][$];
  longint green_frames [PIPES][MOST_CHILDREN];
  longint other_frames [PIPES][MOST_CHILDREN];
  longint ready_low_cycles [PIPES];
  bit logging [PIPES];
  longint logged_verdicts [PIPES][$];
  int clear_pipe;
  int clear_counter;
  longint clear_cycle;
  int landed [PIPES][8];
  int wrap_pipe;
  int wrap_counter;
  longint wrap_verdicts [$];

  // configuration stream
  request_t to_send [$];
  request_t outstanding [$];
  request_t checks [$];
  int word_index;
  bit response_open;
  longint hold_ready_from;
  bit out_valid_before;
  bit out_moved_before;
  bit [31:0] out_data_before;
  bit out_last_before;
  int cfg_load;
  int out_ready_load;
  int next_tag;
  bit [63:0] read_data [int];
  int read_status [int];
  int reply_cycles [int];
  longint reply_header [int];

  // model bookkeeping

  function automatic void apply_write(slice_model model, write_t w);
    longint known = w.response >= 0 ? w.response : NEVER;
    case (w.kind)
      0: model.write_child_config(w.index, w.data, w.earliest, known);
      2: model.write_parent_config(w.index, w.data[27:0], w.earliest, known);
      4: model.write_parent_map(w.index, w.data[6:0]);
      default: ;
    endcase
  endfunction

  function automatic bit touches(slice_model model, write_t w, int child);
    if (child >= children) return 0;
    case (w.kind)
      0, 4: return w.index == child;
      2: return model.parent_map[child] == w.index;
      default: return 0;
    endcase
  endfunction

  function automatic void reset_models();
    for (int p = 0; p < PIPES; p++) begin
      slice_model model = new();
      models[p].delete();
      applied[p].delete();
      models[p].push_back(model);
      applied[p].push_back(0);
      writes[p].delete();
      counters[p].clear();
      issued[p].delete();
      ring_start[p].delete();
      ring_end[p].delete();
      last_verdict[p] = -1;
    end
  endfunction

  // writes whose response is old enough that every descriptor metered before it has been seen
  function automatic void settle_writes(int p);
    while (writes[p].size() > 0 && writes[p][0].response >= 0 &&
           writes[p][0].response <= cycle - 8) begin
      for (int h = 0; h < models[p].size(); h++) begin
        if (applied[p][h] == 0) apply_write(models[p][h], writes[p][0]);
        else applied[p][h]--;
      end
      void'(writes[p].pop_front());
    end
  endfunction

  function automatic void merge_models(int p);
    int h = 1;
    while (h < models[p].size()) begin
      bit duplicate = 0;
      for (int k = 0; k < h; k++)
        if (applied[p][k] == applied[p][h] && models[p][k].same_as(models[p][h])) duplicate = 1;
      if (duplicate) begin
        models[p].delete(h);
        applied[p].delete(h);
      end else h++;
    end
    if (models[p].size() > 32) fail($sformatf("pipe %0d: more than 32 open orders of configuration", p));
  endfunction

  function automatic string verdict_name(bit [1:0] color, bit [1:0] action);
    return $sformatf("color %0d action %0d", color, action);
  endfunction

  // a forced sweep starts at a boundary and ends within one sweep of the children
  function automatic bit forced_window(longint from, longint to);
    foreach (boundary_cycles[i])
      if (boundary_cycles[i] <= to && boundary_cycles[i] + 2 * children + 200 >= from) return 1;
    return 0;
  endfunction

  function automatic void judge_verdict(int p, descriptor_t d, bit [1:0] color, bit [1:0] action);
    longint metered = cycle - 7;
    longint now;
    slice_model kept [$];
    int kept_applied [$];
    slice_model metered_models [$];
    int metered_applied [$];
    bit [1:0] want_color, want_action, other_color, other_action, first_color, first_action;
    string detail;
    int parent;
    longint bound, slack;
    bit forced;

    if (metered < 0 || unbounded_at[metered] < 0) begin
      fail($sformatf("pipe %0d: verdict metered at cycle %0d, before the time base ran", p, metered));
      return;
    end
    if (uncertain_at[metered])
      fail($sformatf("pipe %0d: descriptor metered while the tick count is open", p));
    now = unbounded_at[metered];

    parent = -1;
    for (int h = 0; h < models[p].size(); h++) begin
      slice_model model = models[p][h];
      int done = applied[p][h];
      while (done < writes[p].size() && writes[p][done].response >= 0 &&
             writes[p][done].response < metered) begin
        apply_write(model, writes[p][done]);
        done++;
      end
      if (done < writes[p].size() && writes[p][done].earliest <= metered &&
          touches(model, writes[p][done], d.child)) begin
        slice_model other = model.copy();
        apply_write(other, writes[p][done]);
        other.meter(d.child, d.length, d.color, now, metered, other_color, other_action);
        if (other_color == color && other_action == action) begin
          kept.push_back(other);
          kept_applied.push_back(done + 1);
          if (parent < 0) parent = other.seen_parent;
        end
      end
      model.meter(d.child, d.length, d.color, now, metered, want_color, want_action);
      if (model.time_errors != 0) begin
        fail($sformatf("pipe %0d: metering time went back", p));
        model.time_errors = 0;
      end
      if (h == 0) begin
        first_color = want_color;
        first_action = want_action;
      end
      if (h == 0)
        detail = $sformatf("CB %0d PT %0d PP %0d of parent %0d, costs %0d/%0d, debit %0d, dither %h",
                           model.seen_balance, model.seen_peak, model.seen_pool, model.seen_parent,
                           model.seen_committed_cost, model.seen_peak_cost, model.seen_debit,
                           model.dither);
      metered_models.push_back(model);
      metered_applied.push_back(done);
      if (want_color == color && want_action == action) begin
        kept.push_back(model);
        kept_applied.push_back(done);
        if (parent < 0) parent = model.seen_parent;
      end
    end

    if (kept.size() == 0) begin
      fail($sformatf("pipe %0d: child %0d length %0d precolor %0d sent at %0d tick %0d: expected %s, seen %s (%s)",
                     p, d.child, d.length, d.color, d.sent, now,
                     verdict_name(first_color, first_action),
                     verdict_name(color, action), detail));
      kept = metered_models;
      kept_applied = metered_applied;
      parent = metered_models[0].seen_parent;
    end
    models[p] = kept;
    applied[p] = kept_applied;
    if (kept[0].seen_yellow_dropped) yellow_dropped++;
    if (kept[0].seen_red_dropped) red_dropped++;

    // latency and hold bound
    if (cycle - d.sent < 10)
      fail($sformatf("pipe %0d: verdict %0d cycles after its descriptor", p, cycle - d.sent));
    // a forced sweep takes every other slot and may hold the head for five cycles
    forced = forced_window(d.sent, cycle);
    bound = d.sent + 10;
    if (last_verdict[p] + (forced ? 2 : 1) > bound) bound = last_verdict[p] + (forced ? 2 : 1);
    for (int j = 0; j < issued[p].size(); j++)
      if (issued[p][j].child == d.child || issued[p][j].parent == parent)
        if (issued[p][j].verdict + 6 > bound) bound = issued[p][j].verdict + 6;
    slack = hold_slack + (forced ? 5 : 0);
    for (int w = 0; w < ring_start[p].size(); w++)
      if (ring_start[p][w] <= cycle && ring_end[p][w] >= d.sent) slack += 6;
    if (cycle > bound + slack)
      fail($sformatf("pipe %0d: child %0d sent at %0d has its verdict at %0d, bound %0d (previous verdict %0d, slack %0d)",
                     p, d.child, d.sent, cycle, bound + slack, last_verdict[p], slack));
    begin
      issued_t entry;
      entry.child = d.child;
      entry.parent = parent;
      entry.verdict = cycle;
      issued[p].push_back(entry);
      if (issued[p].size() > 6) void'(issued[p].pop_front());
    end
    last_verdict[p] = cycle;

    for (longint k = d.sent; k <= metered; k++) occupancy[p][k]++;

    counters[p].count(color, action, d.length);
    if (cycle == clear_cycle && p == clear_pipe &&
        pipe_counters::increment(clear_counter, color, action, d.length) != 0)
      landed[p][clear_counter]++;
    if (p == wrap_pipe && pipe_counters::increment(wrap_counter, color, action, d.length) != 0)
      wrap_verdicts.push_back(cycle);
    verdicts_seen[p]++;
    if (cycle >= window_from && cycle < window_to) window_count[p]++;
    if (d.sent >= latency_from && d.sent < latency_to && cycle - d.sent > latency_max)
      latency_max = cycle - d.sent;
    if (d.child < children) begin
      if (color == GREEN) green_frames[p][d.child]++;
      else other_frames[p][d.child]++;
    end
    if (logging[p]) logged_verdicts[p].push_back(cycle);
    if (d.child == tracked_child[p]) begin
      longint total = tracked_green[p].size() > 0 ? tracked_green[p][$] : 0;
      tracked_time[p].push_back(now);
      tracked_green[p].push_back(total + (color == GREEN ? d.length : 0));
      tracked_denied[p].push_back(color != GREEN);
    end
  endfunction

  // responses

  function automatic bit [31:0] header_of(request_t r);
    return {r.opcode, r.target, r.table_id, 2'(r.status), 4'b0000, r.index};
  endfunction

  function automatic int reply_words(request_t r);
    return (r.status == 0 && r.opcode != 2'd1) ? 3 : 1;
  endfunction

  // top registers act in the first cycle in which a response header is valid
  function automatic void on_header(inout request_t r);
    int pipe, k;
    r.header_cycle = cycle;
    if (r.target < 8 && (r.status == 0 || r.status == 2))
      for (int w = 0; w < ring_end[r.target].size(); w++)
        if (ring_end[r.target][w] == NEVER) begin
          ring_end[r.target][w] = cycle;
          break;
        end
    if (r.status != 0) return;
    if (r.target < 8) begin
      if (r.opcode == 2'd1)
        for (int w = 0; w < writes[r.target].size(); w++)
          if (writes[r.target][w].response < 0) begin
            writes[r.target][w].response = cycle;
            break;
          end
      return;
    end
    if (r.target != 8) return;
    if (r.table_id == 0) begin
      if (r.opcode == 2'd1) begin
        if (r.index == 0) begin
          tick_cycles_written = 1;
          written_tick_cycles = r.data[15:0];
        end else begin
          tick_written = 1;
          written_tick = r.data[15:0];
        end
      end else if (r.index == 0) r.expected = 64'(tick_cycles);
      return;
    end
    pipe = r.index / 8;
    k = r.index % 8;
    r.total = counters[pipe].total[k];
    if (r.opcode == 2'd1) counters[pipe].write(k, r.data);
    else if (r.opcode == 2'd2) begin
      r.expected = 64'(counters[pipe].read_clear(k));
      clear_pipe = pipe;
      clear_counter = k;
      clear_cycle = cycle;
    end else r.expected = 64'(counters[pipe].value[k]);
  endfunction

  // the read-and-clears since the last write or reset and the value now read add up to the total
  function automatic void tally_counter(request_t r);
    int pipe = r.index / 8;
    int k = r.index % 8;
    bit [63:0] data = {r.reply[1], r.reply[2]};
    bit [47:0] seen = data[47:0];
    if (r.target != 8 || r.table_id != 1 || r.status != 0 || r.opcode == 2'd1) return;
    if (!counters[pipe].balanced(k, seen, r.total))
      fail($sformatf("pipe %0d counter %0d: %0d read-and-clears returned %0d and %0d is read, against %0d counted",
                     pipe, k, counters[pipe].clears[k], counters[pipe].drained[k], seen, r.total));
    if (r.opcode == 2'd2) counters[pipe].drain(k, seen);
  endfunction

  function automatic void check_reply(request_t r);
    bit [63:0] data = {r.reply[1], r.reply[2]};
    bit good = 1;
    int p = r.target;
    longint now;
    read_status[r.tag] = r.status;
    read_data[r.tag] = data;
    reply_cycles[r.tag] = r.header_cycle - r.last_cycle;
    reply_header[r.tag] = r.header_cycle;
    if (r.status != 0 || r.opcode == 2'd1) return;
    if (r.target == 8) begin
      if (r.table_id == 0 && r.index == 1) begin
        good = 0;
        for (longint c = r.last_cycle; c <= r.header_cycle; c++)
          if (data == 64'(tick_at[c]) || (uncertain_at[c] && data == 64'(16'(tick_at[c] - 1))))
            good = 1;
      end else good = data == r.expected;
    end else begin
      now = unbounded_at[r.header_cycle];
      good = 0;
      for (int h = 0; h < models[p].size(); h++) begin
        slice_model model = models[p][h];
        case (r.table_id)
          0: if (data == model.child_config[r.index]) good = 1;
          1: if (model.child_state_matches(r.index, data, now, r.first_cycle, r.header_cycle)) good = 1;
          2: if (data == 64'(model.parent_config[r.index])) good = 1;
          3: if (model.parent_state_matches(r.index, data, now, r.first_cycle, r.header_cycle)) good = 1;
          4: if (data == 64'(model.parent_map[r.index])) good = 1;
          default: ;
        endcase
      end
    end
    if (!good)
      fail($sformatf("read of target %0d table %0d index %0d (header at %0d): seen %h, expected %s",
                     r.target, r.table_id, r.index, r.header_cycle, data,
                     read_expectation(r)));
  endfunction

  function automatic string read_expectation(request_t r);
    slice_model model;
    if (r.target == 8) return $sformatf("%h", r.expected);
    model = models[r.target][0];
    case (r.table_id)
      0: return $sformatf("%h", model.child_config[r.index]);
      1: return $sformatf("CB %0d PT %0d at tick %0d%s (now %0d)", model.balance[r.index],
                          model.peak[r.index], model.child_stamp[r.index],
                          model.child_full[r.index] ? ", full" : "",
                          unbounded_at[r.header_cycle]);
      2: return $sformatf("%h", model.parent_config[r.index]);
      3: return $sformatf("PP %0d at tick %0d%s (now %0d)", model.pool[r.index],
                          model.parent_stamp[r.index], model.parent_full[r.index] ? ", full" : "",
                          unbounded_at[r.header_cycle]);
      4: return $sformatf("%h", model.parent_map[r.index]);
      default: return "nothing";
    endcase
  endfunction

  // reset

  function automatic void on_reset_start();
    // descriptors discarded by the reset never show their queue time
    for (longint k = cycle - 100; k < cycle; k++) if (k >= 0) excused_at[k] = 1;
    reset_start = cycle;
    ignore_until = cycle == 0 ? 8 : cycle + 2;
    in_reset = 1;
    waiting_ready = 1;
    for (int p = 0; p < PIPES; p++) begin
      flight[p].delete();
      expect_ready[p] = 0;
    end
    if (word_index > 0) void'(to_send.pop_front());
    word_index = 0;
    // requests lost to the reset still release the runs that wait for them
    foreach (outstanding[i]) read_status[outstanding[i].tag] = -1;
    foreach (checks[i]) read_status[checks[i].tag] = -1;
    foreach (outstanding[i]) read_data[outstanding[i].tag] = '0;
    foreach (checks[i]) read_data[checks[i].tag] = '0;
    outstanding.delete();
    checks.delete();
    response_open = 0;
    hold_ready_from = NEVER;
    out_valid_before = 0;
    reset_models();
  endfunction

  // outputs are sampled and inputs driven at the falling edge

  function automatic void monitor();
    bit judging = cycle >= ignore_until;
    bit header_first;

    // defined outputs
    if (judging) begin
      if ($isunknown({desc_ready, verdict_valid, cfg_in_ready, cfg_out_valid}))
        fail($sformatf("unknown control output: ready %b verdict %b cfg_in_ready %b cfg_out_valid %b",
                       desc_ready, verdict_valid, cfg_in_ready, cfg_out_valid));
      for (int p = 0; p < PIPES; p++)
        if (verdict_valid[p] === 1'b1 && $isunknown({verdict_color[p], verdict_action[p]}))
          fail($sformatf("pipe %0d: unknown verdict", p));
      if (cfg_out_valid === 1'b1 && $isunknown({cfg_out_data, cfg_out_last}))
        fail("unknown response word");
    end

    // reset and init sweep
    if (judging && (in_reset || waiting_ready)) begin
      if (verdict_valid !== '0 || cfg_out_valid !== 1'b0)
        fail($sformatf("verdict %b or response %b during reset or init sweep", verdict_valid,
                       cfg_out_valid));
      if (in_reset || cycle == release_cycle) begin
        if (desc_ready !== '0 || cfg_in_ready !== 1'b0)
          fail($sformatf("ready %b/%b in reset", desc_ready, cfg_in_ready));
      end else if (desc_ready !== '0 || cfg_in_ready !== 1'b0) begin
        if (desc_ready !== '1 || cfg_in_ready !== 1'b1)
          fail($sformatf("ready outputs rose apart: %b/%b", desc_ready, cfg_in_ready));
        waiting_ready = 0;
        ready_rise = cycle;
        $display("cycle %0d: init sweep done %0d cycles after release", cycle, cycle - release_cycle);
      end else if (cycle - release_cycle > 1000) begin
        fail("ready outputs still low 1000 cycles after release");
        waiting_ready = 0;
      end
    end

    // cfg_in_ready while a request is answered
    if (judging && cycle >= hold_ready_from && cfg_in_ready !== 1'b0)
      fail("cfg_in_ready high before the response has moved");

    // response words
    if (judging) begin
      if (out_valid_before && !out_moved_before &&
          (cfg_out_valid !== 1'b1 || cfg_out_data !== out_data_before ||
           cfg_out_last !== out_last_before))
        fail($sformatf("response word changed before it moved: %h/%b to %b %h/%b", out_data_before,
                       out_last_before, cfg_out_valid, cfg_out_data, cfg_out_last));
      header_first = cfg_out_valid === 1'b1 && !response_open && !(out_valid_before && !out_moved_before);
      if (header_first) begin
        if (outstanding.size() == 0) fail($sformatf("response %h without a request", cfg_out_data));
        else if (outstanding[0].header_cycle == NEVER) begin
          request_t r = outstanding[0];
          on_header(r);
          outstanding[0] = r;
        end
      end
    end

    // verdicts
    for (int p = 0; p < PIPES; p++) begin
      if (!judging || verdict_valid[p] !== 1'b1) continue;
      if (flight[p].size() == 0) begin
        fail($sformatf("pipe %0d: verdict without a descriptor", p));
        continue;
      end
      judge_verdict(p, flight[p].pop_front(), verdict_color[p], verdict_action[p]);
    end

    // ready
    for (int p = 0; p < PIPES; p++) begin
      ready_at[p].push_back(desc_ready[p] === 1'b1);
      occupancy[p].push_back(0);
      if (judging && !in_reset && !waiting_ready && desc_ready[p] !== 1'b1) ready_low_cycles[p]++;
      if (judging && expect_ready[p] && desc_ready[p] !== 1'b1)
        fail($sformatf("pipe %0d: ready low without contention", p));
    end
    excused_at.push_back(!judging || in_reset || waiting_ready);
  endfunction

  // a slice may lower ready for a few cycles while it serves a configuration access
  function automatic bit near_access(int p, longint k);
    for (int w = 0; w < ring_start[p].size(); w++)
      if (ring_start[p][w] <= k && (ring_end[p][w] == NEVER || ring_end[p][w] + 16 >= k)) return 1;
    return 0;
  endfunction

  function automatic void check_ready_history();
    longint k = cycle - 100;
    if (k < 10) return;
    for (int p = 0; p < PIPES; p++) begin
      int most = 0;
      if (ready_at[p][k] || excused_at[k] || excused_at[k - 10]) continue;
      if (near_access(p, k)) continue;
      for (longint j = k - 8; j <= k; j++) begin
        int held = occupancy[p][j];
        for (int i = 0; i < flight[p].size(); i++) if (flight[p][i].sent <= j) held++;
        if (held > most) most = held;
      end
      if (most < 2)
        fail($sformatf("pipe %0d: ready low at cycle %0d with %0d descriptors waiting", p, k, most));
    end
  endfunction

  function automatic void retire();
    for (int p = 0; p < PIPES; p++) begin
      settle_writes(p);
      if (models[p].size() > 1) merge_models(p);
      if (flight[p].size() > 0 && cycle - flight[p][0].sent > 600)
        fail($sformatf("pipe %0d: no verdict for the descriptor sent at %0d", p, flight[p][0].sent));
      while (ring_end[p].size() > 0 && ring_end[p][0] < cycle - 1000) begin
        void'(ring_start[p].pop_front());
        void'(ring_end[p].pop_front());
      end
    end
    while (checks.size() > 0 && checks[0].header_cycle + 8 <= cycle) check_reply(checks.pop_front());
    if (outstanding.size() > 0 && cycle - outstanding[0].last_cycle > 3000)
      fail($sformatf("no response to the request sent at %0d", outstanding[0].first_cycle));
    check_ready_history();
    if (cycle > watchdog) begin
      fail("watchdog");
      report_drops();
      $finish;
    end
  endfunction

  function automatic void drive();
    bit judging = cycle >= ignore_until;
    bit low = reset_left > 0;

    // reset
    rst_n = !low;
    if (low) begin
      reset_left--;
      if (!in_reset) on_reset_start();
    end else if (in_reset) begin
      in_reset = 0;
      release_cycle = cycle;
      reset_models();
    end

    // descriptors
    for (int p = 0; p < PIPES; p++) begin
      bit offer = ready_before[p] && pending[p].size() > 0 && pending[p][0].not_before <= cycle &&
                  chance(load[p]);
      desc_valid[p] = offer;
      if (offer) begin
        descriptor_t d = pending[p].pop_front();
        desc_child[p] = CHILD_BITS'(d.child);
        desc_length[p] = 14'(d.length);
        desc_color[p] = d.color;
        d.sent = cycle;
        if (!low && !in_reset && cycle >= ignore_until) flight[p].push_back(d);
      end else begin
        desc_child[p] = CHILD_BITS'(random_word());
        desc_length[p] = 14'(random_word());
        desc_color[p] = 2'(random_word());
      end
    end

    // request words
    cfg_in_valid = 0;
    cfg_in_data = random_word();
    cfg_in_last = random_word() % 2;
    if (!low && to_send.size() > 0 && chance(cfg_load)) begin
      cfg_in_valid = 1;
      cfg_in_data = to_send[0].word[word_index];
      cfg_in_last = to_send[0].last[word_index];
      if (cfg_in_ready === 1'b1) begin
        if (word_index == 0) begin
          to_send[0].first_cycle = cycle;
          if (to_send[0].target < 8 && (to_send[0].status == 0 || to_send[0].status == 2)) begin
            ring_start[to_send[0].target].push_back(cycle);
            ring_end[to_send[0].target].push_back(NEVER);
          end
        end
        word_index++;
        if (word_index == to_send[0].count) begin
          request_t r = to_send.pop_front();
          r.last_cycle = cycle;
          word_index = 0;
          hold_ready_from = cycle + 2;
          if (r.status == 0 && r.opcode == 2'd1 && r.target < 8 && r.table_id != 1 && r.table_id != 3) begin
            write_t w;
            w.kind = r.table_id;
            w.index = r.index;
            w.data = r.data;
            w.earliest = cycle;
            w.response = -1;
            writes[r.target].push_back(w);
          end
          outstanding.push_back(r);
        end
      end
    end

    // response words
    cfg_out_ready = !judging || chance(out_ready_load);
    out_moved_before = cfg_out_valid === 1'b1 && cfg_out_ready;
    out_valid_before = judging && cfg_out_valid === 1'b1;
    out_data_before = cfg_out_data;
    out_last_before = cfg_out_last;
    if (judging && out_moved_before && outstanding.size() > 0) begin
      request_t r = outstanding[0];
      if (!response_open) begin
        if (cfg_out_data !== header_of(r))
          fail($sformatf("response header %h, expected %h", cfg_out_data, header_of(r)));
        if (r.last_cycle == NEVER || r.header_cycle == NEVER)
          fail("response before its request was complete");
        r.reply_count = 1;
      end else begin
        if (r.reply_count < 3) r.reply[r.reply_count] = cfg_out_data;
        r.reply_count++;
      end
      response_open = cfg_out_last !== 1'b1;
      if (!response_open || r.reply_count > reply_words(r)) begin
        void'(outstanding.pop_front());
        if (r.reply_count != reply_words(r))
          fail($sformatf("response to %h has %0d words, expected %0d", r.word[0], r.reply_count,
                         reply_words(r)));
        else tally_counter(r);
        response_open = 0;
        hold_ready_from = NEVER;
        checks.push_back(r);
      end else outstanding[0] = r;
    end

    scan_en = 1'b0;
    scan_in = {random_word(), random_word()};
    for (int p = 0; p < PIPES; p++) ready_before[p] = desc_ready[p] === 1'b1;
  endfunction

  function automatic void advance_time();
    bit low = rst_n === 1'b0;
    bit was_high = tick[15];
    if (low) begin
      base_running = 0;
      tick_at.push_back(0);
      unbounded_at.push_back(-1);
      uncertain_at.push_back(0);
      return;
    end
    if (!base_running) begin
      base_running = 1;
      tick_cycles = 480;
      divider = 0;
      tick = 0;
      boundaries = 0;
      tick_uncertain = 0;
      was_high = 0;
    end else begin
      bit advance = divider == (tick_cycles == 0 ? 1 : tick_cycles) - 1;
      if (advance) begin
        divider = 0;
        tick = (tick + 1) & 65535;
      end else divider++;
      if (tick_cycles_written) begin
        tick_cycles = written_tick_cycles;
        divider = 0;
        if (advance) tick_uncertain = 1;
      end
      if (tick_written) begin
        tick = written_tick;
        divider = 0;
        tick_uncertain = 0;
      end
    end
    tick_cycles_written = 0;
    tick_written = 0;
    if (was_high && !tick[15]) begin
      boundaries++;
      boundary_cycles.push_back(cycle);
    end
    tick_at.push_back(16'(tick));
    unbounded_at.push_back(boundaries * 65536 + tick);
    uncertain_at.push_back(tick_uncertain);
  endfunction

  longint trace_from;
  longint trace_to;

  function automatic void trace();
    string line = $sformatf("trace %0d rst %b ready %b/%b verdict %b", cycle, rst_n, desc_ready,
                            cfg_in_ready, verdict_valid);
    for (int p = 0; p < PIPES; p++)
      if (desc_valid[p] === 1'b1)
        line = {line, $sformatf(" d%0d:%0d/%0d/%0d", p, desc_child[p], desc_length[p], desc_color[p])};
    for (int p = 0; p < PIPES; p++)
      if (verdict_valid[p] === 1'b1)
        line = {line, $sformatf(" v%0d:%0d/%0d", p, verdict_color[p], verdict_action[p])};
    if (cfg_in_valid === 1'b1)
      line = {line, $sformatf(" in %h%s", cfg_in_data, cfg_in_last ? " last" : "")};
    if (cfg_out_valid === 1'b1)
      line = {line, $sformatf(" out %h%s%s", cfg_out_data, cfg_out_last ? " last" : "",
                              cfg_out_ready ? "" : " held")};
    $display("%s tick %0d", line, unbounded_at[cycle]);
  endfunction

  always @(negedge clk) begin
    cycle++;
    monitor();
    retire();
    drive();
    advance_time();
    if (cycle >= trace_from && cycle <= trace_to) trace();
  end

  // children 0, 128, 256 and 384 share parent 0 after reset, 1, 129, 257 and 385 parent 1
  int family [8] = '{0, 128, 256, 384, 1, 129, 257, 385};

  // stimulus and runs, kept in a class so that each helper is compiled once
  class sequences;

    // configuration requests

    static function int status_of(bit [1:0] opcode, int target, int table_id, int index,
                                  int words);
      if (opcode == 2'd2 && target == 8 && table_id == 1 && words == 1) return index < 64 ? 0 : 2;
      if (opcode[1] || words != (opcode == 2'd1 ? 3 : 1)) return 3;
      if (target >= 9) return 1;
      if (target == 8) begin
        if (table_id == 0 && index < 2) return 0;
        if (table_id == 1 && index < 64) return 0;
        return 2;
      end
      case (table_id)
        0, 4: return index < children ? 0 : 2;
        1: return (opcode == 2'd0 && index < children) ? 0 : 2;
        2: return index < PARENTS ? 0 : 2;
        3: return (opcode == 2'd0 && index < PARENTS) ? 0 : 2;
        default: return 2;
      endcase
    endfunction

    static function int packet(bit [1:0] opcode, int target, int table_id, int index,
                               bit [63:0] data, int words);
      request_t r;
      r.opcode = opcode;
      r.target = 4'(target);
      r.table_id = 4'(table_id);
      r.index = 16'(index);
      r.data = data;
      r.count = words;
      r.word[0] = {opcode, 4'(target), 4'(table_id), 6'(random_word()), 16'(index)};
      r.word[1] = data[63:32];
      r.word[2] = data[31:0];
      for (int i = 0; i < 8; i++) begin
        if (i >= 3) r.word[i] = random_word();
        r.last[i] = i == words - 1;
      end
      r.status = status_of(opcode, target, table_id, index, words);
      r.tag = next_tag++;
      r.first_cycle = NEVER;
      r.last_cycle = NEVER;
      r.header_cycle = NEVER;
      r.reply_count = 0;
      r.expected = '0;
      r.total = '0;
      to_send.push_back(r);
      return r.tag;
    endfunction

    static function int cfg_read(int target, int table_id, int index);
      return packet(2'd0, target, table_id, index, '0, 1);
    endfunction

    static function int cfg_write(int target, int table_id, int index, bit [63:0] data);
      return packet(2'd1, target, table_id, index, data, 3);
    endfunction

    static function int cfg_clear(int index);
      return packet(2'd2, 8, 1, index, '0, 1);
    endfunction

    static function bit config_idle();
      return to_send.size() == 0 && outstanding.size() == 0 && !response_open;
    endfunction

    static function bit pipes_idle();
      for (int p = 0; p < PIPES; p++)
        if (pending[p].size() != 0 || flight[p].size() != 0) return 0;
      return 1;
    endfunction

    static task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    static task wait_config();
      @(posedge clk);
      while (!config_idle()) @(posedge clk);
    endtask

    static task wait_pipes();
      @(posedge clk);
      while (!pipes_idle()) @(posedge clk);
    endtask

    static task wait_idle();
      @(posedge clk);
      while (!config_idle() || !pipes_idle()) @(posedge clk);
    endtask

    static task wait_reply(int tag, output bit [63:0] data);
      while (!read_data.exists(tag)) @(posedge clk);
      data = read_data[tag];
    endtask

    static task read_value(int target, int table_id, int index, output bit [63:0] data);
      int tag = cfg_read(target, table_id, index);
      wait_reply(tag, data);
    endtask

    static task write_value(int target, int table_id, int index, bit [63:0] data);
      bit [63:0] ignored;
      int tag = cfg_write(target, table_id, index, data);
      wait_reply(tag, ignored);
    endtask

    static function void send(int p, int child, int length, bit [1:0] color, longint not_before = 0);
      descriptor_t d;
      d.child = child;
      d.length = length;
      d.color = color;
      d.not_before = not_before;
      d.sent = NEVER;
      pending[p].push_back(d);
    endfunction

    // configuration words

    static function bit [11:0] field(int mantissa, int exponent);
      return {8'(mantissa), 4'(exponent)};
    endfunction

    static function bit [63:0] child_word(bit [11:0] committed_rate, bit [11:0] peak_rate,
                                          bit [11:0] committed_burst, bit [11:0] peak_burst,
                                          bit [11:0] limit, bit [3:0] flags);
      return {committed_rate, peak_rate, committed_burst, peak_burst, limit, flags};
    endfunction

    static function bit [63:0] parent_word(bit [11:0] rate, bit [11:0] burst);
      return {36'(random_word()), rate, burst, 4'(random_word())};
    endfunction

    // rates of 1 to 40 kB a tick and bursts of a few frames, near a child's share of a pipe
    static function bit [63:0] random_child();
      int committed_exponent = between(9, 14);
      int peak_exponent = committed_exponent + between(0, 1);
      return child_word(field(between(1, 255), committed_exponent),
                        field(between(1, 255), peak_exponent),
                        field(between(1, 255), between(0, 3)),
                        field(between(1, 255), between(0, 4)),
                        field(between(0, 255), between(0, 3)),
                        4'(random_word()));
    endfunction

    static function bit [63:0] random_parent();
      return parent_word(field(between(1, 255), between(8, 15)), field(between(1, 255), between(0, 4)));
    endfunction

    static function int random_length();
      case (between(0, 9))
        0: return between(0, 63);
        1: return between(9000, 16383);
        2, 3: return 64;
        default: return between(64, 1518);
      endcase
    endfunction

    static function bit [1:0] random_color();
      return chance(70) ? 2'd0 : 2'(random_word());
    endfunction

    // runs

    static task start();
      wait_cycles(1);
      while (reset_left > 0 || in_reset || waiting_ready) @(posedge clk);
    endtask

    static task reset_for(int length);
      @(posedge clk);
      reset_left = length;
      wait_cycles(2);
      start();
    endtask

    static task finish();
      wait_idle();
      wait_cycles(110);
      $display("verdicts %0d %0d %0d %0d %0d %0d %0d %0d, responses %0d", verdicts_seen[0],
               verdicts_seen[1], verdicts_seen[2], verdicts_seen[3], verdicts_seen[4], verdicts_seen[5],
               verdicts_seen[6], verdicts_seen[7], read_data.size());
      report_drops();
      foreach (models[p]) if (models[p].size() > 1)
        $display("pipe %0d: %0d orders of configuration still open", p, models[p].size());
      $display("finished after %0d cycles", cycle);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    endtask

    static function void set_loads(int percent);
      foreach (load[p]) load[p] = percent;
    endfunction

    static task configure_family(int slices);
      for (int s = 0; s < slices; s++) begin
        foreach (family[i]) void'(cfg_write(s, 0, family[i], random_child()));
        void'(cfg_write(s, 2, 0, random_parent()));
        void'(cfg_write(s, 2, 1, random_parent()));
      end
      wait_config();
    endtask

    static function real mdps(longint count, longint cycles);
      return real'(count) / real'(cycles) * 1000.0 / period_ns;
    endfunction

    static function real lowest_rate();
      real lowest = 1.0e9;
      for (int p = 0; p < PIPES; p++)
        if (mdps(window_count[p], window_to - window_from) < lowest)
          lowest = mdps(window_count[p], window_to - window_from);
      return lowest;
    endfunction

    static task measure(int cycles, bit steady);
      wait_cycles(40);
      foreach (window_count[p]) window_count[p] = 0;
      window_from = cycle + 11;
      window_to = NEVER;
      if (steady) latency_from = cycle + 1;
      latency_to = NEVER;
      foreach (expect_ready[p]) expect_ready[p] = steady;
      wait_cycles(cycles);
      foreach (expect_ready[p]) expect_ready[p] = 0;
      window_to = cycle + 11;
      latency_to = cycle + 1;
      wait_pipes();
    endtask

    static task run_workload();
      int map_children;
      real distinct, scattered;
      if (!$value$plusargs("map_children=%d", map_children)) map_children = children;
      watchdog = 120000;
      start();
      for (int s = 0; s < PIPES; s++)
        for (int i = 0; i < 8; i++) begin
          void'(cfg_write(s, 0, i, random_child()));
          void'(cfg_write(s, 2, i, random_parent()));
        end
      wait_config();

      // distinct children and parents: sixteen children in turn, one parent each
      for (int p = 0; p < PIPES; p++)
        for (int i = 0; i < 1300; i++) send(p, i % 16, random_length(), random_color());
      set_loads(100);
      measure(1200, 1);
      distinct = lowest_rate();
      $display("latency without contention: %0d cycles", latency_max);

      // four children a parent, random children
      for (int s = 0; s < PIPES; s++)
        for (int c = 0; c < map_children; c++) void'(cfg_write(s, 4, c, c / 4));
      wait_config();
      for (int p = 0; p < PIPES; p++)
        for (int i = 0; i < 1300; i++) send(p, between(0, children - 1), random_length(), random_color());
      latency_from = NEVER;
      measure(1200, 0);
      scattered = lowest_rate();

      $display("FIGURE throughput_mdps %0.1f", distinct);
      $display("FIGURE random_mdps %0.1f", scattered);
      $display("FIGURE latency_cycles %0d", latency_max);
    endtask

    static task run_contention();
      start();
      configure_family(PIPES);
      for (int i = 0; i < 240; i++) begin
        int k = 2 + (i / 40) % 6;
        send(0, 0, random_length(), random_color());
        send(1, family[i % 2], random_length(), random_color());
        send(2, family[i % 4], random_length(), random_color());
        send(3, i % k, random_length(), random_color());
        send(4, 0, random_length(), random_color());
        send(5, family[between(0, 7)], random_length(), random_color());
        send(6, chance(50) ? family[between(0, 7)] : between(0, children - 1), random_length(),
             random_color());
        send(7, family[(i / 8) % 8], random_length(), random_color());
      end
      set_loads(100);
      load[4] = 40;
      wait_pipes();
    endtask

    // an open child passes every frame, a shut one has no peak tokens, so every frame but empty ones is red
    static function bit [63:0] open_child();
      return child_word(field(255, 15), field(255, 15), field(255, 8), field(255, 8), field(0, 0),
                        4'(random_word()) & 4'b1110);
    endfunction

    static function bit [63:0] shut_child();
      return child_word(field(between(1, 255), 12), field(0, 0), field(between(1, 255), 2),
                        field(0, 0), field(between(0, 255), 2), 4'(random_word()));
    endfunction

    static task read_everything(int s, int child, int parent);
      void'(cfg_read(s, 0, child));
      void'(cfg_read(s, 1, child));
      void'(cfg_read(s, 2, parent));
      void'(cfg_read(s, 3, parent));
      void'(cfg_read(s, 4, child));
    endtask

    // a child of the given parent in the map of the first open order, other than the one avoided
    static function int child_of(int s, int parent, int avoid);
      for (int c = 0; c < children; c++)
        if (c != avoid && models[s][0].parent_map[c] == parent) return c;
      return -1;
    endfunction

    // each child right behind a child of another parent: of every parent one bit away from its
    // own, or of the parent last written. Had the map sent it to that parent, it would wait for
    // the child ahead and miss the bound of one cycle after the previous verdict.
    static task probe_map(int last_parent);
      wait_idle();
      for (int s = 0; s < PIPES; s++)
        for (int b = 0; b <= 7; b++)
          for (int c = 0; c < children; c++) begin
            int parent = models[s][0].parent_map[c];
            int other = b < 7 ? parent ^ (1 << b) : last_parent;
            int ahead = child_of(s, other, c);
            if (other == parent || ahead < 0) continue;
            send(s, ahead, random_length(), random_color());
            send(s, c, random_length(), random_color());
          end
      set_loads(100);
      wait_pipes();
    endtask

    static task run_config();
      int mapped [4] = '{85, 170, 341, 426};
      // The two map probes take 40.5 cycles a child, and nothing else in the run grows with the
      // children, so the limit grows by that and by its margin of 9% at 512 children.
      watchdog = 40000 + 44 * (children - 512);
      start();
      probe_map(-1);
      configure_family(PIPES);
      for (int p = 0; p < PIPES; p++)
        for (int i = 0; i < 900; i++)
          send(p, chance(90) ? family[between(0, 3)] : family[between(4, 7)], between(1, 1518),
               random_color());
      set_loads(60);
      for (int i = 0; i < 70; i++) begin
        int s = between(0, PIPES - 1);
        int child = family[between(0, 3)];
        case (between(0, 5))
          0: void'(cfg_write(s, 0, child, chance(50) ? open_child() : shut_child()));
          1: void'(cfg_write(s, 0, child, random_child()));
          2: void'(cfg_write(s, 2, between(0, 2), random_parent()));
          3: void'(cfg_write(s, 4, child, {57'(random_word()), 7'(between(0, 2))}));
          4: read_everything(s, child, between(0, 2));
          default: void'(cfg_read(8, between(0, 1), between(0, 1)));
        endcase
        wait_config();
        wait_cycles(between(0, 12));
      end
      wait_pipes();
      for (int s = 0; s < PIPES; s++) read_everything(s, family[between(0, 7)], between(0, 2));
      for (int i = 0; i < 2; i++) void'(cfg_read(8, 0, i));
      for (int i = 0; i < 8; i++) void'(cfg_read(8, 1, 8 * between(0, 7) + i));
      wait_config();

      // a map entry in every bank of every slice, all slices written last with one parent
      for (int k = 0; k < 4; k++)
        for (int s = 0; s < PIPES; s++)
          void'(cfg_write(s, 4, mapped[k], {57'(random_word()), k == 3 ? 7'd93 : 7'(between(3, 127))}));
      probe_map(93);

      check_yellow_drop();
    endtask

    // bursts of two and four frames of 100 bytes, at one unit a tick and with no loan, so six
    // frames of a freshly written child are two green, two yellow and two red unless its
    // precolor rules some out. Bit 3 is random and must change nothing.
    static function bit [63:0] drop_child(bit [2:0] flags);
      return child_word(field(1, 0), field(1, 0), field(200, 8), field(200, 9), field(0, 0),
                        {1'(random_word()), flags});
    endfunction

    static function void drop_shades(bit [2:0] flags, bit [1:0] precolor, output int green,
                                     output int yellow, output int red);
      green = 2;
      yellow = 2;
      red = 2;
      if (flags[0] && precolor == YELLOW) begin
        green = 0;
        yellow = 4;
      end else if (flags[0] && precolor[1]) begin
        green = 0;
        yellow = 0;
        red = 6;
      end
    endfunction

    // children 40 to 47 with every combination of color_aware, red_mark and yellow_drop, each
    // precolor in turn on every pipe, the green, yellow, red and dropped counters against the rule
    static task check_yellow_drop();
      int counted [4] = '{0, 1, 2, 6};
      int tags [PIPES][4];
      int expected [4];
      bit [63:0] data;
      wait_idle();
      set_loads(100);
      for (int precolor = 0; precolor < 4; precolor++) begin
        for (int s = 0; s < PIPES; s++) begin
          for (int flags = 0; flags < 8; flags++) void'(cfg_write(s, 0, 40 + flags, drop_child(3'(flags))));
          foreach (counted[i]) void'(cfg_write(8, 1, 8 * s + counted[i], 64'd0));
        end
        wait_config();

        for (int p = 0; p < PIPES; p++)
          repeat (6)
            for (int flags = 0; flags < 8; flags++) send(p, 40 + flags, 100, 2'(precolor));
        wait_pipes();

        expected = '{0, 0, 0, 0};
        for (int flags = 0; flags < 8; flags++) begin
          int green, yellow, red;
          bit mark_red = flags[1] && !flags[2];
          drop_shades(3'(flags), 2'(precolor), green, yellow, red);
          expected[0] += green;
          expected[1] += yellow;
          expected[2] += red;
          expected[3] += (flags[2] ? yellow : 0) + (mark_red ? 0 : red);
        end
        for (int s = 0; s < PIPES; s++)
          foreach (counted[i]) tags[s][i] = cfg_read(8, 1, 8 * s + counted[i]);
        for (int s = 0; s < PIPES; s++)
          foreach (counted[i]) begin
            wait_reply(tags[s][i], data);
            if (read_status[tags[s][i]] != 0 || data != 64'(expected[i]))
              fail($sformatf("pipe %0d precolor %0d: counter %0d reads %0d with status %0d, the rule gives %0d",
                             s, precolor, counted[i], data, read_status[tags[s][i]], expected[i]));
          end
        $display("yellow_drop check, precolor %0d: green %0d, yellow %0d, red %0d, dropped %0d on each pipe",
                 precolor, expected[0], expected[1], expected[2], expected[3]);
      end
    endtask

    static task run_borrow();
      int neighbours [3] = '{1, 64, 65};
      bit [63:0] word;
      longint limit [PIPES];
      int greedy_length [PIPES];
      start();
      for (int s = 0; s < PIPES; s++) begin
        bit [11:0] loan = field(between(8, 64), between(2, 5));
        limit[s] = field_size(loan);
        greedy_length[s] = between(64, 1024);
        void'(cfg_write(s, 2, 0, parent_word(field(between(64, 255), between(11, 13)),
                                             field(between(16, 255), between(0, 2)))));
        void'(cfg_write(s, 0, 0, child_word(field(128, 11), field(255, 15), field(between(16, 128), 0),
                                            field(255, 6), loan, 4'(random_word()))));
        for (int i = 1; i < 4; i++)
          void'(cfg_write(s, 0, family[i], child_word(field(128, 13), field(255, 14), field(200, 0),
                                                      field(255, 4), field(between(0, 16), 0), 4'b0000)));
      end
      wait_config();

      // the greedy child far over its rate, its siblings at 90% of theirs
      for (int p = 0; p < PIPES; p++) begin
        longint start_cycle = cycle + 5 + p;
        for (int i = 0; i < 390; i++) send(p, 0, greedy_length[p], 2'd0, start_cycle + 8 * i);
        for (int sibling = 1; sibling < 4; sibling++)
          for (int i = 0; i < 90; i++)
            send(p, family[sibling], 256, 2'd0, start_cycle + 34 * i + 11 * sibling);
      end
      for (int p = 0; p < PIPES; p++)
        pending[p].sort() with (item.not_before);
      set_loads(100);
      for (int round = 0; round < 24; round++) begin
        int s = round % PIPES;
        wait_cycles(100);
        read_value(s, 1, 0, word);
        if (sign24(word[63:40]) < -limit[s])
          fail($sformatf("pipe %0d: loan %0d beyond the lending limit %0d", s, -sign24(word[63:40]),
                         limit[s]));
        void'(cfg_read(s, 3, 0));
      end
      wait_pipes();

      // repayment: the greedy child idle, its siblings on
      for (int p = 0; p < PIPES; p++)
        for (int sibling = 1; sibling < 4; sibling++)
          for (int i = 0; i < 40; i++) send(p, family[sibling], 256, 2'd0, cycle + 34 * i + 11 * sibling);
      for (int p = 0; p < PIPES; p++)
        pending[p].sort() with (item.not_before);
      for (int round = 0; round < 16; round++) begin
        wait_cycles(60);
        void'(cfg_read(round % PIPES, 3, 0));
        void'(cfg_read(round % PIPES, 1, 0));
        wait_config();
      end
      wait_pipes();
      for (int p = 0; p < PIPES; p++) begin
        for (int sibling = 1; sibling < 4; sibling++)
          if (other_frames[p][family[sibling]] != 0 || green_frames[p][family[sibling]] != 130)
            fail($sformatf("pipe %0d: sibling %0d had %0d frames not green of %0d", p, family[sibling],
                           other_frames[p][family[sibling]],
                           other_frames[p][family[sibling]] + green_frames[p][family[sibling]]));
        $display("pipe %0d: greedy child %0d green of %0d", p, green_frames[p][0],
                 green_frames[p][0] + other_frames[p][0]);
      end

      // parent writes and state reads while four children of the parent borrow back to back.
      // Units of 128 bytes on both sides make the debit exact, and a full pool lends 100 or
      // 200 units, so a write lost to a descriptor in flight changes the verdicts after it.
      wait_idle();
      for (int s = 0; s < PIPES; s++) begin
        for (int i = 0; i < 4; i++)
          void'(cfg_write(s, 0, family[i], child_word(field(1, 15), field(255, 15), field(1, 0),
                                                      field(255, 15), field(255, 15), 4'b0000)));
        void'(cfg_write(s, 2, 0, parent_word(field(1, 15), field(200, 0))));
        foreach (neighbours[i])
          void'(cfg_write(s, 2, neighbours[i], parent_word(field(1, 15), field(20 + 10 * i, 0))));
      end
      wait_config();
      for (int p = 0; p < PIPES; p++) begin
        foreach (neighbours[i]) send(p, neighbours[i], 300 + 200 * i, 2'd0);
        for (int i = 0; i < 2400; i++)
          if (chance(35)) send(p, family[i % 4], between(1000, 1500), 2'd0);
          else send(p, between(2, 63) + 128 * between(0, 3), random_length(), random_color());
      end
      for (int round = 0; round < 12; round++)
        for (int s = 0; s < PIPES; s++) begin
          void'(cfg_write(s, 2, 0, parent_word(field(1, 15), field(round % 2 == 0 ? 100 : 200, 0))));
          void'(cfg_read(s, 3, 0));
          void'(cfg_read(s, 3, neighbours[round % 3]));
          void'(cfg_read(s, 1, family[round % 4]));
        end
      wait_pipes();

      // parent state reads in a stream on every slice, a borrowing descriptor of the parent
      // from 8 slots before the read to 8 after it
      for (int s = 0; s < PIPES; s++) begin
        void'(cfg_write(s, 2, 0, parent_word(field(1, 15), field(255, 0))));
        void'(cfg_write(s, 0, 0, child_word(field(1, 15), field(255, 15), field(1, 0), field(255, 15),
                                            field(255, 15), 4'b0000)));
      end
      wait_config();
      for (int s = 0; s < PIPES; s++) begin
        int gap, ignored;
        stream_read(s, -1, gap);
        for (int offset = -8; offset <= 8; offset++) stream_read(s, gap + offset, ignored);
      end
    endtask

    // the pool of a read, refilled to the time of its header, against the record that the model
    // holds after exactly the descriptors metered before the read's slot
    static function bit pool_read_exact(int s, int parent, bit [63:0] word, longint slot,
                                        longint now);
      slice_model model = models[s][0];
      state_record_t record;
      bit found = 0;
      longint rate, burst, expected, stamp;
      foreach (model.parent_history[parent][i])
        if (model.parent_history[parent][i].earliest < slot) begin
          record = model.parent_history[parent][i];
          found = 1;
        end
      if (!found || word[15:0] != 16'd0) return 0;
      burst = field_size(model.parent_config[parent][15:4]);
      rate = longint'(model.parent_config[parent][27:20]);
      expected = refill(record.tokens, record.stamp, record.full, now, rate, burst);
      for (int k = 0; k < 8; k++) begin
        stamp = model.unwrap(word[31:16], now, k);
        if (stamp < 0) break;
        if (refill(longint'(word[63:32]), stamp, 1'b0, now, rate, burst) == expected) return 1;
      end
      return 0;
    endfunction

    // sixteen children of distinct parents other than parent 0 in turn, one a cycle, keep the
    // queue from emptying, so a state read of parent 0 waits its 8 cycles and then takes one
    // slot, which shows as a gap in the verdicts. A descriptor of child 0 that borrows from the
    // pool replaces the stream entry at the given position. The read must return exactly the
    // writes of the descriptors before the gap. Gap is the position of the last verdict before it.
    static task stream_read(int s, int position, output int gap);
      bit [63:0] word;
      int tag;
      wait_idle();
      for (int c = 1; c <= 16; c++)
        for (int other = 0; other < c; other++)
          if (models[s][0].parent_map[c] == models[s][0].parent_map[other])
            fail($sformatf("slice %0d: children %0d and %0d of the stream share a parent", s, other, c));
      logged_verdicts[s].delete();
      logging[s] = 1;
      for (int i = 0; i < 56; i++)
        if (i == position) send(s, 0, 400, 2'd0);
        else send(s, 1 + i % 16, random_length(), random_color());
      wait_cycles(4);
      tag = cfg_read(s, 3, models[s][0].parent_map[0]);
      wait_pipes();
      wait_reply(tag, word);
      logging[s] = 0;
      gap = -1;
      for (int i = 0; i + 1 < logged_verdicts[s].size(); i++)
        if (logged_verdicts[s][i + 1] > logged_verdicts[s][i] + 1) begin
          gap = i;
          break;
        end
      if (gap < 8 || gap + 9 >= logged_verdicts[s].size()) begin
        fail($sformatf("slice %0d: the read left no gap with 8 verdicts of the stream on either side",
                       s));
        gap = logged_verdicts[s].size() / 2;
        return;
      end
      if (!pool_read_exact(s, models[s][0].parent_map[0], word, logged_verdicts[s][gap] - 6,
                           unbounded_at[reply_header[tag]]))
        fail($sformatf("slice %0d: parent state %h read after stream position %0d, with the borrower at %0d, is not the state after the descriptors before its slot",
                       s, word, gap, position));
    endtask

    // the tick counter moved forward by software, or set so that it wraps soon
    static task set_time(int cycles_a_tick, int count);
      wait_pipes();
      write_value(8, 0, 0, 64'(cycles_a_tick) | {48'(random_word()), 16'h0});
      write_value(8, 0, 1, 64'(count) | {48'(random_word()), 16'h0});
    endtask

    static task traffic(int count, int percent);
      for (int p = 0; p < PIPES; p++) begin
        for (int i = 0; i < count; i++) send(p, between(0, 4), random_length(), random_color());
        load[p] = percent;
      end
    endtask

    static task run_timebase();
      bit [15:0] patterns [4] = '{16'hFFFF, 16'hAAAA, 16'h5555, 16'h0001};
      start();
      for (int s = 0; s < PIPES; s++) begin
        for (int c = 0; c < 4; c++)
          void'(cfg_write(s, 0, c, child_word(field(between(1, 8), 0), field(between(1, 8), 0),
                                              field(255, between(13, 15)), field(255, between(13, 15)),
                                              field(0, 0), 4'(random_word()) & 4'b1110)));
        for (int c = 4; c < 8; c++) void'(cfg_write(s, 0, c, random_child()));
        for (int c = 0; c < 4; c++)
          void'(cfg_write(s, 2, c, parent_word(field(between(1, 8), 0), field(255, 15))));
      end
      wait_config();

      // drain the deep buckets
      for (int p = 0; p < PIPES; p++)
        for (int c = 0; c < 4; c++) repeat (3) send(p, c, 16383, 2'd0);
      wait_pipes();

      // short tick, counter just below the wrap, boundaries inside the pipeline
      for (int round = 0; round < 5; round++) begin
        set_time(3, 16'hFFF0 - between(0, 40));
        traffic(40, 40);
        for (int p = 0; p < PIPES; p++) pending[p][$].not_before = cycle + 250;
        wait_pipes();
        void'(cfg_read(8, 0, 1));
        void'(cfg_read(between(0, 7), 1, between(0, 3)));
        void'(cfg_read(between(0, 7), 3, between(0, 3)));
        wait_config();
        wait_cycles(between(100, 150));
      end

      // zero counts as one cycle a tick
      set_time(0, int'(tick) + 300);
      traffic(60, 60);
      for (int i = 0; i < 6; i++) void'(cfg_read(8, 0, i % 2));
      wait_idle();

      // a write that clears bit 15 is a boundary
      set_time(40, 16'hC000);
      traffic(30, 50);
      wait_idle();
      wait_cycles(200);
      set_time(40, 16'h0010);
      traffic(30, 50);
      wait_idle();
      wait_cycles(200);

      // idle children across the boundaries, and children first seen now
      for (int p = 0; p < PIPES; p++) begin
        for (int c = 0; c < 4; c++) send(p, c, between(0, 16383), 2'd0);
        for (int c = 5; c < 8; c++) send(p, c, random_length(), random_color());
        send(p, 200 + p, 100, 2'd0);
        send(p, 300 + p, 0, 2'd0);
      end
      wait_pipes();
      for (int s = 0; s < PIPES; s++) begin
        void'(cfg_read(s, 1, between(0, 3)));
        void'(cfg_read(s, 3, between(0, 3)));
      end
      void'(cfg_read(8, 0, 0));
      void'(cfg_read(8, 0, 1));
      wait_config();

      // children and parents configured under a load that leaves the refresh no slot, then
      // first metered across a boundary, while nothing but the configuration write has
      // stored them
      set_time(2, 16'h1000);
      for (int p = 0; p < PIPES; p++) begin
        for (int i = 0; i < 4000; i++) send(p, 64 + i % 64, random_length(), random_color());
        load[p] = 100;
      end
      wait_cycles(20);
      for (int c = 0; c < 8; c++)
        for (int s = 0; s < PIPES; s++) begin
          void'(cfg_write(s, 2, c, parent_word(field(1, 0), field(255, 12))));
          void'(cfg_write(s, 0, c, child_word(field(4, 0), field(255, 15), field(255, 13), field(255, 15),
                                              field(255, 15), 4'b0000)));
        end
      wait_config();
      write_value(8, 0, 1, 64'hFFF0);
      while (tick_at[cycle][15]) @(posedge clk);
      for (int s = 0; s < PIPES; s++)
        for (int c = 0; c < 8; c++) begin
          int length = bytes_below(expected_balance(s, c) + expected_pool(s, c), 40);
          pending[s].push_front('{c, length, 2'd0, 0, NEVER});
        end
      wait_pipes();
      for (int s = 0; s < PIPES; s++)
        for (int c = 0; c < 8; c++) send(s, c, 120, 2'd0);
      wait_pipes();

      // every bit of both registers set and cleared, the tick counter moved forward only
      foreach (patterns[i]) begin
        void'(cfg_write(8, 0, 0, {48'(random_word()), patterns[i]}));
        void'(cfg_read(8, 0, 0));
      end
      for (int i = 2; i >= 0; i--) begin
        void'(cfg_write(8, 0, 1, {48'(random_word()), patterns[i]}));
        void'(cfg_read(8, 0, 1));
      end
      wait_config();
    endtask

    static task read_counters(int p);
      for (int k = 0; k < 8; k++) void'(cfg_read(8, 1, 8 * p + k));
    endtask

    static task run_counters();
      bit [63:0] patterns [2] = '{64'h3C5A_5555_5555_5555, 64'hC3A5_AAAA_AAAA_AAAA};
      start();
      configure_family(4);
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 1500; i++) send(p, family[between(0, 7)], random_length(), random_color());
      set_loads(100);
      load[3] = 50;
      wait_cycles(20);

      // reads during increments
      for (int p = 0; p < 4; p++) read_counters(p);
      read_counters(5);
      wait_config();

      // writes during increments, with bits above the width
      for (int i = 0; i < 8; i++) begin
        int p = between(0, 3);
        int k = between(0, 7);
        void'(cfg_write(8, 1, 8 * p + k, {random_word(), random_word()}));
        void'(cfg_read(8, 1, 8 * p + k));
        void'(cfg_read(8, 1, 8 * p + between(0, 7)));
      end
      wait_config();

      // wrap
      for (int p = 0; p < 3; p++) begin
        void'(cfg_write(8, 1, 8 * p + 0, 64'h00FF_FFFF_FFFF - between(0, 3)));
        void'(cfg_write(8, 1, 8 * p + 1, 64'h00FF_FFFF_FFFF - between(0, 3)));
        void'(cfg_write(8, 1, 8 * p + 2, 64'h00FF_FFFF_FFFF - between(0, 3)));
        void'(cfg_write(8, 1, 8 * p + 3, 64'hFFFF_FFFF_FFFF - between(0, 3000)));
        void'(cfg_write(8, 1, 8 * p + 4, 64'hFFFF_FFFF_FFFF - between(0, 3000)));
        void'(cfg_write(8, 1, 8 * p + 5, 64'hFFFF_FFFF_FFFF - between(0, 3000)));
        void'(cfg_write(8, 1, 8 * p + 6, 64'h00FF_FFFF_FFFF - between(0, 3)));
        void'(cfg_write(8, 1, 8 * p + 7, 64'h00FF_FFFF_FFFF));
      end
      wait_config();
      wait_cycles(100);
      for (int p = 0; p < 4; p++) read_counters(p);
      void'(cfg_read(8, 1, 64));
      void'(cfg_write(8, 1, 64 + between(0, 100), 64'h1234));
      wait_pipes();
      for (int p = 0; p < PIPES; p++) read_counters(p);
      wait_config();

      // both bit patterns in every counter of every pipe
      foreach (patterns[i])
        for (int index = 0; index < 64; index++) begin
          void'(cfg_write(8, 1, index, patterns[i]));
          void'(cfg_read(8, 1, index));
        end
      wait_config();
    endtask

    // color-aware children with buckets that never run dry, so every verdict takes its precolor.
    // Odd children mark their red frames and even ones drop them.
    static function bit [63:0] precolor_child(int c);
      return child_word(field(255, 15), field(255, 15), field(255, 15), field(255, 15), field(0, 0),
                        {2'b00, 1'(c % 2), 1'b1});
    endfunction

    static function int next_child(int p);
      if (pending[p].size() > 0) return (pending[p][$].child + 1) % 16;
      if (flight[p].size() > 0) return (flight[p][$].child + 1) % 16;
      return 0;
    endfunction

    // sixteen children in turn, one verdict a cycle on every pipe
    static function void keep_loaded(int except = -1);
      for (int p = 0; p < PIPES; p++)
        while (p != except && pending[p].size() < 64)
          send(p, next_child(p), random_length(), 2'(random_word()));
    endfunction

    static function bit counts_in(int k, int child, bit [1:0] precolor, int length);
      bit [1:0] color = precolor[1] ? RED : precolor;
      bit [1:0] action = precolor[1] ? (child % 2 == 1 ? MARK : DROP) : precolor;
      return pipe_counters::increment(k, color, action, length) != 0;
    endfunction

    // a descriptor of the next child that counter k does not count
    static function void send_beside(int p, int k);
      int child = next_child(p);
      bit [1:0] precolor;
      int length;
      do begin
        precolor = 2'(random_word());
        length = random_length();
      end while (counts_in(k, child, precolor, length));
      send(p, child, length, precolor);
    endfunction

    // The counter is written to preset, and one verdict of it carries out of the low 24 bits. The
    // request is timed from that descriptor's latency of 10 cycles and from the last answer time
    // of its own kind, and the header cycle it reached is checked afterwards. With twice, a second
    // verdict of the counter follows in the next cycle.
    static task wrap_trial(int p, int k, bit clear, int offset, int length, inout int answer,
                           input bit [47:0] preset, input bit twice);
      int index = 8 * p + k;
      int behind = 24;
      int child, tag;
      bit [1:0] precolor;
      bit [63:0] data;
      longint sent, word;
      int increment = (k >= 3 && k <= 5) ? length : 1;

      if (25'(preset[23:0]) + 25'(increment) < 25'h100_0000)
        fail($sformatf("pipe %0d counter %0d: an increment of %0d does not carry from %h",
                       p, k, increment, preset));

      // preset value, beside verdicts of other counters
      wait_idle();
      wrap_pipe = p;
      wrap_counter = k;
      wrap_verdicts.delete();
      keep_loaded(p);
      repeat (behind) send_beside(p, k);
      write_value(8, 1, index, 64'(preset));

      // the verdict that carries
      while (pending[p].size() > 0) @(posedge clk);
      child = next_child(p);
      if (k == 6 && child % 2 == 1) child = (child + 1) % 16;
      case (k)
        0, 3: precolor = GREEN;
        1, 4: precolor = YELLOW;
        default: precolor = 2'(between(2, 3));
      endcase
      send(p, child, length, precolor);
      if (twice) send(p, (child + (k == 6 ? 2 : 1)) % 16, between(64, 1518), precolor);
      repeat (behind) send_beside(p, k);
      while (pending[p].size() > behind + int'(twice)) @(posedge clk);
      sent = cycle;

      // the request
      word = sent + 10 + offset - answer;
      while (cycle < word - 1) @(posedge clk);
      tag = clear ? cfg_clear(index) : cfg_read(8, 1, index);
      wait_reply(tag, data);
      answer = reply_cycles[tag];

      // what is left, and the sum rule across the carry
      if (clear) void'(cfg_clear(index));
      void'(cfg_read(8, 1, index));
      wait_idle();
      if (wrap_verdicts.size() != 1 + int'(twice))
        fail($sformatf("pipe %0d counter %0d: %0d verdicts of the counter around its carry, expected %0d",
                       p, k, wrap_verdicts.size(), 1 + int'(twice)));
      else if (reply_header[tag] - wrap_verdicts[0] != offset)
        fail($sformatf("pipe %0d counter %0d: header at %0d, %0d cycles after the verdict that carries, expected %0d",
                       p, k, reply_header[tag], reply_header[tag] - wrap_verdicts[0], offset));
      else if (twice && wrap_verdicts[1] != wrap_verdicts[0] + 1)
        fail($sformatf("pipe %0d counter %0d: second verdict %0d cycles after the one that carries, expected 1",
                       p, k, wrap_verdicts[1] - wrap_verdicts[0]));
      wrap_pipe = -1;
    endtask

    static task expect_zero(int index, bit clear);
      bit [63:0] data;
      int tag = clear ? cfg_clear(index) : cfg_read(8, 1, index);
      wait_reply(tag, data);
      if (read_status[tag] != 0 || data != 64'd0)
        fail($sformatf("counter %0d reads %0d with status %0d after the reset", index, data,
                       read_status[tag]));
    endtask

    static task run_read_clear();
      int cleared [4] = '{0, 2, 5, 7};
      int wrapping [3] = '{0, 3, 6};
      int answer [2];
      int wraps = 0;
      int carries = 0;
      int seconds = 0;
      int last_tag = 0;
      int latency;
      run_counters();

      // children that take their precolor
      wait_idle();
      for (int s = 0; s < PIPES; s++)
        for (int c = 0; c < 16; c++) void'(cfg_write(s, 0, c, precolor_child(c)));
      wait_config();
      set_loads(100);

      // frames, bytes and dropped counters read and then read-and-cleared around their wrap, with
      // the header from the cycle before the verdict to two cycles after it, where a 40-bit
      // counter's carry into its high part is due
      foreach (answer[clear]) begin
        bit [63:0] ignored;
        int tag = clear ? cfg_clear(0) : cfg_read(8, 1, 0);
        wait_reply(tag, ignored);
        answer[clear] = reply_cycles[tag];
        foreach (wrapping[kind])
          for (int offset = -1; offset <= 2; offset++) begin
            int k = wrapping[kind] + (wrapping[kind] < 6 ? (offset + 1) % 3 : 0);
            int length = random_length();
            if (k >= 3 && k <= 5) length = offset % 2 == 0 ? 1 : between(64, 1518);
            wrap_trial(between(0, 7), k, clear, offset, length, answer[clear], pipe_counters::mask(k), 0);
            wraps++;
          end

        // carries below the wrap with the header in the next cycle: a frames counter, the dropped
        // counter just below its wrap, a bytes counter into bit 40 and one higher up
        for (int trial = 0; trial < 4; trial++) begin
          int k = trial == 0 ? between(0, 2) : (trial == 1 ? 6 : between(3, 5));
          int length = between(64, 1518);
          bit [23:0] high, low;
          case (trial)
            0: high = 24'(between(0, 'hFFFE));
            1: high = 24'h00_FFFE;
            2: high = 24'h00_FFFF;
            default: high = 24'(between('h1_0000, 'hFF_FFFE));
          endcase
          low = (k >= 3 && k <= 5) ? 24'('hFF_FFFF - between(0, length - 1)) : 24'hFF_FFFF;
          wrap_trial(between(0, 7), k, clear, 1, length, answer[clear], {high, low}, 0);
          carries++;
        end

        // a second verdict of the counter in the header cycle after its wrap
        foreach (wrapping[kind]) begin
          int k = wrapping[kind] + (wrapping[kind] < 6 ? between(0, 2) : 0);
          wrap_trial(between(0, 7), k, clear, 1, between(1, 1518), answer[clear], pipe_counters::mask(k), 1);
          seconds++;
        end
      end
      $display("counters wrapped %0d times, carried below the wrap %0d times, wrapped beside a second verdict %0d times",
               wraps, carries, seconds);
      $display("read answered %0d cycles after its word, read-and-clear %0d", answer[0], answer[1]);
      foreach (landed[p, k]) landed[p][k] = 0;

      // full load on every pipe
      keep_loaded();
      wait_cycles(30);

      // every counter of four pipes read-and-cleared until a verdict of it has twice landed in
      // the header cycle, with reads of any counter between
      for (int k = 0; k < 8; k++)
        foreach (cleared[i]) begin
          int p = cleared[i];
          int attempts = 0;
          // counter 7 counts index errors, which a 9-bit child index cannot cause
          while (attempts < 3 || (k < 7 && landed[p][k] < 2 && attempts < 40)) begin
            keep_loaded();
            out_ready_load = chance(50) ? 100 : between(30, 90);
            last_tag = cfg_clear(8 * p + k);
            if (chance(25)) void'(cfg_read(8, 1, between(0, 63)));
            wait_config();
            wait_cycles(between(0, 5));
            attempts++;
          end
          if (k < 7 && landed[p][k] < 2)
            fail($sformatf("pipe %0d counter %0d: %0d read-and-clears, %0d with a verdict of the counter in the header cycle",
                           p, k, attempts, landed[p][k]));
        end
      out_ready_load = 100;
      wait_pipes();
      wait_cycles(20);
      for (int p = 0; p < PIPES; p++) read_counters(p);
      wait_config();
      latency = reply_cycles[last_tag];
      foreach (cleared[i]) begin
        string clears = "";
        string hits = "";
        for (int k = 0; k < 8; k++) begin
          clears = {clears, $sformatf(" %0d", counters[cleared[i]].clears[k])};
          hits = {hits, $sformatf(" %0d", landed[cleared[i]][k])};
        end
        $display("pipe %0d: read-and-clears%s, verdicts in the header cycle%s", cleared[i], clears, hits);
      end
      $display("read-and-clear answered %0d cycles after its word", latency);

      // writes and read-and-clears of one counter back to back, bits above the width ignored
      for (int k = 0; k < 8; k++) begin
        int index = 8 * cleared[between(0, 3)] + k;
        keep_loaded();
        void'(cfg_write(8, 1, index, {random_word(), random_word()}));
        void'(cfg_clear(index));
        void'(cfg_clear(index));
        void'(cfg_write(8, 1, index, {random_word(), random_word()}));
        void'(cfg_read(8, 1, index));
        void'(cfg_clear(index));
        wait_config();
      end

      // indices of 64 and more are refused whatever their low bits, and clear nothing
      for (int i = 0; i < 8; i++) begin
        int index = 8 * cleared[i % 4] + between(0, 7);
        keep_loaded();
        void'(cfg_clear(index + 64 * between(1, 1023)));
        void'(cfg_read(8, 1, index));
        wait_config();
      end
      void'(cfg_clear(64));
      void'(cfg_clear(65535));

      // opcode 2 elsewhere, or with more than one word, is malformed and clears nothing
      for (int t = 0; t < 16; t++)
        if (t != 8) void'(packet(2'd2, t, between(0, 4), between(0, 127), '0, 1));
      void'(packet(2'd2, 8, 0, 0, '0, 1));
      void'(packet(2'd2, 8, 0, 1, '0, 1));
      void'(cfg_read(8, 0, 0));
      void'(cfg_read(8, 0, 1));
      for (int words = 2; words <= 8; words++) begin
        int index = 8 * cleared[between(0, 3)] + between(0, 7);
        keep_loaded();
        void'(packet(2'd2, 8, 1, index, {random_word(), random_word()}, words));
        void'(cfg_read(8, 1, index));
        void'(packet(2'd2, 8, between(2, 15), index, '0, 1));
        void'(packet(2'd3, 8, 1, index, '0, 1));
        void'(cfg_read(8, 1, index));
        wait_config();
      end
      wait_pipes();
      for (int p = 0; p < PIPES; p++) read_counters(p);
      wait_config();

      // resets from the cycle after the word of a read-and-clear to past its header, held or
      // moving, each after traffic on every pipe
      for (int round = 0; round < latency + 6; round++) begin
        int index = between(0, 63);
        int position = round <= latency + 2 ? round : round - 3;
        for (int p = 0; p < PIPES; p++)
          repeat (24) send(p, between(0, 15), random_length(), random_color());
        wait_pipes();
        out_ready_load = round <= latency + 2 ? 0 : 100;
        void'(cfg_clear(index));
        while (outstanding.size() == 0) @(posedge clk);
        wait_cycles(position);
        reset_when(cycle + 1);
        start();
        out_ready_load = 100;
        expect_zero(index, 1);
        for (int k = 0; k < 8; k++) if (8 * (index / 8) + k != index) expect_zero(8 * (index / 8) + k, 0);
        for (int p = 0; p < PIPES; p++) if (p != index / 8) expect_zero(8 * p + between(0, 7), 0);
      end
    endtask

    static task timed_read(int s, output longint cycles);
      bit [63:0] ignored;
      int tag = cfg_read(s, 0, family[between(0, 7)]);
      wait_reply(tag, ignored);
      cycles = reply_cycles[tag];
    endtask

    static task run_backpressure();
      longint quiet [PIPES];
      longint busy;
      start();
      configure_family(PIPES);
      for (int s = 0; s < PIPES; s++) timed_read(s, quiet[s]);

      // one child back to back on pipes 0 to 3, two children of one parent on 4 to 7
      for (int p = 0; p < PIPES; p++)
        for (int i = 0; i < 300; i++)
          send(p, p < 4 ? family[p] : family[between(0, 1)], random_length(), random_color());
      set_loads(100);
      wait_cycles(60);
      for (int s = 0; s < PIPES; s++) begin
        timed_read(s, busy);
        $display("pipe %0d: read answered in %0d cycles idle, %0d cycles loaded", s, quiet[s], busy);
        if (busy > quiet[s] + 14)
          fail($sformatf("pipe %0d: read waited %0d cycles behind descriptors", s, busy - quiet[s]));
        // behind a queue that never empties, the request waits its 8 cycles instead of 1
        if (busy < quiet[s] + 7)
          fail($sformatf("pipe %0d: read overtook queued descriptors after %0d cycles", s,
                         busy - quiet[s] + 1));
        if (quiet[s] != quiet[0])
          fail($sformatf("pipe %0d: idle read took %0d cycles, %0d on pipe 0", s, quiet[s], quiet[0]));
      end
      wait_pipes();
      for (int p = 0; p < PIPES; p++)
        if (ready_low_cycles[p] == 0) fail($sformatf("pipe %0d: ready never fell under contention", p));

      // pipes that pause, with the queue held by contention
      for (int p = 0; p < PIPES; p++) begin
        for (int i = 0; i < 200; i++)
          send(p, chance(70) ? family[p % 4] : between(0, children - 1), random_length(), random_color());
        load[p] = between(30, 90);
      end
      wait_pipes();
    endtask

    static task run_packets();
      start();
      configure_family(PIPES);
      for (int p = 0; p < PIPES; p++)
        for (int i = 0; i < 400; i++) send(p, family[between(0, 7)], random_length(), random_color());
      set_loads(30);
      cfg_load = 60;
      out_ready_load = 40;

      // nobody claims targets 9 to 15
      for (int t = 9; t < 16; t++) begin
        void'(cfg_read(t, between(0, 4), between(0, 127)));
        void'(cfg_write(t, between(0, 4), between(0, 127), {random_word(), random_word()}));
      end

      // bad tables and indices
      for (int t = 0; t < 8; t++) begin
        void'(cfg_read(t, between(5, 15), between(0, 127)));
        void'(cfg_write(t, between(5, 15), between(0, 127), {random_word(), random_word()}));
        void'(cfg_write(t, 1, family[between(0, 7)], {random_word(), random_word()}));
        void'(cfg_write(t, 3, between(0, 1), {random_word(), random_word()}));
        void'(cfg_read(t, 0, between(children, 65535)));
        void'(cfg_write(t, 0, children + between(0, 3), {random_word(), random_word()}));
        void'(cfg_read(t, 1, children));
        void'(cfg_write(t, 2, between(PARENTS, 65535), {random_word(), random_word()}));
        void'(cfg_read(t, 3, PARENTS));
        void'(cfg_write(t, 4, children + between(0, 1000), {random_word(), random_word()}));
      end
      void'(cfg_read(8, 0, between(2, 65535)));
      void'(cfg_write(8, 0, 2, 64'h10));
      void'(cfg_read(8, 1, between(64, 65535)));
      void'(cfg_read(8, between(2, 15), 0));
      void'(cfg_write(8, between(2, 15), 1, 64'h10));

      // malformed packets
      void'(packet(2'd1, 0, 0, 0, {random_word(), random_word()}, 1));
      void'(packet(2'd1, 1, 2, 1, {random_word(), random_word()}, 2));
      void'(packet(2'd1, 2, 0, 0, {random_word(), random_word()}, 4));
      void'(packet(2'd1, 3, 4, 0, {random_word(), random_word()}, 6));
      void'(packet(2'd0, 4, 0, 0, {random_word(), random_word()}, 2));
      void'(packet(2'd0, 5, 1, 0, {random_word(), random_word()}, 3));
      void'(packet(2'd2, 6, 0, 0, '0, 1));
      void'(packet(2'd3, 7, 2, 1, {random_word(), random_word()}, 3));
      void'(packet(2'd2, 12, 9, 77, '0, 2));
      void'(packet(2'd3, 8, 0, 1, {random_word(), random_word()}, 3));
      void'(packet(2'd1, 8, 1, 3, {random_word(), random_word()}, 8));

      // tables unchanged, bits above the width ignored and read as zero
      for (int t = 0; t < 8; t++) begin
        int child = family[between(0, 7)];
        void'(cfg_read(t, 0, child));
        void'(cfg_write(t, 4, 300 + t, {random_word(), random_word()}));
        void'(cfg_read(t, 4, 300 + t));
        void'(cfg_write(t, 2, 100 + t, {random_word(), random_word()}));
        void'(cfg_read(t, 2, 100 + t));
        read_everything(t, family[between(0, 7)], between(0, 1));
      end
      void'(cfg_read(8, 0, 0));
      wait_idle();
    endtask

    static task reset_when(longint first_low);
      while (cycle + 1 < first_low) @(posedge clk);
      reset_left = 16;
      wait_cycles(2);
    endtask

    static task check_cleared(int s);
      void'(cfg_read(s, 0, family[between(0, 7)]));
      void'(cfg_read(s, 0, family[1]));
      void'(cfg_read(s, 2, between(0, 1)));
      void'(cfg_read(s, 4, between(0, children - 1)));
      void'(cfg_read(8, 0, 0));
      void'(cfg_read(8, 0, 1));
      void'(cfg_read(8, 1, 8 * s + between(0, 7)));
    endtask

    static task run_reset();
      start();
      for (int round = 0; round < 18; round++) begin
        int s = round % PIPES;
        void'(cfg_write(s, 0, family[0], random_child()));
        void'(cfg_write(s, 0, family[1], random_child()));
        void'(cfg_write(s, 2, 0, random_parent()));
        wait_config();
        traffic(60, 100);
        wait_cycles(30);
        if (round < 12) begin
          // reset at every stage of the descriptor sent next
          reset_when(cycle + 1 + round);
        end else begin
          // reset at every word of a request, in the ring and with the response held
          int position = round - 12;
          out_ready_load = position == 5 ? 0 : 100;
          void'(cfg_write(s, 0, family[0], random_child()));
          if (position < 3) begin
            while (word_index < position || to_send.size() == 0) @(posedge clk);
            reset_when(cycle + 1);
          end else begin
            while (outstanding.size() == 0) @(posedge clk);
            wait_cycles(position == 3 ? 1 : (position == 4 ? 6 : 25));
            reset_when(cycle + 1);
          end
          cfg_load = 100;
          out_ready_load = 100;
        end

        // accesses offered during the init sweep and in the first cycle after ready rises
        for (int p = 0; p < PIPES; p++) begin
          pending[p].delete();
          send(p, family[between(0, 7)], random_length(), random_color());
        end
        to_send.delete();
        word_index = 0;
        if (round % 2 == 0) void'(cfg_write(s, 0, family[1], random_child()));
        else void'(cfg_read(s, 0, family[1]));
        start();
        check_cleared(s);
        wait_idle();
      end
    endtask

    static function void track(int p, int child);
      tracked_child[p] = child;
      tracked_time[p].delete();
      tracked_green[p].delete();
      tracked_denied[p].delete();
    endfunction

    static function void check_rate(int p, real bytes_a_tick);
      int first = -1;
      int last = -1;
      int opening = 0;
      int closing = 0;
      longint span;
      real green, expected;
      for (int i = 0; i < tracked_denied[p].size(); i++)
        if (tracked_denied[p][i]) begin
          if (first < 0) first = i;
          last = i;
        end
      if (first < 0 || tracked_time[p][last] == tracked_time[p][first]) begin
        fail($sformatf("pipe %0d: child %0d never held back by its rate", p, tracked_child[p]));
        return;
      end
      for (int i = 0; i < tracked_time[p].size(); i++) begin
        if (tracked_time[p][i] <= tracked_time[p][first]) opening = i;
        if (tracked_time[p][i] <= tracked_time[p][last]) closing = i;
      end
      span = tracked_time[p][last] - tracked_time[p][first];
      green = real'(tracked_green[p][closing] - tracked_green[p][opening]);
      expected = bytes_a_tick * real'(span);
      $display("pipe %0d: child %0d green %0.0f bytes in %0d ticks, rate gives %0.0f (%0.3f%%)", p,
               tracked_child[p], green, span, expected, 100.0 * (green - expected) / expected);
      if (green < 0.99 * expected || green > 1.01 * expected)
        fail($sformatf("pipe %0d: green bytes %0.0f against %0.0f", p, green, expected));
    endfunction

    static task run_rates();
      start();
      // 600 Gb/s is 250 units of 2^15 base units a tick, 32,000 bytes
      for (int s = 0; s < PIPES; s++) begin
        void'(cfg_write(s, 0, 0, child_word(field(250, 15), field(255, 15),
                                            s < 4 ? field(130, 1) : field(150, 1), field(255, 4),
                                            field(0, 0), 4'b0000)));
        // 10 Mb/s is 136 base units a tick
        void'(cfg_write(s, 0, 1, child_word(field(136, 0), field(255, 4), field(255, 10),
                                            field(255, 15), field(0, 0), 4'b0000)));
      end
      wait_config();

      // 448-byte frames at 160 M frames/s on pipes 0 to 3, back to back on 4 to 7
      for (int p = 0; p < PIPES; p++) begin
        track(p, 0);
        for (int i = 0; i < (p < 4 ? 690 : 810); i++)
          send(p, 0, 448, 2'd0, p < 4 ? cycle + 7 * i : 0);
      end
      set_loads(100);
      wait_pipes();
      for (int p = 0; p < PIPES; p++) begin
        if (p < 4) begin
          $display("pipe %0d: %0d of %0d frames green", p, green_frames[p][0],
                   green_frames[p][0] + other_frames[p][0]);
          if (other_frames[p][0] * 100 > green_frames[p][0])
            fail($sformatf("pipe %0d: %0d frames below the rate not green", p, other_frames[p][0]));
        end else check_rate(p, 32000.0);
      end

      // the slow child at steady load, time moved on 1,500 ticks at a time
      for (int p = 0; p < PIPES; p++) track(p, 1);
      set_time(480, int'(tick) + 100);
      for (int step = 0; step < 25; step++) begin
        for (int p = 0; p < PIPES; p++) repeat (20) send(p, 1, 64, 2'd0);
        wait_pipes();
        write_value(8, 0, 1, 64'(tick + 1500));
      end
      for (int p = 0; p < PIPES; p++) repeat (20) send(p, 1, 64, 2'd0);
      wait_pipes();
      for (int p = 0; p < PIPES; p++) check_rate(p, 136.0 / 256.0);
    endtask

    static task run_random();
      start();
      for (int s = 0; s < PIPES; s++) begin
        for (int i = 0; i < 6; i++) void'(cfg_write(s, 0, between(0, 15), random_child()));
        void'(cfg_write(s, 2, between(0, 3), random_parent()));
        void'(cfg_write(s, 4, between(0, 15), between(0, 3)));
      end
      wait_config();
      for (int round = 0; round < 6; round++) begin
        out_ready_load = between(30, 100);
        cfg_load = between(30, 100);
        for (int p = 0; p < PIPES; p++) begin
          load[p] = between(10, 100);
          for (int i = 0; i < 250; i++)
            send(p, chance(80) ? between(0, 15) : between(0, children - 1), random_length(),
                 random_color());
        end
        for (int i = 0; i < 25; i++) begin
          int s = between(0, 7);
          case (between(0, 7))
            0: void'(cfg_write(s, 0, between(0, 15), random_child()));
            1: void'(cfg_write(s, 2, between(0, 3), random_parent()));
            2: void'(cfg_write(s, 4, between(0, 15), between(0, 3)));
            3: void'(cfg_read(s, between(0, 5), between(0, 15)));
            6: void'(cfg_read(between(8, 15), between(0, 2), between(0, 2)));
            4: void'(cfg_read(8, 1, between(0, 63)));
            5: void'(cfg_write(8, 1, between(0, 63), {random_word(), random_word()}));
            default: begin
              bit [1:0] opcode = 2'(random_word());
              int words = between(1, 4);
              if (opcode == 2'd1 && words == 3) words = 2;
              void'(packet(opcode, between(0, 15), between(0, 4), between(0, 15),
                           {random_word(), random_word()}, words));
            end
          endcase
          wait_cycles(between(0, 30));
        end
        if (round == 3) begin
          reset_left = 16;
          wait_cycles(2);
          start();
          for (int s = 0; s < PIPES; s++) void'(cfg_write(s, 0, between(0, 15), random_child()));
        end
        wait_idle();
      end
    endtask
    // balances refilled to the current tick, as the first open order of the slice has them
    static function longint expected_balance(int s, int child);
      slice_model model = models[s][0];
      bit [63:0] word = model.child_config[child];
      return refill(model.balance[child], model.child_stamp[child], model.child_full[child],
                    unbounded_at[cycle], longint'(word[63:56]), field_size(word[39:28]));
    endfunction

    static function longint expected_pool(int s, int parent);
      slice_model model = models[s][0];
      bit [27:0] word = model.parent_config[parent];
      return refill(model.pool[parent], model.parent_stamp[parent], model.parent_full[parent],
                    unbounded_at[cycle], longint'(word[27:20]), field_size(word[15:4]));
    endfunction

    static function int bytes_below(longint units, int margin);
      longint length = units / 256 - margin;
      if (length < 0) return 0;
      return length > 16383 ? 16383 : int'(length);
    endfunction

    // frames sized from the model so that one boundary more or less turns a verdict. The first
    // leaves 40 bytes of committed tokens, the second borrows all but 40 bytes of the pool
    // (children 0 to 127 only), and the last needs 120 bytes. Every slice is probed at once.
    static task probe_ages();
      longint left [MOST_CHILDREN];
      wait_pipes();
      for (int s = 0; s < PIPES; s++) begin
        for (int c = 0; c < children; c++) begin
          int length = bytes_below(expected_balance(s, c), 40);
          left[c] = expected_balance(s, c) - 256 * longint'(length);
          send(s, c, length, 2'd0);
        end
        for (int c = 0; c < PARENTS; c++) begin
          int length = bytes_below((left[c] > 0 ? left[c] : 0) + expected_pool(s, c), 40);
          send(s, c, length, 2'd0);
        end
        for (int c = 0; c < children; c++) send(s, c, 120, 2'd0);
      end
      set_loads(100);
      wait_pipes();
    endtask

    static task cross_boundaries(int count);
      for (int i = 0; i < count; i++) begin
        set_time(2, 16'hFFF0);
        while (tick_at[cycle][15]) @(posedge clk);
        wait_cycles(40);
      end
    endtask

    static function longint balance_at(int s, int child, longint when);
      slice_model model = models[s][0];
      bit [63:0] word = model.child_config[child];
      return refill(model.balance[child], model.child_stamp[child], model.child_full[child], when,
                    longint'(word[63:56]), field_size(word[39:28]));
    endfunction

    // with one tick a cycle each refresh stamps the cycle in which it issued. The stamp of the
    // child that the sweep has just passed places the sweep, which takes one child every two
    // idle cycles, so a descriptor can be placed behind the refresh of a child ahead of it. The
    // frame after it needs one byte more than the model leaves, and a lost debit or a doubled
    // refill turns it green.
    static task follow_refresh(int s, int trials);
      bit [63:0] word;
      int scout = 0;
      for (int trial = 0; trial < trials; trial++) begin
        longint now, stamp, refreshed, target, when, first, second;
        int child;
        read_value(s, 1, scout, word);
        now = unbounded_at[cycle];
        stamp = now - ((now - longint'(word[15:0])) & 65535);
        // the sweep takes a child every two idle cycles, and this slice is nearly idle
        if (now - stamp > 4 * children)
          fail($sformatf("child %0d of slice %0d last written %0d cycles ago on a nearly idle slice",
                         scout, s, now - stamp));
        child = int'((scout + (now - stamp) / 2 + 24) % children);
        // children that borrow can hold a negative balance, so only the others are placed
        if (child < PARENTS) child += PARENTS;
        // every third trial takes the next child mapped to another parent than the one that its
        // refresh writes, so that only the child comparison holds the refresh
        if (trial % 3 == 1)
          for (int i = 0; i < children && models[s][0].parent_map[child] == 7'(child % PARENTS); i++)
            child = child + 1 < children ? child + 1 : PARENTS;
        refreshed = stamp + 2 * longint'((child - scout + children) % children);

        // every third trial puts a child of another index, one bit away, beside the refresh.
        // The refresh must still be stored, after that of a child three places before it.
        if (trial % 3 == 2) begin
          bit [63:0] earlier_word, later_word;
          longint earlier, later;
          int other = child ^ (1 << between(0, $clog2(children) - 1));
          int neighbour = (child + children - 3) % children;
          if (other >= children) other = child ^ 1;
          send(s, other, between(0, 200), 2'd0, cycle + (refreshed + between(-1, 6) - now) - 3);
          while (unbounded_at[cycle] < refreshed + 24) @(posedge clk);
          read_value(s, 1, neighbour, earlier_word);
          earlier = unbounded_at[cycle] - ((unbounded_at[cycle] - longint'(earlier_word[15:0])) & 65535);
          read_value(s, 1, child, later_word);
          later = unbounded_at[cycle] - ((unbounded_at[cycle] - longint'(later_word[15:0])) & 65535);
          if (earlier >= stamp && later < earlier)
            fail($sformatf("slice %0d: child %0d last written at tick %0d, before child %0d at %0d",
                           s, child, later, neighbour, earlier));
          scout = (child + children - 1) % children;
          continue;
        end

        target = refreshed + between(-6, 14);
        when = cycle + (target - now) - 3;
        first = bytes_below(balance_at(s, child, target), 2);
        second = (balance_at(s, child, target + 30) - 256 * first) / 256 + 1;
        if (second < 1) second = 1;
        send(s, child, int'(first), 2'd0, when);
        send(s, child, int'(second), 2'd0, when + 30);
        pending[s].sort() with (item.not_before);
        while (unbounded_at[cycle] < refreshed + 12) @(posedge clk);
        scout = (child + children - 1) % children;
      end
      wait_pipes();
    endtask

    static task run_ages();
      watchdog = 200000 + 320 * children;
      start();
      for (int c = 0; c < children; c++)
        for (int s = 0; s < PIPES; s++)
          void'(cfg_write(s, 0, c, child_word(field(4, 0), field(255, 15), field(255, 13), field(255, 15),
                                              c < PARENTS ? field(255, 15) : field(0, 0), 4'b0000)));
      // a pool of 430,080 units at one unit a tick fills from empty within seven boundaries but
      // not within six, so an entry at age 7 is full in the model as well
      for (int p = 0; p < PARENTS; p++)
        for (int s = 0; s < PIPES; s++)
          void'(cfg_write(s, 2, p, parent_word(field(1, 0), field(210, 11))));
      wait_config();
      write_value(8, 0, 0, 64'd480);
      probe_ages();

      // one boundary, probed at once and after a refresh sweep
      cross_boundaries(1);
      probe_ages();
      cross_boundaries(1);
      wait_cycles(1200);
      probe_ages();

      // two and three boundaries close together, which force a sweep
      cross_boundaries(2);
      probe_ages();
      cross_boundaries(3);
      probe_ages();

      // seven boundaries a sweep apart with nothing sent, so the idle sweep alone keeps every
      // entry exact, whatever the queues held last
      for (int i = 0; i < 7; i++) begin
        cross_boundaries(1);
        wait_cycles(2 * children + 100);
      end
      probe_ages();

      // a full load of distinct children through a forced sweep and well past its end. Two more
      // boundaries, written once that sweep has ended, force a second one. The load leaves the
      // idle sweep no slot, so the second starts from child 0 and meets the load all the way.
      cross_boundaries(2);
      for (int p = 0; p < PIPES; p++)
        for (int i = 0; i < 4 * children + 1000; i++)
          send(p, PARENTS + i % (children - PARENTS), between(0, 64), 2'd0);
      wait_cycles(2 * children + 300);
      begin
        longint first = boundaries;
        void'(cfg_write(8, 0, 1, 64'hFFFF));
        void'(cfg_write(8, 0, 1, 64'hFFFF));
        wait_config();
        wait_cycles(4);
        if (boundaries - first != 2)
          fail($sformatf("two tick counter writes under load gave %0d boundaries", boundaries - first));
      end
      wait_pipes();
      for (int s = 0; s < PIPES; s++) begin
        void'(cfg_read(s, 1, between(0, children - 1)));
        void'(cfg_read(s, 3, between(0, PARENTS - 1)));
      end
      wait_config();

      // descriptors right behind the refresh of their child, on every slice at once, some of
      // them of children whose parent is not the one that the refresh takes
      for (int c = PARENTS; c < children; c += 12)
        for (int s = 0; s < PIPES; s++) void'(cfg_write(s, 4, c, (c + 64) % PARENTS));
      wait_config();
      set_time(1, int'(tick) + 16);
      wait_cycles(2 * children + 200);
      for (int s = 0; s < PIPES; s++)
        fork
          automatic int slice = s;
          follow_refresh(slice, 160);
        join_none
      wait fork;

      // ages 5 to 8 after bursts of boundaries far faster than a sweep. Children 0 to 127 refill
      // to their zero burst within a boundary, so their pools alone decide, and each probe leaves
      // 40 bytes in every pool.
      for (int c = 0; c < PARENTS; c++)
        for (int s = 0; s < PIPES; s++)
          void'(cfg_write(s, 0, c, child_word(field(255, 0), field(255, 15), field(0, 0), field(255, 15),
                                              field(255, 15), 4'b0000)));
      wait_config();
      set_time(2, 16'hFFFF);
      probe_pools();
      for (int count = 5; count <= 8; count++) begin
        rapid_boundaries(count);
        probe_pools();
      end
    endtask

    // every pool borrowed down to 40 bytes by its child, then a frame of 120 bytes, all slices at once
    static task probe_pools();
      wait_pipes();
      for (int s = 0; s < PIPES; s++) begin
        for (int c = 0; c < PARENTS; c++) begin
          longint own = expected_balance(s, c);
          send(s, c, bytes_below((own > 0 ? own : 0) + expected_pool(s, c), 40), 2'd0);
        end
        for (int c = 0; c < PARENTS; c++) send(s, c, 120, 2'd0);
      end
      set_loads(100);
      wait_pipes();
    endtask

    // the tick counter written to 0xFFFF back to back, at two cycles a tick, so that every write
    // is a boundary and the next one follows within a few cycles
    static task rapid_boundaries(int count);
      longint first = boundaries;
      wait_pipes();
      for (int i = 0; i < count; i++) void'(cfg_write(8, 0, 1, 64'hFFFF));
      wait_config();
      wait_cycles(4);
      if (boundaries - first != count)
        fail($sformatf("%0d tick counter writes gave %0d boundaries", count, boundaries - first));
    endtask
  endclass

  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", half)) half = 0.889;
    half = half / 2.0;
    forever #(half) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 12;
    if (!$value$plusargs("children=%d", children)) children = 512;
    if (!$value$plusargs("refresh_slack=%d", hold_slack)) hold_slack = 0;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = NEVER;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = trace_from + 200;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    void'(random_word());
    cycle = -1;
    errors = 0;
    watchdog = 40000;
    reset_left = 20;
    in_reset = 0;
    waiting_ready = 0;
    reset_start = -100;
    release_cycle = -100;
    ready_rise = -100;
    ignore_until = 8;
    word_index = 0;
    response_open = 0;
    hold_ready_from = NEVER;
    out_valid_before = 0;
    out_moved_before = 0;
    out_data_before = '0;
    out_last_before = 0;
    cfg_load = 100;
    out_ready_load = 100;
    next_tag = 1;
    tick_cycles = 480;
    divider = 0;
    tick = 0;
    boundaries = 0;
    base_running = 0;
    tick_uncertain = 0;
    tick_cycles_written = 0;
    tick_written = 0;
    window_from = NEVER;
    window_to = NEVER;
    latency_from = NEVER;
    latency_to = NEVER;
    latency_max = 0;
    clear_pipe = -1;
    clear_counter = -1;
    clear_cycle = NEVER;
    wrap_pipe = -1;
    wrap_counter = -1;
    yellow_dropped = 0;
    red_dropped = 0;
    drops_reported = 0;
    for (int p = 0; p < PIPES; p++) begin
      counters[p] = new();
      load[p] = 100;
      ready_before[p] = 0;
      expect_ready[p] = 0;
      verdicts_seen[p] = 0;
      window_count[p] = 0;
      tracked_child[p] = -1;
      ready_low_cycles[p] = 0;
      logging[p] = 0;
      foreach (landed[p][k]) landed[p][k] = 0;
      for (int c = 0; c < MOST_CHILDREN; c++) begin
        green_frames[p][c] = 0;
        other_frames[p][c] = 0;
      end
    end
    reset_models();
    rst_n = 1'b0;
    desc_valid = '0;
    desc_child = '0;
    desc_length = '0;
    desc_color = '0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_in_last = 1'b0;
    cfg_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": sequences::run_workload();
      "contention": sequences::run_contention();
      "config": sequences::run_config();
      "borrow": sequences::run_borrow();
      "timebase": sequences::run_timebase();
      "read_clear": sequences::run_read_clear();
      "backpressure": sequences::run_backpressure();
      "packets": sequences::run_packets();
      "reset": sequences::run_reset();
      "rates": sequences::run_rates();
      "random": sequences::run_random();
      "ages": sequences::run_ages();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    sequences::finish();
  end

endmodule
