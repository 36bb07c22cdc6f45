`timescale 1ns / 1ps

// Directed cases of yellow_drop at the slice's ports. Only ports are used, so
// the same testbench runs on the patched RTL and on the metal-only netlist.
module metal_slice_tb;
  import policer_pkg::*;

  localparam logic [1:0] PRECOLOR_YELLOW = 2'd1;
  localparam int WATCHDOG = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic [CHILD_BITS-1:0] desc_child = '0;
  logic [LENGTH_BITS-1:0] desc_length = '0;
  logic [1:0] desc_color = '0;
  logic desc_ready;
  logic init_done;
  logic verdict_valid;
  logic [1:0] verdict_color;
  logic [1:0] verdict_action;
  logic [LENGTH_BITS-1:0] verdict_length;
  logic ring_in_valid = 1'b0;
  logic [1:0] ring_in_opcode = '0;
  logic [3:0] ring_in_table = '0;
  logic [15:0] ring_in_index = '0;
  logic [63:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_kind;
  logic [63:0] ring_out_data;
  logic ring_out_error;
  logic [3:0] scan_out;

  policer_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(3'd0),
    .desc_valid(desc_valid),
    .desc_child(desc_child),
    .desc_length(desc_length),
    .desc_color(desc_color),
    .desc_ready(desc_ready),
    .init_done(init_done),
    .verdict_valid(verdict_valid),
    .verdict_color(verdict_color),
    .verdict_action(verdict_action),
    .verdict_length(verdict_length),
    .ring_in_valid(ring_in_valid),
    .ring_in_kind(1'b0),
    .ring_in_opcode(ring_in_opcode),
    .ring_in_slice(4'd0),
    .ring_in_table(ring_in_table),
    .ring_in_index(ring_in_index),
    .ring_in_data(ring_in_data),
    .ring_in_error(1'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_kind(ring_out_kind),
    .ring_out_opcode(),
    .ring_out_slice(),
    .ring_out_table(),
    .ring_out_index(),
    .ring_out_data(ring_out_data),
    .ring_out_error(ring_out_error),
    .time_now(16'd0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  // results
  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int errors = 0;

  task automatic verdict(string name, bit ok, string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  function automatic void error(string message);
    errors++;
    if (errors <= 20) $display("cycle %0d: %s", cycle, message);
  endfunction

  // random source
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // child configuration word
  function automatic logic [11:0] field(int mantissa, int exponent);
    return {8'(mantissa), 4'(exponent)};
  endfunction

  function automatic logic [63:0] child_word(logic [11:0] committed_rate, logic [11:0] peak_rate,
                                             logic [11:0] committed_burst, logic [11:0] peak_burst,
                                             logic [11:0] limit, logic [3:0] flags);
    return {committed_rate, peak_rate, committed_burst, peak_burst, limit, flags};
  endfunction

  // action by color and flags (color_aware, red_mark, yellow_drop)
  function automatic logic [1:0] rule(logic [1:0] color, logic [2:0] flags);
    if (color == COLOR_GREEN) return ACTION_PASS;
    if (color == COLOR_YELLOW) return flags[2] ? ACTION_DROP : ACTION_MARK;
    return flags[1] && !flags[2] ? ACTION_MARK : ACTION_DROP;
  endfunction

  // descriptors in flight, checked in order against their verdicts
  typedef struct {
    int child;
    logic [LENGTH_BITS-1:0] length;
    logic [1:0] precolor;
    int group;
    logic [1:0] color;
    logic [1:0] action;
    int sent;
    int seen;
    logic [1:0] seen_color;
    logic [1:0] seen_action;
  } entry_t;

  entry_t waiting[$];
  entry_t in_flight[$];
  entry_t done[$];
  int stray_verdicts = 0;

  task automatic send(int child, int length, logic [1:0] precolor, int group, logic [1:0] color, logic [1:0] action);
    entry_t entry;
    entry.child = child;
    entry.length = LENGTH_BITS'(length);
    entry.precolor = precolor;
    entry.group = group;
    entry.color = color;
    entry.action = action;
    waiting.push_back(entry);
  endtask

  // The monitors run a little after the falling edge, so that they see what
  // the tasks drove at that edge in every simulator.
  always @(negedge clk) begin
    #0.1;
    cycle++;
    if (verdict_valid === 1'b1) begin
      if (in_flight.size() == 0) begin
        stray_verdicts++;
        error($sformatf("verdict %0d/%0d with no descriptor in flight", verdict_color, verdict_action));
      end else begin
        entry_t entry;
        entry = in_flight.pop_front();
        entry.seen = cycle;
        entry.seen_color = verdict_color;
        entry.seen_action = verdict_action;
        if (verdict_length !== entry.length) begin
          error($sformatf("child %0d: verdict length %0d, sent %0d", entry.child, verdict_length, entry.length));
        end
        done.push_back(entry);
      end
    end else if (verdict_valid !== 1'b0 && rst_n) begin
      error($sformatf("verdict_valid is %b", verdict_valid));
    end
    if (rst_n && desc_ready === 1'b1 && waiting.size() != 0) begin
      entry_t entry;
      entry = waiting.pop_front();
      entry.sent = cycle;
      desc_valid <= 1'b1;
      desc_child <= CHILD_BITS'(entry.child);
      desc_length <= entry.length;
      desc_color <= entry.precolor;
      in_flight.push_back(entry);
    end else begin
      desc_valid <= 1'b0;
    end
  end

  // ring requests, one at a time
  int responses = 0;
  int response_cycle = 0;
  logic [63:0] response_data;
  logic response_error;

  always @(negedge clk) begin
    #0.1;
    if (ring_out_valid === 1'b1 && ring_out_kind === 1'b1) begin
      responses++;
      response_cycle = cycle;
      response_data = ring_out_data;
      response_error = ring_out_error;
    end
  end

  task automatic ring_request(logic [1:0] opcode, logic [3:0] table_id, int index, logic [63:0] data);
    @(negedge clk);
    ring_in_valid <= 1'b1;
    ring_in_opcode <= opcode;
    ring_in_table <= table_id;
    ring_in_index <= 16'(index);
    ring_in_data <= data;
    @(negedge clk);
    ring_in_valid <= 1'b0;
  endtask

  task automatic ring_access(logic [1:0] opcode, int index, logic [63:0] data, output logic [63:0] read);
    int seen;
    int waited;
    seen = responses;
    ring_request(opcode, TABLE_CHILD_CONFIG, index, data);
    waited = 0;
    while (responses == seen && waited < WATCHDOG) begin
      @(negedge clk);
      waited++;
    end
    if (responses == seen) error($sformatf("no response to a ring access of child %0d", index));
    else if (response_error) error($sformatf("ring access of child %0d answered with an error", index));
    read = response_data;
  endtask

  task automatic write_child(int child, logic [63:0] word);
    logic [63:0] unused;
    ring_access(OPCODE_WRITE, child, word, unused);
  endtask

  task automatic read_child(int child, output logic [63:0] word);
    ring_access(OPCODE_READ, child, 64'd0, word);
  endtask

  task automatic wait_verdicts();
    int waited;
    waited = 0;
    while ((waiting.size() != 0 || in_flight.size() != 0) && waited < WATCHDOG) begin
      @(negedge clk);
      waited++;
    end
    if (waiting.size() != 0 || in_flight.size() != 0)
      error($sformatf("%0d descriptors still wait for a verdict", waiting.size() + in_flight.size()));
    repeat (4) @(negedge clk);
  endtask

  task automatic reset_slice(int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic wait_init();
    int waited;
    waited = 0;
    while (init_done !== 1'b1 && waited < WATCHDOG) begin
      @(negedge clk);
      waited++;
    end
    if (init_done !== 1'b1) error("init_done did not rise");
    while (desc_ready !== 1'b1 && waited < WATCHDOG) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Six 100-byte frames of a fresh child with a committed burst of two frames,
  // a peak burst of four and rates of one unit a tick, in a time base that
  // stands still: green, green, yellow, yellow, red, red for a color-blind child.
  function automatic logic [63:0] six_frame_word(logic [2:0] flags);
    return child_word(field(1, 0), field(1, 0), field(200, 8), field(200, 9), field(0, 0),
                      {1'(random_word()), flags});
  endfunction

  function automatic logic [1:0] six_frame_color(logic [2:0] flags, logic [1:0] precolor, int frame);
    if (flags[0] && precolor[1]) return COLOR_RED;
    if (flags[0] && precolor == PRECOLOR_YELLOW) return frame < 4 ? COLOR_YELLOW : COLOR_RED;
    return frame < 2 ? COLOR_GREEN : frame < 4 ? COLOR_YELLOW : COLOR_RED;
  endfunction

  function automatic int check_exact(int group);
    int mismatches;
    mismatches = 0;
    foreach (done[i]) begin
      if (done[i].group != group) continue;
      if (done[i].seen_color !== done[i].color || done[i].seen_action !== done[i].action) begin
        mismatches++;
        error($sformatf("child %0d precolor %0d: verdict %0d/%0d, the rule gives %0d/%0d", done[i].child,
                        done[i].precolor, done[i].seen_color, done[i].seen_action, done[i].color, done[i].action));
      end
    end
    return mismatches;
  endfunction

  // every combination of color_aware, red_mark and yellow_drop, with bit 3 at
  // random, on one child of each bank, for each precolor
  localparam int FLAG_GROUP = 100;

  task automatic flags_and_precolors();
    int mismatches;
    int red_forwarded;
    int counted[2][4][4];
    int total;
    total = 0;
    mismatches = 0;
    red_forwarded = 0;
    foreach (counted[kind, precolor, value]) counted[kind][precolor][value] = 0;
    for (int precolor = 0; precolor < 4; precolor++) begin
      for (int flags = 0; flags < 8; flags++)
        for (int bank = 0; bank < CHILD_BANKS; bank++)
          write_child(128 * bank + 40 + flags, six_frame_word(3'(flags)));
      for (int frame = 0; frame < 6; frame++)
        for (int flags = 0; flags < 8; flags++)
          for (int bank = 0; bank < CHILD_BANKS; bank++) begin
            logic [1:0] color;
            color = six_frame_color(3'(flags), 2'(precolor), frame);
            send(128 * bank + 40 + flags, 100, 2'(precolor), FLAG_GROUP + precolor, color, rule(color, 3'(flags)));
          end
      wait_verdicts();
      mismatches += check_exact(FLAG_GROUP + precolor);
      foreach (done[i]) begin
        if (done[i].group != FLAG_GROUP + precolor) continue;
        total++;
        counted[0][precolor][done[i].seen_color]++;
        counted[1][precolor][done[i].seen_action]++;
        if ((done[i].child % 128 - 40) >= 4 && done[i].seen_color == COLOR_RED && done[i].seen_action != ACTION_DROP)
          red_forwarded++;
      end
    end
    for (int precolor = 0; precolor < 4; precolor++) begin
      int expected[2][4];
      foreach (expected[kind, value]) expected[kind][value] = 0;
      for (int flags = 0; flags < 8; flags++)
        for (int frame = 0; frame < 6; frame++) begin
          logic [1:0] color;
          color = six_frame_color(3'(flags), 2'(precolor), frame);
          expected[0][color] += CHILD_BANKS;
          expected[1][rule(color, 3'(flags))] += CHILD_BANKS;
        end
      $display("precolor %0d: green %0d, yellow %0d, red %0d; pass %0d, mark %0d, drop %0d (rule %0d, %0d, %0d; %0d, %0d, %0d)",
               precolor, counted[0][precolor][0], counted[0][precolor][1], counted[0][precolor][2],
               counted[1][precolor][0], counted[1][precolor][1], counted[1][precolor][2],
               expected[0][0], expected[0][1], expected[0][2], expected[1][0], expected[1][1], expected[1][2]);
      for (int kind = 0; kind < 2; kind++)
        for (int value = 0; value < 4; value++)
          if (counted[kind][precolor][value] != expected[kind][value]) mismatches++;
    end
    verdict("flags_and_precolors", mismatches == 0 && total == 4 * 8 * 6 * CHILD_BANKS,
            $sformatf("%0d verdicts on %0d children, %0d differ from the rule", total, 8 * CHILD_BANKS, mismatches));
    verdict("red_never_forwarded", red_forwarded == 0 && total > 0,
            $sformatf("%0d red verdicts of yellow_drop children marked or passed", red_forwarded));
  endtask

  // Word A (color_aware, red_mark, yellow_drop) makes a yellow frame yellow and
  // dropped; word B (all flags 0) makes it green and passed. A bit taken from
  // the other word than the color shows as a yellow frame marked.
  localparam int ORDER_GROUP = 200;
  localparam int ORDER_FRAMES = 40;

  function automatic logic [63:0] order_word(bit word_a);
    return child_word(field(255, 0), field(255, 0), field(255, 15), field(255, 15), field(0, 0),
                      word_a ? 4'b0111 : 4'b0000);
  endfunction

  int write_sent;
  int write_answered;
  int failed_orders = 0;

  task automatic switch_word(int child, bit from_a, int ahead, int group, output int in_flight_at_write,
                             output int behind);
    int old_count;
    int new_count;
    int bad;
    int switches;
    bit seen_new;
    write_child(child, order_word(from_a));
    for (int frame = 0; frame < ORDER_FRAMES; frame++)
      send(child, 64, PRECOLOR_YELLOW, group, COLOR_YELLOW, ACTION_DROP);
    while (ORDER_FRAMES - waiting.size() < ahead) @(negedge clk);
    write_sent = cycle;
    write_child(child, order_word(!from_a));
    write_answered = cycle;
    wait_verdicts();

    old_count = 0;
    new_count = 0;
    bad = 0;
    switches = 0;
    seen_new = 0;
    in_flight_at_write = 0;
    behind = 0;
    foreach (done[i]) begin
      bit is_a;
      bit is_b;
      bit is_new;
      if (done[i].group != group) continue;
      is_a = done[i].seen_color == COLOR_YELLOW && done[i].seen_action == ACTION_DROP;
      is_b = done[i].seen_color == COLOR_GREEN && done[i].seen_action == ACTION_PASS;
      if (!is_a && !is_b) begin
        bad++;
        error($sformatf("child %0d: verdict %0d/%0d, neither word's (sent %0d, write at %0d)", child,
                        done[i].seen_color, done[i].seen_action, done[i].sent, write_sent));
        continue;
      end
      is_new = from_a ? is_b : is_a;
      if (is_new && !seen_new) switches++;
      if (!is_new && seen_new) begin
        bad++;
        error($sformatf("child %0d: old word after the new one (sent %0d)", child, done[i].sent));
      end
      seen_new |= is_new;
      if (is_new) new_count++;
      else old_count++;
      if (done[i].sent > write_answered && !is_new) begin
        bad++;
        error($sformatf("child %0d: sent at %0d after the write was answered at %0d, but old word", child,
                        done[i].sent, write_answered));
      end
      if (done[i].seen < write_sent && is_new) begin
        bad++;
        error($sformatf("child %0d: verdict at %0d before the write at %0d, but new word", child, done[i].seen,
                        write_sent));
      end
      if (done[i].sent <= write_sent && done[i].seen > write_sent && !is_new) in_flight_at_write++;
      if (done[i].sent > write_sent && is_new) behind++;
    end
    if (bad != 0 || switches != 1)
      error($sformatf("child %0d ahead %0d: %0d old and %0d new verdicts, %0d switches, %0d faults", child, ahead,
                      old_count, new_count, switches, bad));
    $display("order %s child %0d ahead %2d: %2d old, %2d new, %2d in flight at the write, %2d behind it",
             from_a ? "A>B" : "B>A", child, ahead, old_count, new_count, in_flight_at_write, behind);
    if (bad != 0 || switches != 1) failed_orders++;
  endtask

  task automatic write_beside_descriptors();
    int group;
    int in_flight_total;
    int behind_total;
    group = ORDER_GROUP;
    in_flight_total = 0;
    behind_total = 0;
    for (int ahead = 1; ahead <= 13; ahead += 3)
      for (int from_a = 0; from_a < 2; from_a++) begin
        int in_flight_at_write;
        int behind;
        switch_word(128 * ((ahead / 3) % CHILD_BANKS) + 77, from_a != 0, ahead, group, in_flight_at_write, behind);
        in_flight_total += in_flight_at_write;
        behind_total += behind;
        group++;
      end
    verdict("write_beside_descriptors", failed_orders == 0 && in_flight_total > 0 && behind_total > 0,
            $sformatf("%0d switches of the word, %0d fail; %0d descriptors in flight at a write, %0d behind one",
                      group - ORDER_GROUP, failed_orders, in_flight_total, behind_total));
  endtask

  // every word read back as 0 after the init sweep, from words with every bit set
  task automatic init_sweep();
    logic [63:0] word;
    int set_before;
    int nonzero;
    int bit_two;
    int picks[4] = '{0, 5, 42, 127};
    set_before = 0;
    for (int bank = 0; bank < CHILD_BANKS; bank++)
      foreach (picks[i]) begin
        int child;
        child = 128 * bank + picks[i];
        write_child(child, '1);
        read_child(child, word);
        if (word == '1) set_before++;
        else error($sformatf("child %0d reads %h after a write of all ones", child, word));
      end
    reset_slice(16);
    wait_init();
    nonzero = 0;
    bit_two = 0;
    for (int child = 0; child < CHILDREN; child++) begin
      read_child(child, word);
      if (word !== 64'd0) begin
        nonzero++;
        if (word[2] !== 1'b0) bit_two++;
        error($sformatf("child %0d reads %h after the init sweep", child, word));
      end
    end
    verdict("init_sweep", set_before == 4 * CHILD_BANKS && nonzero == 0,
            $sformatf("%0d words of all ones before reset, %0d of %0d words not zero after it, %0d with yellow_drop",
                      set_before, nonzero, CHILDREN, bit_two));
  endtask

  // Reset falls while descriptors of a child with word A flow and a write of
  // word B is somewhere between the ring and S6. Verdicts that still leave
  // must be of one word, none may leave afterwards, and the first descriptors
  // after the sweep follow the words written then.
  localparam int RESET_GROUP = 300;
  localparam int RESET_WINDOW = 4;
  localparam int RESET_OFFSETS = 24;

  task automatic reset_in_access();
    int faults;
    int late_verdicts;
    int cut_verdicts;
    int discarded;
    int answered;
    int new_word_seen;
    int fresh_mismatches;
    logic [63:0] word;
    logic [2:0] fresh_flags[3] = '{3'b111, 3'b011, 3'b000};
    faults = 0;
    late_verdicts = 0;
    cut_verdicts = 0;
    discarded = 0;
    answered = 0;
    new_word_seen = 0;
    fresh_mismatches = 0;
    for (int offset = 0; offset < RESET_OFFSETS; offset++) begin
      int child;
      int verdicts_before;
      int responses_before;
      bit new_word;
      child = 128 * (offset % CHILD_BANKS) + 99;
      write_child(child, order_word(1));
      for (int frame = 0; frame < 30; frame++)
        send(child, 64, PRECOLOR_YELLOW, RESET_GROUP + offset, COLOR_YELLOW, ACTION_DROP);
      repeat (6) @(negedge clk);
      responses_before = responses;
      ring_request(OPCODE_WRITE, TABLE_CHILD_CONFIG, child, order_word(0));
      repeat (offset) @(negedge clk);
      rst_n <= 1'b0;
      @(negedge clk);
      if (responses != responses_before) answered++;
      verdicts_before = done.size();
      repeat (RESET_WINDOW) @(negedge clk);
      cut_verdicts += done.size() - verdicts_before;
      verdicts_before = done.size();
      waiting.delete();
      repeat (20) @(negedge clk);
      if (done.size() != verdicts_before) begin
        late_verdicts += done.size() - verdicts_before;
        error($sformatf("offset %0d: %0d verdicts after the reset window", offset, done.size() - verdicts_before));
      end
      discarded += in_flight.size();
      in_flight.delete();
      rst_n <= 1'b1;
      wait_init();
      repeat (4) @(negedge clk);
      late_verdicts += stray_verdicts;
      stray_verdicts = 0;

      new_word = 0;
      foreach (done[i]) begin
        if (done[i].group != RESET_GROUP + offset) continue;
        if (done[i].seen_color == COLOR_GREEN && done[i].seen_action == ACTION_PASS) new_word = 1;
        if (!(done[i].seen_color == COLOR_YELLOW && done[i].seen_action == ACTION_DROP) &&
            !(done[i].seen_color == COLOR_GREEN && done[i].seen_action == ACTION_PASS)) begin
          faults++;
          error($sformatf("offset %0d: verdict %0d/%0d at %0d, neither word's", offset, done[i].seen_color,
                          done[i].seen_action, done[i].seen));
        end
      end
      new_word_seen += new_word;

      // after the sweep the word is 0, and new words act from the first descriptor
      read_child(child, word);
      if (word !== 64'd0) begin
        faults++;
        error($sformatf("offset %0d: child %0d reads %h after the reset", offset, child, word));
      end
      foreach (fresh_flags[k]) begin
        logic [2:0] flags;
        flags = fresh_flags[k];
        write_child(child, order_word(0) | 64'(flags));
        for (int frame = 0; frame < 4; frame++)
          send(child, 64, PRECOLOR_YELLOW, RESET_GROUP + 50, flags[0] ? COLOR_YELLOW : COLOR_GREEN,
               rule(flags[0] ? COLOR_YELLOW : COLOR_GREEN, flags));
        wait_verdicts();
      end
    end
    fresh_mismatches = check_exact(RESET_GROUP + 50);
    verdict("reset_in_access", faults == 0 && late_verdicts == 0 && fresh_mismatches == 0 && discarded > 0,
            $sformatf("%0d resets, %0d with the write answered and %0d with its word seen before them; %0d verdicts in the first %0d cycles of reset, %0d later, %0d descriptors discarded; %0d faults; %0d of %0d later verdicts differ",
                      RESET_OFFSETS, answered, new_word_seen, cut_verdicts, RESET_WINDOW, late_verdicts, discarded,
                      faults, fresh_mismatches, 12 * RESET_OFFSETS));
  endtask

  // Index errors arise only when CHILDREN is not a power of two. They stay red
  // with action 3 beside children of every flag combination.
  localparam int INDEX_GROUP = 400;

  task automatic index_errors();
    int errors_sent;
    int mismatches;
    if (CHILDREN == 1 << CHILD_BITS) begin
      $display("index errors: none can be sent with %0d children and a %0d-bit child index", CHILDREN, CHILD_BITS);
      return;
    end
    errors_sent = 0;
    for (int flags = 0; flags < 8; flags++) write_child(128 * (CHILD_BANKS - 1) + 40 + flags, six_frame_word(3'(flags)));
    for (int frame = 0; frame < 6; frame++)
      for (int flags = 0; flags < 8; flags++) begin
        logic [1:0] color;
        int wrong;
        color = six_frame_color(3'(flags), 2'd0, frame);
        send(128 * (CHILD_BANKS - 1) + 40 + flags, 100, 2'd0, INDEX_GROUP, color, rule(color, 3'(flags)));
        wrong = CHILDREN + int'(random_word() % 64'((1 << CHILD_BITS) - CHILDREN));
        send(wrong, 100, 2'(frame % 4), INDEX_GROUP, COLOR_RED, ACTION_INDEX_ERROR);
        errors_sent++;
      end
    wait_verdicts();
    mismatches = check_exact(INDEX_GROUP);
    verdict("index_errors", mismatches == 0 && errors_sent == 48,
            $sformatf("%0d descriptors of children %0d and above between children of every flag combination, %0d verdicts differ",
                      errors_sent, CHILDREN, mismatches));
  endtask

  initial begin
    string only;
    if (!$value$plusargs("only=%s", only)) only = "";
    reset_slice(16);
    wait_init();
    if (only == "" || only == "flags") flags_and_precolors();
    if (only == "" || only == "index") index_errors();
    if (only == "" || only == "order") write_beside_descriptors();
    if (only == "" || only == "init") init_sweep();
    if (only == "" || only == "reset") reset_in_access();
    verdict("no_stray_verdicts", stray_verdicts == 0, $sformatf("%0d verdicts with no descriptor in flight", stray_verdicts));
    if (errors != 0) $display("%0d errors in all", errors);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("metal slice testbench failed");
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("metal slice testbench timed out");
    $finish;
  end

endmodule
