module hnsf_tt
  import hnsf_pkg::*;
#(
  parameter int TT_DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // REQ in
  input  logic                          req_in_valid,
  input  logic [127:0]                  req_in_flit,
  input  logic [5:0]                    node_id,
  output logic [5:0]                    req_entries_free,
  input  logic [1:0]                    comp_held,

  // RSP and DAT in
  input  logic                          rsp_in_valid,
  input  logic [63:0]                   rsp_in_flit,
  input  logic                          dat_in_valid,
  input  logic [287:0]                  dat_in_flit,

  // error events
  output logic                          req_error,
  output logic [2:0]                    req_error_kind,
  output logic [1:0]                    req_error_bank,
  output logic [7:0]                    req_error_set,
  output logic                          rsp_error,
  output logic                          dat_error,

  // request entries
  output logic                          fresh_valid,
  output logic [TT_DEPTH-1:0]           fresh_onehot,
  output logic [TT_DEPTH-1:0]           entry_valid,
  output logic [TT_DEPTH-1:0][2:0]      entry_op,
  output logic [TT_DEPTH-1:0][41:0]     entry_line,
  output logic [TT_DEPTH-1:0][4:0]      entry_src,
  output logic [TT_DEPTH-1:0][6:0]      entry_txn,
  output logic [TT_DEPTH-1:0][4:0]      entry_tgt,

  // bank pass
  output logic [TT_DEPTH-1:0]           pass_ready,
  output logic [TT_DEPTH-1:0]           may_allocate,
  output logic [TT_DEPTH-1:0]           entry_second,
  output logic [TT_DEPTH-1:0]           entry_in_flight,
  output logic [TT_DEPTH-1:0]           entry_discard,
  input  logic [TT_DEPTH-1:0]           dispatched,
  input  logic [TT_DEPTH-1:0]           job_hit,
  input  logic                          job_skip,
  input  logic [31:0]                   job_vector,
  input  logic [5:0]                    job_count,
  input  logic                          job_none,
  input  logic                          job_share,
  input  logic                          sweep_end,

  // victim entries
  input  logic [BANKS-1:0]              victim_reserve,
  input  logic [BANKS-1:0]              victim_unreserve,
  input  logic [BANKS-1:0]              victim_fill,
  input  logic [33:0]                   fill_key,
  input  logic [31:0]                   fill_vector,
  input  logic [5:0]                    fill_count,
  output logic [BANKS-1:0]              victim_free,
  output logic [BANKS-1:0]              victim_reserved,
  output logic [VICTIMS-1:0][33:0]      victim_key,
  output logic [VICTIMS-1:0][41:0]      victim_line,
  output logic                          insert_busy,

  // snoops
  input  logic [TT_DEPTH-1:0]           snoop_load,
  input  logic [VICTIMS-1:0]            victim_snoop_load,
  input  logic [31:0]                   snoop_vector,
  input  logic [TT_DEPTH-1:0]           offer_sent,
  output logic [TT_DEPTH-1:0]           snoop_pending,
  output logic [TT_DEPTH-1:0][31:0]     entry_vector,
  output logic [TT_DEPTH-1:0]           entry_offer,
  output logic [VICTIMS-1:0]            victim_snoop_pending,
  output logic [VICTIMS-1:0][31:0]      victim_vector,

  // rsp out
  input  logic [TT_DEPTH-1:0]           rsp_sent,
  input  logic [VICTIMS-1:0]            victim_rsp_sent,
  output logic [TT_DEPTH-1:0]           rsp_request,
  output logic [TT_DEPTH-1:0][2:0]      rsp_opcode,
  output logic [TT_DEPTH-1:0]           read_shared_grant,
  output logic [TT_DEPTH-1:0]           rsp_last,
  input  logic [TT_DEPTH-1:0]           rsp_pick,
  output logic [VICTIMS-1:0]            victim_rsp_request,

  // line-buffer reads
  input  logic [TT_DEPTH-1:0]           lb_done,
  input  logic [VICTIMS-1:0]            victim_lb_done,
  output logic [TT_DEPTH-1:0]           lb_request,
  output logic [TT_DEPTH-1:0][1:0]      lb_opcode,
  output logic [VICTIMS-1:0]            victim_lb_request,
  input  logic                          outbound_waiting,

  // status
  output logic                          engine_idle,
  output logic                          skipped_busy
);

  localparam int VICTIM_BASE = 32;
  localparam int TRACKER_BASE = 48;
  localparam int AHEAD_W = $clog2(TT_DEPTH + COMPACK_ENTRIES);

  // request entry outputs
  logic [TT_DEPTH-1:0]           entry_req_match;
  logic [TT_DEPTH-1:0]           entry_ins_match;
  logic [TT_DEPTH-1:0]           entry_ins_head;
  logic [TT_DEPTH-1:0]           entry_has_succ;
  logic [TT_DEPTH-1:0][5:0]      entry_succ;
  logic [TT_DEPTH-1:0]           entry_past;
  logic [TT_DEPTH-1:0]           entry_rsp_expected;
  logic [TT_DEPTH-1:0]           entry_dat_expected;
  logic [TT_DEPTH-1:0]           entry_ack_match;
  logic [TT_DEPTH-1:0]           entry_ack_hold;
  logic [TT_DEPTH-1:0]           entry_done_free;
  logic [TT_DEPTH-1:0]           entry_done_track;
  logic [TT_DEPTH-1:0]           entry_skipped;
  logic [TT_DEPTH-1:0]           entry_ack_free;
  logic [TT_DEPTH-1:0]           entry_lb_request;
  logic [TT_DEPTH-1:0]           entry_fresh_match;
  logic [TT_DEPTH-1:0][AHEAD_W-1:0] entry_ahead_next;

  // victim entry outputs
  logic [VICTIMS-1:0]            victim_free_each;
  logic [VICTIMS-1:0]            victim_reserved_each;
  logic [VICTIMS-1:0]            victim_req_match;
  logic [VICTIMS-1:0]            victim_ins_match;
  logic [VICTIMS-1:0]            victim_ins_head;
  logic [VICTIMS-1:0]            victim_has_succ;
  logic [VICTIMS-1:0][5:0]       victim_succ;
  logic [VICTIMS-1:0]            victim_rsp_expected;
  logic [VICTIMS-1:0]            victim_dat_expected;
  logic [VICTIMS-1:0]            victim_done;

  // tracker outputs
  logic [COMPACK_ENTRIES-1:0]      tracker_req_match;
  logic [COMPACK_ENTRIES-1:0]      tracker_ins_match;
  logic [COMPACK_ENTRIES-1:0]      tracker_has_succ;
  logic [COMPACK_ENTRIES-1:0][5:0] tracker_succ;
  logic [COMPACK_ENTRIES-1:0]      tracker_ack_match;
  logic [COMPACK_ENTRIES-1:0]      tracker_fresh_match;
  logic [COMPACK_ENTRIES-1:0]      tracker_valid;
  logic                            tracker_full;
  logic                            tracker_skipped;

  // REQ fields; clusters are 0 to 31 and their TxnIDs 0 to 127, so the top bit of each is
  // not kept
  logic [3:0]  req_opcode;
  logic [41:0] req_line;
  logic [35:0] req_key;
  logic [4:0]  req_src;
  logic [6:0]  req_txn;
  logic [4:0]  req_tgt;
  logic [5:0]  req_home;
  logic        req_known;

  assign req_opcode = req_in_flit[REQ_OPCODE_LSB +: 4];
  assign req_txn = req_in_flit[REQ_TXN_LSB +: 7];
  assign req_src = req_in_flit[REQ_SRC_LSB +: 5];
  assign req_line = req_in_flit[REQ_ADDR_LSB + 6 +: 42];
  assign req_key = {req_line[41:16], req_line[9:0]};
  assign req_home = req_in_flit[REQ_ADDR_LSB + 16 +: 6];
  assign req_tgt = req_in_flit[REQ_STASH_TGT_LSB +: 5];
  assign req_known = req_opcode >= REQ_READ_SHARED && req_opcode <= REQ_WRITE_UNIQUE_FULL_STASH;

  // allocation pointer, from the registered free mask
  logic                alloc;
  logic [TT_DEPTH-1:0] alloc_onehot;
  logic [5:0]          alloc_index;
  logic                alloc_any;
  logic [TT_DEPTH-1:0] alloc_now;
  logic [TT_DEPTH-1:0] free_next;
  logic [TT_DEPTH-1:0] alloc_first;
  logic                alloc_first_any;
  logic [5:0]          alloc_first_index;
  logic [5:0]          free_count;

  assign alloc = req_in_valid && req_known && alloc_any;
  assign alloc_now = alloc ? alloc_onehot : '0;
  assign free_next = ~entry_valid & ~alloc_now;

  hnsf_engine_first #(.N(TT_DEPTH)) u_alloc_first (
    .bits  (free_next),
    .first (alloc_first),
    .above (),
    .any   (alloc_first_any)
  );

  hnsf_engine_encode #(.N(TT_DEPTH), .W(6)) u_alloc_index (
    .onehot (alloc_first),
    .index  (alloc_first_index)
  );

  // counted from the registered valid bits, less the entry taken in this cycle
  logic [5:0]          free_now;
  logic [TT_DEPTH-1:0] free_bits;

  assign free_bits = ~entry_valid;

  localparam int COUNT_WIDTH = (TT_DEPTH <= 16) ? 16 : 32;

  hnsf_engine_count #(.N(COUNT_WIDTH), .W(6)) u_free_count (
    .bits  (COUNT_WIDTH'(free_bits)),
    .count (free_now)
  );

  // a completion still inside the node keeps its entry counted, so that the partner never
  // holds a credit for it before the completion has left
  logic [5:0] free_taken;

  assign free_taken = 6'(alloc) + 6'(comp_held[0]) + 6'(comp_held[1]);
  assign free_count = (free_now > free_taken) ? free_now - free_taken : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_onehot <= '0;
      alloc_index <= '0;
      alloc_any <= 1'b0;
      req_entries_free <= '0;
    end else begin
      alloc_onehot <= alloc_first;
      alloc_index <= alloc_first_index;
      alloc_any <= alloc_first_any;
      req_entries_free <= free_count;
    end
  end

  // REQ errors
  // An unknown opcode, or a flit that finds no free entry, is dropped. A foreign home is only
  // logged.
  always_comb begin
    req_error = 1'b0;
    req_error_kind = ERR_HOME_MISMATCH;
    if (req_in_valid && !(req_known && alloc_any)) begin
      req_error = 1'b1;
      req_error_kind = ERR_PROTOCOL;
    end else if (req_in_valid && req_home != node_id) begin
      req_error = 1'b1;
    end
  end

  assign req_error_bank = req_line[1:0];
  assign req_error_set = req_line[9:2];

  // release ports, registered, each naming the successor of an entry that retired in the
  // previous cycle
  logic       free_a_valid;
  logic [5:0] free_a_index;
  logic       free_b_valid;
  logic [5:0] free_b_index;
  logic       free_c_valid;
  logic [5:0] free_c_index;
  logic [63:0] release_now;

  for (genvar position = 0; position < 64; position++) begin : g_release
    if (position < TT_DEPTH || position >= VICTIM_BASE) begin : g_used
      assign release_now[position] = (free_a_valid && free_a_index == 6'(position))
                                     || (free_b_valid && free_b_index == 6'(position))
                                     || (free_c_valid && free_c_index == 6'(position));
    end else begin : g_unused
      assign release_now[position] = 1'b0;
    end
  end

  // insertion stage, where a victim filled in the previous cycle joins its line
  logic               ins_valid;
  logic [35:0]        ins_key;
  logic [VICTIMS-1:0] ins_victim;
  logic [5:0]         ins_index;
  logic [35:0]        fill_line_key;
  logic               req_fill_match;

  // flat views over the index space
  logic [63:0]      all_req_match;
  logic [63:0]      all_ins_match;
  logic [63:0]      all_ins_head;
  logic [63:0]      all_has_succ;
  logic [63:0]      all_past;
  logic [63:0][5:0] all_succ;

  always_comb begin
    all_req_match = '0;
    all_ins_match = '0;
    all_ins_head = '0;
    all_has_succ = '0;
    all_past = '0;
    all_succ = '0;
    all_req_match[TT_DEPTH-1:0] = entry_req_match;
    all_ins_match[TT_DEPTH-1:0] = entry_ins_match;
    all_ins_head[TT_DEPTH-1:0] = entry_ins_head;
    all_has_succ[TT_DEPTH-1:0] = entry_has_succ;
    all_past[TT_DEPTH-1:0] = entry_past;
    all_succ[TT_DEPTH-1:0] = entry_succ;
    all_req_match[VICTIM_BASE +: VICTIMS] = victim_req_match;
    all_ins_match[VICTIM_BASE +: VICTIMS] = victim_ins_match;
    all_ins_head[VICTIM_BASE +: VICTIMS] = victim_ins_head;
    all_has_succ[VICTIM_BASE +: VICTIMS] = victim_has_succ;
    all_past[VICTIM_BASE +: VICTIMS] = '1;
    all_succ[VICTIM_BASE +: VICTIMS] = victim_succ;
    all_req_match[TRACKER_BASE +: COMPACK_ENTRIES] = tracker_req_match;
    all_ins_match[TRACKER_BASE +: COMPACK_ENTRIES] = tracker_ins_match;
    all_ins_head[TRACKER_BASE +: COMPACK_ENTRIES] = tracker_ins_match;
    all_has_succ[TRACKER_BASE +: COMPACK_ENTRIES] = tracker_has_succ;
    all_past[TRACKER_BASE +: COMPACK_ENTRIES] = '1;
    all_succ[TRACKER_BASE +: COMPACK_ENTRIES] = tracker_succ;
  end

  // victim insertion, behind the victims that wait behind a head past its bank pass, and
  // else ahead of the head
  logic [63:0] head;
  logic        line_empty;
  logic        head_past;
  logic [5:0]  head_index;
  logic [63:0] succ_victim;
  logic [63:0] point;
  logic        point_has_succ;
  logic [5:0]  point_succ;
  logic        point_link;
  logic [63:0] ins_pred;
  logic [63:0] ins_ahead;
  logic        ins_waiting;
  logic        ins_has_succ;
  logic [5:0]  ins_succ;

  assign head = all_ins_head;
  assign line_empty = all_ins_match == '0;
  assign head_past = |(head & all_past);

  hnsf_engine_encode #(.N(64), .W(6)) u_head_index (
    .onehot (head),
    .index  (head_index)
  );

  // The victims waiting on a line form a run right behind its head. Of the past head and
  // the line's victims, only one has no victim as its successor, and the new victim joins
  // behind it. This takes registered state only, with no priority chain along the line.
  for (genvar position = 0; position < 64; position++) begin : g_succ_victim
    assign succ_victim[position] = all_has_succ[position]
                                   && all_succ[position] >= 6'(VICTIM_BASE)
                                   && all_succ[position] < 6'(VICTIM_BASE + VICTIMS);
  end

  always_comb begin
    point = head & all_past;
    point[VICTIM_BASE +: VICTIMS] = victim_ins_match;
    point = point & ~succ_victim;
  end

  always_comb begin
    point_has_succ = 1'b0;
    point_succ = '0;
    for (int position = 0; position < 64; position++) begin
      point_has_succ = point_has_succ | (point[position] & all_has_succ[position]);
      point_succ = point_succ | ({6{point[position]}} & all_succ[position]);
    end
  end

  assign ins_pred = (ins_valid && head_past) ? point : '0;
  assign ins_ahead = (ins_valid && !head_past) ? head : '0;
  assign ins_waiting = !line_empty && head_past;

  // REQ link, behind the tail of its line or behind the victim joining an empty line in
  // this cycle
  logic        req_bypass;
  logic [63:0] req_tail;
  logic [63:0] req_pred;
  logic        alloc_waiting;
  logic [63:0] link;

  assign req_bypass = ins_valid && ins_key == req_key;
  assign req_tail = all_req_match & ~all_has_succ;

  always_comb begin
    req_pred = req_tail;
    if (req_bypass && line_empty) begin
      req_pred = '0;
      req_pred[VICTIM_BASE +: VICTIMS] = ins_victim;
    end
  end

  assign alloc_waiting = req_bypass || req_tail != '0;

  // a request allocated with nothing ahead of it may go to dispatch at once
  assign fresh_valid = alloc && !alloc_waiting;
  assign fresh_onehot = alloc_onehot;
  assign link = alloc ? req_pred : '0;

  // A request that links in the same cycle behind the entry that the victim joins becomes
  // the victim's successor, and that entry's successor field takes the victim. The request
  // link thus never waits for the insertion result.
  assign point_link = |(point & link);
  assign ins_has_succ = !line_empty && (!head_past || point_has_succ || point_link);
  assign ins_succ = !head_past ? head_index : (point_link ? alloc_index : point_succ);

  // retire of request entries (port a), picked in one cycle and carried out in the next
  logic [TT_DEPTH-1:0] retire_request;
  logic [TT_DEPTH-1:0] retire_grant;
  logic                retire_any;
  logic [TT_DEPTH-1:0] pick;
  logic                pick_track;
  logic [5:0]          pick_index;
  logic                pick_live;
  logic                pick_keep;
  logic                pick_fire;
  logic                pick_move;
  logic [TT_DEPTH-1:0] retire;

  // An entry whose MemRead or Comp the rsp unit has picked asks to retire at once, which
  // takes a cycle off every read's stay and lets TT_DEPTH 16 carry the throughput stream.
  // The retire stage checks that the entry is done, so a turn taken for a message that did
  // not go is lost.
  logic [TT_DEPTH-1:0] completing;
  logic [TT_DEPTH-1:0] entry_track_next;

  assign completing = rsp_pick & rsp_last;

  for (genvar entry = 0; entry < TT_DEPTH; entry++) begin : g_track_next
    assign entry_track_next[entry] = entry_op[entry] == REQ_READ_SHARED[2:0]
                                     || entry_op[entry] == REQ_READ_UNIQUE[2:0];
  end

  assign retire_request = (entry_done_free | entry_done_track | completing) & ~pick;

  hnsf_engine_rr #(.N(TT_DEPTH)) u_retire_rr (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (retire_request),
    .advance (1'b1),
    .grant   (retire_grant),
    .any     (retire_any)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= '0;
      pick_track <= 1'b0;
    end else begin
      pick <= retire_any ? retire_grant : '0;
      pick_track <= |(retire_grant & (entry_done_track | (completing & entry_track_next)));
    end
  end

  hnsf_engine_encode #(.N(TT_DEPTH), .W(6)) u_pick_index (
    .onehot (pick),
    .index  (pick_index)
  );

  // a CompAck for the picked entry, matched now or in the previous cycle, frees it through
  // port c instead
  assign pick_live = |(pick & (entry_done_free | entry_done_track) & ~entry_ack_free
                       & ~(entry_ack_match & entry_ack_hold));
  assign pick_keep = pick_live && pick_track && tracker_full;
  assign pick_fire = pick_live && !pick_keep;
  assign pick_move = pick_fire && pick_track;
  assign retire = pick_live ? pick : '0;

  logic [35:0] move_key;
  logic [4:0]  move_src;
  logic [4:0]  move_tgt;
  logic [6:0]  move_txn;
  logic        move_stash;
  logic        move_skipped;
  logic [AHEAD_W-1:0] move_ahead;
  logic        move_has_succ;
  logic [5:0]  move_succ;
  logic        pick_had_succ;
  logic [5:0]  pick_succ;
  logic        pick_link;
  logic        pick_insert;

  always_comb begin
    move_key = '0;
    move_src = '0;
    move_tgt = '0;
    move_txn = '0;
    move_stash = 1'b0;
    move_skipped = 1'b0;
    move_ahead = '0;
    pick_had_succ = 1'b0;
    pick_succ = '0;
    for (int entry = 0; entry < TT_DEPTH; entry++) begin
      move_key = move_key | ({36{pick[entry]}} & {entry_line[entry][41:16], entry_line[entry][9:0]});
      move_src = move_src | ({5{pick[entry]}} & entry_src[entry]);
      move_tgt = move_tgt | ({5{pick[entry]}} & entry_tgt[entry]);
      move_txn = move_txn | ({7{pick[entry]}} & entry_txn[entry]);
      move_stash = move_stash | (pick[entry] && entry_op[entry] == REQ_WRITE_UNIQUE_FULL_STASH[2:0]);
      move_skipped = move_skipped | (pick[entry] & entry_skipped[entry]);
      move_ahead = move_ahead | ({AHEAD_W{pick[entry]}} & entry_ahead_next[entry]);
      pick_had_succ = pick_had_succ | (pick[entry] & entry_has_succ[entry]);
      pick_succ = pick_succ | ({6{pick[entry]}} & entry_succ[entry]);
    end
  end

  // an entry that retires is past its bank pass, so its own bit of the insertion point
  // decides whether the victim joins behind it, without waiting for the line's head_past
  assign pick_link = |(link[TT_DEPTH-1:0] & pick);
  assign pick_insert = ins_valid && |(point[TT_DEPTH-1:0] & pick);
  assign move_has_succ = pick_had_succ || pick_link || pick_insert;
  assign move_succ = pick_insert ? ins_index : (pick_link ? alloc_index : pick_succ);

  // retire of victims (port b)
  logic [VICTIMS-1:0] victim_retire;
  logic               victim_retire_any;
  logic               victim_retire_has_succ;
  logic [5:0]         victim_retire_succ;

  hnsf_engine_rr #(.N(VICTIMS)) u_victim_retire_rr (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (victim_done),
    .advance (1'b1),
    .grant   (victim_retire),
    .any     (victim_retire_any)
  );

  logic victim_retire_had_succ;
  logic [5:0] victim_retire_old_succ;
  logic victim_retire_link;
  logic victim_retire_insert;

  always_comb begin
    victim_retire_had_succ = 1'b0;
    victim_retire_old_succ = '0;
    for (int victim = 0; victim < VICTIMS; victim++) begin
      victim_retire_had_succ = victim_retire_had_succ | (victim_retire[victim] & victim_has_succ[victim]);
      victim_retire_old_succ = victim_retire_old_succ | ({6{victim_retire[victim]}} & victim_succ[victim]);
    end
  end

  assign victim_retire_link = |(link[VICTIM_BASE +: VICTIMS] & victim_retire);
  assign victim_retire_insert = ins_valid && |(point[VICTIM_BASE +: VICTIMS] & victim_retire);
  assign victim_retire_has_succ = victim_retire_had_succ || victim_retire_link || victim_retire_insert;
  assign victim_retire_succ = victim_retire_insert ? ins_index
                              : (victim_retire_link ? alloc_index : victim_retire_old_succ);

  // CompAck (port c), from the tracker or from an entry held in the table
  // It is matched in one cycle and carried out in the next.
  logic                                 ack_valid;
  logic [4:0]                           ack_src;
  logic [7:0]                           ack_txn;
  logic [TT_DEPTH+COMPACK_ENTRIES-1:0]  ack_candidates;
  logic [TT_DEPTH+COMPACK_ENTRIES-1:0]  ack_first;
  logic                                 ack_any;
  logic                                 ack_older;
  logic                                 ack_taken;
  logic                                 taken;
  logic [4:0]                           taken_src;
  logic [7:0]                           taken_txn;
  logic [TT_DEPTH+COMPACK_ENTRIES-1:0]  ack_pick;
  logic [COMPACK_ENTRIES-1:0]           tracker_ack_free;
  logic                                 ack_has_succ;
  logic [5:0]                           ack_succ;

  // a CompAck from a node that is not a cluster matches nothing
  assign ack_valid = rsp_in_valid && rsp_in_flit[RSP_OPCODE_LSB +: 4] == RSP_COMP_ACK
                     && !rsp_in_flit[RSP_ID_LSB + 5];
  assign ack_src = rsp_in_flit[RSP_ID_LSB +: 5];
  assign ack_txn = rsp_in_flit[RSP_TXN_LSB +: 8];

  // Only the oldest of the lines and entries that expect one SrcID and TxnID matches (its
  // count of older ones is zero), so at most one candidate is found. A line that waits only
  // for its CompAck, in the tracker or held in the table, is taken here. An entry that
  // expects its CompAck before its MemWriteAck takes it in the entry when nothing here
  // matches. A line or entry that the previous CompAck picked is freed in this cycle and no
  // longer matches.
  assign ack_candidates = {entry_ack_match & entry_ack_hold, tracker_ack_match};

  hnsf_engine_first #(.N(TT_DEPTH + COMPACK_ENTRIES)) u_ack_first (
    .bits  (ack_candidates),
    .first (ack_first),
    .above (),
    .any   (ack_any)
  );

  assign ack_older = ack_any;
  assign ack_taken = ack_any || |(entry_ack_match & ~entry_ack_hold);

  // A CompAck taken in this cycle counts the younger lines and entries with its SrcID and
  // TxnID down in the next, and each of them already matches as counted down then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= ack_taken;
    end
  end

  always_ff @(posedge clk) begin
    taken_src <= ack_src;
    taken_txn <= ack_txn;
  end

  // count of older CompAcks for a new read
  // Every older read with its SrcID and TxnID is in the table or the tracker by the cycle
  // after the allocation, since the cluster has its data. They are marked in that cycle and
  // counted in the next, less a CompAck with the ID taken in the marking cycle. One taken
  // in the counting cycle counts the new read down a cycle later, as every other. The new
  // read cannot expect its own CompAck so soon.
  logic [TT_DEPTH-1:0]        fresh_entry;
  logic                       fresh_read;
  logic [4:0]                 fresh_src;
  logic [6:0]                 fresh_txn;
  logic                       fresh_taken;
  logic [TT_DEPTH-1:0]        count_entry;
  logic [TT_DEPTH-1:0]        older_entries;
  logic [COMPACK_ENTRIES-1:0] older_lines;
  logic                       older_taken;
  logic [5:0]                 count_entries;
  logic [4:0]                 count_lines;
  logic [6:0]                 count_older;
  logic [6:0]                 count_off;
  logic [AHEAD_W-1:0]         fresh_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_entry <= '0;
      count_entry <= '0;
    end else begin
      fresh_entry <= alloc_now;
      count_entry <= fresh_read ? fresh_entry : '0;
    end
  end

  always_ff @(posedge clk) begin
    fresh_read <= req_opcode[2:0] == REQ_READ_SHARED[2:0] || req_opcode[2:0] == REQ_READ_UNIQUE[2:0];
    fresh_src <= req_src;
    fresh_txn <= req_txn;
    older_entries <= entry_fresh_match & ~fresh_entry;
    older_lines <= tracker_fresh_match;
    older_taken <= fresh_taken;
  end

  assign fresh_taken = ack_taken && ack_src == fresh_src && ack_txn == {1'b0, fresh_txn};

  hnsf_engine_count #(.N(COUNT_WIDTH), .W(6)) u_count_entries (
    .bits  (COUNT_WIDTH'(older_entries)),
    .count (count_entries)
  );

  hnsf_engine_count #(.N(COMPACK_ENTRIES), .W(5)) u_count_lines (
    .bits  (older_lines),
    .count (count_lines)
  );

  assign count_older = 7'(count_entries) + 7'(count_lines);
  assign count_off = 7'(older_taken);
  assign fresh_ahead = (count_older > count_off) ? AHEAD_W'(count_older - count_off) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pick <= '0;
    end else begin
      ack_pick <= ack_first;
    end
  end

  assign tracker_ack_free = ack_pick[COMPACK_ENTRIES-1:0];
  assign entry_ack_free = ack_pick[COMPACK_ENTRIES +: TT_DEPTH];

  // StashData held back
  // A stash that moves to the tracker marks its index until a CompAck frees its line there.
  // A later stash on that index sends no StashData meanwhile, since the same target could
  // otherwise owe two CompAcks with one TxnID.
  logic [7:0]          ack_pick_txn;
  logic [TT_DEPTH-1:0] stash_owed;

  always_ff @(posedge clk) begin
    ack_pick_txn <= ack_txn;
  end

  for (genvar entry = 0; entry < TT_DEPTH; entry++) begin : g_stash_owed
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stash_owed[entry] <= 1'b0;
      end else if (pick_move && move_stash && pick[entry]) begin
        stash_owed[entry] <= 1'b1;
      end else if (tracker_ack_free != '0 && ack_pick_txn == (STASH_TXN_FLAG | 8'(entry))) begin
        stash_owed[entry] <= 1'b0;
      end
    end

    assign lb_request[entry] = entry_lb_request[entry]
                               && !(stash_owed[entry] && lb_opcode[entry] == DAT_STASH_DATA[1:0]);
  end

  logic [63:0] ack_position;
  logic        ack_had_succ;
  logic [5:0]  ack_old_succ;
  logic        ack_link;
  logic        ack_insert;

  always_comb begin
    ack_position = '0;
    ack_position[TT_DEPTH-1:0] = entry_ack_free;
    ack_position[TRACKER_BASE +: COMPACK_ENTRIES] = tracker_ack_free;
    ack_had_succ = |(ack_position & all_has_succ);
    ack_old_succ = '0;
    for (int position = 0; position < 64; position++) begin
      ack_old_succ = ack_old_succ | ({6{ack_position[position]}} & all_succ[position]);
    end
  end

  assign ack_link = |(link & ack_position);
  assign ack_insert = ins_valid && |(point & ack_position);
  assign ack_has_succ = ack_had_succ || ack_link || ack_insert;
  assign ack_succ = ack_insert ? ins_index : (ack_link ? alloc_index : ack_old_succ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_a_valid <= 1'b0;
      free_b_valid <= 1'b0;
      free_c_valid <= 1'b0;
    end else begin
      free_a_valid <= pick_fire && !pick_move && move_has_succ;
      free_b_valid <= victim_retire_any && victim_retire_has_succ;
      free_c_valid <= ack_has_succ;
    end
  end

  always_ff @(posedge clk) begin
    free_a_index <= move_succ;
    free_b_index <= victim_retire_succ;
    free_c_index <= ack_succ;
  end

  // inbound RSP and DAT by node transaction index
  logic [3:0]  in_rsp_opcode;
  logic [2:0]  in_rsp_resp;
  logic [7:0]  in_rsp_txn;
  logic [3:0]  in_dat_opcode;
  logic [2:0]  in_dat_resp;
  logic [7:0]  in_dat_txn;
  logic [63:0] rsp_hit;
  logic [63:0] dat_hit;

  assign in_rsp_opcode = rsp_in_flit[RSP_OPCODE_LSB +: 4];
  assign in_rsp_resp = rsp_in_flit[RSP_RESP_LSB +: 3];
  assign in_rsp_txn = rsp_in_flit[RSP_TXN_LSB +: 8];
  assign in_dat_opcode = dat_in_flit[DAT_OPCODE_LSB +: 4];
  assign in_dat_resp = dat_in_flit[DAT_RESP_LSB +: 3];
  assign in_dat_txn = dat_in_flit[DAT_TXN_LSB +: 8];

  for (genvar position = 0; position < 64; position++) begin : g_in_decode
    if (position < TT_DEPTH || (position >= VICTIM_BASE && position < VICTIM_BASE + VICTIMS)) begin : g_used
      assign rsp_hit[position] = rsp_in_valid && in_rsp_txn == 8'(position);
      assign dat_hit[position] = dat_in_valid && in_dat_txn == 8'(position);
    end else begin : g_unused
      assign rsp_hit[position] = 1'b0;
      assign dat_hit[position] = 1'b0;
    end
  end

  // opcodes and Resp, decoded once for every entry
  logic in_snoop_resp;
  logic in_shared;
  logic in_stash_accept;
  logic in_stash_decline;
  logic in_write_ack;
  logic in_snoop_data;
  logic in_copy_back;
  logic in_write_data;
  logic in_last_beat;
  logic in_dirty;

  assign in_snoop_resp = in_rsp_opcode == RSP_SNP_RESP;
  assign in_shared = in_rsp_resp == RESP_SC;
  assign in_stash_accept = in_rsp_opcode == RSP_STASH_ACCEPT;
  assign in_stash_decline = in_rsp_opcode == RSP_STASH_DECLINE;
  assign in_write_ack = in_rsp_opcode == RSP_MEM_WRITE_ACK;
  assign in_snoop_data = in_dat_opcode == DAT_SNP_RESP_DATA;
  assign in_copy_back = in_dat_opcode == DAT_COPY_BACK_WR_DATA;
  assign in_write_data = in_dat_opcode == DAT_NON_COPY_BACK_WR_DATA;
  assign in_last_beat = dat_in_flit[DAT_BEAT_LSB];
  assign in_dirty = in_dat_resp == RESP_UD;

  // A response that matches nothing is logged a cycle late, since the CompAck match against
  // every entry and the tracker takes the whole cycle.
  logic rsp_unmatched;

  assign rsp_unmatched = rsp_in_valid && !(|tracker_ack_match) && !(|entry_ack_match) && !(|entry_rsp_expected)
                         && !(|victim_rsp_expected);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_error <= 1'b0;
    end else begin
      rsp_error <= rsp_unmatched;
    end
  end

  assign dat_error = dat_in_valid && !(|entry_dat_expected) && !(|victim_dat_expected);

  // request entries
  for (genvar entry = 0; entry < TT_DEPTH; entry++) begin : g_entry
    hnsf_tt_req #(.INDEX(entry), .AHEAD_W(AHEAD_W)) u_entry (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .alloc             (alloc_now[entry]),
      .alloc_op          (req_opcode[2:0]),
      .alloc_op_n        (~req_opcode[2:0]),
      .alloc_line_n      (~req_line),
      .alloc_src_n       (~req_src),
      .alloc_txn_n       (~req_txn),
      .alloc_tgt_n       (~req_tgt),
      .alloc_waiting     (alloc_waiting),
      .req_key           (req_key),
      .fill_key          (fill_line_key),
      .alloc_fill_match  (req_fill_match),
      .req_match         (entry_req_match[entry]),
      .ins_match         (entry_ins_match[entry]),
      .link              (link[entry]),
      .link_index_n      (~alloc_index),
      .ins_pred          (ins_pred[entry]),
      .ins_ahead         (ins_ahead[entry]),
      .ins_index_n       (~ins_index),
      .release_now       (release_now[entry]),
      .ins_head          (entry_ins_head[entry]),
      .has_succ          (entry_has_succ[entry]),
      .succ              (entry_succ[entry]),
      .past              (entry_past[entry]),
      .dispatched        (dispatched[entry]),
      .job_hit           (job_hit[entry]),
      .job_skip          (job_skip),
      .job_vector_n      (~job_vector),
      .job_count         (job_count),
      .job_none          (job_none),
      .job_share         (job_share),
      .sweep_end         (sweep_end),
      .pass_ready        (pass_ready[entry]),
      .may_allocate      (may_allocate[entry]),
      .second            (entry_second[entry]),
      .in_flight         (entry_in_flight[entry]),
      .discard           (entry_discard[entry]),
      .snoop_load        (snoop_load[entry]),
      .snoop_vector_n    (~snoop_vector),
      .offer_sent        (offer_sent[entry]),
      .snoop_pending     (snoop_pending[entry]),
      .vector            (entry_vector[entry]),
      .offer             (entry_offer[entry]),
      .rsp_sent          (rsp_sent[entry]),
      .rsp_request       (rsp_request[entry]),
      .rsp_opcode        (rsp_opcode[entry]),
      .rsp_shared        (read_shared_grant[entry]),
      .rsp_last          (rsp_last[entry]),
      .lb_done           (lb_done[entry]),
      .lb_request        (entry_lb_request[entry]),
      .lb_opcode         (lb_opcode[entry]),
      .rsp_hit           (rsp_hit[entry]),
      .dat_hit           (dat_hit[entry]),
      .in_snoop_resp     (in_snoop_resp),
      .in_shared         (in_shared),
      .in_stash_accept   (in_stash_accept),
      .in_stash_decline  (in_stash_decline),
      .in_write_ack      (in_write_ack),
      .in_snoop_data     (in_snoop_data),
      .in_copy_back      (in_copy_back),
      .in_write_data     (in_write_data),
      .in_last_beat      (in_last_beat),
      .in_dirty          (in_dirty),
      .rsp_expected      (entry_rsp_expected[entry]),
      .dat_expected      (entry_dat_expected[entry]),
      .retire            (retire[entry]),
      .retire_keep       (pick_keep),
      .ack_valid         (ack_valid),
      .ack_src           (ack_src),
      .ack_txn           (ack_txn),
      .ack_older         (ack_older),
      .taken             (taken),
      .taken_src         (taken_src),
      .taken_txn         (taken_txn),
      .ack_match         (entry_ack_match[entry]),
      .ack_hold          (entry_ack_hold[entry]),
      .ack_free          (entry_ack_free[entry]),
      .fresh             (count_entry[entry]),
      .fresh_src         (fresh_src),
      .fresh_txn         (fresh_txn),
      .fresh_ahead       (fresh_ahead),
      .fresh_match       (entry_fresh_match[entry]),
      .ahead_next        (entry_ahead_next[entry]),
      .outbound_waiting  (outbound_waiting),
      .done_free         (entry_done_free[entry]),
      .done_track        (entry_done_track[entry]),
      .valid             (entry_valid[entry]),
      .op                (entry_op[entry]),
      .line              (entry_line[entry]),
      .src               (entry_src[entry]),
      .txn               (entry_txn[entry]),
      .tgt               (entry_tgt[entry]),
      .skipped           (entry_skipped[entry])
    );
  end

  // victim entries, four per bank
  // Reservation and fill take the first free or reserved entry of the bank.
  logic [VICTIMS-1:0] reserve_each;
  logic [VICTIMS-1:0] unreserve_each;
  logic [VICTIMS-1:0] fill_each;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [VICTIMS_PER_BANK-1:0] free_first;
    logic [VICTIMS_PER_BANK-1:0] reserved_first;

    hnsf_engine_first #(.N(VICTIMS_PER_BANK)) u_free_first (
      .bits  (victim_free_each[bank*VICTIMS_PER_BANK +: VICTIMS_PER_BANK]),
      .first (free_first),
      .above (),
      .any   (victim_free[bank])
    );

    hnsf_engine_first #(.N(VICTIMS_PER_BANK)) u_reserved_first (
      .bits  (victim_reserved_each[bank*VICTIMS_PER_BANK +: VICTIMS_PER_BANK]),
      .first (reserved_first),
      .above (),
      .any   (victim_reserved[bank])
    );

    assign reserve_each[bank*VICTIMS_PER_BANK +: VICTIMS_PER_BANK] = victim_reserve[bank] ? free_first : '0;
    assign unreserve_each[bank*VICTIMS_PER_BANK +: VICTIMS_PER_BANK] = victim_unreserve[bank] ? reserved_first : '0;
    assign fill_each[bank*VICTIMS_PER_BANK +: VICTIMS_PER_BANK] = victim_fill[bank] ? reserved_first : '0;
  end

  logic [3:0] fill_index;
  logic [1:0] fill_bank_index;

  hnsf_engine_encode #(.N(VICTIMS), .W(4)) u_fill_index (
    .onehot (fill_each),
    .index  (fill_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_valid <= 1'b0;
      ins_victim <= '0;
    end else begin
      ins_valid <= fill_each != '0;
      ins_victim <= fill_each;
    end
  end

  always_ff @(posedge clk) begin
    ins_key <= fill_line_key;
    ins_index <= 6'(VICTIM_BASE) | {2'b00, fill_index};
  end

  assign insert_busy = ins_valid;

  // Every entry compares its line with the victim in the fill cycle and registers the
  // result, so that the insertion cycle starts from a registered match. A request
  // allocated in the fill cycle is compared here once for all entries. The bank is taken
  // from the fill strobes, which only one bank raises in a cycle.
  hnsf_engine_encode #(.N(BANKS), .W(2)) u_fill_bank (
    .onehot (victim_fill),
    .index  (fill_bank_index)
  );

  assign fill_line_key = {fill_key, fill_bank_index};
  assign req_fill_match = req_key == fill_line_key;

  // a victim's PA[21:16] is the node's own ID, and its bank is that of its entry
  logic [BANKS-1:0] req_bank;
  logic [BANKS-1:0] fill_bank;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_match
    assign req_bank[bank] = req_line[1:0] == 2'(bank);
    assign fill_bank[bank] = victim_fill[bank];
  end

  for (genvar victim = 0; victim < VICTIMS; victim++) begin : g_victim_line
    assign victim_line[victim] = {victim_key[victim][33:8], node_id, victim_key[victim][7:0],
                                  2'(victim / VICTIMS_PER_BANK)};
  end

  for (genvar victim = 0; victim < VICTIMS; victim++) begin : g_victim
    hnsf_tt_victim u_victim (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .reserve        (reserve_each[victim]),
      .unreserve      (unreserve_each[victim]),
      .fill           (fill_each[victim]),
      .fill_key_n     (~fill_key),
      .fill_vector_n  (~fill_vector),
      .fill_count     (fill_count),
      .free           (victim_free_each[victim]),
      .reserved       (victim_reserved_each[victim]),
      .req_key        (req_key[35:2]),
      .req_bank       (req_bank[victim / VICTIMS_PER_BANK]),
      .fill_bank      (fill_bank[victim / VICTIMS_PER_BANK]),
      .req_match      (victim_req_match[victim]),
      .ins_match      (victim_ins_match[victim]),
      .inserted       (ins_victim[victim]),
      .ins_waiting    (ins_waiting),
      .ins_has_succ   (ins_has_succ),
      .ins_succ_n     (~ins_succ),
      .link           (link[VICTIM_BASE+victim]),
      .link_index_n   (~alloc_index),
      .ins_pred       (ins_pred[VICTIM_BASE+victim]),
      .ins_index_n    (~ins_index),
      .release_now    (release_now[VICTIM_BASE+victim]),
      .ins_head       (victim_ins_head[victim]),
      .has_succ       (victim_has_succ[victim]),
      .succ           (victim_succ[victim]),
      .snoop_load     (victim_snoop_load[victim]),
      .snoop_vector_n (~snoop_vector),
      .snoop_pending  (victim_snoop_pending[victim]),
      .vector         (victim_vector[victim]),
      .rsp_sent       (victim_rsp_sent[victim]),
      .rsp_request    (victim_rsp_request[victim]),
      .lb_done        (victim_lb_done[victim]),
      .lb_request     (victim_lb_request[victim]),
      .rsp_hit        (rsp_hit[VICTIM_BASE+victim]),
      .dat_hit        (dat_hit[VICTIM_BASE+victim]),
      .in_snoop_resp  (in_snoop_resp),
      .in_write_ack   (in_write_ack),
      .in_snoop_data  (in_snoop_data),
      .in_last_beat   (in_last_beat),
      .rsp_expected   (victim_rsp_expected[victim]),
      .dat_expected   (victim_dat_expected[victim]),
      .retire         (victim_retire[victim]),
      .done           (victim_done[victim]),
      .key            (victim_key[victim])
    );
  end

  // CompAck tracker
  hnsf_compack #(.AHEAD_W(AHEAD_W)) u_compack (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load          (pick_track),
    .move          (pick_move),
    .move_key      (move_key),
    .move_src      (move_stash ? move_tgt : move_src),
    .move_txn      (move_stash ? (STASH_TXN_FLAG | {2'b00, pick_index}) : {1'b0, move_txn}),
    .move_skipped  (move_skipped),
    .move_ahead    (move_ahead),
    .sweep_end     (sweep_end),
    .move_has_succ (move_has_succ),
    .move_succ_n   (~move_succ),
    .full          (tracker_full),
    .req_key       (req_key),
    .fill_key      (fill_line_key),
    .req_match     (tracker_req_match),
    .ins_match     (tracker_ins_match),
    .link          (link[TRACKER_BASE +: COMPACK_ENTRIES]),
    .link_index_n  (~alloc_index),
    .ins_pred      (ins_pred[TRACKER_BASE +: COMPACK_ENTRIES]),
    .ins_index_n   (~ins_index),
    .has_succ      (tracker_has_succ),
    .succ          (tracker_succ),
    .ack_valid     (ack_valid),
    .ack_src       (ack_src),
    .ack_txn       (ack_txn),
    .taken         (taken),
    .taken_src     (taken_src),
    .taken_txn     (taken_txn),
    .ack_match     (tracker_ack_match),
    .ack_free      (tracker_ack_free),
    .fresh_src     (fresh_src),
    .fresh_txn     (fresh_txn),
    .fresh_match   (tracker_fresh_match),
    .valid         (tracker_valid),
    .skipped_any   (tracker_skipped)
  );

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_idle <= 1'b1;
      skipped_busy <= 1'b0;
    end else begin
      engine_idle <= entry_valid == '0 && victim_free_each == '1 && tracker_valid == '0;
      skipped_busy <= |(entry_skipped & entry_valid) || tracker_skipped;
    end
  end

endmodule
