diff --git a/rtl/top/hnsf_engine.sv b/rtl/top/hnsf_engine.sv
index b3649c0..d94f799 100644
--- a/rtl/top/hnsf_engine.sv
+++ b/rtl/top/hnsf_engine.sv
@@ -27,6 +27,7 @@ module hnsf_engine
   output logic [5:0]            lb_wr_index,
   output logic                  lb_wr_beat,
   output logic [255:0]          lb_wr_data,
+  output logic                  lb_wr_expected,
   output logic                  lb_rd_valid,
   output logic [5:0]            lb_rd_index,
   output logic                  lb_rd_beat,
@@ -173,11 +174,16 @@ module hnsf_engine
     assign fanout_tgt[entry] = {1'b0, entry_tgt[entry]};
   end
 
-  // inbound data goes to the line buffer at its transaction index
+  // Inbound data goes to the line buffer at its transaction index. Every flit takes the
+  // buffer's write port for its cycle, but only a flit that some transaction expects is
+  // written: the data of one that is logged as unexpected (kind 4) is dropped, and the
+  // index keeps what it holds. The same match decides both, so the log and the buffer
+  // always agree.
   assign lb_wr_valid = dat_in_valid;
   assign lb_wr_index = dat_in_flit[DAT_TXN_LSB +: 6];
   assign lb_wr_beat = dat_in_flit[DAT_BEAT_LSB];
   assign lb_wr_data = dat_in_flit[DAT_DATA_LSB +: 256];
+  assign lb_wr_expected = !dat_error;
 
   hnsf_tt #(.TT_DEPTH(TT_DEPTH)) u_tt (
     .clk                  (clk),
diff --git a/rtl/top/hnsf_linebuf.sv b/rtl/top/hnsf_linebuf.sv
index dd643c0..01e8bd2 100644
--- a/rtl/top/hnsf_linebuf.sv
+++ b/rtl/top/hnsf_linebuf.sv
@@ -8,6 +8,7 @@ module hnsf_linebuf (
   input  logic [5:0]   lb_wr_index,
   input  logic         lb_wr_beat,
   input  logic [255:0] lb_wr_data,
+  input  logic         lb_wr_expected,
   input  logic         lb_rd_valid,
   input  logic [5:0]   lb_rd_index,
   input  logic         lb_rd_beat,
@@ -43,7 +44,10 @@ module hnsf_linebuf (
   logic [20:0]       read_header;
   logic [255:0]      read_data;
 
-  // write first, so a read waits while a write takes its sram
+  // Write first, so a read waits while a write takes its sram. An inbound flit that no
+  // transaction expects still takes the write port and its sram for the cycle, with the
+  // write enable low, so that its data is dropped: only the write enable waits for the
+  // engine's match, while the sram's clock-gate enable, address and data do not.
   assign write_sram[0] = lb_wr_valid && !lb_wr_beat;
   assign write_sram[1] = lb_wr_valid && lb_wr_beat;
   assign lb_rd_ready = dat_out_room && !bist_busy && !(lb_wr_valid && lb_wr_beat == lb_rd_beat);
@@ -63,7 +67,7 @@ module hnsf_linebuf (
 
     assign bist_here = bist_ce && bist_sram == 1'(b);
     assign ce = write_sram[b] || read_sram[b] || bist_here;
-    assign we = write_sram[b] || (bist_here && bist_we);
+    assign we = (write_sram[b] && lb_wr_expected) || (bist_here && bist_we);
     assign addr = write_sram[b] ? lb_wr_index : (read_sram[b] ? lb_rd_index : bist_addr);
 
     hnsf_sram_64x256 u_sram (
diff --git a/rtl/top/hnsf_top.sv b/rtl/top/hnsf_top.sv
index 321c64d..9b86301 100644
--- a/rtl/top/hnsf_top.sv
+++ b/rtl/top/hnsf_top.sv
@@ -73,6 +73,7 @@ module hnsf_top
   logic [5:0]                    lb_wr_index;
   logic                          lb_wr_beat;
   logic [255:0]                  lb_wr_data;
+  logic                          lb_wr_expected;
   logic                          lb_rd_valid;
   logic [5:0]                    lb_rd_index;
   logic                          lb_rd_beat;
@@ -251,6 +252,7 @@ module hnsf_top
     .lb_wr_index              (lb_wr_index),
     .lb_wr_beat               (lb_wr_beat),
     .lb_wr_data               (lb_wr_data),
+    .lb_wr_expected           (lb_wr_expected),
     .lb_rd_valid              (lb_rd_valid),
     .lb_rd_index              (lb_rd_index),
     .lb_rd_beat               (lb_rd_beat),
@@ -300,6 +302,7 @@ module hnsf_top
     .lb_wr_index   (lb_wr_index),
     .lb_wr_beat    (lb_wr_beat),
     .lb_wr_data    (lb_wr_data),
+    .lb_wr_expected (lb_wr_expected),
     .lb_rd_valid   (lb_rd_valid),
     .lb_rd_index   (lb_rd_index),
     .lb_rd_beat    (lb_rd_beat),
diff --git a/tb/hnsf_top_tb.sv b/tb/hnsf_top_tb.sv
index 7c08203..331a3d8 100644
--- a/tb/hnsf_top_tb.sv
+++ b/tb/hnsf_top_tb.sv
@@ -586,6 +586,66 @@ module hnsf_top_tb;
       victim_rsp_mark[f.owner.index - 32] = rsp_flits_out;
   endfunction
 
+  // inbound DAT flits that no transaction expects, and the lines that must keep their own data
+  typedef struct {
+    logic [3:0] opcode;
+    int txnid;
+    int target;
+    data_t value;
+    bit [1:0] seen;
+  } own_line_t;
+
+  own_line_t own_lines[$];
+  logic [255:0] stray_data[$];
+  int stray_index[$];
+  int strays_logged = 0;
+  string stray_case = "";
+  line_t starve_line[8];
+  int starve_holder[8];
+  int stray_tag = 7000;
+
+  function automatic string dat_out_name(logic [3:0] opcode);
+    case (opcode)
+      DAT_COMP_DATA: return "CompData";
+      DAT_STASH_DATA: return "StashData";
+      DAT_MEM_WR_DATA: return "MemWrData";
+      default: return $sformatf("DAT opcode %0d", opcode);
+    endcase
+  endfunction
+
+  // every beat on DAT out is compared with the strays' data and with its own line's data
+  function automatic void stray_dat_out(logic [287:0] flit);
+    logic [255:0] value;
+    int beat;
+    int stray;
+    bit watched;
+    string what;
+    if (stray_data.size() == 0)
+      return;
+    value = flit[287:32];
+    beat = int'(flit[21]);
+    stray = -1;
+    foreach (stray_data[i])
+      if (value == stray_data[i])
+        stray = i;
+    what = $sformatf("%s TxnID %0d to %0d beat %0d", dat_out_name(flit[3:0]), flit[11:4], flit[17:12], beat);
+    watched = 1'b0;
+    foreach (own_lines[i]) begin
+      if (flit[3:0] != own_lines[i].opcode || int'(flit[11:4]) != own_lines[i].txnid || int'(flit[17:12]) != own_lines[i].target)
+        continue;
+      watched = 1'b1;
+      own_lines[i].seen[beat] = 1'b1;
+      if (stray >= 0 && value != own_lines[i].value[beat*256 +: 256])
+        fail($sformatf("%s: %s carries the data of the stray flit on index %0d, not its own", stray_case, what,
+                       stray_index[stray]));
+      else if (value != own_lines[i].value[beat*256 +: 256])
+        fail($sformatf("%s: %s carries %h, not its own %h", stray_case, what, value[31:0],
+                       own_lines[i].value[beat*256 +: 32]));
+    end
+    if (!watched && stray >= 0)
+      fail($sformatf("%s: %s carries the data of the stray flit on index %0d", stray_case, what, stray_index[stray]));
+  endfunction
+
   function automatic void observe_flits();
     if (mesh_txsnp_flitv)
       trace_flit("SNP", 288'(mesh_txsnp_flit));
@@ -608,6 +668,7 @@ module hnsf_top_tb;
       out_flit(2);
       arbiter_dat(mesh_txdat_flit);
       node_dat(mesh_txdat_flit);
+      stray_dat_out(mesh_txdat_flit);
     end
   endfunction
 
@@ -4061,6 +4122,7 @@ module hnsf_top_tb;
     traffic_on = 1'b0;
     wait_quiet(4000);
     memory_route();
+    stray_dat_cases();
   endtask
 
   task automatic test_random();
@@ -4079,6 +4141,509 @@ module hnsf_top_tb;
     wait_quiet(8000);
   endtask
 
+  task automatic own_line(input logic [3:0] opcode, input int txnid, input int target, input data_t value);
+    own_line_t line;
+    line.opcode = opcode;
+    line.txnid = txnid;
+    line.target = target;
+    line.value = value;
+    line.seen = '0;
+    own_lines.push_back(line);
+  endtask
+
+  task automatic own_lines_left();
+    foreach (own_lines[i])
+      for (int beat = 0; beat < 2; beat++)
+        if (!own_lines[i].seen[beat])
+          fail($sformatf("%s: %s TxnID %0d to %0d beat %0d never left", stray_case, dat_out_name(own_lines[i].opcode),
+                         own_lines[i].txnid, own_lines[i].target, beat));
+    own_lines.delete();
+  endtask
+
+  function automatic flit_in stray_flit(logic [3:0] opcode, int txnid, int source, int beat);
+    flit_in f;
+    f = new();
+    f.kind = K_RAW;
+    f.bits = '0;
+    f.bits[3:0] = opcode;
+    f.bits[11:4] = txnid[7:0];
+    f.bits[17:12] = source[5:0];
+    case (opcode)
+      DAT_SNP_RESP_DATA: f.bits[20:18] = RESP_I;
+      DAT_COPY_BACK_WR_DATA: f.bits[20:18] = RESP_UD;
+      default: f.bits[20:18] = RESP_I;
+    endcase
+    f.bits[21] = beat[0];
+    for (int w = 0; w < 8; w++)
+      f.bits[32 + w * 32 +: 32] = rand32();
+    f.t_ready = now;
+    stray_data.push_back(f.bits[287:32]);
+    stray_index.push_back(txnid % 64);
+    strays_logged++;
+    return f;
+  endfunction
+
+  function automatic bit dat_queued(flit_in f);
+    foreach (queue_dat[i])
+      if (queue_dat[i] == f)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic send_stray(input flit_in f);
+    longint start_edge;
+    start_edge = now;
+    queue_dat.push_back(f);
+    while (dat_queued(f) && now - start_edge < 200)
+      tick(1);
+    if (dat_queued(f))
+      fail($sformatf("%s: the stray flit was never sent", stray_case));
+    check_error_log(int'(ERR_PROTOCOL), 0, 0, strays_logged, stray_case);
+  endtask
+
+  task automatic stray_setup(input bit met, input string what);
+    if (!met)
+      fail($sformatf("%s: setup not met, %s", stray_case, what));
+  endtask
+
+  // DAT out left without credits: reads of dirty lines take all that the node holds
+  task automatic starve_dat();
+    int reads;
+    int cluster;
+    txn t;
+    wait_quiet(3000);
+    out_hold[2] = 1'b1;
+    reads = (out_given[2] - out_used[2]) / 2;
+    for (int i = 0; i < reads && i < 8; i++) begin
+      cluster = outsider(starve_line[i], starve_holder[i] + 1);
+      t = request(cluster, REQ_READ_UNIQUE, starve_line[i], 0);
+      starve_holder[i] = cluster;
+    end
+    wait_quiet(3000);
+    stray_setup(out_given[2] == out_used[2], $sformatf("DAT out still holds %0d credits", out_given[2] - out_used[2]));
+  endtask
+
+  // RSP out left without credits: plain misses, each of which sends one MemRead
+  task automatic starve_rsp();
+    int reads;
+    txn t;
+    wait_quiet(3000);
+    out_hold[1] = 1'b1;
+    reads = out_given[1] - out_used[1];
+    for (int i = 0; i < reads; i++) begin
+      t = request(i + 1, REQ_READ_SHARED, make_line(i % 4, 80 + i / 4, home_id, stray_tag), 0);
+      stray_tag++;
+    end
+    wait_quiet(3000);
+    stray_setup(out_given[1] == out_used[1], $sformatf("RSP out still holds %0d credits", out_given[1] - out_used[1]));
+  endtask
+
+  // a stash whose line waits for StashAccept or StashDecline, and a repeat of its data beat
+  task automatic stray_on_stash(input bit accept, input int beat);
+    line_t line;
+    txn t;
+    int requester;
+    int target;
+    string answer;
+    longint start_edge;
+    line = make_line(beat + 2 * accept, 40, home_id, stray_tag);
+    stray_tag++;
+    requester = 3 + beat + 2 * accept;
+    target = 12 + beat + 2 * accept;
+    answer = accept ? "StashAccept" : "StashDecline";
+    stray_case = $sformatf("stray beat %0d on a stash waiting for %s", beat, answer);
+    force_answer = accept;
+    held_offer_cluster = target;
+    t = request(requester, REQ_WRITE_UNIQUE_FULL_STASH, line, target);
+
+    start_edge = now;
+    while (!t.offered && now - start_edge < 2000)
+      tick(1);
+    stray_setup(t.offered, "no StashOffer");
+    tick(4);
+
+    if (accept)
+      own_line(DAT_STASH_DATA, 8'h80 | t.index, target, t.value);
+    else
+      own_line(DAT_MEM_WR_DATA, t.index, MEMORY_ID, t.value);
+    send_stray(stray_flit(DAT_NON_COPY_BACK_WR_DATA, t.index, requester, beat));
+
+    release_answers();
+    wait_done(t, 3000);
+    wait_quiet(3000);
+    own_lines_left();
+    force_answer = -1;
+  endtask
+
+  // a read whose snooped line waits for a DAT out credit, and a second answer with data
+  task automatic stray_on_read(input logic [3:0] opcode, input int beat);
+    line_t line;
+    txn t;
+    int holder;
+    int reader;
+    string name;
+    longint start_edge;
+    line = make_line(beat, 44 + opcode, home_id, stray_tag);
+    stray_tag++;
+    holder = 5 + beat;
+    reader = 9 + beat;
+    name = (opcode == REQ_READ_SHARED) ? "ReadShared" : "ReadUnique";
+    stray_case = $sformatf("stray beat %0d on a %s waiting for CompData", beat, name);
+    obtain(holder, line, CS_UD);
+    starve_dat();
+    t = request(reader, opcode, line, 0);
+
+    start_edge = now;
+    while (!(t.snooped != 0 && t.answered == t.snooped && t.answer_data) && now - start_edge < 2000)
+      tick(1);
+    tick(8);
+    stray_setup(t.answer_data && t.compdata_beats == 0, "no snoop answer with data, or CompData already sent");
+
+    own_line(DAT_COMP_DATA, t.txnid, reader, t.answer_value);
+    if (opcode == REQ_READ_SHARED)
+      own_line(DAT_MEM_WR_DATA, t.index, MEMORY_ID, t.answer_value);
+    send_stray(stray_flit(DAT_SNP_RESP_DATA, t.index, holder, beat));
+
+    out_hold[2] = 1'b0;
+    wait_done(t, 3000);
+    wait_quiet(3000);
+    own_lines_left();
+  endtask
+
+  // a ReadShared whose line waits for its MemWrite on RSP out, and a corrupted answer
+  task automatic stray_on_memory_write(input int beat);
+    line_t line;
+    txn t;
+    int holder;
+    int reader;
+    longint start_edge;
+    line = make_line(2 + beat, 50, home_id, stray_tag);
+    stray_tag++;
+    holder = 14 + beat;
+    reader = 16 + beat;
+    stray_case = $sformatf("stray beat %0d on a ReadShared waiting for MemWrData", beat);
+    obtain(holder, line, CS_UD);
+    starve_rsp();
+    t = request(reader, REQ_READ_SHARED, line, 0);
+
+    start_edge = now;
+    while (t.compdata_beats < 2 && now - start_edge < 2000)
+      tick(1);
+    tick(8);
+    stray_setup(t.compdata_beats == 2 && !t.memwrite_seen, "no CompData, or MemWrite already sent");
+
+    own_line(DAT_MEM_WR_DATA, t.index, MEMORY_ID, t.answer_value);
+    send_stray(stray_flit(DAT_SNP_RESP_DATA, 8'h40 | t.index, holder, beat));
+
+    out_hold[1] = 1'b0;
+    wait_done(t, 3000);
+    wait_quiet(3000);
+    own_lines_left();
+  endtask
+
+  // a write-back whose line waits for a DAT out credit, and a corrupted copy of its data
+  task automatic stray_on_write_back(input int beat);
+    line_t line;
+    txn t;
+    int writer;
+    longint start_edge;
+    line = make_line(beat, 52, home_id, stray_tag);
+    stray_tag++;
+    writer = 18 + beat;
+    stray_case = $sformatf("stray beat %0d on a WriteBackFull waiting for MemWrData", beat);
+    obtain(writer, line, CS_UD);
+    starve_dat();
+    t = request(writer, REQ_WRITE_BACK_FULL, line, 0);
+
+    start_edge = now;
+    while (!t.memwrite_seen && now - start_edge < 2000)
+      tick(1);
+    tick(8);
+    stray_setup(t.memwrite_seen, "no MemWrite");
+
+    own_line(DAT_MEM_WR_DATA, t.index, MEMORY_ID, t.value);
+    send_stray(stray_flit(DAT_COPY_BACK_WR_DATA, 8'hC0 | t.index, writer, beat));
+
+    out_hold[2] = 1'b0;
+    wait_done(t, 3000);
+    wait_quiet(3000);
+    own_lines_left();
+  endtask
+
+  // A back-invalidation of a dirty line waits for a DAT out credit, and a second answer
+  // with data arrives. A negative beat sends no stray.
+  task automatic stray_on_victim(input int bank, input int set, input int beat);
+    line_t lines[8];
+    line_t victim;
+    txn t;
+    txn back;
+    int holder;
+    int entry;
+    longint start_edge;
+    if (beat < 0)
+      stray_case = "back-invalidation on a victim index that took strays while free";
+    else
+      stray_case = $sformatf("stray beat %0d on a back-invalidation waiting for MemWrData", beat);
+    fill_set(bank, set, stray_tag, 2 + set % 10, lines);
+    stray_tag += 16;
+    stray_setup(next_victim(set_index(lines[0]), victim), "the model cannot name the victim");
+    holder = -1;
+    for (int c = 0; c < CLUSTERS; c++)
+      if (state_of(c, victim) == CS_UD)
+        holder = c;
+    stray_setup(holder >= 0, "the victim line is not held dirty");
+    starve_dat();
+    victim_entry_of.delete(victim);
+    t = request(outsider(victim, 29), REQ_READ_SHARED, make_line(bank, set, home_id, stray_tag), 0);
+    stray_tag++;
+    back = null;
+
+    start_edge = now;
+    while (now - start_edge < 2000) begin
+      tick(1);
+      if (!victim_entry_of.exists(victim))
+        continue;
+      entry = victim_entry_of[victim];
+      back = by_index[32 + entry];
+      if (back != null)
+        if (back.victim && back.line == victim && back.memwrite_seen)
+          break;
+    end
+    tick(8);
+    stray_setup(back != null, "no back-invalidation");
+    if (back == null) begin
+      out_hold[2] = 1'b0;
+      return;
+    end
+    stray_setup(back.memwrite_seen && back.answer_data, "no MemWrite of the victim's data");
+
+    own_line(DAT_MEM_WR_DATA, 32 + entry, MEMORY_ID, back.answer_value);
+    if (beat >= 0)
+      send_stray(stray_flit(DAT_SNP_RESP_DATA, 32 + entry, holder, beat));
+
+    out_hold[2] = 1'b0;
+    wait_done(t, 3000);
+    wait_quiet(3000);
+    own_lines_left();
+  endtask
+
+  // A stray between or right after the two beats of a line that a transaction expects. Its
+  // TxnID is either the index with an opcode that the transaction does not expect (stale)
+  // or the index with bit 6 or 7 set and the expected opcode (corrupted).
+  task automatic stray_between_beats(input bit snoop_data, input int slot, input int beat);
+    line_t line;
+    txn t;
+    flit_in first;
+    flit_in second;
+    flit_in stray;
+    flit_in order[3];
+    longint edges[3];
+    longint start_edge;
+    bit stale;
+    int source;
+    int place;
+    logic [3:0] opcode;
+    int txnid;
+    string kind;
+    string expected;
+    line = make_line(slot + 2 * beat, 56 + snoop_data, home_id, stray_tag);
+    stray_tag++;
+    stale = (slot + beat) % 2 == 0;
+    kind = stale ? "stale" : "corrupted";
+    expected = snoop_data ? "SnpRespData" : "NonCopyBackWrData";
+    stray_case = $sformatf("%s stray beat %0d right after the expected beat %0d of %s", kind, beat, slot, expected);
+    if (snoop_data) begin
+      source = 21 + slot + 2 * beat;
+      obtain(source, line, CS_UD);
+      wait_quiet(2000);
+      snoop_delay_min = 6;
+      snoop_delay_max = 6;
+      t = request(source + 4, REQ_READ_UNIQUE, line, 0);
+      start_edge = now;
+      while (t.snooped == 0 && now - start_edge < 2000)
+        tick(1);
+    end else begin
+      source = 1 + slot + 2 * beat;
+      data_delay_min = 6;
+      data_delay_max = 6;
+      force_answer = 1;
+      t = request(source, REQ_WRITE_UNIQUE_FULL_STASH, line, source + 8);
+      start_edge = now;
+      while (!t.dbid_seen && now - start_edge < 2000)
+        tick(1);
+    end
+    snoop_delay_min = 1;
+    snoop_delay_max = 6;
+    data_delay_min = 1;
+    data_delay_max = 6;
+    first = null;
+    second = null;
+    foreach (queue_dat[i])
+      if (queue_dat[i].owner == t && queue_dat[i].kind == (snoop_data ? K_SNP_DATA : K_STASH_WDATA)) begin
+        if (queue_dat[i].beat == 0)
+          first = queue_dat[i];
+        else
+          second = queue_dat[i];
+      end
+    stray_setup(first != null && second != null && first.t_ready > now, "the expected beats are not waiting to be sent");
+    if (first == null || second == null) begin
+      force_answer = -1;
+      return;
+    end
+
+    if (stale) begin
+      opcode = snoop_data ? DAT_NON_COPY_BACK_WR_DATA : DAT_COPY_BACK_WR_DATA;
+      txnid = t.index;
+    end else begin
+      opcode = snoop_data ? DAT_SNP_RESP_DATA : DAT_NON_COPY_BACK_WR_DATA;
+      txnid = t.index | (snoop_data ? 8'h80 : 8'h40);
+    end
+
+    stray = stray_flit(opcode, txnid, source, beat);
+    if (slot == 0) begin
+      stray.t_ready = first.t_ready + 1;
+      second.t_ready = first.t_ready + 2;
+      place = 0;
+      foreach (queue_dat[i])
+        if (queue_dat[i] == second)
+          place = i;
+      queue_dat.insert(place, stray);
+      order = '{first, stray, second};
+    end else begin
+      second.t_ready = first.t_ready + 1;
+      stray.t_ready = first.t_ready + 2;
+      queue_dat.push_back(stray);
+      order = '{first, second, stray};
+    end
+    if (snoop_data)
+      own_line(DAT_COMP_DATA, t.txnid, t.source, first.value);
+    else
+      own_line(DAT_STASH_DATA, 8'h80 | t.index, t.target, t.value);
+
+    // the three flits at the port in consecutive cycles
+    edges = '{-1, -1, -1};
+    start_edge = now;
+    while ((edges[0] < 0 || edges[1] < 0 || edges[2] < 0) && now - start_edge < 100) begin
+      @(posedge clk);
+      for (int k = 0; k < 3; k++)
+        if (mesh_rxdat_flitv && mesh_rxdat_flit == order[k].bits)
+          edges[k] = now;
+    end
+    stray_setup(edges[0] >= 0 && edges[1] == edges[0] + 1 && edges[2] == edges[0] + 2,
+                $sformatf("flits sampled at edges %0d, %0d and %0d", edges[0], edges[1], edges[2]));
+    check_error_log(int'(ERR_PROTOCOL), 0, 0, strays_logged, stray_case);
+    wait_done(t, 3000);
+    wait_quiet(3000);
+    own_lines_left();
+    force_answer = -1;
+  endtask
+
+  // strays on every free index, then a full table of stashes and a back-invalidation on them
+  task automatic stray_on_free_indices();
+    logic [3:0] opcodes[3];
+    flit_in f;
+    flit_in answer;
+    txn stashes[$];
+    bit used[64];
+    int sent;
+    longint start_edge;
+    opcodes = '{DAT_SNP_RESP_DATA, DAT_COPY_BACK_WR_DATA, DAT_NON_COPY_BACK_WR_DATA};
+    wait_quiet(3000);
+    stray_case = "strays on every free index";
+    sent = 0;
+    for (int k = 0; k < 32 + VICTIMS; k++) begin
+      if (k >= tt_depth && k < 32)
+        continue;
+      for (int beat = 0; beat < 2; beat++) begin
+        f = stray_flit(opcodes[(k + beat) % 3], k | (((k + beat) % 4) << 6), (k * 5 + beat) % CLUSTERS, beat);
+        f.t_ready = now + 2 * sent;
+        queue_dat.push_back(f);
+        sent++;
+      end
+    end
+
+    start_edge = now;
+    while (queue_dat.size() != 0 && now - start_edge < 4 * sent + 100)
+      tick(1);
+    stray_setup(queue_dat.size() == 0, "the strays were not all sent");
+    check_error_log(int'(ERR_PROTOCOL), 0, 0, strays_logged, stray_case);
+
+    stray_case = "stashes in every request entry after strays on their indices";
+    held_offer_cluster = 30;
+    accept_percent = 50;
+    for (int i = 0; i < tt_depth; i++) begin
+      stashes.push_back(request(i % 30, REQ_WRITE_UNIQUE_FULL_STASH, make_line(i % 4, 120 + i / 4, home_id, stray_tag), 30));
+      stray_tag++;
+    end
+    wait_quiet_offers(tt_depth);
+    for (int k = 0; k < 64; k++)
+      used[k] = 1'b0;
+    foreach (stashes[i])
+      if (stashes[i].index >= 0 && stashes[i].index < 64)
+        used[stashes[i].index] = 1'b1;
+    for (int k = 0; k < tt_depth; k++)
+      stray_setup(used[k], $sformatf("no stash in request entry %0d", k));
+    foreach (stashes[i]) begin
+      answer = null;
+      foreach (queue_rsp[j])
+        if (queue_rsp[j].owner == stashes[i] && queue_rsp[j].t_ready == HELD)
+          answer = queue_rsp[j];
+      if (answer == null)
+        stray_setup(1'b0, $sformatf("no answer held for %s", describe(stashes[i])));
+      else if (answer.kind == K_STASH_ACCEPT)
+        own_line(DAT_STASH_DATA, 8'h80 | stashes[i].index, 30, stashes[i].value);
+      else
+        own_line(DAT_MEM_WR_DATA, stashes[i].index, MEMORY_ID, stashes[i].value);
+    end
+
+    release_answers();
+    wait_quiet(6000);
+    own_lines_left();
+    accept_percent = 70;
+
+    stray_on_victim(3, 170, -1);
+    check_error_log(int'(ERR_PROTOCOL), 0, 0, strays_logged, "no further kind-4 event from the transactions");
+  endtask
+
+  task automatic stray_dat_cases();
+    logic [15:0] first;
+    check_error_log(0, 0, 0, 0, "before the stray flits");
+    for (int i = 0; i < 8; i++) begin
+      starve_line[i] = make_line(i % 4, 60 + i / 4, home_id, 6900 + i);
+      starve_holder[i] = 20 + i;
+      obtain(starve_holder[i], starve_line[i], CS_UD);
+    end
+    wait_quiet(3000);
+
+    // a line waiting in the line buffer
+    for (int beat = 0; beat < 2; beat++) begin
+      stray_on_stash(1'b1, beat);
+      stray_on_stash(1'b0, beat);
+      stray_on_read(REQ_READ_UNIQUE, beat);
+      stray_on_read(REQ_READ_SHARED, beat);
+      stray_on_memory_write(beat);
+      stray_on_write_back(beat);
+      stray_on_victim(1 + beat, 150 + beat, beat);
+    end
+    ring_read(8'h07, first);
+    if (first != 16'hC000)
+      fail($sformatf("ERR_FIRST %h after stray DAT flits, expected kind 4 with bank 0 and set 0", first));
+
+    // back to back with an expected line's beats
+    for (int snoop_data = 0; snoop_data < 2; snoop_data++)
+      for (int slot = 0; slot < 2; slot++)
+        for (int beat = 0; beat < 2; beat++)
+          stray_between_beats(snoop_data[0], slot, beat);
+
+    stray_on_free_indices();
+  endtask
+
+  task automatic test_stray_dat();
+    partner_defaults();
+    bring_up(1'b0);
+    stray_dat_cases();
+  endtask
+
   initial begin
     int seed;
     model_init();
@@ -4104,6 +4669,7 @@ module hnsf_top_tb;
       "parity": test_parity();
       "ring": test_ring();
       "random": test_random();
+      "stray_dat": test_stray_dat();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     tick(20);
@@ -4238,8 +4804,9 @@ module hnsf_top_tb;
             fair_due[index] = fair_rsp_count;
         end
       end
+      // a stray answer whose TxnID has bit 6 or 7 set is no answer to the index in its low bits
       if (mesh_rxdat_flitv && mesh_rxdat_flit[DAT_OPCODE_LSB +: 4] == DAT_SNP_RESP_DATA
-          && mesh_rxdat_flit[DAT_BEAT_LSB]) begin
+          && mesh_rxdat_flit[DAT_BEAT_LSB] && mesh_rxdat_flit[DAT_TXN_LSB + 6 +: 2] == 2'd0) begin
         index = int'(mesh_rxdat_flit[DAT_TXN_LSB +: 6]);
         if (fair_snoops[index] > 0) begin
           fair_snoops[index]--;
