module hnsf_tt_tb;

  import hnsf_pkg::*;

  localparam int DEPTH = 16;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int MAX_TXNS = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // table ports
  logic                          req_in_valid = 1'b0;
  logic [127:0]                  req_in_flit = '0;
  logic [5:0]                    req_entries_free;
  logic                          rsp_in_valid = 1'b0;
  logic [63:0]                   rsp_in_flit = '0;
  logic                          req_error;
  logic [2:0]                    req_error_kind;
  logic [1:0]                    req_error_bank;
  logic [7:0]                    req_error_set;
  logic                          rsp_error;
  logic                          dat_error;
  logic                          fresh_valid;
  logic [DEPTH-1:0]              fresh_onehot;
  logic [DEPTH-1:0]              entry_valid;
  logic [DEPTH-1:0][2:0]         entry_op;
  logic [DEPTH-1:0][41:0]        entry_line;
  logic [DEPTH-1:0][4:0]         entry_src;
  logic [DEPTH-1:0][6:0]         entry_txn;
  logic [DEPTH-1:0][4:0]         entry_tgt;
  logic [DEPTH-1:0]              pass_ready;
  logic [DEPTH-1:0]              may_allocate;
  logic [DEPTH-1:0]              entry_second;
  logic [DEPTH-1:0]              entry_in_flight;
  logic [DEPTH-1:0]              entry_discard;
  logic [DEPTH-1:0]              dispatched;
  logic [DEPTH-1:0]              job_hit = '0;
  logic [31:0]                   job_vector = '0;
  logic [5:0]                    job_count = '0;
  logic                          job_none = 1'b0;
  logic [BANKS-1:0]              victim_reserve;
  logic [BANKS-1:0]              victim_unreserve = '0;
  logic [BANKS-1:0]              victim_fill = '0;
  logic [33:0]                   fill_key = '0;
  logic [31:0]                   fill_vector = '0;
  logic [5:0]                    fill_count = '0;
  logic [BANKS-1:0]              victim_free;
  logic [BANKS-1:0]              victim_reserved;
  logic [VICTIMS-1:0][33:0]      victim_key;
  logic [VICTIMS-1:0][41:0]      victim_line;
  logic                          insert_busy;
  logic [VICTIMS-1:0]            victim_snoop_load;
  logic [31:0]                   snoop_vector;
  logic [DEPTH-1:0]              snoop_pending;
  logic [DEPTH-1:0][31:0]        entry_vector;
  logic [DEPTH-1:0]              entry_offer;
  logic [VICTIMS-1:0]            victim_snoop_pending;
  logic [VICTIMS-1:0][31:0]      victim_vector;
  logic [DEPTH-1:0]              rsp_sent;
  logic [DEPTH-1:0]              rsp_request;
  logic [DEPTH-1:0][2:0]         rsp_opcode;
  logic [DEPTH-1:0]              read_shared_grant;
  logic [DEPTH-1:0]              rsp_last;
  logic [DEPTH-1:0]              rsp_pick = '0;
  logic [VICTIMS-1:0]            victim_rsp_request;
  logic [DEPTH-1:0]              lb_request;
  logic [DEPTH-1:0][1:0]         lb_opcode;
  logic [VICTIMS-1:0]            victim_lb_request;
  logic                          engine_idle;
  logic                          skipped_busy;

  // neighbour plans, registered; each takes effect only while the table still asks
  logic [DEPTH-1:0]   dispatch_plan = '0;
  int                 snoop_plan = -1;

  assign dispatched = dispatch_plan & pass_ready;
  assign rsp_sent = rsp_pick & rsp_request;

  always_comb begin
    victim_reserve = '0;
    for (int e = 0; e < DEPTH; e++)
      if (dispatched[e] && may_allocate[e])
        victim_reserve[entry_line[e][1:0]] = 1'b1;
  end

  always_comb begin
    victim_snoop_load = '0;
    snoop_vector = '0;
    if (snoop_plan >= 0 && victim_snoop_pending[snoop_plan]) begin
      victim_snoop_load[snoop_plan] = 1'b1;
      snoop_vector = victim_vector[snoop_plan] & (victim_vector[snoop_plan] - 32'd1);
    end
  end

  hnsf_tt #(.TT_DEPTH(DEPTH)) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .req_in_valid         (req_in_valid),
    .req_in_flit          (req_in_flit),
    .node_id              (6'd0),
    .req_entries_free     (req_entries_free),
    .comp_held            (2'b00),
    .rsp_in_valid         (rsp_in_valid),
    .rsp_in_flit          (rsp_in_flit),
    .dat_in_valid         (1'b0),
    .dat_in_flit          (288'd0),
    .req_error            (req_error),
    .req_error_kind       (req_error_kind),
    .req_error_bank       (req_error_bank),
    .req_error_set        (req_error_set),
    .rsp_error            (rsp_error),
    .dat_error            (dat_error),
    .fresh_valid          (fresh_valid),
    .fresh_onehot         (fresh_onehot),
    .entry_valid          (entry_valid),
    .entry_op             (entry_op),
    .entry_line           (entry_line),
    .entry_src            (entry_src),
    .entry_txn            (entry_txn),
    .entry_tgt            (entry_tgt),
    .pass_ready           (pass_ready),
    .may_allocate         (may_allocate),
    .entry_second         (entry_second),
    .entry_in_flight      (entry_in_flight),
    .entry_discard        (entry_discard),
    .dispatched           (dispatched),
    .job_hit              (job_hit),
    .job_skip             (1'b0),
    .job_vector           (job_vector),
    .job_count            (job_count),
    .job_none             (job_none),
    .job_share            (1'b0),
    .sweep_end            (1'b0),
    .victim_reserve       (victim_reserve),
    .victim_unreserve     (victim_unreserve),
    .victim_fill          (victim_fill),
    .fill_key             (fill_key),
    .fill_vector          (fill_vector),
    .fill_count           (fill_count),
    .victim_free          (victim_free),
    .victim_reserved      (victim_reserved),
    .victim_key           (victim_key),
    .victim_line          (victim_line),
    .insert_busy          (insert_busy),
    .snoop_load           ('0),
    .victim_snoop_load    (victim_snoop_load),
    .snoop_vector         (snoop_vector),
    .offer_sent           ('0),
    .snoop_pending        (snoop_pending),
    .entry_vector         (entry_vector),
    .entry_offer          (entry_offer),
    .victim_snoop_pending (victim_snoop_pending),
    .victim_vector        (victim_vector),
    .rsp_sent             (rsp_sent),
    .victim_rsp_sent      ('0),
    .rsp_request          (rsp_request),
    .rsp_opcode           (rsp_opcode),
    .read_shared_grant    (read_shared_grant),
    .rsp_last             (rsp_last),
    .rsp_pick             (rsp_pick),
    .victim_rsp_request   (victim_rsp_request),
    .lb_done              ('0),
    .victim_lb_done       ('0),
    .lb_request           (lb_request),
    .lb_opcode            (lb_opcode),
    .victim_lb_request    (victim_lb_request),
    .engine_idle          (engine_idle),
    .skipped_busy         (skipped_busy)
  );

  // transactions
  typedef enum int {KIND_READ, KIND_EVICT, KIND_VICTIM} kind_t;

  typedef struct {
    kind_t       kind;
    logic [41:0] line;
    int          index;
    int          src;
    int          txn;
    bit          complete;
    bit          past;
    bit          in_flight;
    bit          stale;
    bit          moved;
    longint      req_at;
    longint      dispatch_at;
    longint      stage_at;
    longint      rsp_at;
    longint      ack_at;
    longint      snoop_at;
    longint      dispatched_cycle;
    longint      moved_cycle;
    longint      ack_cycle;
    longint      done_cycle;
    bit          victim_valid;
    logic [41:0] victim_line;
    logic [31:0] victim_presence;
    longint      victim_snoop_at;
    int          answers_due;
    int          answers_sent;
  } txn_t;

  txn_t txns[MAX_TXNS];
  int txn_count = 0;
  int settled = 0;
  int entry_tid[DEPTH];
  int victim_tid[VICTIMS];
  int victim_mirror[VICTIMS];
  longint now = 0;
  int errors = 0;
  bit trace = 1'b0;

  // per line, the order that the ordering table gives, head first, and the cycles in
  // which the line last had a CompAck and a back-invalidation's last answer
  int order[bit [35:0]][$];
  longint last_ack[bit [35:0]];
  longint last_victim_done[bit [35:0]];

  function automatic bit [35:0] key_of(logic [41:0] line);
    return {line[41:16], line[9:0]};
  endfunction

  function automatic logic [41:0] make_line(int tag, int set, int bank);
    logic [41:0] line;
    line = '0;
    line[41:16] = 26'(tag);
    line[9:2] = 8'(set);
    line[1:0] = 2'(bank);
    return line;
  endfunction

  function automatic void fail(string msg);
    errors++;
    $display("ERROR cycle %0d: %s", now, msg);
  endfunction

  function automatic void note(string msg);
    if (trace)
      $display("cycle %0d: %s", now, msg);
  endfunction

  function automatic string name_of(int tid);
    if (tid < 0)
      return "none";
    case (txns[tid].kind)
      KIND_READ: return $sformatf("read %0d (entry %0d)", tid, txns[tid].index);
      KIND_EVICT: return $sformatf("evict %0d (entry %0d)", tid, txns[tid].index);
      default: return $sformatf("back-invalidation %0d (victim %0d)", tid, txns[tid].index);
    endcase
  endfunction

  function automatic int new_txn(kind_t kind, logic [41:0] line);
    int tid;
    if (txn_count == MAX_TXNS) begin
      fail($sformatf("more than %0d transactions", MAX_TXNS));
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
    tid = txn_count++;
    txns[tid].kind = kind;
    txns[tid].line = line;
    txns[tid].index = -1;
    txns[tid].src = tid % 32;
    txns[tid].txn = (tid / 32) % 128;
    txns[tid].complete = 1'b0;
    txns[tid].past = 1'b0;
    txns[tid].in_flight = 1'b0;
    txns[tid].stale = 1'b0;
    txns[tid].moved = 1'b0;
    txns[tid].req_at = NEVER;
    txns[tid].dispatch_at = 0;
    txns[tid].stage_at = 0;
    txns[tid].rsp_at = 0;
    txns[tid].ack_at = 0;
    txns[tid].snoop_at = 0;
    txns[tid].dispatched_cycle = -100;
    txns[tid].moved_cycle = -100;
    txns[tid].ack_cycle = -100;
    txns[tid].done_cycle = -100;
    txns[tid].victim_valid = 1'b0;
    txns[tid].victim_snoop_at = 0;
    txns[tid].answers_due = 0;
    txns[tid].answers_sent = 0;
    return tid;
  endfunction

  function automatic int head_of(logic [41:0] line);
    if (!order.exists(key_of(line)) || order[key_of(line)].size() == 0)
      return -1;
    return order[key_of(line)][0];
  endfunction

  function automatic void complete(int tid, string how);
    bit [35:0] key;
    key = key_of(txns[tid].line);
    if (head_of(txns[tid].line) != tid)
      fail($sformatf("%s completes (%s) while %s is ahead on its line", name_of(tid), how,
                     name_of(head_of(txns[tid].line))));
    foreach (order[key][i])
      if (order[key][i] == tid) begin
        order[key].delete(i);
        break;
      end
    txns[tid].complete = 1'b1;
    txns[tid].done_cycle = now;
    if (how == "CompAck")
      last_ack[key] = now;
    if (txns[tid].kind == KIND_VICTIM)
      last_victim_done[key] = now;
    note($sformatf("%s complete: %s", name_of(tid), how));
  endfunction

  // cases of the victim insertion, counted where they are met
  typedef enum int {
    CASE_PAST,
    CASE_PAST_REQ_INSERT,
    CASE_PAST_LEAVES_INSERT,
    CASE_MOVE_FILL,
    CASE_TRACKER,
    CASE_TRACKER_ACK_FILL,
    CASE_TRACKER_ACK_INSERT,
    CASE_TRACKER_REQ_INSERT,
    CASE_AHEAD_IN_FLIGHT,
    CASE_AHEAD_UNDISPATCHED,
    CASE_AHEAD_DISPATCH_FILL,
    CASE_AHEAD_DISPATCH_INSERT,
    CASE_VICTIM_RUNNING,
    CASE_VICTIMS_WAITING,
    CASE_VICTIM_DONE_INSERT,
    CASE_WAITING_MANY,
    CASE_WAITING_TRACKER,
    CASE_WAITING_REQ_BEHIND,
    CASE_WAITING_REQ_INSERT,
    CASE_WAITING_MOVE_FILL,
    CASE_WAITING_MOVE_INSERT,
    CASE_WAITING_FREE_INSERT,
    CASE_WAITING_VICTIM_DONE_INSERT,
    CASE_WAITING_ACK_FILL,
    CASE_WAITING_ACK_INSERT,
    CASE_FREE_REQ_FILL,
    CASE_FREE_REQ_INSERT,
    CASE_AHEAD_REQ_INSERT,
    CASE_REQ_BACK_TO_BACK,
    CASE_COUNT
  } case_t;

  int case_hits[CASE_COUNT];
  string case_names[CASE_COUNT];

  initial begin
    case_names[CASE_PAST] = "victim behind an active transaction past its bank response";
    case_names[CASE_PAST_REQ_INSERT] = "  with a request allocated in the insertion cycle";
    case_names[CASE_PAST_LEAVES_INSERT] = "  with that transaction leaving the table in the insertion cycle";
    case_names[CASE_MOVE_FILL] = "victim of a line moving into the CompAck tracker in the fill cycle";
    case_names[CASE_TRACKER] = "victim behind a line in the CompAck tracker";
    case_names[CASE_TRACKER_ACK_FILL] = "  with the CompAck in the fill cycle";
    case_names[CASE_TRACKER_ACK_INSERT] = "  with the CompAck in the insertion cycle";
    case_names[CASE_TRACKER_REQ_INSERT] = "  with a request allocated in the insertion cycle";
    case_names[CASE_AHEAD_IN_FLIGHT] = "victim ahead of a dispatched transaction without its bank response";
    case_names[CASE_AHEAD_UNDISPATCHED] = "victim ahead of a transaction not yet dispatched";
    case_names[CASE_AHEAD_DISPATCH_FILL] = "  dispatched in the fill cycle";
    case_names[CASE_AHEAD_DISPATCH_INSERT] = "  dispatched in the insertion cycle";
    case_names[CASE_VICTIM_RUNNING] = "victim behind a running back-invalidation of its line";
    case_names[CASE_VICTIMS_WAITING] = "victim on a line where back-invalidations already wait";
    case_names[CASE_VICTIM_DONE_INSERT] = "  the back-invalidation ahead leaving in the insertion cycle";
    case_names[CASE_WAITING_MANY] = "  two or more of them waiting";
    case_names[CASE_WAITING_TRACKER] = "  behind a line in the CompAck tracker";
    case_names[CASE_WAITING_REQ_BEHIND] = "  with a request waiting behind the last of them";
    case_names[CASE_WAITING_REQ_INSERT] = "  with a request linking behind the last of them in the insertion cycle";
    case_names[CASE_WAITING_MOVE_FILL] = "  with the head moving into the CompAck tracker in the fill cycle";
    case_names[CASE_WAITING_MOVE_INSERT] = "  with the head moving into the CompAck tracker in the insertion cycle";
    case_names[CASE_WAITING_FREE_INSERT] = "  with the head, an Evict, leaving the table in the insertion cycle";
    case_names[CASE_WAITING_VICTIM_DONE_INSERT] = "  with the head, a back-invalidation, leaving in the insertion cycle";
    case_names[CASE_WAITING_ACK_FILL] = "  with the head's CompAck in the fill cycle";
    case_names[CASE_WAITING_ACK_INSERT] = "  with the head's CompAck in the insertion cycle";
    case_names[CASE_FREE_REQ_FILL] = "REQ flit in the fill cycle on a free line";
    case_names[CASE_FREE_REQ_INSERT] = "REQ flit in the insertion cycle on a free line";
    case_names[CASE_AHEAD_REQ_INSERT] = "REQ flit in the insertion cycle behind a transaction the victim goes ahead of";
    case_names[CASE_REQ_BACK_TO_BACK] = "REQ flit on a line allocated one cycle earlier";
    for (int c = 0; c < CASE_COUNT; c++)
      case_hits[c] = 0;
    for (int e = 0; e < DEPTH; e++)
      entry_tid[e] = -1;
    for (int v = 0; v < VICTIMS; v++) begin
      victim_tid[v] = -1;
      victim_mirror[v] = 0;
    end
  end

  function automatic void hit(case_t which);
    case_hits[which]++;
    note($sformatf("case: %s", case_names[which]));
  endfunction

  // insertion in progress: the victim, its head, the fill cycle, and whether it joins
  // behind a waiting back-invalidation that is the tail of its line
  int     ins_tid = -1;
  int     ins_head = -1;
  longint ins_fill = -1;
  bit     ins_head_in_table = 1'b0;
  bit     ins_point_victim = 1'b0;
  bit     ins_point_tail = 1'b0;
  bit     ins_pending = 1'b0;
  int     displaced = -1;

  // victim insertion by the ordering table
  function automatic void insert_victim(int vid);
    bit [35:0] key;
    int head;
    int position;
    bit waiting_victim;
    int waiting_count;
    key = key_of(txns[vid].line);
    if (!order.exists(key))
      order[key] = {};
    head = head_of(txns[vid].line);
    ins_tid = vid;
    ins_head = head;
    ins_fill = now - 1;
    ins_pending = 1'b1;
    ins_head_in_table = head >= 0 && txns[head].kind != KIND_VICTIM && !txns[head].moved;
    ins_point_victim = 1'b0;
    ins_point_tail = 1'b0;

    if (last_ack.exists(key) && last_ack[key] == now - 1) begin
      hit(CASE_TRACKER_ACK_FILL);
      if (head >= 0 && txns[head].kind == KIND_VICTIM && txns[head].answers_due == 0)
        hit(CASE_WAITING_ACK_FILL);
    end
    if (last_victim_done.exists(key) && last_victim_done[key] == now - 2) begin
      hit(CASE_VICTIM_DONE_INSERT);
      if (head >= 0 && txns[head].kind == KIND_VICTIM && txns[head].answers_due == 0)
        hit(CASE_WAITING_VICTIM_DONE_INSERT);
    end

    if (head < 0) begin
      order[key].push_back(vid);
      return;
    end

    waiting_victim = 1'b0;
    for (int i = 1; i < order[key].size(); i++)
      if (txns[order[key][i]].kind == KIND_VICTIM)
        waiting_victim = 1'b1;
    waiting_count = 0;
    while (waiting_count + 1 < order[key].size() && txns[order[key][waiting_count + 1]].kind == KIND_VICTIM)
      waiting_count++;

    if (txns[head].kind == KIND_VICTIM || txns[head].past) begin
      // behind the head and every back-invalidation queued after it
      position = 1;
      while (position < order[key].size() && txns[order[key][position]].kind == KIND_VICTIM)
        position++;
      ins_point_victim = position > 1;
      ins_point_tail = position == order[key].size();
      order[key].insert(position, vid);
      if (waiting_victim)
        hit(CASE_VICTIMS_WAITING);
      if (waiting_count >= 2)
        hit(CASE_WAITING_MANY);
      if (ins_point_victim && !ins_point_tail)
        hit(CASE_WAITING_REQ_BEHIND);
      if (ins_point_victim && txns[head].kind != KIND_VICTIM && txns[head].moved) begin
        hit(CASE_WAITING_TRACKER);
        if (txns[head].moved_cycle == now - 1)
          hit(CASE_WAITING_MOVE_FILL);
      end
      if (txns[head].kind == KIND_VICTIM)
        hit(CASE_VICTIM_RUNNING);
      else if (txns[head].moved) begin
        hit(CASE_TRACKER);
        if (txns[head].moved_cycle == now - 1)
          hit(CASE_MOVE_FILL);
      end else
        hit(CASE_PAST);
    end else begin
      // the victim goes first and the transaction repeats its bank pass
      order[key].push_front(vid);
      displaced = head;
      if (txns[head].in_flight) begin
        txns[head].stale = 1'b1;
        if (txns[head].dispatched_cycle == now)
          hit(CASE_AHEAD_DISPATCH_INSERT);
        else if (txns[head].dispatched_cycle == now - 1)
          hit(CASE_AHEAD_DISPATCH_FILL);
        else
          hit(CASE_AHEAD_IN_FLIGHT);
      end else
        hit(CASE_AHEAD_UNDISPATCHED);
      txns[head].past = 1'b0;
    end
  endfunction

  // one cycle after the insertion, what happened in the insertion cycle is known
  function automatic void finish_insertion();
    if (!ins_pending)
      return;
    ins_pending = 1'b0;
    if (ins_head >= 0 && ins_head_in_table && txns[ins_head].past
        && (txns[ins_head].moved_cycle == ins_fill + 1 || txns[ins_head].done_cycle == ins_fill + 1))
      hit(CASE_PAST_LEAVES_INSERT);
    if (ins_head >= 0 && txns[ins_head].moved && txns[ins_head].ack_cycle == ins_fill + 1)
      hit(CASE_TRACKER_ACK_INSERT);
    if (ins_point_victim && ins_head >= 0 && ins_head_in_table && txns[ins_head].past) begin
      if (txns[ins_head].moved_cycle == ins_fill + 1)
        hit(CASE_WAITING_MOVE_INSERT);
      if (txns[ins_head].kind == KIND_EVICT && txns[ins_head].done_cycle == ins_fill + 1)
        hit(CASE_WAITING_FREE_INSERT);
    end
    if (ins_point_victim && ins_head >= 0 && txns[ins_head].kind != KIND_VICTIM && txns[ins_head].moved
        && txns[ins_head].ack_cycle == ins_fill + 1)
      hit(CASE_WAITING_ACK_INSERT);
  endfunction

  // bench-side units: REQ source, dispatch, bank, fan-out, rsp unit and the clusters
  int        req_queue[$];
  typedef struct {
    int     tid;
    int     target;
    longint at;
    bit     ack;
  } answer_t;
  answer_t   answers[$];

  typedef struct {
    int     tid;
    int     entry;
    longint stage;
    bit     reserved;
  } response_t;
  response_t responses[$];

  int     rsp_drive_tid = -1;
  bit     rsp_drive_ack = 1'b0;
  int     req_drive_tid = -1;
  logic [41:0] last_req_line = '0;
  longint last_req_cycle = -100;
  logic [DEPTH-1:0] valid_before = '0;
  logic [DEPTH-1:0] ready_before = '0;
  logic [VICTIMS-1:0] snoop_before = '0;
  int     fill_tid = -1;
  int     insert_tid = -1;

  function automatic bit stage_free(longint stage, int bank);
    foreach (responses[i]) begin
      if (responses[i].stage == stage)
        return 1'b0;
      if (txns[responses[i].tid].line[1:0] == 2'(bank)
          && (responses[i].stage == stage - 1 || responses[i].stage == stage + 1))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int first_mirror(int bank, int state);
    for (int i = 0; i < VICTIMS_PER_BANK; i++)
      if (victim_mirror[bank * VICTIMS_PER_BANK + i] == state)
        return bank * VICTIMS_PER_BANK + i;
    return -1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      now++;
    end else begin
      int tid;
      int e;
      int v;
      int bank;
      longint stage;
      int plan;
      int best;

      // dispatches of this cycle
      for (e = 0; e < DEPTH; e++)
        if (dispatched[e]) begin
          tid = entry_tid[e];
          txns[tid].in_flight = 1'b1;
          txns[tid].stale = 1'b0;
          txns[tid].dispatched_cycle = now;
          bank = int'(txns[tid].line[1:0]);
          stage = (txns[tid].stage_at > now + 2) ? txns[tid].stage_at : now + 5;
          txns[tid].stage_at = 0;
          while (!stage_free(stage, bank))
            stage++;
          responses.push_back('{tid: tid, entry: e, stage: stage, reserved: may_allocate[e]});
          note($sformatf("%s dispatched, response at %0d", name_of(tid), stage));
        end

      // victim entry mirror: fills and releases take the first reserved entry of the bank,
      // reservations the first free one, each from the state before this cycle
      for (bank = 0; bank < BANKS; bank++) begin
        int reserved_first;
        int free_first;
        reserved_first = first_mirror(bank, 1);
        free_first = first_mirror(bank, 0);
        if (victim_fill[bank]) begin
          if (reserved_first < 0)
            fail($sformatf("bank %0d fills a victim with no entry reserved", bank));
          else begin
            victim_mirror[reserved_first] = 2;
            victim_tid[reserved_first] = fill_tid;
            txns[fill_tid].index = reserved_first;
          end
        end else if (victim_unreserve[bank] && reserved_first >= 0)
          victim_mirror[reserved_first] = 0;
        if (victim_reserve[bank]) begin
          if (free_first < 0)
            fail($sformatf("bank %0d reserves with no victim entry free", bank));
          else
            victim_mirror[free_first] = 1;
        end
      end

      // retirements seen as an entry that is no longer valid
      for (e = 0; e < DEPTH; e++)
        if (valid_before[e] && !entry_valid[e]) begin
          tid = entry_tid[e];
          if (tid >= 0) begin
            if (txns[tid].kind == KIND_READ && !txns[tid].complete) begin
              txns[tid].moved = 1'b1;
              txns[tid].moved_cycle = now - 1;
            end else if (txns[tid].kind == KIND_EVICT) begin
              complete(tid, "left the table");
              txns[tid].done_cycle = now - 1;
            end
          end
          entry_tid[e] = -1;
        end

      finish_insertion();
      displaced = -1;

      // insertion of the victim filled in the previous cycle
      if (insert_tid >= 0) begin
        if (victim_key[txns[insert_tid].index] != {txns[insert_tid].line[41:16], txns[insert_tid].line[9:2]})
          fail($sformatf("victim entry %0d holds key %h, not the filled line", txns[insert_tid].index,
                         victim_key[txns[insert_tid].index]));
        insert_victim(insert_tid);
      end
      insert_tid = (victim_fill != '0) ? fill_tid : -1;

      // REQ of this cycle
      if (req_in_valid) begin
        tid = req_drive_tid;
        e = -1;
        for (int i = 0; i < DEPTH; i++)
          if (fresh_onehot[i])
            e = i;
        if (e < 0 || entry_valid[e])
          fail($sformatf("%s finds no free entry", name_of(tid)));
        else begin
          bit [35:0] key;
          key = key_of(txns[tid].line);
          txns[tid].index = e;
          entry_tid[e] = tid;
          if (!order.exists(key))
            order[key] = {};
          if (last_req_cycle == now - 1 && key_of(last_req_line) == key)
            hit(CASE_REQ_BACK_TO_BACK);
          if (ins_pending && ins_fill == now - 1 && key_of(txns[ins_tid].line) == key) begin
            if (ins_head < 0)
              hit(CASE_FREE_REQ_INSERT);
            else if (txns[ins_head].kind != KIND_VICTIM && txns[ins_head].moved)
              hit(CASE_TRACKER_REQ_INSERT);
            else if (txns[ins_head].kind != KIND_VICTIM && txns[ins_head].past)
              hit(CASE_PAST_REQ_INSERT);
            else if (txns[ins_head].kind != KIND_VICTIM)
              hit(CASE_AHEAD_REQ_INSERT);
            if (ins_point_victim && ins_point_tail)
              hit(CASE_WAITING_REQ_INSERT);
          end
          if (victim_fill != '0 && fill_tid >= 0 && key_of(txns[fill_tid].line) == key && order[key].size() == 0)
            hit(CASE_FREE_REQ_FILL);
          order[key].push_back(tid);
          last_req_line = txns[tid].line;
          last_req_cycle = now;
          note($sformatf("%s allocated on line %h", name_of(tid), txns[tid].line));
        end
      end

      // bank responses, stage b of this cycle
      for (e = 0; e < DEPTH; e++)
        if (job_hit[e]) begin
          tid = entry_tid[e];
          txns[tid].in_flight = 1'b0;
          if (txns[tid].stale) begin
            txns[tid].stale = 1'b0;
            note($sformatf("%s stale response", name_of(tid)));
          end else begin
            txns[tid].past = 1'b1;
            note($sformatf("%s bank response", name_of(tid)));
          end
        end

      // messages served
      for (e = 0; e < DEPTH; e++)
        if (rsp_sent[e]) begin
          tid = entry_tid[e];
          if (txns[tid].kind == KIND_READ && rsp_opcode[e] == RSP_MEM_READ[2:0])
            answers.push_back('{tid: tid, target: txns[tid].src,
                                at: (txns[tid].ack_at > now + 3) ? txns[tid].ack_at : now + 3, ack: 1'b1});
          else if (!(txns[tid].kind == KIND_EVICT && rsp_opcode[e] == RSP_COMP[2:0]))
            fail($sformatf("%s sends RSP opcode %0d", name_of(tid), rsp_opcode[e]));
        end

      // snoops sent
      for (v = 0; v < VICTIMS; v++)
        if (victim_snoop_load[v]) begin
          int target;
          tid = victim_tid[v];
          target = -1;
          for (int c = 31; c >= 0; c--)
            if (victim_vector[v][c])
              target = c;
          txns[tid].answers_due++;
          answers.push_back('{tid: tid, target: target,
                              at: (txns[tid].snoop_at > now + 2) ? txns[tid].snoop_at : now + 2, ack: 1'b0});
        end

      // only the head of a line may act, and a request acts on a live bank response only
      for (e = 0; e < DEPTH; e++)
        if (entry_valid[e] && entry_tid[e] >= 0) begin
          tid = entry_tid[e];
          // a transaction that the victim goes ahead of in this cycle may still be
          // dispatched now, and that pass is then discarded
          if (((pass_ready[e] && tid != displaced) || rsp_request[e] || snoop_pending[e] || lb_request[e])
              && head_of(txns[tid].line) != tid)
            fail($sformatf("%s acts while %s is ahead on its line", name_of(tid), name_of(head_of(txns[tid].line))));
          if (pass_ready[e] && !ready_before[e])
            note($sformatf("%s ready for its bank pass", name_of(tid)));
          if (rsp_request[e] && !txns[tid].past)
            fail($sformatf("%s asks for RSP out without a live bank response", name_of(tid)));
          if (snoop_pending[e] || lb_request[e])
            fail($sformatf("%s asks for snoops or line-buffer reads that it has no cause for", name_of(tid)));
        end
      for (v = 0; v < VICTIMS; v++) begin
        tid = victim_tid[v];
        if (victim_snoop_pending[v] && tid >= 0 && !txns[tid].complete && head_of(txns[tid].line) != tid)
          fail($sformatf("%s snoops while %s is ahead on its line", name_of(tid), name_of(head_of(txns[tid].line))));
        if (victim_snoop_pending[v] && !snoop_before[v] && tid >= 0)
          note($sformatf("%s starts", name_of(tid)));
        if (victim_rsp_request[v] || victim_lb_request[v])
          fail($sformatf("victim %0d asks for a memory write with no dirty data", v));
      end
      if (victim_fill == '0 && victim_snoop_pending != '0)
        for (v = 0; v < VICTIMS; v++)
          if (victim_snoop_pending[v] && victim_tid[v] < 0)
            fail($sformatf("victim entry %0d snoops without a fill", v));
      if (rsp_error || dat_error)
        fail("the table finds an inbound flit that no transaction expects");
      if (req_in_valid && req_error && req_error_kind == ERR_PROTOCOL)
        fail("the table drops a REQ flit");

      // inbound RSP of this cycle, which frees a line from the next cycle on
      if (rsp_in_valid) begin
        tid = rsp_drive_tid;
        if (rsp_drive_ack) begin
          txns[tid].ack_cycle = now;
          complete(tid, "CompAck");
        end else begin
          txns[tid].answers_sent++;
          if (txns[tid].answers_sent == $countones(txns[tid].victim_presence)) begin
            complete(tid, "last snoop answer");
            victim_mirror[txns[tid].index] = 3;
          end
        end
      end

      // victims done and their entries free again
      for (v = 0; v < VICTIMS; v++)
        if (victim_mirror[v] == 3 && !victim_snoop_pending[v] && victim_tid[v] >= 0
            && now > txns[victim_tid[v]].done_cycle + 3) begin
          victim_mirror[v] = 0;
          victim_tid[v] = -1;
        end

      valid_before <= entry_valid;
      ready_before <= pass_ready;
      snoop_before <= victim_snoop_pending;
      now++;

      // inputs of the next cycle (now)

      // REQ
      req_in_valid <= 1'b0;
      req_drive_tid <= -1;
      foreach (req_queue[i]) begin
        tid = req_queue[i];
        if (txns[tid].req_at < now)
          fail($sformatf("%s could not be sent at cycle %0d", name_of(tid), txns[tid].req_at));
        if (txns[tid].req_at <= now) begin
          logic [127:0] flit;
          flit = '0;
          flit[REQ_OPCODE_LSB +: 4] = (txns[tid].kind == KIND_EVICT) ? REQ_EVICT : REQ_READ_SHARED;
          flit[REQ_TXN_LSB +: 8] = 8'(txns[tid].txn);
          flit[REQ_SRC_LSB +: 6] = 6'(txns[tid].src);
          flit[REQ_ADDR_LSB + 6 +: 42] = txns[tid].line;
          req_in_valid <= 1'b1;
          req_in_flit <= flit;
          req_drive_tid <= tid;
          req_queue.delete(i);
          break;
        end
      end

      // dispatch, one entry a cycle
      plan = -1;
      for (e = DEPTH - 1; e >= 0; e--)
        if (pass_ready[e] && entry_tid[e] >= 0 && txns[entry_tid[e]].dispatch_at <= now && !dispatched[e])
          plan = e;
      dispatch_plan <= (plan >= 0) ? DEPTH'(1) << plan : '0;

      // bank: stage a (victim fill or release) and stage b (job)
      victim_fill <= '0;
      victim_unreserve <= '0;
      job_hit <= '0;
      job_none <= 1'b0;
      fill_tid = -1;
      foreach (responses[i]) begin
        tid = responses[i].tid;
        bank = int'(txns[tid].line[1:0]);
        if (responses[i].stage == now) begin
          if (txns[tid].victim_valid && !txns[tid].stale) begin
            int vid;
            vid = new_txn(KIND_VICTIM, txns[tid].victim_line);
            txns[vid].victim_presence = txns[tid].victim_presence;
            txns[vid].snoop_at = txns[tid].victim_snoop_at;
            fill_tid = vid;
            victim_fill[bank] <= 1'b1;
            fill_key <= {txns[tid].victim_line[41:16], txns[tid].victim_line[9:2]};
            fill_vector <= txns[tid].victim_presence;
            fill_count <= 6'($countones(txns[tid].victim_presence));
            txns[tid].victim_valid = 1'b0;
            note($sformatf("%s reports %h as its victim", name_of(tid), txns[tid].victim_line));
          end else if (responses[i].reserved)
            victim_unreserve[bank] <= 1'b1;
        end
        if (responses[i].stage == now - 1) begin
          job_hit[responses[i].entry] <= 1'b1;
          job_none <= 1'b1;
          job_vector <= '0;
          job_count <= '0;
        end
      end
      for (int i = responses.size() - 1; i >= 0; i--)
        if (responses[i].stage == now - 1)
          responses.delete(i);

      // rsp unit: the pick is served in the next cycle and left out of the pick after it
      plan = -1;
      for (e = DEPTH - 1; e >= 0; e--)
        if (rsp_request[e] && !rsp_pick[e] && entry_tid[e] >= 0 && txns[entry_tid[e]].rsp_at <= now)
          plan = e;
      rsp_pick <= (plan >= 0) ? DEPTH'(1) << plan : '0;

      // fan-out, one snoop a cycle
      plan = -1;
      for (v = VICTIMS - 1; v >= 0; v--)
        if (victim_snoop_pending[v] && !victim_snoop_load[v])
          plan = v;
      snoop_plan <= plan;

      // clusters and memory: one inbound RSP flit a cycle, the earliest due first
      rsp_in_valid <= 1'b0;
      rsp_drive_tid <= -1;
      best = -1;
      foreach (answers[i])
        if (answers[i].at <= now && (best < 0 || answers[i].at < answers[best].at))
          best = i;
      if (best >= 0) begin
        logic [63:0] flit;
        flit = '0;
        tid = answers[best].tid;
        if (answers[best].ack) begin
          flit[RSP_OPCODE_LSB +: 4] = RSP_COMP_ACK;
          flit[RSP_TXN_LSB +: 8] = 8'(txns[tid].txn);
        end else begin
          flit[RSP_OPCODE_LSB +: 4] = RSP_SNP_RESP;
          flit[RSP_TXN_LSB +: 8] = 8'(32 + txns[tid].index);
          flit[RSP_RESP_LSB +: 3] = RESP_I;
        end
        flit[RSP_ID_LSB +: 6] = 6'(answers[best].target);
        rsp_in_valid <= 1'b1;
        rsp_in_flit <= flit;
        rsp_drive_tid <= tid;
        rsp_drive_ack <= answers[best].ack;
        answers.delete(best);
      end
    end
  end

  // scenario helpers, called between edges

  int next_tag = 1000;

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int read_at(logic [41:0] line, longint at);
    int tid;
    tid = new_txn(KIND_READ, line);
    txns[tid].req_at = at;
    req_queue.push_back(tid);
    return tid;
  endfunction

  function automatic int evict_at(logic [41:0] line, longint at);
    int tid;
    tid = new_txn(KIND_EVICT, line);
    txns[tid].req_at = at;
    req_queue.push_back(tid);
    return tid;
  endfunction

  // a ReadShared on a new tag of the line's set whose bank response, at stage a in cycle
  // fill, reports the line as its victim
  function automatic int evict_line(logic [41:0] line, longint fill, logic [31:0] presence, longint snoop_at,
                                    longint at = 0);
    int tid;
    tid = read_at(make_line(next_tag++, int'(line[9:2]), int'(line[1:0])), (at == 0) ? now + 1 : at);
    txns[tid].stage_at = fill;
    txns[tid].victim_valid = 1'b1;
    txns[tid].victim_line = line;
    txns[tid].victim_presence = presence;
    txns[tid].victim_snoop_at = snoop_at;
    return tid;
  endfunction

  function automatic void release_all();
    for (int tid = settled; tid < txn_count; tid++) begin
      if (txns[tid].dispatch_at > now)
        txns[tid].dispatch_at = now;
      if (txns[tid].rsp_at > now)
        txns[tid].rsp_at = now;
      if (txns[tid].ack_at > now + 3)
        txns[tid].ack_at = now + 3;
      if (txns[tid].snoop_at > now + 2)
        txns[tid].snoop_at = now + 2;
    end
    foreach (answers[i])
      if (answers[i].at > now + 3)
        answers[i].at = now + 3;
  endfunction

  task automatic settle(string scenario);
    int waited;
    bit open;
    waited = 0;
    do begin
      cycles(1);
      waited++;
      open = req_queue.size() != 0 || answers.size() != 0 || responses.size() != 0 || !engine_idle;
      for (int tid = settled; tid < txn_count && !open; tid++)
        if (!txns[tid].complete)
          open = 1'b1;
    end while (open && waited < 600);
    if (open) begin
      fail($sformatf("%s: transactions still open after 600 cycles", scenario));
      for (int tid = 0; tid < txn_count; tid++)
        if (!txns[tid].complete)
          $display("  open: %s on line %h", name_of(tid), txns[tid].line);
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
    settled = txn_count;
  endtask

  logic [31:0] two_clusters = 32'h0000_0088;

  // a line whose transaction is past its bank response, with its MemRead held; the
  // transaction may move to the CompAck tracker at fill + move and a request may arrive
  // at fill + request
  task automatic scenario_past(int request, int move, int bank);
    logic [41:0] line;
    int head;
    longint fill;
    line = make_line(next_tag++, 40 + bank, bank);
    head = read_at(line, now + 1);
    txns[head].rsp_at = NEVER;
    cycles(12);
    fill = now + 14;
    void'(evict_line(line, fill, two_clusters, 0));
    if (request != 99)
      void'(read_at(line, fill + request));
    if (move != 99)
      txns[head].rsp_at = fill + move - 1;
    cycles(24);
    release_all();
    settle("past");
  endtask

  // a line in the CompAck tracker, with its CompAck at fill + ack
  task automatic scenario_tracker(int request, int ack, int bank);
    logic [41:0] line;
    int head;
    longint fill;
    line = make_line(next_tag++, 50 + bank, bank);
    head = read_at(line, now + 1);
    txns[head].ack_at = NEVER;
    cycles(16);
    fill = now + 14;
    void'(evict_line(line, fill, two_clusters, 0));
    if (request != 99)
      void'(read_at(line, fill + request));
    if (ack != 99)
      foreach (answers[i])
        if (answers[i].tid == head)
          answers[i].at = fill + ack;
    cycles(24);
    release_all();
    settle("tracker");
  endtask

  // a transaction without its bank response: dispatched with its response late, or held
  // for dispatch until fill + dispatch
  task automatic scenario_ahead(int request, int dispatch, bit in_flight, int bank);
    logic [41:0] line;
    int head;
    longint fill;
    line = make_line(next_tag++, 60 + bank, bank);
    if (in_flight) begin
      head = read_at(line, now + 4);
      fill = now + 14;
      txns[head].stage_at = fill + 2 + dispatch;
    end else begin
      head = read_at(line, now + 1);
      txns[head].dispatch_at = NEVER;
      cycles(4);
      fill = now + 14;
      if (dispatch != 99)
        txns[head].dispatch_at = fill + dispatch;
    end
    void'(evict_line(line, fill, two_clusters, 0));
    if (request != 99)
      void'(read_at(line, fill + request));
    cycles(24);
    release_all();
    settle("ahead");
  endtask

  // a free line, with a request at fill + request
  task automatic scenario_free(int request, int bank);
    logic [41:0] line;
    longint fill;
    line = make_line(next_tag++, 70 + bank, bank);
    fill = now + 14;
    void'(evict_line(line, fill, two_clusters, 0));
    if (request != 99)
      void'(read_at(line, fill + request));
    cycles(24);
    release_all();
    settle("free");
  endtask

  // a back-invalidation of the line already there, running (its answers held) or waiting
  // behind a transaction past its bank response, when the line is evicted again; the one
  // ahead gets its last answer at fill + done
  task automatic scenario_victims(bit waiting, int done, int request, int bank);
    logic [41:0] line;
    int head;
    longint fill;
    longint first_fill;
    line = make_line(next_tag++, 80 + bank, bank);
    head = -1;
    if (waiting) begin
      head = read_at(line, now + 1);
      txns[head].rsp_at = NEVER;
      cycles(12);
    end
    first_fill = now + 14;
    fill = first_fill + 8;
    void'(evict_line(line, first_fill, 32'h0000_0001, (done == 99) ? NEVER : fill + done));
    void'(evict_line(line, fill, two_clusters, 0, now + 2));
    if (request != 99)
      void'(read_at(line, fill + request));
    cycles(30);
    release_all();
    settle("victims");
  endtask

  // back-invalidations already waiting behind the head of their line when it is evicted
  // once more at fill; the head is a ReadShared with its MemRead held, a ReadShared in the
  // CompAck tracker, an Evict with its Comp held or a running back-invalidation. It leaves
  // at fill + move (for a back-invalidation, its answer comes then), gets its CompAck at
  // fill + ack, and a request arrives at fill + request
  typedef enum int {HEAD_READ, HEAD_TRACKER, HEAD_EVICT, HEAD_VICTIM} head_t;

  task automatic scenario_waiting(int waiting, head_t kind, int request, int move, int ack, int bank);
    logic [41:0] line;
    int head;
    int sent;
    longint first_fill;
    longint fill;
    line = make_line(next_tag++, 100 + bank, bank);
    head = -1;
    sent = 0;
    if (kind == HEAD_VICTIM) begin
      first_fill = now + 14;
      fill = first_fill + 6 * (waiting + 1);
      void'(evict_line(line, first_fill, 32'h0000_0100, (move == 99) ? NEVER : fill + move, now + 1));
      first_fill += 6;
      sent = 1;
    end else begin
      head = (kind == HEAD_EVICT) ? evict_at(line, now + 1) : read_at(line, now + 1);
      if (kind == HEAD_TRACKER)
        txns[head].ack_at = NEVER;
      else
        txns[head].rsp_at = NEVER;
      cycles(16);
      first_fill = now + 14;
      fill = first_fill + 6 * waiting;
    end

    for (int i = 0; i < waiting; i++)
      void'(evict_line(line, first_fill + 6 * i, 32'h1 << i, 0, now + 1 + sent + i));
    void'(evict_line(line, fill, two_clusters, 0, now + 1 + sent + waiting));

    if (request != 99)
      void'(read_at(line, fill + request));
    if (move != 99 && head >= 0)
      txns[head].rsp_at = fill + move - 1;
    if (ack != 99 && head >= 0)
      foreach (answers[i])
        if (answers[i].tid == head)
          answers[i].at = fill + ack;
    cycles(int'(fill - now) + 10);
    release_all();
    settle("waiting");
  endtask

  // two requests on one free line in consecutive cycles
  task automatic scenario_back_to_back(int bank);
    logic [41:0] line;
    line = make_line(next_tag++, 90 + bank, bank);
    void'(read_at(line, now + 1));
    void'(evict_at(line, now + 2));
    void'(read_at(line, now + 3));
    cycles(10);
    settle("back to back");
  endtask

  initial begin
    int missing;
    trace = $test$plusargs("trace");
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    cycles(4);

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int request = -3; request <= 3; request++)
        for (int move = -2; move <= 3; move++)
          scenario_past(request, move, bank);
      scenario_past(99, 99, bank);
      for (int request = -3; request <= 3; request++)
        for (int ack = -2; ack <= 3; ack++)
          scenario_tracker(request, ack, bank);
      for (int request = -3; request <= 3; request++) begin
        for (int dispatch = -3; dispatch <= 3; dispatch++)
          scenario_ahead(request, dispatch, 1'b0, bank);
        for (int late = 0; late <= 4; late += 2)
          scenario_ahead(request, late, 1'b1, bank);
        scenario_free(request, bank);
      end
      for (int done = -4; done <= 3; done++) begin
        scenario_victims(1'b0, done, 99, bank);
        scenario_victims(1'b1, done, 2, bank);
      end
      for (int waiting = 1; waiting <= 3; waiting++) begin
        for (int request = -3; request <= 3; request++)
          for (int move = -2; move <= 3; move++)
            scenario_waiting(waiting, HEAD_READ, request, move, 99, bank);
        scenario_waiting(waiting, HEAD_READ, 99, 99, 99, bank);
        for (int request = -3; request <= 3; request++)
          for (int ack = -2; ack <= 3; ack++)
            scenario_waiting(waiting, HEAD_TRACKER, request, 99, ack, bank);
        for (int move = -2; move <= 3; move++)
          scenario_waiting(waiting, HEAD_EVICT, 99, move, 99, bank);
      end
      // the victim entries of a bank hold the running head and at most three more
      for (int waiting = 1; waiting <= 2; waiting++)
        for (int done = -4; done <= 3; done++)
          scenario_waiting(waiting, HEAD_VICTIM, 99, done, 99, bank);
      scenario_back_to_back(bank);
    end

    $display("victim insertion cases reached:");
    missing = 0;
    for (int c = 0; c < CASE_COUNT; c++) begin
      $display("  %5d  %s", case_hits[c], case_names[c]);
      if (case_hits[c] == 0) begin
        missing++;
        fail($sformatf("case not reached: %s", case_names[c]));
      end
    end
    $display("%0d transactions", txn_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5000000;
    fail("watchdog: the run did not end within 500,000 cycles");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
