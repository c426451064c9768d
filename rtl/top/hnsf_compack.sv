module hnsf_compack
  import hnsf_pkg::*;
#(
  parameter int AHEAD_W = 5
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // a completed transaction moves in; load is set whenever port a holds a move
  // candidate, before the move is decided
  input  logic                             load,
  input  logic                             move,
  input  logic [35:0]                      move_key,
  input  logic [4:0]                       move_src,
  input  logic [7:0]                       move_txn,
  input  logic                             move_skipped,
  input  logic [AHEAD_W-1:0]               move_ahead,
  input  logic                             move_has_succ,
  input  logic [5:0]                       move_succ_n,
  input  logic                             sweep_end,
  output logic                             full,

  // line compares on PA[47:22] and PA[15:6]
  input  logic [35:0]                      req_key,
  input  logic [35:0]                      fill_key,
  output logic [COMPACK_ENTRIES-1:0]       req_match,
  output logic [COMPACK_ENTRIES-1:0]       ins_match,

  // chain, indices inverted
  input  logic [COMPACK_ENTRIES-1:0]       link,
  input  logic [5:0]                       link_index_n,
  input  logic [COMPACK_ENTRIES-1:0]       ins_pred,
  input  logic [5:0]                       ins_index_n,
  output logic [COMPACK_ENTRIES-1:0]       has_succ,
  output logic [COMPACK_ENTRIES-1:0][5:0]  succ,

  // CompAck
  input  logic                             ack_valid,
  input  logic [4:0]                       ack_src,
  input  logic [7:0]                       ack_txn,
  input  logic                             taken,
  input  logic [4:0]                       taken_src,
  input  logic [7:0]                       taken_txn,
  output logic [COMPACK_ENTRIES-1:0]       ack_match,
  input  logic [COMPACK_ENTRIES-1:0]       ack_free,

  // lines that expect the CompAck of the read allocated a cycle earlier
  input  logic [4:0]                       fresh_src,
  input  logic [6:0]                       fresh_txn,
  output logic [COMPACK_ENTRIES-1:0]       fresh_match,

  output logic [COMPACK_ENTRIES-1:0]       valid,
  output logic                             skipped_any
);

  logic [COMPACK_ENTRIES-1:0] skipped;
  logic [COMPACK_ENTRIES-1:0] slot_onehot;
  logic                       slot_any;

  // first free slot
  hnsf_engine_first #(.N(COMPACK_ENTRIES)) u_slot (
    .bits  (~valid),
    .first (slot_onehot),
    .above (),
    .any   (slot_any)
  );

  assign full = !slot_any;

  // victim line, compared in the fill cycle with the line held from the next cycle
  logic move_fill_match;

  assign move_fill_match = move_key == fill_key;

  for (genvar entry = 0; entry < COMPACK_ENTRIES; entry++) begin : g_entry
    logic        take;
    logic        field_clk;
    logic [35:0] key;
    logic [4:0]  src;
    logic [7:0]  txn;
    logic [5:0]  succ_n;
    logic        ins_hit;
    logic        ack_id;
    logic        taken_id;
    logic [AHEAD_W-1:0] ahead;
    logic [AHEAD_W-1:0] ahead_now;

    assign take = move && slot_onehot[entry];
    assign req_match[entry] = valid[entry] && key == req_key;
    assign ins_match[entry] = valid[entry] && ins_hit;
    assign ack_id = src == ack_src && txn == ack_txn;
    assign taken_id = taken && src == taken_src && txn == taken_txn;
    assign ahead_now = (taken_id && ahead != '0) ? ahead - 1'b1 : ahead;
    assign ack_match[entry] = ack_valid && valid[entry] && !ack_free[entry] && ahead_now == '0 && ack_id;
    assign fresh_match[entry] = valid[entry] && !ack_free[entry]
                                && src == fresh_src && txn == {1'b0, fresh_txn};

    // older lines and entries that expect the same CompAck, as counted in the table
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ahead <= '0;
      end else if (take) begin
        ahead <= move_ahead;
      end else begin
        ahead <= ahead_now;
      end
    end

    // The free slot loads the fields of every move candidate, as it does the successor, so
    // that the CompAck match and the move decision stay off the gate's enable. A slot that
    // is not taken stays invalid, and its fields are never read.
    hnsf_clk_gate u_field_gate (
      .clk         (clk),
      .enable      (load && slot_onehot[entry]),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      key <= move_key;
      src <= move_src;
      txn <= move_txn;
    end

    always_ff @(posedge clk) begin
      ins_hit <= slot_onehot[entry] ? move_fill_match : key == fill_key;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[entry] <= 1'b0;
        skipped[entry] <= 1'b0;
      end else if (take) begin
        valid[entry] <= 1'b1;
        skipped[entry] <= move_skipped || sweep_end;
      end else if (ack_free[entry]) begin
        valid[entry] <= 1'b0;
        skipped[entry] <= 1'b0;
      end else if (sweep_end) begin
        skipped[entry] <= 1'b1;
      end
    end

    // The free slot loads the successor of every move candidate, so that the move decision
    // stays off the successor path. A slot that is not taken stays invalid, and its
    // successor is never read.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        has_succ[entry] <= 1'b0;
      end else if (slot_onehot[entry]) begin
        has_succ[entry] <= move_has_succ;
      end else begin
        has_succ[entry] <= has_succ[entry] || link[entry] || ins_pred[entry];
      end
    end

    // the successor is held inverted, as in the request entries, because it leaves the
    // tracker
    always_ff @(posedge clk) begin
      if (slot_onehot[entry]) begin
        succ_n <= move_succ_n;
      end else if (link[entry] || ins_pred[entry]) begin
        succ_n <= ins_pred[entry] ? ins_index_n : link_index_n;
      end
    end

    assign succ[entry] = ~succ_n;
  end

  assign skipped_any = |(skipped & valid);

endmodule
