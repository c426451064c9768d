module hnsf_tt_req
  import hnsf_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // allocation
  input  logic        alloc,
  input  logic [2:0]  alloc_op,
  input  logic [41:0] alloc_line,
  input  logic [5:0]  alloc_src,
  input  logic [7:0]  alloc_txn,
  input  logic [5:0]  alloc_tgt,
  input  logic        alloc_waiting,

  // line compares, without PA[21:16], which the filter does not hold either
  input  logic [41:0] req_line,
  input  logic [41:0] ins_line,
  output logic        req_match,
  output logic        ins_match,

  // chain
  input  logic        link,
  input  logic [5:0]  link_index,
  input  logic        ins_pred,
  input  logic        ins_ahead,
  input  logic [5:0]  ins_index,
  input  logic        release_now,
  output logic        waiting_now,
  output logic        has_succ,
  output logic [5:0]  succ,
  output logic        past,

  // bank pass
  input  logic        dispatched,
  input  logic        job_hit,
  input  logic        job_skip,
  input  logic [31:0] job_vector,
  input  logic [5:0]  job_count,
  input  logic        job_share,
  output logic        pass_ready,
  output logic        may_allocate,
  output logic        second,
  output logic        in_flight,
  output logic        discard,

  // snoops
  input  logic        snoop_load,
  input  logic [31:0] snoop_vector,
  input  logic        offer_sent,
  output logic        snoop_pending,
  output logic [31:0] vector,
  output logic        offer,

  // rsp out
  input  logic        rsp_sent,
  output logic        rsp_request,
  output logic [3:0]  rsp_opcode,
  output logic        read_shared_grant,

  // line-buffer reads
  input  logic        lb_loaded,
  input  logic        lb_done,
  output logic        lb_request,
  output logic [3:0]  lb_opcode,
  output logic        lb_beat,

  // inbound rsp and dat
  input  logic        rsp_hit,
  input  logic [3:0]  in_rsp_opcode,
  input  logic [2:0]  in_rsp_resp,
  input  logic        dat_hit,
  input  logic [3:0]  in_dat_opcode,
  input  logic [2:0]  in_dat_resp,
  output logic        rsp_expected,
  output logic        dat_expected,

  // completion
  input  logic        retire,
  input  logic        retire_keep,
  input  logic        ack_valid,
  input  logic [5:0]  ack_src,
  input  logic [7:0]  ack_txn,
  input  logic        ack_older,
  output logic        ack_match,
  output logic        ack_hold,
  input  logic        ack_free,
  output logic        done_free,
  output logic        done_track,

  // fields
  output logic        valid,
  output logic [2:0]  op,
  output logic [41:0] line,
  output logic [5:0]  src,
  output logic [7:0]  txn,
  output logic [5:0]  tgt,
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

  logic [3:0] phase;
  logic       waiting;
  logic       has_succ_next;
  logic [5:0] succ_next;
  logic       need_pass;
  logic       dbid_need;
  logic       comp_need;
  logic       half;
  logic       data_in;
  logic       write_valid;
  logic       snoop_data;
  logic       share;
  logic [5:0] count;
  logic       lb_issued;
  logic       acked;

  logic is_read_shared;
  logic is_read_unique;
  logic is_evict;
  logic is_write_back;
  logic is_stash;

  assign is_read_shared = op == REQ_READ_SHARED[2:0];
  assign is_read_unique = op == REQ_READ_UNIQUE[2:0];
  assign is_evict = op == REQ_EVICT[2:0];
  assign is_write_back = op == REQ_WRITE_BACK_FULL[2:0];
  assign is_stash = op == REQ_WRITE_UNIQUE_FULL_STASH[2:0];

  // line compares
  assign req_match = valid && {line[41:16], line[9:0]} == {req_line[41:16], req_line[9:0]};
  assign ins_match = valid && {line[41:16], line[9:0]} == {ins_line[41:16], ins_line[9:0]};

  // request fields are written once, on a clock that runs only at allocation
  logic field_clk;

  hnsf_clk_gate u_field_gate (
    .clk         (clk),
    .enable      (alloc),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    op <= alloc_op;
    line <= alloc_line;
    src <= alloc_src;
    txn <= alloc_txn;
    tgt <= alloc_tgt;
  end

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
  assign waiting_now = waiting && !release_now;
  assign has_succ_next = has_succ || link || ins_pred;
  assign succ_next = link ? link_index : (ins_pred ? ins_index : succ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      has_succ <= 1'b0;
    end else if (alloc) begin
      waiting <= alloc_waiting;
      has_succ <= 1'b0;
    end else begin
      waiting <= waiting_now || ins_ahead;
      has_succ <= has_succ_next;
    end
  end

  always_ff @(posedge clk) begin
    if (link || ins_pred) begin
      succ <= succ_next;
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

  assign snoop_response = rsp_hit && in_rsp_opcode == RSP_SNP_RESP && active && count != '0;
  assign stash_accept = rsp_hit && in_rsp_opcode == RSP_STASH_ACCEPT && valid && phase == PH_OFFER && !offer;
  assign stash_decline = rsp_hit && in_rsp_opcode == RSP_STASH_DECLINE && valid && phase == PH_OFFER && !offer;
  assign write_ack = rsp_hit && in_rsp_opcode == RSP_MEM_WRITE_ACK && valid && phase == PH_WRITE_ACK;
  assign rsp_expected = snoop_response || stash_accept || stash_decline || write_ack;

  assign snoop_response_data = dat_hit && in_dat_opcode == DAT_SNP_RESP_DATA && active && count != '0 && !is_stash;
  assign write_data = dat_hit && valid && !dbid_need && !data_in
                      && ((in_dat_opcode == DAT_COPY_BACK_WR_DATA && is_write_back)
                          || (in_dat_opcode == DAT_NON_COPY_BACK_WR_DATA && is_stash));
  assign dat_expected = snoop_response_data || write_data;

  // two beats make a line, and the second one completes it
  assign responses = 2'(snoop_response) + 2'(snoop_response_data && half);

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

  assign want_mem_read = phase == PH_MEM_READ;
  assign want_comp = phase == PH_EVICT_COMP || comp_need;
  assign want_mem_write = phase == PH_MEM_WRITE && !comp_need;
  assign rsp_request = valid && !waiting && (dbid_need || want_mem_read || want_comp || want_mem_write);
  assign read_shared_grant = is_read_shared && share;

  always_comb begin
    if (dbid_need) begin
      rsp_opcode = is_write_back ? RSP_COMP_DBID : RSP_DBID;
    end else if (want_mem_read) begin
      rsp_opcode = RSP_MEM_READ;
    end else if (want_comp) begin
      rsp_opcode = RSP_COMP;
    end else begin
      rsp_opcode = RSP_MEM_WRITE;
    end
  end

  // line-buffer reads
  assign lb_request = valid && !waiting && !lb_issued
                      && (phase == PH_COMP_DATA || phase == PH_WRITE_DATA || (phase == PH_STASH_DATA && !comp_need));

  always_comb begin
    if (phase == PH_COMP_DATA) begin
      lb_opcode = DAT_COMP_DATA;
    end else if (phase == PH_STASH_DATA) begin
      lb_opcode = DAT_STASH_DATA;
    end else begin
      lb_opcode = DAT_MEM_WR_DATA;
    end
  end

  // CompAck, which may come before the transaction completes
  logic       ack_ready;
  logic [5:0] ack_expect_src;
  logic [7:0] ack_expect_txn;

  assign ack_ready = phase == PH_DONE_TRACK || phase == PH_COMP_ACK
                     || (is_read_shared && snoop_data
                         && (phase == PH_MEM_WRITE || phase == PH_WRITE_DATA || phase == PH_WRITE_ACK))
                     || (phase == PH_STASH_DATA && lb_issued);
  assign ack_expect_src = is_stash ? tgt : src;
  assign ack_expect_txn = is_stash ? (STASH_TXN_FLAG | 8'(INDEX)) : txn;
  assign ack_match = ack_valid && valid && ack_ready && !acked
                     && ack_expect_src == ack_src && ack_expect_txn == ack_txn;
  assign ack_hold = phase == PH_DONE_TRACK || phase == PH_COMP_ACK;
  assign done_free = valid && (phase == PH_DONE_FREE || (phase == PH_DONE_TRACK && acked));
  assign done_track = valid && phase == PH_DONE_TRACK && !acked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acked <= 1'b0;
    end else if (alloc) begin
      acked <= 1'b0;
    end else if (ack_match && !ack_hold && !ack_older) begin
      acked <= 1'b1;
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
  logic job_load;
  logic vector_clk;

  assign job_load = job_hit && !discard && !second;

  hnsf_clk_gate u_vector_gate (
    .clk         (clk),
    .enable      (job_load || snoop_load),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector <= job_load ? job_vector : snoop_vector;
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
      if (snoop_response && in_rsp_resp == RESP_SC) begin
        share <= 1'b1;
      end
      if (snoop_response_data && half) begin
        snoop_data <= 1'b1;
      end
    end
  end

  // inbound data beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
      data_in <= 1'b0;
      write_valid <= 1'b0;
    end else if (alloc) begin
      half <= 1'b0;
      data_in <= 1'b0;
      write_valid <= 1'b0;
    end else if (snoop_response_data || write_data) begin
      half <= !half;
      if (write_data && half) begin
        data_in <= 1'b1;
        write_valid <= in_dat_resp != RESP_I;
      end
    end
  end

  // phase
  logic [3:0] phase_next;

  always_comb begin
    phase_next = phase;
    case (phase)
      PH_ACTIVE: begin
        if ((is_read_shared || is_read_unique) && job_load && job_count == '0) begin
          phase_next = PH_MEM_READ;
        end else if ((is_read_shared || is_read_unique) && past && count == '0) begin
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_issued <= 1'b0;
      lb_beat <= 1'b0;
    end else if (alloc || lb_done) begin
      lb_issued <= 1'b0;
      lb_beat <= 1'b0;
    end else if (lb_loaded) begin
      lb_beat <= 1'b1;
      if (lb_beat) begin
        lb_issued <= 1'b1;
      end
    end
  end

endmodule
