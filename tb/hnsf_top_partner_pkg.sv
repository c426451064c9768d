package hnsf_top_partner_pkg;

  import hnsf_pkg::*;
  import hnsf_top_ref_pkg::*;

  // what a flit to the node means once the node samples it
  localparam int K_REQ = 0;
  localparam int K_SNP_RESP = 1;
  localparam int K_SNP_DATA = 2;
  localparam int K_COMP_ACK = 3;
  localparam int K_STASH_ACCEPT = 4;
  localparam int K_STASH_DECLINE = 5;
  localparam int K_MEM_ACK = 6;
  localparam int K_WB_DATA = 7;
  localparam int K_STASH_WDATA = 8;
  localparam int K_RAW = 9;

  localparam byte CS_I = 0;
  localparam byte CS_SC = 1;
  localparam byte CS_UC = 2;
  localparam byte CS_UD = 3;

  class flit_in;
    int kind;
    logic [287:0] bits = '0;
    longint t_ready;
    txn owner;
    int source;
    int beat;
    logic [2:0] resp = '0;
    data_t value = '0;
  endclass

  flit_in queue_req[$];
  flit_in queue_rsp[$];
  flit_in queue_dat[$];

  // partner timing, in edges
  int snoop_delay_min = 1;
  int snoop_delay_max = 6;
  int ack_delay_min = 1;
  int ack_delay_max = 8;
  int memory_delay_min = 3;
  int memory_delay_max = 12;
  int write_ack_delay_min = 2;
  int write_ack_delay_max = 10;
  int data_delay_min = 1;
  int data_delay_max = 6;
  int answer_delay_min = 1;
  int answer_delay_max = 5;

  // a cluster whose CompAck is held back, to keep its line in the CompAck tracker
  int slow_ack_cluster = -1;
  int slow_ack_delay = 0;

  // directed cases hold back one partner's answers
  localparam longint HELD = 64'h3FFF_FFFF_FFFF_FFFF;
  int slow_snoop_cluster = -1;
  int slow_snoop_delay = 0;
  int held_offer_cluster = -1;
  bit held_read_valid = 1'b0;
  line_t held_read_line = '0;
  int held_read_delay = 0;
  bit held_write_valid = 1'b0;
  line_t held_write_line = '0;
  int held_write_delay = 0;
  bit writer_keeps_shared = 1'b0;

  // partner choices, in percent
  int accept_percent = 70;
  int keep_shared_percent = 50;
  int silent_drop_percent = 30;

  // clusters
  byte cache_state[longint];
  data_t cache_data[longint];
  txn pending[longint];
  txn incoming[longint];
  bit awaiting_ack[longint];
  bit [127:0] txnid_used[CLUSTERS];

  // The node's own mesh ID, which every line that it homes carries in PA[21:16]. The
  // mesh names it as the source of the node's flits, and memory takes PA[21:16] from it.
  int home_id = 0;

  // memory
  data_t memory_data[line_t];
  int writes_open[line_t];
  int memory_reads = 0;
  int memory_writes = 0;

  class memory_write;
    line_t line = '0;
    int beats;
    data_t value = '0;
    txn owner;
  endclass

  memory_write writes_pending[int];

  class memory_read;
    line_t line = '0;
    int target;
    int txnid;
    logic [2:0] resp = '0;
    data_t value = '0;
    longint t_beat;
    int beat;
    txn owner;
  endclass

  memory_read reads_pending[$];

  int stash_offers = 0;
  int stash_accepts = 0;
  int stash_declines = 0;
  int snoops_seen = 0;
  int victims_seen = 0;

  int force_answer = -1;

  // class methods are called rather than copied into every caller, so the bodies live in a class
  class partner_model;

    static function longint key(int cluster, line_t line);
      return {17'd0, line, cluster[4:0]};
    endfunction

    static function byte state_of(int cluster, line_t line);
      longint k;
      k = key(cluster, line);
      if (cache_state.exists(k))
        return cache_state[k];
      return CS_I;
    endfunction

    static function void set_state(int cluster, line_t line, byte state);
      longint k;
      k = key(cluster, line);
      if (state == CS_I) begin
        cache_state.delete(k);
        cache_data.delete(k);
      end else begin
        cache_state[k] = state;
      end
    endfunction

    static function bit is_busy(int cluster, line_t line);
      longint k;
      k = key(cluster, line);
      return pending.exists(k) || incoming.exists(k) || awaiting_ack.exists(k);
    endfunction

    static function line_t memory_line(line_t line);
      return {line[41:16], 6'(home_id), line[9:0]};
    endfunction

    static function data_t memory_value(line_t line);
      if (memory_data.exists(memory_line(line)))
        return memory_data[memory_line(line)];
      return make_data(0, memory_line(line));
    endfunction

    static function longint after(int low, int high);
      return now + longint'(urange(low, high));
    endfunction

    static function longint snoop_time(int cluster);
      if (cluster == slow_snoop_cluster)
        return now + slow_snoop_delay;
      return after(snoop_delay_min, snoop_delay_max);
    endfunction

    static function longint answer_time(int cluster);
      if (cluster == held_offer_cluster)
        return HELD;
      return after(answer_delay_min, answer_delay_max);
    endfunction

    // the held answers go out now
    static function void release_answers();
      foreach (queue_rsp[i])
        if (queue_rsp[i].t_ready == HELD)
          queue_rsp[i].t_ready = now;
      held_offer_cluster = -1;
    endfunction

    static function longint ack_time(int cluster);
      if (cluster == slow_ack_cluster)
        return now + slow_ack_delay;
      return after(ack_delay_min, ack_delay_max);
    endfunction

    static function void push_rsp(int kind, logic [3:0] opcode, int txnid, int source, logic [2:0] resp, txn owner, longint t_ready);
      flit_in f;
      f = new();
      f.kind = kind;
      f.bits = '0;
      f.bits[3:0] = opcode;
      f.bits[11:4] = txnid[7:0];
      f.bits[17:12] = source[5:0];
      f.bits[20:18] = resp;
      f.owner = owner;
      f.source = source;
      f.resp = resp;
      f.t_ready = t_ready;
      queue_rsp.push_back(f);
    endfunction

    static function void push_dat(int kind, logic [3:0] opcode, int txnid, int source, logic [2:0] resp, data_t value, txn owner, longint t_ready);
      flit_in f;
      for (int beat = 0; beat < 2; beat++) begin
        f = new();
        f.kind = kind;
        f.bits = '0;
        f.bits[3:0] = opcode;
        f.bits[11:4] = txnid[7:0];
        f.bits[17:12] = source[5:0];
        f.bits[20:18] = resp;
        f.bits[21] = beat[0];
        f.bits[287:32] = value[beat*256 +: 256];
        f.owner = owner;
        f.source = source;
        f.beat = beat;
        f.resp = resp;
        f.value = value;
        f.t_ready = t_ready + beat;
        queue_dat.push_back(f);
      end
    endfunction

    // one writer or many readers at every install, and never an old value
    static function void install(int cluster, line_t line, byte state, data_t value, string what);
      byte other;
      if (value != latest(line))
        fail($sformatf("cluster %0d received stale data for line %h (%s)", cluster, line, what));
      for (int c = 0; c < CLUSTERS; c++) begin
        if (c == cluster)
          continue;
        other = state_of(c, line);
        if (other == CS_I)
          continue;
        if (state >= CS_UC)
          fail($sformatf("cluster %0d granted a unique copy of line %h while cluster %0d holds it in state %0d (%s)", cluster, line, c, other, what));
        else if (other >= CS_UC)
          fail($sformatf("cluster %0d granted a shared copy of line %h while cluster %0d holds it uniquely (%s)", cluster, line, c, what));
      end
      set_state(cluster, line, state);
      cache_data[key(cluster, line)] = value;
    endfunction

    static function int free_txnid(int cluster);
      for (int i = 0; i < 128; i++)
        if (!txnid_used[cluster][i])
          return i;
      return -1;
    endfunction

    static function bit can_issue(int cluster, line_t line);
      return !is_busy(cluster, line) && free_txnid(cluster) >= 0;
    endfunction

    // a request from a cluster whose state the caller has checked
    static function txn issue(int cluster, logic [3:0] opcode, line_t line, int target, longint t_ready);
      if (!can_issue(cluster, line)) begin
        fail($sformatf("bench issued a request for busy cluster %0d line %h", cluster, line));
        return null;
      end
      return issue_txnid(cluster, opcode, line, target, free_txnid(cluster), t_ready);
    endfunction

    // a request with a TxnID that the caller chose
    static function txn issue_txnid(int cluster, logic [3:0] opcode, line_t line, int target, int txnid, longint t_ready);
      txn t;
      flit_in f;
      if (is_busy(cluster, line) || txnid < 0 || txnid > 127 || txnid_used[cluster][txnid]) begin
        fail($sformatf("bench issued TxnID %0d of cluster %0d for line %h, which it may not", txnid, cluster, line));
        return null;
      end
      txnid_used[cluster][txnid] = 1'b1;
      t = new_request(cluster, txnid, opcode, line, target);
      case (opcode)
        REQ_EVICT: set_state(cluster, line, CS_I);
        REQ_WRITE_BACK_FULL: t.value = cache_data[key(cluster, line)];
        default: ;
      endcase
      pending[key(cluster, line)] = t;
      f = new();
      f.kind = K_REQ;
      f.bits = '0;
      f.bits[3:0] = opcode;
      f.bits[11:4] = txnid[7:0];
      f.bits[17:12] = cluster[5:0];
      f.bits[65:18] = {line, 6'd0};
      f.bits[71:66] = target[5:0];
      f.owner = t;
      f.t_ready = t_ready;
      queue_req.push_back(f);
      return t;
    endfunction

    static function void release_request(txn t);
      longint k;
      k = key(t.source, t.line);
      if (pending.exists(k) && pending[k] == t)
        pending.delete(k);
      txnid_used[t.source][t.txnid] = 1'b0;
    endfunction

    // A request with the TxnID of an earlier one whose data the cluster has received but
    // whose CompAck it still holds. The earlier transaction keeps its own flits, so that
    // each CompAck names the transaction that it belongs to. A ReadShared served from a
    // snoop may be reused once its CompData is in, before its MemWriteAck.
    static function txn issue_reusing(int cluster, logic [3:0] opcode, line_t line, txn earlier, longint t_ready);
      txn t;
      flit_in f;
      if (is_busy(cluster, line) || earlier.source != cluster || !(earlier.done || earlier.compdata_beats == 2) || earlier.ack_seen) begin
        fail($sformatf("bench reused TxnID %0d of cluster %0d for line %h, which it may not", earlier.txnid, cluster, line));
        return null;
      end
      t = new_request(cluster, earlier.txnid, opcode, line, 0);
      pending[key(cluster, line)] = t;
      f = new();
      f.kind = K_REQ;
      f.bits = '0;
      f.bits[3:0] = opcode;
      f.bits[11:4] = earlier.txnid[7:0];
      f.bits[17:12] = cluster[5:0];
      f.bits[65:18] = {line, 6'd0};
      f.owner = t;
      f.t_ready = t_ready;
      queue_req.push_back(f);
      return t;
    endfunction

    // silent actions of a cluster
    static function bit cluster_write(int cluster, line_t line);
      byte state;
      data_t value;
      state = state_of(cluster, line);
      if ((state != CS_UC && state != CS_UD) || is_busy(cluster, line))
        return 1'b0;
      for (int c = 0; c < CLUSTERS; c++)
        if (c != cluster && state_of(c, line) != CS_I)
          fail($sformatf("cluster %0d writes line %h while cluster %0d holds a copy", cluster, line, c));
      value = fresh_data(line);
      latest_data[line] = value;
      set_state(cluster, line, CS_UD);
      cache_data[key(cluster, line)] = value;
      return 1'b1;
    endfunction

    static function bit cluster_drop(int cluster, line_t line);
      byte state;
      state = state_of(cluster, line);
      if ((state != CS_SC && state != CS_UC) || is_busy(cluster, line))
        return 1'b0;
      set_state(cluster, line, CS_I);
      return 1'b1;
    endfunction

    // snoops to a cluster
    static function void cluster_snoop(int cluster, line_t line, logic [3:0] opcode, int index, txn owner);
      longint k;
      byte state;
      txn p;
      bit write_back;
      bit keep;
      k = key(cluster, line);
      snoops_seen++;
      if (awaiting_ack.exists(k))
        fail($sformatf("snoop to cluster %0d for line %h before its CompAck was sampled", cluster, line));
      state = state_of(cluster, line);
      p = pending.exists(k) ? pending[k] : null;
      write_back = 1'b0;
      if (p != null)
        write_back = (p.opcode == REQ_WRITE_BACK_FULL && !p.wb_lost && p.source == cluster);
      if (write_back) begin
        // the writer answers from the copy that it is writing back
        if (opcode == SNP_SHARED && writer_keeps_shared) begin
          // a copy-back with Resp SC follows, since the data reaches memory through the ReadShared
          p.wb_shared = 1'b1;
          set_state(cluster, line, CS_SC);
          push_dat(K_SNP_DATA, DAT_SNP_RESP_DATA, index, cluster, RESP_SC, p.value, owner, snoop_time(cluster));
          return;
        end
        p.wb_lost = 1'b1;
        set_state(cluster, line, CS_I);
        if (opcode == SNP_MAKE_INVALID)
          push_rsp(K_SNP_RESP, RSP_SNP_RESP, index, cluster, RESP_I, owner, snoop_time(cluster));
        else
          push_dat(K_SNP_DATA, DAT_SNP_RESP_DATA, index, cluster, RESP_I, p.value, owner, snoop_time(cluster));
        return;
      end
      keep = chance(keep_shared_percent);
      case (opcode)
        SNP_SHARED: begin
          if (state == CS_UD) begin
            push_dat(K_SNP_DATA, DAT_SNP_RESP_DATA, index, cluster, keep ? RESP_SC : RESP_I, cache_data[k], owner,
                     snoop_time(cluster));
            set_state(cluster, line, keep ? CS_SC : CS_I);
          end else if (state == CS_I) begin
            push_rsp(K_SNP_RESP, RSP_SNP_RESP, index, cluster, RESP_I, owner, snoop_time(cluster));
          end else begin
            push_rsp(K_SNP_RESP, RSP_SNP_RESP, index, cluster, keep ? RESP_SC : RESP_I, owner, snoop_time(cluster));
            set_state(cluster, line, keep ? CS_SC : CS_I);
          end
        end
        SNP_UNIQUE: begin
          if (state == CS_UD)
            push_dat(K_SNP_DATA, DAT_SNP_RESP_DATA, index, cluster, RESP_I, cache_data[k], owner, snoop_time(cluster));
          else
            push_rsp(K_SNP_RESP, RSP_SNP_RESP, index, cluster, RESP_I, owner, snoop_time(cluster));
          set_state(cluster, line, CS_I);
        end
        default: begin
          push_rsp(K_SNP_RESP, RSP_SNP_RESP, index, cluster, RESP_I, owner, snoop_time(cluster));
          set_state(cluster, line, CS_I);
        end
      endcase
    endfunction

    static function void cluster_offer(int cluster, line_t line, int index, txn t);
      longint k;
      bit accept;
      k = key(cluster, line);
      stash_offers++;
      if (awaiting_ack.exists(k))
        fail($sformatf("StashOffer of line %h to cluster %0d before its CompAck for the line was sampled (Interface, Ordering on one address)",
                       line, cluster));
      if (state_of(cluster, line) != CS_I)
        fail($sformatf("StashOffer of line %h to cluster %0d, which still holds it", line, cluster));
      accept = chance(accept_percent);
      if (force_answer >= 0)
        accept = force_answer[0];
      if (is_busy(cluster, line))
        accept = 1'b0;
      if (accept) begin
        stash_accepts++;
        incoming[k] = t;
        push_rsp(K_STASH_ACCEPT, RSP_STASH_ACCEPT, index, cluster, RESP_I, t, answer_time(cluster));
      end else begin
        stash_declines++;
        push_rsp(K_STASH_DECLINE, RSP_STASH_DECLINE, index, cluster, RESP_I, t, answer_time(cluster));
      end
    endfunction

    // the write takes effect once every other copy is gone
    static function void stash_outcome(txn t);
      apply(t);
      if (t.outcome)
        return;
      t.outcome = 1'b1;
      if (t.data_beats < 2)
        fail($sformatf("%s: Comp or StashOffer before its data arrived", describe(t)));
      check_answers(t, "Comp or StashOffer");
      check_snoop_set(t, "stash");
      latest_data[t.line] = t.value;
      for (int c = 0; c < CLUSTERS; c++)
        if (state_of(c, t.line) != CS_I)
          fail($sformatf("%s: cluster %0d kept a copy through the stash", describe(t), c));
    endfunction

    // node messages on SNP out
    static function void node_snp(logic [95:0] flit);
      logic [3:0] opcode;
      int index;
      int target;
      line_t line;
      txn t;
      opcode = flit[3:0];
      index = int'(flit[11:4]);
      target = int'(flit[17:12]);
      line = flit[59:18];
      if (flit[95:60] != 0)
        fail($sformatf("SNP flit with reserved bits %h", flit[95:60]));
      if (opcode == OPC_LCRD_RETURN || opcode > SNP_STASH_OFFER) begin
        fail($sformatf("SNP flit with opcode %0d", opcode));
        return;
      end
      if (opcode == SNP_STASH_OFFER) begin
        t = (index < 64) ? by_index[index] : null;
        if (t == null) begin
          fail($sformatf("StashOffer index %0d line %h matches no stash", index, line));
          return;
        end
        if (t.opcode != REQ_WRITE_UNIQUE_FULL_STASH || t.line != line || t.victim) begin
          fail($sformatf("StashOffer index %0d line %h matches no stash", index, line));
          return;
        end
        if (target != t.target)
          fail($sformatf("%s: StashOffer to %0d, StashTgt is %0d", describe(t), target, t.target));
        if (t.offered)
          fail($sformatf("%s: a second StashOffer", describe(t)));
        t.offered = 1'b1;
        stash_outcome(t);
        cluster_offer(target, line, index, t);
        return;
      end
      t = snoop_seen(index, target, opcode, line);
      if (t == null)
        return;
      if (target >= CLUSTERS)
        return;
      if (t.t_snoop < 0)
        t.t_snoop = now;
      if (t.victim && t.snooped == (32'd1 << target) && t.answered == 0)
        victims_seen++;
      cluster_snoop(target, line, opcode, index, t);
    endfunction

    // node messages on RSP out, delivered by TgtID: 0x20 is the memory, 0 to 31 a cluster
    static function void node_rsp(logic [63:0] flit);
      int target;
      target = int'(flit[17:12]);
      if (flit[63])
        fail("RSP flit with reserved bit 63 set");
      if (target == int'(MEMORY_ID))
        memory_rsp(flit);
      else if (target < CLUSTERS)
        cluster_rsp(target, flit);
      else
        fail($sformatf("RSP flit with opcode %0d to node %0d, neither a cluster nor the memory", flit[3:0], target));
    endfunction

    static function void cluster_rsp(int target, logic [63:0] flit);
      logic [3:0] opcode;
      int txnid;
      int dbid;
      txn t;
      opcode = flit[3:0];
      txnid = int'(flit[11:4]);
      dbid = int'(flit[28:21]);
      case (opcode)
        RSP_COMP, RSP_COMP_DBID, RSP_DBID: begin
          if (opcode == RSP_COMP && flit[62:21] != 0)
            fail($sformatf("Comp with non-zero address field %h", flit[62:21]));
          if (opcode != RSP_COMP && flit[62:29] != 0)
            fail($sformatf("DBID response with non-zero bits above the DBID: %h", flit[62:29]));
          if (target >= CLUSTERS || !by_source.exists(source_key(target, txnid))) begin
            fail($sformatf("RSP opcode %0d to %0d TxnID %0d matches no request", opcode, target, txnid));
            return;
          end
          t = by_source[source_key(target, txnid)];
          if (opcode == RSP_COMP) begin
            if (t.comp_seen)
              fail($sformatf("%s: a second Comp", describe(t)));
            t.comp_seen = 1'b1;
            if (t.opcode == REQ_EVICT) begin
              apply(t);
              t.outcome = 1'b1;
              mark_done(t);
              release_request(t);
            end else if (t.opcode == REQ_WRITE_UNIQUE_FULL_STASH) begin
              stash_outcome(t);
              by_source.delete(source_key(t.source, t.txnid));
              release_request(t);
            end else begin
              fail($sformatf("%s: Comp", describe(t)));
            end
          end else if (opcode == RSP_COMP_DBID) begin
            if (t.opcode != REQ_WRITE_BACK_FULL || t.dbid_seen) begin
              fail($sformatf("%s: unexpected CompDBIDResp", describe(t)));
              return;
            end
            t.dbid_seen = 1'b1;
            bind_index(t, dbid);
            start(t);
            // the write-back data goes out once, valid or not
            if (t.wb_shared && !t.wb_lost) begin
              push_dat(K_WB_DATA, DAT_COPY_BACK_WR_DATA, dbid, t.source, RESP_SC, t.value, t, after(data_delay_min, data_delay_max));
              set_state(t.source, t.line, CS_I);
            end else if (t.wb_lost) begin
              push_dat(K_WB_DATA, DAT_COPY_BACK_WR_DATA, dbid, t.source, RESP_I, '0, t, after(data_delay_min, data_delay_max));
            end else begin
              push_dat(K_WB_DATA, DAT_COPY_BACK_WR_DATA, dbid, t.source, RESP_UD, t.value, t, after(data_delay_min, data_delay_max));
              set_state(t.source, t.line, CS_I);
            end
            by_source.delete(source_key(t.source, t.txnid));
            release_request(t);
          end else begin
            if (t.opcode != REQ_WRITE_UNIQUE_FULL_STASH || t.dbid_seen) begin
              fail($sformatf("%s: unexpected DBIDResp", describe(t)));
              return;
            end
            t.dbid_seen = 1'b1;
            bind_index(t, dbid);
            start(t);
            t.value = fresh_data(t.line);
            push_dat(K_STASH_WDATA, DAT_NON_COPY_BACK_WR_DATA, dbid, t.source, RESP_I, t.value, t, after(data_delay_min, data_delay_max));
          end
        end
        // the node counts a read complete once its MemRead has left, so the model does too
        RSP_MEM_READ: begin
          fail($sformatf("cluster %0d received MemRead TxnID %0d of line %h, which only the memory takes", target, txnid,
                         line_t'(flit[62:21])));
          if (by_source.exists(source_key(target, txnid)))
            mark_done(by_source[source_key(target, txnid)]);
        end
        RSP_MEM_WRITE:
          fail($sformatf("cluster %0d received MemWrite TxnID %0d of line %h, which only the memory takes", target, txnid,
                         line_t'(flit[62:21])));
        default: fail($sformatf("RSP flit with opcode %0d to cluster %0d", opcode, target));
      endcase
    endfunction

    // Memory takes PA[21:16] of a command's line from the flit's source node, this node,
    // and a MemRead names its return target in that field instead.
    static function void memory_rsp(logic [63:0] flit);
      logic [3:0] opcode;
      int txnid;
      int target;
      logic [2:0] resp;
      line_t line;
      line_t request_line;
      txn t;
      memory_read r;
      memory_write w;
      opcode = flit[3:0];
      txnid = int'(flit[11:4]);
      resp = flit[20:18];
      line = flit[62:21];
      case (opcode)
        RSP_MEM_READ: begin
          target = int'(flit[36:31]);
          line = memory_line(line);
          if (target >= CLUSTERS || !by_source.exists(source_key(target, txnid))) begin
            fail($sformatf("MemRead for %0d TxnID %0d matches no request", target, txnid));
            return;
          end
          t = by_source[source_key(target, txnid)];
          request_line = memory_line(t.line);
          if (t.opcode != REQ_READ_SHARED && t.opcode != REQ_READ_UNIQUE || request_line != line || t.compdata_beats != 0) begin
            fail($sformatf("%s: unexpected MemRead of line %h", describe(t), line));
            return;
          end
          if (writes_open.exists(memory_line(line)) && writes_open[memory_line(line)] > 0)
            fail($sformatf("MemRead of line %h overtook a MemWrite of it", line));
          read_outcome(t, 1'b0, resp);
          note_fill(t);
          mark_done(t);
          memory_reads++;
          r = new();
          r.line = t.line;
          r.target = target;
          r.txnid = txnid;
          r.resp = resp;
          r.value = memory_value(line);
          // a foreign PA[21:16] reads the node's own line of that tag and set
          if (memory_line(t.line) != t.line)
            latest_data[t.line] = r.value;
          r.t_beat = after(memory_delay_min, memory_delay_max);
          if (held_read_valid && t.line == held_read_line) begin
            r.t_beat = now + held_read_delay;
            held_read_valid = 1'b0;
          end
          r.owner = t;
          reads_pending.push_back(r);
        end
        RSP_MEM_WRITE: begin
          t = (txnid < 64) ? by_index[txnid] : null;
          if (t == null) begin
            fail($sformatf("MemWrite TxnID %0d line %h matches no transaction", txnid, line));
            return;
          end
          if (t.line != line) begin
            fail($sformatf("MemWrite TxnID %0d line %h matches no transaction", txnid, line));
            return;
          end
          if (t.memwrite_seen)
            fail($sformatf("%s: a second MemWrite", describe(t)));
          else if (!(t.answer_data && (t.victim || t.opcode == REQ_READ_SHARED))
                   && !(t.opcode == REQ_WRITE_BACK_FULL && t.data_resp == RESP_UD)
                   && !(t.opcode == REQ_WRITE_UNIQUE_FULL_STASH && t.declined))
            fail($sformatf("%s: a MemWrite that it does not call for", describe(t)));
          t.memwrite_seen = 1'b1;
          if (writes_pending.exists(txnid))
            fail($sformatf("MemWrite TxnID %0d while another write with that TxnID is open", txnid));
          w = new();
          w.line = line;
          w.owner = t;
          writes_pending[txnid] = w;
          if (writes_open.exists(memory_line(line)))
            writes_open[memory_line(line)]++;
          else
            writes_open[memory_line(line)] = 1;
        end
        default: fail($sformatf("memory received RSP opcode %0d", opcode));
      endcase
    endfunction

    static function void complete_stash_data(txn t, int target);
      mark_done(t);
      incoming.delete(key(target, t.line));
      install(target, t.line, CS_UD, t.value, "StashData");
      awaiting_ack[key(target, t.line)] = 1'b1;
      push_rsp(K_COMP_ACK, RSP_COMP_ACK, 8'h80 | t.index, target, RESP_I, t, ack_time(target));
    endfunction

    // node messages on DAT out, delivered by TgtID as on RSP out
    static function void node_dat(logic [287:0] flit);
      int target;
      target = int'(flit[17:12]);
      if (flit[31:22] != 0)
        fail($sformatf("DAT flit with reserved bits %h", flit[31:22]));
      if (target == int'(MEMORY_ID))
        memory_dat(flit);
      else if (target < CLUSTERS)
        cluster_dat(target, flit);
      else
        fail($sformatf("DAT flit with opcode %0d to node %0d, neither a cluster nor the memory", flit[3:0], target));
    endfunction

    static function void cluster_dat(int target, logic [287:0] flit);
      logic [3:0] opcode;
      int txnid;
      logic [2:0] resp;
      int beat;
      logic [255:0] value;
      txn t;
      opcode = flit[3:0];
      txnid = int'(flit[11:4]);
      resp = flit[20:18];
      beat = int'(flit[21]);
      value = flit[287:32];
      case (opcode)
        DAT_COMP_DATA: begin
          if (target >= CLUSTERS || !by_source.exists(source_key(target, txnid))) begin
            fail($sformatf("CompData to %0d TxnID %0d matches no request", target, txnid));
            return;
          end
          t = by_source[source_key(target, txnid)];
          if (t.opcode != REQ_READ_SHARED && t.opcode != REQ_READ_UNIQUE) begin
            fail($sformatf("%s: CompData", describe(t)));
            return;
          end
          if (beat != t.compdata_beats) begin
            fail($sformatf("%s: CompData beat %0d out of order", describe(t), beat));
            return;
          end
          if (beat == 0)
            read_outcome(t, 1'b1, resp);
          if (value != t.answer_value[beat*256 +: 256])
            fail($sformatf("%s: CompData beat %0d differs from the snooped data", describe(t), beat));
          t.compdata_beats++;
          if (t.compdata_beats == 2) begin
            if (t.opcode == REQ_READ_UNIQUE || t.memwrite_acked)
              mark_done(t);
            install(target, t.line, (t.opcode == REQ_READ_UNIQUE) ? CS_UD : CS_SC, t.answer_value, "CompData");
            awaiting_ack[key(target, t.line)] = 1'b1;
            push_rsp(K_COMP_ACK, RSP_COMP_ACK, t.txnid, target, RESP_I, t, ack_time(target));
          end
        end
        DAT_STASH_DATA: begin
          t = (txnid >= 128 && txnid < 128 + 64) ? by_index[txnid - 128] : null;
          if (t == null) begin
            fail($sformatf("StashData TxnID %0d matches no accepted stash", txnid));
            return;
          end
          if (t.opcode != REQ_WRITE_UNIQUE_FULL_STASH || t.victim || !t.accepted) begin
            fail($sformatf("StashData TxnID %0d matches no accepted stash", txnid));
            return;
          end
          if (target != t.target)
            fail($sformatf("%s: StashData to %0d", describe(t), target));
          if (resp != RESP_UD)
            fail($sformatf("%s: StashData with Resp %0d", describe(t), resp));
          if (beat != t.stashdata_beats) begin
            fail($sformatf("%s: StashData beat %0d out of order", describe(t), beat));
            return;
          end
          if (value != t.value[beat*256 +: 256])
            fail($sformatf("%s: StashData beat %0d differs from the written data", describe(t), beat));
          t.stashdata_beats++;
          if (t.stashdata_beats == 2)
            complete_stash_data(t, target);
        end
        DAT_MEM_WR_DATA: fail($sformatf("cluster %0d received MemWrData TxnID %0d, which only the memory takes", target, txnid));
        default: fail($sformatf("DAT flit with opcode %0d to cluster %0d", opcode, target));
      endcase
    endfunction

    static function void memory_dat(logic [287:0] flit);
      logic [3:0] opcode;
      int txnid;
      int beat;
      logic [255:0] value;
      memory_write w;
      opcode = flit[3:0];
      txnid = int'(flit[11:4]);
      beat = int'(flit[21]);
      value = flit[287:32];
      case (opcode)
        DAT_MEM_WR_DATA: begin
          if (!writes_pending.exists(txnid)) begin
            fail($sformatf("MemWrData TxnID %0d without its MemWrite", txnid));
            return;
          end
          w = writes_pending[txnid];
          if (beat != w.beats) begin
            fail($sformatf("MemWrData TxnID %0d beat %0d out of order", txnid, beat));
            return;
          end
          w.value[beat*256 +: 256] = value;
          w.beats++;
          if (w.beats == 2) begin
            if (w.value != latest(w.line))
              fail($sformatf("%s: memory written with a value that is not the latest", describe(w.owner)));
            memory_data[memory_line(w.line)] = w.value;
            memory_writes++;
            writes_pending.delete(txnid);
            if (held_write_valid && w.line == held_write_line) begin
              push_rsp(K_MEM_ACK, RSP_MEM_WRITE_ACK, txnid, int'(MEMORY_ID), RESP_I, w.owner, now + held_write_delay);
              held_write_valid = 1'b0;
            end else begin
              push_rsp(K_MEM_ACK, RSP_MEM_WRITE_ACK, txnid, int'(MEMORY_ID), RESP_I, w.owner, after(write_ack_delay_min, write_ack_delay_max));
            end
          end
        end
        default: fail($sformatf("memory received DAT opcode %0d", opcode));
      endcase
    endfunction

    // the node sampled one of the mesh's flits
    static function void flit_sampled(flit_in f);
      txn t;
      t = f.owner;
      case (f.kind)
        K_REQ: request_sampled(t);
        K_SNP_RESP: answer_sampled(t, f.source, 1'b0, f.resp, '0);
        K_SNP_DATA: if (f.beat == 1) answer_sampled(t, f.source, 1'b1, f.resp, f.value);
        K_COMP_ACK: begin
          t.ack_seen = 1'b1;
          t.t_ack = now;
          awaiting_ack.delete(key(f.source, t.line));
          if (!t.victim && t.opcode != REQ_WRITE_UNIQUE_FULL_STASH) begin
            if (by_source.exists(source_key(t.source, t.txnid)) && by_source[source_key(t.source, t.txnid)] == t)
              by_source.delete(source_key(t.source, t.txnid));
            release_request(t);
          end
          update_finished(t);
        end
        K_STASH_ACCEPT: begin
          t.accepted = 1'b1;
          t.ack_needed = 1'b1;
          t.t_answer = now;
        end
        K_STASH_DECLINE: begin
          t.declined = 1'b1;
          t.t_answer = now;
          set_open[set_index(t.line)]++;
        end
        K_MEM_ACK: begin
          t.memwrite_acked = 1'b1;
          if (writes_open.exists(memory_line(t.line))) begin
            writes_open[memory_line(t.line)]--;
            if (writes_open[memory_line(t.line)] == 0)
              writes_open.delete(memory_line(t.line));
          end
          if (t.victim) begin
          end else if (t.opcode == REQ_READ_SHARED) begin
            if (t.compdata_beats == 2)
              mark_done(t);
          end else if (t.opcode == REQ_WRITE_BACK_FULL) begin
            apply(t);
            mark_done(t);
          end else if (t.opcode == REQ_WRITE_UNIQUE_FULL_STASH) begin
            apply_second_pass(t);
            mark_done(t);
          end
        end
        K_WB_DATA: begin
          t.data_beats++;
          t.data_resp = f.resp;
          if (t.data_beats == 2 && f.resp != RESP_UD) begin
            apply(t);
            mark_done(t);
          end
        end
        K_STASH_WDATA: t.data_beats++;
        default: ;
      endcase
      if (t != null)
        if (t.victim && t.t_finish == 0 && victim_finished(t))
          t.t_finish = now;
    endfunction

    // memory answers a MemRead straight to the requester
    static function void memory_step();
      memory_read r;
      int i;
      i = 0;
      while (i < reads_pending.size()) begin
        r = reads_pending[i];
        if (r.t_beat > now) begin
          i++;
          continue;
        end
        if (r.beat == 0) begin
          r.beat = 1;
          r.t_beat = now + 1;
          i++;
          continue;
        end
        install(r.target, r.line, (r.resp == RESP_UD) ? CS_UD : (r.resp == RESP_UC) ? CS_UC : CS_SC, r.value, "memory CompData");
        if (r.resp != RESP_UC && r.resp != RESP_SC)
          fail($sformatf("%s: memory was told to grant Resp %0d", describe(r.owner), r.resp));
        awaiting_ack[key(r.target, r.line)] = 1'b1;
        push_rsp(K_COMP_ACK, RSP_COMP_ACK, r.txnid, r.target, RESP_I, r.owner, ack_time(r.target));
        reads_pending.delete(i);
      end
    endfunction

    // after a core reset the node knows nothing, so the outside settles what it can
    static function void abandon_all();
      longint keys[$];
      data_t value;
      line_t line;
      bit dirty;
      txn p;
      queue_req.delete();
      queue_rsp.delete();
      queue_dat.delete();
      reads_pending.delete();
      writes_pending.delete();
      writes_open.delete();
      foreach (pending[k]) begin
        p = pending[k];
        txnid_used[p.source][p.txnid] = 1'b0;
      end
      for (int c = 0; c < CLUSTERS; c++)
        txnid_used[c] = '0;
      pending.delete();
      incoming.delete();
      awaiting_ack.delete();
      // data held only by the node is gone, so memory or a dirty holder has the latest value
      foreach (latest_data[l]) begin
        line = l;
        dirty = 1'b0;
        for (int c = 0; c < CLUSTERS; c++)
          if (state_of(c, line) == CS_UD) begin
            dirty = 1'b1;
            value = cache_data[key(c, line)];
          end
        if (!dirty)
          value = memory_value(line);
        latest_data[line] = value;
      end
      foreach (cache_state[k])
        keys.push_back(k);
      foreach (keys[i]) begin
        line = keys[i][46:5];
        if (cache_data[keys[i]] != latest(line)) begin
          cache_state.delete(keys[i]);
          cache_data.delete(keys[i]);
        end
      end
    endfunction

    static function int queued();
      return queue_req.size() + queue_rsp.size() + queue_dat.size() + reads_pending.size() + writes_pending.size();
    endfunction

  endclass

  function automatic longint key(int cluster, line_t line);
    return partner_model::key(cluster, line);
  endfunction

  function automatic byte state_of(int cluster, line_t line);
    return partner_model::state_of(cluster, line);
  endfunction

  function automatic void set_state(int cluster, line_t line, byte state);
    partner_model::set_state(cluster, line, state);
  endfunction

  function automatic bit is_busy(int cluster, line_t line);
    return partner_model::is_busy(cluster, line);
  endfunction

  function automatic line_t memory_line(line_t line);
    return partner_model::memory_line(line);
  endfunction

  function automatic data_t memory_value(line_t line);
    return partner_model::memory_value(line);
  endfunction

  function automatic longint after(int low, int high);
    return partner_model::after(low, high);
  endfunction

  function automatic longint ack_time(int cluster);
    return partner_model::ack_time(cluster);
  endfunction

  function automatic void push_rsp(int kind, logic [3:0] opcode, int txnid, int source, logic [2:0] resp, txn owner, longint t_ready);
    partner_model::push_rsp(kind, opcode, txnid, source, resp, owner, t_ready);
  endfunction

  function automatic void push_dat(int kind, logic [3:0] opcode, int txnid, int source, logic [2:0] resp, data_t value, txn owner, longint t_ready);
    partner_model::push_dat(kind, opcode, txnid, source, resp, value, owner, t_ready);
  endfunction

  function automatic void install(int cluster, line_t line, byte state, data_t value, string what);
    partner_model::install(cluster, line, state, value, what);
  endfunction

  function automatic int free_txnid(int cluster);
    return partner_model::free_txnid(cluster);
  endfunction

  function automatic bit can_issue(int cluster, line_t line);
    return partner_model::can_issue(cluster, line);
  endfunction

  function automatic txn issue(int cluster, logic [3:0] opcode, line_t line, int target, longint t_ready);
    return partner_model::issue(cluster, opcode, line, target, t_ready);
  endfunction

  function automatic void release_request(txn t);
    partner_model::release_request(t);
  endfunction

  function automatic txn issue_txnid(int cluster, logic [3:0] opcode, line_t line, int target, int txnid, longint t_ready);
    return partner_model::issue_txnid(cluster, opcode, line, target, txnid, t_ready);
  endfunction

  function automatic txn issue_reusing(int cluster, logic [3:0] opcode, line_t line, txn earlier, longint t_ready);
    return partner_model::issue_reusing(cluster, opcode, line, earlier, t_ready);
  endfunction

  function automatic bit cluster_write(int cluster, line_t line);
    return partner_model::cluster_write(cluster, line);
  endfunction

  function automatic bit cluster_drop(int cluster, line_t line);
    return partner_model::cluster_drop(cluster, line);
  endfunction

  function automatic void cluster_snoop(int cluster, line_t line, logic [3:0] opcode, int index, txn owner);
    partner_model::cluster_snoop(cluster, line, opcode, index, owner);
  endfunction

  function automatic void cluster_offer(int cluster, line_t line, int index, txn t);
    partner_model::cluster_offer(cluster, line, index, t);
  endfunction

  function automatic void stash_outcome(txn t);
    partner_model::stash_outcome(t);
  endfunction

  function automatic void node_snp(logic [95:0] flit);
    partner_model::node_snp(flit);
  endfunction

  function automatic void node_rsp(logic [63:0] flit);
    partner_model::node_rsp(flit);
  endfunction

  function automatic void complete_stash_data(txn t, int target);
    partner_model::complete_stash_data(t, target);
  endfunction

  function automatic void node_dat(logic [287:0] flit);
    partner_model::node_dat(flit);
  endfunction

  function automatic void flit_sampled(flit_in f);
    partner_model::flit_sampled(f);
  endfunction

  function automatic void memory_step();
    partner_model::memory_step();
  endfunction

  function automatic void abandon_all();
    partner_model::abandon_all();
  endfunction

  function automatic int queued();
    return partner_model::queued();
  endfunction

  function automatic void release_answers();
    partner_model::release_answers();
  endfunction

endpackage
