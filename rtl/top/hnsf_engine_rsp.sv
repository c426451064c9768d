module hnsf_engine_rsp
  import hnsf_pkg::*;
#(
  parameter int TT_DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // request entries
  input  logic [TT_DEPTH-1:0]           rsp_request,
  input  logic [TT_DEPTH-1:0][2:0]      rsp_opcode,
  input  logic [TT_DEPTH-1:0]           read_shared_grant,
  input  logic [TT_DEPTH-1:0]           rsp_last,
  input  logic [TT_DEPTH-1:0][6:0]      entry_txn,
  input  logic [TT_DEPTH-1:0][4:0]      entry_src,
  input  logic [TT_DEPTH-1:0][41:0]     entry_line,
  output logic [TT_DEPTH-1:0]           rsp_sent,
  output logic [TT_DEPTH-1:0]           rsp_pick,

  // victim entries, which only write memory, with PA[21:16] equal to the node ID
  input  logic [VICTIMS-1:0]            victim_rsp_request,
  input  logic [VICTIMS-1:0][33:0]      victim_key,
  input  logic [5:0]                    node_id,
  output logic [VICTIMS-1:0]            victim_rsp_sent,

  // RSP out
  output logic                          rsp_out_valid,
  output logic [63:0]                   rsp_out_flit,
  input  logic                          rsp_out_ready,

  // a completion that is still in the output register, and the index of the entry whose
  // message is there
  output logic                          comp_held,
  output logic [5:0]                    out_index
);

  localparam int N = TT_DEPTH + VICTIMS;

  // round robin over entries
  // Every waiting message is served within one turn of the entries, whatever its kind. The
  // pick is registered and checked again against the request when it is served.
  logic [N-1:0] request;
  logic [N-1:0] grant;
  logic         any;
  logic         load;
  logic [N-1:0] pick;
  logic         pick_live;
  logic         serve;

  assign request = {victim_rsp_request, rsp_request};
  assign load = !rsp_out_valid || rsp_out_ready;

  // the picked entry is left out of the next pick, because once served its request falls
  // only at the next edge
  hnsf_engine_rr_split #(.LOW(TT_DEPTH), .HIGH(VICTIMS)) u_rr (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request & ~pick),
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

  assign pick_live = |(pick & request);
  assign serve = load && pick_live;
  assign rsp_sent = serve ? pick[TT_DEPTH-1:0] : '0;
  assign rsp_pick = pick[TT_DEPTH-1:0];
  assign victim_rsp_sent = serve ? pick[N-1:TT_DEPTH] : '0;

  // fields of the picked entry
  logic [63:0] index_onehot;
  logic [5:0]  index;
  logic [3:0]  opcode;
  logic        shared;
  logic [6:0]  txn;
  logic [4:0]  src;
  logic [41:0] line;
  logic [33:0] key;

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
    opcode = (pick[N-1:TT_DEPTH] != '0) ? RSP_MEM_WRITE : 4'd0;
    shared = 1'b0;
    txn = '0;
    src = '0;
    line = '0;
    key = '0;
    for (int entry = 0; entry < TT_DEPTH; entry++) begin
      opcode = opcode | {1'b0, {3{pick[entry]}} & rsp_opcode[entry]};
      shared = shared | (pick[entry] & read_shared_grant[entry]);
      txn = txn | ({7{pick[entry]}} & entry_txn[entry]);
      src = src | ({5{pick[entry]}} & entry_src[entry]);
      line = line | ({42{pick[entry]}} & entry_line[entry]);
    end
    for (int victim = 0; victim < VICTIMS; victim++) begin
      key = key | ({34{pick[TT_DEPTH+victim]}} & victim_key[victim]);
    end
    if (pick[N-1:TT_DEPTH] != '0) begin
      line = {key[33:8], node_id, key[7:0], index[3:2]};
    end
  end

  // flit
  logic [63:0] flit;

  always_comb begin
    flit = '0;
    flit[RSP_OPCODE_LSB +: 4] = opcode;
    case (opcode)
      RSP_MEM_WRITE: begin
        flit[RSP_TXN_LSB +: 8] = {2'b00, index};
        flit[RSP_ID_LSB +: 6] = MEMORY_ID;
        flit[RSP_ADDR_LSB +: 42] = line;
      end
      // the requester's ID rides in PA[21:16], which memory restores from the flit's source
      RSP_MEM_READ: begin
        flit[RSP_TXN_LSB +: 8] = {1'b0, txn};
        flit[RSP_ID_LSB +: 6] = MEMORY_ID;
        flit[RSP_RESP_LSB +: 3] = shared ? RESP_SC : RESP_UC;
        flit[RSP_ADDR_LSB +: 42] = {line[41:16], 1'b0, src, line[9:0]};
      end
      RSP_COMP_DBID,
      RSP_DBID: begin
        flit[RSP_TXN_LSB +: 8] = {1'b0, txn};
        flit[RSP_ID_LSB +: 6] = {1'b0, src};
        flit[RSP_DBID_LSB +: 8] = {2'b00, index};
      end
      default: begin
        flit[RSP_TXN_LSB +: 8] = {1'b0, txn};
        flit[RSP_ID_LSB +: 6] = {1'b0, src};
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

  logic out_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (load) begin
      rsp_out_valid <= serve;
      out_last <= |(pick[TT_DEPTH-1:0] & rsp_last);
    end
  end

  assign comp_held = rsp_out_valid && out_last && !rsp_out_ready;

  always_ff @(posedge stage_clk) begin
    out_index <= index;
    rsp_out_flit <= flit;
  end

endmodule
