package hnsf_top_ref_pkg;

  import hnsf_pkg::*;

  localparam int TT_DEPTH_MIN = 16;
  localparam int TT_DEPTH_MAX = 32;
  localparam int IN_CREDITS = 8;
  localparam int MAX_EDGES = 1 << 20;
  localparam int ALL_SETS = BANKS * SETS;

  localparam byte MODE_B = 8'd1;
  localparam byte MODE_T = 8'd2;
  localparam byte MODE_F = 8'd4;

  typedef logic [41:0] line_t;
  typedef logic [511:0] data_t;

  // the clk edge at which the current samples are taken
  longint now = 0;
  bit trace_on = 1'b0;
  int errors = 0;
  bit stop_request = 1'b0;

  // request entries of the design, zero until the bench learns them from its REQ credits
  int tt_depth = 0;

  // random numbers
  // the bench keeps its own generator so that a run repeats whatever $urandom is seeded with
  longint unsigned rng = 64'h2545F4914F6CDD1D;

  longint stamp_next = 1;

  // the last value written to each line
  data_t latest_data[line_t];

  // modes that the node may have been in at each edge
  byte mode_hist[];
  byte mode_now = MODE_B;
  byte blur_mask = 0;
  longint blur_until = -1;
  longint last_wipe = 0;

  // filter model, one entry per way as the bank operations define it
  typedef struct {
    bit valid;
    line_t line;
    logic [1:0] state;
    logic [31:0] presence;
    bit bad_presence;
  } entry_t;

  class set_model;
    entry_t way[WAYS];
    bit [6:0] plru;
    bit known;
    bit loose;
    bit corrupt;
    entry_t evicted[$];
    entry_t overflow[$];
    int any_victims;
    int early_way[$];
    longint last_apply;

    function new();
      wipe();
    endfunction

    function void wipe();
      for (int w = 0; w < WAYS; w++)
        way[w] = '{valid: 1'b0, line: '0, state: ST_I, presence: '0, bad_presence: 1'b0};
      plru = '0;
      known = 1'b1;
      loose = 1'b0;
      corrupt = 1'b0;
      evicted.delete();
      overflow.delete();
      any_victims = 0;
      early_way.delete();
      last_apply = -1;
    endfunction
  endclass

  set_model sets[ALL_SETS];
  int set_open[ALL_SETS];
  bit line_inexact[line_t];
  bit ghost[line_t];

  typedef struct {
    bit hit;
    logic [1:0] state;
    logic [31:0] presence;
    bit parity;
  } lookup_t;

  // the presence that the model expects for a back-invalidation of this line
  typedef struct {
    bit known;
    logic [31:0] presence;
  } victim_t;

  // transactions as seen at the ports
  class txn;
    int id;
    bit victim;
    int source;
    int txnid;
    logic [3:0] opcode = '0;
    line_t line = '0;
    int target;
    int index = -1;
    bit index_free;
    longint t_req;
    longint t_window;
    bit sampled;
    bit started;
    longint t_start;
    bit applied;
    bit second_pass;
    byte modes = 0;
    bit allow_broadcast;
    bit allow_filtered;
    bit filtered_exact;
    logic [31:0] expect_broadcast = '0;
    logic [31:0] expect_filtered = '0;
    bit filtered_unique;
    logic [31:0] snooped = '0;
    logic [31:0] answered = '0;
    bit answer_data;
    bit answer_shared;
    data_t answer_value = '0;
    bit outcome;
    int data_beats;
    logic [2:0] data_resp = '0;
    data_t value = '0;
    bit comp_seen;
    bit dbid_seen;
    int compdata_beats;
    bit memwrite_seen;
    int memdata_beats;
    bit memwrite_acked;
    bit offered;
    bit accepted;
    bit declined;
    longint t_answer;
    int stashdata_beats;
    bit ack_needed;
    bit ack_seen;
    bit done;
    longint t_done;
    bit finished;
    longint t_finish;
    bit retired;
    bit lost;
    bit wb_lost;
    bit wb_shared;
    bit pass_repeated;
    longint t_snoop = -1;
    longint t_apply = -1;
    longint t_ack = -1;
    bit forecast_valid;
    bit forced_broadcast;
    line_t forecast = '0;
    int ahead_open;
    txn ahead;
  endclass

  int txn_count = 0;
  bit victim_log[line_t];
  txn by_source[int];
  txn by_index[64];
  txn line_queue[line_t][$];
  txn open_txns[$];
  int requests_in_node = 0;

  // the earliest edge at which a sweep can finish, before which the mode is surely broadcast
  longint broadcast_until = 0;

  // A pass that surely read a set with a tag or state fault leaves the filter untrusted
  // until the next sweep. The first result of such a pass dates it, and a transaction whose
  // window opens later, and no later than the next wipe, must take the broadcast set.
  longint untrusted_from = -1;
  longint untrusted_wipe = -1;

  // Victim insertion cases of the ordering table, counted from the ports. The fill cycle of
  // a victim is known when the read that evicted it ran uncontended, which its MemRead
  // shows: the bank response is taken 7 edges after the REQ flit is registered, and the
  // MemRead is sampled 11 edges after it.
  localparam int FILL_AFTER_REQ = 7;
  localparam int MEM_READ_AFTER_REQ = 11;
  localparam int CASE_FILL_CYCLE = 0;
  localparam int CASE_INSERT_CYCLE = 1;
  localparam int CASE_SAME_TAIL = 2;
  localparam int CASE_BEHIND_VICTIM = 3;
  localparam int CASE_TRACKER = 4;
  localparam int CASE_BEFORE_RESPONSE = 5;
  localparam int CASES = 6;

  int victim_cases[CASES];
  longint fill_edge[line_t];
  txn last_victim[line_t];

  // class methods are called rather than copied into every caller, so the bodies live in a class
  class ref_model;

    static function void fail(string msg);
      errors++;
      $display("ERROR edge %0d: %s", now, msg);
      if (errors >= 6)
        stop_request = 1'b1;
    endfunction

    static function void note(string msg);
      $display("edge %0d: %s", now, msg);
    endfunction

    static function void seed_random(int unsigned seed);
      rng = 64'h2545F4914F6CDD1D ^ (longint'(seed) * 64'h9E3779B97F4A7C15);
      if (rng == 0)
        rng = 1;
    endfunction

    static function int unsigned rand32();
      rng ^= rng << 13;
      rng ^= rng >> 7;
      rng ^= rng << 17;
      return rng[47:16];
    endfunction

    static function int urange(int low, int high);
      if (high <= low)
        return low;
      return low + int'(rand32() % unsigned'(high - low + 1));
    endfunction

    static function bit chance(int percent);
      return int'(rand32() % 100) < percent;
    endfunction

    // line addresses and data
    static function int bank_of(line_t line);
      return int'(line[1:0]);
    endfunction

    static function int set_of(line_t line);
      return int'(line[9:2]);
    endfunction

    static function int set_index(line_t line);
      return bank_of(line) * SETS + set_of(line);
    endfunction

    static function line_t make_line(int bank, int set, int home, int tag);
      line_t line;
      line[1:0] = bank[1:0];
      line[9:2] = set[7:0];
      line[15:10] = home[5:0];
      line[41:16] = tag[25:0];
      return line;
    endfunction

    static function data_t make_data(longint stamp, line_t line);
      data_t data;
      logic [63:0] x;
      for (int k = 0; k < 8; k++) begin
        x = stamp * 64'h9E3779B97F4A7C15;
        x ^= {22'd0, line} * 64'hC2B2AE3D27D4EB4F;
        x ^= (k + 1) * 64'h165667B19E3779F9;
        x ^= x >> 29;
        x *= 64'hBF58476D1CE4E5B9;
        x ^= x >> 32;
        data[k*64 +: 64] = x;
      end
      return data;
    endfunction

    static function data_t fresh_data(line_t line);
      stamp_next++;
      return make_data(stamp_next, line);
    endfunction

    static function data_t latest(line_t line);
      if (latest_data.exists(line))
        return latest_data[line];
      return make_data(0, line);
    endfunction

    static function void mode_record();
      byte m;
      m = mode_now;
      if (now <= blur_until)
        m |= blur_mask;
      if (now >= 0 && now < MAX_EDGES)
        mode_hist[now] = m;
    endfunction

    // a registered mode indication may trail or lead the mode itself by a few edges
    static function void mode_blur(byte m, int edges);
      for (longint e = now - edges; e <= now; e++)
        if (e >= 0 && e < MAX_EDGES)
          mode_hist[e] |= m;
      blur_mask = m;
      blur_until = now + edges;
    endfunction

    static function byte modes_between(longint first, longint last);
      byte m;
      m = 0;
      if (first < 0)
        first = 0;
      if (last >= MAX_EDGES)
        last = MAX_EDGES - 1;
      for (longint e = first; e <= last; e++)
        m |= mode_hist[e];
      if (m == 0)
        m = mode_now;
      return m;
    endfunction

    static function void filter_wipe();
      for (int i = 0; i < ALL_SETS; i++) begin
        for (int w = 0; w < WAYS; w++)
          if (sets[i].way[w].valid)
            ghost[sets[i].way[w].line] = 1'b1;
        foreach (sets[i].overflow[k])
          ghost[sets[i].overflow[k].line] = 1'b1;
        foreach (sets[i].evicted[k])
          ghost[sets[i].evicted[k].line] = 1'b1;
        sets[i].wipe();
      end
      line_inexact.delete();
      last_wipe = now;
      if (untrusted_from >= 0 && untrusted_wipe < 0)
        untrusted_wipe = now;
    endfunction

    static function int find_way(set_model s, line_t line);
      for (int w = 0; w < WAYS; w++)
        if (s.way[w].valid && s.way[w].line == line)
          return w;
      return -1;
    endfunction

    static function int find_overflow(set_model s, line_t line);
      foreach (s.overflow[i])
        if (s.overflow[i].line == line)
          return i;
      return -1;
    endfunction

    static function void plru_touch(set_model s, int w);
      s.plru[0] = (w < 4);
      if (w < 4)
        s.plru[1] = (w < 2);
      else
        s.plru[2] = (w < 6);
      s.plru[3 + w / 2] = (w % 2 == 0);
    endfunction

    static function int plru_victim(set_model s);
      if (!s.plru[0]) begin
        if (!s.plru[1])
          return s.plru[3] ? 1 : 0;
        return s.plru[4] ? 3 : 2;
      end
      if (!s.plru[2])
        return s.plru[5] ? 5 : 4;
      return s.plru[6] ? 7 : 6;
    endfunction

    static function bit set_full(set_model s);
      for (int w = 0; w < WAYS; w++)
        if (!s.way[w].valid)
          return 1'b0;
      return 1'b1;
    endfunction

    static function void allocate(set_model s, line_t line, logic [1:0] state, logic [31:0] presence);
      entry_t fresh;
      entry_t victim;
      int w;
      fresh = '{valid: 1'b1, line: line, state: state, presence: presence, bad_presence: 1'b0};
      w = -1;
      if (s.early_way.size() > 0) begin
        w = s.early_way.pop_front();
      end else begin
        for (int i = 0; i < WAYS; i++)
          if (!s.way[i].valid && w < 0)
            w = i;
      end
      if (w < 0) begin
        if (!s.known) begin
          s.overflow.push_back(fresh);
          s.any_victims++;
          return;
        end
        w = plru_victim(s);
        victim = s.way[w];
        if (victim.bad_presence)
          victim.presence = '1;
        s.evicted.push_back(victim);
      end
      s.way[w] = fresh;
      plru_touch(s, w);
    endfunction

    // one bank operation on the model, returning the entry as the bank reports it
    static function lookup_t filter_apply(line_t line, logic [2:0] op, int source, logic [31:0] mask);
      set_model s;
      lookup_t result;
      entry_t e;
      logic [31:0] source_bit;
      logic [31:0] next_presence;
      logic [1:0] next_state;
      bit may_allocate;
      int w;
      int o;
      s = sets[set_index(line)];
      result = '{hit: 1'b0, state: ST_I, presence: '0, parity: 1'b0};
      source_bit = 32'd1 << source;
      w = find_way(s, line);
      o = (w < 0) ? find_overflow(s, line) : -1;
      if (w >= 0)
        e = s.way[w];
      else if (o >= 0)
        e = s.overflow[o];
      if (w >= 0 || o >= 0) begin
        result.hit = 1'b1;
        result.state = e.state;
        result.presence = e.bad_presence ? '1 : e.presence;
        result.parity = e.bad_presence;
      end
      may_allocate = 1'b0;
      next_presence = result.presence;
      next_state = result.state;
      case (op)
        OP_ADD_SHARER: begin
          next_presence = result.presence | source_bit;
          next_state = ($countones(next_presence) == 1) ? ST_E : ST_S;
          may_allocate = 1'b1;
        end
        OP_MAKE_UNIQUE: begin
          next_presence = source_bit;
          next_state = ST_M;
          may_allocate = 1'b1;
        end
        OP_REMOVE_SHARER: begin
          next_presence = result.presence & ~source_bit;
        end
        OP_SET_PRESENCE: begin
          next_presence = mask;
          next_state = ($countones(mask) == 1) ? ST_M : ST_S;
          may_allocate = (mask != 0);
        end
        default: ;
      endcase
      if (result.hit) begin
        e.presence = next_presence;
        e.state = next_state;
        e.bad_presence = 1'b0;
        if (next_presence == 0)
          e.valid = 1'b0;
        if (w >= 0) begin
          s.way[w] = e;
          plru_touch(s, w);
        end else if (e.valid) begin
          s.overflow[o] = e;
        end else begin
          s.overflow.delete(o);
        end
      end else if (may_allocate) begin
        allocate(s, line, next_state, next_presence);
      end
      return result;
    endfunction

    static function victim_t filter_victim(line_t line);
      set_model s;
      victim_t result;
      entry_t e;
      int w;
      int o;
      int index;
      index = set_index(line);
      s = sets[index];
      result = '{known: 1'b1, presence: '0};
      foreach (s.evicted[i]) begin
        if (s.evicted[i].line == line) begin
          result.presence = s.evicted[i].presence;
          s.evicted.delete(i);
          return result;
        end
      end
      w = find_way(s, line);
      o = (w < 0) ? find_overflow(s, line) : -1;
      if (w >= 0 || o >= 0) begin
        e = (w >= 0) ? s.way[w] : s.overflow[o];
        result.presence = e.bad_presence ? '1 : e.presence;
        if (s.any_victims > 0) begin
          s.any_victims--;
          if (w >= 0) begin
            s.way[w].valid = 1'b0;
            if (s.overflow.size() > 0)
              s.way[w] = s.overflow.pop_front();
          end else begin
            s.overflow.delete(o);
          end
        end else begin
          // the bank reported it before the model saw the allocation that caused it
          if (w >= 0 && s.known && !s.loose && !s.corrupt && set_open[index] <= 1) begin
            if (!set_full(s))
              fail($sformatf("line %h evicted from a set that had an invalid way", line));
            else if (plru_victim(s) != w)
              fail($sformatf("line %h evicted from way %0d, but the pseudo-LRU way is %0d", line, w, plru_victim(s)));
          end
          if (w >= 0) begin
            s.way[w].valid = 1'b0;
            s.early_way.push_back(w);
          end else begin
            s.overflow.delete(o);
          end
        end
        return result;
      end
      // The dropped first pass of a request that waits behind an earlier back-invalidation
      // of the line allocated the line again, with the request's presence. The model keeps
      // no record of such a pass, so the set is no longer exact.
      if (line_queue.exists(line))
        foreach (line_queue[line][i])
          if (!line_queue[line][i].victim && line_queue[line][i].pass_repeated && !line_queue[line][i].applied) begin
            s.loose = 1'b1;
            result.presence = 32'd1 << ((line_queue[line][i].opcode == REQ_WRITE_UNIQUE_FULL_STASH)
                                        ? line_queue[line][i].target : line_queue[line][i].source);
            return result;
          end
      result.known = 1'b0;
      if (!(ghost.exists(line) || s.loose || s.corrupt))
        fail($sformatf("back-invalidation of line %h, which the filter does not hold", line));
      return result;
    endfunction

    static function void filter_quiet_check();
      for (int i = 0; i < ALL_SETS; i++) begin
        if (sets[i].loose || sets[i].corrupt)
          continue;
        if (sets[i].any_victims != 0 || sets[i].evicted.size() != 0 || sets[i].overflow.size() != 0)
          fail($sformatf("bank %0d set %0d: an allocation into a full set gave no back-invalidation", i / SETS, i % SETS));
        if (sets[i].early_way.size() != 0)
          fail($sformatf("bank %0d set %0d: a back-invalidation that no allocation explains", i / SETS, i % SETS));
      end
    endfunction

    static function int way_of(line_t line);
      set_model s;
      s = sets[set_index(line)];
      if (!s.known || s.loose || s.corrupt)
        return -1;
      return find_way(s, line);
    endfunction

    static function bit set_exact(line_t line);
      set_model s;
      s = sets[set_index(line)];
      return s.known && !s.loose && !s.corrupt;
    endfunction

    // the line that the next allocation into this full set will evict
    static function bit next_victim(int index, output line_t victim);
      set_model s;
      s = sets[index];
      victim = '0;
      if (!s.known || s.loose || s.corrupt || !set_full(s) || s.early_way.size() != 0)
        return 1'b0;
      victim = s.way[plru_victim(s)].line;
      return 1'b1;
    endfunction

    static function int plru_way(int index);
      return plru_victim(sets[index]);
    endfunction

    // parity faults planted in a way's stored word
    static function void plant_presence_fault(int index, int w);
      sets[index].way[w].bad_presence = 1'b1;
    endfunction

    static function void plant_tag_fault(int index);
      sets[index].corrupt = 1'b1;
      sets[index].known = 1'b0;
    endfunction

    static function logic [31:0] filter_presence(line_t line);
      set_model s;
      int w;
      s = sets[set_index(line)];
      w = find_way(s, line);
      if (w < 0)
        return '0;
      return s.way[w].presence;
    endfunction

    static function int source_key(int source, int txnid);
      return source * 256 + txnid;
    endfunction

    static function txn new_request(int source, int txnid, logic [3:0] opcode, line_t line, int target);
      txn t;
      t = new();
      txn_count++;
      t.id = txn_count;
      t.source = source;
      t.txnid = txnid;
      t.opcode = opcode;
      t.line = line;
      t.target = target;
      t.ack_needed = (opcode == REQ_READ_SHARED || opcode == REQ_READ_UNIQUE);
      by_source[source_key(source, txnid)] = t;
      return t;
    endfunction

    static function string describe(txn t);
      string name;
      if (t.victim)
        return $sformatf("back-invalidation %0d of line %h", t.index, t.line);
      case (t.opcode)
        REQ_READ_SHARED: name = "ReadShared";
        REQ_READ_UNIQUE: name = "ReadUnique";
        REQ_EVICT: name = "Evict";
        REQ_WRITE_BACK_FULL: name = "WriteBackFull";
        REQ_WRITE_UNIQUE_FULL_STASH: name = "WriteUniqueFullStash";
        default: name = "request";
      endcase
      return $sformatf("%s of line %h from cluster %0d TxnID %0d", name, t.line, t.source, t.txnid);
    endfunction

    static function void request_sampled(txn t);
      int index;
      line_t victim;
      t.sampled = 1'b1;
      t.t_req = now;
      t.ahead_open = 0;
      t.ahead = null;
      if (line_queue.exists(t.line))
        foreach (line_queue[t.line][i])
          if (line_queue[t.line][i].victim ? !victim_finished(line_queue[t.line][i]) : !line_queue[t.line][i].finished) begin
            t.ahead_open++;
            t.ahead = line_queue[t.line][i];
          end
      // a read that misses in an exact full set with nothing else open in it evicts the
      // pseudo-LRU way
      index = set_index(t.line);
      t.forecast_valid = 1'b0;
      if ((t.opcode == REQ_READ_SHARED || t.opcode == REQ_READ_UNIQUE) && set_open[index] == 0
          && find_way(sets[index], t.line) < 0 && next_victim(index, victim)) begin
        t.forecast_valid = 1'b1;
        t.forecast = victim;
      end
      line_queue[t.line].push_back(t);
      open_txns.push_back(t);
      set_open[set_index(t.line)]++;
      requests_in_node++;
    endfunction

    // a back-invalidation snoops at least one cluster, and is first seen at that snoop
    static function bit victim_finished(txn t);
      if (t.snooped == 0 || t.answered != t.snooped)
        return 1'b0;
      if (t.answer_data && !t.memwrite_acked)
        return 1'b0;
      return 1'b1;
    endfunction

    static function void check_snoop_set(txn t, string what);
      bit ok;
      if (trace_on)
        $display("edge %0d check %s: window %0d modes %0d broadcast %0d %h filtered %0d exact %0d %h snooped %h", now, describe(t),
                 t.t_window, t.modes, t.allow_broadcast, t.expect_broadcast, t.allow_filtered, t.filtered_exact, t.expect_filtered, t.snooped);
      ok = 1'b0;
      if (t.allow_broadcast && t.snooped == t.expect_broadcast)
        ok = 1'b1;
      if (t.allow_filtered && (!t.filtered_exact || t.snooped == t.expect_filtered))
        ok = 1'b1;
      if (t.allow_filtered && t.pass_repeated && t.opcode == REQ_WRITE_UNIQUE_FULL_STASH
          && t.snooped == (t.expect_filtered | (32'd1 << t.target)))
        ok = 1'b1;
      if (!ok)
        fail($sformatf("%s (%s): snooped %h, expected %s%h%s%h (modes %0d)", describe(t), what, t.snooped,
                       t.allow_broadcast ? "broadcast " : "", t.expect_broadcast,
                       t.allow_filtered ? " or filtered " : "", t.expect_filtered, t.modes));
    endfunction

    static function void retire_victim(txn t);
      if (t.retired)
        return;
      if (!victim_finished(t))
        fail($sformatf("%s: not every snoop was answered before the line moved on", describe(t)));
      check_snoop_set(t, "back-invalidation");
      t.retired = 1'b1;
      t.finished = 1'b1;
      if (by_index[t.index] == t)
        by_index[t.index] = null;
    endfunction

    // drop finished transactions from the front of their line's queue
    static function void tidy_line(line_t line);
      if (!line_queue.exists(line))
        return;
      while (line_queue[line].size() > 0) begin
        if (line_queue[line][0].victim) begin
          if (!victim_finished(line_queue[line][0]))
            break;
          if (line_queue[line].size() == 1)
            break;
        end else if (!line_queue[line][0].finished) begin
          break;
        end
        if (line_queue[line][0].victim)
          retire_victim(line_queue[line][0]);
        line_queue[line][0].retired = 1'b1;
        void'(line_queue[line].pop_front());
      end
      if (line_queue[line].size() == 0)
        line_queue.delete(line);
    endfunction

    // at the first message of a transaction every earlier one on the line must be over
    static function void start(txn t);
      longint window;
      int position;
      txn e;
      if (t.started)
        return;
      t.started = 1'b1;
      t.t_start = now;
      window = t.t_req;
      position = -1;
      foreach (line_queue[t.line][i])
        if (line_queue[t.line][i] == t && position < 0)
          position = i;
      for (int i = 0; i < position; i++) begin
        e = line_queue[t.line][i];
        if (e.victim) begin
          if (victim_finished(e)) begin
            retire_victim(e);
            if (e.t_start > window)
              window = e.t_start;
            continue;
          end
          fail($sformatf("%s began while %s was still running", describe(t), describe(e)));
          continue;
        end
        if (e.finished) begin
          if (e.t_finish > window)
            window = e.t_finish;
          continue;
        end
        if (t.victim) begin
          if (e.applied || e.done)
            fail($sformatf("%s ran beside %s, which had passed the bank", describe(t), describe(e)));
          // the transaction that had not read the bank waits behind the back-invalidation
          // and repeats its pass, which then finds whatever its dropped first pass wrote
          e.pass_repeated = 1'b1;
          line_queue[t.line].delete(position);
          line_queue[t.line].insert(i, t);
          break;
        end
        fail($sformatf("%s began before %s was complete", describe(t), describe(e)));
      end
      t.t_window = window;
      tidy_line(t.line);
    endfunction

    static function void bind_index(txn t, int index);
      if (t.victim) begin
        if (index < 32 || index > 47)
          fail($sformatf("victim index %0d outside 32 to 47", index));
      end else if (index < 0 || index >= tt_depth) begin
        fail($sformatf("%s given index %0d outside the request entries", describe(t), index));
        return;
      end
      if (t.index >= 0 && t.index != index)
        fail($sformatf("%s seen with index %0d and %0d", describe(t), t.index, index));
      if (by_index[index] != null)
        if (by_index[index] != t && !by_index[index].index_free && !by_index[index].lost)
          fail($sformatf("index %0d given to %s while %s holds it", index, describe(t), describe(by_index[index])));
      t.index = index;
      by_index[index] = t;
    endfunction

    static function logic [31:0] all_but(int source);
      return ~(32'd1 << source);
    endfunction

    // the bank pass as the transaction's first result shows it
    static function void apply(txn t);
      byte m;
      lookup_t r;
      logic [2:0] op;
      logic [31:0] mask;
      int index;
      bit exact;
      if (t.applied)
        return;
      start(t);
      t.applied = 1'b1;
      t.t_apply = now;
      m = modes_between(t.t_window, now);
      t.modes = m;
      index = set_index(t.line);
      case (t.opcode)
        REQ_READ_SHARED: op = OP_ADD_SHARER;
        REQ_READ_UNIQUE: op = OP_MAKE_UNIQUE;
        REQ_EVICT: op = OP_REMOVE_SHARER;
        REQ_WRITE_BACK_FULL: op = OP_REMOVE_SHARER;
        default: op = OP_SET_PRESENCE;
      endcase
      mask = 32'd1 << t.target;
      case (t.opcode)
        REQ_READ_SHARED: t.expect_broadcast = all_but(t.source);
        REQ_READ_UNIQUE: t.expect_broadcast = all_but(t.source);
        REQ_WRITE_UNIQUE_FULL_STASH: t.expect_broadcast = '1;
        default: t.expect_broadcast = '0;
      endcase
      t.allow_broadcast = (m & (MODE_B | MODE_T)) != 0;
      t.allow_filtered = (m & MODE_F) != 0;
      t.forced_broadcast = untrusted_from >= 0 && t.t_window > untrusted_from
                           && (untrusted_wipe < 0 || t.t_window <= untrusted_wipe);
      if (t.forced_broadcast) begin
        t.allow_broadcast = 1'b1;
        t.allow_filtered = 1'b0;
      end
      t.expect_filtered = '0;
      t.filtered_exact = 1'b1;
      exact = !line_inexact.exists(t.line) && !sets[index].corrupt;
      if (sets[index].corrupt && (m & MODE_B) == 0 && (untrusted_from < 0 || untrusted_wipe >= 0)) begin
        untrusted_from = now;
        untrusted_wipe = -1;
      end
      if ((m & (MODE_T | MODE_F)) != 0 && !((m & MODE_B) != 0 && t.t_window < last_wipe)) begin
        if (set_open[index] > 1 || t.t_window <= sets[index].last_apply)
          sets[index].known = 1'b0;
        sets[index].last_apply = now;
        r = filter_apply(t.line, op, t.source, mask);
        case (t.opcode)
          REQ_READ_SHARED: begin
            t.expect_filtered = (r.state == ST_E || r.state == ST_M) ? (r.presence & all_but(t.source)) : '0;
            t.filtered_unique = (r.presence & all_but(t.source)) == 0;
          end
          REQ_READ_UNIQUE: t.expect_filtered = r.presence & all_but(t.source);
          REQ_WRITE_UNIQUE_FULL_STASH: t.expect_filtered = r.presence;
          default: ;
        endcase
        t.filtered_exact = exact;
        if (t.opcode == REQ_READ_UNIQUE || t.opcode == REQ_WRITE_UNIQUE_FULL_STASH)
          line_inexact.delete(t.line);
      end else begin
        t.filtered_exact = 1'b0;
      end
      if ((m & MODE_B) != 0 && (m & (MODE_T | MODE_F)) != 0) begin
        line_inexact[t.line] = 1'b1;
        sets[index].loose = 1'b1;
        sets[index].known = 1'b0;
      end
      set_open[index]--;
    endfunction

    // the decline's second pass, which removes the entry and never allocates
    static function void apply_second_pass(txn t);
      byte m;
      int index;
      index = set_index(t.line);
      m = modes_between(t.t_answer, now);
      if ((m & (MODE_T | MODE_F)) != 0) begin
        if (set_open[index] > 1 || t.t_answer <= sets[index].last_apply)
          sets[index].known = 1'b0;
        sets[index].last_apply = now;
        void'(filter_apply(t.line, OP_SET_PRESENCE, t.source, '0));
      end
      if ((m & MODE_B) != 0 && (m & (MODE_T | MODE_F)) != 0) begin
        line_inexact[t.line] = 1'b1;
        sets[index].loose = 1'b1;
        sets[index].known = 1'b0;
      end
      set_open[index]--;
    endfunction

    static function void update_finished(txn t);
      if (t.finished || t.victim)
        return;
      if (t.done && (!t.ack_needed || t.ack_seen)) begin
        t.finished = 1'b1;
        t.t_finish = now;
        tidy_line(t.line);
      end
    endfunction

    static function void mark_done(txn t);
      if (t.done)
        return;
      t.done = 1'b1;
      t.t_done = now;
      t.index_free = 1'b1;
      requests_in_node--;
      if (by_source.exists(source_key(t.source, t.txnid)) && by_source[source_key(t.source, t.txnid)] == t && !t.ack_needed)
        by_source.delete(source_key(t.source, t.txnid));
      update_finished(t);
    endfunction

    // a read's MemRead at its uncontended edge dates the fill of the victim it forecast
    static function void note_fill(txn t);
      if (t.forecast_valid && t.snooped == 0 && now == t.t_req + MEM_READ_AFTER_REQ)
        fill_edge[t.forecast] = t.t_req + FILL_AFTER_REQ;
    endfunction

    // an entry that the victim found past its bank pass, and still there, at the insertion
    static function bit past_at_insertion(txn e, longint fill);
      if (e.victim)
        return e.t_start <= fill && (e.t_finish == 0 || e.t_finish > fill + 1);
      return e.applied && e.t_apply <= fill && (!e.finished || e.t_finish > fill + 1);
    endfunction

    // lines that waited for a CompAck at an edge, which a full tracker would keep in the table
    static function int acks_due(longint moment);
      int count;
      count = 0;
      foreach (open_txns[i])
        if (!open_txns[i].victim && !open_txns[i].lost && open_txns[i].done && open_txns[i].ack_needed
            && open_txns[i].t_done <= moment && (open_txns[i].t_ack < 0 || open_txns[i].t_ack > moment))
          count++;
      return count;
    endfunction

    // the cases that a back-invalidation meets, counted at its first snoop
    static function void count_victim_cases(txn v);
      txn prior;
      txn r;
      longint fill;
      bit in_time;
      bit prior_open;
      prior = last_victim.exists(v.line) ? last_victim[v.line] : null;
      last_victim[v.line] = v;

      // An earlier back-invalidation of the line was still open when this one was reported,
      // if every bank pass in the set that could have reported it had shown its result
      // before the earlier one finished.
      if (prior != null && prior != v && prior.t_finish != 0) begin
        in_time = 1'b1;
        foreach (open_txns[i]) begin
          r = open_txns[i];
          if (r.victim || r.lost || r.line == v.line || set_index(r.line) != set_index(v.line) || r.t_req >= v.t_start)
            continue;
          if (r.opcode == REQ_EVICT || r.opcode == REQ_WRITE_BACK_FULL)
            continue;
          if (!r.applied || r.t_apply >= prior.t_finish)
            in_time = 1'b0;
        end
        if (in_time)
          victim_cases[CASE_BEHIND_VICTIM]++;
      end

      if (!fill_edge.exists(v.line))
        return;
      fill = fill_edge[v.line];
      fill_edge.delete(v.line);
      prior_open = prior != null && prior != v && (prior.t_finish == 0 || prior.t_finish >= fill);
      foreach (open_txns[i]) begin
        r = open_txns[i];
        if (r.victim || r.lost || r.line != v.line)
          continue;
        if (r.t_req == fill)
          victim_cases[CASE_FILL_CYCLE]++;
        if (r.t_req == fill + 1) begin
          victim_cases[CASE_INSERT_CYCLE]++;
          if (r.ahead_open == 1 && past_at_insertion(r.ahead, fill))
            victim_cases[CASE_SAME_TAIL]++;
        end
        if (r.t_req < fill && r.pass_repeated && !r.applied && !prior_open)
          victim_cases[CASE_BEFORE_RESPONSE]++;
        if (r.done && r.ack_needed && r.t_done <= fill && (r.t_ack < 0 || r.t_ack > fill + 1)
            && acks_due(r.t_done) < COMPACK_ENTRIES)
          victim_cases[CASE_TRACKER]++;
      end
    endfunction

    // the transaction that a snoop belongs to
    static function txn snoop_seen(int index, int target, logic [3:0] opcode, line_t line);
      txn t;
      t = null;
      if (index >= 32 && index <= 47) begin
        t = by_index[index];
        if (t != null) begin
          if (!t.victim || t.line != line || t.retired) begin
            if (t.victim && !t.retired)
              retire_victim(t);
            t = null;
          end
        end
        if (t == null) begin
          victim_t v;
          t = new();
          txn_count++;
          t.id = txn_count;
          t.victim = 1'b1;
          t.line = line;
          victim_log[line] = 1'b1;
          t.opcode = REQ_READ_UNIQUE;
          t.t_req = now;
          t.sampled = 1'b1;
          bind_index(t, index);
          line_queue[line].push_back(t);
          open_txns.push_back(t);
          start(t);
          t.applied = 1'b1;
          t.modes = modes_between(now, now);
          v = filter_victim(line);
          t.allow_broadcast = 1'b0;
          t.allow_filtered = 1'b1;
          t.filtered_exact = v.known;
          t.expect_filtered = v.presence;
          t.expect_broadcast = v.presence;
          count_victim_cases(t);
        end
        if (opcode != SNP_UNIQUE)
          fail($sformatf("%s sent snoop opcode %0d", describe(t), opcode));
      end else begin
        if (index < tt_depth)
          if (by_index[index] != null)
            if (!by_index[index].index_free && !by_index[index].victim && by_index[index].line == line && !by_index[index].lost)
              t = by_index[index];
        if (t == null && line_queue.exists(line)) begin
          // the oldest request on the line that may still snoop, whose order is judged when it starts
          foreach (line_queue[line][i]) begin
            if (t == null)
              if (!line_queue[line][i].victim && !line_queue[line][i].done && !line_queue[line][i].outcome
                  && line_queue[line][i].opcode != REQ_EVICT && line_queue[line][i].opcode != REQ_WRITE_BACK_FULL)
                t = line_queue[line][i];
          end
        end
        if (t == null) begin
          fail($sformatf("snoop index %0d for line %h, which has no transaction", index, line));
          return null;
        end
        bind_index(t, index);
        apply(t);
        case (t.opcode)
          REQ_READ_SHARED: if (opcode != SNP_SHARED) fail($sformatf("%s sent snoop opcode %0d", describe(t), opcode));
          REQ_READ_UNIQUE: if (opcode != SNP_UNIQUE) fail($sformatf("%s sent snoop opcode %0d", describe(t), opcode));
          REQ_WRITE_UNIQUE_FULL_STASH: if (opcode != SNP_MAKE_INVALID) fail($sformatf("%s sent snoop opcode %0d", describe(t), opcode));
          default: fail($sformatf("%s sent a snoop", describe(t)));
        endcase
        if ((t.opcode == REQ_READ_SHARED || t.opcode == REQ_READ_UNIQUE) && target == t.source)
          fail($sformatf("%s snooped its own requester", describe(t)));
        if (t.outcome)
          fail($sformatf("%s snooped cluster %0d after its completion", describe(t), target));
      end
      if (target < 0 || target >= CLUSTERS) begin
        fail($sformatf("%s snooped node %0d, not a cluster", describe(t), target));
        return t;
      end
      if (t.snooped[target])
        fail($sformatf("%s snooped cluster %0d twice", describe(t), target));
      t.snooped[target] = 1'b1;
      return t;
    endfunction

    static function void answer_sampled(txn t, int source, bit with_data, logic [2:0] resp, data_t value);
      if (!t.snooped[source])
        fail($sformatf("%s: an answer from cluster %0d that was not snooped", describe(t), source));
      t.answered[source] = 1'b1;
      if (with_data) begin
        t.answer_data = 1'b1;
        t.answer_value = value;
      end
      if (resp == RESP_SC)
        t.answer_shared = 1'b1;
    endfunction

    static function void check_answers(txn t, string what);
      if (t.answered != t.snooped)
        fail($sformatf("%s: %s before every snoop was answered (snooped %h, answered %h)", describe(t), what, t.snooped, t.answered));
    endfunction

    // the read's outcome, at MemRead or the first CompData beat
    static function void read_outcome(txn t, bit with_data, logic [2:0] resp);
      bit may_unique;
      bit may_shared;
      apply(t);
      if (t.outcome)
        return;
      t.outcome = 1'b1;
      check_answers(t, with_data ? "CompData" : "MemRead");
      check_snoop_set(t, "read");
      if (with_data && !t.answer_data)
        fail($sformatf("%s: CompData from the line buffer although no snoop returned data", describe(t)));
      if (!with_data && t.answer_data)
        fail($sformatf("%s: MemRead although a snoop returned the dirty line", describe(t)));
      if (t.opcode == REQ_READ_UNIQUE) begin
        if (with_data && resp != RESP_UD)
          fail($sformatf("%s: CompData with Resp %0d, expected UD", describe(t), resp));
        if (!with_data && resp != RESP_UC)
          fail($sformatf("%s: MemRead with Resp %0d, expected UC", describe(t), resp));
        return;
      end
      if (with_data) begin
        if (resp != RESP_SC)
          fail($sformatf("%s: CompData with Resp %0d, expected SC", describe(t), resp));
        return;
      end
      may_unique = 1'b0;
      may_shared = 1'b0;
      if ((t.modes & MODE_B) != 0) begin
        if (t.answer_shared)
          may_shared = 1'b1;
        else
          may_unique = 1'b1;
      end
      // in tracking mode the pass records S beside any other presence bit, so UC needs an empty vector too
      if ((t.modes & MODE_T) != 0 || t.forced_broadcast) begin
        if (t.answer_shared || (t.filtered_exact && !t.filtered_unique))
          may_shared = 1'b1;
        else if (!t.filtered_exact)
          may_shared = 1'b1;
        if (!t.answer_shared && (!t.filtered_exact || t.filtered_unique))
          may_unique = 1'b1;
      end
      if (t.allow_filtered) begin
        if (!t.filtered_exact) begin
          may_unique = 1'b1;
          may_shared = 1'b1;
        end else if (t.filtered_unique) begin
          may_unique = 1'b1;
        end else begin
          may_shared = 1'b1;
        end
      end
      if (resp == RESP_UC && !may_unique)
        fail($sformatf("%s: granted UC where SC was due", describe(t)));
      else if (resp == RESP_SC && !may_shared)
        fail($sformatf("%s: granted SC where UC was due", describe(t)));
      else if (resp != RESP_UC && resp != RESP_SC)
        fail($sformatf("%s: MemRead with Resp %0d", describe(t), resp));
    endfunction

    // every transaction over and every back-invalidation checked
    static function void quiet_check();
      foreach (open_txns[i]) begin
        if (open_txns[i].lost)
          continue;
        if (open_txns[i].victim) begin
          if (!open_txns[i].retired)
            retire_victim(open_txns[i]);
        end else if (!open_txns[i].finished) begin
          fail($sformatf("%s never completed", describe(open_txns[i])));
        end
      end
      open_txns.delete();
      line_queue.delete();
      fill_edge.delete();
      last_victim.delete();
      for (int i = 0; i < 64; i++)
        if (by_index[i] != null)
          if (by_index[i].finished || by_index[i].retired || by_index[i].index_free)
            by_index[i] = null;
      filter_quiet_check();
    endfunction

    // a core reset loses every transaction
    static function void lose_everything();
      foreach (open_txns[i])
        open_txns[i].lost = 1'b1;
      open_txns.delete();
      line_queue.delete();
      fill_edge.delete();
      last_victim.delete();
      by_source.delete();
      for (int i = 0; i < 64; i++)
        by_index[i] = null;
      for (int i = 0; i < ALL_SETS; i++)
        set_open[i] = 0;
      requests_in_node = 0;
    endfunction

    static function void model_init();
      mode_hist = new[MAX_EDGES];
      for (int i = 0; i < ALL_SETS; i++) begin
        sets[i] = new();
        set_open[i] = 0;
      end
      for (int i = 0; i < 64; i++)
        by_index[i] = null;
    endfunction

  endclass

  function automatic void fail(string msg);
    ref_model::fail(msg);
  endfunction

  function automatic void note(string msg);
    ref_model::note(msg);
  endfunction

  function automatic void seed_random(int unsigned seed);
    ref_model::seed_random(seed);
  endfunction

  function automatic int unsigned rand32();
    return ref_model::rand32();
  endfunction

  function automatic int urange(int low, int high);
    return ref_model::urange(low, high);
  endfunction

  function automatic bit chance(int percent);
    return ref_model::chance(percent);
  endfunction

  function automatic int bank_of(line_t line);
    return ref_model::bank_of(line);
  endfunction

  function automatic int set_of(line_t line);
    return ref_model::set_of(line);
  endfunction

  function automatic int set_index(line_t line);
    return ref_model::set_index(line);
  endfunction

  function automatic line_t make_line(int bank, int set, int home, int tag);
    return ref_model::make_line(bank, set, home, tag);
  endfunction

  function automatic data_t make_data(longint stamp, line_t line);
    return ref_model::make_data(stamp, line);
  endfunction

  function automatic data_t fresh_data(line_t line);
    return ref_model::fresh_data(line);
  endfunction

  function automatic data_t latest(line_t line);
    return ref_model::latest(line);
  endfunction

  function automatic void mode_record();
    ref_model::mode_record();
  endfunction

  function automatic void mode_blur(byte m, int edges);
    ref_model::mode_blur(m, edges);
  endfunction

  function automatic byte modes_between(longint first, longint last);
    return ref_model::modes_between(first, last);
  endfunction

  function automatic void filter_wipe();
    ref_model::filter_wipe();
  endfunction

  function automatic int find_way(set_model s, line_t line);
    return ref_model::find_way(s, line);
  endfunction

  function automatic int find_overflow(set_model s, line_t line);
    return ref_model::find_overflow(s, line);
  endfunction

  function automatic void plru_touch(set_model s, int w);
    ref_model::plru_touch(s, w);
  endfunction

  function automatic int plru_victim(set_model s);
    return ref_model::plru_victim(s);
  endfunction

  function automatic bit set_full(set_model s);
    return ref_model::set_full(s);
  endfunction

  function automatic void allocate(set_model s, line_t line, logic [1:0] state, logic [31:0] presence);
    ref_model::allocate(s, line, state, presence);
  endfunction

  function automatic lookup_t filter_apply(line_t line, logic [2:0] op, int source, logic [31:0] mask);
    return ref_model::filter_apply(line, op, source, mask);
  endfunction

  function automatic victim_t filter_victim(line_t line);
    return ref_model::filter_victim(line);
  endfunction

  function automatic void filter_quiet_check();
    ref_model::filter_quiet_check();
  endfunction

  function automatic int way_of(line_t line);
    return ref_model::way_of(line);
  endfunction

  function automatic bit set_exact(line_t line);
    return ref_model::set_exact(line);
  endfunction

  function automatic bit next_victim(int index, output line_t victim);
    return ref_model::next_victim(index, victim);
  endfunction

  function automatic int plru_way(int index);
    return ref_model::plru_way(index);
  endfunction

  function automatic void plant_presence_fault(int index, int w);
    ref_model::plant_presence_fault(index, w);
  endfunction

  function automatic void plant_tag_fault(int index);
    ref_model::plant_tag_fault(index);
  endfunction

  function automatic logic [31:0] filter_presence(line_t line);
    return ref_model::filter_presence(line);
  endfunction

  function automatic int source_key(int source, int txnid);
    return ref_model::source_key(source, txnid);
  endfunction

  function automatic txn new_request(int source, int txnid, logic [3:0] opcode, line_t line, int target);
    return ref_model::new_request(source, txnid, opcode, line, target);
  endfunction

  function automatic string describe(txn t);
    return ref_model::describe(t);
  endfunction

  function automatic void request_sampled(txn t);
    ref_model::request_sampled(t);
  endfunction

  function automatic void note_fill(txn t);
    ref_model::note_fill(t);
  endfunction

  function automatic bit victim_finished(txn t);
    return ref_model::victim_finished(t);
  endfunction

  function automatic void check_snoop_set(txn t, string what);
    ref_model::check_snoop_set(t, what);
  endfunction

  function automatic void retire_victim(txn t);
    ref_model::retire_victim(t);
  endfunction

  function automatic void tidy_line(line_t line);
    ref_model::tidy_line(line);
  endfunction

  function automatic void start(txn t);
    ref_model::start(t);
  endfunction

  function automatic void bind_index(txn t, int index);
    ref_model::bind_index(t, index);
  endfunction

  function automatic logic [31:0] all_but(int source);
    return ref_model::all_but(source);
  endfunction

  function automatic void apply(txn t);
    ref_model::apply(t);
  endfunction

  function automatic void apply_second_pass(txn t);
    ref_model::apply_second_pass(t);
  endfunction

  function automatic void update_finished(txn t);
    ref_model::update_finished(t);
  endfunction

  function automatic void mark_done(txn t);
    ref_model::mark_done(t);
  endfunction

  function automatic txn snoop_seen(int index, int target, logic [3:0] opcode, line_t line);
    return ref_model::snoop_seen(index, target, opcode, line);
  endfunction

  function automatic void answer_sampled(txn t, int source, bit with_data, logic [2:0] resp, data_t value);
    ref_model::answer_sampled(t, source, with_data, resp, value);
  endfunction

  function automatic void check_answers(txn t, string what);
    ref_model::check_answers(t, what);
  endfunction

  function automatic void read_outcome(txn t, bit with_data, logic [2:0] resp);
    ref_model::read_outcome(t, with_data, resp);
  endfunction

  function automatic void quiet_check();
    ref_model::quiet_check();
  endfunction

  function automatic void lose_everything();
    ref_model::lose_everything();
  endfunction

  function automatic void model_init();
    ref_model::model_init();
  endfunction

endpackage
