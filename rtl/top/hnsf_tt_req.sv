module hnsf_tt_req
  import hnsf_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int AHEAD_W = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // allocation, with the fields inverted
  input  logic        alloc,
  input  logic [2:0]  alloc_op,
  input  logic [2:0]  alloc_op_n,
  input  logic [41:0] alloc_line_n,
  input  logic [4:0]  alloc_src_n,
  input  logic [6:0]  alloc_txn_n,
  input  logic [4:0]  alloc_tgt_n,
  input  logic        alloc_waiting,

  // line compares on PA[47:22] and PA[15:6]
  input  logic [35:0] req_key,
  input  logic [35:0] fill_key,
  input  logic        alloc_fill_match,
  output logic        req_match,
  output logic        ins_match,

  // chain, indices inverted
  input  logic        link,
  input  logic [5:0]  link_index_n,
  input  logic        ins_pred,
  input  logic        ins_ahead,
  input  logic [5:0]  ins_index_n,
  input  logic        release_now,
  output logic        ins_head,
  output logic        has_succ,
  output logic [5:0]  succ,
  output logic        past,

  // bank pass
  input  logic        dispatched,
  input  logic        job_hit,
  input  logic        job_skip,
  input  logic [31:0] job_vector_n,
  input  logic [5:0]  job_count,
  input  logic        job_none,
  input  logic        job_share,
  input  logic        sweep_end,
  output logic        pass_ready,
  output logic        may_allocate,
  output logic        second,
  output logic        in_flight,
  output logic        discard,

  // snoops
  input  logic        snoop_load,
  input  logic [31:0] snoop_vector_n,
  input  logic        offer_sent,
  output logic        snoop_pending,
  output logic [31:0] vector,
  output logic        offer,

  // rsp out
  input  logic        rsp_sent,
  output logic        rsp_request,
  output logic [2:0]  rsp_opcode,
  output logic        rsp_shared,
  output logic        rsp_last,

  // line-buffer reads
  input  logic        lb_done,
  output logic        lb_request,
  output logic [1:0]  lb_opcode,

  // inbound messages, whose opcodes are decoded once for every entry
  input  logic        rsp_hit,
  input  logic        dat_hit,
  input  logic        in_snoop_resp,
  input  logic        in_shared,
  input  logic        in_stash_accept,
  input  logic        in_stash_decline,
  input  logic        in_write_ack,
  input  logic        in_snoop_data,
  input  logic        in_copy_back,
  input  logic        in_write_data,
  input  logic        in_last_beat,
  input  logic        in_dirty,
  output logic        rsp_expected,
  output logic        dat_expected,

  // completion
  input  logic        retire,
  input  logic        retire_keep,
  input  logic        ack_valid,
  input  logic [4:0]  ack_src,
  input  logic [7:0]  ack_txn,
  input  logic        ack_older,
  input  logic        taken,
  input  logic [4:0]  taken_src,
  input  logic [7:0]  taken_txn,
  output logic        ack_match,
  output logic        ack_hold,
  input  logic        ack_free,

  // older reads that expect the same CompAck, counted two cycles after the allocation
  input  logic                fresh,
  input  logic [4:0]          fresh_src,
  input  logic [6:0]          fresh_txn,
  input  logic [AHEAD_W-1:0]  fresh_ahead,
  output logic                fresh_match,
  output logic [AHEAD_W-1:0]  ahead_next,
  input  logic        outbound_waiting,
  output logic        done_free,
  output logic        done_track,

  // fields
  output logic        valid,
  output logic [2:0]  op,
  output logic [41:0] line,
  output logic [4:0]  src,
  output logic [6:0]  txn,
  output logic [4:0]  tgt,
  output logic        skipped
);

  localparam logic [3:0] PH_ACTIVE = 4'd0;
  localparam logic [3:0] PH_MEM_READ = 4'd1;
  localparam logic [3:0] PH_COMP_DATA = 4'd2;
  localparam logic [3:0] PH_MEM_WRITE = 4'd3;
  localparam logic [3:0] PH_WRITE_DATA = 4'd4;
  localparam logic [3:0] PH_WRITE_ACK = 4'd5;
  localparam logic [3:0] PH_OFFER = 4'd6;
  localparam logic [3:0] PH_STASH_DATA = 4'd7;
  localparam logic [3:0] PH_EVICT_COMP = 4'd8;
  localparam logic [3:0] PH_FINISH = 4'd9;
  localparam logic [3:0] PH_DONE_FREE = 4'd10;
  localparam logic [3:0] PH_DONE_TRACK = 4'd11;
  localparam logic [3:0] PH_COMP_ACK = 4'd12;

  // the binary code is kept, because one-hot recoding in synthesis adds nine flops to each
  // entry
  (* fsm_encoding = "none" *) logic [3:0] phase;
  logic       waiting;
  logic       need_pass;
  logic       dbid_need;
  logic       comp_need;
  logic       data_in;
  logic       write_valid;
  logic       snoop_data;
  logic       share;
  logic [5:0] count;
  logic       acked;
  logic [AHEAD_W-1:0] ahead;

  logic is_read_shared;
  logic is_read;
  logic is_evict;
  logic is_write_back;
  logic is_stash;

  assign is_read_shared = op == REQ_READ_SHARED[2:0];
  assign is_read = op == REQ_READ_SHARED[2:0] || op == REQ_READ_UNIQUE[2:0];
  assign is_evict = op == REQ_EVICT[2:0];
  assign is_write_back = op == REQ_WRITE_BACK_FULL[2:0];
  assign is_stash = op == REQ_WRITE_UNIQUE_FULL_STASH[2:0];

  // line compares
  assign req_match = valid && {line[41:16], line[9:0]} == req_key;

  // victim line, compared in the fill cycle with the line held from the next cycle
  logic ins_hit;

  always_ff @(posedge clk) begin
    ins_hit <= alloc ? alloc_fill_match : {line[41:16], line[9:0]} == fill_key;
  end

  assign ins_match = valid && ins_hit;

  // request fields are written once, on a clock that runs only at allocation
  // Fields, the snoop vector and the successor are held inverted: the kit's flops have only
  // an inverted output, and every one of these bits leaves the entry, which would otherwise
  // cost an inverter per bit in each entry. The table inverts the shared inputs once.
  logic        field_clk;
  logic [2:0]  op_n;
  logic [41:0] line_n;
  logic [4:0]  src_n;
  logic [6:0]  txn_n;
  logic [4:0]  tgt_n;
  logic [31:0] vector_n;
  logic [5:0]  succ_n;

  hnsf_clk_gate u_field_gate (
    .clk         (clk),
    .enable      (alloc),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    op_n <= alloc_op_n;
    line_n <= alloc_line_n;
    src_n <= alloc_src_n;
    txn_n <= alloc_txn_n;
    tgt_n <= alloc_tgt_n;
  end

  assign op = ~op_n;
  assign line = ~line_n;
  assign src = ~src_n;
  assign txn = ~txn_n;
  assign tgt = ~tgt_n;
  assign vector = ~vector_n;
  assign succ = ~succ_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (alloc) begin
      valid <= 1'b1;
    end else if (ack_free || (retire && !retire_keep)) begin
      valid <= 1'b0;
    end
  end

  // chain
  // An entry knows its successor, and waits until its predecessor releases it.
  logic waiting_now;

  assign waiting_now = waiting && !release_now;
  assign ins_head = ins_match && !waiting_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      has_succ <= 1'b0;
    end else if (alloc) begin
      waiting <= alloc_waiting;
      has_succ <= 1'b0;
    end else begin
      waiting <= waiting_now || ins_ahead;
      has_succ <= has_succ || link || ins_pred;
    end
  end

  always_ff @(posedge clk) begin
    if (link || ins_pred) begin
      succ_n <= ins_pred ? ins_index_n : link_index_n;
    end
  end

  // inbound messages this entry accepts
  logic active;
  logic snoop_response;
  logic snoop_response_data;
  logic stash_accept;
  logic stash_decline;
  logic write_ack;
  logic write_data;
  logic [1:0] responses;

  assign active = valid && past && phase == PH_ACTIVE;

  // the bank response of the pass that counts
  logic job_load;

  assign job_load = job_hit && !discard && !second;

  assign snoop_response = rsp_hit && in_snoop_resp && active && count != '0;
  assign stash_accept = rsp_hit && in_stash_accept && valid && phase == PH_OFFER && !offer;
  assign stash_decline = rsp_hit && in_stash_decline && valid && phase == PH_OFFER && !offer;
  assign write_ack = rsp_hit && in_write_ack && valid && phase == PH_WRITE_ACK;
  assign rsp_expected = snoop_response || stash_accept || stash_decline || write_ack;

  assign snoop_response_data = dat_hit && in_snoop_data && active && count != '0 && !is_stash;
  assign write_data = dat_hit && valid && !dbid_need && !data_in
                      && ((in_copy_back && is_write_back) || (in_write_data && is_stash));
  assign dat_expected = snoop_response_data || write_data;

  // a line is two beats, and the second one completes a snoop response with data
  assign responses = 2'(snoop_response) + 2'(snoop_response_data && in_last_beat);

  // bank pass
  assign pass_ready = valid && need_pass && !waiting && !in_flight;
  assign may_allocate = !is_evict && !is_write_back && !second;

  // snoops
  assign snoop_pending = valid && !waiting && ((active && vector != '0) || offer);

  // rsp out
  // A stash sends its Comp before its MemWrite or StashData.
  logic want_mem_read;
  logic want_comp;
  logic want_mem_write;

  // a read with nothing to snoop asks for its MemRead in the cycle of its bank response,
  // which the rsp unit serves no earlier than the next cycle, in the MemRead phase
  assign want_mem_read = phase == PH_MEM_READ || (phase == PH_ACTIVE && is_read && job_load && job_none);
  assign want_comp = phase == PH_EVICT_COMP || comp_need;
  assign want_mem_write = phase == PH_MEM_WRITE && !comp_need;
  assign rsp_request = valid && !waiting && (dbid_need || want_mem_read || want_comp || want_mem_write);
  assign rsp_shared = is_read_shared && share;
  assign rsp_last = want_mem_read || phase == PH_EVICT_COMP;

  always_comb begin
    if (dbid_need) begin
      rsp_opcode = is_write_back ? RSP_COMP_DBID[2:0] : RSP_DBID[2:0];
    end else if (want_mem_read) begin
      rsp_opcode = RSP_MEM_READ[2:0];
    end else if (want_comp) begin
      rsp_opcode = RSP_COMP[2:0];
    end else begin
      rsp_opcode = RSP_MEM_WRITE[2:0];
    end
  end

  // line-buffer reads, both beats of a line in one request
  assign lb_request = valid && !waiting
                      && (phase == PH_COMP_DATA || phase == PH_WRITE_DATA || (phase == PH_STASH_DATA && !comp_need));

  always_comb begin
    if (phase == PH_COMP_DATA) begin
      lb_opcode = DAT_COMP_DATA[1:0];
    end else if (phase == PH_STASH_DATA) begin
      lb_opcode = DAT_STASH_DATA[1:0];
    end else begin
      lb_opcode = DAT_MEM_WR_DATA[1:0];
    end
  end

  // CompAck, which a ReadShared may receive before its MemWriteAck
  logic       ack_ready;
  logic [4:0] ack_expect_src;
  logic [7:0] ack_expect_txn;

  assign ack_ready = phase == PH_DONE_TRACK || phase == PH_COMP_ACK
                     || (is_read_shared && snoop_data
                         && (phase == PH_MEM_WRITE || phase == PH_WRITE_DATA || phase == PH_WRITE_ACK));
  logic       ack_id;
  logic       taken_id;
  logic [AHEAD_W-1:0] ahead_now;

  assign ack_expect_src = is_stash ? tgt : src;
  assign ack_expect_txn = is_stash ? (STASH_TXN_FLAG | 8'(INDEX)) : {1'b0, txn};
  assign ack_id = ack_expect_src == ack_src && ack_expect_txn == ack_txn;
  assign taken_id = taken && ack_expect_src == taken_src && ack_expect_txn == taken_txn;
  assign ahead_now = (taken_id && ahead != '0) ? ahead - 1'b1 : ahead;
  assign ack_match = ack_valid && valid && !ack_free && ack_ready && !acked && ahead_now == '0 && ack_id;
  assign ack_hold = phase == PH_DONE_TRACK || phase == PH_COMP_ACK;
  // While a completing flit waits in the node for an RSP credit or the outbound link, or a
  // line-buffer beat waits for the link, no entry leaves. A request's entry, index and REQ
  // credit thus stay in use until its MemRead, Comp or last data beat has left on the port.
  assign done_free = valid && !outbound_waiting
                     && (phase == PH_DONE_FREE || (phase == PH_DONE_TRACK && acked));
  assign done_track = valid && !outbound_waiting && phase == PH_DONE_TRACK && !acked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acked <= 1'b0;
    end else if (alloc) begin
      acked <= 1'b0;
    end else if (ack_match && !ack_hold && !ack_older) begin
      acked <= 1'b1;
    end
  end

  // older reads with this SrcID and TxnID
  // A cluster may reuse a read's TxnID once it has the data, before its CompAck. Each read
  // counts the older lines and entries that still expect that CompAck, and takes one only
  // at a count of zero. Every CompAck with its ID that another takes counts one down, in
  // the next cycle.
  assign fresh_match = valid && is_read && !acked && !ack_free && src == fresh_src && txn == fresh_txn;
  assign ahead_next = ahead_now;

  always_ff @(posedge clk) begin
    if (!rst_n || alloc) begin
      ahead <= '0;
    end else if (fresh) begin
      ahead <= fresh_ahead;
    end else begin
      ahead <= ahead_now;
    end
  end

  // bank pass state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_pass <= 1'b0;
      second <= 1'b0;
      in_flight <= 1'b0;
      discard <= 1'b0;
      past <= 1'b0;
      skipped <= 1'b0;
    end else if (alloc) begin
      need_pass <= 1'b1;
      second <= 1'b0;
      in_flight <= 1'b0;
      discard <= 1'b0;
      past <= 1'b0;
      skipped <= 1'b0;
    end else begin
      if (dispatched) begin
        in_flight <= 1'b1;
        need_pass <= 1'b0;
      end

      if (job_hit) begin
        in_flight <= 1'b0;
        discard <= 1'b0;
        if (!discard && !second) begin
          past <= 1'b1;
          skipped <= skipped || job_skip;
        end
      end

      // the sweep erased whatever this transaction recorded
      if (sweep_end) begin
        skipped <= 1'b1;
      end

      // a victim that goes first makes this entry repeat its pass
      if (ins_ahead) begin
        need_pass <= 1'b1;
        if (in_flight || dispatched) begin
          discard <= 1'b1;
        end
      end

      if (stash_decline) begin
        need_pass <= 1'b1;
        second <= 1'b1;
      end
    end
  end

  // snoop vector, loaded by the job stage and then by the fan-out as targets are sent
  logic vector_clk;

  hnsf_clk_gate u_vector_gate (
    .clk         (clk),
    .enable      (job_load || snoop_load),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector_n <= job_load ? job_vector_n : snoop_vector_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (job_load) begin
      count <= job_count;
    end else begin
      count <= count - 6'(responses);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      share <= 1'b0;
      snoop_data <= 1'b0;
    end else if (alloc) begin
      share <= 1'b0;
      snoop_data <= 1'b0;
    end else begin
      if (job_load && job_share) begin
        share <= 1'b1;
      end
      if (snoop_response && in_shared) begin
        share <= 1'b1;
      end
      if (snoop_response_data && in_last_beat) begin
        snoop_data <= 1'b1;
      end
    end
  end

  // write data; only a copy-back with Resp UD is written to memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_in <= 1'b0;
      write_valid <= 1'b0;
    end else if (alloc) begin
      data_in <= 1'b0;
      write_valid <= 1'b0;
    end else if (write_data && in_last_beat) begin
      data_in <= 1'b1;
      write_valid <= in_dirty;
    end
  end

  // phase
  logic [3:0] phase_next;

  always_comb begin
    phase_next = phase;
    case (phase)
      PH_ACTIVE: begin
        if (is_read && job_load && job_none) begin
          phase_next = PH_MEM_READ;
        end else if (is_read && past && count == '0) begin
          phase_next = snoop_data ? PH_COMP_DATA : PH_MEM_READ;
        end else if (is_evict && past && !in_flight) begin
          phase_next = PH_EVICT_COMP;
        end else if (is_write_back && data_in) begin
          phase_next = write_valid ? PH_MEM_WRITE : PH_FINISH;
        end else if (is_stash && past && count == '0 && data_in && !dbid_need) begin
          phase_next = PH_OFFER;
        end
      end
      PH_MEM_READ: begin
        if (rsp_sent) begin
          phase_next = PH_DONE_TRACK;
        end
      end
      PH_COMP_DATA: begin
        if (lb_done) begin
          phase_next = is_read_shared ? PH_MEM_WRITE : PH_DONE_TRACK;
        end
      end
      PH_MEM_WRITE: begin
        if (rsp_sent && !comp_need) begin
          phase_next = PH_WRITE_DATA;
        end
      end
      PH_WRITE_DATA: begin
        if (lb_done) begin
          phase_next = PH_WRITE_ACK;
        end
      end
      PH_WRITE_ACK: begin
        if (write_ack) begin
          phase_next = is_read_shared ? PH_DONE_TRACK : PH_FINISH;
        end
      end
      PH_OFFER: begin
        if (stash_accept) begin
          phase_next = PH_STASH_DATA;
        end else if (stash_decline) begin
          phase_next = PH_MEM_WRITE;
        end
      end
      PH_STASH_DATA: begin
        if (lb_done) begin
          phase_next = PH_DONE_TRACK;
        end
      end
      PH_EVICT_COMP: begin
        if (rsp_sent) begin
          phase_next = PH_DONE_FREE;
        end
      end
      PH_FINISH: begin
        if (!need_pass && !in_flight) begin
          phase_next = PH_DONE_FREE;
        end
      end
      PH_DONE_TRACK: begin
        if (retire && retire_keep) begin
          phase_next = PH_COMP_ACK;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PH_ACTIVE;
    end else if (alloc) begin
      phase <= PH_ACTIVE;
    end else begin
      phase <= phase_next;
    end
  end

  // messages out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dbid_need <= 1'b0;
      comp_need <= 1'b0;
      offer <= 1'b0;
    end else if (alloc) begin
      dbid_need <= alloc_op == REQ_WRITE_BACK_FULL[2:0] || alloc_op == REQ_WRITE_UNIQUE_FULL_STASH[2:0];
      comp_need <= 1'b0;
      offer <= 1'b0;
    end else begin
      if (rsp_sent && dbid_need) begin
        dbid_need <= 1'b0;
      end
      if (phase == PH_ACTIVE && phase_next == PH_OFFER) begin
        comp_need <= 1'b1;
        offer <= 1'b1;
      end else begin
        if (rsp_sent && !dbid_need && comp_need) begin
          comp_need <= 1'b0;
        end
        if (offer_sent) begin
          offer <= 1'b0;
        end
      end
    end
  end

endmodule
