`timescale 1ns / 1ps

// Two slices take the same stimulus. The reference holds scan_en high, which
// opens every clock gate as the ungated clocks of release 1.1 did, and scan_en
// reaches nothing else in the RTL. Every output must match in every cycle.
module gating_slice_tb;
  import policer_pkg::*;

  localparam int TRAFFIC_CYCLES = 20000;
  localparam int RESETS = 9;
  localparam bit MAP_IN_SRAM = gating_totals::MAP_IN_SRAM;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic desc_valid = 1'b0;
  logic [CHILD_BITS-1:0] desc_child = '0;
  logic [LENGTH_BITS-1:0] desc_length = '0;
  logic [1:0] desc_color = '0;
  logic ring_in_valid = 1'b0;
  logic [1:0] ring_in_opcode = '0;
  logic [3:0] ring_in_table = '0;
  logic [15:0] ring_in_index = '0;
  logic [63:0] ring_in_data = '0;
  logic [15:0] time_now = '0;

  typedef struct packed {
    logic                   desc_ready;
    logic                   init_done;
    logic                   verdict_valid;
    logic [1:0]             verdict_color;
    logic [1:0]             verdict_action;
    logic [LENGTH_BITS-1:0] verdict_length;
    logic                   ring_out_valid;
    logic                   ring_out_kind;
    logic [1:0]             ring_out_opcode;
    logic [3:0]             ring_out_slice;
    logic [3:0]             ring_out_table;
    logic [15:0]            ring_out_index;
    logic [63:0]            ring_out_data;
    logic                   ring_out_error;
  } outputs_t;

  outputs_t gated_out;
  outputs_t open_out;

`define GATING_SLICE(name, scan) \
  policer_slice name ( \
    .clk(clk), .rst_n(rst_n), .slice_id(3'd0), \
    .desc_valid(desc_valid), .desc_child(desc_child), .desc_length(desc_length), .desc_color(desc_color), \
    .desc_ready(name``_out.desc_ready), .init_done(name``_out.init_done), \
    .verdict_valid(name``_out.verdict_valid), .verdict_color(name``_out.verdict_color), \
    .verdict_action(name``_out.verdict_action), .verdict_length(name``_out.verdict_length), \
    .ring_in_valid(ring_in_valid), .ring_in_kind(1'b0), .ring_in_opcode(ring_in_opcode), .ring_in_slice(4'd0), \
    .ring_in_table(ring_in_table), .ring_in_index(ring_in_index), .ring_in_data(ring_in_data), \
    .ring_in_error(1'b0), \
    .ring_out_valid(name``_out.ring_out_valid), .ring_out_kind(name``_out.ring_out_kind), \
    .ring_out_opcode(name``_out.ring_out_opcode), .ring_out_slice(name``_out.ring_out_slice), \
    .ring_out_table(name``_out.ring_out_table), .ring_out_index(name``_out.ring_out_index), \
    .ring_out_data(name``_out.ring_out_data), .ring_out_error(name``_out.ring_out_error), \
    .time_now(time_now), .scan_en(scan), .scan_in(4'd0), .scan_out() \
  );

  `GATING_SLICE(gated, scan_en)
  `GATING_SLICE(open, 1'b1)

`undef GATING_SLICE

  gating_report u_report ();

  always #0.5 clk = ~clk;

  // results
  int passed = 0;
  int failed = 0;
  longint cycle = 0;
  int mismatches = 0;

  task automatic verdict(string name, bit ok, string detail);
    if (ok) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (gated_out !== open_out) begin
      if (mismatches < 10) $display("cycle %0d: gated slice outputs %h, reference %h", cycle, gated_out, open_out);
      mismatches++;
    end
  end

  // random source
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // per bank: fill before reset, count nonzero words and differences after
  int nonzero_words = 0;
  int differing_words = 0;
  event fill_tables;
  event count_tables;

  for (genvar bank = 0; bank < CHILD_BANKS; bank++) begin : g_child_tables
    always @(fill_tables) begin
      for (int word = 0; word < 128; word++) begin
        logic [63:0] state_word;
        logic [63:0] config_word;
        state_word = random_word() | 64'd1;
        config_word = random_word() | 64'd1;
        gated.u_memory.g_child_bank[bank].u_state.u_macro.memory[word] = state_word;
        gated.u_memory.g_child_bank[bank].u_config.u_macro.memory[word] = config_word;
        open.u_memory.g_child_bank[bank].u_state.u_macro.memory[word] = state_word;
        open.u_memory.g_child_bank[bank].u_config.u_macro.memory[word] = config_word;
      end
    end
    always @(count_tables) begin
      for (int word = 0; word < 128; word++) begin
        if (gated.u_memory.g_child_bank[bank].u_state.u_macro.memory[word] != 0) nonzero_words++;
        if (gated.u_memory.g_child_bank[bank].u_config.u_macro.memory[word] != 0) nonzero_words++;
        if (gated.u_memory.g_child_bank[bank].u_state.u_macro.memory[word]
            != open.u_memory.g_child_bank[bank].u_state.u_macro.memory[word]) differing_words++;
        if (gated.u_memory.g_child_bank[bank].u_config.u_macro.memory[word]
            != open.u_memory.g_child_bank[bank].u_config.u_macro.memory[word]) differing_words++;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_parent_tables
    always @(fill_tables) begin
      for (int word = 0; word < 64; word++) begin
        logic [63:0] state_word;
        logic [27:0] config_word;
        state_word = random_word() | 64'd1;
        config_word = 28'(random_word()) | 28'd1;
        gated.u_memory.g_parent_bank[bank].u_state.u_macro.memory[word] = state_word;
        gated.u_memory.g_parent_bank[bank].u_config.u_macro.memory[word] = config_word;
        open.u_memory.g_parent_bank[bank].u_state.u_macro.memory[word] = state_word;
        open.u_memory.g_parent_bank[bank].u_config.u_macro.memory[word] = config_word;
      end
    end
    always @(count_tables) begin
      for (int word = 0; word < 64; word++) begin
        if (gated.u_memory.g_parent_bank[bank].u_state.u_macro.memory[word] != 0) nonzero_words++;
        if (gated.u_memory.g_parent_bank[bank].u_config.u_macro.memory[word] != 0) nonzero_words++;
        if (gated.u_memory.g_parent_bank[bank].u_state.u_macro.memory[word]
            != open.u_memory.g_parent_bank[bank].u_state.u_macro.memory[word]) differing_words++;
        if (gated.u_memory.g_parent_bank[bank].u_config.u_macro.memory[word]
            != open.u_memory.g_parent_bank[bank].u_config.u_macro.memory[word]) differing_words++;
      end
    end
  end

  // The sweep writes field k of map word w with parent {w[3:0], k}, and
  // leaves the unused top byte zero.
  int unswept_words = 0;
  int copy_words = 0;

  function automatic logic [63:0] reset_map_word(int word);
    logic [63:0] value;
    value = '0;
    for (int field = 0; field < 8; field++) value[7 * field +: 7] = {4'(word), 3'(field)};
    return value;
  endfunction

  if (MAP_IN_SRAM) begin : g_map_tables
    always @(fill_tables) begin
      for (int word = 0; word < 128; word++) begin
        logic [63:0] lookup_word;
        logic [63:0] copy_word;
        lookup_word = random_word();
        copy_word = random_word();
        gated.u_parent_map.g_sram.u_lookup.u_macro.memory[word] = lookup_word;
        gated.u_parent_map.g_sram.u_copy.u_macro.memory[word] = copy_word;
        open.u_parent_map.g_sram.u_lookup.u_macro.memory[word] = lookup_word;
        open.u_parent_map.g_sram.u_copy.u_macro.memory[word] = copy_word;
      end
    end
    always @(count_tables) begin
      for (int word = 0; word < 128; word++) begin
        if (gated.u_parent_map.g_sram.u_lookup.u_macro.memory[word] != reset_map_word(word)) unswept_words++;
        if (gated.u_parent_map.g_sram.u_copy.u_macro.memory[word] != reset_map_word(word)) unswept_words++;
        if (gated.u_parent_map.g_sram.u_lookup.u_macro.memory[word]
            != open.u_parent_map.g_sram.u_lookup.u_macro.memory[word]) differing_words++;
        if (gated.u_parent_map.g_sram.u_copy.u_macro.memory[word]
            != open.u_parent_map.g_sram.u_copy.u_macro.memory[word]) differing_words++;
        if (gated.u_parent_map.g_sram.u_lookup.u_macro.memory[word]
            != gated.u_parent_map.g_sram.u_copy.u_macro.memory[word]) copy_words++;
      end
    end
  end

  // gate enables of the gated slice, in the order of the macro clock pins,
  // and those that the sweep opens: all but the map's read gates
  localparam int MAP_GATES = MAP_IN_SRAM ? 4 : 0;
  localparam int GATES = 3 * CHILD_BANKS + 6 + MAP_GATES;
  localparam logic [GATES-1:0] SWEEP_GATES = MAP_IN_SRAM ? {4'b1010, {GATES - 4{1'b1}}} : '1;
  logic [GATES-1:0] gate_open;

  for (genvar bank = 0; bank < CHILD_BANKS; bank++) begin : g_child_gates
    assign gate_open[3 * bank] = gated.u_memory.g_child_bank[bank].u_state.u_read_gate.enable;
    assign gate_open[3 * bank + 1] = gated.u_memory.g_child_bank[bank].u_state.u_write_gate.enable;
    assign gate_open[3 * bank + 2] = gated.u_memory.g_child_bank[bank].u_config.u_gate.enable;
  end
  for (genvar bank = 0; bank < 2; bank++) begin : g_parent_gates
    assign gate_open[3 * CHILD_BANKS + 3 * bank] = gated.u_memory.g_parent_bank[bank].u_state.u_read_gate.enable;
    assign gate_open[3 * CHILD_BANKS + 3 * bank + 1] = gated.u_memory.g_parent_bank[bank].u_state.u_write_gate.enable;
    assign gate_open[3 * CHILD_BANKS + 3 * bank + 2] = gated.u_memory.g_parent_bank[bank].u_config.u_gate.enable;
  end
  if (MAP_IN_SRAM) begin : g_map_gates
    assign gate_open[GATES - 4] = gated.u_parent_map.g_sram.u_lookup.u_read_gate.enable;
    assign gate_open[GATES - 3] = gated.u_parent_map.g_sram.u_lookup.u_write_gate.enable;
    assign gate_open[GATES - 2] = gated.u_parent_map.g_sram.u_copy.u_read_gate.enable;
    assign gate_open[GATES - 1] = gated.u_parent_map.g_sram.u_copy.u_write_gate.enable;
  end

  // cycles of the sweep with a gate closed, and cycles after it with each gate closed
  int sweep_cycles = 0;
  int sweep_closed = 0;
  int closed_after[GATES];
  bit after_sweep = 0;

  always @(posedge clk) begin
    if (gated.reset_n && gated.init_active) begin
      sweep_cycles++;
      if ((gate_open & SWEEP_GATES) != SWEEP_GATES) sweep_closed++;
    end
    if (after_sweep) begin
      for (int gate = 0; gate < GATES; gate++) if (!gate_open[gate]) closed_after[gate]++;
    end
  end

  // ring requests of the memory tables that issued, and the responses seen
  int ring_requests[5];
  int ring_responses = 0;
  logic [63:0] last_response;

  always @(posedge clk) begin
    if (gated.issue_ring && gated.request_table < 5) ring_requests[gated.request_table]++;
    if (gated_out.ring_out_valid && gated_out.ring_out_kind) begin
      ring_responses++;
      last_response = gated_out.ring_out_data;
    end
  end

  task automatic next_cycle();
    @(negedge clk);
    time_now <= time_now + 16'd1024;
  endtask

  // one request at a time; the slice answers it on the ring
  task automatic ring_request(logic [1:0] opcode, logic [3:0] table_id, int index, logic [63:0] data);
    ring_in_valid <= 1'b1;
    ring_in_opcode <= opcode;
    ring_in_table <= table_id;
    ring_in_index <= 16'(index);
    ring_in_data <= data;
    next_cycle();
    ring_in_valid <= 1'b0;
  endtask

  task automatic wait_response();
    int seen;
    int waited;
    seen = ring_responses;
    waited = 0;
    while (ring_responses == seen && waited < 400) begin
      next_cycle();
      waited++;
    end
  endtask

  // descriptors of a few children in one bank, with ring accesses to the same
  // bank and refreshes beside them
  bit ready_before = 0;

  always @(posedge clk) ready_before <= gated_out.desc_ready;

  task automatic traffic(int cycles, int bank, bit with_ring);
    int ring_wait;
    ring_wait = 0;
    for (int count = 0; count < cycles; count++) begin
      logic [63:0] draw;
      draw = random_word();
      desc_valid <= ready_before && draw[3:0] < 4'd11;
      desc_child <= CHILD_BITS'(bank * 128 + (draw[4] ? int'(draw[10:8]) : int'(draw[14:8])));
      desc_length <= LENGTH_BITS'(64 + draw[24:16]);
      desc_color <= draw[26:25];
      if (with_ring && ring_wait == 0 && draw[31:28] == 4'd0) begin
        logic [3:0] table_id;
        int index;
        table_id = 4'(draw[33:32]);
        // the map's copies are read and written beside the lookups of the same word
        if (MAP_IN_SRAM && draw[35:34] == 2'd0) table_id = TABLE_PARENT_MAP;
        index = table_id < 2 || table_id == TABLE_PARENT_MAP ? bank * 128 + int'(draw[38:36])
                                                            : (bank % 2) * 64 + int'(draw[38:36]);
        ring_in_valid <= 1'b1;
        ring_in_opcode <= (table_id == TABLE_CHILD_CONFIG || table_id == TABLE_PARENT_CONFIG
                           || table_id == TABLE_PARENT_MAP) ? 2'(draw[40]) : OPCODE_READ;
        ring_in_table <= table_id;
        ring_in_index <= 16'(index);
        ring_in_data <= random_word();
        ring_wait = 40;
      end else begin
        ring_in_valid <= 1'b0;
        if (ring_wait > 0) ring_wait--;
      end
      next_cycle();
    end
    desc_valid <= 1'b0;
    ring_in_valid <= 1'b0;
  endtask

  task automatic reset_for(int cycles);
    rst_n <= 1'b0;
    repeat (cycles) next_cycle();
    rst_n <= 1'b1;
  endtask

  task automatic wait_init();
    int waited;
    waited = 0;
    while (!gated_out.init_done && waited < 400) begin
      next_cycle();
      waited++;
    end
  endtask

  task automatic check_tables(string name);
    string detail;
    nonzero_words = 0;
    differing_words = 0;
    unswept_words = 0;
    ->count_tables;
    #0.01;
    detail = $sformatf("(%0d words not zero, %0d differ from the reference)", nonzero_words, differing_words);
    if (MAP_IN_SRAM) begin
      detail = $sformatf("(%0d words not zero, %0d map words not the reset map, %0d differ from the reference)",
                         nonzero_words, unswept_words, differing_words);
    end
    verdict(name, nonzero_words == 0 && unswept_words == 0 && differing_words == 0, detail);
  endtask

  // what the pipeline holds when the slice's own reset falls
  int resets_seen = 0;
  int resets_in_flight = 0;
  int resets_at_write = 0;
  bit reset_n_before = 0;

  always @(posedge clk) begin
    reset_n_before <= gated.reset_n;
    if (reset_n_before && !gated.reset_n) begin
      resets_seen++;
      if (gated.s2_valid && gated.u_tracker.write_child[4:1] != 0) resets_in_flight++;
      if (gated.child_write || gated.parent_write) resets_at_write++;
    end
  end

  initial begin
    int sweep_before;

    // nonzero words everywhere, then reset and the init sweep
    #0.1;
    ->fill_tables;
    #0.1;
    reset_for(4);

    // a ring read waits through the sweep and issues in its first free slot
    repeat (10) next_cycle();
    ring_request(OPCODE_READ, TABLE_CHILD_CONFIG, 130, '0);
    wait_init();
    after_sweep = 1;
    check_tables("init_every_word");
    verdict("init_gates_open", sweep_cycles >= 128 && sweep_closed == 0,
            $sformatf("(%0d sweep cycles, %0d with a gate closed)", sweep_cycles, sweep_closed));
    wait_response();
    verdict("first_ring_read_after_init", ring_responses == 1 && last_response == 0,
            $sformatf("(%0d responses, data %h)", ring_responses, last_response));

    // the first descriptor at the first ready cycle, then an idle slice
    while (!gated_out.desc_ready) next_cycle();
    desc_valid <= 1'b1;
    desc_child <= CHILD_BITS'(5);
    desc_length <= LENGTH_BITS'(1500);
    next_cycle();
    desc_valid <= 1'b0;
    repeat (300) next_cycle();
    begin
      int never_closed;
      never_closed = 0;
      for (int gate = 0; gate < GATES; gate++) if (closed_after[gate] == 0) never_closed++;
      verdict("gates_close_after_init", never_closed == 0, $sformatf("(%0d of %0d gates never closed)", never_closed, GATES));
    end
    after_sweep = 0;

    // configuration of every bank, then traffic with ring accesses in the
    // bank of the descriptors
    for (int bank = 0; bank < CHILD_BANKS; bank++) begin
      for (int child = 0; child < 8; child++) begin
        ring_request(OPCODE_WRITE, TABLE_CHILD_CONFIG, bank * 128 + child, random_word());
        wait_response();
      end
    end
    // half of the busy children move to a parent in the other parent bank
    for (int bank = 0; bank < CHILD_BANKS; bank++) begin
      for (int child = 0; child < 8; child += 2) begin
        ring_request(OPCODE_WRITE, TABLE_PARENT_MAP, bank * 128 + child, 64'(64 + child));
        wait_response();
      end
    end
    for (int parent = 0; parent < 8; parent++) begin
      ring_request(OPCODE_WRITE, TABLE_PARENT_CONFIG, parent, random_word());
      wait_response();
      ring_request(OPCODE_WRITE, TABLE_PARENT_CONFIG, 64 + parent, random_word());
      wait_response();
    end
    for (int bank = 0; bank < CHILD_BANKS; bank++) traffic(TRAFFIC_CYCLES / CHILD_BANKS, bank, 1);
    repeat (40) next_cycle();
    if (!MAP_IN_SRAM) begin
      verdict("ring_beside_descriptors", ring_requests[0] > 0 && ring_requests[1] > 0 && ring_requests[2] > 0
              && ring_requests[3] > 0, $sformatf("(requests to child config %0d, child state %0d, parent config %0d, parent state %0d)",
              ring_requests[0], ring_requests[1], ring_requests[2], ring_requests[3]));
      verdict("read_and_write_one_edge", gating_totals::same_word[0] > 0 && gating_totals::other_word[0] > 0
              && gating_totals::same_word[1] > 0 && gating_totals::other_word[1] > 0,
              $sformatf("(child same word %0d, other word %0d, parent same word %0d, other word %0d)",
              gating_totals::same_word[0], gating_totals::other_word[0], gating_totals::same_word[1],
              gating_totals::other_word[1]));
    end else begin
      // In traffic the lookup copy is read and written at one edge, and the
      // second copy never is, since the ring serves one request at a time.
      verdict("ring_beside_descriptors", ring_requests[0] > 0 && ring_requests[1] > 0 && ring_requests[2] > 0
              && ring_requests[3] > 0 && ring_requests[4] > 0 && gating_totals::accessed[8] > 0,
              $sformatf("(requests to child config %0d, child state %0d, parent config %0d, parent state %0d, map %0d, map copy reads %0d)",
              ring_requests[0], ring_requests[1], ring_requests[2], ring_requests[3], ring_requests[4],
              gating_totals::accessed[8]));
      verdict("read_and_write_one_edge", gating_totals::same_word[0] > 0 && gating_totals::other_word[0] > 0
              && gating_totals::same_word[1] > 0 && gating_totals::other_word[1] > 0
              && gating_totals::same_word[2] > 0 && gating_totals::other_word[2] > 0
              && gating_totals::same_word[3] + gating_totals::other_word[3] == 0,
              $sformatf("(child same word %0d, other word %0d, parent same word %0d, other word %0d, map lookup same word %0d, other word %0d, map copy %0d)",
              gating_totals::same_word[0], gating_totals::other_word[0], gating_totals::same_word[1],
              gating_totals::other_word[1], gating_totals::same_word[2], gating_totals::other_word[2],
              gating_totals::same_word[3] + gating_totals::other_word[3]));
    end

    // Reset at the pin during dense traffic, for one to three cycles. The
    // slice's own reset falls three cycles later, with a read in S2 and a
    // write-back in S6. Each is followed by the sweep and a first access.
    for (int trial = 0; trial < RESETS; trial++) begin
      int length;
      length = 1 + trial % 3;
      fork
        traffic(120, trial % CHILD_BANKS, 1);
        begin
          repeat (60 + trial) @(negedge clk);
          rst_n <= 1'b0;
          repeat (length) @(negedge clk);
          rst_n <= 1'b1;
          repeat (2) @(negedge clk);
          ->fill_tables;
        end
      join
      wait_init();
      check_tables($sformatf("reset_%0d_every_word", trial));
      traffic(100, 0, 1);
    end
    verdict("reset_in_flight", resets_seen == RESETS && resets_in_flight >= RESETS - 2 && resets_at_write > 0,
            $sformatf("(%0d resets, %0d with a read in S2 and a write-back pending, %0d at a write-back)",
            resets_seen, resets_in_flight, resets_at_write));

    // shift with every gate open, then capture and traffic again
    fork
      traffic(400, 1, 1);
      begin
        repeat (100) @(negedge clk);
        scan_en <= 1'b1;
        repeat (50) @(negedge clk);
        scan_en <= 1'b0;
        repeat (3) @(negedge clk);
        scan_en <= 1'b1;
        repeat (20) @(negedge clk);
        scan_en <= 1'b0;
      end
    join
    repeat (60) next_cycle();
    begin
      int shifted;
      shifted = 1;
      for (int port = 0; port < gating_totals::PORTS; port++) if (gating_totals::scan_cycles[port] == 0) shifted = 0;
      verdict("scan_gates_open", shifted && gating_totals::errors == 0,
              $sformatf("(every port clocked in shift %0d, checker errors %0d)", shifted, gating_totals::errors));
    end

    check_tables_equal();
    verdict("outputs_match_reference", mismatches == 0 && cycle > TRAFFIC_CYCLES,
            $sformatf("(%0d of %0d cycles differ)", mismatches, cycle));
    verdict("checker_clean", gating_totals::errors == 0, $sformatf("(%0d checker errors)", gating_totals::errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  task automatic check_tables_equal();
    string detail;
    nonzero_words = 0;
    differing_words = 0;
    copy_words = 0;
    ->count_tables;
    #0.01;
    detail = $sformatf("(%0d words differ)", differing_words);
    if (MAP_IN_SRAM) begin
      detail = $sformatf("(%0d words differ, %0d map words differ between the copies)", differing_words, copy_words);
    end
    verdict("tables_match_reference", differing_words == 0 && copy_words == 0, detail);
  endtask

  initial begin
    #2000000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
