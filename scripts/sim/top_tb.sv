`timescale 1ns/1ps

module netsim_top_tb;

  import hnsf_pkg::*;
  import hnsf_sram_fault_pkg::*;

  localparam int LINES = 48;
  localparam int OUT_CREDITS = 8;
  localparam int REQUEST_LIMIT = 4000;
  localparam int BIST_EDGES = 2600;
  localparam int SRAMS = 34;
  localparam int CHAINS = 21;
  localparam int MAX_CHAIN = 16384;
  localparam int MARGIN = 128;
  localparam int ERROR_LIMIT = 200;

  // NODE_ID is never written, so the node homes lines with PA[21:16] at its reset value
  localparam logic [5:0] HOME_ID = 6'd0;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_BIST_FAIL0 = 8'h04;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         mesh_rxreq_flitv = 1'b0;
  logic [127:0] mesh_rxreq_flit = '0;
  logic         mesh_rxreq_lcrdv;
  logic         mesh_txsnp_flitv;
  logic [95:0]  mesh_txsnp_flit;
  logic         mesh_txsnp_lcrdv = 1'b0;
  logic         mesh_rxrsp_flitv = 1'b0;
  logic [63:0]  mesh_rxrsp_flit = '0;
  logic         mesh_rxrsp_lcrdv;
  logic         mesh_txrsp_flitv;
  logic [63:0]  mesh_txrsp_flit;
  logic         mesh_txrsp_lcrdv = 1'b0;
  logic         mesh_rxdat_flitv = 1'b0;
  logic [287:0] mesh_rxdat_flit = '0;
  logic         mesh_rxdat_lcrdv;
  logic         mesh_txdat_flitv;
  logic [287:0] mesh_txdat_flit;
  logic         mesh_txdat_lcrdv = 1'b0;
  logic         mesh_rxlinkactivereq = 1'b0;
  logic         mesh_rxlinkactiveack;
  logic         mesh_txlinkactivereq;
  logic         mesh_txlinkactiveack = 1'b0;
  logic         pm_off_req = 1'b0;
  logic         pm_flush_done = 1'b0;
  logic         pm_off_ack;
  logic         pm_filtered;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;

  hnsf_top dut (.*);

  string test_name = "reset";
  string form = "netlist";
  int errors = 0;
  longint now = 0;
  int seed = 1;

  // both clocks at 10 ns and in phase for scan shift
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("form=%s", form));
    void'($value$plusargs("seed=%d", seed));
    if (test_name == "scan") begin
      forever begin
        #5.0;
        clk = 1'b1;
        ring_clk = 1'b1;
        #5.0;
        clk = 1'b0;
        ring_clk = 1'b0;
      end
    end else begin
      fork
        forever begin
          #0.556 clk = 1'b1;
          #0.555 clk = 1'b0;
        end
        begin
          #2.37;
          forever #5.0 ring_clk = ~ring_clk;
        end
      join
    end
  end

  always @(posedge clk)
    now++;

  function automatic void finish_run();
    if (errors == 0)
      $display("NETSIM PASS %s hnsf_top %s", test_name, form);
    else
      $display("NETSIM FAIL %s hnsf_top %s: %0d errors", test_name, form, errors);
    $finish;
  endfunction

  // a run that has gone wrong stops early, because unknown values slow the simulation down
  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR edge %0d: %s", now, message);
    if (errors == ERROR_LIMIT)
      finish_run();
  endfunction

  // Icarus 13 misreads $isunknown of a concatenation of port signals, so the
  // reduction is used instead
  function automatic bit unknown(logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int urange(int low, int high);
    return low + int'($unsigned($random(seed)) % (high - low + 1));
  endfunction

  task automatic tick(input int count);
    repeat (count) @(negedge clk);
  endtask

  // outputs: control always, flits while valid, and after power-down every bit that was known then
  bit watch_core = 1'b0;
  bit watch_ring = 1'b0;
  logic [511:0] known_mask = '0;
  logic [15:0] ring_words[$];

  wire [511:0] outputs = {mesh_rxreq_lcrdv, mesh_txsnp_flitv, mesh_txsnp_flit, mesh_rxrsp_lcrdv, mesh_txrsp_flitv,
                          mesh_txrsp_flit, mesh_rxdat_lcrdv, mesh_txdat_flitv, mesh_txdat_flit, mesh_rxlinkactiveack,
                          mesh_txlinkactivereq, pm_off_ack, pm_filtered, ring_out_valid, ring_out_data};

  function automatic void check_outputs();
    if (unknown({mesh_rxreq_lcrdv, mesh_txsnp_flitv, mesh_rxrsp_lcrdv, mesh_txrsp_flitv, mesh_rxdat_lcrdv,
                 mesh_txdat_flitv, mesh_rxlinkactiveack, mesh_txlinkactivereq, pm_off_ack, pm_filtered}))
      fail($sformatf("unknown control output: lcrdv %b%b%b flitv %b%b%b link %b%b pm_off_ack %b pm_filtered %b",
                     mesh_rxreq_lcrdv, mesh_rxrsp_lcrdv, mesh_rxdat_lcrdv, mesh_txsnp_flitv, mesh_txrsp_flitv,
                     mesh_txdat_flitv, mesh_rxlinkactiveack, mesh_txlinkactivereq, pm_off_ack, pm_filtered));
    if (mesh_txsnp_flitv === 1'b1 && unknown(mesh_txsnp_flit))
      fail($sformatf("unknown bit in a SNP flit: %h", mesh_txsnp_flit));
    if (mesh_txrsp_flitv === 1'b1 && unknown(mesh_txrsp_flit))
      fail($sformatf("unknown bit in a RSP flit: %h", mesh_txrsp_flit));
    if (mesh_txdat_flitv === 1'b1 && unknown(mesh_txdat_flit))
      fail($sformatf("unknown bit in a DAT flit: %h", mesh_txdat_flit));
    if (unknown(outputs & known_mask))
      fail($sformatf("an output bit known at power-down is unknown: %h", outputs & known_mask));
  endfunction

  function automatic void snapshot_known();
    for (int i = 0; i < 512; i++)
      known_mask[i] = outputs[i] === 1'b0 || outputs[i] === 1'b1;
  endfunction

  always @(negedge ring_clk) begin
    if (watch_ring) begin
      if (unknown(ring_out_valid))
        fail("ring_out_valid unknown");
      else if (ring_out_valid === 1'b1 && unknown(ring_out_data))
        fail($sformatf("unknown bit in a ring word: %h", ring_out_data));
      if (ring_out_valid === 1'b1)
        ring_words.push_back(ring_out_data);
    end
  end

  // power-manager handshake as the node shows it
  bit flush_low = 1'b0;
  bit flush_ok = 1'b0;
  bit off_ack_before = 1'b1;
  bit filtered_before = 1'b0;
  logic [3:0] swept = '0;

  function automatic void observe_power();
    if (pm_off_ack === 1'b1 && pm_filtered === 1'b1)
      fail("pm_off_ack and pm_filtered both high");
    if (pm_off_ack === 1'b0 && off_ack_before) begin
      flush_low = 1'b0;
      flush_ok = 1'b0;
    end
    if (pm_off_ack === 1'b0 && pm_flush_done === 1'b0)
      flush_low = 1'b1;
    if (pm_off_ack === 1'b0 && pm_flush_done === 1'b1 && flush_low)
      flush_ok = 1'b1;
    if (dut.u_bank0.clr_done === 1'b1)
      swept[0] = 1'b1;
    if (dut.u_bank1.clr_done === 1'b1)
      swept[1] = 1'b1;
    if (dut.u_bank2.clr_done === 1'b1)
      swept[2] = 1'b1;
    if (dut.u_bank3.clr_done === 1'b1)
      swept[3] = 1'b1;
    if (pm_filtered === 1'b1 && !filtered_before) begin
      if (!flush_ok)
        fail("pm_filtered rose before pm_flush_done was seen low and then high after pm_off_ack fell");
      if (swept != 4'hF)
        fail($sformatf("pm_filtered rose before every bank ended its clear sweep (clr_done seen %b)", swept));
    end
    off_ack_before = pm_off_ack === 1'b1;
    filtered_before = pm_filtered === 1'b1;
  endfunction

  // mesh partner: link activation, credits, requesting clusters and memory
  bit traffic_on = 1'b0;
  int traffic_percent = 30;
  int held_req = 0;
  int held_rsp = 0;
  int held_dat = 0;
  bit tx_seen = 1'b0;
  longint tx_ack_at = 0;
  longint due_snp[$];
  longint due_rsp[$];
  longint due_dat[$];
  logic [63:0] rsp_queue[$];
  longint rsp_ready[$];
  int rsp_slot[$];
  int txn_next = 0;

  bit line_busy [LINES];
  bit line_done [LINES];
  bit line_judged [LINES];
  bit line_saw_filtered [LINES];
  bit line_late [LINES];
  int line_cluster [LINES];
  int line_txn [LINES];
  logic [3:0] line_opcode [LINES];
  logic [31:0] line_snooped [LINES];
  longint line_sent [LINES];
  longint line_done_at [LINES];
  longint line_free_at [LINES];

  int issued = 0;
  int completed = 0;
  int snoops = 0;
  int judged_broadcast = 0;
  int judged_off = 0;
  longint off_start = -1;
  longint off_end = -1;

  function automatic logic [41:0] line_address(int slot);
    logic [25:0] tag;
    logic [7:0] set;
    logic [1:0] bank;
    tag = 26'h2A0 + 26'(slot);
    set = 8'((slot / 4) * 21);
    bank = 2'(slot % 4);
    return {tag, HOME_ID, set, bank};
  endfunction

  function automatic int slot_of(logic [41:0] line);
    for (int slot = 0; slot < LINES; slot++)
      if (line_busy[slot] && line_address(slot) == line)
        return slot;
    return -1;
  endfunction

  function automatic int open_requests();
    int count;
    count = 0;
    for (int slot = 0; slot < LINES; slot++)
      if (line_busy[slot])
        count++;
    return count;
  endfunction

  function automatic void queue_rsp(logic [3:0] opcode, logic [7:0] txn, logic [5:0] source, int delay, int slot);
    logic [63:0] flit;
    flit = '0;
    flit[3:0] = opcode;
    flit[11:4] = txn;
    flit[17:12] = source;
    flit[20:18] = RESP_I;
    rsp_queue.push_back(flit);
    rsp_ready.push_back(now + delay);
    rsp_slot.push_back(slot);
  endfunction

  function automatic void issue_request();
    int slot;
    logic [127:0] flit;
    if (open_requests() >= (pm_filtered === 1'b1 ? 12 : 4) || urange(0, 99) >= traffic_percent)
      return;
    slot = urange(0, LINES - 1);
    if (line_busy[slot])
      return;
    line_busy[slot] = 1'b1;
    line_done[slot] = 1'b0;
    line_judged[slot] = 1'b0;
    line_late[slot] = 1'b0;
    line_saw_filtered[slot] = pm_filtered !== 1'b0;
    line_cluster[slot] = urange(0, CLUSTERS - 1);
    line_opcode[slot] = urange(0, 1) ? REQ_READ_UNIQUE : REQ_READ_SHARED;
    line_txn[slot] = txn_next;
    line_snooped[slot] = '0;
    line_sent[slot] = now;
    line_free_at[slot] = -1;
    txn_next = (txn_next + 1) % 128;
    flit = '0;
    flit[3:0] = line_opcode[slot];
    flit[11:4] = 8'(line_txn[slot]);
    flit[17:12] = 6'(line_cluster[slot]);
    flit[65:18] = {line_address(slot), 6'd0};
    mesh_rxreq_flitv = 1'b1;
    mesh_rxreq_flit = flit;
    held_req--;
    issued++;
  endfunction

  function automatic void take_snoop(logic [95:0] flit);
    int slot;
    int target;
    logic [3:0] expected;
    snoops++;
    slot = slot_of(flit[59:18]);
    target = int'(flit[17:12]);
    if (slot < 0) begin
      fail($sformatf("a snoop to cluster %0d on line %h, which no request is using", target, flit[59:18]));
      return;
    end
    expected = line_opcode[slot] == REQ_READ_SHARED ? SNP_SHARED : SNP_UNIQUE;
    if (flit[3:0] != expected)
      fail($sformatf("snoop opcode %0d for a request with opcode %0d", flit[3:0], line_opcode[slot]));
    if (target >= CLUSTERS)
      fail($sformatf("a snoop to node %0d, which is no cluster", target));
    else if (target == line_cluster[slot])
      fail($sformatf("cluster %0d was snooped for its own request on line %h", target, flit[59:18]));
    else if (line_snooped[slot][target])
      fail($sformatf("cluster %0d was snooped twice for one request on line %h", target, flit[59:18]));
    else
      line_snooped[slot][target] = 1'b1;
    queue_rsp(RSP_SNP_RESP, flit[11:4], 6'(target), urange(1, 4), -1);
  endfunction

  function automatic void finish_request(int slot);
    line_done[slot] = 1'b1;
    line_done_at[slot] = now;
    completed++;
    queue_rsp(RSP_COMP_ACK, 8'(line_txn[slot]), 6'(line_cluster[slot]), urange(1, 4), slot);
  endfunction

  // memory fills PA[21:16] of a MemRead's line from the source node, this one, and
  // sends CompData to the cluster named in that field, whose CompAck follows
  function automatic void take_response(logic [63:0] flit);
    int slot;
    int requester;
    logic [41:0] line;
    logic [2:0] grant;
    if (flit[17:12] != MEMORY_ID) begin
      fail($sformatf("RSP opcode %0d to node %0d instead of memory", flit[3:0], flit[17:12]));
      return;
    end
    if (flit[3:0] == RSP_MEM_READ) begin
      requester = int'(flit[36:31]);
      line = {flit[62:37], HOME_ID, flit[30:21]};
      grant = flit[20:18];
      slot = slot_of(line);
      if (slot < 0 || line_done[slot])
        fail($sformatf("MemRead for cluster %0d of line %h, which has no open request", requester, line));
      else if (requester != line_cluster[slot] || int'(flit[11:4]) != line_txn[slot])
        fail($sformatf("MemRead of line %h for cluster %0d TxnID %0d, requested by cluster %0d TxnID %0d", line,
                       requester, flit[11:4], line_cluster[slot], line_txn[slot]));
      else if (grant != RESP_UC && !(grant == RESP_SC && line_opcode[slot] == REQ_READ_SHARED))
        fail($sformatf("MemRead of line %h grants Resp %0d to a request with opcode %0d", line, grant,
                       line_opcode[slot]));
      else
        finish_request(slot);
    end else if (flit[3:0] == RSP_MEM_WRITE) begin
      queue_rsp(RSP_MEM_WRITE_ACK, flit[11:4], MEMORY_ID, urange(2, 6), -1);
    end else begin
      fail($sformatf("memory received RSP opcode %0d", flit[3:0]));
    end
  endfunction

  function automatic void take_data(logic [287:0] flit);
    if (flit[3:0] != DAT_COMP_DATA || !flit[21])
      return;
    for (int slot = 0; slot < LINES; slot++)
      if (line_busy[slot] && !line_done[slot] && line_cluster[slot] == int'(flit[17:12])
          && line_txn[slot] == int'(flit[11:4]))
        finish_request(slot);
  endfunction

  // a request is judged a few edges after it completes, once its mode is settled
  function automatic void judge(int slot);
    logic [31:0] everyone;
    line_judged[slot] = 1'b1;
    if (line_saw_filtered[slot])
      return;
    everyone = ~(32'd1 << line_cluster[slot]);
    if (line_snooped[slot] != everyone)
      fail($sformatf("%s from cluster %0d on line %h outside filtered mode snooped %h, expected %h",
                     line_opcode[slot] == REQ_READ_SHARED ? "ReadShared" : "ReadUnique", line_cluster[slot],
                     line_address(slot), line_snooped[slot], everyone));
    judged_broadcast++;
    if (off_start >= 0 && line_sent[slot] >= off_start && (off_end < 0 || line_done_at[slot] <= off_end))
      judged_off++;
  endfunction

  function automatic void partner_reset();
    held_req = 0;
    held_rsp = 0;
    held_dat = 0;
    tx_seen = 1'b0;
    mesh_txlinkactiveack = 1'b0;
    due_snp.delete();
    due_rsp.delete();
    due_dat.delete();
    rsp_queue.delete();
    rsp_ready.delete();
    rsp_slot.delete();
    mesh_rxreq_flitv = 1'b0;
    mesh_rxrsp_flitv = 1'b0;
    mesh_rxdat_flitv = 1'b0;
    mesh_txsnp_lcrdv = 1'b0;
    mesh_txrsp_lcrdv = 1'b0;
    mesh_txdat_lcrdv = 1'b0;
  endfunction

  function automatic void partner_step();
    if (rst_n !== 1'b1) begin
      partner_reset();
      return;
    end

    // credits that the node gave at the last edge
    if (mesh_rxreq_lcrdv === 1'b1)
      held_req++;
    if (mesh_rxrsp_lcrdv === 1'b1)
      held_rsp++;
    if (mesh_rxdat_lcrdv === 1'b1)
      held_dat++;

    // outbound link
    if (mesh_txlinkactivereq === 1'b1 && !tx_seen) begin
      tx_seen = 1'b1;
      tx_ack_at = now + 3;
    end
    if (tx_seen && !mesh_txlinkactiveack && now >= tx_ack_at) begin
      mesh_txlinkactiveack = 1'b1;
      for (int k = 0; k < OUT_CREDITS; k++) begin
        due_snp.push_back(now + 1);
        due_rsp.push_back(now + 1);
        due_dat.push_back(now + 1);
      end
    end

    // flits from the node, each credit given back two edges later
    if (mesh_txsnp_flitv === 1'b1) begin
      take_snoop(mesh_txsnp_flit);
      due_snp.push_back(now + 2);
    end
    if (mesh_txrsp_flitv === 1'b1) begin
      take_response(mesh_txrsp_flit);
      due_rsp.push_back(now + 2);
    end
    if (mesh_txdat_flitv === 1'b1) begin
      take_data(mesh_txdat_flit);
      due_dat.push_back(now + 2);
    end
    mesh_txsnp_lcrdv = 1'b0;
    mesh_txrsp_lcrdv = 1'b0;
    mesh_txdat_lcrdv = 1'b0;
    if (due_snp.size() > 0 && due_snp[0] <= now) begin
      mesh_txsnp_lcrdv = 1'b1;
      void'(due_snp.pop_front());
    end
    if (due_rsp.size() > 0 && due_rsp[0] <= now) begin
      mesh_txrsp_lcrdv = 1'b1;
      void'(due_rsp.pop_front());
    end
    if (due_dat.size() > 0 && due_dat[0] <= now) begin
      mesh_txdat_lcrdv = 1'b1;
      void'(due_dat.pop_front());
    end

    // flits to the node
    mesh_rxreq_flitv = 1'b0;
    mesh_rxrsp_flitv = 1'b0;
    mesh_rxdat_flitv = 1'b0;
    if (mesh_rxlinkactiveack === 1'b1) begin
      if (traffic_on && held_req > 0)
        issue_request();
      if (held_rsp > 0 && rsp_queue.size() > 0 && rsp_ready[0] <= now) begin
        mesh_rxrsp_flitv = 1'b1;
        mesh_rxrsp_flit = rsp_queue.pop_front();
        void'(rsp_ready.pop_front());
        if (rsp_slot[0] >= 0)
          line_free_at[rsp_slot[0]] = now + 2;
        void'(rsp_slot.pop_front());
        held_rsp--;
      end
    end

    // request lifetimes
    for (int slot = 0; slot < LINES; slot++) begin
      if (!line_busy[slot])
        continue;
      if (pm_filtered !== 1'b0)
        line_saw_filtered[slot] = 1'b1;
      if (!line_done[slot] && !line_late[slot] && now - line_sent[slot] > REQUEST_LIMIT) begin
        line_late[slot] = 1'b1;
        fail($sformatf("request from cluster %0d on line %h open for %0d edges", line_cluster[slot],
                       line_address(slot), REQUEST_LIMIT));
      end
      if (line_done[slot] && !line_judged[slot] && now >= line_done_at[slot] + 4)
        judge(slot);
      if (line_judged[slot] && line_free_at[slot] >= 0 && now >= line_free_at[slot])
        line_busy[slot] = 1'b0;
    end
  endfunction

  bit partner_on = 1'b0;

  always @(negedge clk) begin
    if (watch_core)
      check_outputs();
    if (partner_on) begin
      observe_power();
      partner_step();
    end
  end

  // register ring master
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] value,
                             output logic [15:0] result);
    int waited;
    @(negedge ring_clk);
    ring_words.delete();
    ring_in_valid = 1'b1;
    ring_in_data = {write ? 2'd1 : 2'd0, 6'd0, address};
    @(negedge ring_clk);
    ring_in_data = write ? value : 16'h0000;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (ring_words.size() < 2 && waited < 32) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_words.size() < 2) begin
      fail($sformatf("no ring response to a %s of register %h", write ? "write" : "read", address));
      result = 'x;
      return;
    end
    if (ring_words[0] !== {write ? 2'd3 : 2'd2, 6'd0, address})
      fail($sformatf("ring response header %h to register %h", ring_words[0], address));
    result = ring_words[1];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] echo;
    ring_access(1'b1, address, value, echo);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_access(1'b0, address, 16'h0000, value);
  endtask

  task automatic wait_status(input logic [15:0] mask, input logic [15:0] value, input int reads, input string what,
                             output logic [15:0] status);
    for (int i = 0; i < reads; i++) begin
      ring_read(REG_STATUS, status);
      if ((status & mask) === value)
        return;
      repeat (8) @(negedge ring_clk);
    end
    fail($sformatf("STATUS never showed %s (last %h)", what, status));
  endtask

  // core-side waiting
  task automatic wait_off_ack(input logic value, input int limit, input string what);
    int waited;
    waited = 0;
    while (pm_off_ack !== value && waited < limit) begin
      tick(1);
      waited++;
    end
    if (pm_off_ack !== value)
      fail($sformatf("pm_off_ack did not become %b within %0d edges (%s)", value, limit, what));
  endtask

  task automatic wait_filtered(input int limit, input string what);
    int waited;
    waited = 0;
    while (pm_filtered !== 1'b1 && waited < limit) begin
      tick(1);
      waited++;
    end
    if (pm_filtered !== 1'b1)
      fail($sformatf("pm_filtered did not rise within %0d edges (%s)", limit, what));
  endtask

  task automatic drain(input int limit);
    int waited;
    traffic_on = 1'b0;
    waited = 0;
    while ((open_requests() > 0 || rsp_queue.size() > 0) && waited < limit) begin
      tick(1);
      waited++;
    end
    if (open_requests() > 0)
      fail($sformatf("%0d requests still open %0d edges after the traffic stopped", open_requests(), limit));
  endtask

  // reset and the power-up that follows it, with pm_off_req low
  task automatic bring_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pm_off_req = 1'b0;
    pm_flush_done = 1'b0;
    mesh_rxlinkactivereq = 1'b1;
    partner_on = 1'b1;
    tick(3);
    watch_core = 1'b1;
    repeat (3) @(negedge ring_clk);
    watch_ring = 1'b1;
    ring_rst_n = 1'b1;
    tick(4);
    rst_n = 1'b1;
    swept = '0;
    wait_off_ack(1'b0, 4000, "power-up after reset");
  endtask

  // the chip's flush: pm_flush_done has been low since pm_off_ack fell, and now rises
  task automatic flush();
    tick(16);
    pm_flush_done = 1'b1;
    wait_filtered(400, "after the flush");
  endtask

  // four-state reset: through reset, power-up and the flush with some traffic, nothing unknown
  task automatic test_reset();
    logic [15:0] value;
    traffic_on = 1'b1;
    bring_up();
    flush();
    ring_read(REG_ID, value);
    ring_read(REG_STATUS, value);
    tick(200);
    drain(3000);
    $display("reset: %0d requests, %0d completed, %0d snoops, %0d judged outside filtered mode", issued, completed,
             snoops, judged_broadcast);
    if (completed == 0)
      fail("no request completed");
  endtask

  // supply off: every bank output and every SRAM word unknown. The bank's netlist
  // names each SRAM by one escaped name, the elaborated RTL by its hierarchy.
`ifdef NETLIST
`define LOSE_WAYS(bank, set) \
  bank.\g_way[0].u_sram/u_ram .mem[set] = 'x; \
  bank.\g_way[1].u_sram/u_ram .mem[set] = 'x; \
  bank.\g_way[2].u_sram/u_ram .mem[set] = 'x; \
  bank.\g_way[3].u_sram/u_ram .mem[set] = 'x; \
  bank.\g_way[4].u_sram/u_ram .mem[set] = 'x; \
  bank.\g_way[5].u_sram/u_ram .mem[set] = 'x; \
  bank.\g_way[6].u_sram/u_ram .mem[set] = 'x; \
  bank.\g_way[7].u_sram/u_ram .mem[set] = 'x;
`else
`define LOSE_WAYS(bank, set) \
  bank.\g_way[0].u_sram .u_ram.mem[set] = 'x; \
  bank.\g_way[1].u_sram .u_ram.mem[set] = 'x; \
  bank.\g_way[2].u_sram .u_ram.mem[set] = 'x; \
  bank.\g_way[3].u_sram .u_ram.mem[set] = 'x; \
  bank.\g_way[4].u_sram .u_ram.mem[set] = 'x; \
  bank.\g_way[5].u_sram .u_ram.mem[set] = 'x; \
  bank.\g_way[6].u_sram .u_ram.mem[set] = 'x; \
  bank.\g_way[7].u_sram .u_ram.mem[set] = 'x;
`endif

`define BANK_OFF(bank) \
  force bank.req_ready = 'x; \
  force bank.rsp_valid = 'x; \
  force bank.rsp_id = 'x; \
  force bank.rsp_hit = 'x; \
  force bank.rsp_state = 'x; \
  force bank.rsp_presence = 'x; \
  force bank.rsp_victim_valid = 'x; \
  force bank.rsp_victim_tag = 'x; \
  force bank.rsp_victim_state = 'x; \
  force bank.rsp_victim_presence = 'x; \
  force bank.rsp_parity_error = 'x; \
  force bank.clr_done = 'x; \
  force bank.bist_done = 'x; \
  force bank.bist_fail = 'x; \
  force bank.scan_out = 'x;

`define BANK_ON(bank) \
  release bank.req_ready; \
  release bank.rsp_valid; \
  release bank.rsp_id; \
  release bank.rsp_hit; \
  release bank.rsp_state; \
  release bank.rsp_presence; \
  release bank.rsp_victim_valid; \
  release bank.rsp_victim_tag; \
  release bank.rsp_victim_state; \
  release bank.rsp_victim_presence; \
  release bank.rsp_parity_error; \
  release bank.clr_done; \
  release bank.bist_done; \
  release bank.bist_fail; \
  release bank.scan_out;

  // power cycle: banks off with unknown outputs while broadcast traffic goes on
  task automatic test_power();
    traffic_on = 1'b1;
    bring_up();
    flush();
    tick(400);

    pm_off_req = 1'b1;
    pm_flush_done = 1'b0;
    wait_off_ack(1'b1, 3000, "power-down");
    if (pm_filtered !== 1'b0)
      fail("pm_filtered high with pm_off_ack");
    snapshot_known();
    `BANK_OFF(dut.u_bank0)
    `BANK_OFF(dut.u_bank1)
    `BANK_OFF(dut.u_bank2)
    `BANK_OFF(dut.u_bank3)
    for (int set = 0; set < SETS; set++) begin
      `LOSE_WAYS(dut.u_bank0, set)
      `LOSE_WAYS(dut.u_bank1, set)
      `LOSE_WAYS(dut.u_bank2, set)
      `LOSE_WAYS(dut.u_bank3, set)
    end
    off_start = now;
    tick(1);
    if (dut.u_bank1.rsp_valid !== 1'bx || dut.u_bank2.rsp_presence !== 32'bx)
      fail("the bank outputs did not go unknown");
    tick(699);
    if (pm_off_ack !== 1'b1 || pm_filtered !== 1'b0)
      fail("the node left the off state while pm_off_req was high");
    `BANK_ON(dut.u_bank0)
    `BANK_ON(dut.u_bank1)
    `BANK_ON(dut.u_bank2)
    `BANK_ON(dut.u_bank3)
    off_end = now;
    tick(8);

    pm_off_req = 1'b0;
    swept = '0;
    wait_off_ack(1'b0, 4000, "power-up");
    tick(100);
    if (pm_filtered !== 1'b0)
      fail("pm_filtered rose before the flush");
    flush();
    tick(300);
    drain(4000);
    $display("power: %0d requests, %0d completed, %0d snoops, %0d judged outside filtered mode, %0d while off",
             issued, completed, snoops, judged_broadcast, judged_off);
    if (judged_off < 8)
      fail($sformatf("only %0d requests were judged while the banks were off", judged_off));
  endtask

  // memory BIST through the ring, clean or with stuck bits
  function automatic string model_with(string first, string second);
    foreach (model_paths[i])
      if (contains(model_paths[i], first) && contains(model_paths[i], second))
        return model_paths[i];
    fail($sformatf("no SRAM model with %s and %s in its path", first, second));
    return "";
  endfunction

  // fail bits as BIST_FAIL2, BIST_FAIL1 and BIST_FAIL0 read together: bank b way w on
  // bit 8b + w, line-buffer SRAM s on bit 32 + s. The loop is flat because Icarus 13
  // crashes on a return from nested loops in a function.
  function automatic int fail_bit(string path);
    int result;
    bit found;
    result = -1;
    for (int index = 0; index < SRAMS; index++) begin
      if (index < 32)
        found = contains(path, $sformatf("u_bank%0d", index / 8)) && contains(path, $sformatf("g_way[%0d]", index % 8));
      else
        found = contains(path, "u_linebuf") && contains(path, $sformatf("g_sram[%0d]", index - 32));
      if (found && result < 0)
        result = index;
    end
    return result;
  endfunction

  function automatic string sram_name(int index);
    if (index < 32)
      return $sformatf("bank %0d way %0d", index / 8, index % 8);
    if (index < SRAMS)
      return $sformatf("line-buffer SRAM %0d", index - 32);
    return $sformatf("unused bit %0d", index);
  endfunction

  function automatic string fail_names(logic [47:0] fails);
    string names;
    names = "";
    for (int i = 0; i < 48; i++) begin
      if (fails[i] === 1'b0)
        continue;
      if (names != "")
        names = {names, ", "};
      names = {names, sram_name(i)};
      if (fails[i] !== 1'b1)
        names = {names, " (unknown)"};
    end
    if (names == "")
      return "no SRAM";
    return names;
  endfunction

  // one BIST from tracking mode, as software runs it, back to tracking after the clear sweep
  task automatic run_bist(input logic [47:0] expected, input string what);
    logic [15:0] status;
    logic [15:0] value;
    logic [47:0] result;
    ring_write(REG_CTRL, 16'h0001);
    wait_status(16'h001F, 16'h0004, 40, "broadcast mode with the banks powered and idle", status);
    stuck_enable = expected != '0;
    ring_write(REG_CTRL, 16'h0003);
    tick(BIST_EDGES);
    wait_status(16'h0020, 16'h0020, 200, "BIST done", status);
    stuck_enable = 1'b0;
    for (int i = 0; i < 3; i++) begin
      ring_read(REG_BIST_FAIL0 + 8'(i), value);
      result[16 * i +: 16] = value;
    end
    $display("bist %s: STATUS %h, BIST_FAIL0 %h, BIST_FAIL1 %h, BIST_FAIL2 %h", what, status, result[15:0],
             result[31:16], result[47:32]);
    if (status[6] !== 1'b0)
      fail($sformatf("%s: BIST refused, STATUS %h", what, status));
    if (status[7] !== (expected == '0))
      fail($sformatf("%s: STATUS %h, BIST pass bit %b", what, status, status[7]));
    if (result !== expected)
      fail($sformatf("%s: fail reported for %s, expected for %s (BIST_FAIL2..0 %h, expected %h)", what,
                     fail_names(result), fail_names(expected), result, expected));
    wait_status(16'h001F, 16'h0005, 40, "tracking mode after the clear sweep", status);
  endtask

  // A stuck bit in each SRAM alone, for the fail bits from +first to +last, and a clean
  // run ahead of them in the part that starts at bit 0. March C- reads every bit as 0
  // and as 1, so any bit and value must fail; both are varied to cover the word.
  task automatic bist_each();
    string paths [SRAMS];
    int index;
    int first;
    int last;
    first = 0;
    last = SRAMS - 1;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("last=%d", last));
    if (first < 0 || last >= SRAMS || first > last) begin
      fail($sformatf("fail bits %0d to %0d are no range of the %0d SRAMs", first, last, SRAMS));
      return;
    end

    // every model on a fail bit of its own
    for (int i = 0; i < SRAMS; i++)
      paths[i] = "";
    foreach (model_paths[i]) begin
      index = fail_bit(model_paths[i]);
      if (index < 0)
        fail($sformatf("SRAM model %s belongs to no fail bit", model_paths[i]));
      else if (paths[index] != "")
        fail($sformatf("SRAM models %s and %s share the fail bit of %s", paths[index], model_paths[i],
                       sram_name(index)));
      else
        paths[index] = model_paths[i];
    end
    for (int i = 0; i < SRAMS; i++)
      if (paths[i] == "")
        fail($sformatf("no SRAM model of %s", sram_name(i)));

    if (first == 0)
      run_bist('0, "clean");
    for (int i = first; i <= last; i++) begin
      if (paths[i] == "")
        continue;
      stuck_path = paths[i];
      stuck_bit = (7 * i) % (i < 32 ? 64 : 256);
      stuck_value = 1'(i);
      run_bist(48'd1 << i, $sformatf("%s bit %0d stuck at %0d", sram_name(i), stuck_bit, stuck_value));
    end
  endtask

  task automatic test_bist();
    string fault;
    fault = "none";
    void'($value$plusargs("fault=%s", fault));
    if (model_paths.size() != SRAMS)
      fail($sformatf("%0d SRAM models, expected %0d", model_paths.size(), SRAMS));
    bring_up();

    if (fault == "none") begin
      run_bist('0, "clean");
    end else if (fault == "bank") begin
      stuck_path = model_with("u_bank2", "g_way[5]");
      stuck_bit = 13;
      stuck_value = 1'b1;
      run_bist(48'h0000_0020_0000, "bank 2 way 5 bit 13 stuck at 1");
    end else if (fault == "linebuf") begin
      stuck_path = model_with("linebuf", "g_sram[1]");
      stuck_bit = 200;
      stuck_value = 1'b0;
      run_bist(48'h0002_0000_0000, "line-buffer SRAM 1 bit 200 stuck at 0");
    end else if (fault == "each") begin
      bist_each();
    end else begin
      fail($sformatf("no fault %s", fault));
    end
  endtask

  // scan shift through all 21 chains
  bit pattern [CHAINS][MAX_CHAIN];

  task automatic test_scan();
    int chains;
    int length [CHAINS];
    int invert [CHAINS];
    int compared [CHAINS];
    int wrong [CHAINS];
    int longest;
    int value;
    logic [15:0] state;
    logic expected;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b1;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      fail($sformatf("no +chains=%0d from the chain trace", CHAINS));
      return;
    end
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value) || value < 1 || value + MARGIN > MAX_CHAIN) begin
        fail($sformatf("no usable length of chain %0d", k));
        return;
      end
      length[k] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), value)) begin
        fail($sformatf("no inversion count of chain %0d", k));
        return;
      end
      invert[k] = value;
      if (length[k] > longest)
        longest = length[k];
      compared[k] = 0;
      wrong[k] = 0;
      state = 16'hACE1 ^ (16'h1F35 * (k + 1));
      // After 0011 0101 the stream is sparse, one bit in 32 set, so that few flops
      // toggle on each edge. A run with random data takes about four times longer.
      for (int t = 0; t < MAX_CHAIN; t++) begin
        if (t < 8) begin
          pattern[k][t] = 8'b0011_0101 >> (7 - t);
        end else begin
          state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
          pattern[k][t] = state[4:0] == 5'd0;
        end
      end
    end

    // the value shifted in at edge n leaves chain k after edge n + length - 1
    for (int n = 0; n <= longest + MARGIN; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (n - length[k] >= 0) begin
          expected = pattern[k][n - length[k]] ^ invert[k][0];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            wrong[k]++;
            if (wrong[k] <= 3)
              $display("chain %0d: scan_out %b after shift edge %0d, expected %b", k, scan_out[k], n - 1, expected);
          end
        end
        scan_in[k] = pattern[k][n];
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", k, length[k], compared[k], wrong[k]);
      if (wrong[k] != 0)
        fail($sformatf("chain %0d: %0d of %0d bits wrong", k, wrong[k], compared[k]));
    end
    scan_en = 1'b0;
  endtask

  initial begin
    #0.1;
    if (test_name == "reset")
      test_reset();
    else if (test_name == "power")
      test_power();
    else if (test_name == "bist")
      test_bist();
    else if (test_name == "scan")
      test_scan();
    else
      fail($sformatf("no test %s", test_name));
    finish_run();
  end

endmodule
