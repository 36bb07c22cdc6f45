package policer_model;

  // the largest slice, and the size of the one under test
  localparam int MOST_CHILDREN = 1024;
  int children = 512;
  localparam int PARENTS = 128;
  localparam int HISTORY = 16;

  localparam bit [1:0] GREEN = 2'd0;
  localparam bit [1:0] YELLOW = 2'd1;
  localparam bit [1:0] RED = 2'd2;
  localparam bit [1:0] PASS = 2'd0;
  localparam bit [1:0] MARK = 2'd1;
  localparam bit [1:0] DROP = 2'd2;
  localparam bit [1:0] INDEX_ERROR = 2'd3;

  // one stored state word, with the cycles between which it may have been written
  typedef struct {
    longint earliest;
    longint known;
    longint tokens;
    longint peak;
    longint stamp;
    bit full;
  } state_record_t;

  function automatic longint field_size(bit [11:0] field);
    return longint'(field[11:4]) << field[3:0];
  endfunction

  function automatic longint low_bits(bit [15:0] value, int bits);
    return longint'(value) & ((longint'(1) << bits) - 1);
  endfunction

  function automatic longint refill(longint value, longint stamp, bit full, longint now,
                                    longint mantissa, longint burst);
    longint result;
    if (full) return burst;
    result = value + (now - stamp) * mantissa;
    return result > burst ? burst : result;
  endfunction

  function automatic longint sign24(bit [23:0] value);
    return longint'($signed(value));
  endfunction

  class slice_model;
    bit [63:0] child_config [MOST_CHILDREN];
    bit [27:0] parent_config [PARENTS];
    bit [6:0] parent_map [MOST_CHILDREN];

    longint balance [MOST_CHILDREN];
    longint peak [MOST_CHILDREN];
    longint child_stamp [MOST_CHILDREN];
    bit child_full [MOST_CHILDREN];
    longint pool [PARENTS];
    longint parent_stamp [PARENTS];
    bit parent_full [PARENTS];
    state_record_t child_history [MOST_CHILDREN][$];
    state_record_t parent_history [PARENTS][$];

    bit [15:0] dither;
    int time_errors;

    // details of the last metering, for messages
    longint seen_balance, seen_peak, seen_pool;
    longint seen_committed_cost, seen_peak_cost, seen_debit;
    int seen_parent;
    // a yellow or red verdict dropped only because of yellow_drop
    bit seen_yellow_dropped, seen_red_dropped;

    function new();
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < MOST_CHILDREN; c++) begin
        child_config[c] = '0;
        parent_map[c] = 7'(c % PARENTS);
        balance[c] = 0;
        peak[c] = 0;
        child_stamp[c] = 0;
        child_full[c] = 1'b1;
        child_history[c].delete();
        log_child(c, 0, 0);
      end
      for (int p = 0; p < PARENTS; p++) begin
        parent_config[p] = '0;
        pool[p] = 0;
        parent_stamp[p] = 0;
        parent_full[p] = 1'b1;
        parent_history[p].delete();
        log_parent(p, 0, 0);
      end
      dither = 16'hACE1;
      time_errors = 0;
    endfunction

    function slice_model copy();
      slice_model other = new();
      other.child_config = child_config;
      other.parent_config = parent_config;
      other.parent_map = parent_map;
      other.balance = balance;
      other.peak = peak;
      other.child_stamp = child_stamp;
      other.child_full = child_full;
      other.pool = pool;
      other.parent_stamp = parent_stamp;
      other.parent_full = parent_full;
      other.child_history = child_history;
      other.parent_history = parent_history;
      other.dither = dither;
      other.time_errors = time_errors;
      return other;
    endfunction

    function bit same_as(slice_model other);
      if (dither != other.dither) return 0;
      if (child_config != other.child_config || parent_config != other.parent_config) return 0;
      if (parent_map != other.parent_map) return 0;
      if (child_full != other.child_full || parent_full != other.parent_full) return 0;
      if (balance != other.balance || peak != other.peak || pool != other.pool) return 0;
      if (child_stamp != other.child_stamp || parent_stamp != other.parent_stamp) return 0;
      return 1;
    endfunction

    function void log_child(int c, longint earliest, longint known);
      state_record_t record;
      record.earliest = earliest;
      record.known = known;
      record.tokens = balance[c];
      record.peak = peak[c];
      record.stamp = child_stamp[c];
      record.full = child_full[c];
      child_history[c].push_back(record);
      if (child_history[c].size() > HISTORY) void'(child_history[c].pop_front());
    endfunction

    function void log_parent(int p, longint earliest, longint known);
      state_record_t record;
      record.earliest = earliest;
      record.known = known;
      record.tokens = pool[p];
      record.peak = 0;
      record.stamp = parent_stamp[p];
      record.full = parent_full[p];
      parent_history[p].push_back(record);
      if (parent_history[p].size() > HISTORY) void'(parent_history[p].pop_front());
    endfunction

    function longint cost(int length, int exponent);
      return ((longint'(length) << 8) + low_bits(dither, exponent)) >> exponent;
    endfunction

    // cycle is the metering cycle, now its tick time
    function void meter(int child, int length, bit [1:0] precolor, longint now, longint cycle,
                        output bit [1:0] color, output bit [1:0] action);
      bit [63:0] word;
      bit [27:0] parent_word;
      int parent;
      longint committed_burst, peak_burst, pool_burst, limit;
      longint committed, tokens, reserve, committed_cost, peak_cost;
      longint increase, debit;
      int committed_exponent, pool_exponent;
      bit aware;

      seen_yellow_dropped = 1'b0;
      seen_red_dropped = 1'b0;
      if (child >= children) begin
        color = RED;
        action = INDEX_ERROR;
        return;
      end

      word = child_config[child];
      parent = parent_map[child];
      parent_word = parent_config[parent];
      committed_exponent = word[55:52];
      pool_exponent = parent_word[19:16];
      committed_burst = field_size(word[39:28]);
      peak_burst = field_size(word[27:16]);
      limit = field_size(word[15:4]);
      pool_burst = field_size(parent_word[15:4]);
      aware = word[0];

      if (now < child_stamp[child] || now < parent_stamp[parent]) time_errors++;
      committed = refill(balance[child], child_stamp[child], child_full[child], now,
                         longint'(word[63:56]), committed_burst);
      tokens = refill(peak[child], child_stamp[child], child_full[child], now,
                      longint'(word[51:44]), peak_burst);
      reserve = refill(pool[parent], parent_stamp[parent], parent_full[parent], now,
                       longint'(parent_word[27:20]), pool_burst);
      committed_cost = cost(length, committed_exponent);
      peak_cost = cost(length, word[43:40]);
      debit = 0;

      seen_balance = committed;
      seen_peak = tokens;
      seen_pool = reserve;
      seen_committed_cost = committed_cost;
      seen_peak_cost = peak_cost;
      seen_parent = parent;

      if (aware && precolor == YELLOW) begin
        color = tokens < peak_cost ? RED : YELLOW;
      end else if (aware && precolor[1]) begin
        color = RED;
      end else if (tokens < peak_cost) begin
        color = RED;
      end else if (committed >= committed_cost) begin
        color = GREEN;
      end else begin
        color = YELLOW;
        if (committed - committed_cost >= -limit) begin
          increase = (committed_cost > committed ? committed_cost - committed : 0)
                   - (committed < 0 ? -committed : 0);
          debit = ((increase << committed_exponent) + low_bits(dither, pool_exponent))
                  >> pool_exponent;
          if (debit <= reserve) begin
            color = GREEN;
            reserve -= debit;
          end
        end
      end
      seen_debit = color == GREEN ? debit : 0;

      if (color == GREEN) begin
        committed -= committed_cost;
        tokens -= peak_cost;
      end else if (color == YELLOW) begin
        tokens -= peak_cost;
      end

      // yellow_drop drops yellow, and red whatever red_mark says
      case (color)
        GREEN: action = PASS;
        YELLOW: action = word[2] ? DROP : MARK;
        default: action = word[1] && !word[2] ? MARK : DROP;
      endcase
      seen_yellow_dropped = color == YELLOW && word[2];
      seen_red_dropped = color == RED && word[1] && word[2];

      balance[child] = committed;
      peak[child] = tokens;
      child_stamp[child] = now;
      child_full[child] = 1'b0;
      pool[parent] = reserve;
      parent_stamp[parent] = now;
      parent_full[parent] = 1'b0;
      log_child(child, cycle, cycle + 7);
      log_parent(parent, cycle, cycle + 7);

      dither = (dither >> 1) ^ (dither[0] ? 16'hB400 : 16'h0000);
    endfunction

    function void write_child_config(int c, bit [63:0] word, longint earliest, longint known);
      child_config[c] = word;
      balance[c] = field_size(word[39:28]);
      peak[c] = field_size(word[27:16]);
      child_stamp[c] = 0;
      child_full[c] = 1'b1;
      log_child(c, earliest, known);
    endfunction

    function void write_parent_config(int p, bit [27:0] word, longint earliest, longint known);
      parent_config[p] = word;
      pool[p] = field_size(word[15:4]);
      parent_stamp[p] = 0;
      parent_full[p] = 1'b1;
      log_parent(p, earliest, known);
    endfunction

    function void write_parent_map(int c, bit [6:0] parent);
      parent_map[c] = parent;
    endfunction

    // records that a read sent in cycle request and answered in cycle header may return
    function void candidates(ref state_record_t history [$], input longint request,
                             input longint header, output state_record_t found [$]);
      int first = 0;
      found.delete();
      foreach (history[i]) if (history[i].known < request) first = i;
      for (int i = first; i < history.size(); i++)
        if (i == first || history[i].earliest <= header) found.push_back(history[i]);
    endfunction

    // tick time of a 16-bit stamp, k wraps before the latest time at or before now
    function longint unwrap(bit [15:0] stamp, longint now, int k);
      return now - ((now - longint'(stamp)) & 65535) - longint'(k) * 65536;
    endfunction

    function bit child_state_matches(int c, bit [63:0] word, longint now, longint request,
                                     longint header);
      state_record_t found [$];
      longint committed_burst, peak_burst, committed_rate, peak_rate;
      longint expected_committed, expected_peak, stamp;
      committed_burst = field_size(child_config[c][39:28]);
      peak_burst = field_size(child_config[c][27:16]);
      committed_rate = longint'(child_config[c][63:56]);
      peak_rate = longint'(child_config[c][51:44]);
      candidates(child_history[c], request, header, found);
      foreach (found[i]) begin
        expected_committed = refill(found[i].tokens, found[i].stamp, found[i].full, now,
                                    committed_rate, committed_burst);
        expected_peak = refill(found[i].peak, found[i].stamp, found[i].full, now,
                               peak_rate, peak_burst);
        if (word == 64'd0 && expected_committed == committed_burst && expected_peak == peak_burst)
          return 1;
        for (int k = 0; k < 8; k++) begin
          stamp = unwrap(word[15:0], now, k);
          if (stamp < 0) break;
          if (refill(sign24(word[63:40]), stamp, 1'b0, now, committed_rate, committed_burst)
                == expected_committed &&
              refill(longint'(word[39:16]), stamp, 1'b0, now, peak_rate, peak_burst)
                == expected_peak)
            return 1;
        end
      end
      return 0;
    endfunction

    function bit parent_state_matches(int p, bit [63:0] word, longint now, longint request,
                                      longint header);
      state_record_t found [$];
      longint burst, rate, expected, stamp;
      if (word[15:0] != 16'd0) return 0;
      burst = field_size(parent_config[p][15:4]);
      rate = longint'(parent_config[p][27:20]);
      candidates(parent_history[p], request, header, found);
      foreach (found[i]) begin
        expected = refill(found[i].tokens, found[i].stamp, found[i].full, now, rate, burst);
        if (word == 64'd0 && expected == burst) return 1;
        for (int k = 0; k < 8; k++) begin
          stamp = unwrap(word[31:16], now, k);
          if (stamp < 0) break;
          if (refill(longint'(word[63:32]), stamp, 1'b0, now, rate, burst) == expected) return 1;
        end
      end
      return 0;
    endfunction
  endclass

  class pipe_counters;
    bit [47:0] value [8];
    // verdicts since the last write or reset, and what the read-and-clears returned of them
    bit [47:0] total [8];
    bit [47:0] drained [8];
    int clears [8];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (value[k]) begin
        value[k] = '0;
        total[k] = '0;
        drained[k] = '0;
        clears[k] = 0;
      end
    endfunction

    static function bit [47:0] mask(int k);
      return (k >= 3 && k <= 5) ? 48'hFFFF_FFFF_FFFF : 48'h00FF_FFFF_FFFF;
    endfunction

    // what one verdict adds to counter k
    static function longint increment(int k, bit [1:0] color, bit [1:0] action, int length);
      int shade = color == GREEN ? 0 : (color == YELLOW ? 1 : 2);
      case (k)
        0, 1, 2: return shade == k ? 1 : 0;
        3, 4, 5: return shade == k - 3 ? longint'(length) : 0;
        6: return (action == DROP || action == INDEX_ERROR) ? 1 : 0;
        default: return action == INDEX_ERROR ? 1 : 0;
      endcase
    endfunction

    function void add(int k, longint amount);
      value[k] = (value[k] + 48'(amount)) & mask(k);
      total[k] = (total[k] + 48'(amount)) & mask(k);
    endfunction

    function void count(bit [1:0] color, bit [1:0] action, int length);
      for (int k = 0; k < 8; k++) add(k, increment(k, color, action, length));
    endfunction

    function void write(int k, bit [63:0] data);
      value[k] = data[47:0] & mask(k);
      total[k] = value[k];
      drained[k] = '0;
      clears[k] = 0;
    endfunction

    // the value of the header cycle is returned, and the verdict of that cycle starts the new count
    function bit [47:0] read_clear(int k);
      bit [47:0] returned = value[k];
      value[k] = '0;
      return returned;
    endfunction

    function void drain(int k, bit [47:0] seen);
      drained[k] = (drained[k] + (seen & mask(k))) & mask(k);
      clears[k]++;
    endfunction

    // the returned values and a value seen now add up to the total counted up to now
    function bit balanced(int k, bit [47:0] seen, bit [47:0] total_then);
      return ((drained[k] + (seen & mask(k))) & mask(k)) == total_then;
    endfunction
  endclass

endpackage
