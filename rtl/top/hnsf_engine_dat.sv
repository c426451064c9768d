module hnsf_engine_dat
  import hnsf_pkg::*;
#(
  parameter int TT_DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // request entries
  input  logic [TT_DEPTH-1:0]           lb_request,
  input  logic [TT_DEPTH-1:0][1:0]      lb_opcode,
  input  logic [TT_DEPTH-1:0][2:0]      entry_op,
  input  logic [TT_DEPTH-1:0][6:0]      entry_txn,
  input  logic [TT_DEPTH-1:0][4:0]      entry_src,
  input  logic [TT_DEPTH-1:0][4:0]      entry_tgt,
  output logic [TT_DEPTH-1:0]           lb_done,

  // victim entries, which only write memory
  input  logic [VICTIMS-1:0]            victim_lb_request,
  output logic [VICTIMS-1:0]            victim_lb_done,

  // line buffer
  output logic                          lb_rd_valid,
  output logic [5:0]                    lb_rd_index,
  output logic                          lb_rd_beat,
  output logic [31:0]                   lb_rd_header,
  input  logic                          lb_rd_ready,

  // the entry whose message waits in the rsp output register
  input  logic                          rsp_out_valid,
  input  logic [5:0]                    rsp_out_index,

  // line-buffer output, for completions that have not reached the mesh interface
  input  logic                          dat_out_valid,
  input  logic [21:0]                   dat_out_header,
  input  logic                          dat_out_ready,
  output logic                          comp_held
);

  localparam int N = TT_DEPTH + VICTIMS;

  // The pick is registered and checked again against the request when it is served. It is
  // held for the second beat, which is read whatever the request is by then: an entry can
  // stop requesting between the beats (a back-invalidation put ahead of it), and a line
  // must still leave as beat 0 and then beat 1.
  logic [N-1:0]  request;
  logic [N-1:0]  request_q;
  logic [N-1:0]  grant;
  logic          any;
  logic          load;
  logic          hold;
  logic [N-1:0]  pick;
  logic          second;
  logic          serve;
  logic [N-1:0]  last_pending;
  logic [N-1:0]  rsp_pending;

  // An entry whose last beat waits in the read register still requests, and is not served
  // again. An entry whose MemWrite or Comp has not yet left the rsp output register, which
  // waits for an RSP credit, is not served either: MemWrData and StashData follow them.
  for (genvar source = 0; source < N; source++) begin : g_hold
    localparam int INDEX = (source < TT_DEPTH) ? source : 32 + source - TT_DEPTH;

    assign last_pending[source] = lb_rd_valid && lb_rd_beat && lb_rd_index == 6'(INDEX);
    assign rsp_pending[source] = rsp_out_valid && rsp_out_index == 6'(INDEX);
  end

  assign request = {victim_lb_request, lb_request} & ~last_pending & ~rsp_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
    end else begin
      request_q <= request;
    end
  end

  assign load = !lb_rd_valid || lb_rd_ready;
  assign serve = load && (second || |(pick & request));
  assign hold = serve && !second;

  hnsf_engine_rr_split #(.LOW(TT_DEPTH), .HIGH(VICTIMS)) u_rr (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request_q),
    .advance (load && !hold),
    .grant   (grant),
    .any     (any)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= '0;
      second <= 1'b0;
    end else if (load) begin
      second <= hold;
      if (!hold) begin
        pick <= any ? grant : '0;
      end
    end
  end

  // fields of the picked entry
  logic [63:0] index_onehot;
  logic [5:0]  index;
  logic [3:0]  opcode;
  logic        read_shared;
  logic [6:0]  txn;
  logic [4:0]  src;
  logic [4:0]  tgt;

  always_comb begin
    index_onehot = '0;
    index_onehot[TT_DEPTH-1:0] = pick[TT_DEPTH-1:0];
    index_onehot[32 +: VICTIMS] = pick[N-1:TT_DEPTH];
  end

  hnsf_engine_encode #(.N(64), .W(6)) u_index (
    .onehot (index_onehot),
    .index  (index)
  );

  always_comb begin
    opcode = (pick[N-1:TT_DEPTH] != '0) ? DAT_MEM_WR_DATA : 4'd0;
    read_shared = 1'b0;
    txn = '0;
    src = '0;
    tgt = '0;
    for (int entry = 0; entry < TT_DEPTH; entry++) begin
      opcode = opcode | {2'b00, {2{pick[entry]}} & lb_opcode[entry]};
      read_shared = read_shared | (pick[entry] && entry_op[entry] == REQ_READ_SHARED[2:0]);
      txn = txn | ({7{pick[entry]}} & entry_txn[entry]);
      src = src | ({5{pick[entry]}} & entry_src[entry]);
      tgt = tgt | ({5{pick[entry]}} & entry_tgt[entry]);
    end
  end

  // DAT header
  // CompData for ReadShared carries SC, and every other line carries UD.
  logic [31:0] header;

  always_comb begin
    header = '0;
    header[DAT_OPCODE_LSB +: 4] = opcode;
    header[DAT_RESP_LSB +: 3] = RESP_UD;
    header[DAT_BEAT_LSB] = second;
    case (opcode)
      DAT_COMP_DATA: begin
        header[DAT_TXN_LSB +: 8] = {1'b0, txn};
        header[DAT_ID_LSB +: 6] = {1'b0, src};
        if (read_shared) begin
          header[DAT_RESP_LSB +: 3] = RESP_SC;
        end
      end
      DAT_STASH_DATA: begin
        header[DAT_TXN_LSB +: 8] = STASH_TXN_FLAG | {2'b00, index};
        header[DAT_ID_LSB +: 6] = {1'b0, tgt};
      end
      default: begin
        header[DAT_TXN_LSB +: 8] = {2'b00, index};
        header[DAT_ID_LSB +: 6] = MEMORY_ID;
      end
    endcase
  end

  logic stage_clk;

  hnsf_clk_gate u_stage_gate (
    .clk         (clk),
    .enable      (serve),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // the beat is reset because the line buffer compares it with the write beat for its ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_rd_valid <= 1'b0;
      lb_rd_beat <= 1'b0;
    end else if (load) begin
      lb_rd_valid <= serve;
      if (serve) begin
        lb_rd_beat <= second;
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    lb_rd_index <= index;
    lb_rd_header <= header;
  end

  // the last beat counts as sent when the line buffer takes it
  assign lb_done = lb_rd_ready ? last_pending[TT_DEPTH-1:0] : '0;
  assign victim_lb_done = lb_rd_ready ? last_pending[N-1:TT_DEPTH] : '0;

  // completing beats inside the line buffer
  // The last beat of a CompData with Resp UD or of a StashData completes its request, and
  // the entry may be free before that beat leaves, so the table counts it as used.
  logic       last_in;
  logic       last_out;
  logic [1:0] last_count;

  assign last_in = lb_rd_valid && lb_rd_ready && lb_rd_beat
                   && (lb_rd_header[DAT_OPCODE_LSB +: 4] == DAT_STASH_DATA
                       || (lb_rd_header[DAT_OPCODE_LSB +: 4] == DAT_COMP_DATA
                           && lb_rd_header[DAT_RESP_LSB +: 3] == RESP_UD));
  assign last_out = dat_out_valid && dat_out_ready && dat_out_header[DAT_BEAT_LSB]
                    && (dat_out_header[DAT_OPCODE_LSB +: 4] == DAT_STASH_DATA
                        || (dat_out_header[DAT_OPCODE_LSB +: 4] == DAT_COMP_DATA
                            && dat_out_header[DAT_RESP_LSB +: 3] == RESP_UD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_count <= '0;
    end else begin
      last_count <= last_count + 2'(last_in) - 2'(last_out);
    end
  end

  assign comp_held = last_count > 2'(last_out);

endmodule
