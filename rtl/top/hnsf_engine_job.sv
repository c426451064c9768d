module hnsf_engine_job
  import hnsf_pkg::*;
#(
  parameter int TT_DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // banks, after their clamps
  input  logic [BANKS-1:0]              bank_rsp_valid,
  input  logic [BANKS-1:0][5:0]         bank_rsp_id,
  input  logic [BANKS-1:0][1:0]         bank_rsp_state,
  input  logic [BANKS-1:0][31:0]        bank_rsp_presence,
  input  logic [BANKS-1:0]              bank_rsp_victim_valid,
  input  logic [BANKS-1:0][25:0]        bank_rsp_victim_tag,
  input  logic [BANKS-1:0][31:0]        bank_rsp_victim_presence,
  input  logic [BANKS-1:0][1:0]         bank_rsp_parity_error,
  output logic [BANKS-1:0]              response_seen,

  // the accepted operation that this response answers
  input  logic                          accept_valid,
  input  logic [1:0]                    accept_class,
  input  logic [4:0]                    accept_src,
  input  logic [7:0]                    accept_set,

  // skip tokens
  input  logic                          skip_valid,
  input  logic [5:0]                    skip_index,
  input  logic [1:0]                    skip_class,
  input  logic [4:0]                    skip_src,
  output logic                          skip_take,
  input  logic                          insert_busy,

  // request entries
  input  logic [TT_DEPTH-1:0]           entry_valid,
  input  logic [TT_DEPTH-1:0]           entry_in_flight,
  input  logic [TT_DEPTH-1:0]           entry_discard,
  output logic [TT_DEPTH-1:0]           job_hit,
  output logic                          job_skip,
  output logic [31:0]                   job_vector,
  output logic [5:0]                    job_count,
  output logic                          job_none,
  output logic                          job_share,

  // first snoop straight to the fan-out when it is idle
  output logic                          first_valid,
  output logic [TT_DEPTH-1:0]           first_entry,
  output logic [31:0]                   first_target,
  output logic [3:0]                    first_opcode,
  input  logic                          first_taken,
  input  logic [31:0]                   taken_target,

  // victims
  input  logic [BANKS-1:0]              victim_reserved,
  output logic [BANKS-1:0]              victim_unreserve,
  output logic [BANKS-1:0]              victim_fill,
  output logic [33:0]                   fill_key,
  output logic [31:0]                   fill_vector,
  output logic [5:0]                    fill_count,

  // mode and errors
  input  logic [1:0]                    mode,
  input  logic                          sweep_end,
  output logic                          tag_parity,
  output logic                          presence_parity,
  output logic                          bank_protocol,
  output logic [1:0]                    error_bank,
  output logic [7:0]                    error_set
);

  localparam logic [1:0] CLASS_NONE = 2'd0;
  localparam logic [1:0] CLASS_READ_SHARED = 2'd1;
  localparam logic [1:0] CLASS_READ_UNIQUE = 2'd2;
  localparam logic [1:0] CLASS_STASH = 2'd3;

  // response capture
  // Dispatch tries one bank per cycle and the bank latency is fixed, so at most one bank
  // responds in a cycle, and a bank drives every rsp output low with rsp_valid low. The
  // four banks' outputs are therefore merged by an OR ahead of a single capture register.
  // Only the strobes are reset, because the clamps hold every bank output low in reset.
  logic [BANKS-1:0] captured_valid;
  logic [5:0]       merged_id;
  logic [1:0]       merged_state;
  logic [31:0]      merged_presence;
  logic             merged_victim;
  logic [25:0]      merged_victim_tag;
  logic [31:0]      merged_victim_presence;
  logic [1:0]       merged_parity;

  always_comb begin
    merged_id = '0;
    merged_state = '0;
    merged_presence = '0;
    merged_victim = 1'b0;
    merged_victim_tag = '0;
    merged_victim_presence = '0;
    merged_parity = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      merged_id = merged_id | bank_rsp_id[bank];
      merged_state = merged_state | bank_rsp_state[bank];
      merged_presence = merged_presence | bank_rsp_presence[bank];
      merged_victim = merged_victim | bank_rsp_victim_valid[bank];
      merged_victim_tag = merged_victim_tag | bank_rsp_victim_tag[bank];
      merged_victim_presence = merged_victim_presence | bank_rsp_victim_presence[bank];
      merged_parity = merged_parity | bank_rsp_parity_error[bank];
    end
  end

  logic        response;
  logic [1:0]  response_bank;
  logic [5:0]  response_id;
  logic [1:0]  response_state;
  logic [31:0] response_presence;
  logic        response_victim;
  logic [25:0] response_victim_tag;
  logic [31:0] response_victim_presence;
  logic [1:0]  response_parity;

  // response has its own flop to keep the OR of the strobes off the job stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_valid <= '0;
      response <= 1'b0;
    end else begin
      captured_valid <= bank_rsp_valid;
      response <= bank_rsp_valid != '0;
    end
  end

  always_ff @(posedge clk) begin
    response_id <= merged_id;
    response_state <= merged_state;
    response_presence <= merged_presence;
    response_victim <= merged_victim;
    response_victim_tag <= merged_victim_tag;
    response_victim_presence <= merged_victim_presence;
    response_parity <= merged_parity;
  end

  assign response_seen = captured_valid;

  hnsf_engine_encode #(.N(BANKS), .W(2)) u_response_bank (
    .onehot (captured_valid),
    .index  (response_bank)
  );

  // stage a
  // A skip is taken only in a cycle with neither a bank response nor a victim insertion.
  // The response and the skip token are each worked out in full, and the response
  // selects between them at the end, so that no decode waits for the choice.
  logic        job;
  logic [5:0]  job_index;
  logic [1:0]  job_class;
  logic [TT_DEPTH-1:0] job_onehot;
  logic [TT_DEPTH-1:0] response_onehot;
  logic [TT_DEPTH-1:0] skip_onehot;
  logic        response_expected;
  logic        skip_expected;
  logic        response_discard;
  logic        skip_discard;
  logic        expected;

  assign skip_take = skip_valid && !response && !insert_busy;
  assign job = response || skip_take;
  assign job_index = response ? response_id : skip_index;
  assign job_class = response ? accept_class : skip_class;

  for (genvar entry = 0; entry < TT_DEPTH; entry++) begin : g_job_decode
    assign response_onehot[entry] = response_id == 6'(entry);
    assign skip_onehot[entry] = skip_index == 6'(entry);
  end

  assign job_onehot = response ? response_onehot : (skip_take ? skip_onehot : '0);

  always_comb begin
    response_expected = 1'b0;
    skip_expected = 1'b0;
    response_discard = 1'b0;
    skip_discard = 1'b0;
    for (int entry = 0; entry < TT_DEPTH; entry++) begin
      response_expected = response_expected | (response_onehot[entry] & entry_valid[entry] & entry_in_flight[entry]);
      skip_expected = skip_expected | (skip_onehot[entry] & entry_valid[entry] & entry_in_flight[entry]);
      response_discard = response_discard | (response_onehot[entry] & entry_discard[entry]);
      skip_discard = skip_discard | (skip_onehot[entry] & entry_discard[entry]);
    end
  end

  assign expected = response ? response_expected : (skip_take && skip_expected);

  // untrusted since the last sweep
  // The sequencer reaches broadcast mode two cycles after a tag- or state-slice error, and
  // not at all while it drains for a power-down, so the error is kept here and every later
  // response takes the broadcast set until the sweep has erased what the bad read wrote.
  logic untrusted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      untrusted <= 1'b0;
    end else if (sweep_end) begin
      untrusted <= 1'b0;
    end else if (response && response_parity[1]) begin
      untrusted <= 1'b1;
    end
  end

  // snoop set, fixed by the mode now in force
  // A skipped pass takes the broadcast set, and so does a response with a tag- or state-slice
  // parity error, whose hit and presence cannot be trusted.
  logic        filtered;
  logic        owned;
  logic [31:0] response_requester;
  logic [31:0] skip_requester;
  logic [31:0] others;
  logic [31:0] filtered_vector;
  logic [31:0] response_vector;
  logic [31:0] skip_vector;
  logic [31:0] vector;

  assign filtered = mode == MODE_FILTERED && !response_parity[1] && !untrusted;
  assign owned = response_state == ST_E || response_state == ST_M;
  assign response_requester = 32'b1 << accept_src;
  assign skip_requester = 32'b1 << skip_src;
  assign others = response_presence & ~response_requester;

  always_comb begin
    case (accept_class)
      CLASS_READ_SHARED: filtered_vector = owned ? others : '0;
      CLASS_READ_UNIQUE: filtered_vector = others;
      CLASS_STASH: filtered_vector = response_presence;
      default: filtered_vector = '0;
    endcase
  end

  always_comb begin
    case (accept_class)
      CLASS_READ_SHARED, CLASS_READ_UNIQUE: response_vector = filtered ? filtered_vector : ~response_requester;
      CLASS_STASH: response_vector = filtered ? filtered_vector : '1;
      default: response_vector = '0;
    endcase
  end

  always_comb begin
    case (skip_class)
      CLASS_READ_SHARED, CLASS_READ_UNIQUE: skip_vector = ~skip_requester;
      CLASS_STASH: skip_vector = '1;
      default: skip_vector = '0;
    endcase
  end

  assign vector = response ? response_vector : skip_vector;

  // first target
  // Only a filtered set needs the priority search. Every broadcast set starts at cluster 0,
  // or at cluster 1 when cluster 0 is the requester of a read.
  logic [31:0] filtered_first;
  logic        filtered_any;
  logic [31:0] response_broadcast_first;
  logic [31:0] skip_broadcast_first;
  logic [31:0] response_first;
  logic        response_any;
  logic        skip_any;
  logic        response_live;
  logic        skip_live;

  hnsf_engine_first #(.N(32)) u_first (
    .bits  (filtered_vector),
    .first (filtered_first),
    .above (),
    .any   (filtered_any)
  );

  assign response_broadcast_first = (accept_class != CLASS_STASH && accept_src == '0) ? 32'd2 : 32'd1;
  assign skip_broadcast_first = (skip_class != CLASS_STASH && skip_src == '0) ? 32'd2 : 32'd1;
  assign response_first = filtered ? filtered_first : response_broadcast_first;
  assign response_any = filtered ? filtered_any : accept_class != CLASS_NONE;
  assign skip_any = skip_class != CLASS_NONE;
  assign response_live = response_expected && !response_discard;
  assign skip_live = skip_take && skip_expected && !skip_discard;

  assign first_valid = response ? response_any && response_live : skip_any && skip_live;
  assign first_entry = job_onehot;
  assign first_target = response ? response_first : skip_broadcast_first;

  always_comb begin
    case (job_class)
      CLASS_READ_SHARED: first_opcode = SNP_SHARED;
      CLASS_READ_UNIQUE: first_opcode = SNP_UNIQUE;
      default: first_opcode = SNP_MAKE_INVALID;
    endcase
  end

  // stage b, where the entry takes its snoop set
  // The fan-out still holds the first target when it took one, so only the strobe is kept.
  logic        stage_valid;
  logic [5:0]  stage_index;
  logic [31:0] stage_vector;
  logic        stage_taken;
  logic        stage_skip;
  logic        stage_share;
  logic [TT_DEPTH-1:0] stage_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= job && expected;
    end
  end

  always_ff @(posedge clk) begin
    stage_index <= job_index;
    stage_vector <= vector;
    stage_taken <= first_taken;
    stage_skip <= !response;
    stage_share <= response && !response_parity[1] && others != '0;
  end

  for (genvar entry = 0; entry < TT_DEPTH; entry++) begin : g_stage_decode
    assign stage_onehot[entry] = stage_valid && stage_index == 6'(entry);
  end

  assign job_hit = stage_onehot;
  assign job_skip = stage_skip;
  assign job_share = stage_share;
  assign job_vector = stage_taken ? stage_vector & ~taken_target : stage_vector;

  // nothing to snoop, known ahead of the count
  assign job_none = stage_vector == '0;

  hnsf_engine_count #(.N(32), .W(6)) u_job_count (
    .bits  (stage_vector),
    .count (job_count)
  );

  // victim of an allocation, in a reserved entry of its bank
  // A victim reported beside a tag- or state-slice parity error is dropped with its
  // reservation. Its tag may be wrong, and the node stays in broadcast mode until a sweep
  // and a flush, which leave no copy untracked.
  logic reserved_here;
  logic victim_kept;

  assign reserved_here = |(victim_reserved & captured_valid);
  assign victim_kept = response_victim && !response_parity[1];
  assign victim_fill = (victim_kept && reserved_here) ? captured_valid : '0;
  assign victim_unreserve = (!victim_kept && response_expected && accept_class != CLASS_NONE) ? captured_valid : '0;
  assign fill_key = {response_victim_tag, accept_set};
  assign fill_vector = response_victim_presence;

  hnsf_engine_count #(.N(32), .W(6)) u_fill_count (
    .bits  (response_victim_presence),
    .count (fill_count)
  );

  // errors
  assign tag_parity = response && response_parity[1];
  assign presence_parity = response && response_parity[0];
  assign bank_protocol = response && (!response_expected || !accept_valid || (response_victim && !reserved_here));
  assign error_bank = response_bank;
  assign error_set = accept_set;

endmodule
