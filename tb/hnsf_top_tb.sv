module hnsf_top_tb;

  import hnsf_pkg::*;
  import hnsf_top_ref_pkg::*;
  import hnsf_top_partner_pkg::*;
  import hnsf_sram_fault_pkg::*;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic mesh_rxreq_flitv = 1'b0;
  logic [127:0] mesh_rxreq_flit = '0;
  logic mesh_rxreq_lcrdv;
  logic mesh_txsnp_flitv;
  logic [95:0] mesh_txsnp_flit;
  logic mesh_txsnp_lcrdv = 1'b0;
  logic mesh_rxrsp_flitv = 1'b0;
  logic [63:0] mesh_rxrsp_flit = '0;
  logic mesh_rxrsp_lcrdv;
  logic mesh_txrsp_flitv;
  logic [63:0] mesh_txrsp_flit;
  logic mesh_txrsp_lcrdv = 1'b0;
  logic mesh_rxdat_flitv = 1'b0;
  logic [287:0] mesh_rxdat_flit = '0;
  logic mesh_rxdat_lcrdv;
  logic mesh_txdat_flitv;
  logic [287:0] mesh_txdat_flit;
  logic mesh_txdat_lcrdv = 1'b0;
  logic mesh_rxlinkactivereq = 1'b0;
  logic mesh_rxlinkactiveack;
  logic mesh_txlinkactivereq;
  logic mesh_txlinkactiveack = 1'b0;
  logic pm_off_req = 1'b0;
  logic pm_flush_done = 1'b0;
  logic pm_off_ack;
  logic pm_filtered;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  hnsf_top dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .mesh_rxreq_flitv     (mesh_rxreq_flitv),
    .mesh_rxreq_flit      (mesh_rxreq_flit),
    .mesh_rxreq_lcrdv     (mesh_rxreq_lcrdv),
    .mesh_txsnp_flitv     (mesh_txsnp_flitv),
    .mesh_txsnp_flit      (mesh_txsnp_flit),
    .mesh_txsnp_lcrdv     (mesh_txsnp_lcrdv),
    .mesh_rxrsp_flitv     (mesh_rxrsp_flitv),
    .mesh_rxrsp_flit      (mesh_rxrsp_flit),
    .mesh_rxrsp_lcrdv     (mesh_rxrsp_lcrdv),
    .mesh_txrsp_flitv     (mesh_txrsp_flitv),
    .mesh_txrsp_flit      (mesh_txrsp_flit),
    .mesh_txrsp_lcrdv     (mesh_txrsp_lcrdv),
    .mesh_rxdat_flitv     (mesh_rxdat_flitv),
    .mesh_rxdat_flit      (mesh_rxdat_flit),
    .mesh_rxdat_lcrdv     (mesh_rxdat_lcrdv),
    .mesh_txdat_flitv     (mesh_txdat_flitv),
    .mesh_txdat_flit      (mesh_txdat_flit),
    .mesh_txdat_lcrdv     (mesh_txdat_lcrdv),
    .mesh_rxlinkactivereq (mesh_rxlinkactivereq),
    .mesh_rxlinkactiveack (mesh_rxlinkactiveack),
    .mesh_txlinkactivereq (mesh_txlinkactivereq),
    .mesh_txlinkactiveack (mesh_txlinkactiveack),
    .pm_off_req           (pm_off_req),
    .pm_flush_done        (pm_flush_done),
    .pm_off_ack           (pm_off_ack),
    .pm_filtered          (pm_filtered),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  string test_name = "workload";
  real period_ns = 1.111;
  real ring_period_ns = 10.0;
  longint cycle = 0;
  bit running = 1'b0;

  // clocks
  initial begin
    int total_ps;
    real low_ns;
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (total_ps / 2) / 1000.0;
    low_ns = (total_ps - total_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #2.37;
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  // core reset and power-manager bookkeeping
  bit in_reset = 1'b1;
  int reset_edges = 0;
  bit ever_released = 1'b0;
  bit flush_low = 1'b0;
  bit flush_ok = 1'b0;
  bit fall_allowed = 1'b0;
  bit off_ack_seen = 1'b1;
  bit filtered_seen = 1'b0;
  longint sweep_floor = 0;
  bit reset_garbage = 1'b0;
  bit power_up_broadcast = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      reset_edges++;
    else
      reset_edges = 0;
    if (!pm_flush_done)
      flush_low = 1'b1;
    else if (flush_low)
      flush_ok = 1'b1;
  end

  // inbound link, the mesh side
  bit rx_req_want = 1'b1;
  bit rx_req_drive = 1'b0;
  bit rx_ack_seen = 1'b0;
  bit rx_closing = 1'b0;
  longint rx_req_fell = -100;
  int held[3];
  int credit_now[3];
  int req_over = 0;
  int credit_returns = 0;
  longint req_credit_last = -1;
  longint req_credit_first = -1;
  realtime req_credit_first_time = 0;
  longint last_activity = 0;

  // outbound link, the mesh side
  bit tx_req_seen = 1'b0;
  bit tx_ack_drive = 1'b0;
  longint tx_ack_due = -1;
  int tx_ack_delay = 3;
  int out_given[3];
  int out_used[3];
  longint due_snp[$];
  longint due_rsp[$];
  longint due_dat[$];
  int out_limit[3];
  int out_delay[3];
  bit out_hold[3];
  int out_flits[3];
  int in_flits[3];

  // outbound link lowered by the mesh, and credits given while a channel is held
  int out_extra[3] = '{0, 0, 0};
  longint ack_drop_at = -1;
  int ack_drop_length = 1;
  bit ack_drop_random = 1'b0;
  int ack_drop_gap_min = 12;
  int ack_drop_gap_max = 48;
  int ack_drops = 0;
  bit dat_beat_due[longint];

  // traffic and run state
  bit traffic_on = 1'b0;
  int traffic_percent = 40;
  int traffic_open_max = 20;
  int traffic_stash_percent = 15;
  line_t pool[$];
  int strays_left = 0;
  bit stream_on = 1'b0;
  int stream_index = 0;
  longint stream_start = -1;
  int stream_window = 0;
  bit peak_on = 1'b0;

  initial begin
    for (int ch = 0; ch < 3; ch++) begin
      held[ch] = 0;
      credit_now[ch] = 0;
      out_given[ch] = 0;
      out_used[ch] = 0;
      out_limit[ch] = 8;
      out_delay[ch] = 2;
      out_hold[ch] = 1'b0;
      out_flits[ch] = 0;
      in_flits[ch] = 0;
    end
  end

  function automatic void finish_run();
    $display("runs: %0d snoops, %0d back-invalidations, %0d stash offers (%0d accepted), %0d memory reads, %0d memory writes",
             snoops_seen, victims_seen, stash_offers, stash_accepts, memory_reads, memory_writes);
    $display("flits out: %0d SNP, %0d RSP, %0d DAT; in: %0d REQ, %0d RSP, %0d DAT",
             out_flits[0], out_flits[1], out_flits[2], in_flits[0], in_flits[1], in_flits[2]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void on_core_reset();
    lose_everything();
    abandon_all();
    arbiter_reset();
    rx_ack_seen = 1'b0;
    rx_closing = 1'b0;
    req_credit_first = -1;
    tx_req_seen = 1'b0;
    tx_ack_drive = 1'b0;
    tx_ack_due = -1;
    for (int ch = 0; ch < 3; ch++) begin
      held[ch] = 0;
      out_given[ch] = 0;
      out_used[ch] = 0;
      due_clear(ch);
    end
    link_drop_reset();
    mode_now = MODE_B;
    filter_wipe();
    broadcast_until = NEVER;
    flush_low = 1'b0;
    flush_ok = 1'b0;
  endfunction

  function automatic void core_reset_step();
    if (!in_reset) begin
      in_reset = 1'b1;
      on_core_reset();
    end
    // the synchronous reset has surely acted from the second edge
    if (reset_edges >= 2) begin
      if (mesh_rxreq_lcrdv !== 1'b0 || mesh_rxrsp_lcrdv !== 1'b0 || mesh_rxdat_lcrdv !== 1'b0)
        fail("a link credit while rst_n is asserted");
      if (mesh_rxlinkactiveack !== 1'b0 || mesh_txlinkactivereq !== 1'b0)
        fail("a link activation output while rst_n is asserted");
      if (mesh_txsnp_flitv !== 1'b0 || mesh_txrsp_flitv !== 1'b0 || mesh_txdat_flitv !== 1'b0)
        fail("a flit sent while rst_n is asserted");
      if (pm_off_ack !== 1'b1 || pm_filtered !== 1'b0)
        fail("pm_off_ack low or pm_filtered high while rst_n is asserted");
    end
    off_ack_seen = 1'b1;
    filtered_seen = 1'b0;
    mesh_txsnp_lcrdv = 1'b0;
    mesh_txrsp_lcrdv = 1'b0;
    mesh_txdat_lcrdv = 1'b0;
    mesh_txlinkactiveack = 1'b0;
    mesh_rxlinkactivereq = rx_req_drive;
    if (reset_garbage) begin
      mesh_rxreq_flitv = 1'b1;
      mesh_rxreq_flit = {rand32(), rand32(), rand32(), 20'd0, 6'd3, 8'd5, 4'd2};
      mesh_rxrsp_flitv = 1'b1;
      mesh_rxrsp_flit = {rand32(), rand32()};
      mesh_rxdat_flitv = 1'b1;
      mesh_rxdat_flit = {9{rand32()}};
    end else begin
      mesh_rxreq_flitv = 1'b0;
      mesh_rxrsp_flitv = 1'b0;
      mesh_rxdat_flitv = 1'b0;
    end
  endfunction

  function automatic void leave_reset();
    in_reset = 1'b0;
    ever_released = 1'b1;
    sweep_floor = now + 272;
    broadcast_until = pm_off_req ? NEVER : now + 272;
  endfunction

  function automatic void check_known();
    if ($isunknown({mesh_rxreq_lcrdv, mesh_txsnp_flitv, mesh_rxrsp_lcrdv, mesh_txrsp_flitv, mesh_rxdat_lcrdv,
                    mesh_txdat_flitv, mesh_rxlinkactiveack, mesh_txlinkactivereq, pm_off_ack, pm_filtered}))
      fail("an unknown value on a control output");
    if (mesh_txsnp_flitv === 1'b1 && $isunknown(mesh_txsnp_flit))
      fail("an unknown bit in a SNP flit");
    if (mesh_txrsp_flitv === 1'b1 && $isunknown(mesh_txrsp_flit))
      fail("an unknown bit in a RSP flit");
    if (mesh_txdat_flitv === 1'b1 && $isunknown(mesh_txdat_flit))
      fail("an unknown bit in a DAT flit");
    // The interface names scan_out the chain outputs and gives them no value with scan_en
    // low: the RTL ties them low, the laid-out chains drive them from their last flops.
    if ($isunknown(scan_out))
      fail($sformatf("an unknown bit on scan_out (%h)", scan_out));
  endfunction

  function automatic void observe_pm();
    if (pm_filtered && !filtered_seen) begin
      if (!flush_ok)
        fail("pm_filtered rose before pm_flush_done was seen low and then high");
      if (pm_off_ack)
        fail("pm_filtered rose while pm_off_ack is high");
      if (now < sweep_floor)
        fail("pm_filtered rose before a clear sweep could have finished");
      mode_now = MODE_F;
      mode_blur(MODE_T | MODE_F, 6);
    end
    if (!pm_filtered && filtered_seen) begin
      if (!fall_allowed)
        fail("pm_filtered fell with no cause");
      mode_now = MODE_B;
      mode_blur(MODE_F | MODE_B, 6);
      filter_wipe();
      broadcast_until = NEVER;
      flush_low = 1'b0;
      flush_ok = 1'b0;
    end
    if (pm_off_ack && !off_ack_seen) begin
      if (!pm_off_req)
        fail("pm_off_ack rose without pm_off_req");
      // a power-down from tracking mode enters broadcast with no pm_filtered edge
      if (mode_now != MODE_B) begin
        mode_now = MODE_B;
        mode_blur(MODE_T | MODE_B, 6);
        filter_wipe();
      end
      broadcast_until = NEVER;
      flush_low = 1'b0;
      flush_ok = 1'b0;
    end
    if (!pm_off_ack && off_ack_seen) begin
      if (pm_off_req)
        fail("pm_off_ack fell while pm_off_req is high");
      if (now < sweep_floor)
        fail("pm_off_ack fell before a clear sweep could have finished");
      foreach (open_txns[i]) begin
        if (!open_txns[i].lost && !open_txns[i].victim && open_txns[i].started && open_txns[i].t_start < broadcast_until
            && !open_txns[i].finished)
          fail($sformatf("pm_off_ack fell while %s, started in broadcast mode, is not complete", describe(open_txns[i])));
      end
      if (!pm_filtered && !power_up_broadcast)
        mode_now = MODE_T;
      // only a pm_flush_done low after this fall counts
      flush_low = 1'b0;
      flush_ok = 1'b0;
    end
    if (trace && (pm_filtered != filtered_seen || pm_off_ack != off_ack_seen))
      $display("edge %0d pm_off_ack %0d pm_filtered %0d", now, pm_off_ack, pm_filtered);
    if (pm_filtered && pm_off_ack)
      fail("pm_filtered and pm_off_ack both high");
    off_ack_seen = pm_off_ack;
    filtered_seen = pm_filtered;
  endfunction

  function automatic void mode_update();
    if (mode_now == MODE_B && now >= broadcast_until)
      mode_now = MODE_B | MODE_T;
  endfunction

  function automatic void observe_links();
    if (mesh_txlinkactivereq && !tx_req_seen) begin
      tx_req_seen = 1'b1;
      tx_ack_due = now + tx_ack_delay;
    end else if (!mesh_txlinkactivereq && tx_req_seen) begin
      fail("the node lowered mesh_txlinkactivereq outside reset");
      tx_req_seen = 1'b0;
      tx_ack_drive = 1'b0;
    end
    if (mesh_rxlinkactiveack && !rx_ack_seen) begin
      if (!rx_req_drive)
        fail("mesh_rxlinkactiveack rose without mesh_rxlinkactivereq");
      rx_ack_seen = 1'b1;
    end else if (!mesh_rxlinkactiveack && rx_ack_seen) begin
      if (!rx_closing)
        fail("the node lowered mesh_rxlinkactiveack while the link was wanted");
      else if (held[0] + held[1] + held[2] != 0)
        fail("mesh_rxlinkactiveack fell before every credit came back");
      rx_ack_seen = 1'b0;
      rx_closing = 1'b0;
      for (int ch = 0; ch < 3; ch++)
        held[ch] = 0;
    end
    credit_now[0] = mesh_rxreq_lcrdv;
    // the credit is seen at the falling edge after the one that drove it
    if (credit_now[0] != 0 && req_credit_first < 0) begin
      req_credit_first = now;
      req_credit_first_time = $realtime - period_ns / 2.0;
    end
    credit_now[1] = mesh_rxrsp_lcrdv;
    credit_now[2] = mesh_rxdat_lcrdv;
    for (int ch = 0; ch < 3; ch++) begin
      if (credit_now[ch] != 0 && !rx_ack_seen) begin
        fail($sformatf("a credit on inbound channel %0d while the link is inactive", ch));
        credit_now[ch] = 0;
      end
      if (credit_now[ch] != 0 && !rx_req_drive && now > rx_req_fell + 3)
        fail($sformatf("a credit on inbound channel %0d after mesh_rxlinkactivereq fell", ch));
    end
  endfunction

  // credits that the mesh gives back, one queue per outbound channel
  function automatic void due_push(int ch, longint due);
    case (ch)
      0: due_snp.push_back(due);
      1: due_rsp.push_back(due);
      default: due_dat.push_back(due);
    endcase
  endfunction

  function automatic bit due_ready(int ch);
    case (ch)
      0: return due_snp.size() > 0 && due_snp[0] <= now;
      1: return due_rsp.size() > 0 && due_rsp[0] <= now;
      default: return due_dat.size() > 0 && due_dat[0] <= now;
    endcase
  endfunction

  function automatic void due_pop(int ch);
    case (ch)
      0: void'(due_snp.pop_front());
      1: void'(due_rsp.pop_front());
      default: void'(due_dat.pop_front());
    endcase
  endfunction

  function automatic void due_clear(int ch);
    case (ch)
      0: due_snp.delete();
      1: due_rsp.delete();
      default: due_dat.delete();
    endcase
  endfunction

  function automatic void out_flit(int ch);
    if (out_given[ch] - out_used[ch] <= 0)
      fail($sformatf("a flit on outbound channel %0d without a credit", ch));
    out_used[ch]++;
    out_flits[ch]++;
    due_push(ch, now + out_delay[ch]);
    last_activity = now;
  endfunction

  // The mesh ignores a flit in a cycle after an edge that sampled mesh_txlinkactiveack
  // low, so such a flit is flagged and dropped (Interface, Link layer).
  function automatic bit inactive_flits();
    if (tx_req_seen && tx_ack_drive)
      return 1'b0;
    if (mesh_txsnp_flitv)
      fail($sformatf("SNP flit opcode %0d TxnID %0d to %0d while mesh_txlinkactiveack was sampled low; the mesh drops it",
                     mesh_txsnp_flit[3:0], mesh_txsnp_flit[11:4], mesh_txsnp_flit[17:12]));
    if (mesh_txrsp_flitv)
      fail($sformatf("RSP flit opcode %0d TxnID %0d to %0d while mesh_txlinkactiveack was sampled low; the mesh drops it",
                     mesh_txrsp_flit[3:0], mesh_txrsp_flit[11:4], mesh_txrsp_flit[17:12]));
    if (mesh_txdat_flitv)
      fail($sformatf("DAT flit %s TxnID %0d to %0d beat %0d while mesh_txlinkactiveack was sampled low; the mesh drops it",
                     dat_out_name(mesh_txdat_flit[3:0]), mesh_txdat_flit[11:4], mesh_txdat_flit[17:12], mesh_txdat_flit[21]));
    return mesh_txsnp_flitv || mesh_txrsp_flitv || mesh_txdat_flitv;
  endfunction

  // every line leaves DAT out as beat 0 and then beat 1 of one opcode, target and TxnID
  // (Interface, Flit formats)
  function automatic void dat_beat_order(logic [287:0] flit);
    longint line_key;
    string what;
    line_key = longint'({flit[3:0], flit[17:12], flit[11:4]});
    what = $sformatf("%s TxnID %0d to %0d", dat_out_name(flit[3:0]), flit[11:4], flit[17:12]);
    if (!flit[21]) begin
      if (dat_beat_due.exists(line_key))
        fail($sformatf("%s: beat 0 again before beat 1 of its line", what));
      dat_beat_due[line_key] = 1'b1;
    end else begin
      if (!dat_beat_due.exists(line_key))
        fail($sformatf("%s: beat 1 without a beat 0 ahead of it", what));
      dat_beat_due.delete(line_key);
    end
  endfunction

  // The mesh lowers mesh_txlinkactiveack for ack_drop_length cycles at ack_drop_at, or at
  // random gaps, and gives its credits anew once it raises it again.
  function automatic void link_drop_step();
    if (!(tx_req_seen && tx_ack_drive))
      return;
    if (ack_drop_random && ack_drop_at < now) begin
      ack_drop_at = now + urange(ack_drop_gap_min, ack_drop_gap_max);
      ack_drop_length = 1;
    end
    if (now != ack_drop_at)
      return;
    if (trace)
      $display("edge %0d mesh_txlinkactiveack low for %0d cycles", now, ack_drop_length);
    tx_ack_drive = 1'b0;
    tx_ack_due = now + ack_drop_length;
    ack_drops++;
    for (int ch = 0; ch < 3; ch++) begin
      out_given[ch] = out_used[ch];
      due_clear(ch);
    end
  endfunction

  function automatic void link_drop_reset();
    ack_drop_at = -1;
    ack_drop_random = 1'b0;
    dat_beat_due.delete();
    for (int ch = 0; ch < 3; ch++)
      out_extra[ch] = 0;
  endfunction

  bit trace = 1'b0;

  function automatic void trace_flit(string channel, logic [287:0] flit);
    if (trace)
      $display("edge %0d %s op %0d txn %0d id %0d resp %0d %h", now, channel, flit[3:0], flit[11:4], flit[17:12], flit[20:18],
               (channel == "SNP") ? 288'(flit[59:18]) : (channel == "REQ") ? 288'(flit[71:18]) : (channel == "DAT" || channel == "dat") ? 288'(flit[21]) : 288'(flit[62:21]));
  endfunction

  // RSP and DAT out each serve the request entries and the victim entries by round robin
  // within each group. A grant may not pass over an entry that the bench knows to be
  // waiting, and a victim's message waits no longer than one turn of all entries, with a
  // few flits of slack for those already in the pipeline.
  localparam int ARB_RSP = 0;
  localparam int ARB_DAT = 1;
  localparam int GROUP_REQUEST = 0;
  localparam int GROUP_VICTIM = 1;

  int arb_last[2][2];
  bit arb_waiting[2][2][32];
  int arb_skip[2];
  int rsp_flits_out = 0;
  int dat_lines_out = 0;
  int victim_rsp_mark[VICTIMS];
  int victim_dat_mark[VICTIMS];
  int victim_entry_of[line_t];

  function automatic void arbiter_reset();
    for (int ch = 0; ch < 2; ch++) begin
      arb_skip[ch] = 0;
      for (int g = 0; g < 2; g++) begin
        arb_last[ch][g] = -1;
        for (int k = 0; k < 32; k++)
          arb_waiting[ch][g][k] = 1'b0;
      end
    end
    for (int v = 0; v < VICTIMS; v++) begin
      victim_rsp_mark[v] = -1;
      victim_dat_mark[v] = -1;
    end
  endfunction

  function automatic string group_name(int group);
    return (group == GROUP_VICTIM) ? "victim entry" : "request entry";
  endfunction

  function automatic void arbiter_grant(int ch, int group, int index);
    int size;
    int k;
    size = (group == GROUP_VICTIM) ? VICTIMS : tt_depth;
    if (arb_skip[ch] > 0) begin
      arb_skip[ch]--;
    end else if (index >= 0 && index < size && arb_last[ch][group] >= 0) begin
      k = (arb_last[ch][group] + 1) % size;
      for (int n = 0; n < size; n++) begin
        if (arb_waiting[ch][group][k] && k != index) begin
          fail($sformatf("%s out: %s %0d served after %s %0d while %s %0d waited", (ch == ARB_RSP) ? "RSP" : "DAT",
                         group_name(group), index, group_name(group), arb_last[ch][group], group_name(group), k));
        end
        if (k == index)
          break;
        k = (k + 1) % size;
      end
    end
    if (index >= 0 && index < 32)
      arb_waiting[ch][group][index] = 1'b0;
    arb_last[ch][group] = index;
  endfunction

  // a grant's group and entry, or -1 where the flit does not show the entry
  function automatic int request_index(int source, int txnid);
    if (source >= CLUSTERS || !by_source.exists(source_key(source, txnid)))
      return -1;
    return by_source[source_key(source, txnid)].index;
  endfunction

  function automatic void arbiter_rsp(logic [63:0] flit);
    int txnid;
    int group;
    int index;
    int waited;
    txnid = int'(flit[11:4]);
    group = GROUP_REQUEST;
    case (flit[3:0])
      RSP_MEM_WRITE: begin
        index = txnid;
        if (txnid >= 32) begin
          group = GROUP_VICTIM;
          index = txnid - 32;
        end
      end
      RSP_COMP_DBID, RSP_DBID: index = int'(flit[28:21]);
      default: index = request_index(int'(flit[17:12]), txnid);
    endcase
    arbiter_grant(ARB_RSP, group, index);
    if (group == GROUP_VICTIM && index < VICTIMS) begin
      waited = rsp_flits_out - victim_rsp_mark[index];
      if (victim_rsp_mark[index] >= 0 && waited > tt_depth + VICTIMS + 6)
        fail($sformatf("victim entry %0d sent its MemWrite %0d RSP flits after its last snoop answer", index, waited));
      victim_rsp_mark[index] = -1;
      victim_dat_mark[index] = dat_lines_out;
    end
    rsp_flits_out++;
  endfunction

  function automatic void arbiter_dat(logic [287:0] flit);
    int txnid;
    int group;
    int index;
    int waited;
    if (flit[21])
      return;
    txnid = int'(flit[11:4]);
    group = GROUP_REQUEST;
    case (flit[3:0])
      DAT_MEM_WR_DATA: begin
        index = txnid;
        if (txnid >= 32) begin
          group = GROUP_VICTIM;
          index = txnid - 32;
        end
      end
      DAT_STASH_DATA: index = txnid & 8'h3F;
      default: index = request_index(int'(flit[17:12]), txnid);
    endcase
    arbiter_grant(ARB_DAT, group, index);
    if (group == GROUP_VICTIM && index < VICTIMS) begin
      waited = dat_lines_out - victim_dat_mark[index];
      if (victim_dat_mark[index] >= 0 && waited > tt_depth + VICTIMS + 3)
        fail($sformatf("victim entry %0d sent its MemWrData %0d DAT lines after its MemWrite", index, waited));
      victim_dat_mark[index] = -1;
    end
    dat_lines_out++;
  endfunction

  // a victim's MemWrite is due once its last snoop answer is in
  function automatic void victim_answered(flit_in f);
    if (f.owner == null || (f.kind != K_SNP_RESP && !(f.kind == K_SNP_DATA && f.beat == 1)))
      return;
    if (f.owner.victim && f.owner.index >= 32 && f.owner.index < 32 + VICTIMS)
      victim_rsp_mark[f.owner.index - 32] = rsp_flits_out;
  endfunction

  // inbound DAT flits that no transaction expects, and the lines that must keep their own data
  typedef struct {
    logic [3:0] opcode;
    int txnid;
    int target;
    data_t value;
    bit [1:0] seen;
  } own_line_t;

  own_line_t own_lines[$];
  logic [255:0] stray_data[$];
  int stray_index[$];
  int strays_logged = 0;
  string stray_case = "";
  line_t starve_line[8];
  int starve_holder[8];
  int stray_tag = 7000;

  function automatic string dat_out_name(logic [3:0] opcode);
    case (opcode)
      DAT_COMP_DATA: return "CompData";
      DAT_STASH_DATA: return "StashData";
      DAT_MEM_WR_DATA: return "MemWrData";
      default: return $sformatf("DAT opcode %0d", opcode);
    endcase
  endfunction

  // every beat on DAT out is compared with the strays' data and with its own line's data
  function automatic void stray_dat_out(logic [287:0] flit);
    logic [255:0] value;
    int beat;
    int stray;
    bit watched;
    string what;
    if (stray_data.size() == 0)
      return;
    value = flit[287:32];
    beat = int'(flit[21]);
    stray = -1;
    foreach (stray_data[i])
      if (value == stray_data[i])
        stray = i;
    what = $sformatf("%s TxnID %0d to %0d beat %0d", dat_out_name(flit[3:0]), flit[11:4], flit[17:12], beat);
    watched = 1'b0;
    foreach (own_lines[i]) begin
      if (flit[3:0] != own_lines[i].opcode || int'(flit[11:4]) != own_lines[i].txnid || int'(flit[17:12]) != own_lines[i].target)
        continue;
      watched = 1'b1;
      own_lines[i].seen[beat] = 1'b1;
      if (stray >= 0 && value != own_lines[i].value[beat*256 +: 256])
        fail($sformatf("%s: %s carries the data of the stray flit on index %0d, not its own", stray_case, what,
                       stray_index[stray]));
      else if (value != own_lines[i].value[beat*256 +: 256])
        fail($sformatf("%s: %s carries %h, not its own %h", stray_case, what, value[31:0],
                       own_lines[i].value[beat*256 +: 32]));
    end
    if (!watched && stray >= 0)
      fail($sformatf("%s: %s carries the data of the stray flit on index %0d", stray_case, what, stray_index[stray]));
  endfunction

  function automatic void observe_flits();
    if (mesh_txsnp_flitv)
      trace_flit("SNP", 288'(mesh_txsnp_flit));
    if (mesh_txrsp_flitv)
      trace_flit("RSP", 288'(mesh_txrsp_flit));
    if (mesh_txdat_flitv)
      trace_flit("DAT", mesh_txdat_flit);
    if (inactive_flits())
      return;
    if (mesh_txsnp_flitv) begin
      out_flit(0);
      if (mesh_txsnp_flit[11:4] >= 32)
        victim_entry_of[line_t'(mesh_txsnp_flit[59:18])] = int'(mesh_txsnp_flit[11:4]) - 32;
      node_snp(mesh_txsnp_flit);
    end
    if (mesh_txrsp_flitv) begin
      out_flit(1);
      arbiter_rsp(mesh_txrsp_flit);
      node_rsp(mesh_txrsp_flit);
    end
    if (mesh_txdat_flitv) begin
      out_flit(2);
      dat_beat_order(mesh_txdat_flit);
      arbiter_dat(mesh_txdat_flit);
      node_dat(mesh_txdat_flit);
      stray_dat_out(mesh_txdat_flit);
    end
  endfunction

  // flits that the mesh presents this cycle
  function automatic flit_in take(ref flit_in queue[$], input bit in_order);
    flit_in f;
    foreach (queue[i]) begin
      if (queue[i].t_ready <= now) begin
        f = queue[i];
        queue.delete(i);
        return f;
      end
      if (in_order)
        return null;
    end
    return null;
  endfunction

  function automatic void send_flits();
    flit_in f;
    mesh_rxreq_flitv = 1'b0;
    mesh_rxrsp_flitv = 1'b0;
    mesh_rxdat_flitv = 1'b0;
    if (rx_closing) begin
      // every unused credit goes back as a credit-return flit
      if (held[0] > 0) begin
        mesh_rxreq_flitv = 1'b1;
        mesh_rxreq_flit = '0;
        held[0]--;
        credit_returns++;
      end
      if (held[1] > 0) begin
        mesh_rxrsp_flitv = 1'b1;
        mesh_rxrsp_flit = '0;
        held[1]--;
        credit_returns++;
      end
      if (held[2] > 0) begin
        mesh_rxdat_flitv = 1'b1;
        mesh_rxdat_flit = '0;
        held[2]--;
        credit_returns++;
      end
      return;
    end
    if (!(rx_ack_seen && rx_req_drive))
      return;
    if (held[0] > 0 && tt_depth != 0) begin
      f = take(queue_req, 1'b1);
      if (f != null) begin
        held[0]--;
        in_flits[0]++;
        mesh_rxreq_flitv = 1'b1;
        mesh_rxreq_flit = f.bits[127:0];
        trace_flit("REQ", f.bits);
        if (f.kind != K_RAW)
          flit_sampled(f);
        stream_count();
      end
    end
    if (held[1] > 0) begin
      f = take(queue_rsp, 1'b0);
      if (f != null) begin
        held[1]--;
        in_flits[1]++;
        mesh_rxrsp_flitv = 1'b1;
        mesh_rxrsp_flit = f.bits[63:0];
        trace_flit("rsp", f.bits);
        if (f.kind != K_RAW)
          flit_sampled(f);
        victim_answered(f);
      end
    end
    if (held[2] > 0) begin
      f = take(queue_dat, 1'b0);
      if (f != null) begin
        held[2]--;
        in_flits[2]++;
        mesh_rxdat_flitv = 1'b1;
        mesh_rxdat_flit = f.bits;
        trace_flit("dat", f.bits);
        if (f.kind != K_RAW)
          flit_sampled(f);
        victim_answered(f);
      end
    end
  endfunction

  function automatic void give_credits();
    bit give[3];
    for (int ch = 0; ch < 3; ch++) begin
      give[ch] = 1'b0;
      if (tx_req_seen && tx_ack_drive && (!out_hold[ch] || out_extra[ch] > 0) && due_ready(ch)) begin
        due_pop(ch);
        give[ch] = 1'b1;
        out_given[ch]++;
        if (out_hold[ch])
          out_extra[ch]--;
      end
    end
    mesh_txsnp_lcrdv = give[0];
    mesh_txrsp_lcrdv = give[1];
    mesh_txdat_lcrdv = give[2];
  endfunction

  function automatic void drive_links();
    if (tx_req_seen && !tx_ack_drive && now >= tx_ack_due) begin
      tx_ack_drive = 1'b1;
      for (int ch = 0; ch < 3; ch++)
        for (int k = 0; k < out_limit[ch]; k++)
          due_push(ch, now + 1);
    end
    mesh_txlinkactiveack = tx_ack_drive;
    if (rx_req_drive && !rx_req_want && rx_ack_seen && !rx_closing) begin
      rx_req_drive = 1'b0;
      rx_closing = 1'b1;
      rx_req_fell = now;
    end else if (!rx_req_drive && rx_req_want && !rx_closing && !rx_ack_seen) begin
      rx_req_drive = 1'b1;
    end
    mesh_rxlinkactivereq = rx_req_drive;
  endfunction

  // the first activation finds every request entry free, so the REQ credits given before
  // a pause of 16 edges are the depth, and REQ flits wait until it is known
  function automatic void learn_depth();
    int expected;
    if (tt_depth != 0 || !rx_ack_seen || rx_closing)
      return;
    if (credit_now[0] != 0)
      req_credit_last = now;
    if (held[0] > TT_DEPTH_MAX) begin
      fail($sformatf("%0d REQ credits at link activation, more than %0d request entries", held[0], TT_DEPTH_MAX));
      tt_depth = held[0];
      return;
    end
    if (held[0] == 0 || now - req_credit_last < 16)
      return;
    tt_depth = held[0];
    note($sformatf("%0d REQ credits at link activation", tt_depth));
    if (tt_depth < TT_DEPTH_MIN)
      fail($sformatf("%0d REQ credits at link activation, fewer than %0d request entries", tt_depth, TT_DEPTH_MIN));
    if ($value$plusargs("tt_depth=%d", expected) && expected != tt_depth)
      fail($sformatf("%0d REQ credits at link activation, but the design was built with TT_DEPTH %0d", tt_depth, expected));
  endfunction

  function automatic void credit_checks();
    if (!rx_ack_seen || rx_closing || tt_depth == 0)
      return;
    if (held[1] > IN_CREDITS || held[2] > IN_CREDITS)
      fail($sformatf("the mesh holds %0d RSP and %0d DAT credits, more than %0d", held[1], held[2], IN_CREDITS));
    if (held[0] + requests_in_node > tt_depth)
      req_over++;
    else
      req_over = 0;
    if (req_over == 1)
      fail($sformatf("%0d REQ credits held with %0d requests in the node, more than TT_DEPTH %0d", held[0],
                     requests_in_node, tt_depth));
  endfunction

  // every credit back with the mesh once no transaction is left
  function automatic bit transactions_over();
    if (queued() != 0 || pending.size() != 0 || incoming.size() != 0 || awaiting_ack.size() != 0)
      return 1'b0;
    foreach (open_txns[i])
      if (!open_txns[i].lost && (open_txns[i].victim ? !victim_finished(open_txns[i]) : !open_txns[i].finished))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void idle_credit_check(string what);
    if (!rx_ack_seen || rx_closing || tt_depth == 0) begin
      fail($sformatf("%s: credits not checked, the inbound link is not active", what));
      return;
    end
    if (held[0] != tt_depth)
      fail($sformatf("%s: the mesh holds %0d REQ credits with every transaction complete, expected %0d, one for each request entry (Interface, Link layer)",
                     what, held[0], tt_depth));
    if (held[1] != IN_CREDITS || held[2] != IN_CREDITS)
      fail($sformatf("%s: the mesh holds %0d RSP and %0d DAT credits with every transaction complete, expected %0d each (Interface, Link layer)",
                     what, held[1], held[2], IN_CREDITS));
  endfunction

  // workload streams
  function automatic void stream_count();
    if (!stream_on)
      return;
    if (stream_start < 0)
      stream_start = now;
    if (now >= stream_start + 512 && now < stream_start + 512 + 4096)
      stream_window++;
  endfunction

  function automatic void stream_step();
    line_t line;
    txn t;
    int cluster;
    while (queue_req.size() < 3) begin
      line = make_line(stream_index % 4, (stream_index / 4) % 256, home_id, 16 + stream_index / 1024);
      cluster = stream_index % 32;
      if (!can_issue(cluster, line))
        break;
      t = issue(cluster, REQ_READ_SHARED, line, 0, now);
      stream_index++;
    end
  endfunction

  localparam int PEAK_LINES = 40;
  line_t peak_line[PEAK_LINES];
  int peak_holder[PEAK_LINES];
  bit peak_stash_next[PEAK_LINES];
  txn peak_txn[PEAK_LINES];

  function automatic void peak_step();
    int h;
    int r;
    int g;
    line_t line;
    for (int k = 0; k < PEAK_LINES; k++) begin
      if (peak_txn[k] != null)
        if (!peak_txn[k].finished)
          continue;
      line = peak_line[k];
      h = peak_holder[k];
      if (state_of(h, line) != CS_UD || is_busy(h, line))
        continue;
      if (peak_stash_next[k]) begin
        r = (h + 7) % CLUSTERS;
        g = (h + 13) % CLUSTERS;
        if (is_busy(r, line) || is_busy(g, line) || free_txnid(r) < 0)
          continue;
        void'(cluster_write(h, line));
        peak_txn[k] = issue(r, REQ_WRITE_UNIQUE_FULL_STASH, line, g, now);
        peak_holder[k] = g;
      end else begin
        r = (h + 5) % CLUSTERS;
        if (is_busy(r, line) || free_txnid(r) < 0)
          continue;
        void'(cluster_write(h, line));
        peak_txn[k] = issue(r, REQ_READ_UNIQUE, line, 0, now);
        peak_holder[k] = r;
      end
      peak_stash_next[k] = !peak_stash_next[k];
    end
  endfunction

  // a CompAck that no transaction expects
  function automatic void stray_ack();
    flit_in stray;
    stray = new();
    stray.kind = K_RAW;
    stray.bits = '0;
    stray.bits[3:0] = RSP_COMP_ACK;
    stray.bits[11:4] = 8'd99;
    stray.bits[17:12] = 6'd7;
    stray.t_ready = now;
    queue_rsp.push_back(stray);
  endfunction

  // random traffic over the pool
  function automatic void traffic_step();
    int cluster;
    int target;
    int roll;
    line_t line;
    byte state;
    txn t;
    // every broadcast read costs 31 snoops, so fewer requests are kept open outside filtered mode
    if (pool.size() == 0 || queue_req.size() > 6)
      return;
    if (requests_in_node + queue_req.size() > (pm_filtered ? traffic_open_max + 6 : 8))
      return;
    if (!chance(traffic_percent))
      return;
    cluster = urange(0, CLUSTERS - 1);
    line = pool[urange(0, pool.size() - 1)];
    if (!can_issue(cluster, line))
      return;
    state = state_of(cluster, line);
    roll = urange(0, 99);
    target = (cluster + urange(1, CLUSTERS - 1)) % CLUSTERS;
    if (roll < traffic_stash_percent) begin
      t = issue(cluster, REQ_WRITE_UNIQUE_FULL_STASH, line, target, now);
      return;
    end
    roll = urange(0, 99);
    case (state)
      CS_I: begin
        if (roll < 55)
          t = issue(cluster, REQ_READ_SHARED, line, 0, now);
        else
          t = issue(cluster, REQ_READ_UNIQUE, line, 0, now);
      end
      CS_SC: begin
        if (roll < 35)
          t = issue(cluster, REQ_READ_UNIQUE, line, 0, now);
        else if (roll < 70)
          t = issue(cluster, REQ_EVICT, line, 0, now);
        else
          void'(cluster_drop(cluster, line));
      end
      CS_UC: begin
        if (roll < 40)
          void'(cluster_write(cluster, line));
        else if (roll < 70)
          t = issue(cluster, REQ_EVICT, line, 0, now);
        else
          void'(cluster_drop(cluster, line));
      end
      default: begin
        if (roll < 50)
          void'(cluster_write(cluster, line));
        else
          t = issue(cluster, REQ_WRITE_BACK_FULL, line, 0, now);
      end
    endcase
  endfunction

  always @(negedge clk) begin
    if (running)
      step();
  end

  function automatic void step();
    now = cycle + 1;
    mode_update();
    mode_record();
    if (stop_request) begin
      running = 1'b0;
      finish_run();
      return;
    end
    if (!rst_n) begin
      core_reset_step();
      return;
    end
    if (in_reset)
      leave_reset();
    if (reset_edges == 0 && ever_released)
      check_known();
    observe_pm();
    observe_links();
    observe_flits();
    memory_step();
    if (traffic_on)
      traffic_step();
    if (stream_on)
      stream_step();
    if (peak_on)
      peak_step();
    if (strays_left > 0 && queue_rsp.size() < 4) begin
      stray_ack();
      strays_left--;
    end
    send_flits();
    for (int ch = 0; ch < 3; ch++)
      held[ch] += credit_now[ch];
    learn_depth();
    link_drop_step();
    give_credits();
    drive_links();
    credit_checks();
  endfunction

  // ring master and the ring node's expected behaviour
  typedef struct {
    logic [15:0] data;
    int gap;
  } ring_word_t;

  ring_word_t ring_tx[$];
  logic [15:0] ring_responses[$];
  int ring_gap = 0;
  int ring_ok = 0;
  bit ring_header_next = 1'b1;
  logic [1:0] ring_kind = '0;
  logic [7:0] ring_addr = '0;
  bit ring_exec = 1'b0;
  bit ring_expect_valid = 1'b0;
  bit ring_expect_known = 1'b0;
  bit ring_capture = 1'b0;
  logic [15:0] ring_expect_data = '0;
  logic [5:0] ring_node_id = '0;
  bit ring_bcast = 1'b0;

  int ring_reset_edges = 0;
  int ring_words_dropped = 0;

  function automatic void ring_reg_read(logic [7:0] addr, output bit known, output logic [15:0] value);
    known = 1'b1;
    case (addr)
      8'h00: value = 16'h5346;
      8'h01: value = {10'd0, ring_node_id};
      8'h02: value = {15'd0, ring_bcast};
      8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08: begin
        known = 1'b0;
        value = '0;
      end
      default: value = '0;
    endcase
  endfunction

  function automatic void ring_word_in(logic [15:0] word);
    logic [5:0] hop;
    bit known;
    logic [15:0] value;
    ring_expect_valid = 1'b1;
    ring_expect_known = 1'b1;
    ring_capture = 1'b0;
    if (ring_header_next) begin
      ring_kind = word[15:14];
      hop = word[13:8];
      ring_addr = word[7:0];
      ring_exec = 1'b0;
      if (ring_kind <= 2'd1 && hop == 0) begin
        ring_expect_data = {ring_kind + 2'd2, hop, ring_addr};
        ring_exec = 1'b1;
      end else if (ring_kind <= 2'd1) begin
        ring_expect_data = {ring_kind, hop - 6'd1, ring_addr};
      end else begin
        ring_expect_data = word;
      end
      ring_header_next = 1'b0;
      return;
    end
    ring_header_next = 1'b1;
    ring_expect_data = word;
    if (!ring_exec)
      return;
    ring_capture = 1'b1;
    if (ring_kind == 2'd1) begin
      if (ring_addr == 8'h01)
        ring_node_id = word[5:0];
      if (ring_addr == 8'h02)
        ring_bcast = word[0];
      return;
    end
    ring_reg_read(ring_addr, known, value);
    ring_expect_known = known;
    ring_expect_data = value;
  endfunction

  always @(posedge ring_clk) begin

    ring_expect_valid = 1'b0;
    ring_capture = 1'b0;
    if (!ring_rst_n) begin
      ring_reset_edges++;
      ring_ok = 0;
      ring_header_next = 1'b1;
      ring_node_id = '0;
      ring_bcast = 1'b0;
      if (ring_in_valid)
        ring_words_dropped++;
    end else begin
      ring_reset_edges = 0;
      if (ring_ok < 3)
        ring_ok++;
      if (ring_in_valid && ring_ok == 3)
        ring_word_in(ring_in_data);
      else if (ring_in_valid)
        ring_words_dropped++;
    end
  end

  always @(negedge ring_clk) begin
    if (running) begin
      if (ring_ok == 3 || (!ring_rst_n && ring_reset_edges >= 2)) begin
        if ($isunknown(ring_out_valid))
          fail("ring_out_valid unknown");
        else if (ring_out_valid != ring_expect_valid)
          fail($sformatf("ring_out_valid is %0d, expected %0d", ring_out_valid, ring_expect_valid));
        else if (ring_expect_valid && ring_expect_known && ring_out_data !== ring_expect_data)
          fail($sformatf("ring_out_data %h, expected %h", ring_out_data, ring_expect_data));
      end else if (ring_ok > 0 && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high while the ring leaves reset");
      end
      if (ring_expect_valid && ring_capture)
        ring_responses.push_back(ring_out_data);
    end
    ring_in_valid = 1'b0;
    if (ring_gap > 0) begin
      ring_gap--;
    end else if (ring_tx.size() > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_tx[0].data;
      ring_gap = ring_tx[0].gap;
      void'(ring_tx.pop_front());
    end
  end

  task automatic do_ring_access(input bit write, input logic [7:0] addr, input logic [15:0] value, output logic [15:0] result);
    int waited;
    ring_tx.push_back('{data: {write ? 2'd1 : 2'd0, 6'd0, addr}, gap: urange(0, 1)});
    ring_tx.push_back('{data: write ? value : 16'(rand32()), gap: urange(0, 2)});
    waited = 0;
    while (ring_responses.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 100) begin
        fail($sformatf("no ring response to a %s of register %h", write ? "write" : "read", addr));
        result = '0;
        return;
      end
    end
    result = ring_responses.pop_front();
  endtask

  task automatic do_ring_read(input logic [7:0] addr, output logic [15:0] value);
    do_ring_access(1'b0, addr, 16'd0, value);
  endtask

  task automatic do_ring_write(input logic [7:0] addr, input logic [15:0] value);
    logic [15:0] echo;
    do_ring_access(1'b1, addr, value, echo);
  endtask

  task automatic ring_pause(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // STATUS, with what it says about the mode
  task automatic do_read_status(output logic [15:0] status);
    do_ring_read(8'h03, status);
    if (status[15:10] != 0)
      fail($sformatf("STATUS %h has reserved bits set", status));
    // STATUS may lag by 16 ring cycles, so only transactions older than that are judged
    if (status[8])
      foreach (open_txns[i])
        if (!open_txns[i].lost && !open_txns[i].victim && open_txns[i].started && open_txns[i].t_start < broadcast_until
            && !open_txns[i].finished && open_txns[i].t_start < now - 160)
          fail($sformatf("STATUS says the flush may start while %s, started in broadcast mode, is open", describe(open_txns[i])));
    if (status[1:0] == MODE_TRACKING && !pm_filtered && (mode_now & MODE_T) != 0)
      mode_now = MODE_T;
  endtask

  task automatic do_wait_status(input logic [15:0] mask, input logic [15:0] value, input int reads, input string what);
    logic [15:0] status;
    for (int i = 0; i < reads; i++) begin
      do_read_status(status);
      if ((status & mask) == value)
        return;
      ring_pause(8);
    end
    fail($sformatf("STATUS never showed %s (last %h)", what, status));
  endtask

  task automatic do_expect_register(input logic [7:0] addr, input logic [15:0] value, input string what);
    logic [15:0] seen;
    do_ring_read(addr, seen);
    if (seen !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, seen, value));
  endtask

  // core-side waiting
  task automatic tick(input int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit quiet_now();
    if (queued() != 0 || pending.size() != 0 || incoming.size() != 0 || awaiting_ack.size() != 0)
      return 1'b0;
    if (now - last_activity < 24)
      return 1'b0;
    foreach (open_txns[i]) begin
      if (open_txns[i].lost)
        continue;
      if (open_txns[i].victim ? !victim_finished(open_txns[i]) : !open_txns[i].finished)
        return 1'b0;
    end
    if (rx_ack_seen && !rx_closing && (held[0] != tt_depth || held[1] != IN_CREDITS || held[2] != IN_CREDITS))
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_open();
    int shown;
    shown = 0;
    foreach (open_txns[i]) begin
      if (open_txns[i].lost || open_txns[i].finished || shown >= 6)
        continue;
      shown++;
      note($sformatf("open: %s started %0d applied %0d done %0d ack %0d/%0d snooped %h answered %h data %0d dbid %0d",
                     describe(open_txns[i]), open_txns[i].started, open_txns[i].applied, open_txns[i].done,
                     open_txns[i].ack_needed, open_txns[i].ack_seen, open_txns[i].snooped, open_txns[i].answered,
                     open_txns[i].data_beats, open_txns[i].dbid_seen));
    end
    note($sformatf("queued %0d REQ %0d RSP %0d DAT, reads %0d, writes %0d; credits held %0d %0d %0d; in node %0d; link %0d%0d%0d",
                   queue_req.size(), queue_rsp.size(), queue_dat.size(), reads_pending.size(), writes_pending.size(),
                   held[0], held[1], held[2], requests_in_node, rx_req_drive, rx_ack_seen, rx_closing));
    if (queue_rsp.size() > 0)
      note($sformatf("first RSP flit kind %0d ready at %0d: %h", queue_rsp[0].kind, queue_rsp[0].t_ready, queue_rsp[0].bits[63:0]));
  endtask

  task automatic do_wait_quiet(input int limit);
    longint start_edge;
    int idle;
    start_edge = now;
    idle = 0;
    while (idle < 8) begin
      @(posedge clk);
      if (quiet_now())
        idle++;
      else
        idle = 0;
      if (now - start_edge > limit) begin
        fail($sformatf("no quiet point within %0d cycles", limit));
        if (transactions_over() && rx_ack_seen && !rx_closing)
          idle_credit_check("no quiet point");
        report_open();
        return;
      end
    end
    quiet_check();
  endtask

  task automatic do_wait_done(input txn t, input int limit);
    longint start_edge;
    start_edge = now;
    while (!t.finished) begin
      @(posedge clk);
      if (now - start_edge > limit) begin
        fail($sformatf("%s did not complete within %0d cycles", describe(t), limit));
        report_open();
        return;
      end
    end
  endtask

  task automatic do_wait_filtered(input bit value, input int limit, input string what);
    longint start_edge;
    start_edge = now;
    while (pm_filtered !== value) begin
      @(posedge clk);
      if (now - start_edge > limit) begin
        fail($sformatf("pm_filtered did not become %0d (%s)", value, what));
        return;
      end
    end
  endtask

  task automatic do_wait_off_ack(input bit value, input int limit, input string what);
    longint start_edge;
    start_edge = now;
    while (pm_off_ack !== value) begin
      @(posedge clk);
      if (now - start_edge > limit) begin
        fail($sformatf("pm_off_ack did not become %0d (%s)", value, what));
        return;
      end
    end
  endtask

  // requests from the test program
  function automatic txn request(int cluster, logic [3:0] opcode, line_t line, int target);
    return issue(cluster, opcode, line, target, now);
  endfunction

  task automatic do_obtain(input int cluster, input line_t line, input byte state);
    txn t;
    if (state == CS_SC || state == CS_UC) begin
      t = request(cluster, REQ_READ_SHARED, line, 0);
      do_wait_done(t, 3000);
      if (state == CS_UC && state_of(cluster, line) != CS_UC)
        fail($sformatf("cluster %0d did not get line %h unique", cluster, line));
    end else begin
      t = request(cluster, REQ_READ_UNIQUE, line, 0);
      do_wait_done(t, 3000);
      void'(cluster_write(cluster, line));
    end
  endtask

  // the chip's flush, in which every cluster gives up what it holds
  task automatic do_flush_caches(input int limit);
    longint keys[$];
    txn issued[$];
    txn t;
    int cluster;
    line_t line;
    longint start_edge;
    foreach (cache_state[k])
      keys.push_back(k);
    foreach (keys[i]) begin
      if (!cache_state.exists(keys[i]))
        continue;
      cluster = int'(keys[i][4:0]);
      line = keys[i][46:5];
      if (is_busy(cluster, line))
        continue;
      if (cache_state[keys[i]] == CS_UD) begin
        t = request(cluster, REQ_WRITE_BACK_FULL, line, 0);
        issued.push_back(t);
      end else if (chance(silent_drop_percent)) begin
        void'(cluster_drop(cluster, line));
      end else begin
        t = request(cluster, REQ_EVICT, line, 0);
        issued.push_back(t);
      end
    end
    start_edge = now;
    foreach (issued[i]) begin
      while (!issued[i].finished && !issued[i].lost) begin
        @(posedge clk);
        if (now - start_edge > limit) begin
          fail("the flush did not complete");
          report_open();
          return;
        end
      end
    end
  endtask

  task automatic do_finish_flush(input int limit);
    do_flush_caches(limit);
    @(negedge clk);
    pm_flush_done = 1'b1;
    do_wait_filtered(1'b1, 200, "after the flush");
  endtask

  task automatic bring_up(input bit off_at_reset);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pm_off_req = off_at_reset;
    pm_flush_done = 1'b0;
    rx_req_want = 1'b1;
    running = 1'b1;
    tick(6);
    #0.3;
    ring_rst_n = 1'b1;
    tick(3);
    #0.2;
    rst_n = 1'b1;
    if (off_at_reset)
      return;
    wait_off_ack(1'b0, 3000, "power-up after reset");
    finish_flush(2000);
  endtask

  // fault hooks of the SRAM models
  function automatic string way_path(int bank, int w);
    return $sformatf("u_bank%0d.g_way[%0d].u_sram.u_ram", bank, w);
  endfunction

  function automatic string linebuf_path(int beat);
    return $sformatf("u_linebuf.g_sram[%0d].u_sram.u_ram", beat);
  endfunction

  // partner settings shared by the runs
  task automatic partner_defaults();
    snoop_delay_min = 1;
    snoop_delay_max = 6;
    ack_delay_min = 1;
    ack_delay_max = 8;
    memory_delay_min = 3;
    memory_delay_max = 12;
    write_ack_delay_min = 2;
    write_ack_delay_max = 10;
    data_delay_min = 1;
    data_delay_max = 6;
    answer_delay_min = 1;
    answer_delay_max = 5;
    accept_percent = 70;
    force_answer = -1;
    slow_ack_cluster = -1;
    for (int ch = 0; ch < 3; ch++) begin
      out_delay[ch] = 2;
      out_hold[ch] = 1'b0;
    end
  endtask

  // a cluster without a copy of the line, so that its read is a plain one
  function automatic int outsider(line_t line, int prefer);
    int c;
    for (int i = 0; i < CLUSTERS; i++) begin
      c = (prefer + i) % CLUSTERS;
      if (state_of(c, line) == CS_I && can_issue(c, line))
        return c;
    end
    fail($sformatf("no cluster is free to read line %h", line));
    return prefer;
  endfunction

  task automatic make_pool(input int lines, input int sets_used, input int tag_base);
    pool.delete();
    for (int i = 0; i < lines; i++)
      pool.push_back(make_line(i % 4, (tag_base + (i / 4) % sets_used * 7) % 256, home_id, tag_base + i));
  endtask

  task automatic run_traffic(input int cycles);
    traffic_on = 1'b1;
    tick(cycles);
    traffic_on = 1'b0;
  endtask

  // a set of eight lines allocated one at a time, so that the model knows every way
  task automatic do_fill_set(input int bank, input int set, input int tag_base, input int first_cluster, output line_t lines[8]);
    int cluster;
    for (int w = 0; w < WAYS; w++) begin
      lines[w] = make_line(bank, set, home_id, tag_base + w);
      cluster = (first_cluster + w * 3) % CLUSTERS;
      do_obtain(cluster, lines[w], (w % 3 == 0) ? CS_UD : (w % 3 == 1) ? CS_UC : CS_SC);
      if (w % 3 == 2)
        do_obtain((cluster + 1) % CLUSTERS, lines[w], CS_SC);
      do_wait_quiet(3000);
    end
    for (int w = 0; w < WAYS; w++)
      if (way_of(lines[w]) != w)
        fail($sformatf("line %h not in way %0d of bank %0d set %0d as the model expects", lines[w], w, bank, set));
  endtask

  // a bank access on another set, which applies a planted fault at the SRAM's next clock
  task automatic do_prime_bank(input int bank, input int tag);
    txn t;
    t = request(31, REQ_READ_SHARED, make_line(bank, 255, home_id, tag), 0);
    do_wait_done(t, 2000);
    do_wait_quiet(2000);
    if (flip_request)
      fail("the planted fault was never applied");
  endtask

  task automatic do_enter_broadcast();
    fall_allowed = 1'b1;
    do_ring_write(8'h02, 16'h0001);
    do_wait_filtered(1'b0, 400, "broadcast request");
    @(negedge clk);
    pm_flush_done = 1'b0;
  endtask

  // clearing the broadcast request starts the sweep, tracking, the flush and filtering
  task automatic do_leave_broadcast(input int flush_limit);
    do_ring_write(8'h02, 16'h0000);
    broadcast_until = now + 256;
    sweep_floor = now + 256;
    flush_low = 1'b0;
    flush_ok = 1'b0;
    @(negedge clk);
    pm_flush_done = 1'b0;
    do_wait_status(16'h0103, 16'h0101, 200, "tracking mode with the flush allowed to start");
    fall_allowed = 1'b0;
    do_finish_flush(flush_limit);
  endtask

  task automatic do_check_error_log(input int kind, input int bank, input int set, input int count, input string what);
    logic [15:0] first;
    logic [15:0] seen;
    ring_pause(18);
    do_ring_read(8'h07, first);
    do_ring_read(8'h08, seen);
    if (count == 0) begin
      if (first[15] || seen != 0)
        fail($sformatf("%s: error log %h count %0d, expected empty", what, first, seen));
      return;
    end
    if (!first[15] || first[14:12] != kind[2:0] || (kind != int'(ERR_PROTOCOL) && (first[11:10] != bank[1:0] || first[7:0] != set[7:0])))
      fail($sformatf("%s: ERR_FIRST %h, expected kind %0d bank %0d set %0d", what, first, kind, bank, set));
    if (seen != count)
      fail($sformatf("%s: ERR_COUNT %0d, expected %0d", what, seen, count));
  endtask

  task automatic do_clear_error_log();
    do_ring_write(8'h02, {13'd0, 1'b1, 1'b0, ring_bcast});
    ring_pause(18);
  endtask

  // each helper runs in the service process below, so that its body is compiled once
  localparam int S_RING = 1;
  localparam int S_STATUS = 2;
  localparam int S_WAIT_STATUS = 3;
  localparam int S_EXPECT = 4;
  localparam int S_QUIET = 5;
  localparam int S_DONE = 6;
  localparam int S_FILTERED = 7;
  localparam int S_OFF_ACK = 8;
  localparam int S_OBTAIN = 9;
  localparam int S_FLUSH = 10;
  localparam int S_FILL = 11;
  localparam int S_PRIME = 12;
  localparam int S_ENTER = 13;
  localparam int S_LEAVE = 14;
  localparam int S_ERROR_LOG = 15;
  localparam int S_CLEAR = 16;
  localparam int S_BIST = 17;

  int service_code = 0;
  bit service_busy = 1'b0;
  int arg_int[4];
  logic [7:0] arg_addr = '0;
  logic [15:0] arg_word[2];
  line_t arg_line = '0;
  byte arg_state = 0;
  txn arg_txn;
  string arg_text = "";
  logic [15:0] result_word = '0;
  line_t result_lines[8];

  task automatic service(input int code);
    service_code = code;
    service_busy = 1'b1;
    wait (!service_busy);
  endtask

  initial begin
    forever begin
      wait (service_busy);
      case (service_code)
        S_RING: do_ring_access(arg_int[0][0], arg_addr, arg_word[0], result_word);
        S_STATUS: do_read_status(result_word);
        S_WAIT_STATUS: do_wait_status(arg_word[0], arg_word[1], arg_int[0], arg_text);
        S_EXPECT: do_expect_register(arg_addr, arg_word[0], arg_text);
        S_QUIET: do_wait_quiet(arg_int[0]);
        S_DONE: do_wait_done(arg_txn, arg_int[0]);
        S_FILTERED: do_wait_filtered(arg_int[0][0], arg_int[1], arg_text);
        S_OFF_ACK: do_wait_off_ack(arg_int[0][0], arg_int[1], arg_text);
        S_OBTAIN: do_obtain(arg_int[0], arg_line, arg_state);
        S_FLUSH: do_finish_flush(arg_int[0]);
        S_FILL: do_fill_set(arg_int[0], arg_int[1], arg_int[2], arg_int[3], result_lines);
        S_PRIME: do_prime_bank(arg_int[0], arg_int[1]);
        S_ENTER: do_enter_broadcast();
        S_LEAVE: do_leave_broadcast(arg_int[0]);
        S_ERROR_LOG: do_check_error_log(arg_int[0], arg_int[1], arg_int[2], arg_int[3], arg_text);
        S_CLEAR: do_clear_error_log();
        S_BIST: do_bist_and_wait(arg_text);
        default: fail($sformatf("no helper %0d", service_code));
      endcase
      service_busy = 1'b0;
    end
  end

  task automatic ring_access(input bit write, input logic [7:0] addr, input logic [15:0] value, output logic [15:0] result);
    arg_int[0] = write;
    arg_addr = addr;
    arg_word[0] = value;
    service(S_RING);
    result = result_word;
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [15:0] value);
    ring_access(1'b0, addr, 16'd0, value);
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [15:0] value);
    logic [15:0] echo;
    ring_access(1'b1, addr, value, echo);
  endtask

  task automatic read_status(output logic [15:0] status);
    service(S_STATUS);
    status = result_word;
  endtask

  task automatic wait_status(input logic [15:0] mask, input logic [15:0] value, input int reads, input string what);
    arg_word[0] = mask;
    arg_word[1] = value;
    arg_int[0] = reads;
    arg_text = what;
    service(S_WAIT_STATUS);
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [15:0] value, input string what);
    arg_addr = addr;
    arg_word[0] = value;
    arg_text = what;
    service(S_EXPECT);
  endtask

  task automatic wait_quiet(input int limit);
    arg_int[0] = limit;
    service(S_QUIET);
  endtask

  task automatic wait_done(input txn t, input int limit);
    arg_txn = t;
    arg_int[0] = limit;
    service(S_DONE);
  endtask

  task automatic wait_filtered(input bit value, input int limit, input string what);
    arg_int[0] = value;
    arg_int[1] = limit;
    arg_text = what;
    service(S_FILTERED);
  endtask

  task automatic wait_off_ack(input bit value, input int limit, input string what);
    arg_int[0] = value;
    arg_int[1] = limit;
    arg_text = what;
    service(S_OFF_ACK);
  endtask

  task automatic obtain(input int cluster, input line_t line, input byte state);
    arg_int[0] = cluster;
    arg_line = line;
    arg_state = state;
    service(S_OBTAIN);
  endtask

  task automatic finish_flush(input int limit);
    arg_int[0] = limit;
    service(S_FLUSH);
  endtask

  task automatic fill_set(input int bank, input int set, input int tag_base, input int first_cluster, output line_t lines[8]);
    arg_int[0] = bank;
    arg_int[1] = set;
    arg_int[2] = tag_base;
    arg_int[3] = first_cluster;
    service(S_FILL);
    lines = result_lines;
  endtask

  task automatic prime_bank(input int bank, input int tag);
    arg_int[0] = bank;
    arg_int[1] = tag;
    service(S_PRIME);
  endtask

  task automatic enter_broadcast();
    service(S_ENTER);
  endtask

  task automatic leave_broadcast(input int flush_limit);
    arg_int[0] = flush_limit;
    service(S_LEAVE);
  endtask

  task automatic check_error_log(input int kind, input int bank, input int set, input int count, input string what);
    arg_int[0] = kind;
    arg_int[1] = bank;
    arg_int[2] = set;
    arg_int[3] = count;
    arg_text = what;
    service(S_ERROR_LOG);
  endtask

  task automatic clear_error_log();
    service(S_CLEAR);
  endtask

  task automatic bist_and_wait(input string what);
    arg_text = what;
    service(S_BIST);
  endtask

  // lines held dirty, each passed on by ReadUnique or stash in turn while peak_on is set
  task automatic peak_setup(input int tag_base);
    for (int k = 0; k < PEAK_LINES; k++) begin
      peak_line[k] = make_line(k % 4, (k * 37 + 11) % 256, home_id, tag_base + k);
      peak_holder[k] = k % CLUSTERS;
      peak_stash_next[k] = 1'b1;
      peak_txn[k] = request(peak_holder[k], REQ_READ_UNIQUE, peak_line[k], 0);
    end
    wait_quiet(4000);
    for (int k = 0; k < PEAK_LINES; k++) begin
      void'(cluster_write(peak_holder[k], peak_line[k]));
      peak_txn[k] = null;
    end
  endtask

  task automatic test_workload();
    int figure;
    longint start_edge;
    int dat_in_start;
    int dat_out_start;
    real start_ns;
    partner_defaults();
    bring_up(1'b0);

    // throughput stream, partner latencies as the specification fixes them
    memory_delay_min = 4;
    memory_delay_max = 4;
    ack_delay_min = 2;
    ack_delay_max = 2;
    stream_index = 0;
    stream_window = 0;
    stream_start = -1;
    stream_on = 1'b1;
    start_edge = now;
    while (stream_start < 0 || now < stream_start + 512 + 4096 + 1) begin
      tick(1);
      if (now - start_edge > 20000) begin
        fail("the throughput stream stalled");
        break;
      end
    end
    stream_on = 1'b0;
    wait_quiet(6000);
    figure = stream_window * 1000 / 4096;
    $display("FIGURE req_per_kcycle %0d", figure);
    if (figure < 1000)
      fail($sformatf("%0d REQ flits in 4096 cycles of the throughput stream", stream_window));

    // peak of stashes and ReadUniques of lines held dirty elsewhere, back to back
    partner_defaults();
    snoop_delay_min = 1;
    snoop_delay_max = 1;
    answer_delay_min = 1;
    answer_delay_max = 1;
    data_delay_min = 1;
    data_delay_max = 1;
    ack_delay_min = 1;
    ack_delay_max = 2;
    force_answer = 1;
    peak_setup(400);
    peak_on = 1'b1;
    tick(400);
    start_ns = $realtime;
    dat_in_start = in_flits[2];
    dat_out_start = out_flits[2];
    $display("FIGURE peak_start_ns %0.1f", start_ns);
    tick(2500);
    $display("FIGURE peak_end_ns %0.1f", $realtime);
    $display("peak: %0d DAT in and %0d DAT out over 2500 cycles", in_flits[2] - dat_in_start, out_flits[2] - dat_out_start);
    peak_on = 1'b0;
    wait_quiet(6000);
  endtask

  task automatic test_latency();
    txn t;
    int latency;
    int worst;
    int worst_other;
    line_t line;
    partner_defaults();
    snoop_delay_min = 1;
    snoop_delay_max = 2;
    bring_up(1'b0);
    worst = 0;
    worst_other = 0;
    for (int k = 0; k < 8; k++) begin
      line = make_line(k % 4, 20 + 3 * k, home_id, 500 + k);
      obtain(k, line, (k % 2 == 1) ? CS_UD : CS_UC);
      wait_quiet(2000);
      t = request((k + 9) % CLUSTERS, REQ_READ_UNIQUE, line, 0);
      wait_done(t, 2000);
      wait_quiet(2000);
      latency = int'(t.t_snoop - t.t_req);
      note($sformatf("ReadUnique of line %h: first SNP %0d edges after the REQ", line, latency));
      if (t.t_snoop < 0)
        fail("the ReadUnique sent no snoop");
      else if (latency > worst)
        worst = latency;
    end
    for (int k = 0; k < 4; k++) begin
      line = make_line(k % 4, 60 + 3 * k, home_id, 520 + k);
      obtain(k + 10, line, CS_UD);
      wait_quiet(2000);
      t = request(k + 20, REQ_READ_SHARED, line, 0);
      wait_done(t, 2000);
      wait_quiet(2000);
      latency = int'(t.t_snoop - t.t_req);
      if (latency > worst_other)
        worst_other = latency;
      t = request(k + 24, REQ_WRITE_UNIQUE_FULL_STASH, line, k + 28);
      wait_done(t, 2000);
      wait_quiet(2000);
      latency = int'(t.t_snoop - t.t_req);
      if (latency > worst_other)
        worst_other = latency;
    end
    $display("FIGURE snp_latency_max %0d", worst);
    if (worst > 11)
      fail($sformatf("first snoop %0d edges after the REQ flit, more than 11", worst));
    if (worst_other > 11)
      fail($sformatf("first snoop of a ReadShared or stash %0d edges after the REQ flit, more than 11", worst_other));
  endtask

  task automatic test_reset_core();
    txn first;
    longint release_edge;
    logic [15:0] value;
    line_t odd_line;
    partner_defaults();
    bring_up(1'b0);
    ring_write(8'h01, 16'h0011);
    ring_pause(18);
    home_id = 8'h11;
    make_pool(64, 16, 40);
    run_traffic(600);
    // a mismatch logged before the reset, which the reset must clear
    odd_line = make_line(2, 8'hEE, 0, 77);
    first = request(9, REQ_READ_SHARED, odd_line, 0);
    wait_done(first, 2000);
    check_error_log(int'(ERR_HOME_MISMATCH), 2, 8'hEE, 1, "mismatch before the core reset");
    void'(cluster_drop(9, odd_line));
    traffic_on = 1'b1;
    tick(700);

    // rst_n alone, in mid-traffic
    fall_allowed = 1'b1;
    reset_garbage = 1'b1;
    #0.37;
    rst_n = 1'b0;
    traffic_on = 1'b0;
    @(negedge clk);
    pm_flush_done = 1'b0;
    tick(24);
    ring_read(8'h01, value);
    if (value != 16'h0011)
      fail($sformatf("NODE_ID reads %h during a core reset", value));
    first = request(outsider(pool[5], 4), REQ_READ_UNIQUE, pool[5], 0);
    @(posedge clk);
    #0.21;
    rst_n = 1'b1;
    @(negedge clk);
    reset_garbage = 1'b0;
    release_edge = now;
    traffic_on = 1'b1;
    wait_done(first, 3000);
    // the queued request goes in the cycle after the first REQ credit
    note($sformatf("first request after the reset sampled %0d edges after release", first.t_req - release_edge));
    wait_off_ack(1'b0, 4000, "power-up after a core reset");
    if (now - release_edge < 272)
      fail($sformatf("pm_off_ack fell %0d edges after reset, before the bank reset and sweep", now - release_edge));
    traffic_on = 1'b0;
    ring_read(8'h07, value);
    if (value[15])
      fail($sformatf("ERR_FIRST %h after a core reset: the old entry survived or a new one was logged", value));
    ring_read(8'h08, value);
    if (value != 0)
      fail($sformatf("ERR_COUNT %0d after a core reset", value));
    clear_error_log();
    traffic_on = 1'b1;
    finish_flush(4000);
    run_traffic(800);
    wait_quiet(4000);
    check_error_log(0, 0, 0, 0, "traffic after the core reset, node ID restored");
    first = request(12, REQ_READ_SHARED, odd_line, 0);
    wait_done(first, 2000);
    check_error_log(int'(ERR_HOME_MISMATCH), 2, 8'hEE, 1, "NODE_ID copied back to the core");
    void'(cluster_drop(12, odd_line));
    clear_error_log();

    // inbound link deactivated and activated again
    rx_req_want = 1'b0;
    credit_returns = 0;
    tick(80);
    if (rx_ack_seen)
      fail("mesh_rxlinkactiveack stayed high after the link was released");
    if (credit_returns != tt_depth + 2 * IN_CREDITS)
      fail($sformatf("%0d credits returned on deactivation", credit_returns));
    rx_req_want = 1'b1;
    run_traffic(600);
    wait_quiet(4000);

    // rst_n with the inbound link closed, and the access in its first cycle
    fall_allowed = 1'b1;
    rx_req_want = 1'b0;
    tick(60);
    #0.41;
    rst_n = 1'b0;
    tick(10);
    rx_req_want = 1'b1;
    first = request(6, REQ_WRITE_UNIQUE_FULL_STASH, pool[9], 7);
    @(posedge clk);
    #0.13;
    rst_n = 1'b1;
    wait_done(first, 3000);
    wait_off_ack(1'b0, 4000, "second core reset");
    // pm_flush_done never went low, so the node must wait for a fresh low and high
    traffic_on = 1'b1;
    tick(400);
    @(negedge clk);
    pm_flush_done = 1'b0;
    tick(30);
    finish_flush(4000);
    run_traffic(500);
    wait_quiet(4000);
    reset_node_id();
    reset_core_ctrl_write();
    req_beyond_credits();
  endtask

  // NODE_ID written as 5, then rst_n alone, and requests on the node's own lines queued
  // during the reset so that they go out from the first REQ credit after it. The core's
  // copy of NODE_ID comes back through a handshake that runs on both clocks, so the
  // reset is repeated with its length and start moved against that handshake.
  task automatic reset_node_id();
    txn issued[$];
    txn t;
    longint release_edge;
    logic [15:0] value;
    line_t line;
    int length;
    clear_error_log();
    ring_write(8'h01, 16'h0005);
    ring_pause(18);
    home_id = 5;

    // the core compares with 5: its own lines log nothing, a line of node 0 logs kind 3
    for (int k = 0; k < 4; k++) begin
      t = request(k, REQ_READ_SHARED, make_line(k, 8'h30 + k, home_id, 7400 + k), 0);
      wait_done(t, 2000);
    end
    wait_quiet(4000);
    check_error_log(0, 0, 0, 0, "node ID 5 before the core reset");
    line = make_line(1, 8'h38, 0, 7408);
    t = request(4, REQ_READ_SHARED, line, 0);
    wait_done(t, 2000);
    check_error_log(int'(ERR_HOME_MISMATCH), 1, 8'h38, 1, "a line of node 0 before the core reset");
    void'(cluster_drop(4, line));
    clear_error_log();

    fall_allowed = 1'b1;
    for (int round = 0; round < 16; round++) begin
      wait_quiet(4000);
      tick(round * 5);
      length = 4 + round % 9;

      // rst_n alone, the ring left running
      #0.37;
      rst_n = 1'b0;
      @(negedge clk);
      pm_flush_done = 1'b0;
      tick(length - 1);
      issued.delete();
      for (int k = 0; k < 8; k++) begin
        line = make_line(k % 4, 8'h40 + round * 8 + k, home_id, 7500 + round * 8 + k);
        issued.push_back(request((round + 3 * k) % CLUSTERS, (k % 3 == 1) ? REQ_READ_UNIQUE : REQ_READ_SHARED, line, 0));
      end
      @(posedge clk);
      #0.21;
      rst_n = 1'b1;
      @(negedge clk);
      release_edge = now;
      if (ring_rst_n !== 1'b1 || ring_reset_edges != 0)
        fail($sformatf("node ID round %0d not set up: the ring was reset with the core", round));
      foreach (issued[i])
        wait_done(issued[i], 4000);
      if (req_credit_first < 0 || issued[0].t_req != req_credit_first + 1)
        fail($sformatf("node ID round %0d not set up: first request sampled at edge %0d, first REQ credit at edge %0d",
                       round, issued[0].t_req, req_credit_first));
      note($sformatf("round %0d: reset of %0d edges, first REQ credit %0d edges after the release", round, length,
                     req_credit_first - release_edge));
      wait_quiet(4000);

      // nothing logged, since every line is the node's own
      check_error_log(0, 0, 0, 0, $sformatf("requests from the first REQ credit after core reset %0d", round));
    end

    ring_read(8'h01, value);
    if (value != 16'h0005)
      fail($sformatf("NODE_ID reads %h after the core resets", value));
    wait_off_ack(1'b0, 4000, "power-up after the core resets");
    fall_allowed = 1'b0;
    finish_flush(4000);
    wait_quiet(4000);
  endtask

  // reads of unheld lines, whose MemRead the mesh delivers by TgtID, so that memory finds
  // the requester in PA[21:16] and sends CompData there; a second read of each line needs
  // the CompAck to have released the first
  task automatic memory_route();
    int readers[4] = '{9, 0, 31, 20};
    logic [3:0] opcodes[4] = '{REQ_READ_SHARED, REQ_READ_SHARED, REQ_READ_UNIQUE, REQ_READ_SHARED};
    line_t line;
    txn t;
    txn next;
    int reads_before;
    clear_error_log();
    ring_write(8'h01, 16'h0015);
    ring_pause(18);
    home_id = 8'h15;
    for (int k = 0; k < 4; k++) begin
      line = make_line(k, 8'h66 + k, home_id, 7600 + k);
      reads_before = memory_reads;
      t = request(readers[k], opcodes[k], line, 0);
      wait_done(t, 2000);
      wait_quiet(2000);
      if (t.snooped != 0)
        fail($sformatf("memory routing not set up: %s snooped %h", describe(t), t.snooped));
      if (memory_reads != reads_before + 1)
        fail($sformatf("%s: memory took %0d MemReads, expected 1", describe(t), memory_reads - reads_before));
      if (!t.ack_seen)
        fail($sformatf("%s: no CompAck reached the node", describe(t)));
      if (state_of(readers[k], line) != CS_UC)
        fail($sformatf("%s: cluster %0d holds the line in state %0d, not UC from memory", describe(t), readers[k],
                       state_of(readers[k], line)));
      next = request((readers[k] + 5) % CLUSTERS, REQ_READ_SHARED, line, 0);
      wait_done(next, 2000);
      wait_quiet(2000);
    end
    check_error_log(0, 0, 0, 0, "reads served by memory");
  endtask

  task automatic test_reset_ring();
    int dropped;
    line_t odd_line;
    txn t;
    partner_defaults();
    bring_up(1'b0);
    ring_write(8'h01, 16'h002A);
    ring_pause(18);
    home_id = 8'h2A;
    make_pool(64, 16, 90);
    traffic_on = 1'b1;
    tick(500);

    // the ring busy with requests and passing packets when its reset hits
    for (int i = 0; i < 12; i++) begin
      ring_tx.push_back('{data: {2'd0, 6'(i % 3), 8'(i)}, gap: i % 2});
      ring_tx.push_back('{data: 16'(rand32()), gap: 0});
      ring_tx.push_back('{data: {2'd2, 6'(i), 8'h33}, gap: 0});
      ring_tx.push_back('{data: 16'(rand32()), gap: 1});
    end
    ring_pause(9);
    dropped = ring_words_dropped;
    #1.3;
    ring_rst_n = 1'b0;
    ring_pause(3);
    for (int i = 0; i < 4; i++)
      ring_tx.push_back('{data: {2'd1, 6'd0, 8'h02}, gap: 0});
    ring_pause(4);
    ring_tx.delete();
    ring_gap = 0;
    if (ring_words_dropped - dropped < 4)
      fail("the words sent during the ring reset were not sent");
    @(posedge ring_clk);
    #2.0;
    ring_responses.delete();
    ring_rst_n = 1'b1;
    // two words fall in the synchronizer's edges, and the packet after them is the first access
    ring_tx.push_back('{data: {2'd1, 6'd0, 8'h02}, gap: 0});
    ring_tx.push_back('{data: 16'h0001, gap: 0});
    ring_tx.push_back('{data: {2'd0, 6'd0, 8'h01}, gap: 0});
    ring_tx.push_back('{data: 16'h0000, gap: 0});
    ring_pause(8);
    if (ring_responses.size() != 1)
      fail($sformatf("%0d ring responses to the first packet after the ring reset", ring_responses.size()));
    else if (ring_responses[0] != 16'h0000)
      fail($sformatf("NODE_ID reads %h after a ring reset", ring_responses[0]));
    ring_responses.delete();
    expect_register(8'h02, 16'h0000, "CTRL after a ring reset");
    wait_status(16'h0003, 16'h0002, 4, "filtered mode kept through the ring reset");
    if (!pm_filtered)
      fail("the ring reset changed the mode");

    // the core keeps node ID 0x2A, so its own lines log nothing and others do
    clear_error_log();
    tick(600);
    traffic_on = 1'b0;
    wait_quiet(4000);
    check_error_log(0, 0, 0, 0, "traffic after the ring reset");
    odd_line = make_line(1, 8'h5C, 0, 91);
    t = request(3, REQ_READ_SHARED, odd_line, 0);
    wait_done(t, 2000);
    check_error_log(int'(ERR_HOME_MISMATCH), 1, 8'h5C, 1, "mismatch against the node ID kept by the core");
    ring_write(8'h01, 16'h002A);
    traffic_on = 1'b1;
    tick(400);
    traffic_on = 1'b0;
    wait_quiet(4000);
    reset_ring_last();
    reset_ring_held_short();
  endtask

  // Both resets, with ring_rst_n released after rst_n. The core's copy of NODE_ID cannot
  // load while the ring is held, so no REQ credit may come before the ring's release, and
  // the first must come within 6 ring_clk cycles of it.
  task automatic reset_ring_last();
    txn issued[$];
    realtime released;
    realtime waited;
    logic [15:0] value;
    line_t line;
    int hold;
    fall_allowed = 1'b1;
    home_id = 0;
    for (int round = 0; round < 4; round++) begin
      wait_quiet(4000);
      hold = 4 + 6 * round;

      // both resets, in either order
      if (round % 2 == 0) begin
        #0.37;
        rst_n = 1'b0;
        tick(3);
        #0.29;
        ring_rst_n = 1'b0;
      end else begin
        #0.29;
        ring_rst_n = 1'b0;
        tick(3);
        #0.37;
        rst_n = 1'b0;
      end
      @(negedge clk);
      pm_flush_done = 1'b0;
      tick(12);

      // requests queued for the first REQ credit, on lines of node 0, the register's reset value
      issued.delete();
      for (int k = 0; k < 4; k++) begin
        line = make_line(k, 8'h90 + round * 4 + k, home_id, 7700 + round * 4 + k);
        issued.push_back(request((round + 5 * k) % CLUSTERS, (k % 2 == 1) ? REQ_READ_UNIQUE : REQ_READ_SHARED, line, 0));
      end
      @(posedge clk);
      #0.21;
      rst_n = 1'b1;

      // the ring held while the link comes up
      repeat (hold) @(posedge ring_clk);
      #(1.3 + 2.1 * round);
      if (!rx_ack_seen || held[1] == 0 || held[2] == 0)
        fail($sformatf("ring-last round %0d not set up: link active %0d, %0d RSP and %0d DAT credits at the ring's release",
                       round, rx_ack_seen, held[1], held[2]));
      ring_rst_n = 1'b1;
      released = $realtime;

      // first REQ credit against the ring's release
      while (req_credit_first < 0 && $realtime - released <= 6 * ring_period_ns + period_ns)
        @(posedge clk);
      waited = req_credit_first_time - released;
      if (req_credit_first < 0) begin
        fail($sformatf("ring-last round %0d: no REQ credit within 6 ring_clk cycles of the ring's release", round));
      end else begin
        note($sformatf("ring-last round %0d: ring held %0d ring_clk cycles after rst_n, first REQ credit at %0.1f ns from its release",
                       round, hold, waited));
        if (waited < 0)
          fail($sformatf("ring-last round %0d: a REQ credit at edge %0d, %0.1f ns before the ring's release, while the core's copy of NODE_ID could not load",
                         round, req_credit_first, -waited));
        else if (waited > 6 * ring_period_ns)
          fail($sformatf("ring-last round %0d: first REQ credit %0.1f ns after the ring's release, more than 6 ring_clk cycles",
                         round, waited));
      end

      foreach (issued[i])
        wait_done(issued[i], 4000);
      if (issued[0].t_req != req_credit_first + 1)
        fail($sformatf("ring-last round %0d not set up: first request sampled at edge %0d, first REQ credit at edge %0d",
                       round, issued[0].t_req, req_credit_first));
      wait_quiet(4000);
      check_error_log(0, 0, 0, 0, $sformatf("requests after ring-last round %0d", round));
    end

    ring_read(8'h01, value);
    if (value != 16'h0000)
      fail($sformatf("NODE_ID reads %h after the ring resets", value));
    wait_off_ack(1'b0, 4000, "power-up after the ring-last resets");
    fall_allowed = 1'b0;
    finish_flush(4000);
    wait_quiet(4000);
  endtask

  task automatic power_down();
    fall_allowed = 1'b1;
    @(negedge clk);
    pm_off_req = 1'b1;
    if (!pm_filtered)
      mode_now |= MODE_B;
    wait_off_ack(1'b1, 3000, "power-down");
    if (pm_filtered)
      fail("pm_filtered high at pm_off_ack");
    @(negedge clk);
    pm_flush_done = 1'b0;
  endtask

  task automatic power_up_start();
    @(negedge clk);
    pm_off_req = 1'b0;
    broadcast_until = now + 272;
    sweep_floor = now + 272;
  endtask

  task automatic wait_txn_done(input txn t, input int limit);
    longint start_edge;
    start_edge = now;
    while (!t.done && now - start_edge <= limit)
      tick(1);
    if (!t.done)
      fail($sformatf("%s got no completion within %0d cycles", describe(t), limit));
  endtask

  task automatic wait_sampled(input txn t);
    longint start_edge;
    start_edge = now;
    while (!t.sampled && now - start_edge <= 2000)
      @(posedge clk);
  endtask

  // a remove-sharer miss touches no way of its full set, also while the bank idles after
  // it: the clusters keep lines through a power cycle that the sweep erased, and in
  // tracking mode their Evict misses in a set that the node has filled since. Four sets of
  // each bank, spread over the set index, are filled a line a round.
  function automatic int idle_set(int k);
    return 60 + 56 * (k / BANKS);
  endfunction

  function automatic line_t idle_line(int k, int w);
    return make_line(k % BANKS, idle_set(k), home_id, 9500 + k * 16 + w);
  endfunction

  task automatic power_idle_miss();
    line_t victims[16];
    line_t old_line;
    txn t;
    for (int k = 0; k < 16; k++)
      obtain(8 + k, idle_line(k, 15), CS_SC);
    wait_quiet(3000);
    power_down();
    power_up_start();
    wait_off_ack(1'b0, 3000, "power-up before the idle misses");
    fall_allowed = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      for (int k = 0; k < 16; k++)
        t = request((k + 3 * w) % 8, REQ_READ_SHARED, idle_line(k, w), 0);
      wait_quiet(4000);
    end
    for (int k = 0; k < 16; k++) begin
      if (!next_victim((k % BANKS) * SETS + idle_set(k), victims[k]))
        fail($sformatf("the model cannot name the next victim of bank %0d set %0d", k % BANKS, idle_set(k)));
      old_line = idle_line(k, 15);
      t = request(8 + k, (state_of(8 + k, old_line) == CS_UD) ? REQ_WRITE_BACK_FULL : REQ_EVICT, old_line, 0);
    end
    wait_quiet(2000);
    for (int k = 0; k < 16; k++)
      t = request(24 + k % 8, REQ_READ_SHARED, idle_line(k, 8), 0);
    wait_quiet(4000);
    for (int k = 0; k < 16; k++)
      if (!victim_log.exists(victims[k]))
        fail($sformatf("bank %0d set %0d: line %h, the pseudo-LRU way before the idle miss, was not evicted",
                       k % BANKS, idle_set(k), victims[k]));
    finish_flush(6000);
  endtask

  // a read whose CompAck is the last one due when a sweep ends, in each CompAck tracker slot
  // in turn: reads of other lines fill the lower slots first and are acknowledged once the
  // read is in, and pm_off_ack stays high until its CompAck
  task automatic power_tracker_slots();
    line_t line;
    txn t;
    for (int slot = 0; slot < COMPACK_ENTRIES; slot++) begin
      slow_ack_cluster = 4;
      slow_ack_delay = 100000;
      for (int k = 0; k < slot; k++)
        t = request(4, REQ_READ_SHARED, make_line(k % 4, 64 + slot, home_id, 9600 + slot * 16 + k), 0);
      for (int i = 0; i < 2000 && requests_in_node + queue_req.size() != 0; i++)
        tick(1);
      line = make_line(slot % 4, 84 + slot, home_id, 9600 + slot * 16 + 15);
      held_read_valid = 1'b1;
      held_read_line = line;
      held_read_delay = 450;
      t = request(5, REQ_READ_SHARED, line, 0);
      wait_txn_done(t, 2000);
      tick(4);
      foreach (queue_rsp[i])
        if (queue_rsp[i].kind == K_COMP_ACK && queue_rsp[i].source == 4)
          queue_rsp[i].t_ready = now;
      slow_ack_cluster = -1;
      power_down();
      power_up_start();
      wait_off_ack(1'b0, 3000, $sformatf("power-up with CompAck tracker slot %0d waiting", slot));
      fall_allowed = 1'b0;
      if (!t.finished)
        fail($sformatf("pm_off_ack fell before the CompAck of the read in tracker slot %0d", slot));
    end
    finish_flush(6000);
  endtask

  task automatic test_power();
    logic [15:0] status;
    line_t line;
    txn t;
    txn first;
    partner_defaults();
    make_pool(64, 16, 130);
    bring_up(1'b1);

    // held off from reset, broadcast traffic with the banks unpowered
    traffic_on = 1'b1;
    tick(700);
    if (pm_off_ack !== 1'b1 || pm_filtered !== 1'b0)
      fail("the node left the off state while pm_off_req was high");
    read_status(status);
    if (status[2] || status[8] || status[1:0] != MODE_BROADCAST)
      fail($sformatf("STATUS %h while off", status));
    traffic_on = 1'b0;
    wait_quiet(6000);

    // a read made while off keeps pm_off_ack high through the power-up until its CompAck
    line = make_line(0, 140, home_id, 9000);
    held_read_valid = 1'b1;
    held_read_line = line;
    held_read_delay = 900;
    t = request(2, REQ_READ_SHARED, line, 0);
    wait_txn_done(t, 2000);
    power_up_start();
    tick(500);
    if (!pm_off_ack)
      fail("pm_off_ack fell while a read made with the banks off waits for its data");
    read_status(status);
    if (status[8])
      fail($sformatf("STATUS %h allows the flush while a read made with the banks off is open", status));
    wait_done(t, 3000);
    wait_off_ack(1'b0, 3000, "power-up after the held read");
    ring_pause(20);
    read_status(status);
    if (!status[8] || !status[2] || status[1:0] != MODE_TRACKING)
      fail($sformatf("STATUS %h after pm_off_ack fell", status));

    // in tracking mode the owner drops its copy but the entry keeps two bits, so the grant is SC
    first = request(1, REQ_READ_SHARED, make_line(0, 141, home_id, 9001), 0);
    wait_done(first, 2000);
    keep_shared_percent = 0;
    first = request(2, REQ_READ_SHARED, make_line(0, 141, home_id, 9001), 0);
    wait_done(first, 2000);
    keep_shared_percent = 50;
    if (state_of(2, make_line(0, 141, home_id, 9001)) != CS_SC)
      fail("a ReadShared in tracking mode beside a present cluster was not granted SC");
    wait_quiet(3000);

    // filtering only after the flush, with traffic at every stage
    traffic_on = 1'b1;
    tick(300);
    if (pm_filtered)
      fail("filtered before the flush");
    finish_flush(8000);
    traffic_on = 1'b0;
    wait_quiet(6000);
    first = request(3, REQ_READ_UNIQUE, line, 0);
    wait_done(first, 2000);
    if (first.snooped != 0)
      fail("a line read while off and flushed since was snooped in filtered mode");
    run_traffic(1000);
    wait_quiet(6000);

    // a read whose bank pass the sweep erases holds pm_off_ack until its CompAck
    line = make_line(0, 142, home_id, 9002);
    held_read_valid = 1'b1;
    held_read_line = line;
    held_read_delay = 1500;
    t = request(2, REQ_READ_SHARED, line, 0);
    wait_txn_done(t, 2000);
    power_down();
    power_up_start();
    tick(400);
    if (!pm_off_ack)
      fail("pm_off_ack fell while a read from before the power cycle waits for its data");
    wait_done(t, 3000);
    wait_off_ack(1'b0, 3000, "power-up after a read across the power cycle");
    fall_allowed = 1'b0;
    finish_flush(4000);
    for (int c = 0; c < CLUSTERS; c++)
      if (state_of(c, line) != CS_I)
        fail("the flush left a copy of a line read across the power cycle");
    first = request(3, REQ_READ_UNIQUE, line, 0);
    wait_done(first, 2000);
    if (first.snooped != 0)
      fail("a line flushed after a power cycle was snooped in filtered mode");

    // a read not yet dispatched when pm_off_req rises skips its pass, four offsets
    for (int k = 1; k <= 4; k++) begin
      wait_quiet(4000);
      for (int i = 0; i < 12; i++)
        first = request(10 + i, REQ_READ_SHARED, make_line(0, 150 + i, home_id, 9100 + k * 16 + i), 0);
      line = make_line(0, 170 + k, home_id, 9200 + k);
      if (k == 4) begin
        slow_ack_cluster = 2;
        slow_ack_delay = 600;
      end
      t = request(2, REQ_READ_SHARED, line, 0);
      wait_sampled(t);
      repeat (k - 1) @(posedge clk);
      fall_allowed = 1'b1;
      @(negedge clk);
      pm_off_req = 1'b1;
      wait_off_ack(1'b1, 3000, "power-down behind a waiting read");
      @(negedge clk);
      pm_flush_done = 1'b0;
      tick(300);
      if (!t.done)
        fail($sformatf("a read waiting for dispatch at power-down (offset %0d) did not complete while off", k));
      power_up_start();
      wait_off_ack(1'b0, 3000, "power-up after a skipped read");
      fall_allowed = 1'b0;
      slow_ack_cluster = -1;
      finish_flush(4000);
    end
    wait_quiet(4000);

    // a flush_done pulse while pm_off_ack is high does not count
    line = make_line(0, 180, home_id, 9300);
    held_read_valid = 1'b1;
    held_read_line = line;
    held_read_delay = 900;
    t = request(2, REQ_READ_SHARED, line, 0);
    wait_sampled(t);
    fall_allowed = 1'b1;
    @(negedge clk);
    pm_off_req = 1'b1;
    wait_off_ack(1'b1, 3000, "power-down beside a read");
    @(negedge clk);
    pm_flush_done = 1'b0;
    power_up_start();
    tick(100);
    @(negedge clk);
    pm_flush_done = 1'b1;
    wait_done(t, 3000);
    wait_off_ack(1'b0, 3000, "power-up after the early flush pulse");
    fall_allowed = 1'b0;
    tick(300);
    if (pm_filtered)
      fail("filtered on a pm_flush_done pulse seen before pm_off_ack fell");
    @(negedge clk);
    pm_flush_done = 1'b0;
    tick(20);
    finish_flush(4000);

    // power-down with traffic
    traffic_on = 1'b1;
    tick(600);
    power_down();
    tick(900);
    read_status(status);
    if (status[2])
      fail("STATUS says the banks are powered while off");

    // the node stays off through a core reset while off
    #0.33;
    rst_n = 1'b0;
    tick(6);
    @(posedge clk);
    #0.4;
    rst_n = 1'b1;
    tick(600);
    if (pm_off_ack !== 1'b1 || pm_filtered !== 1'b0)
      fail("a core reset with the banks off left the off state");

    // and up again, holding the flush back for a while
    power_up_start();
    wait_off_ack(1'b0, 4000, "second power-up");
    fall_allowed = 1'b0;
    tick(500);

    // a power-down in tracking mode, before the flush
    power_down();
    tick(300);
    power_up_start();
    wait_off_ack(1'b0, 4000, "power-up after a power-down in tracking mode");
    fall_allowed = 1'b0;
    tick(300);
    finish_flush(8000);
    tick(1000);
    traffic_on = 1'b0;
    wait_quiet(6000);
    power_idle_miss();
    wait_quiet(4000);
    power_tracker_slots();
    wait_quiet(6000);
  endtask

  // the stashes of the second-pass case whose lines the model has evicted
  function automatic int stashed_victims();
    int n;
    n = 0;
    for (int k = 0; k < 4; k++)
      if (filter_presence(make_line(0, 200, home_id, 870 + k)) == 0)
        n++;
    return n;
  endfunction

  task automatic wait_quiet_offers(input int count);
    longint start_edge;
    start_edge = now;
    while (stash_offers_held() < count && now - start_edge < 2000)
      tick(1);
    if (stash_offers_held() < count)
      fail("the stash offers never reached their target");
  endtask

  function automatic int stash_offers_held();
    int n;
    n = 0;
    foreach (queue_rsp[i])
      if (queue_rsp[i].t_ready > now + 100000)
        n++;
    return n;
  endfunction

  task automatic test_stash();
    txn racer;
    line_t line;
    line_t lines[8];
    txn t;
    partner_defaults();
    bring_up(1'b0);

    // sharers invalidated, target accepts
    line = make_line(0, 30, home_id, 800);
    obtain(1, line, CS_SC);
    obtain(2, line, CS_SC);
    obtain(3, line, CS_SC);
    wait_quiet(2000);
    force_answer = 1;
    t = request(4, REQ_WRITE_UNIQUE_FULL_STASH, line, 5);
    wait_done(t, 3000);
    if (t.snooped != 32'h0000_000E)
      fail($sformatf("stash snooped %h, the sharers are 1 to 3", t.snooped));
    t = request(6, REQ_READ_UNIQUE, line, 0);
    wait_done(t, 3000);
    wait_quiet(2000);

    // a declined stash is written to memory and its entry removed, so a later read goes to memory
    line = make_line(1, 31, home_id, 801);
    obtain(7, line, CS_UD);
    wait_quiet(2000);
    force_answer = 0;
    t = request(8, REQ_WRITE_UNIQUE_FULL_STASH, line, 9);
    wait_done(t, 3000);
    wait_quiet(2000);
    if (filter_presence(line) != 0)
      fail("the declined stash left an entry in the model");
    t = request(10, REQ_READ_SHARED, line, 0);
    wait_done(t, 3000);
    if (t.snooped != 0)
      fail("a read after a declined stash snooped");
    wait_quiet(2000);

    // target equal to a sharer, and a requester holding the line dirty
    line = make_line(2, 32, home_id, 802);
    obtain(11, line, CS_SC);
    obtain(12, line, CS_SC);
    wait_quiet(2000);
    force_answer = 1;
    t = request(13, REQ_WRITE_UNIQUE_FULL_STASH, line, 12);
    wait_done(t, 3000);
    wait_quiet(2000);
    line = make_line(3, 33, home_id, 803);
    obtain(14, line, CS_UD);
    wait_quiet(2000);
    t = request(14, REQ_WRITE_UNIQUE_FULL_STASH, line, 15);
    wait_done(t, 3000);
    wait_quiet(2000);

    // back-invalidation of a line stashed first into an empty set and followed by seven more lines
    line = make_line(2, 90, home_id, 810);
    t = request(17, REQ_WRITE_UNIQUE_FULL_STASH, line, 16);
    wait_done(t, 3000);
    wait_quiet(2000);
    for (int w = 1; w < WAYS; w++) begin
      lines[w] = make_line(2, 90, home_id, 810 + w);
      obtain(18 + w, lines[w], CS_UC);
      wait_quiet(2000);
    end
    t = request(27, REQ_READ_SHARED, make_line(2, 90, home_id, 820), 0);
    wait_done(t, 3000);
    wait_quiet(3000);
    if (state_of(16, line) != CS_I)
      fail("the stashed line survived its back-invalidation");
    t = request(28, REQ_READ_SHARED, line, 0);
    wait_done(t, 3000);
    wait_quiet(2000);

    // a target with its own request on the line declines, and that request then reads the stash
    force_answer = 1;
    line = make_line(3, 36, home_id, 805);
    t = request(1, REQ_WRITE_UNIQUE_FULL_STASH, line, 2);
    racer = request(2, REQ_READ_SHARED, line, 0);
    wait_done(racer, 3000);
    if (!t.declined)
      fail("a target with a request outstanding accepted the stash");
    wait_quiet(2000);

    // declined stashes whose lines are evicted behind them, so that the second pass finds no victim entry free
    line = make_line(0, 200, home_id, 870);
    held_offer_cluster = 5;
    force_answer = 0;
    for (int k = 0; k < 4; k++) begin
      t = request(1, REQ_WRITE_UNIQUE_FULL_STASH, make_line(0, 200, home_id, 870 + k), 5);
      wait_quiet_offers(k + 1);
    end
    for (int k = 4; k < 40 && stashed_victims() < 4; k++) begin
      racer = request(2, REQ_READ_SHARED, make_line(0, 200, home_id, 870 + k), 0);
      wait_done(racer, 2000);
    end
    if (stashed_victims() < 4)
      fail("the stashed lines were not all evicted");
    tick(50);
    release_answers();
    wait_quiet(3000);
    for (int k = 0; k < 4; k++)
      if (!victim_log.exists(make_line(0, 200, home_id, 870 + k)))
        fail("a declined stash's line was never back-invalidated");
    force_answer = -1;

    // four stashes in one bank at once, each allocating into a full set
    for (int a = 0; a < 2; a++) begin
      for (int k = 0; k < 4; k++)
        fill_set(1, 100 + a * 4 + k, 860 + (a * 4 + k) * 16, 4 + k, lines);
      force_answer = (a == 0) ? 1 : 0;
      for (int k = 0; k < 4; k++)
        t = request(20 + k, REQ_WRITE_UNIQUE_FULL_STASH, make_line(1, 100 + a * 4 + k, home_id, 860 + (a * 4 + k) * 16 + 9), 24 + k);
      wait_quiet(6000);
    end

    // stashes with the line held in every state, by every kind of cluster, accept and decline
    force_answer = -1;
    accept_percent = 50;
    make_pool(24, 6, 840);
    traffic_stash_percent = 45;
    run_traffic(2500);
    wait_quiet(6000);

    // in broadcast mode every cluster is snooped
    enter_broadcast();
    line = make_line(0, 34, home_id, 804);
    t = request(18, REQ_WRITE_UNIQUE_FULL_STASH, line, 19);
    wait_done(t, 3000);
    if (t.snooped != 32'hFFFF_FFFF)
      fail($sformatf("a stash in broadcast mode snooped %h", t.snooped));
    run_traffic(600);
    wait_quiet(4000);
    leave_broadcast(6000);
    run_traffic(800);
    traffic_stash_percent = 15;
    wait_quiet(4000);
    stash_ack_reused_index();
    stash_stale_pick();
  endtask

  function automatic void arbiter_settled(string what);
    for (int ch = 0; ch < 2; ch++)
      for (int g = 0; g < 2; g++)
        for (int k = 0; k < 32; k++)
          if (arb_waiting[ch][g][k]) begin
            fail($sformatf("%s: %s %0d never served on %s out", what, group_name(g), k, (ch == ARB_RSP) ? "RSP" : "DAT"));
            arb_waiting[ch][g][k] = 1'b0;
          end
  endfunction

  // one set for each victim entry, bank k % 4 and set 232 + k / 4
  localparam int WIDE_SET = 232;
  localparam int WIDE_TAG = 3000;

  function automatic line_t wide_line(int k, int w);
    return make_line(k % BANKS, WIDE_SET + k / BANKS, home_id, WIDE_TAG + k * 16 + w);
  endfunction

  function automatic line_t spare_line(int b);
    return make_line(b, WIDE_SET + 4, home_id, WIDE_TAG + 400 + b);
  endfunction

  // every victim entry in use at once, each back-invalidation snooping all 32 clusters while
  // the others snoop too, so that every entry's vector is read back from the table between
  // two of its own snoops
  task automatic evict_wide_victims();
    txn t;
    bit used[VICTIMS];

    // way 0 of each set shared by every cluster, then ways 1 to 7 held dirty
    memory_delay_min = 2;
    memory_delay_max = 4;
    ack_delay_min = 1;
    ack_delay_max = 2;
    for (int c = 0; c < CLUSTERS; c++)
      for (int k = 0; k < VICTIMS; k++)
        t = request(c, REQ_READ_SHARED, wide_line(k, 0), 0);
    wait_quiet(12000);
    for (int w = 1; w < WAYS; w++)
      for (int k = 0; k < VICTIMS; k++)
        t = request((k + 5 * w) % CLUSTERS, REQ_READ_UNIQUE, wide_line(k, w), 0);
    for (int b = 0; b < BANKS; b++)
      t = request(b + 24, REQ_READ_UNIQUE, spare_line(b), 0);
    wait_quiet(6000);
    for (int w = 1; w < WAYS; w++)
      for (int k = 0; k < VICTIMS; k++)
        void'(cluster_write((k + 5 * w) % CLUSTERS, wide_line(k, w)));
    for (int b = 0; b < BANKS; b++)
      void'(cluster_write(b + 24, spare_line(b)));
    partner_defaults();

    // a miss in every set, with slow snoop answers
    snoop_delay_min = 20;
    snoop_delay_max = 40;
    for (int k = 0; k < VICTIMS; k++)
      t = request((k + 7) % CLUSTERS, REQ_READ_SHARED, wide_line(k, 8), 0);
    wait_quiet(8000);
    snoop_delay_min = 1;
    snoop_delay_max = 6;
    for (int v = 0; v < VICTIMS; v++)
      used[v] = 1'b0;
    for (int k = 0; k < VICTIMS; k++)
      if (victim_entry_of.exists(wide_line(k, 0)))
        used[victim_entry_of[wide_line(k, 0)]] = 1'b1;
      else
        fail($sformatf("line %h, shared by every cluster, was never back-invalidated", wide_line(k, 0)));
    for (int v = 0; v < VICTIMS; v++)
      if (!used[v])
        fail($sformatf("victim entry %0d took none of the sixteen back-invalidations", v));
  endtask

  function automatic bit victim_write_due(int v);
    txn t;
    t = by_index[32 + v];
    if (t == null)
      return 1'b0;
    return t.victim && !t.retired && t.snooped != 0 && t.answered == t.snooped && t.answer_data && !t.memwrite_seen;
  endfunction

  // the same sets evict dirty lines now, with RSP and then DAT out held until every victim
  // entry waits for its memory write
  task automatic evict_write_batch();
    txn t;
    int count;
    longint start_edge;

    // victim entry 0 alone, so that round robin starts from it
    t = request(9, REQ_READ_SHARED, wide_line(0, 9), 0);
    wait_quiet(4000);
    if (arb_last[ARB_RSP][GROUP_VICTIM] != 0 || arb_last[ARB_DAT][GROUP_VICTIM] != 0)
      fail("the dirty victim of bank 0 did not leave victim entry 0 as the last served");

    // the last DAT out credits taken by four write-backs, and the last RSP out credits by
    // eight reads
    out_hold[2] = 1'b1;
    for (int b = 0; b < BANKS; b++)
      t = request(b + 24, REQ_WRITE_BACK_FULL, spare_line(b), 0);
    wait_quiet(4000);
    out_hold[1] = 1'b1;
    for (int i = 0; i < 8; i++)
      t = request(i + 10, REQ_READ_SHARED, make_line(i % BANKS, WIDE_SET + 5, home_id, WIDE_TAG + 410 + i), 0);
    wait_quiet(4000);
    if (out_given[1] != out_used[1] || out_given[2] != out_used[2])
      fail("RSP or DAT out still held credits before the batch");

    // a second miss in every set, and RSP out released once every victim waits
    for (int k = 0; k < VICTIMS; k++)
      t = request((k + 11) % CLUSTERS, REQ_READ_SHARED, wide_line(k, 10), 0);
    start_edge = now;
    count = 0;
    while (count < VICTIMS && now - start_edge < 3000) begin
      tick(1);
      count = 0;
      for (int v = 0; v < VICTIMS; v++)
        if (victim_write_due(v))
          count++;
    end
    if (count < VICTIMS)
      fail($sformatf("%0d of 16 victim entries waited for their MemWrite", count));
    tick(20);
    for (int v = 0; v < VICTIMS; v++)
      arb_waiting[ARB_RSP][GROUP_VICTIM][v] = victim_write_due(v);
    arb_skip[ARB_RSP] = 2;
    out_hold[1] = 1'b0;

    // DAT out released once every MemWrite has left
    start_edge = now;
    count = 0;
    while (count < VICTIMS && now - start_edge < 2000) begin
      tick(1);
      count = 0;
      for (int v = 0; v < VICTIMS; v++)
        if (writes_pending.exists(32 + v))
          count++;
    end
    tick(20);
    for (int v = 0; v < VICTIMS; v++)
      if (writes_pending.exists(32 + v))
        arb_waiting[ARB_DAT][GROUP_VICTIM][v] = writes_pending[32 + v].beats == 0;
    arb_skip[ARB_DAT] = 2;
    out_hold[2] = 1'b0;
    wait_quiet(4000);
    arbiter_settled("victim batch");
  endtask

  // the race of a read with the eviction of its line, the read in request entry 0: an
  // Evict holds entry 0 while the miss takes entry 1, and the read comes once entry 0 is
  // free again, before the miss's bank response
  task automatic evict_race_first_entry();
    line_t lines[8];
    line_t victim;
    line_t hold;
    int index;
    txn t;
    for (int d = 0; d < 9; d++) begin
      fill_set(d % 4, 192 + d, 3500 + d * 16, d + 2, lines);
      index = (d % 4) * SETS + 192 + d;
      if (!next_victim(index, victim)) begin
        fail("the model cannot name the next victim");
        continue;
      end
      hold = make_line((d + 1) % 4, 200 + d, home_id, 3700 + d);
      obtain(31, hold, CS_SC);
      wait_quiet(2000);
      t = request(31, REQ_EVICT, hold, 0);
      t = issue(29, REQ_READ_SHARED, make_line(d % 4, 192 + d, home_id, 3500 + d * 16 + 9), 0, now + 10 + d / 3);
      t = issue(outsider(victim, 30), (d % 2 == 0) ? REQ_READ_UNIQUE : REQ_READ_SHARED, victim, 0, now + 15 + d / 3 + d % 3);
      wait_quiet(4000);
      if (!victim_log.exists(victim))
        fail($sformatf("line %h, named by the model as the victim, was never back-invalidated", victim));
    end
  endtask

  // answers that a directed case held back leave a few cycles from now
  function automatic void release_held(int cluster);
    foreach (queue_rsp[i])
      if (queue_rsp[i].source == cluster && queue_rsp[i].t_ready > now + 16)
        queue_rsp[i].t_ready = now + 16;
    foreach (queue_dat[i])
      if (queue_dat[i].source == cluster && queue_dat[i].t_ready > now + 16)
        queue_dat[i].t_ready = now + 16;
  endfunction

  // the victim insertion cases of the ordering table, each timed from an evicting
  // ReadShared of a new tag that runs uncontended, whose victim is filled 7 edges after its
  // REQ flit
  task automatic evict_same_cycle();
    line_t lines[8];
    line_t victim;
    txn t;
    txn racer;
    txn evictor;
    int index;
    int holder;
    int order[7];
    int way_again;
    int count;
    set_model scratch;

    // a request on the victim's line in the fill cycle, then in the insertion cycle
    for (int k = 0; k < 2; k++) begin
      fill_set(k, 210 + k, 4000 + k * 16, 3 + k, lines);
      index = k * SETS + 210 + k;
      if (!next_victim(index, victim)) begin
        fail("the model cannot name the next victim");
        continue;
      end
      evictor = issue(29, REQ_READ_SHARED, make_line(k, 210 + k, home_id, 4000 + k * 16 + 9), 0, now + 2);
      racer = issue(outsider(victim, 30), (k == 0) ? REQ_READ_UNIQUE : REQ_READ_SHARED, victim, 0,
                    now + 2 + FILL_AFTER_REQ + k);
      wait_quiet(4000);
    end

    // a request in the insertion cycle on a line whose ReadUnique is past its bank pass and
    // waits for a snoop answer, so that the request and the victim join behind it together
    index = 2 * SETS + 212;
    for (int w = 0; w < WAYS; w++) begin
      lines[w] = make_line(2, 212, home_id, 4040 + w);
      obtain((w == 0) ? 3 : 4, lines[w], CS_UC);
      wait_quiet(2000);
    end
    slow_snoop_cluster = 3;
    slow_snoop_delay = 100000;
    t = request(2, REQ_READ_UNIQUE, lines[0], 0);
    for (int i = 0; i < 2000 && !t.applied; i++)
      tick(1);
    count = 0;
    while (next_victim(index, victim) && victim != lines[0] && count < WAYS) begin
      racer = request(1, REQ_READ_SHARED, make_line(2, 212, home_id, 4050 + count), 0);
      wait_done(racer, 2000);
      count++;
    end
    tick(40);
    if (!next_victim(index, victim) || victim != lines[0])
      fail("the line of the ReadUnique past its bank pass did not become the next victim");
    evictor = issue(1, REQ_READ_SHARED, make_line(2, 212, home_id, 4050 + count), 0, now + 2);
    racer = issue(5, REQ_READ_SHARED, lines[0], 0, now + 2 + FILL_AFTER_REQ + 1);
    tick(30);
    release_held(3);
    slow_snoop_cluster = -1;
    for (int i = 0; i < 3000 && (state_of(2, lines[0]) != CS_UC || is_busy(2, lines[0])); i++)
      tick(1);
    if (!cluster_write(2, lines[0]))
      fail("cluster 2 could not write the line of its ReadUnique");
    wait_quiet(4000);

    // the same with the line in the CompAck tracker
    index = 3 * SETS + 213;
    for (int w = 0; w < WAYS - 1; w++) begin
      lines[w] = make_line(3, 213, home_id, 4060 + w);
      obtain(3, lines[w], CS_UC);
      wait_quiet(2000);
    end
    lines[7] = make_line(3, 213, home_id, 4067);
    slow_ack_cluster = 2;
    slow_ack_delay = 100000;
    t = request(2, REQ_READ_SHARED, lines[7], 0);
    wait_txn_done(t, 2000);
    order = '{6, 5, 4, 3, 2, 1, 0};
    for (int i = 0; i < 7; i++) begin
      racer = request(outsider(lines[order[i]], 20 + i), REQ_READ_SHARED, lines[order[i]], 0);
      wait_txn_done(racer, 2000);
    end
    tick(40);
    if (!next_victim(index, victim) || victim != lines[7])
      fail("the line waiting for its CompAck did not become the next victim");
    evictor = issue(27, REQ_READ_SHARED, make_line(3, 213, home_id, 4069), 0, now + 2);
    racer = issue(6, REQ_READ_SHARED, lines[7], 0, now + 2 + FILL_AFTER_REQ + 1);
    tick(30);
    release_held(2);
    slow_ack_cluster = -1;
    wait_quiet(4000);

    // A victim behind a back-invalidation of its own line. The ReadUnique's first pass
    // follows the eviction in the bank, so it allocates the line again and is dropped. The
    // reads that follow take the ways in pseudo-LRU order until they evict the line again,
    // while its first back-invalidation waits for a held snoop answer. A ReadShared of the
    // line in the second victim's insertion cycle links behind the ReadUnique meanwhile.
    fill_set(0, 214, 4080, 9, lines);
    index = 0 * SETS + 214;
    if (!next_victim(index, victim)) begin
      fail("the model cannot name the next victim");
      return;
    end
    holder = -1;
    for (int c = 0; c < CLUSTERS; c++)
      if (state_of(c, victim) != CS_I && holder < 0)
        holder = c;
    scratch = new();
    scratch.plru = sets[index].plru;
    plru_touch(scratch, plru_victim(scratch));
    way_again = plru_victim(scratch);
    plru_touch(scratch, way_again);
    count = 1;
    while (plru_victim(scratch) != way_again && count < 2 * WAYS) begin
      plru_touch(scratch, plru_victim(scratch));
      count++;
    end
    slow_snoop_cluster = holder;
    slow_snoop_delay = 100000;
    evictor = issue(29, REQ_READ_SHARED, make_line(0, 214, home_id, 4089), 0, now + 2);
    racer = issue(outsider(victim, 30), REQ_READ_UNIQUE, victim, 0, now + 2 + 4);
    wait_done(evictor, 2000);
    for (int i = 0; i < count; i++) begin
      tick(20);
      evictor = issue(1 + i, REQ_READ_SHARED, make_line(0, 214, home_id, 4090 + i), 0, now + 2);
      if (i == count - 1)
        t = issue(outsider(victim, 24), REQ_READ_SHARED, victim, 0, now + 2 + FILL_AFTER_REQ + 1);
      wait_done(evictor, 2000);
    end
    tick(40);
    release_held(holder);
    slow_snoop_cluster = -1;
    wait_quiet(4000);
  endtask

  // every case must have been met, so that a change of the stimulus that loses one is seen
  function automatic void victim_case_check();
    string names[CASES];
    names[CASE_FILL_CYCLE] = "a request allocated in the victim's fill cycle";
    names[CASE_INSERT_CYCLE] = "a request allocated in the victim's insertion cycle";
    names[CASE_SAME_TAIL] = "a request and the victim joining behind one entry in one cycle";
    names[CASE_BEHIND_VICTIM] = "a victim behind a back-invalidation of its line";
    names[CASE_TRACKER] = "a victim of a line in the CompAck tracker";
    names[CASE_BEFORE_RESPONSE] = "a victim ahead of a request without its bank response";
    for (int k = 0; k < CASES; k++) begin
      $display("victim case %0d: %0d times, %s", k, victim_cases[k], names[k]);
      if (victim_cases[k] == 0)
        fail($sformatf("victim case %0d not reached by the stimulus of the evict run: %s", k, names[k]));
    end
  endfunction

  task automatic test_evict();
    line_t lines[8];
    line_t victim;
    line_t extra;
    txn t;
    txn racer;
    int index;
    int holder;
    int order[7];
    int v;
    line_t dirty[$];
    partner_defaults();
    bring_up(1'b0);

    // more misses into full sets than there are victim entries, with slow back-invalidations
    for (int s = 0; s < 4; s++)
      fill_set(0, 77 + s, 900 + s * 16, s * 5, lines);
    fill_set(1, 77, 980, 7, lines);
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        extra = make_line(0, 77 + s, home_id, 900 + s * 16 + w);
        for (int c = 0; c < CLUSTERS; c++)
          if (state_of(c, extra) == CS_UD)
            dirty.push_back(extra);
      end
    end
    snoop_delay_min = 20;
    snoop_delay_max = 40;
    for (int i = 0; i < 12; i++)
      t = request(i % CLUSTERS, REQ_READ_SHARED, make_line(0, 77, home_id, 1100 + i), 0);
    for (int s = 1; s < 4; s++)
      for (int i = 0; i < 4; i++)
        t = request((i + 13 * s) % CLUSTERS, REQ_READ_UNIQUE, make_line(0, 77 + s, home_id, 1120 + s * 8 + i), 0);
    for (int i = 0; i < 4; i++)
      t = request((i + 20) % CLUSTERS, REQ_READ_SHARED, make_line(1, 77, home_id, 1160 + i), 0);
    wait_quiet(12000);
    snoop_delay_min = 1;
    snoop_delay_max = 6;
    // the dirty victims went to memory and are read back
    foreach (dirty[i]) begin
      holder = 30 - i % 4;
      if (can_issue(holder, dirty[i]) && state_of(holder, dirty[i]) == CS_I)
        t = request(holder, REQ_READ_SHARED, dirty[i], 0);
    end
    wait_quiet(6000);

    // back-invalidations racing a transaction on their line, with a ReadUnique at every offset
    // around the cycle in which the victim is reported and then the other requests
    for (int d = 0; d < 20; d++) begin
      fill_set(d % 4, 120 + d, 1200 + d * 16, d, lines);
      index = (d % 4) * SETS + 120 + d;
      if (!next_victim(index, victim)) begin
        fail("the model cannot name the next victim");
        continue;
      end
      holder = -1;
      for (int c = 0; c < CLUSTERS; c++)
        if (state_of(c, victim) != CS_I && holder < 0)
          holder = c;
      t = request(29, REQ_READ_SHARED, make_line(d % 4, 120 + d, home_id, 1200 + d * 16 + 9), 0);
      tick(d < 12 ? d : d - 12);
      if (d < 12)
        racer = request(outsider(victim, 30), REQ_READ_UNIQUE, victim, 0);
      else
        case (d % 4)
          0: racer = request(outsider(victim, 30), REQ_READ_SHARED, victim, 0);
          1: begin
            if (holder >= 0 && state_of(holder, victim) == CS_UD)
              racer = request(holder, REQ_WRITE_BACK_FULL, victim, 0);
            else if (holder >= 0)
              racer = request(holder, REQ_EVICT, victim, 0);
            else
              racer = request(outsider(victim, 30), REQ_READ_UNIQUE, victim, 0);
          end
          2: racer = request(30, REQ_WRITE_UNIQUE_FULL_STASH, victim, 28);
          default: racer = request(outsider(victim, 28), REQ_READ_SHARED, victim, 0);
        endcase
      wait_quiet(4000);
      if (!victim_log.exists(victim))
        fail($sformatf("line %h, named by the model as the victim, was never back-invalidated", victim));
      for (int c = 0; c < CLUSTERS; c++)
        if (c != racer.source && state_of(c, victim) != CS_I && racer.opcode == REQ_READ_UNIQUE)
          fail($sformatf("cluster %0d kept line %h beside the ReadUnique that raced its eviction", c, victim));
    end
    evict_race_first_entry();
    if (!$test$plusargs("skip_victim_cases"))
      evict_same_cycle();
    // a stale bank response is dropped, and no response may find its entry gone
    check_error_log(0, 0, 0, 0, "reads that raced the eviction of their line");

    // a read of the victim's line at every offset around the cycle in which the
    // back-invalidation retires, so that it may join behind it in that cycle
    snoop_delay_min = 3;
    snoop_delay_max = 3;
    write_ack_delay_min = 3;
    write_ack_delay_max = 3;
    for (int d = 0; d < 32; d++) begin
      fill_set(d % 4, 160 + d, 1800 + d * 16, d + 5, lines);
      index = (d % 4) * SETS + 160 + d;
      if (!next_victim(index, victim)) begin
        fail("the model cannot name the next victim");
        continue;
      end
      t = request(29, REQ_READ_SHARED, make_line(d % 4, 160 + d, home_id, 1800 + d * 16 + 9), 0);
      racer = issue(outsider(victim, 30), REQ_READ_SHARED, victim, 0, now + 6 + d);
      wait_quiet(4000);
      if (!victim_log.exists(victim))
        fail($sformatf("line %h, named by the model as the victim, was never back-invalidated", victim));
    end
    snoop_delay_min = 1;
    snoop_delay_max = 6;
    write_ack_delay_min = 2;
    write_ack_delay_max = 10;

    // a victim whose line waits for a CompAck, or for memory data and then the CompAck, and
    // then a CompAck that arrives at every offset around the victim's report
    for (int variant = 0; variant < 22; variant++) begin
      index = 2 * SETS + 140 + variant;
      v = 7;
      for (int w = 0; w < WAYS - 1; w++) begin
        lines[w] = make_line(2, 140 + variant, home_id, 1500 + variant * 16 + w);
        obtain(3, lines[w], CS_UC);
        wait_quiet(2000);
      end
      lines[v] = make_line(2, 140 + variant, home_id, 1500 + variant * 16 + v);
      if (variant != 1) begin
        slow_ack_cluster = 2;
        slow_ack_delay = (variant == 0) ? 200 : 100000;
      end else begin
        held_read_valid = 1'b1;
        held_read_line = lines[v];
        held_read_delay = 300;
      end
      t = request(2, REQ_READ_SHARED, lines[v], 0);
      wait_txn_done(t, 2000);
      order = '{v ^ 1, v ^ 2, v ^ 3, v ^ 4, v ^ 5, v ^ 6, v ^ 7};
      for (int i = 0; i < 7; i++) begin
        racer = request(outsider(lines[order[i]], 20 + i), REQ_READ_SHARED, lines[order[i]], 0);
        wait_txn_done(racer, 2000);
      end
      tick(8);
      if (!next_victim(index, victim) || victim != lines[v])
        fail("the model does not make the waiting line the next victim");
      if (t.finished)
        fail("the CompAck came before the victim could race it");
      racer = request(27, REQ_READ_SHARED, make_line(2, 140 + variant, home_id, 1500 + variant * 16 + 9), 0);
      if (variant >= 2)
        foreach (queue_rsp[i])
          if (queue_rsp[i].kind == K_COMP_ACK && queue_rsp[i].source == 2)
            queue_rsp[i].t_ready = now + variant;
      wait_quiet(4000);
      if (!victim_log.exists(lines[v]))
        fail("the line waiting for its CompAck was never back-invalidated");
      slow_ack_cluster = -1;
    end

    // a victim behind a ReadUnique past its bank pass, whose snoop answer is held
    index = 3 * SETS + 142;
    lines[0] = make_line(3, 142, home_id, 1540);
    obtain(3, lines[0], CS_UC);
    for (int w = 1; w < WAYS; w++) begin
      lines[w] = make_line(3, 142, home_id, 1540 + w);
      obtain(4, lines[w], CS_UC);
    end
    wait_quiet(2000);
    slow_snoop_cluster = 3;
    slow_snoop_delay = 300;
    slow_ack_cluster = 2;
    slow_ack_delay = 20;
    t = request(2, REQ_READ_UNIQUE, lines[0], 0);
    for (int i = 0; i < 2000 && !t.applied; i++)
      tick(1);
    for (int k = 0; k < 16; k++) begin
      if (!next_victim(index, victim))
        break;
      racer = request(1, REQ_READ_SHARED, make_line(3, 142, home_id, 1550 + k), 0);
      if (victim == lines[0])
        break;
      wait_done(racer, 2000);
    end
    for (int i = 0; i < 3000 && state_of(2, lines[0]) != CS_UC; i++)
      tick(1);
    void'(cluster_write(2, lines[0]));
    wait_quiet(4000);
    if (!victim_log.exists(lines[0]))
      fail("the line behind a ReadUnique past its bank pass was never back-invalidated");
    slow_snoop_cluster = -1;
    slow_ack_cluster = -1;

    // a request that is not dispatched because no victim entry is free
    for (int s2 = 0; s2 < 3; s2++)
      for (int w = 0; w < WAYS; w++) begin
        obtain(5, make_line(0, 150 + s2, home_id, 1600 + s2 * 16 + w), CS_UC);
        wait_quiet(2000);
      end
    lines[0] = make_line(0, 153, home_id, 1660);
    obtain(3, lines[0], CS_UC);
    for (int w = 1; w < WAYS; w++) begin
      lines[w] = make_line(0, 153, home_id, 1660 + w);
      obtain(4, lines[w], CS_UC);
    end
    wait_quiet(2000);
    slow_snoop_cluster = 5;
    slow_snoop_delay = 400;
    for (int s2 = 0; s2 < 3; s2++)
      racer = request(6 + s2, REQ_READ_SHARED, make_line(0, 150 + s2, home_id, 1600 + s2 * 16 + 9), 0);
    tick(60);
    t = request(1, REQ_READ_SHARED, make_line(0, 153, home_id, 1670), 0);
    racer = request(2, REQ_READ_SHARED, lines[0], 0);
    wait_quiet(4000);
    slow_snoop_cluster = -1;
    if (!victim_log.exists(lines[0]))
      fail("the line of the undispatched read was never back-invalidated");

    // six misses into a full set while slow back-invalidations hold the victim entries of the bank
    for (int w = 0; w < WAYS; w++) begin
      obtain(3, make_line(1, 154, home_id, 1700 + w), CS_UC);
      wait_quiet(2000);
    end
    slow_snoop_cluster = 3;
    slow_snoop_delay = 400;
    for (int i = 0; i < 6; i++)
      racer = request(1 + i % 2, REQ_READ_SHARED, make_line(1, 154, home_id, 1710 + i), 0);
    wait_quiet(4000);
    slow_snoop_cluster = -1;

    evict_wide_victims();
    evict_write_batch();

    // back-to-back misses into full sets of every bank with random traffic on their lines
    make_pool(40, 2, 1600);
    run_traffic(2500);
    wait_quiet(6000);
    victim_case_check();
    evict_write_back_beats();
  endtask

  // a write-back in every request entry at once, with RSP and DAT out held until all of
  // them wait, so that round robin serves a full table on each; then a second copy of
  // each one's data, which no entry expects while its MemWriteAck is held back
  task automatic ordering_write_batch();
    line_t lines[$];
    txn writers[$];
    txn t;
    int count;
    longint start_edge;
    flit_in extra;

    for (int i = 0; i < tt_depth + 4; i++) begin
      lines.push_back(make_line(i % 4, 16 + i / 4, home_id, 2800 + i));
      t = request(i % CLUSTERS, REQ_READ_UNIQUE, lines[i], 0);
    end
    wait_quiet(4000);
    foreach (lines[i])
      void'(cluster_write(i % CLUSTERS, lines[i]));
    clear_error_log();

    // the last DAT out credits taken by four reads of dirty lines, the last RSP out credits
    // by eight plain reads
    out_hold[2] = 1'b1;
    for (int i = 0; i < 4; i++)
      t = request((tt_depth + i + 9) % CLUSTERS, REQ_READ_UNIQUE, lines[tt_depth + i], 0);
    wait_quiet(4000);
    out_hold[1] = 1'b1;
    for (int i = 0; i < 8; i++)
      t = request(i + 3, REQ_READ_SHARED, make_line(i % 4, 24, home_id, 2860 + i), 0);
    wait_quiet(4000);
    if (out_given[1] != out_used[1] || out_given[2] != out_used[2])
      fail("RSP or DAT out still held credits before the write-backs");

    write_ack_delay_min = 400;
    write_ack_delay_max = 400;
    for (int i = 0; i < tt_depth; i++)
      writers.push_back(request(i % CLUSTERS, REQ_WRITE_BACK_FULL, lines[i], 0));
    start_edge = now;
    while (queue_req.size() != 0 && now - start_edge < 500)
      tick(1);
    tick(30);
    for (int k = 0; k < tt_depth; k++)
      arb_waiting[ARB_RSP][GROUP_REQUEST][k] = 1'b1;
    foreach (writers[i])
      if (writers[i].dbid_seen)
        arb_waiting[ARB_RSP][GROUP_REQUEST][writers[i].index] = 1'b0;
    arb_skip[ARB_RSP] = 2;
    out_hold[1] = 1'b0;

    // every MemWrite out, then DAT out released
    start_edge = now;
    count = 0;
    while (count < tt_depth && now - start_edge < 2000) begin
      tick(1);
      count = 0;
      foreach (writers[i])
        if (writers[i].memwrite_seen)
          count++;
    end
    if (count < tt_depth)
      fail($sformatf("%0d of %0d write-backs sent their MemWrite", count, tt_depth));
    tick(20);
    foreach (writers[i])
      if (write_data_waiting(writers[i]))
        arb_waiting[ARB_DAT][GROUP_REQUEST][writers[i].index] = 1'b1;
    arb_skip[ARB_DAT] = 2;
    out_hold[2] = 1'b0;

    // a second copy of the last data beat to every entry that waits for its MemWriteAck
    start_edge = now;
    while (writes_pending.size() != 0 && now - start_edge < 2000)
      tick(1);
    foreach (writers[i]) begin
      if (writers[i].memwrite_acked)
        fail("a MemWriteAck came before the second copies of the data");
      extra = new();
      extra.kind = K_RAW;
      extra.bits = '0;
      extra.bits[3:0] = DAT_COPY_BACK_WR_DATA;
      extra.bits[11:4] = 8'(writers[i].index);
      extra.bits[17:12] = 6'(writers[i].source);
      extra.bits[20:18] = RESP_UD;
      extra.bits[21] = 1'b1;
      extra.bits[63:32] = rand32();
      extra.t_ready = now;
      queue_dat.push_back(extra);
    end
    wait_quiet(4000);
    partner_defaults();
    ack_delay_min = 6;
    ack_delay_max = 30;
    snoop_delay_min = 2;
    snoop_delay_max = 12;
    arbiter_settled("write-backs in every request entry");
    check_error_log(int'(ERR_PROTOCOL), 0, 0, tt_depth, "a second copy of the data of every write-back");
    clear_error_log();
  endtask

  function automatic bit write_data_waiting(txn t);
    if (!writes_pending.exists(t.index))
      return 1'b0;
    return writes_pending[t.index].beats == 0;
  endfunction

  // victims' memory writes behind request-entry traffic that outruns the slowed credits of
  // DAT out, and then of RSP out: a victim waits no longer than one turn of all entries
  task automatic ordering_slow_credits();
    int indices[$];
    line_t victims[$];
    line_t victim;
    txn t;
    for (int b = 0; b < BANKS; b++)
      indices.push_back(b * SETS + 28);
    for (int w = 0; w < WAYS; w++) begin
      foreach (indices[i])
        t = request((i * 7 + w * 3) % CLUSTERS, REQ_READ_UNIQUE, make_line(i, 28, home_id, 2900 + i * 16 + w), 0);
      wait_quiet(3000);
      foreach (indices[i])
        void'(cluster_write((i * 7 + w * 3) % CLUSTERS, make_line(i, 28, home_id, 2900 + i * 16 + w)));
    end
    peak_setup(2980);
    snoop_delay_min = 1;
    snoop_delay_max = 1;
    answer_delay_min = 1;
    answer_delay_max = 1;
    data_delay_min = 1;
    data_delay_max = 1;
    ack_delay_min = 1;
    ack_delay_max = 2;
    force_answer = 1;
    // DAT out slowed first, then RSP out
    for (int ch = 2; ch >= 1; ch--) begin
      victims.delete();
      foreach (indices[i])
        if (next_victim(indices[i], victim))
          victims.push_back(victim);
      if (victims.size() != BANKS)
        fail("the model cannot name the victims of the slow-credit case");
      out_delay[ch] = 40;
      peak_on = 1'b1;
      tick(300);
      foreach (indices[i])
        t = request((i * 7 + 30) % CLUSTERS, REQ_READ_SHARED, make_line(i, 28, home_id, 2900 + i * 16 + 8 + ch), 0);
      tick(900);
      peak_on = 1'b0;
      out_delay[ch] = 2;
      wait_quiet(8000);
      foreach (victims[i])
        if (!victim_log.exists(victims[i]))
          fail($sformatf("line %h, named by the model as the victim, was never back-invalidated", victims[i]));
    end
    partner_defaults();
    ack_delay_min = 6;
    ack_delay_max = 30;
    snoop_delay_min = 2;
    snoop_delay_max = 12;
  endtask

  task automatic test_ordering();
    txn tracked;
    logic [3:0] ops[5];
    logic [3:0] op1;
    logic [3:0] op2;
    line_t line;
    int a;
    int b;
    int c;
    int k;
    int start_flits[3];
    txn t;
    line_t held_lines[$];
    partner_defaults();
    ack_delay_min = 6;
    ack_delay_max = 30;
    snoop_delay_min = 2;
    snoop_delay_max = 12;
    bring_up(1'b0);
    ops = '{REQ_READ_SHARED, REQ_READ_UNIQUE, REQ_EVICT, REQ_WRITE_BACK_FULL, REQ_WRITE_UNIQUE_FULL_STASH};
    k = 0;
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        op1 = ops[i];
        op2 = ops[j];
        // two writers of one dirty line, or a writer and a clean holder, cannot coexist
        if ((op1 == REQ_WRITE_BACK_FULL || op2 == REQ_WRITE_BACK_FULL)
            && (op1 == REQ_WRITE_BACK_FULL || op1 == REQ_EVICT) && (op2 == REQ_WRITE_BACK_FULL || op2 == REQ_EVICT))
          continue;
        for (int rep = 0; rep < 2; rep++) begin
          line = make_line(k % 4, 60 + k % 40, home_id, 2000 + k);
          a = (k * 3) % CLUSTERS;
          b = (a + 11) % CLUSTERS;
          c = (a + 21) % CLUSTERS;
          k++;
          if (op1 == REQ_WRITE_BACK_FULL)
            obtain(a, line, CS_UD);
          if (op2 == REQ_WRITE_BACK_FULL)
            obtain(b, line, CS_UD);
          if (op1 == REQ_EVICT)
            obtain(a, line, CS_SC);
          if (op2 == REQ_EVICT)
            obtain(b, line, CS_SC);
          if (op1 != REQ_WRITE_BACK_FULL && op2 != REQ_WRITE_BACK_FULL && op1 != REQ_EVICT && op2 != REQ_EVICT)
            obtain(c, line, rep == 0 ? CS_UD : CS_SC);
          else if (rep == 1 && op1 != REQ_WRITE_BACK_FULL && op2 != REQ_WRITE_BACK_FULL)
            obtain(c, line, CS_SC);
          wait_quiet(3000);
          t = request(a, op1, line, (a + 5) % CLUSTERS);
          t = request(b, op2, line, (b + 5) % CLUSTERS);
          wait_quiet(4000);
        end
      end
    end

    // a request on a line in the CompAck tracker waits for the CompAck, also with the tracker full
    for (int full = 0; full < 2; full++) begin
      slow_ack_cluster = 2;
      slow_ack_delay = 200;
      if (full == 1)
        for (int i = 0; i < 16; i++)
          t = request(2, REQ_READ_SHARED, make_line(i % 4, 90 + i, home_id, 2500 + i), 0);
      line = make_line(0, 88 + full, home_id, 2520 + full);
      tracked = request(2, REQ_READ_SHARED, line, 0);
      wait_txn_done(tracked, 2000);
      t = request(3, REQ_READ_SHARED, line, 0);
      wait_done(t, 2000);
      if (t.snooped != 32'h0000_0004)
        fail($sformatf("ReadShared behind the CompAck tracker snooped %h, the owner is cluster 2", t.snooped));
      if (state_of(3, line) != CS_SC)
        fail("ReadShared behind the CompAck tracker was not granted SC");
      slow_ack_cluster = -1;
      wait_quiet(4000);
    end

    // a write-back behind a ReadShared whose snoop leaves the writer a shared copy
    clear_error_log();
    line = make_line(1, 89, home_id, 2530);
    obtain(1, line, CS_UD);
    wait_quiet(2000);
    writer_keeps_shared = 1'b1;
    snoop_delay_min = 6;
    snoop_delay_max = 6;
    t = request(2, REQ_READ_SHARED, line, 0);
    tracked = request(1, REQ_WRITE_BACK_FULL, line, 0);
    wait_quiet(3000);
    writer_keeps_shared = 1'b0;
    snoop_delay_min = 2;
    snoop_delay_max = 12;
    if (!tracked.wb_shared || tracked.data_resp != RESP_SC)
      fail("the copy-back with Resp SC case did not happen as set up");
    check_error_log(0, 0, 0, 0, "copy-back with Resp SC");
    t = request(3, REQ_READ_UNIQUE, line, 0);
    wait_done(t, 2000);
    if (t.snooped != 32'h0000_0004)
      fail($sformatf("ReadUnique after the copy-back with Resp SC snooped %h, expected cluster 2", t.snooped));
    wait_quiet(3000);

    // a read of memory waits for the MemWriteAck of the line
    line = make_line(2, 89, home_id, 2540);
    obtain(1, line, CS_UD);
    wait_quiet(2000);
    keep_shared_percent = 0;
    held_write_valid = 1'b1;
    held_write_line = line;
    held_write_delay = 200;
    t = request(2, REQ_READ_SHARED, line, 0);
    for (int i = 0; i < 2000 && !t.ack_seen; i++)
      tick(1);
    keep_shared_percent = 50;
    if (t.done)
      fail("the ReadShared with a held MemWriteAck completed before the acknowledge");
    t = request(1, REQ_READ_SHARED, line, 0);
    wait_done(t, 2000);
    if (t.snooped != 0)
      fail("a ReadShared of an S entry snooped");
    wait_quiet(3000);

    // a second read of the line at every offset around the first one's Comp and CompAck,
    // so that it joins behind the entry in the cycle that the entry retires or is freed
    memory_delay_min = 4;
    memory_delay_max = 4;
    ack_delay_min = 2;
    ack_delay_max = 2;
    for (int d = 4; d < 32; d++) begin
      line = make_line(d % 4, 100 + d, home_id, 2600 + d);
      t = issue(5, REQ_READ_SHARED, line, 0, now);
      t = issue(6, REQ_READ_SHARED, line, 0, now + d);
      wait_quiet(2000);
    end
    partner_defaults();
    ack_delay_min = 6;
    ack_delay_max = 30;
    snoop_delay_min = 2;
    snoop_delay_max = 12;

    // every request pair again, a third request behind them, all in consecutive cycles
    make_pool(6, 2, 2200);
    traffic_percent = 90;
    run_traffic(2000);
    wait_quiet(6000);
    traffic_percent = 40;

    // one outbound channel at a time without credits, whose flits wait while the others go on
    for (int ch = 0; ch < 3; ch++) begin
      held_lines.delete();
      for (int i = 0; i < 10; i++) begin
        line = make_line(i % 4, 200 + ch * 12 + i, home_id, 2300 + ch * 20 + i);
        obtain(i, line, CS_UD);
        held_lines.push_back(line);
      end
      for (int i = 0; i < 5; i++) begin
        line = make_line(i % 4, 224 + ch * 6 + i, home_id, 2360 + ch * 20 + i);
        obtain(22 + i, line, CS_UD);
        held_lines.push_back(line);
      end
      wait_quiet(4000);
      out_hold[ch] = 1'b1;
      for (int i = 0; i < 3; i++)
        start_flits[i] = out_flits[i];
      for (int i = 0; i < 10; i++)
        t = request(i + 12, REQ_READ_UNIQUE, held_lines[i], 0);
      for (int i = 10; i < 15; i++)
        t = request(22 + i - 10, REQ_WRITE_BACK_FULL, held_lines[i], 0);
      for (int i = 0; i < 10; i++)
        t = request(i + 12, REQ_READ_SHARED, make_line(i % 4, 230 + ch * 12 + i, home_id, 2400 + ch * 20 + i), 0);
      tick(400);
      for (int i = 0; i < 3; i++)
        if (i != ch && out_flits[i] == start_flits[i])
          fail($sformatf("outbound channel %0d stopped while channel %0d had no credits", i, ch));
      out_hold[ch] = 1'b0;
      wait_quiet(4000);
    end
    ordering_write_batch();
    ordering_slow_credits();
    ordering_ack_same_txnid();
    link_drop_last_beat();
    ordering_ack_age();
  endtask

  task automatic do_bist_and_wait(input string what);
    logic [15:0] status;
    longint start_edge;
    // the sweep follows BIST at once, so tracking may begin 2,560 + 256 edges after the write
    start_edge = now;
    do_ring_write(8'h02, 16'h0003);
    broadcast_until = start_edge + 2560 + 256;
    sweep_floor = start_edge + 2560 + 256;
    // the command reaches the core and STATUS comes back within 32 ring cycles, far less than a March C- run
    ring_pause(36);
    do_read_status(status);
    if (!status[4] || status[5] || status[6] || status[7])
      fail($sformatf("%s: STATUS %h while BIST should be running", what, status));
    do_wait_status(16'h0020, 16'h0020, 400, "BIST done");
    do_read_status(status);
    if (status[6])
      fail($sformatf("%s: BIST refused, STATUS %h", what, status));
  endtask

  // tracking and the flush that follow every BIST, with the broadcast request still set
  task automatic after_bist();
    @(negedge clk);
    pm_flush_done = 1'b0;
    wait_status(16'h0103, 16'h0101, 200, "tracking after BIST with the flush allowed to start");
    finish_flush(6000);
  endtask

  task automatic test_bist();
    logic [15:0] status;
    longint start_edge;
    partner_defaults();
    bring_up(1'b0);
    make_pool(48, 12, 3000);
    traffic_on = 1'b1;
    tick(400);

    // refused in filtered mode, and nothing changes
    ring_write(8'h02, 16'h0002);
    ring_pause(36);
    read_status(status);
    if (!status[6] || status[4] || status[5] || status[1:0] != MODE_FILTERED)
      fail($sformatf("BIST start in filtered mode: STATUS %h", status));
    tick(400);

    // refused in broadcast with transactions in flight
    enter_broadcast();
    snoop_delay_min = 10;
    snoop_delay_max = 30;
    tick(300);
    ring_write(8'h02, 16'h0003);
    ring_pause(36);
    read_status(status);
    if (!status[6] || status[4] || status[5])
      fail($sformatf("BIST start during traffic: STATUS %h", status));
    tick(300);
    traffic_on = 1'b0;
    snoop_delay_min = 1;
    snoop_delay_max = 6;
    wait_quiet(6000);

    // accepted in broadcast mode by request with the node idle, on memories that show the
    // written word in write cycles, and with a pm_flush_done that rises before tracking and
    // so must not end it
    @(negedge clk);
    pm_flush_done = 1'b1;
    flush_low = 1'b0;
    flush_ok = 1'b0;
    write_through = 1'b1;
    bist_and_wait("good memories");
    write_through = 1'b0;
    read_status(status);
    if (!status[7])
      fail($sformatf("BIST failed on good memories: STATUS %h", status));
    expect_register(8'h04, 16'h0000, "BIST_FAIL0");
    expect_register(8'h05, 16'h0000, "BIST_FAIL1");
    expect_register(8'h06, 16'h0000, "BIST_FAIL2");

    ring_write(8'h02, 16'h0000);
    wait_status(16'h0003, 16'h0001, 200, "tracking after BIST");
    traffic_on = 1'b1;
    tick(500);
    @(negedge clk);
    pm_flush_done = 1'b0;
    tick(40);
    // the chip flushes only once no request that skipped its bank pass is left
    wait_status(16'h0103, 16'h0101, 200, "tracking after BIST with the flush allowed to start");
    finish_flush(6000);
    tick(600);
    traffic_on = 1'b0;
    wait_quiet(6000);

    // a power-down request waits for a running BIST
    enter_broadcast();
    start_edge = now;
    ring_write(8'h02, 16'h0003);
    ring_pause(36);
    read_status(status);
    if (!status[4])
      fail($sformatf("BIST before the power-down request: STATUS %h", status));
    power_down();
    if (now < start_edge + 2560)
      fail($sformatf("pm_off_ack rose %0d edges after the BIST start, before March C- could end", now - start_edge));
    ring_pause(18);
    read_status(status);
    if (status[4] || !status[5] || !status[7] || status[2])
      fail($sformatf("STATUS %h after a power-down during BIST", status));
    ring_write(8'h02, 16'h0000);
    power_up_start();
    wait_off_ack(1'b0, 4000, "power-up after a power-down during BIST");
    fall_allowed = 1'b0;
    finish_flush(6000);

    // stuck bit in bank 2 way 5
    enter_broadcast();
    stuck_path = way_path(2, 5);
    stuck_bit = 13;
    stuck_value = 1'b1;
    stuck_enable = 1'b1;
    bist_and_wait("stuck bit in a bank way");
    stuck_enable = 1'b0;
    read_status(status);
    if (status[7])
      fail("BIST passed with a stuck bit");
    expect_register(8'h04, 16'h0000, "BIST_FAIL0 with bank 2 way 5 stuck");
    expect_register(8'h05, 16'h0020, "BIST_FAIL1 with bank 2 way 5 stuck");
    expect_register(8'h06, 16'h0000, "BIST_FAIL2 with bank 2 way 5 stuck");

    // stuck bit in line-buffer SRAM 1
    after_bist();
    enter_broadcast();
    stuck_path = linebuf_path(1);
    stuck_bit = 200;
    stuck_value = 1'b0;
    stuck_enable = 1'b1;
    bist_and_wait("stuck bit in the line buffer");
    stuck_enable = 1'b0;
    read_status(status);
    if (status[7])
      fail("BIST passed with a stuck line-buffer bit");
    expect_register(8'h04, 16'h0000, "BIST_FAIL0 with line-buffer SRAM 1 stuck");
    expect_register(8'h05, 16'h0000, "BIST_FAIL1 with line-buffer SRAM 1 stuck");
    expect_register(8'h06, 16'h0002, "BIST_FAIL2 with line-buffer SRAM 1 stuck");

    // a core reset clears the results
    fall_allowed = 1'b1;
    #0.29;
    rst_n = 1'b0;
    tick(12);
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    ring_write(8'h02, 16'h0000);
    wait_off_ack(1'b0, 4000, "power-up after reset");
    read_status(status);
    if (status[7:5] != 0)
      fail($sformatf("STATUS %h keeps BIST results after a core reset", status));
    expect_register(8'h06, 16'h0000, "BIST_FAIL2 after a core reset");
    finish_flush(4000);
    fall_allowed = 1'b0;
    traffic_on = 1'b1;
    tick(800);
    traffic_on = 1'b0;
    wait_quiet(6000);
  endtask

  // a parity fault in one slice of one way's word, for a way that is hit, evicted or only read alongside
  task automatic parity_case(input int slice, input int role, input int number);
    line_t lines[8];
    int bank;
    int set;
    int index;
    int w;
    int bit_number;
    int count;
    txn t;
    bank = number % 4;
    set = 40 + number;
    index = bank * SETS + set;
    fill_set(bank, set, 4000 + number * 16, number, lines);
    case (role)
      0: w = number % WAYS;
      1: w = plru_way(index);
      default: w = (number + 3) % WAYS;
    endcase
    if (role == 2 && w == plru_way(index))
      w = (w + 1) % WAYS;
    bit_number = slice * 16 + 3 + number % 11;
    if (slice == 3)
      bit_number = (role == 1) ? 58 : 50;
    flip_path = way_path(bank, w);
    flip_addr = set;
    flip_mask = '0;
    flip_mask[bit_number] = 1'b1;
    flip_request = 1'b1;
    if (slice < 2)
      plant_presence_fault(index, w);
    else
      plant_tag_fault(index);
    prime_bank(bank, 4000 + number * 16 + 12);
    check_error_log(0, 0, 0, 0, "before the access");
    if (slice >= 2)
      fall_allowed = 1'b1;
    case (role)
      0: t = request(outsider(lines[w], 30), REQ_READ_UNIQUE, lines[w], 0);
      1: t = request(30, REQ_READ_SHARED, make_line(bank, set, home_id, 4000 + number * 16 + 9), 0);
      default: t = request(outsider(lines[(w + 1) % WAYS], 30), REQ_READ_SHARED, lines[(w + 1) % WAYS], 0);
    endcase
    wait_done(t, 3000);
    wait_quiet(4000);
    if (slice < 2 && role == 2) begin
      // not reported from a way that is neither hit nor evicted, but found when it is hit
      check_error_log(0, 0, 0, 0, "presence fault in another way");
      t = request(outsider(lines[w], 29), REQ_READ_UNIQUE, lines[w], 0);
      wait_done(t, 3000);
      wait_quiet(4000);
    end
    count = 1;
    check_error_log((slice < 2) ? int'(ERR_PRESENCE_PARITY) : int'(ERR_TAG_PARITY), bank, set, count,
                    $sformatf("slice %0d fault in the %s way", slice, role == 0 ? "hit" : role == 1 ? "victim" : "other"));
    if (slice >= 2) begin
      wait_filtered(1'b0, 400, "tag or state parity error");
      wait_status(16'h0200, 16'h0200, 20, "broadcast after a parity error");
      @(negedge clk);
      pm_flush_done = 1'b0;
      run_traffic(300);
      wait_quiet(4000);
      ring_write(8'h02, 16'h0001);
      ring_pause(20);
      leave_broadcast(6000);
      wait_status(16'h0200, 16'h0000, 20, "parity broadcast cleared");
    end else if (!pm_filtered) begin
      fail("a presence-slice fault changed the mode");
    end
    clear_error_log();
  endtask

  task automatic test_parity();
    line_t line;
    int w;
    txn t;
    partner_defaults();
    bring_up(1'b0);
    make_pool(32, 8, 4500);
    for (int slice = 0; slice < 4; slice++)
      for (int role = 0; role < 3; role++)
        parity_case(slice, role, slice * 3 + role);

    // a ReadShared on an E entry whose presence slice is bad names no owner, so every cluster but the requester is snooped
    line = make_line(2, 60, home_id, 4900);
    obtain(1, line, CS_UC);
    wait_quiet(2000);
    w = way_of(line);
    flip_path = way_path(2, w);
    flip_addr = 60;
    flip_mask = '0;
    flip_mask[1] = 1'b1;
    flip_request = 1'b1;
    plant_presence_fault(2 * SETS + 60, w);
    prime_bank(2, 4910);
    t = request(2, REQ_READ_SHARED, line, 0);
    wait_done(t, 2000);
    if (t.snooped != ~32'h0000_0004)
      fail($sformatf("ReadShared on an E entry with a presence error snooped %h", t.snooped));
    if (state_of(2, line) != CS_SC)
      fail("ReadShared on an E entry with a presence error was not granted SC");
    check_error_log(int'(ERR_PRESENCE_PARITY), 2, 60, 1, "presence error on an E entry");
    clear_error_log();
    // traffic after the faults
    run_traffic(600);
    wait_quiet(4000);

    // an untrusted response ahead of a ReadUnique, without and then with a power-down drain
    untrusted_case(0, 0);
    for (int k = 1; k <= 6; k++)
      untrusted_case(k, k);
  endtask

  // An upset turns the state of line X, held E by one cluster that has written it, into
  // I. A ReadShared of another line of the set allocates X's way without a victim, and its
  // untrusted response puts the node in broadcast mode. A ReadUnique of X follows two edges
  // behind it and misses cleanly. With drain_edge above zero, pm_off_req is sampled that
  // many edges after the ReadUnique's REQ flit, inside the window from its dispatch to
  // the parity strobe, so that the sequencer drains with the mode still filtered.
  task automatic untrusted_case(input int number, input int drain_edge);
    line_t line;
    line_t other;
    int set;
    int owner;
    int reader;
    int writer;
    longint off_edge;
    txn first;
    txn second;
    set = 100 + number;
    owner = (3 + 5 * number) % CLUSTERS;
    reader = (owner + 7) % CLUSTERS;
    writer = (owner + 13) % CLUSTERS;
    line = make_line(0, set, home_id, 7000 + number * 16);
    other = make_line(0, set, home_id, 7000 + number * 16 + 1);

    // X in way 0, state E, written by its owner
    obtain(owner, line, CS_UC);
    wait_quiet(2000);
    if (!cluster_write(owner, line))
      fail($sformatf("untrusted case %0d: cluster %0d could not write line %h", number, owner, line));
    if (way_of(line) != 0)
      fail($sformatf("untrusted case %0d: line %h is not in way 0 of bank 0 set %0d", number, line, set));

    // state bit 59 flipped, E to I with the slice parity broken
    flip_path = way_path(0, 0);
    flip_addr = set;
    flip_mask = '0;
    flip_mask[ENT_STATE_LSB + 1] = 1'b1;
    flip_request = 1'b1;
    plant_tag_fault(set);
    prime_bank(0, 7000 + number * 16 + 12);
    check_error_log(0, 0, 0, 0, $sformatf("untrusted case %0d before its requests", number));

    fall_allowed = 1'b1;
    first = issue(reader, REQ_READ_SHARED, other, 0, now + 2);
    second = issue(writer, REQ_READ_UNIQUE, line, 0, now + 4);
    wait_sampled(second);
    if (!first.sampled || second.t_req != first.t_req + 2)
      fail($sformatf("untrusted case %0d not set up: ReadUnique sampled at edge %0d, ReadShared at %0d", number,
                     second.t_req, first.t_req));

    if (drain_edge > 0) begin
      @(negedge clk);
      while (cycle + 1 < second.t_req + drain_edge)
        @(negedge clk);
      off_edge = cycle + 1;
      if (off_edge != second.t_req + drain_edge)
        fail($sformatf("untrusted case %0d not set up: pm_off_req sampled at edge %0d, %0d after the ReadUnique",
                       number, off_edge, off_edge - second.t_req));
      if (!pm_filtered)
        fail($sformatf("untrusted case %0d not set up: pm_filtered low when pm_off_req rose", number));
      pm_off_req = 1'b1;
      wait_off_ack(1'b1, 3000, $sformatf("power-down in untrusted case %0d", number));
      @(negedge clk);
      pm_flush_done = 1'b0;
    end

    wait_done(first, 3000);
    wait_done(second, 3000);
    if (first.snooped != all_but(reader))
      fail($sformatf("untrusted case %0d not set up: the allocating ReadShared snooped %h, so its response was trusted",
                     number, first.snooped));
    if (!second.snooped[owner])
      fail($sformatf("untrusted case %0d: %s snooped %h, not cluster %0d, which holds the line dirty", number,
                     describe(second), second.snooped, owner));
    else if (!second.answer_data)
      fail($sformatf("untrusted case %0d: %s was served without the dirty data of cluster %0d", number,
                     describe(second), owner));
    check_error_log(int'(ERR_TAG_PARITY), 0, set, 1, $sformatf("untrusted case %0d", number));

    // back to filtered mode
    if (drain_edge > 0) begin
      power_up_start();
      wait_off_ack(1'b0, 4000, $sformatf("power-up after untrusted case %0d", number));
      fall_allowed = 1'b0;
      finish_flush(6000);
    end else begin
      wait_filtered(1'b0, 400, "untrusted response");
      wait_status(16'h0200, 16'h0200, 20, "broadcast after an untrusted response");
      @(negedge clk);
      pm_flush_done = 1'b0;
      wait_quiet(4000);
      ring_write(8'h02, 16'h0001);
      ring_pause(20);
      leave_broadcast(6000);
      wait_status(16'h0200, 16'h0000, 20, "parity broadcast cleared");
      fall_allowed = 1'b0;
    end
    wait_quiet(4000);
    clear_error_log();
  endtask

  task automatic test_ring();
    logic [15:0] status;
    logic [15:0] first;
    logic [15:0] count;
    int flits_before;
    int flits_after;
    longint write_edge;
    line_t line;
    txn t;
    flit_in stray;
    real write_ns;
    partner_defaults();
    bring_up(1'b0);

    // every register read at its reset value
    expect_register(8'h00, 16'h5346, "ID");
    expect_register(8'h01, 16'h0000, "NODE_ID");
    expect_register(8'h02, 16'h0000, "CTRL");
    read_status(status);
    if (status[1:0] != MODE_FILTERED || !status[2] || status[9:3] != 0)
      fail($sformatf("STATUS %h in filtered mode", status));
    expect_register(8'h04, 16'h0000, "BIST_FAIL0");
    expect_register(8'h05, 16'h0000, "BIST_FAIL1");
    expect_register(8'h06, 16'h0000, "BIST_FAIL2");
    expect_register(8'h07, 16'h0000, "ERR_FIRST");
    expect_register(8'h08, 16'h0000, "ERR_COUNT");
    expect_register(8'h09, 16'h0000, "unused 09");
    expect_register(8'h3C, 16'h0000, "unused 3C");
    expect_register(8'hFF, 16'h0000, "unused FF");

    // every register written
    ring_write(8'h00, 16'hFFFF);
    expect_register(8'h00, 16'h5346, "ID after a write");
    ring_write(8'h01, 16'hFFEA);
    expect_register(8'h01, 16'h002A, "NODE_ID after a write");
    ring_write(8'h02, 16'hFFF8);
    expect_register(8'h02, 16'h0000, "CTRL after a write of its unused bits");
    for (int a = 3; a <= 8; a++)
      ring_write(8'(a), 16'hFFFF);
    ring_write(8'h80, 16'h1234);
    expect_register(8'h80, 16'h0000, "unused 80 after a write");
    expect_register(8'h04, 16'h0000, "BIST_FAIL0 after a write");
    expect_register(8'h08, 16'h0000, "ERR_COUNT after a write");
    read_status(status);
    if (status[1:0] != MODE_FILTERED || status[9:3] != 0)
      fail($sformatf("STATUS %h after writes", status));

    // packets for other nodes pass with the hop count decremented, responses pass unchanged
    for (int i = 0; i < 24; i++) begin
      ring_tx.push_back('{data: {2'(i % 4), 6'(1 + i % 63), 8'(i * 11)}, gap: i % 3 == 0 ? 1 : 0});
      ring_tx.push_back('{data: 16'(rand32()), gap: i % 2});
    end
    ring_pause(90);
    if (ring_responses.size() != 0)
      fail("a ring packet for another node was executed");

    // a node ID mismatch is logged and served as usual
    home_id = 8'h2A;
    line = make_line(3, 8'h47, 0, 5000);
    t = request(5, REQ_READ_SHARED, line, 0);
    wait_done(t, 2000);
    check_error_log(int'(ERR_HOME_MISMATCH), 3, 8'h47, 1, "node ID mismatch");
    t = request(6, REQ_READ_SHARED, make_line(1, 8'h48, 8'h2A, 5001), 0);
    wait_done(t, 2000);
    check_error_log(int'(ERR_HOME_MISMATCH), 3, 8'h47, 1, "matching node ID");
    t = request(7, REQ_READ_UNIQUE, make_line(0, 8'h49, 5, 5002), 0);
    wait_done(t, 2000);
    check_error_log(int'(ERR_HOME_MISMATCH), 3, 8'h47, 2, "second mismatch");
    clear_error_log();
    check_error_log(0, 0, 0, 0, "error log cleared");

    // messages that no transaction expects
    stray = new();
    stray.kind = K_RAW;
    stray.bits = '0;
    stray.bits[3:0] = RSP_COMP_ACK;
    stray.bits[11:4] = 8'd99;
    stray.bits[17:12] = 6'd7;
    stray.t_ready = now;
    queue_rsp.push_back(stray);
    check_error_log(int'(ERR_PROTOCOL), 0, 0, 1, "stray CompAck");
    stray = new();
    stray.kind = K_RAW;
    stray.bits = '0;
    stray.bits[3:0] = RSP_SNP_RESP;
    stray.bits[11:4] = 8'd3;
    stray.bits[17:12] = 6'd9;
    stray.t_ready = now;
    queue_rsp.push_back(stray);
    check_error_log(int'(ERR_PROTOCOL), 0, 0, 2, "stray SnpResp");
    stray = new();
    stray.kind = K_RAW;
    stray.bits = '0;
    stray.bits[3:0] = 4'd6;
    stray.bits[11:4] = 8'd1;
    stray.bits[17:12] = 6'd4;
    stray.bits[65:18] = {make_line(1, 8'h50, home_id, 5003), 6'd0};
    stray.t_ready = now;
    queue_req.push_back(stray);
    check_error_log(int'(ERR_PROTOCOL), 0, 0, 3, "REQ with a reserved opcode");
    wait_quiet(2000);
    clear_error_log();

    // ERR_COUNT saturates, with a protocol error in every cycle
    strays_left = 65600;
    while (strays_left > 0 || queue_rsp.size() > 0)
      tick(1);
    check_error_log(int'(ERR_PROTOCOL), 0, 0, 16'hFFFF, "65,600 stray CompAcks");

    // a clear among errors, after which the errors that follow it, and perhaps one in its own
    // cycle, start the new log
    strays_left = 3000;
    tick(100);
    flits_before = in_flits[1];
    ring_write(8'h02, {13'd0, 1'b1, 1'b0, ring_bcast});
    ring_pause(16);
    flits_after = in_flits[1];
    while (strays_left > 0 || queue_rsp.size() > 0)
      tick(1);
    ring_pause(18);
    ring_read(8'h07, first);
    ring_read(8'h08, count);
    if (!first[15] || first[14:12] != 3'(ERR_PROTOCOL))
      fail($sformatf("ERR_FIRST %h after a clear among stray CompAcks", first));
    if (count > in_flits[1] - flits_before || count < in_flits[1] - flits_after)
      fail($sformatf("ERR_COUNT %0d after a clear among stray CompAcks, expected %0d to %0d", count,
                     in_flits[1] - flits_after, in_flits[1] - flits_before));
    clear_error_log();

    // a ring write reaches the core within 16 ring cycles
    make_pool(32, 8, 5100);
    traffic_on = 1'b1;
    tick(300);
    fall_allowed = 1'b1;
    write_ns = $realtime;
    ring_write(8'h02, 16'h0001);
    wait_filtered(1'b0, 400, "broadcast request");
    if ($realtime - write_ns > 16 * 10.0 + 60.0)
      fail($sformatf("the broadcast request took %0.1f ns to reach the core", $realtime - write_ns));
    expect_register(8'h02, 16'h0001, "CTRL broadcast request");
    @(negedge clk);
    pm_flush_done = 1'b0;
    tick(400);
    wait_status(16'h0003, 16'h0000, 4, "broadcast mode");

    // a power cycle with the broadcast request set ends in broadcast mode
    traffic_on = 1'b0;
    wait_quiet(4000);
    power_down();
    tick(100);
    power_up_broadcast = 1'b1;
    power_up_start();
    broadcast_until = NEVER;
    wait_off_ack(1'b0, 3000, "power-up with the broadcast request set");
    power_up_broadcast = 1'b0;
    wait_status(16'h0003, 16'h0000, 4, "broadcast mode after the power-up");
    traffic_on = 1'b1;
    tick(300);

    // a power-down waits for the sweep that clearing the request starts
    write_edge = now;
    ring_write(8'h02, 16'h0000);
    broadcast_until = write_edge + 256;
    sweep_floor = write_edge + 256;
    wait_status(16'h0008, 16'h0008, 10, "a sweep after the broadcast request is cleared");
    power_down();
    if (now < write_edge + 256)
      fail($sformatf("pm_off_ack rose %0d edges after the sweep could have started", now - write_edge));
    tick(200);
    power_up_start();
    wait_off_ack(1'b0, 3000, "power-up after a power-down during a sweep");
    fall_allowed = 1'b0;

    // a broadcast request in tracking mode
    wait_status(16'h0003, 16'h0001, 10, "tracking after the power-up");
    mode_now |= MODE_B;
    ring_write(8'h02, 16'h0001);
    wait_status(16'h0003, 16'h0000, 10, "broadcast request in tracking mode");
    mode_now = MODE_B;
    filter_wipe();
    broadcast_until = NEVER;
    tick(300);
    leave_broadcast(6000);
    tick(400);
    traffic_on = 1'b0;
    wait_quiet(4000);
    memory_route();
    stray_dat_cases();
  endtask

  task automatic test_random();
    partner_defaults();
    bring_up(1'b0);
    make_pool(12, 3, 6000);
    traffic_percent = 70;
    traffic_stash_percent = 20;
    run_traffic(3000);
    wait_quiet(6000);
    snoop_delay_max = 30;
    ack_delay_max = 40;
    memory_delay_max = 40;
    make_pool(96, 24, 6100);
    run_traffic(3000);
    wait_quiet(8000);
    random_link_drops();
  endtask

  task automatic own_line(input logic [3:0] opcode, input int txnid, input int target, input data_t value);
    own_line_t line;
    line.opcode = opcode;
    line.txnid = txnid;
    line.target = target;
    line.value = value;
    line.seen = '0;
    own_lines.push_back(line);
  endtask

  task automatic own_lines_left();
    foreach (own_lines[i])
      for (int beat = 0; beat < 2; beat++)
        if (!own_lines[i].seen[beat])
          fail($sformatf("%s: %s TxnID %0d to %0d beat %0d never left", stray_case, dat_out_name(own_lines[i].opcode),
                         own_lines[i].txnid, own_lines[i].target, beat));
    own_lines.delete();
  endtask

  function automatic flit_in stray_flit(logic [3:0] opcode, int txnid, int source, int beat);
    flit_in f;
    f = new();
    f.kind = K_RAW;
    f.bits = '0;
    f.bits[3:0] = opcode;
    f.bits[11:4] = txnid[7:0];
    f.bits[17:12] = source[5:0];
    case (opcode)
      DAT_SNP_RESP_DATA: f.bits[20:18] = RESP_I;
      DAT_COPY_BACK_WR_DATA: f.bits[20:18] = RESP_UD;
      default: f.bits[20:18] = RESP_I;
    endcase
    f.bits[21] = beat[0];
    for (int w = 0; w < 8; w++)
      f.bits[32 + w * 32 +: 32] = rand32();
    f.t_ready = now;
    stray_data.push_back(f.bits[287:32]);
    stray_index.push_back(txnid % 64);
    strays_logged++;
    return f;
  endfunction

  function automatic bit dat_queued(flit_in f);
    foreach (queue_dat[i])
      if (queue_dat[i] == f)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic send_stray(input flit_in f);
    longint start_edge;
    start_edge = now;
    queue_dat.push_back(f);
    while (dat_queued(f) && now - start_edge < 200)
      tick(1);
    if (dat_queued(f))
      fail($sformatf("%s: the stray flit was never sent", stray_case));
    check_error_log(int'(ERR_PROTOCOL), 0, 0, strays_logged, stray_case);
  endtask

  task automatic stray_setup(input bit met, input string what);
    if (!met)
      fail($sformatf("%s: setup not met, %s", stray_case, what));
  endtask

  // DAT out left without credits: reads of dirty lines take all that the node holds
  task automatic starve_dat();
    int reads;
    int cluster;
    txn t;
    wait_quiet(3000);
    out_hold[2] = 1'b1;
    reads = (out_given[2] - out_used[2]) / 2;
    for (int i = 0; i < reads && i < 8; i++) begin
      cluster = outsider(starve_line[i], starve_holder[i] + 1);
      t = request(cluster, REQ_READ_UNIQUE, starve_line[i], 0);
      starve_holder[i] = cluster;
    end
    wait_quiet(3000);
    stray_setup(out_given[2] == out_used[2], $sformatf("DAT out still holds %0d credits", out_given[2] - out_used[2]));
  endtask

  // RSP out left without credits: plain misses, each of which sends one MemRead
  task automatic starve_rsp();
    int reads;
    txn t;
    wait_quiet(3000);
    out_hold[1] = 1'b1;
    reads = out_given[1] - out_used[1];
    for (int i = 0; i < reads; i++) begin
      t = request(i + 1, REQ_READ_SHARED, make_line(i % 4, 80 + i / 4, home_id, stray_tag), 0);
      stray_tag++;
    end
    wait_quiet(3000);
    stray_setup(out_given[1] == out_used[1], $sformatf("RSP out still holds %0d credits", out_given[1] - out_used[1]));
  endtask

  // a stash whose line waits for StashAccept or StashDecline, and a repeat of its data beat
  task automatic stray_on_stash(input bit accept, input int beat);
    line_t line;
    txn t;
    int requester;
    int target;
    string answer;
    longint start_edge;
    line = make_line(beat + 2 * accept, 40, home_id, stray_tag);
    stray_tag++;
    requester = 3 + beat + 2 * accept;
    target = 12 + beat + 2 * accept;
    answer = accept ? "StashAccept" : "StashDecline";
    stray_case = $sformatf("stray beat %0d on a stash waiting for %s", beat, answer);
    force_answer = accept;
    held_offer_cluster = target;
    t = request(requester, REQ_WRITE_UNIQUE_FULL_STASH, line, target);

    start_edge = now;
    while (!t.offered && now - start_edge < 2000)
      tick(1);
    stray_setup(t.offered, "no StashOffer");
    tick(4);

    if (accept)
      own_line(DAT_STASH_DATA, 8'h80 | t.index, target, t.value);
    else
      own_line(DAT_MEM_WR_DATA, t.index, MEMORY_ID, t.value);
    send_stray(stray_flit(DAT_NON_COPY_BACK_WR_DATA, t.index, requester, beat));

    release_answers();
    wait_done(t, 3000);
    wait_quiet(3000);
    own_lines_left();
    force_answer = -1;
  endtask

  // a read whose snooped line waits for a DAT out credit, and a second answer with data
  task automatic stray_on_read(input logic [3:0] opcode, input int beat);
    line_t line;
    txn t;
    int holder;
    int reader;
    string name;
    longint start_edge;
    line = make_line(beat, 44 + opcode, home_id, stray_tag);
    stray_tag++;
    holder = 5 + beat;
    reader = 9 + beat;
    name = (opcode == REQ_READ_SHARED) ? "ReadShared" : "ReadUnique";
    stray_case = $sformatf("stray beat %0d on a %s waiting for CompData", beat, name);
    obtain(holder, line, CS_UD);
    starve_dat();
    t = request(reader, opcode, line, 0);

    start_edge = now;
    while (!(t.snooped != 0 && t.answered == t.snooped && t.answer_data) && now - start_edge < 2000)
      tick(1);
    tick(8);
    stray_setup(t.answer_data && t.compdata_beats == 0, "no snoop answer with data, or CompData already sent");

    own_line(DAT_COMP_DATA, t.txnid, reader, t.answer_value);
    if (opcode == REQ_READ_SHARED)
      own_line(DAT_MEM_WR_DATA, t.index, MEMORY_ID, t.answer_value);
    send_stray(stray_flit(DAT_SNP_RESP_DATA, t.index, holder, beat));

    out_hold[2] = 1'b0;
    wait_done(t, 3000);
    wait_quiet(3000);
    own_lines_left();
  endtask

  // a ReadShared whose line waits for its MemWrite on RSP out, and a corrupted answer
  task automatic stray_on_memory_write(input int beat);
    line_t line;
    txn t;
    int holder;
    int reader;
    longint start_edge;
    line = make_line(2 + beat, 50, home_id, stray_tag);
    stray_tag++;
    holder = 14 + beat;
    reader = 16 + beat;
    stray_case = $sformatf("stray beat %0d on a ReadShared waiting for MemWrData", beat);
    obtain(holder, line, CS_UD);
    starve_rsp();
    t = request(reader, REQ_READ_SHARED, line, 0);

    start_edge = now;
    while (t.compdata_beats < 2 && now - start_edge < 2000)
      tick(1);
    tick(8);
    stray_setup(t.compdata_beats == 2 && !t.memwrite_seen, "no CompData, or MemWrite already sent");

    own_line(DAT_MEM_WR_DATA, t.index, MEMORY_ID, t.answer_value);
    send_stray(stray_flit(DAT_SNP_RESP_DATA, 8'h40 | t.index, holder, beat));

    out_hold[1] = 1'b0;
    wait_done(t, 3000);
    wait_quiet(3000);
    own_lines_left();
  endtask

  // a write-back whose line waits for a DAT out credit, and a corrupted copy of its data
  task automatic stray_on_write_back(input int beat);
    line_t line;
    txn t;
    int writer;
    longint start_edge;
    line = make_line(beat, 52, home_id, stray_tag);
    stray_tag++;
    writer = 18 + beat;
    stray_case = $sformatf("stray beat %0d on a WriteBackFull waiting for MemWrData", beat);
    obtain(writer, line, CS_UD);
    starve_dat();
    t = request(writer, REQ_WRITE_BACK_FULL, line, 0);

    start_edge = now;
    while (!t.memwrite_seen && now - start_edge < 2000)
      tick(1);
    tick(8);
    stray_setup(t.memwrite_seen, "no MemWrite");

    own_line(DAT_MEM_WR_DATA, t.index, MEMORY_ID, t.value);
    send_stray(stray_flit(DAT_COPY_BACK_WR_DATA, 8'hC0 | t.index, writer, beat));

    out_hold[2] = 1'b0;
    wait_done(t, 3000);
    wait_quiet(3000);
    own_lines_left();
  endtask

  // A back-invalidation of a dirty line waits for a DAT out credit, and a second answer
  // with data arrives. A negative beat sends no stray.
  task automatic stray_on_victim(input int bank, input int set, input int beat);
    line_t lines[8];
    line_t victim;
    txn t;
    txn back;
    int holder;
    int entry;
    longint start_edge;
    if (beat < 0)
      stray_case = "back-invalidation on a victim index that took strays while free";
    else
      stray_case = $sformatf("stray beat %0d on a back-invalidation waiting for MemWrData", beat);
    fill_set(bank, set, stray_tag, 2 + set % 10, lines);
    stray_tag += 16;
    stray_setup(next_victim(set_index(lines[0]), victim), "the model cannot name the victim");
    holder = -1;
    for (int c = 0; c < CLUSTERS; c++)
      if (state_of(c, victim) == CS_UD)
        holder = c;
    stray_setup(holder >= 0, "the victim line is not held dirty");
    starve_dat();
    victim_entry_of.delete(victim);
    t = request(outsider(victim, 29), REQ_READ_SHARED, make_line(bank, set, home_id, stray_tag), 0);
    stray_tag++;
    back = null;

    start_edge = now;
    while (now - start_edge < 2000) begin
      tick(1);
      if (!victim_entry_of.exists(victim))
        continue;
      entry = victim_entry_of[victim];
      back = by_index[32 + entry];
      if (back != null)
        if (back.victim && back.line == victim && back.memwrite_seen)
          break;
    end
    tick(8);
    stray_setup(back != null, "no back-invalidation");
    if (back == null) begin
      out_hold[2] = 1'b0;
      return;
    end
    stray_setup(back.memwrite_seen && back.answer_data, "no MemWrite of the victim's data");

    own_line(DAT_MEM_WR_DATA, 32 + entry, MEMORY_ID, back.answer_value);
    if (beat >= 0)
      send_stray(stray_flit(DAT_SNP_RESP_DATA, 32 + entry, holder, beat));

    out_hold[2] = 1'b0;
    wait_done(t, 3000);
    wait_quiet(3000);
    own_lines_left();
  endtask

  // A stray between or right after the two beats of a line that a transaction expects. Its
  // TxnID is either the index with an opcode that the transaction does not expect (stale)
  // or the index with bit 6 or 7 set and the expected opcode (corrupted).
  task automatic stray_between_beats(input bit snoop_data, input int slot, input int beat);
    line_t line;
    txn t;
    flit_in first;
    flit_in second;
    flit_in stray;
    flit_in order[3];
    longint edges[3];
    longint start_edge;
    bit stale;
    int source;
    int place;
    logic [3:0] opcode;
    int txnid;
    string kind;
    string expected;
    line = make_line(slot + 2 * beat, 56 + snoop_data, home_id, stray_tag);
    stray_tag++;
    stale = (slot + beat) % 2 == 0;
    kind = stale ? "stale" : "corrupted";
    expected = snoop_data ? "SnpRespData" : "NonCopyBackWrData";
    stray_case = $sformatf("%s stray beat %0d right after the expected beat %0d of %s", kind, beat, slot, expected);
    if (snoop_data) begin
      source = 21 + slot + 2 * beat;
      obtain(source, line, CS_UD);
      wait_quiet(2000);
      snoop_delay_min = 6;
      snoop_delay_max = 6;
      t = request(source + 4, REQ_READ_UNIQUE, line, 0);
      start_edge = now;
      while (t.snooped == 0 && now - start_edge < 2000)
        tick(1);
    end else begin
      source = 1 + slot + 2 * beat;
      data_delay_min = 6;
      data_delay_max = 6;
      force_answer = 1;
      t = request(source, REQ_WRITE_UNIQUE_FULL_STASH, line, source + 8);
      start_edge = now;
      while (!t.dbid_seen && now - start_edge < 2000)
        tick(1);
    end
    snoop_delay_min = 1;
    snoop_delay_max = 6;
    data_delay_min = 1;
    data_delay_max = 6;
    first = null;
    second = null;
    foreach (queue_dat[i])
      if (queue_dat[i].owner == t && queue_dat[i].kind == (snoop_data ? K_SNP_DATA : K_STASH_WDATA)) begin
        if (queue_dat[i].beat == 0)
          first = queue_dat[i];
        else
          second = queue_dat[i];
      end
    stray_setup(first != null && second != null && first.t_ready > now, "the expected beats are not waiting to be sent");
    if (first == null || second == null) begin
      force_answer = -1;
      return;
    end

    if (stale) begin
      opcode = snoop_data ? DAT_NON_COPY_BACK_WR_DATA : DAT_COPY_BACK_WR_DATA;
      txnid = t.index;
    end else begin
      opcode = snoop_data ? DAT_SNP_RESP_DATA : DAT_NON_COPY_BACK_WR_DATA;
      txnid = t.index | (snoop_data ? 8'h80 : 8'h40);
    end

    stray = stray_flit(opcode, txnid, source, beat);
    if (slot == 0) begin
      stray.t_ready = first.t_ready + 1;
      second.t_ready = first.t_ready + 2;
      place = 0;
      foreach (queue_dat[i])
        if (queue_dat[i] == second)
          place = i;
      queue_dat.insert(place, stray);
      order = '{first, stray, second};
    end else begin
      second.t_ready = first.t_ready + 1;
      stray.t_ready = first.t_ready + 2;
      queue_dat.push_back(stray);
      order = '{first, second, stray};
    end
    if (snoop_data)
      own_line(DAT_COMP_DATA, t.txnid, t.source, first.value);
    else
      own_line(DAT_STASH_DATA, 8'h80 | t.index, t.target, t.value);

    // the three flits at the port in consecutive cycles
    edges = '{-1, -1, -1};
    start_edge = now;
    while ((edges[0] < 0 || edges[1] < 0 || edges[2] < 0) && now - start_edge < 100) begin
      @(posedge clk);
      for (int k = 0; k < 3; k++)
        if (mesh_rxdat_flitv && mesh_rxdat_flit == order[k].bits)
          edges[k] = now;
    end
    stray_setup(edges[0] >= 0 && edges[1] == edges[0] + 1 && edges[2] == edges[0] + 2,
                $sformatf("flits sampled at edges %0d, %0d and %0d", edges[0], edges[1], edges[2]));
    check_error_log(int'(ERR_PROTOCOL), 0, 0, strays_logged, stray_case);
    wait_done(t, 3000);
    wait_quiet(3000);
    own_lines_left();
    force_answer = -1;
  endtask

  // strays on every free index, then a full table of stashes and a back-invalidation on them
  task automatic stray_on_free_indices();
    logic [3:0] opcodes[3];
    flit_in f;
    flit_in answer;
    txn stashes[$];
    bit used[64];
    int sent;
    longint start_edge;
    opcodes = '{DAT_SNP_RESP_DATA, DAT_COPY_BACK_WR_DATA, DAT_NON_COPY_BACK_WR_DATA};
    wait_quiet(3000);
    stray_case = "strays on every free index";
    sent = 0;
    for (int k = 0; k < 32 + VICTIMS; k++) begin
      if (k >= tt_depth && k < 32)
        continue;
      for (int beat = 0; beat < 2; beat++) begin
        f = stray_flit(opcodes[(k + beat) % 3], k | (((k + beat) % 4) << 6), (k * 5 + beat) % CLUSTERS, beat);
        f.t_ready = now + 2 * sent;
        queue_dat.push_back(f);
        sent++;
      end
    end

    start_edge = now;
    while (queue_dat.size() != 0 && now - start_edge < 4 * sent + 100)
      tick(1);
    stray_setup(queue_dat.size() == 0, "the strays were not all sent");
    check_error_log(int'(ERR_PROTOCOL), 0, 0, strays_logged, stray_case);

    stray_case = "stashes in every request entry after strays on their indices";
    held_offer_cluster = 30;
    accept_percent = 50;
    for (int i = 0; i < tt_depth; i++) begin
      stashes.push_back(request(i % 30, REQ_WRITE_UNIQUE_FULL_STASH, make_line(i % 4, 120 + i / 4, home_id, stray_tag), 30));
      stray_tag++;
    end
    wait_quiet_offers(tt_depth);
    for (int k = 0; k < 64; k++)
      used[k] = 1'b0;
    foreach (stashes[i])
      if (stashes[i].index >= 0 && stashes[i].index < 64)
        used[stashes[i].index] = 1'b1;
    for (int k = 0; k < tt_depth; k++)
      stray_setup(used[k], $sformatf("no stash in request entry %0d", k));
    foreach (stashes[i]) begin
      answer = null;
      foreach (queue_rsp[j])
        if (queue_rsp[j].owner == stashes[i] && queue_rsp[j].t_ready == HELD)
          answer = queue_rsp[j];
      if (answer == null)
        stray_setup(1'b0, $sformatf("no answer held for %s", describe(stashes[i])));
      else if (answer.kind == K_STASH_ACCEPT)
        own_line(DAT_STASH_DATA, 8'h80 | stashes[i].index, 30, stashes[i].value);
      else
        own_line(DAT_MEM_WR_DATA, stashes[i].index, MEMORY_ID, stashes[i].value);
    end

    release_answers();
    wait_quiet(6000);
    own_lines_left();
    accept_percent = 70;

    stray_on_victim(3, 170, -1);
    check_error_log(int'(ERR_PROTOCOL), 0, 0, strays_logged, "no further kind-4 event from the transactions");
  endtask

  task automatic stray_dat_cases();
    logic [15:0] first;
    check_error_log(0, 0, 0, 0, "before the stray flits");
    for (int i = 0; i < 8; i++) begin
      starve_line[i] = make_line(i % 4, 60 + i / 4, home_id, 6900 + i);
      starve_holder[i] = 20 + i;
      obtain(starve_holder[i], starve_line[i], CS_UD);
    end
    wait_quiet(3000);

    // a line waiting in the line buffer
    for (int beat = 0; beat < 2; beat++) begin
      stray_on_stash(1'b1, beat);
      stray_on_stash(1'b0, beat);
      stray_on_read(REQ_READ_UNIQUE, beat);
      stray_on_read(REQ_READ_SHARED, beat);
      stray_on_memory_write(beat);
      stray_on_write_back(beat);
      stray_on_victim(1 + beat, 150 + beat, beat);
    end
    ring_read(8'h07, first);
    if (first != 16'hC000)
      fail($sformatf("ERR_FIRST %h after stray DAT flits, expected kind 4 with bank 0 and set 0", first));

    // back to back with an expected line's beats
    for (int snoop_data = 0; snoop_data < 2; snoop_data++)
      for (int slot = 0; slot < 2; slot++)
        for (int beat = 0; beat < 2; beat++)
          stray_between_beats(snoop_data[0], slot, beat);

    stray_on_free_indices();
  endtask

  task automatic test_stray_dat();
    partner_defaults();
    bring_up(1'b0);
    stray_dat_cases();
  endtask

  // the CompAck of a request entry's line, held back in the partner's queue
  function automatic flit_in queued_ack(txn t);
    foreach (queue_rsp[i])
      if (queue_rsp[i].kind == K_COMP_ACK && queue_rsp[i].owner == t)
        return queue_rsp[i];
    return null;
  endfunction

  // Cluster 9 reads line A from memory and holds its CompAck, so that A waits in the
  // CompAck tracker, or in the table when 16 more reads of cluster 9 fill the tracker. It
  // then reads line B with the same TxnID, and B is served from cluster 14's dirty copy
  // with its MemWriteAck held, so that B stays in the table. A ReadUnique of each line
  // follows, and the CompAck of A and then that of B arrive 3, 2 and 1 cycles apart.
  task automatic ordering_ack_same_txnid();
    line_t first_line;
    line_t second_line;
    txn fillers[$];
    txn first;
    txn second;
    txn first_next;
    txn second_next;
    flit_in first_ack;
    flit_in second_ack;
    flit_in held_ack;
    longint start_edge;
    int reader;
    int holder;
    string where;
    reader = 9;
    holder = 14;
    for (int full = 0; full < 2; full++)
      for (int spacing = 3; spacing >= 1; spacing--) begin
        where = full ? "in the table with the tracker full" : "in the CompAck tracker";
        first_line = make_line(0, 140 + 4 * full + spacing, home_id, 3200 + 4 * full + spacing);
        second_line = make_line(1, 140 + 4 * full + spacing, home_id, 3210 + 4 * full + spacing);
        obtain(holder, second_line, CS_UD);
        wait_quiet(2000);
        clear_error_log();

        // A held, B in the table
        slow_ack_cluster = reader;
        slow_ack_delay = 100000;
        fillers.delete();
        for (int i = 0; i < COMPACK_ENTRIES * full; i++)
          fillers.push_back(request(reader, REQ_READ_SHARED, make_line(i % 4, 150 + i, home_id, 3240 + 16 * spacing + i), 0));
        foreach (fillers[i])
          wait_txn_done(fillers[i], 2000);
        first = request(reader, REQ_READ_SHARED, first_line, 0);
        wait_txn_done(first, 2000);
        held_write_valid = 1'b1;
        held_write_line = second_line;
        held_write_delay = 300;
        second = issue_reusing(reader, REQ_READ_SHARED, second_line, first, now);
        start_edge = now;
        while (second.compdata_beats < 2 && now - start_edge < 2000)
          tick(1);
        first_next = request(outsider(first_line, 20), REQ_READ_UNIQUE, first_line, 0);
        second_next = request(outsider(second_line, 24), REQ_READ_UNIQUE, second_line, 0);
        tick(4);
        slow_ack_cluster = -1;

        // the two CompAcks, spacing cycles apart
        first_ack = queued_ack(first);
        second_ack = queued_ack(second);
        if (first_ack == null || second_ack == null || !second.answer_data || second.memwrite_acked) begin
          fail($sformatf("CompAck spacing %0d, A %s, not set up: CompAcks queued %0d %0d, B served from the snoop %0d, B's MemWriteAck in %0d",
                         spacing, where, first_ack != null, second_ack != null, second.answer_data, second.memwrite_acked));
          return;
        end
        first_ack.t_ready = now + 2;
        second_ack.t_ready = now + 2 + spacing;
        start_edge = now;
        while (!second.ack_seen && now - start_edge < 200)
          tick(1);
        if (!first.ack_seen || !second.ack_seen || second.t_ack != first.t_ack + spacing || second.memwrite_acked)
          fail($sformatf("CompAck spacing %0d, A %s, not set up: CompAcks sampled at edges %0d and %0d, B's MemWriteAck in %0d",
                         spacing, where, first.t_ack, second.t_ack, second.memwrite_acked));

        // the first CompAck frees A at once, and the second is kept by B until its MemWriteAck
        start_edge = now;
        while (!(first_next.finished && second_next.finished) && now - start_edge < 1500)
          tick(1);
        if (!first_next.finished)
          fail($sformatf("%s never completed: the CompAck at edge %0d, the first of two with one SrcID and TxnID, must free line A %s (Interface, Ordering on one address)",
                         describe(first_next), first.t_ack, where));
        if (!second_next.finished)
          fail($sformatf("%s never completed: the CompAck at edge %0d, which follows one with the same SrcID and TxnID at edge %0d for line A %s, must be kept by the ReadShared that waits for its MemWriteAck (Interface, Flows)",
                         describe(second_next), second.t_ack, first.t_ack, where));
        foreach (fillers[i]) begin
          held_ack = queued_ack(fillers[i]);
          if (held_ack != null)
            held_ack.t_ready = now;
        end
        wait_quiet(4000);
        check_error_log(0, 0, 0, 0, $sformatf("CompAcks with one SrcID and TxnID at spacing %0d, for line A %s and a ReadShared in the table",
                                              spacing, where));
      end
  endtask

  // A CompAck that two lines or entries expect, with one SrcID and TxnID, goes to the older
  // of them (Interface, Ordering on one address). In each case cluster R reads line A, and
  // once A's data is in, reuses A's TxnID for a read of line B before it sends A's CompAck.
  function automatic bit data_received(txn t);
    return t.ack_seen || queued_ack(t) != null;
  endfunction

  task automatic wait_data(input txn t, input int limit);
    longint start_edge;
    start_edge = now;
    while (!data_received(t) && now - start_edge <= limit)
      tick(1);
  endtask

  task automatic send_held_ack(input txn t, input int limit);
    flit_in ack;
    longint start_edge;
    ack = queued_ack(t);
    if (ack != null)
      ack.t_ready = now;
    start_edge = now;
    while (!t.ack_seen && now - start_edge <= limit)
      tick(1);
  endtask

  // A's CompAck has been sampled, and B's is still held. A ReadUnique of each line follows
  // from other clusters. A's must complete while B's CompAck is held, within hold + 500
  // cycles, and B's may snoop only after B's CompAck, which is held for at least watch
  // cycles (100 unless given) after B's ReadUnique and until B's data is in.
  task automatic ack_age_verdict(input txn first, input txn second, input int hold, input string what,
                                 input int watch = 100);
    txn first_next;
    txn second_next;
    longint start_edge;
    bit early;
    first_next = request(outsider(first.line, 20), REQ_READ_UNIQUE, first.line, 0);
    second_next = request(outsider(second.line, 24), REQ_READ_UNIQUE, second.line, 0);
    start_edge = now;
    early = 1'b0;
    while ((!first_next.done || now - start_edge < watch) && now - start_edge < hold + 500) begin
      tick(1);
      if (!early && second_next.t_snoop >= 0 && !second.ack_seen) begin
        early = 1'b1;
        fail($sformatf("%s: %s snooped clusters %h at edge %0d while cluster %0d still owed its CompAck for line %h; the CompAck (%0d, %0d) at edge %0d was line %h's, the older (Interface, Ordering on one address)",
                       what, describe(second_next), second_next.snooped, second_next.t_snoop, second.source, second.line,
                       first.source, first.txnid, first.t_ack, first.line));
      end
    end
    if (!first_next.done)
      fail($sformatf("%s: %s not complete %0d cycles after the CompAck (%0d, %0d) at edge %0d, with cluster %0d's CompAck for line %h still held; that CompAck was line %h's, the older, and must free it (Interface, Ordering on one address)",
                     what, describe(first_next), now - start_edge, first.source, first.txnid, first.t_ack, second.source,
                     second.line, first.line));

    // B's CompAck once B's data is in
    wait_data(second, 2000);
    if (!data_received(second))
      fail($sformatf("%s: %s has no data 2000 cycles after its completion", what, describe(second)));
    send_held_ack(second, 200);
    wait_done(second_next, 3000);
    wait_done(first_next, 3000);
    note($sformatf("%s: A acknowledged at edge %0d, its ReadUnique done at %0d; B acknowledged at %0d, its ReadUnique snooped at %0d",
                   what, first.t_ack, first_next.t_done, second.t_ack, second_next.t_snoop));
    if (!early && second_next.t_snoop >= 0 && second.ack_seen && second_next.t_snoop <= second.t_ack)
      fail($sformatf("%s: %s snooped clusters %h at edge %0d, before cluster %0d's CompAck for line %h at edge %0d (Interface, Ordering on one address)",
                     what, describe(second_next), second_next.snooped, second_next.t_snoop, second.source, second.line,
                     second.t_ack));
  endtask

  task automatic ack_age_settle(input int reader, input int other, input string what);
    slow_ack_cluster = -1;
    slow_snoop_cluster = -1;
    held_write_valid = 1'b0;
    release_held(reader);
    if (other >= 0)
      release_held(other);
    wait_quiet(4000);
    check_error_log(0, 0, 0, 0, what);
  endtask

  // Cluster 12 reads line L0 from memory and holds its CompAck, so that L0 is the first
  // line in the CompAck tracker. Cluster 11 reads A with TxnID 62 and holds its CompAck.
  // Once cluster 12's CompAck has freed L0, cluster 11 reuses TxnID 62 for B. Both reads
  // miss, so A and B wait in the tracker, B in the line that L0 left.
  task automatic ordering_ack_age_tracker();
    line_t lead_line;
    line_t first_line;
    line_t second_line;
    txn lead;
    txn first;
    txn second;
    string what;
    what = "CompAck (11, 62) for two tracker lines";
    lead_line = make_line(0, 170, home_id, 3400);
    first_line = make_line(1, 171, home_id, 3401);
    second_line = make_line(2, 172, home_id, 3402);
    wait_quiet(3000);
    clear_error_log();

    // L0, then A
    slow_ack_cluster = 12;
    slow_ack_delay = 100000;
    lead = request(12, REQ_READ_SHARED, lead_line, 0);
    wait_data(lead, 2000);
    slow_ack_cluster = 11;
    first = issue_txnid(11, REQ_READ_SHARED, first_line, 0, 62, now);
    if (first == null) begin
      ack_age_settle(12, -1, what);
      return;
    end
    wait_data(first, 2000);

    // L0 freed, then B with TxnID 62
    send_held_ack(lead, 200);
    second = issue_reusing(11, REQ_READ_SHARED, second_line, first, now);
    if (second == null) begin
      ack_age_settle(11, 12, what);
      return;
    end
    wait_txn_done(second, 2000);

    // one CompAck (11, 62), for A
    send_held_ack(first, 200);
    if (!lead.ack_seen || !first.ack_seen || second.ack_seen || !second.done || first.t_req <= lead.t_done
        || second.t_req <= lead.t_ack || first.t_ack <= second.t_done || first.snooped != 0 || second.snooped != 0) begin
      fail($sformatf("%s not set up: L0 done at edge %0d and acknowledged at %0d, A sampled at %0d and acknowledged at %0d, B sampled at %0d and done at %0d (%0d), B acknowledged %0d, A and B snooped %h %h",
                     what, lead.t_done, lead.t_ack, first.t_req, first.t_ack, second.t_req, second.t_done, second.done,
                     second.ack_seen, first.snooped, second.snooped));
      ack_age_settle(11, 12, what);
      return;
    end
    ack_age_verdict(first, second, 0, what);
    ack_age_settle(11, 12, what);
  endtask

  // Cluster 16 reads A, which cluster 17 holds dirty, so that A is served from the snoop,
  // and memory holds A's MemWriteAck, so that A stays in the table. Once A's CompData is in,
  // cluster 16 reuses its TxnID for B, which misses and waits in the CompAck tracker. A's
  // CompAck then comes before its MemWriteAck.
  task automatic ordering_ack_age_write_ack();
    line_t first_line;
    line_t second_line;
    txn first;
    txn second;
    string what;
    what = "CompAck for a ReadShared that waits for its MemWriteAck and a younger tracker line";
    first_line = make_line(3, 173, home_id, 3403);
    second_line = make_line(0, 174, home_id, 3404);
    obtain(17, first_line, CS_UD);
    wait_quiet(3000);
    clear_error_log();

    // A served from the snoop, its MemWriteAck held
    slow_ack_cluster = 16;
    slow_ack_delay = 100000;
    held_write_valid = 1'b1;
    held_write_line = first_line;
    held_write_delay = 600;
    first = request(16, REQ_READ_SHARED, first_line, 0);
    wait_data(first, 2000);

    // B with the same TxnID, into the tracker
    second = issue_reusing(16, REQ_READ_SHARED, second_line, first, now);
    if (second == null) begin
      ack_age_settle(16, -1, what);
      return;
    end
    wait_txn_done(second, 2000);

    // one CompAck, for A
    send_held_ack(first, 200);
    if (!first.answer_data || first.compdata_beats != 2 || first.memwrite_acked || !first.ack_seen || second.ack_seen
        || !second.done || first.t_ack <= second.t_done || second.snooped != 0) begin
      fail($sformatf("%s not set up: A served from the snoop %0d with %0d CompData beats, A's MemWriteAck in %0d, A acknowledged at edge %0d, B done at %0d (%0d) and acknowledged %0d, B snooped %h",
                     what, first.answer_data, first.compdata_beats, first.memwrite_acked, first.t_ack, second.t_done,
                     second.done, second.ack_seen, second.snooped));
      ack_age_settle(16, -1, what);
      return;
    end
    ack_age_verdict(first, second, held_write_delay, what);
    if (!first.memwrite_acked)
      fail($sformatf("%s not set up: A's MemWriteAck never arrived", what));
    ack_age_settle(16, -1, what);
  endtask

  // Sixteen reads of cluster 19 hold their CompAcks in the tracker, so that A and B, read
  // by cluster 19 with one TxnID, both wait for their CompAcks in the table. A read whose
  // snoop answer is held takes the lowest free request entry while A arrives and leaves
  // before B, so that B may take a lower entry than A. A and B are each held clean by
  // another cluster, so their snoops show their entries.
  task automatic ordering_ack_age_held_entries();
    line_t blocker_line;
    line_t first_line;
    line_t second_line;
    txn fillers[$];
    txn blocker;
    txn first;
    txn second;
    longint start_edge;
    bit ready;
    bit held;
    string what;
    what = "CompAck for two table entries with the tracker full";
    blocker_line = make_line(1, 175, home_id, 3405);
    first_line = make_line(2, 176, home_id, 3406);
    second_line = make_line(3, 177, home_id, 3407);
    obtain(25, blocker_line, CS_UC);
    obtain(26, first_line, CS_UC);
    obtain(27, second_line, CS_UC);
    wait_quiet(3000);
    clear_error_log();

    // the tracker full
    slow_ack_cluster = 19;
    slow_ack_delay = 100000;
    for (int i = 0; i < COMPACK_ENTRIES; i++)
      fillers.push_back(request(19, REQ_READ_SHARED, make_line(i % 4, 180 + i / 4, home_id, 3420 + i), 0));
    foreach (fillers[i])
      wait_txn_done(fillers[i], 2000);

    // the blocker, then A, then B once the blocker has left
    slow_snoop_cluster = 25;
    slow_snoop_delay = 120;
    blocker = request(28, REQ_READ_SHARED, blocker_line, 0);
    start_edge = now;
    while (blocker.t_snoop < 0 && now - start_edge < 200)
      tick(1);
    first = request(19, REQ_READ_SHARED, first_line, 0);
    wait_txn_done(first, 2000);
    wait_data(first, 2000);
    start_edge = now;
    while (!blocker.finished && now - start_edge < 1000)
      tick(1);
    slow_snoop_cluster = -1;
    tick(16);
    second = issue_reusing(19, REQ_READ_SHARED, second_line, first, now);
    if (second == null) begin
      ack_age_settle(19, -1, what);
      return;
    end
    wait_txn_done(second, 2000);
    note($sformatf("%s: blocker in request entry %0d, A in %0d, B in %0d", what, blocker.index, first.index, second.index));

    // one CompAck, for A
    send_held_ack(first, 200);
    held = 1'b1;
    foreach (fillers[i])
      if (!fillers[i].done || fillers[i].ack_seen || fillers[i].t_done >= first.t_done)
        held = 1'b0;
    ready = held && blocker.finished && first.ack_seen && !second.ack_seen && second.done
            && second.t_req > blocker.t_finish && first.t_ack > second.t_done;
    if (!ready) begin
      fail($sformatf("%s not set up: blocker finished %0d at edge %0d, A done at %0d and acknowledged at %0d, B sampled at %0d and done at %0d (%0d), B acknowledged %0d, tracker held full %0d",
                     what, blocker.finished, blocker.t_finish, first.t_done, first.t_ack, second.t_req, second.t_done,
                     second.done, second.ack_seen, held));
      ack_age_settle(19, -1, what);
      return;
    end
    ack_age_verdict(first, second, 0, what);
    ack_age_settle(19, -1, what);
  endtask

  // Sixteen reads of cluster 20 hold their CompAcks in the tracker, and A, read by cluster
  // 20 too, waits for its CompAck in the table. The last and then the first of those reads
  // send their CompAcks, and cluster 20 reuses A's TxnID for B, which misses and moves into
  // a freed tracker line. The two lines are freed in that order so that a design that moves
  // A into a freed line still leaves B the lower one.
  task automatic ordering_ack_age_freed_line();
    line_t first_line;
    line_t second_line;
    txn fillers[$];
    txn first;
    txn second;
    txn last_filler;
    bit ready;
    string what;
    what = "CompAck for a table entry and a younger tracker line with the tracker full";
    first_line = make_line(0, 188, home_id, 3460);
    second_line = make_line(1, 188, home_id, 3461);
    wait_quiet(3000);
    clear_error_log();

    // the tracker full, then A held in the table
    slow_ack_cluster = 20;
    slow_ack_delay = 100000;
    for (int i = 0; i < COMPACK_ENTRIES; i++)
      fillers.push_back(request(20, REQ_READ_SHARED, make_line(i % 4, 184 + i / 4, home_id, 3440 + i), 0));
    foreach (fillers[i])
      wait_txn_done(fillers[i], 2000);
    first = request(20, REQ_READ_SHARED, first_line, 0);
    wait_txn_done(first, 2000);
    wait_data(first, 2000);

    // two tracker lines freed, then B
    last_filler = fillers[COMPACK_ENTRIES - 1];
    send_held_ack(last_filler, 200);
    tick(16);
    send_held_ack(fillers[0], 200);
    second = issue_reusing(20, REQ_READ_SHARED, second_line, first, now);
    if (second == null) begin
      ack_age_settle(20, -1, what);
      return;
    end
    wait_txn_done(second, 2000);

    // one CompAck, for A
    send_held_ack(first, 200);
    ready = fillers[0].ack_seen && last_filler.ack_seen && first.t_done < last_filler.t_ack && first.ack_seen
            && !second.ack_seen && second.done && second.t_req > fillers[0].t_ack && first.t_ack > second.t_done
            && second.snooped == 0;
    foreach (fillers[i])
      if (!fillers[i].done || fillers[i].t_done >= first.t_done || (i > 0 && i < COMPACK_ENTRIES - 1 && fillers[i].ack_seen))
        ready = 1'b0;
    if (!ready) begin
      fail($sformatf("%s not set up: A done at edge %0d and acknowledged at %0d, filler CompAcks at %0d and %0d, B sampled at %0d and done at %0d (%0d), B acknowledged %0d, B snooped %h",
                     what, first.t_done, first.t_ack, last_filler.t_ack, fillers[0].t_ack, second.t_req, second.t_done,
                     second.done, second.ack_seen, second.snooped));
      ack_age_settle(20, -1, what);
      return;
    end
    ack_age_verdict(first, second, 0, what);
    ack_age_settle(20, -1, what);
  endtask

  // The sweeps' lines go to the four banks in turn, over sets 0 to 15 and 32 to 59, which
  // the rest of the run leaves alone, so that no set fills and no back-invalidation is drawn.
  function automatic line_t sweep_line(int tag_base, int n);
    int set;
    set = (n / BANKS) % 44;
    if (set >= 16)
      set += 16;
    return make_line(n % BANKS, set, home_id, tag_base + n);
  endfunction

  // The REQ credits that the partner holds show how many requests still have an entry.
  task automatic wait_credits(input int credits, input int limit);
    longint start_edge;
    start_edge = now;
    while (held[0] != credits && now - start_edge <= limit)
      tick(1);
  endtask

  task automatic send_held_acks(input txn reads[$], input int limit);
    flit_in ack;
    longint start_edge;
    bit all_seen;
    foreach (reads[i]) begin
      ack = queued_ack(reads[i]);
      if (ack != null)
        ack.t_ready = now;
    end
    start_edge = now;
    do begin
      tick(1);
      all_seen = 1'b1;
      foreach (reads[i])
        if (!reads[i].ack_seen)
          all_seen = 1'b0;
    end while (!all_seen && now - start_edge <= limit);
  endtask

  // Cluster 29 fills the CompAck tracker with 16 reads whose CompAcks it holds. For each
  // request entry in turn it then holds the entries below with more such reads and reads
  // A, which cluster 30 holds dirty, so that A's snoop shows A's entry. A is served from
  // the snoop, and memory holds its MemWriteAck. The holders' CompAcks and that of one
  // tracker line follow, and cluster 29 reuses A's TxnID for B, which misses and moves
  // into the freed line. A's CompAck then comes before its MemWriteAck.
  task automatic ordering_ack_age_entries();
    line_t first_lines[$];
    txn owners[$];
    txn fillers[$];
    txn holders[$];
    txn first;
    txn second;
    int reader;
    int owner;
    int count;
    int spare;
    int below;
    bit holders_in;
    bit second_moved;
    bit ready;
    string what;
    reader = 29;
    owner = 30;
    count = 0;
    wait_quiet(3000);

    // A's lines, dirty in cluster 30
    for (int entry = 0; entry < tt_depth; entry++) begin
      first_lines.push_back(sweep_line(20000, count++));
      owners.push_back(request(owner, REQ_READ_UNIQUE, first_lines[entry], 0));
    end
    foreach (owners[i]) begin
      wait_done(owners[i], 3000);
      void'(cluster_write(owner, first_lines[i]));
    end
    clear_error_log();

    // the tracker full
    slow_ack_cluster = reader;
    slow_ack_delay = 100000;
    for (int i = 0; i < COMPACK_ENTRIES; i++)
      fillers.push_back(request(reader, REQ_READ_SHARED, sweep_line(20000, count++), 0));
    foreach (fillers[i])
      wait_data(fillers[i], 2000);
    wait_credits(tt_depth, 100);

    for (int entry = 0; entry < tt_depth; entry++) begin
      what = $sformatf("CompAck for a read in request entry %0d and a younger tracker line", entry);

      // the entries below held, then A
      holders.delete();
      for (int i = 0; i < entry; i++)
        holders.push_back(request(reader, REQ_READ_SHARED, sweep_line(20000, count++), 0));
      held_write_valid = 1'b1;
      held_write_line = first_lines[entry];
      held_write_delay = 100;
      first = request(reader, REQ_READ_SHARED, first_lines[entry], 0);
      wait_data(first, 2000);
      foreach (holders[i])
        wait_data(holders[i], 2000);
      below = tt_depth - 1 - held[0];
      holders_in = below == entry;

      // the holders and one tracker line freed, then B
      send_held_acks(holders, 200);
      spare = entry % COMPACK_ENTRIES;
      send_held_ack(fillers[spare], 200);
      second = issue_reusing(reader, REQ_READ_SHARED, sweep_line(20000, count++), first, now);
      if (second == null) begin
        ack_age_settle(reader, -1, what);
        return;
      end
      wait_txn_done(second, 2000);
      wait_credits(tt_depth - 1, 40);
      second_moved = held[0] == tt_depth - 1;

      // one CompAck, for A
      send_held_ack(first, 200);
      note($sformatf("%s: A in request entry %0d, %0d other entries held at A's data", what, first.index, below));
      ready = first.index == entry && holders_in && first.answer_data && first.compdata_beats == 2
              && first.ack_seen && !first.memwrite_acked && fillers[spare].ack_seen && second.done
              && !second.ack_seen && second_moved && second.snooped == 0 && first.t_ack > second.t_done
              && second.t_req > fillers[spare].t_ack;
      foreach (holders[i])
        if (!holders[i].ack_seen || holders[i].t_req >= first.t_req || holders[i].t_ack >= fillers[spare].t_ack)
          ready = 1'b0;
      foreach (fillers[i])
        if (i != spare && fillers[i].ack_seen)
          ready = 1'b0;
      if (!ready) begin
        fail($sformatf("%s not set up: A in request entry %0d, other entries held %0d, A served from the snoop %0d with %0d CompData beats, A acknowledged at edge %0d, A's MemWriteAck in %0d, tracker line freed at %0d, B sampled at %0d and done at %0d (%0d), B out of the table %0d, B acknowledged %0d, B snooped %h",
                       what, first.index, below, first.answer_data, first.compdata_beats, first.t_ack,
                       first.memwrite_acked, fillers[spare].t_ack, second.t_req, second.t_done, second.done,
                       second_moved, second.ack_seen, second.snooped));
        ack_age_settle(reader, -1, what);
        return;
      end
      ack_age_verdict(first, second, held_write_delay, what, 50);
      if (!first.memwrite_acked)
        fail($sformatf("%s not set up: A's MemWriteAck never arrived", what));

      // a new read in the line that B left
      fillers[spare] = request(reader, REQ_READ_SHARED, sweep_line(20000, count++), 0);
      wait_data(fillers[spare], 2000);
      wait_credits(tt_depth, 100);
    end
    ack_age_settle(reader, -1, "CompAck sweep over the request entries");
  endtask

  // Cluster 31 keeps reads whose CompAcks it holds in the lowest lines of the CompAck
  // tracker, one more in each round. A, a read of cluster 31 that misses, moves into the
  // next line. One of the reads below sends its CompAck, and cluster 31 reuses A's TxnID
  // for B, which misses and moves into the line that was freed, below A's. The ports do
  // not show tracker lines, so the rounds rest on a moving line taking the lowest free
  // one. Each round checks from the REQ credits that the held reads, A and B have left
  // the table.
  task automatic ordering_ack_age_lines();
    txn fillers[$];
    txn freed;
    txn first;
    txn second;
    longint first_left;
    int reader;
    int count;
    bit fillers_in;
    bit first_moved;
    bit second_moved;
    bit ready;
    string second_after;
    string what;
    reader = 31;
    count = 0;
    wait_quiet(3000);
    clear_error_log();
    slow_ack_cluster = reader;
    slow_ack_delay = 100000;

    for (int line = 0; line < COMPACK_ENTRIES; line++) begin
      what = $sformatf("CompAck for a read in tracker line %0d and a younger line", line);

      // the lines below held
      while (fillers.size() < line)
        fillers.push_back(request(reader, REQ_READ_SHARED, sweep_line(24000, count++), 0));
      foreach (fillers[i])
        wait_data(fillers[i], 2000);
      wait_credits(tt_depth, 100);
      fillers_in = held[0] == tt_depth;

      // A, then a line below freed, then B
      first = request(reader, REQ_READ_SHARED, sweep_line(24000, count++), 0);
      wait_data(first, 2000);
      wait_credits(tt_depth, 100);
      first_moved = held[0] == tt_depth;
      first_left = now;
      freed = null;
      if (line > 0) begin
        freed = fillers.pop_front();
        send_held_ack(freed, 200);
      end
      second = issue_reusing(reader, REQ_READ_SHARED, sweep_line(24000, count++), first, now);
      if (second == null) begin
        ack_age_settle(reader, -1, what);
        return;
      end
      wait_txn_done(second, 2000);
      wait_credits(tt_depth, 40);
      second_moved = held[0] == tt_depth;

      // one CompAck, for A
      send_held_ack(first, 200);
      second_after = (freed == null) ? "after it" : "after one of them was freed";
      note($sformatf("%s: A left the table with %0d tracker lines held, B %s", what, line, second_after));
      ready = fillers_in && first_moved && first.done && first.ack_seen && first.snooped == 0
              && second.done && !second.ack_seen && second_moved && second.snooped == 0
              && first.t_ack > second.t_done;
      if (freed != null)
        if (!freed.ack_seen || freed.t_ack <= first_left || second.t_req <= freed.t_ack)
          ready = 1'b0;
      foreach (fillers[i])
        if (!fillers[i].done || fillers[i].ack_seen || fillers[i].t_done >= first.t_req)
          ready = 1'b0;
      if (!ready) begin
        fail($sformatf("%s not set up: lines below held %0d, A done at edge %0d and out of the table %0d by %0d, line below freed at %0d, B sampled at %0d and done at %0d (%0d), B out of the table %0d, B acknowledged %0d, A and B snooped %h %h",
                       what, fillers_in, first.t_done, first_moved, first_left, freed == null ? -1 : freed.t_ack, second.t_req,
                       second.t_done, second.done, second_moved, second.ack_seen, first.snooped, second.snooped));
        ack_age_settle(reader, -1, what);
        return;
      end
      ack_age_verdict(first, second, 0, what, 50);
    end
    ack_age_settle(reader, -1, "CompAck sweep over the tracker lines");
  endtask

  // +ack_age_case=N runs case N alone, so that each can be seen to fail before the
  // six-error stop
  task automatic ordering_ack_age();
    int only;
    only = 0;
    void'($value$plusargs("ack_age_case=%d", only));
    if (only == 0 || only == 1)
      ordering_ack_age_tracker();
    if (only == 0 || only == 2)
      ordering_ack_age_write_ack();
    if (only == 0 || only == 3)
      ordering_ack_age_held_entries();
    if (only == 0 || only == 4)
      ordering_ack_age_freed_line();
    if (only == 0 || only == 5)
      ordering_ack_age_entries();
    if (only == 0 || only == 6)
      ordering_ack_age_lines();
  endtask

  // Two stashes to cluster 9 in turn, the second once the first's StashData has left and
  // while its CompAck is still due. A read whose CompAck is held fills the first tracker
  // slot while the first stash moves in and leaves before the second, so that the second
  // can take the lower slot. Cluster 9 answers each StashData 400 cycles late, and a read
  // of each stash's line follows the second stash's REQ flit.
  task automatic stash_ack_reused_index();
    line_t held_line;
    line_t first_line;
    line_t second_line;
    txn reader;
    txn first;
    txn second;
    txn first_next;
    txn second_next;
    flit_in held_ack;
    longint start_edge;
    int target;
    target = 9;
    held_line = make_line(0, 44, home_id, 1100);
    first_line = make_line(1, 45, home_id, 1101);
    second_line = make_line(2, 46, home_id, 1102);
    wait_quiet(3000);

    // a line held in the first tracker slot
    slow_ack_cluster = 2;
    slow_ack_delay = 100000;
    reader = request(2, REQ_READ_SHARED, held_line, 0);
    wait_txn_done(reader, 2000);
    start_edge = now;
    held_ack = queued_ack(reader);
    while (held_ack == null && now - start_edge < 200) begin
      tick(1);
      held_ack = queued_ack(reader);
    end
    if (held_ack == null) begin
      fail("stash CompAck case not set up: the held read's CompAck never queued");
      return;
    end

    // the first stash, then the slot freed, then the second stash
    force_answer = 1;
    slow_ack_cluster = target;
    slow_ack_delay = 400;
    first = request(4, REQ_WRITE_UNIQUE_FULL_STASH, first_line, target);
    wait_txn_done(first, 2000);
    held_ack.t_ready = now;
    start_edge = now;
    while (!reader.ack_seen && now - start_edge < 200)
      tick(1);
    tick(60);
    second = request(5, REQ_WRITE_UNIQUE_FULL_STASH, second_line, target);
    wait_sampled(second);
    if (!first.accepted || !reader.ack_seen || first.ack_seen)
      fail($sformatf("stash CompAck case not set up: first stash accepted %0d, held read acknowledged %0d, first stash acknowledged %0d at the second stash's REQ flit",
                     first.accepted, reader.ack_seen, first.ack_seen));

    // a read of each line, which may snoop the target only after its own CompAck
    first_next = request(11, REQ_READ_SHARED, first_line, 0);
    second_next = request(12, REQ_READ_SHARED, second_line, 0);
    wait_txn_done(second, 2000);
    if (!second.accepted)
      fail("stash CompAck case not set up: the second stash was declined");
    note($sformatf("stashes to cluster %0d in request entries %0d and %0d", target, first.index, second.index));
    wait_done(first_next, 3000);
    wait_done(second_next, 3000);
    if (first_next.t_snoop < 0 || second_next.t_snoop < 0 || !second.ack_seen)
      fail($sformatf("stash CompAck case not set up: reads snooped at edges %0d and %0d, second stash acknowledged %0d",
                     first_next.t_snoop, second_next.t_snoop, second.ack_seen));
    else if (first_next.t_snoop > second.t_ack)
      fail($sformatf("%s snooped cluster %0d at edge %0d, after the CompAck of the later stash at edge %0d: the CompAck of the first StashData at edge %0d must free its line (Interface, Ordering on one address)",
                     describe(first_next), target, first_next.t_snoop, second.t_ack, first.t_ack));
    if (second_next.t_snoop >= 0 && second.ack_seen && second_next.t_snoop <= second.t_ack)
      fail($sformatf("%s snooped cluster %0d at edge %0d, before its CompAck for the stash at edge %0d (Interface, Ordering on one address)",
                     describe(second_next), target, second_next.t_snoop, second.t_ack));
    slow_ack_cluster = -1;
    force_answer = -1;
    wait_quiet(3000);
  endtask

  // Every request entry holds a stash whose StashOffer answer is held, so the mesh holds no
  // REQ credit, and a ReadShared is sent without one.
  task automatic req_beyond_credits();
    txn stashes[$];
    logic [127:0] flit;
    logic [15:0] first;
    line_t line;
    longint start_edge;
    wait_quiet(4000);
    clear_error_log();
    held_offer_cluster = 30;
    for (int i = 0; i < tt_depth; i++)
      stashes.push_back(request(i % 30, REQ_WRITE_UNIQUE_FULL_STASH, make_line(i % 4, 8'hD0 + i / 4, home_id, 7900 + i), 30));
    wait_quiet_offers(tt_depth);
    tick(20);
    if (held[0] != 0 || requests_in_node != tt_depth)
      fail($sformatf("REQ beyond the credits not set up: the mesh holds %0d REQ credits with %0d requests in the node",
                     held[0], requests_in_node));

    // the flit goes straight to the port, between the partner's steps
    line = make_line(2, 8'hDA, home_id, 7950);
    flit = '0;
    flit[3:0] = REQ_READ_SHARED;
    flit[11:4] = 8'd5;
    flit[17:12] = 6'd7;
    flit[65:18] = {line, 6'd0};
    @(negedge clk);
    #0.1;
    mesh_rxreq_flitv = 1'b1;
    mesh_rxreq_flit = flit;
    check_error_log(int'(ERR_PROTOCOL), 2, 8'hDA, 1, "a REQ flit beyond the credits given (Interface, Concurrent events)");
    ring_read(8'h07, first);
    if (first[11:10] != 2'd2 || first[7:0] != 8'hDA)
      fail($sformatf("a REQ flit beyond the credits given: ERR_FIRST %h, expected bank 2 and set DA (Interface, Register ring)", first));

    // the stashes complete, and every REQ credit comes back
    release_answers();
    foreach (stashes[i])
      wait_done(stashes[i], 3000);
    start_edge = now;
    while ((held[0] != tt_depth || held[1] != IN_CREDITS || held[2] != IN_CREDITS) && now - start_edge < 200)
      tick(1);
    idle_credit_check("a REQ flit beyond the credits dropped, and every request entry free since");
    if (held[0] == tt_depth)
      wait_quiet(4000);
    clear_error_log();
  endtask

  // CTRL written with bit 1, bit 2 and bits 0 to 2 during a core reset that goes on for
  // another 20 ring_clk cycles. With bit 2 a stray CompAck goes at the first RSP credit
  // after the reset, which the dropped clear must leave in the log.
  task automatic reset_core_ctrl_write();
    logic [15:0] values[3];
    logic [15:0] status;
    logic [15:0] first;
    logic [15:0] count;
    flit_in stray;
    values = '{16'h0002, 16'h0004, 16'h0007};
    fall_allowed = 1'b1;
    for (int k = 0; k < 3; k++) begin
      wait_quiet(4000);
      #0.37;
      rst_n = 1'b0;
      @(negedge clk);
      pm_flush_done = 1'b0;
      tick(24);
      ring_write(8'h02, values[k]);
      ring_pause(20);
      if (values[k][2]) begin
        stray = new();
        stray.kind = K_RAW;
        stray.bits = '0;
        stray.bits[3:0] = RSP_COMP_ACK;
        stray.bits[11:4] = 8'd99;
        stray.bits[17:12] = 6'd7;
        stray.t_ready = now;
        queue_rsp.push_back(stray);
      end
      @(posedge clk);
      #0.21;
      rst_n = 1'b1;

      // the broadcast request of bit 0 holds the node in broadcast mode after the power-up
      if (values[k][0]) begin
        @(negedge clk);
        #0.1;
        broadcast_until = NEVER;
        power_up_broadcast = 1'b1;
      end
      wait_off_ack(1'b0, 4000, $sformatf("power-up after CTRL %h written in a core reset", values[k]));
      power_up_broadcast = 1'b0;
      ring_pause(20);
      read_status(status);
      if (status[7:4] != 0)
        fail($sformatf("STATUS %h after a core reset in which CTRL was written with %h: a BIST start written while the core was in reset must be neither run nor refused (Interface, Resets)",
                       status, values[k]));
      if (values[k][2]) begin
        ring_read(8'h07, first);
        ring_read(8'h08, count);
        if (count != 1 || !first[15] || first[14:12] != 3'(ERR_PROTOCOL))
          fail($sformatf("ERR_FIRST %h and ERR_COUNT %0d after a stray CompAck that followed a core reset in which CTRL was written with %h, expected its kind-4 event alone: the log clear must be dropped (Interface, Resets)",
                         first, count, values[k]));
      end
      clear_error_log();
      if (values[k][0])
        leave_broadcast(4000);
      else
        finish_flush(4000);
    end
    fall_allowed = 1'b0;
    wait_quiet(4000);
  endtask

  // ring_rst_n asserted 0 to 64 edges after rst_n, and rst_n released two edges after it,
  // so that the ring's reset meets the configuration handshake in each of its phases; the
  // ring is held another 4 ring_clk cycles
  task automatic reset_ring_held_short();
    realtime core_released;
    realtime released;
    fall_allowed = 1'b1;
    home_id = 0;
    for (int delay = 0; delay <= 64; delay++) begin
      wait_quiet(4000);
      @(posedge ring_clk);
      @(negedge clk);
      #0.37;
      rst_n = 1'b0;
      tick(delay);
      #0.29;
      ring_rst_n = 1'b0;
      tick(2);
      #0.21;
      rst_n = 1'b1;
      core_released = $realtime;
      @(negedge clk);
      pm_flush_done = 1'b0;
      repeat (4) @(posedge ring_clk);
      #1.3;
      if (!rx_ack_seen || held[1] == 0 || held[2] == 0)
        fail($sformatf("ring held after the core, delay %0d, not set up: link active %0d, %0d RSP and %0d DAT credits at the ring's release",
                       delay, rx_ack_seen, held[1], held[2]));
      ring_rst_n = 1'b1;
      released = $realtime;
      if (req_credit_first >= 0)
        fail($sformatf("ring_rst_n asserted %0d edges after rst_n and held: a REQ credit at edge %0d, %0.1f ns after the core's release and %0.1f ns before the ring's (Interface, Resets)",
                       delay, req_credit_first, req_credit_first_time - core_released, released - req_credit_first_time));
      while (req_credit_first < 0 && $realtime - released <= 6 * ring_period_ns + period_ns)
        @(posedge clk);
      if (req_credit_first < 0 || req_credit_first_time - released > 6 * ring_period_ns)
        fail($sformatf("ring_rst_n asserted %0d edges after rst_n: no REQ credit within 6 ring_clk cycles of its release (Interface, Resets)",
                       delay));
    end
    wait_off_ack(1'b0, 4000, "power-up after the ring held past the core");
    fall_allowed = 1'b0;
    finish_flush(4000);
    wait_quiet(4000);
  endtask

  // the node's credits on one outbound channel run out: the mesh holds that channel's
  // credits and lowers mesh_txlinkactiveack for a cycle, which clears every credit
  task automatic outbound_credits_zero(input int ch);
    int drops;
    drops = ack_drops;
    out_hold[ch] = 1'b1;
    out_extra[ch] = 0;
    ack_drop_length = 1;
    ack_drop_at = now + 1;
    tick(6);
    if (ack_drops == drops || out_given[ch] != out_used[ch])
      fail($sformatf("the credits of outbound channel %0d were not cleared", ch));
  endtask

  // clusters that hold lines of the stale-pick case, which leaves out the slow cluster, the
  // stash's requester and target, and the clusters that read from outside
  localparam int STALE_SLOW = 27;
  localparam int STALE_TARGET = 19;
  localparam int STALE_WRITER = 31;

  function automatic int stale_holder(int n);
    int c;
    c = n % 26;
    return (c >= STALE_TARGET) ? c + 1 : c;
  endfunction

  // a line of one of the case's sets, shared by the given clusters one after another
  task automatic stale_share(input line_t line, input int first, input int count);
    txn t;
    for (int j = 0; j < count; j++) begin
      t = request(stale_holder(first + j), REQ_READ_SHARED, line, 0);
      wait_done(t, 2000);
    end
  endtask

  // A back-invalidation's last snoop leaves with the last SNP credit, while two other
  // back-invalidations still snoop, so that the fan-out may have picked it again when SNP
  // out stalls. Meanwhile it completes, and its victim entry, the only free one of its
  // bank, is taken by the victim of a line whose stash is past its bank pass and waits for
  // a snoop answer. That back-invalidation must wait behind the stash, and snoop the
  // stash's target only once the stash is complete and its CompAck has arrived (Interface,
  // Ordering on one address). The number of credits before the stall is varied, so that
  // one of them ends the burst with that last snoop.
  task automatic stash_stale_pick();
    line_t x_lines[8];
    line_t line;
    line_t fresh;
    line_t victims[3];
    line_t job_fresh[3];
    line_t held_fresh[3];
    txn t;
    txn stash;
    txn job;
    set_model scratch;
    int job_bank[3];
    int job_set[3];
    int job_entry;
    int x_index;
    int way;
    int w;
    int tag;
    int last_index;
    int met;
    longint start_edge;
    wait_quiet(4000);
    tag = 11000;
    met = 0;
    job_bank = '{0, 1, 2};
    job_set = '{21, 23, 21};
    x_index = 1 * SETS + 20;

    // Set 20 of bank 1 is shared by two clusters a line, set 22 of bank 1 by the slow
    // cluster and one other, and the sets of the three back-invalidations by three
    // clusters a line.
    for (int w = 0; w < WAYS; w++) begin
      x_lines[w] = make_line(1, 20, home_id, tag);
      stale_share(x_lines[w], 2 * w, 2);
      line = make_line(1, 22, home_id, tag + 1);
      stale_share(line, 3 * w + 1, 1);
      t = request(STALE_SLOW, REQ_READ_SHARED, line, 0);
      wait_done(t, 2000);
      for (int j = 0; j < 3; j++)
        stale_share(make_line(job_bank[j], job_set[j], home_id, tag + 2 + j), 3 * w + 5 * j, 3);
      tag += 8;
      wait_quiet(4000);
    end
    if (!set_exact(x_lines[0]))
      fail("stale-pick case not set up: the model does not know set 20 of bank 1");
    scratch = new();
    scratch.plru = sets[x_index].plru;

    for (int credits = 1; credits <= 12; credits++) begin
      // the stash of a line that the slow cluster shares, waiting for that cluster's answer
      way = credits % WAYS;
      line = x_lines[way];
      t = request(STALE_SLOW, REQ_READ_SHARED, line, 0);
      wait_done(t, 2000);
      plru_touch(scratch, way);
      slow_snoop_cluster = STALE_SLOW;
      slow_snoop_delay = 100000;
      force_answer = 1;
      stash = request(STALE_WRITER, REQ_WRITE_UNIQUE_FULL_STASH, line, STALE_TARGET);
      start_edge = now;
      while (!(stash.snooped[STALE_SLOW] && (stash.answered | (32'd1 << STALE_SLOW)) == stash.snooped)
             && now - start_edge < 400)
        tick(1);
      plru_touch(scratch, way);

      // hits on the other ways until the stash's line is the next victim of its set
      while (plru_victim(scratch) != way) begin
        w = plru_victim(scratch);
        t = request(outsider(x_lines[w], 28), REQ_READ_SHARED, x_lines[w], 0);
        wait_done(t, 2000);
        plru_touch(scratch, w);
      end

      // three victim entries of bank 1 held by back-invalidations that wait for the slow cluster
      for (int i = 0; i < 3; i++) begin
        held_fresh[i] = make_line(1, 22, home_id, tag);
        tag++;
        t = request(outsider(held_fresh[i], 28), REQ_READ_SHARED, held_fresh[i], 0);
        wait_done(t, 2000);
      end
      tick(60);

      // no SNP credit, then three back-invalidations in banks 0, 1 and 2, and the read
      // that evicts the stash's line, which waits for a victim entry of bank 1
      outbound_credits_zero(0);
      for (int j = 0; j < 3; j++) begin
        if (!next_victim(job_bank[j] * SETS + job_set[j], victims[j]))
          fail($sformatf("stale-pick case not set up: the model cannot name the victim of bank %0d", job_bank[j]));
        job_fresh[j] = make_line(job_bank[j], job_set[j], home_id, tag);
        tag++;
        void'(issue(28 + j, REQ_READ_SHARED, job_fresh[j], 0, now + 1 + j));
      end
      tick(40);
      fresh = make_line(1, 20, home_id, tag);
      tag++;
      void'(request(outsider(fresh, 28), REQ_READ_SHARED, fresh, 0));
      tick(30);

      // a burst of SNP credits, and the stall after it
      out_extra[0] = credits;
      last_index = -1;
      repeat (credits + 40) begin
        @(negedge clk);
        if (mesh_txsnp_flitv)
          last_index = int'(mesh_txsnp_flit[11:4]);
      end
      tick(100);
      job_entry = victim_entry_of.exists(victims[1]) ? victim_entry_of[victims[1]] : -1;
      job = (job_entry >= 0) ? by_index[32 + job_entry] : null;
      if (job != null)
        if (last_index == 32 + job_entry && victim_finished(job))
          met++;
      out_hold[0] = 1'b0;
      tick(60);
      release_held(STALE_SLOW);
      slow_snoop_cluster = -1;
      wait_quiet(6000);
      force_answer = -1;
      note($sformatf("stale-pick credits %0d: last SNP flit of the burst from index %0d, back-invalidation of bank 1 at index %0d, stash's line evicted at index %0d",
                     credits, last_index, (job_entry >= 0) ? 32 + job_entry : -1,
                     victim_entry_of.exists(line) ? 32 + victim_entry_of[line] : -1));

      // the evicting read took the stash's way, and each new line is shared as its set's are
      plru_touch(scratch, way);
      x_lines[way] = fresh;
      stale_share(fresh, credits, 1);
      plru_touch(scratch, way);
      for (int j = 0; j < 3; j++)
        stale_share(job_fresh[j], credits + 3 * j, 2);
      for (int i = 0; i < 3; i++) begin
        t = request(STALE_SLOW, REQ_READ_SHARED, held_fresh[i], 0);
        wait_done(t, 2000);
      end
      wait_quiet(4000);
    end
    if (met == 0)
      fail("stale-pick case not set up: no burst ended with the last snoop of a back-invalidation that then completed");
  endtask

  // A write-back whose line is evicted after its MemWrite has left, while its first
  // MemWrData beat waits for a DAT credit. Reads of other sets of the bank arrive around
  // the evicting read and the write-back, so that both wait for dispatch and the read may
  // report the victim before the write-back's own pass. The back-invalidation goes first
  // and the write-back keeps what it has sent, so memory sees beat 0 once and then beat 1
  // (Interface, Flit formats and Ordering on one address). The writer answers the snoop
  // late, and DAT out gets its credits back while the write-back waits behind it.
  task automatic evict_write_back_beats();
    line_t line;
    line_t victim;
    int bank;
    int set;
    int index;
    int writer;
    int met;
    int tag;
    int other;
    txn write_back;
    txn evictor;
    longint start_edge;
    longint write_edge;
    longint snoop_edge;
    met = 0;
    bank = 2;
    tag = 8000;
    other = 0;
    data_delay_min = 1;
    data_delay_max = 1;
    for (int ahead = 1; ahead <= 6; ahead++) begin
      // every way of a set held dirty by a cluster of its own
      set = 99 + ahead;
      for (int w = 0; w < WAYS; w++) begin
        line = make_line(bank, set, home_id, tag);
        tag++;
        obtain((set + 3 * w) % 24, line, CS_UD);
        wait_quiet(2000);
      end
      index = bank * SETS + set;
      writer = -1;
      if (next_victim(index, victim))
        for (int c = 0; c < CLUSTERS; c++)
          if (state_of(c, victim) == CS_UD)
            writer = c;
      if (writer < 0) begin
        fail("write-back case not set up: the model cannot name the next victim and its writer");
        continue;
      end

      // Two reads of the bank in consecutive cycles, of which the second waits for dispatch
      // alone, so that the reads of the variant start with the same order of waiting entries.
      void'(issue(24, REQ_READ_SHARED, make_line(bank, 96, home_id, tag + 14), 0, now + 1));
      void'(issue(25, REQ_READ_SHARED, make_line(bank, 97, home_id, tag + 15), 0, now + 2));
      wait_quiet(2000);

      // no DAT credit, then the reads, the evicting read and the write-back in consecutive cycles
      outbound_credits_zero(2);
      slow_snoop_cluster = writer;
      slow_snoop_delay = 40;
      for (int k = 0; k < 14; k++) begin
        if (k == ahead)
          evictor = issue(outsider(victim, 24), REQ_READ_SHARED, make_line(bank, set, home_id, tag), 0, now + 1 + k);
        else if (k == ahead + 2)
          write_back = issue(writer, REQ_WRITE_BACK_FULL, victim, 0, now + 1 + k);
        else
          void'(issue(24 + k % 8, REQ_READ_SHARED, make_line(bank, 40 + other % 56, home_id, tag + 1 + k), 0, now + 1 + k));
        other++;
      end
      tag += 16;
      write_edge = -1;
      snoop_edge = -1;
      start_edge = now;
      while (snoop_edge < 0 && !(write_back.done && evictor.done) && now - start_edge < 600) begin
        tick(1);
        if (write_edge < 0 && write_back.memwrite_seen)
          write_edge = now;
        if (victim_log.exists(victim))
          snoop_edge = now;
      end
      out_hold[2] = 1'b0;
      slow_snoop_cluster = -1;

      // The model applies a write-back at its MemWriteAck, so it cannot tell when its pass
      // went ahead of the read's allocation. A variant without a victim leaves the set to
      // the model as inexact.
      while (!(write_back.done && evictor.done) && now - start_edge < 600)
        tick(1);
      if (snoop_edge < 0)
        sets[index].loose = 1'b1;
      wait_quiet(4000);
      note($sformatf("write-back with %0d reads ahead of the evicting read: MemWrite at edge %0d, back-invalidation's first snoop at edge %0d",
                     ahead, write_edge, snoop_edge));
      if (write_edge >= 0 && snoop_edge > write_edge + 4)
        met++;
    end
    partner_defaults();
    if (met == 0)
      fail("write-back case not set up: no back-invalidation came after the MemWrite of the write-back of its line");
  endtask

  // one-cycle drops of mesh_txlinkactiveack at random phases, over random traffic and then
  // over back-to-back stashes and ReadUniques of dirty lines, which keep DAT out busy
  task automatic random_link_drops();
    int drops;
    int dat_flits;
    wait_quiet(6000);
    partner_defaults();
    drops = ack_drops;
    dat_flits = out_flits[2];
    make_pool(48, 12, 6400);
    traffic_percent = 70;
    traffic_stash_percent = 30;
    ack_drop_random = 1'b1;
    run_traffic(2000);
    ack_drop_random = 1'b0;
    wait_quiet(8000);

    snoop_delay_min = 1;
    snoop_delay_max = 1;
    answer_delay_min = 1;
    answer_delay_max = 1;
    data_delay_min = 1;
    data_delay_max = 1;
    ack_delay_min = 1;
    ack_delay_max = 2;
    force_answer = 1;
    peak_setup(6500);
    peak_on = 1'b1;
    ack_drop_random = 1'b1;
    tick(1500);
    ack_drop_random = 1'b0;
    peak_on = 1'b0;
    wait_quiet(6000);
    partner_defaults();
    note($sformatf("%0d drops of mesh_txlinkactiveack over %0d DAT flits", ack_drops - drops, out_flits[2] - dat_flits));
    if (ack_drops - drops < 50)
      fail($sformatf("link drops not set up: %0d drops of mesh_txlinkactiveack", ack_drops - drops));
  endtask

  function automatic int line_beats_out(txn t);
    return (t.opcode == REQ_WRITE_UNIQUE_FULL_STASH) ? t.stashdata_beats : t.compdata_beats;
  endfunction

  // Every request entry but one is held by a stash whose offer waits, so the mesh holds no
  // REQ credit while the last entry, a ReadUnique of a dirty line or a stash, sends its
  // line. Its first beat leaves on a single DAT credit, and mesh_txlinkactiveack falls for
  // 200 cycles at each phase around the credit for its last beat. The entry, its index and
  // its credit stay in use until that beat has left (Interface, Link layer).
  task automatic link_drop_last_beat();
    txn t;
    txn next;
    line_t line;
    int holder;
    int reader;
    int tag;
    longint start_edge;
    longint drop_end;
    bit early;
    string name;
    wait_quiet(4000);
    tag = 6800;
    held_offer_cluster = 30;
    for (int i = 0; i < tt_depth - 1; i++) begin
      void'(request(i % 28, REQ_WRITE_UNIQUE_FULL_STASH, make_line(i % 4, 241 + i / 4, home_id, tag), 30));
      tag++;
    end
    wait_quiet_offers(tt_depth - 1);

    for (int phase = 0; phase < 7; phase++) begin
      for (int kind = 0; kind < 2; kind++) begin
        reader = 2 + phase;
        tick(20);
        if (held[0] != 1 || requests_in_node != tt_depth - 1)
          fail($sformatf("last-beat case not set up: %0d REQ credits held, %0d requests in the node", held[0],
                         requests_in_node));

        // the line in the line buffer and no DAT credit
        if (kind == 0) begin
          line = make_line(phase % 4, 249, home_id, tag);
          tag++;
          holder = 10 + phase;
          obtain(holder, line, CS_UD);
          tick(20);
          outbound_credits_zero(2);
          t = request(reader, REQ_READ_UNIQUE, line, 0);
          name = "CompData";
          start_edge = now;
          while (!(t.snooped != 0 && t.answered == t.snooped) && now - start_edge < 500)
            tick(1);
        end else begin
          outbound_credits_zero(2);
          force_answer = 1;
          t = request(reader, REQ_WRITE_UNIQUE_FULL_STASH, make_line(phase % 4, 250, home_id, tag), reader + 12);
          tag++;
          name = "StashData";
          start_edge = now;
          while (!t.accepted && now - start_edge < 500)
            tick(1);
          force_answer = -1;
        end
        tick(8);
        if (line_beats_out(t) != 0 || (kind == 0 && !t.answer_data) || (kind == 1 && !t.accepted))
          fail($sformatf("last-beat case not set up: %s has sent %0d beats", describe(t), line_beats_out(t)));

        // beat 0 on a single credit
        out_extra[2] = 1;
        start_edge = now;
        while (line_beats_out(t) == 0 && now - start_edge < 100)
          tick(1);
        tick(6);
        if (line_beats_out(t) != 1)
          fail($sformatf("last-beat case not set up: %s has sent %0d beats on one DAT credit", describe(t),
                         line_beats_out(t)));

        // a request that waits for a REQ credit, then the last beat's credit and the drop
        next = request(20 + phase, REQ_WRITE_UNIQUE_FULL_STASH, make_line(phase % 4, 251, home_id, tag), 21 + phase);
        tag++;
        early = 1'b0;
        out_extra[2] = 1;
        ack_drop_length = 200;
        ack_drop_at = now + 1 + phase;
        drop_end = ack_drop_at + 240;
        while (now < drop_end) begin
          @(posedge clk);
          if (!early && credit_now[0] != 0 && line_beats_out(t) < 2) begin
            early = 1'b1;
            fail($sformatf("REQ credit at edge %0d while the last %s beat of %s waits in the node (drop %0d cycles after its credit)",
                           now, name, describe(t), phase));
          end
        end
        out_hold[2] = 1'b0;
        wait_done(t, 2000);
        wait_done(next, 2000);
      end
    end
    release_answers();
    wait_quiet(6000);
  endtask

  initial begin
    int seed;
    model_init();
    arbiter_reset();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    trace_on = trace;
    seed_random(seed);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "power": test_power();
      "stash": test_stash();
      "evict": test_evict();
      "ordering": test_ordering();
      "bist": test_bist();
      "parity": test_parity();
      "ring": test_ring();
      "random": test_random();
      "stray_dat": test_stray_dat();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    tick(20);
    if (!transactions_over())
      fail("credits not checked at the end of the run: transactions still open");
    else
      idle_credit_check("end of the run");
    running = 1'b0;
    finish_run();
  end

  // arbiter fairness on RSP and DAT out
  // A message is timed from the inbound flit that makes it due, which the port shows: the
  // last snoop answer of a back-invalidation or of a read, and the MemWrite ahead of its
  // MemWrData. Flits of other transactions that leave in between are counted, so cycles
  // without a credit do not count. A MemRead is matched to its read by the line without
  // PA[21:16], where it carries the requester's node ID. +fairness_bound=N replaces every
  // bound by N, and +fairness_report prints the largest counts at the end.
  int fair_snoops[64];
  bit fair_data[64];
  logic [41:0] fair_line[64];
  longint fair_due[64];
  longint fair_write[64];
  longint fair_rsp_count = 0;
  longint fair_dat_count = 0;
  int fair_bound_forced = 0;
  int fair_worst[2];
  int fair_checked[string];

  initial begin
    void'($value$plusargs("fairness_bound=%d", fair_bound_forced));
    for (int i = 0; i < 64; i++) begin
      fair_snoops[i] = 0;
      fair_data[i] = 1'b0;
      fair_due[i] = -1;
      fair_write[i] = -1;
    end
    for (int k = 0; k < 2; k++)
      fair_worst[k] = 0;
  end

  function automatic int fair_group(int index);
    if (index >= 32)
      return VICTIMS;
    return (tt_depth == 0) ? TT_DEPTH_MAX : tt_depth;
  endfunction

  function automatic bit fair_same_line(logic [41:0] first, logic [41:0] second);
    return {first[41:16], first[9:0]} == {second[41:16], second[9:0]};
  endfunction

  function automatic void fair_check(int kind, int index, longint others, longint bound, string what);
    if (fair_bound_forced != 0)
      bound = fair_bound_forced;
    if (others > fair_worst[kind])
      fair_worst[kind] = int'(others);
    if (fair_checked.exists(what))
      fair_checked[what]++;
    else
      fair_checked[what] = 1;
    if (others > bound)
      fail($sformatf("%s of transaction %0d left after %0d flits of others, more than the bound of %0d",
                     what, index, others, bound));
  endfunction

  always @(posedge clk) begin
    logic [3:0] opcode;
    logic [41:0] line;
    int index;
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) begin
        fair_snoops[i] = 0;
        fair_data[i] = 1'b0;
        fair_due[i] = -1;
        fair_write[i] = -1;
      end
    end else begin
      // outbound flits first, since a flit of the trigger's own cycle is not after it
      if (mesh_txrsp_flitv) begin
        opcode = mesh_txrsp_flit[RSP_OPCODE_LSB +: 4];
        index = int'(mesh_txrsp_flit[RSP_TXN_LSB +: 6]);
        if (opcode == RSP_MEM_WRITE) begin
          if (index >= 32 && fair_due[index] >= 0 && fair_data[index])
            fair_check(0, index, fair_rsp_count - fair_due[index], 2 * VICTIMS + 3, "MemWrite");
          if (index >= 32) begin
            fair_due[index] = -1;
            fair_data[index] = 1'b0;
          end
          fair_write[index] = fair_dat_count;
        end else if (opcode == RSP_MEM_READ) begin
          for (int i = 0; i < 32; i++)
            if (fair_due[i] >= 0 && !fair_data[i] && fair_same_line(fair_line[i], mesh_txrsp_flit[RSP_ADDR_LSB +: 42])) begin
              fair_check(0, i, fair_rsp_count - fair_due[i], 2 * fair_group(i) + 3, "MemRead");
              fair_due[i] = -1;
            end
        end
        fair_rsp_count++;
      end
      if (mesh_txdat_flitv) begin
        index = int'(mesh_txdat_flit[DAT_TXN_LSB +: 6]);
        if (mesh_txdat_flit[DAT_OPCODE_LSB +: 4] == DAT_MEM_WR_DATA && !mesh_txdat_flit[DAT_BEAT_LSB]
            && fair_write[index] >= 0) begin
          fair_check(1, index, fair_dat_count - fair_write[index], 2 * (2 * fair_group(index) + 4), "MemWrData");
          fair_write[index] = -1;
        end
        fair_dat_count++;
      end

      // snoops out and their answers
      if (mesh_txsnp_flitv) begin
        opcode = mesh_txsnp_flit[SNP_OPCODE_LSB +: 4];
        index = int'(mesh_txsnp_flit[SNP_TXN_LSB +: 6]);
        if (opcode == SNP_SHARED || opcode == SNP_UNIQUE) begin
          line = mesh_txsnp_flit[SNP_ADDR_LSB +: 42];

          // A snoop of another line starts a new transaction on the index, so the read
          // before it must have sent its MemRead. The same line can be either.
          if (fair_due[index] >= 0 && !fair_same_line(fair_line[index], line)) begin
            if (index < 32 && !fair_data[index])
              fail($sformatf("transaction %0d snoops line %h before the MemRead of its read of line %h", index, line,
                             fair_line[index]));
            fair_data[index] = 1'b0;
          end else if (fair_snoops[index] == 0 && fair_due[index] < 0) begin
            fair_data[index] = 1'b0;
          end
          fair_snoops[index]++;
          fair_line[index] = line;
          fair_due[index] = -1;
        end
      end
      if (mesh_rxrsp_flitv && mesh_rxrsp_flit[RSP_OPCODE_LSB +: 4] == RSP_SNP_RESP) begin
        index = int'(mesh_rxrsp_flit[RSP_TXN_LSB +: 6]);
        if (fair_snoops[index] > 0) begin
          fair_snoops[index]--;
          if (fair_snoops[index] == 0)
            fair_due[index] = fair_rsp_count;
        end
      end
      // a stray answer whose TxnID has bit 6 or 7 set is no answer to the index in its low bits
      if (mesh_rxdat_flitv && mesh_rxdat_flit[DAT_OPCODE_LSB +: 4] == DAT_SNP_RESP_DATA
          && mesh_rxdat_flit[DAT_BEAT_LSB] && mesh_rxdat_flit[DAT_TXN_LSB + 6 +: 2] == 2'd0) begin
        index = int'(mesh_rxdat_flit[DAT_TXN_LSB +: 6]);
        if (fair_snoops[index] > 0) begin
          fair_snoops[index]--;
          fair_data[index] = 1'b1;
          if (fair_snoops[index] == 0)
            fair_due[index] = fair_rsp_count;
        end
      end
    end
  end

  final
    if ($test$plusargs("fairness_report")) begin
      $display("fairness: at most %0d RSP flits and %0d DAT beats of others ahead of a due message",
               fair_worst[0], fair_worst[1]);
      foreach (fair_checked[what])
        $display("fairness: %0d of %s checked", fair_checked[what], what);
    end

  // watchdog
  initial begin
    #200000;
    fail("the run did not finish within 200 us of simulated time");
    finish_run();
  end

endmodule
