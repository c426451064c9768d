module hnsf_fanout
  import hnsf_pkg::*;
#(
  parameter int TT_DEPTH = 16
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
  output logic [31:0]                   taken_target,

  // SNP out
  output logic                          snp_out_valid,
  output logic [95:0]                   snp_out_flit,
  input  logic                          snp_out_ready
);

  localparam int N = TT_DEPTH + VICTIMS;

  logic load;
  logic advance;
  logic advance_clk;

  assign load = !snp_out_valid || snp_out_ready;

  // first snoop of a new job
  // It is registered here so that the job stage's path ends at a flop, and it goes out
  // ahead of the jobs in turn, which wait meanwhile.
  logic                fresh_valid;
  logic [TT_DEPTH-1:0] fresh_entry;
  logic [31:0]         fresh_target;
  logic [3:0]          fresh_opcode;
  logic                fresh_free;
  logic                fresh_send;
  logic                fresh_clk;

  assign fresh_free = !fresh_valid || load;
  assign fresh_send = fresh_valid && load;
  assign first_taken = first_valid && fresh_free;
  assign advance = load && !fresh_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_valid <= 1'b0;
    end else if (fresh_free) begin
      fresh_valid <= first_valid;
    end
  end

  hnsf_clk_gate u_fresh_gate (
    .clk         (clk),
    .enable      (fresh_free),
    .test_enable (scan_en),
    .gated_clk   (fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    fresh_entry <= first_entry;
    fresh_target <= first_target;
    fresh_opcode <= first_opcode;
  end

  assign taken_target = fresh_target;

  // jobs in turn, one flit each, picked from flags a cycle old
  logic [N-1:0] pending;
  logic [N-1:0] next_pick;
  logic         next_any;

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
    .advance (advance),
    .grant   (next_pick),
    .any     (next_any)
  );

  // pick stage
  // A pick waits out any SNP stall, in which its entry can finish that job and take a new
  // one that may not snoop yet. It is served only while the entry's flag is still set.
  logic [N-1:0] pick;
  logic [N-1:0] pick_live;
  logic         pick_valid;
  logic [31:0]  pick_vector;

  assign pick_live = pick & pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (advance) begin
      pick_valid <= next_any;
    end
  end

  always_comb begin
    pick_vector = '0;
    for (int entry = 0; entry < TT_DEPTH; entry++) begin
      pick_vector = pick_vector | ({32{pick_live[entry]}} & entry_vector[entry]);
    end
    for (int victim = 0; victim < VICTIMS; victim++) begin
      pick_vector = pick_vector | ({32{pick_live[TT_DEPTH+victim]}} & victim_vector[victim]);
    end
  end

  // serve stage, which holds its own copy of the targets left
  // When the entry being served is picked again, the table has not yet dropped the target
  // sent in this cycle, so the copy takes the remaining targets instead. The lowest target
  // of the copy is found as it is loaded, to keep the search out of the serve cycle.
  logic [N-1:0] serve_entry;
  logic         serve_valid;
  logic [31:0]  serve_vector;
  logic         serve_offer;
  logic [2:0]   serve_op;
  logic [5:0]   serve_tgt;
  logic         serve_victim;
  logic [31:0]  serve_first;
  logic         serve_any;
  logic         serve;
  logic         again;
  logic [31:0]  next_vector;
  logic [31:0]  next_first;
  logic         next_vector_any;

  always_comb begin
    serve_offer = 1'b0;
    serve_op = '0;
    serve_tgt = '0;
    for (int entry = 0; entry < TT_DEPTH; entry++) begin
      serve_offer = serve_offer | (serve_entry[entry] & entry_offer[entry]);
      serve_op = serve_op | ({3{serve_entry[entry]}} & entry_op[entry]);
      serve_tgt = serve_tgt | ({6{serve_entry[entry]}} & entry_tgt[entry]);
    end
  end

  assign serve_victim = serve_entry[N-1:TT_DEPTH] != '0;

  assign serve = advance && serve_valid && (serve_offer || serve_any);
  assign snoop_vector = serve_vector & ~serve_first;
  assign again = (pick & serve_entry) != '0;
  assign next_vector = again ? snoop_vector : pick_vector;

  hnsf_engine_first #(.N(32)) u_serve_first (
    .bits  (next_vector),
    .first (next_first),
    .above (),
    .any   (next_vector_any)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_valid <= 1'b0;
    end else if (advance) begin
      serve_valid <= pick_valid;
    end
  end

  // the one-hot selects are zero whenever their valid is low, from the first advance on
  hnsf_clk_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    pick <= next_pick;
    serve_entry <= pick_live;
    serve_vector <= next_vector;
    serve_first <= next_first;
    serve_any <= next_vector_any;
  end

  // entry updates
  assign snoop_load = (serve && !serve_offer) ? serve_entry[TT_DEPTH-1:0] : '0;
  assign victim_snoop_load = serve ? serve_entry[N-1:TT_DEPTH] : '0;
  assign offer_sent = (serve && serve_offer) ? serve_entry[TT_DEPTH-1:0] : '0;

  // flit source, the fresh snoop or else the served entry
  logic [N-1:0] source;
  logic [63:0]  source_index_onehot;
  logic [5:0]   source_index;
  logic [41:0]  source_line;
  logic [31:0]  target_onehot;
  logic [4:0]   target_index;
  logic [5:0]   target_id;
  logic [3:0]   opcode;

  assign source = fresh_valid ? {{VICTIMS{1'b0}}, fresh_entry} : serve_entry;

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

  assign target_onehot = fresh_valid ? fresh_target : serve_first;

  hnsf_engine_encode #(.N(32), .W(5)) u_target_index (
    .onehot (target_onehot),
    .index  (target_index)
  );

  always_comb begin
    target_id = {1'b0, target_index};
    if (fresh_valid) begin
      opcode = fresh_opcode;
    end else if (serve_offer) begin
      opcode = SNP_STASH_OFFER;
      target_id = serve_tgt;
    end else if (serve_victim || serve_op == REQ_READ_UNIQUE[2:0]) begin
      opcode = SNP_UNIQUE;
    end else if (serve_op == REQ_READ_SHARED[2:0]) begin
      opcode = SNP_SHARED;
    end else begin
      opcode = SNP_MAKE_INVALID;
    end
  end

  // output register, which drives the mesh port
  logic [95:0] flit;
  logic        flit_clk;

  always_comb begin
    flit = '0;
    flit[SNP_OPCODE_LSB +: 4] = opcode;
    flit[SNP_TXN_LSB +: 8] = {2'b00, source_index};
    flit[SNP_TGT_LSB +: 6] = target_id;
    flit[SNP_ADDR_LSB +: 42] = source_line;
  end

  hnsf_clk_gate u_flit_gate (
    .clk         (clk),
    .enable      (fresh_send || serve),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_out_valid <= 1'b0;
    end else if (load) begin
      snp_out_valid <= fresh_send || serve;
    end
  end

  always_ff @(posedge flit_clk) begin
    snp_out_flit <= flit;
  end

endmodule
