module hnsf_engine_dat
  import hnsf_pkg::*;
#(
  parameter int TT_DEPTH = 24
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // request entries
  input  logic [TT_DEPTH-1:0]           lb_request,
  input  logic [TT_DEPTH-1:0][3:0]      lb_opcode,
  input  logic [TT_DEPTH-1:0]           lb_beat,
  input  logic [TT_DEPTH-1:0][2:0]      entry_op,
  input  logic [TT_DEPTH-1:0][7:0]      entry_txn,
  input  logic [TT_DEPTH-1:0][5:0]      entry_src,
  input  logic [TT_DEPTH-1:0][5:0]      entry_tgt,
  output logic [TT_DEPTH-1:0]           lb_loaded,
  output logic [TT_DEPTH-1:0]           lb_done,

  // victim entries, which only write memory
  input  logic [VICTIMS-1:0]            victim_lb_request,
  input  logic [VICTIMS-1:0]            victim_lb_beat,
  output logic [VICTIMS-1:0]            victim_lb_loaded,
  output logic [VICTIMS-1:0]            victim_lb_done,

  // line buffer
  output logic                          lb_rd_valid,
  output logic [5:0]                    lb_rd_index,
  output logic                          lb_rd_beat,
  output logic [31:0]                   lb_rd_header,
  input  logic                          lb_rd_ready
);

  localparam int N = TT_DEPTH + VICTIMS;

  // the pick is registered and checked again against the request when it is served
  logic [N-1:0] request;
  logic [N-1:0] request_q;
  logic [N-1:0] grant;
  logic         any;
  logic         load;
  logic [N-1:0] pick;
  logic         serve;

  assign request = {victim_lb_request, lb_request};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
    end else begin
      request_q <= request;
    end
  end
  assign load = !lb_rd_valid || lb_rd_ready;

  hnsf_engine_rr_split #(.LOW(TT_DEPTH), .HIGH(VICTIMS)) u_rr (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request_q),
    .advance (load),
    .grant   (grant),
    .any     (any)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= '0;
    end else if (load) begin
      pick <= any ? grant : '0;
    end
  end

  assign serve = load && |(pick & request);
  assign lb_loaded = serve ? pick[TT_DEPTH-1:0] : '0;
  assign victim_lb_loaded = serve ? pick[N-1:TT_DEPTH] : '0;

  // fields of the picked entry
  logic [63:0] index_onehot;
  logic [5:0]  index;
  logic [3:0]  opcode;
  logic        beat;
  logic        read_shared;
  logic [7:0]  txn;
  logic [5:0]  src;
  logic [5:0]  tgt;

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
    beat = |(pick[N-1:TT_DEPTH] & victim_lb_beat);
    read_shared = 1'b0;
    txn = '0;
    src = '0;
    tgt = '0;
    for (int entry = 0; entry < TT_DEPTH; entry++) begin
      opcode = opcode | ({4{pick[entry]}} & lb_opcode[entry]);
      beat = beat | (pick[entry] & lb_beat[entry]);
      read_shared = read_shared | (pick[entry] && entry_op[entry] == REQ_READ_SHARED[2:0]);
      txn = txn | ({8{pick[entry]}} & entry_txn[entry]);
      src = src | ({6{pick[entry]}} & entry_src[entry]);
      tgt = tgt | ({6{pick[entry]}} & entry_tgt[entry]);
    end
  end

  // DAT header
  // CompData for ReadShared carries SC, and every other line carries UD.
  logic [31:0] header;

  always_comb begin
    header = '0;
    header[DAT_OPCODE_LSB +: 4] = opcode;
    header[DAT_RESP_LSB +: 3] = RESP_UD;
    header[DAT_BEAT_LSB] = beat;
    case (opcode)
      DAT_COMP_DATA: begin
        header[DAT_TXN_LSB +: 8] = txn;
        header[DAT_ID_LSB +: 6] = src;
        if (read_shared) begin
          header[DAT_RESP_LSB +: 3] = RESP_SC;
        end
      end
      DAT_STASH_DATA: begin
        header[DAT_TXN_LSB +: 8] = STASH_TXN_FLAG | {2'b00, index};
        header[DAT_ID_LSB +: 6] = tgt;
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
        lb_rd_beat <= beat;
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    lb_rd_index <= index;
    lb_rd_header <= header;
  end

  // the last beat counts as sent when the line buffer takes it
  logic [63:0] done_onehot;

  hnsf_engine_decode u_done (
    .enable (lb_rd_valid && lb_rd_ready && lb_rd_beat),
    .index  (lb_rd_index),
    .onehot (done_onehot)
  );

  assign lb_done = done_onehot[TT_DEPTH-1:0];
  assign victim_lb_done = done_onehot[32 +: VICTIMS];

endmodule
