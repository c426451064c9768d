module hnsf_fanout
  import hnsf_pkg::*;
#(
  parameter int TT_DEPTH = 24
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // request entries
  input  logic [TT_DEPTH-1:0]           snoop_pending,
  input  logic [TT_DEPTH-1:0][31:0]     entry_vector,
  input  logic [TT_DEPTH-1:0]           entry_offer,
  input  logic [TT_DEPTH-1:0][2:0]      entry_op,
  input  logic [TT_DEPTH-1:0][5:0]      entry_tgt,
  input  logic [TT_DEPTH-1:0][41:0]     entry_line,
  output logic [TT_DEPTH-1:0]           snoop_load,
  output logic [TT_DEPTH-1:0]           offer_sent,

  // victim entries
  input  logic [VICTIMS-1:0]            victim_snoop_pending,
  input  logic [VICTIMS-1:0][31:0]      victim_vector,
  input  logic [VICTIMS-1:0][41:0]      victim_line,
  output logic [VICTIMS-1:0]            victim_snoop_load,

  // remaining targets of the served entry
  output logic [31:0]                   snoop_vector,

  // first snoop of a new job
  input  logic                          first_valid,
  input  logic [TT_DEPTH-1:0]           first_entry,
  input  logic [31:0]                   first_target,
  input  logic [3:0]                    first_opcode,
  output logic                          first_taken,

  // SNP out
  output logic                          snp_out_valid,
  output logic [95:0]                   snp_out_flit,
  input  logic                          snp_out_ready
);

  localparam int N = TT_DEPTH + VICTIMS;

  logic [N-1:0] pending;
  logic [N-1:0] pick;
  logic         pick_valid;
  logic [N-1:0] next_pick;
  logic         next_any;
  logic         load;

  assign load = !snp_out_valid || snp_out_ready;

  // one flit per job in turn, picked from flags a cycle old
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= {victim_snoop_pending, snoop_pending};
    end
  end

  hnsf_engine_rr_split #(.LOW(TT_DEPTH), .HIGH(VICTIMS)) u_rr (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (pending),
    .advance (load),
    .grant   (next_pick),
    .any     (next_any)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= '0;
      pick_valid <= 1'b0;
    end else if (load) begin
      pick <= next_pick;
      pick_valid <= next_any;
    end
  end

  // served entry
  // A pick whose last target went out in the previous cycle finds nothing and sends nothing.
  logic        pick_offer;
  logic [31:0] pick_vector;
  logic [2:0]  pick_op;
  logic [5:0]  pick_tgt;
  logic        pick_victim;
  logic [31:0] pick_first;
  logic        pick_any;

  always_comb begin
    pick_vector = '0;
    pick_offer = 1'b0;
    pick_op = '0;
    pick_tgt = '0;
    for (int entry = 0; entry < TT_DEPTH; entry++) begin
      pick_vector = pick_vector | ({32{pick[entry]}} & entry_vector[entry]);
      pick_offer = pick_offer | (pick[entry] & entry_offer[entry]);
      pick_op = pick_op | ({3{pick[entry]}} & entry_op[entry]);
      pick_tgt = pick_tgt | ({6{pick[entry]}} & entry_tgt[entry]);
    end
    for (int victim = 0; victim < VICTIMS; victim++) begin
      pick_vector = pick_vector | ({32{pick[TT_DEPTH+victim]}} & victim_vector[victim]);
    end
  end

  assign pick_victim = pick[N-1:TT_DEPTH] != '0;

  hnsf_engine_first #(.N(32)) u_pick_first (
    .bits  (pick_vector),
    .first (pick_first),
    .above (),
    .any   (pick_any)
  );

  // flit source, the registered pick or else the first snoop of a new job
  logic         serve;
  logic         bypass;
  logic [N-1:0] source;
  logic [63:0]  source_index_onehot;
  logic [5:0]   source_index;
  logic [41:0]  source_line;
  logic [31:0]  target_onehot;
  logic [4:0]   target_index;
  logic [5:0]   target_id;
  logic [3:0]   opcode;

  assign serve = load && pick_valid && (pick_offer || pick_any);
  assign bypass = load && !pick_valid && first_valid;
  assign first_taken = bypass;
  assign source = pick_valid ? pick : {{VICTIMS{1'b0}}, first_entry};

  always_comb begin
    source_index_onehot = '0;
    source_index_onehot[TT_DEPTH-1:0] = source[TT_DEPTH-1:0];
    source_index_onehot[32 +: VICTIMS] = source[N-1:TT_DEPTH];
  end

  hnsf_engine_encode #(.N(64), .W(6)) u_source_index (
    .onehot (source_index_onehot),
    .index  (source_index)
  );

  always_comb begin
    source_line = '0;
    for (int entry = 0; entry < TT_DEPTH; entry++) begin
      source_line = source_line | ({42{source[entry]}} & entry_line[entry]);
    end
    for (int victim = 0; victim < VICTIMS; victim++) begin
      source_line = source_line | ({42{source[TT_DEPTH+victim]}} & victim_line[victim]);
    end
  end

  assign target_onehot = pick_valid ? pick_first : first_target;

  hnsf_engine_encode #(.N(32), .W(5)) u_target_index (
    .onehot (target_onehot),
    .index  (target_index)
  );

  always_comb begin
    target_id = {1'b0, target_index};
    if (!pick_valid) begin
      opcode = first_opcode;
    end else if (pick_offer) begin
      opcode = SNP_STASH_OFFER;
      target_id = pick_tgt;
    end else if (pick_victim || pick_op == REQ_READ_UNIQUE[2:0]) begin
      opcode = SNP_UNIQUE;
    end else if (pick_op == REQ_READ_SHARED[2:0]) begin
      opcode = SNP_SHARED;
    end else begin
      opcode = SNP_MAKE_INVALID;
    end
  end

  // entry updates
  assign snoop_vector = pick_vector & ~pick_first;
  assign snoop_load = (serve && !pick_offer) ? pick[TT_DEPTH-1:0] : '0;
  assign victim_snoop_load = serve ? pick[N-1:TT_DEPTH] : '0;
  assign offer_sent = (serve && pick_offer) ? pick[TT_DEPTH-1:0] : '0;

  // flit register
  logic [95:0] flit;

  always_comb begin
    flit = '0;
    flit[SNP_OPCODE_LSB +: 4] = opcode;
    flit[SNP_TXN_LSB +: 8] = {2'b00, source_index};
    flit[SNP_TGT_LSB +: 6] = target_id;
    flit[SNP_ADDR_LSB +: 42] = source_line;
  end

  logic stage_clk;

  hnsf_clk_gate u_stage_gate (
    .clk         (clk),
    .enable      (serve || bypass),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_out_valid <= 1'b0;
    end else if (load) begin
      snp_out_valid <= serve || bypass;
    end
  end

  always_ff @(posedge stage_clk) begin
    snp_out_flit <= flit;
  end

endmodule
