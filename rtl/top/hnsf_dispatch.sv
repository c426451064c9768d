module hnsf_dispatch
  import hnsf_pkg::*;
#(
  parameter int TT_DEPTH = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // request entries
  input  logic [TT_DEPTH-1:0]            pass_ready,
  input  logic [TT_DEPTH-1:0]            may_allocate,
  input  logic [TT_DEPTH-1:0]            entry_second,
  input  logic [TT_DEPTH-1:0][2:0]       entry_op,
  input  logic [TT_DEPTH-1:0][41:0]      entry_line,
  input  logic [TT_DEPTH-1:0][4:0]       entry_src,
  input  logic [TT_DEPTH-1:0][4:0]       entry_tgt,
  output logic [TT_DEPTH-1:0]            dispatched,

  // a request allocated now with nothing ahead of it
  input  logic                           fresh_valid,
  input  logic [TT_DEPTH-1:0]            fresh_onehot,
  input  logic [1:0]                     fresh_bank,

  // mode and victim entries
  input  logic [1:0]                     mode,
  input  logic                           dispatch_enable,
  input  logic [BANKS-1:0]               victim_free,
  output logic [BANKS-1:0]               victim_reserve,

  // skipped passes go to the job stage as tokens
  output logic                           skip_valid,
  output logic [5:0]                     skip_index,
  output logic [1:0]                     skip_class,
  output logic [4:0]                     skip_src,
  input  logic                           skip_take,

  // accepted operations, aligned with their responses at capture
  output logic                           accept_valid,
  output logic [1:0]                     accept_class,
  output logic [4:0]                     accept_src,
  output logic [7:0]                     accept_set,

  // banks
  output logic [BANKS-1:0]               bank_req_valid,
  input  logic [BANKS-1:0]               bank_req_ready,
  output logic [BANKS-1:0][2:0]          bank_req_op,
  output logic [BANKS-1:0][5:0]          bank_req_id,
  output logic [BANKS-1:0][7:0]          bank_req_set,
  output logic [BANKS-1:0][25:0]         bank_req_tag,
  output logic [BANKS-1:0][4:0]          bank_req_src,
  output logic [BANKS-1:0][31:0]         bank_req_mask,
  input  logic [BANKS-1:0]               response_seen,
  output logic [BANKS-1:0]               bank_busy
);

  // snoop classes carried to the job stage
  localparam logic [1:0] CLASS_NONE = 2'd0;
  localparam logic [1:0] CLASS_READ_SHARED = 2'd1;
  localparam logic [1:0] CLASS_READ_UNIQUE = 2'd2;
  localparam logic [1:0] CLASS_STASH = 2'd3;

  // presentation pacing
  // bank_req_valid is high for one cycle per try, and at most one bank is tried per cycle.
  // Bank responses then never arrive in the same cycle, which the job stage relies on.
  logic [BANKS-1:0] ready_seen;
  logic [BANKS-1:0] tried;
  logic [BANKS-1:0] accepted;
  logic [BANKS-1:0] accepted_before;
  logic [BANKS-1:0] pending;
  logic [BANKS-1:0] can_try;
  logic [BANKS-1:0] retry_want;
  logic [BANKS-1:0] retry_pick;
  logic             retry_any;
  logic [BANKS-1:0] load_free;

  assign accepted = tried & ready_seen;
  assign can_try = ~bank_req_valid & ~accepted_before;
  assign retry_want = pending & ~accepted & can_try;
  assign load_free = (~pending | accepted) & can_try;

  hnsf_engine_first #(.N(BANKS)) u_retry (
    .bits  (retry_want),
    .first (retry_pick),
    .above (),
    .any   (retry_any)
  );

  // candidate selection, one cycle ahead of the bank request
  // A waiting entry is chosen by round robin and only its position is registered. Its fields
  // are read in the next cycle, straight into the bank request register. A request arriving
  // with nothing ahead of it is its own candidate in the cycle after its allocation, when no
  // waiting entry was chosen, and its fields are read from its entry in the same way.
  logic                broadcast;
  logic                grant_valid;
  logic [TT_DEPTH-1:0] grant_onehot;
  logic [1:0]          grant_bank;
  logic                fresh_held;
  logic [TT_DEPTH-1:0] fresh_held_onehot;
  logic [1:0]          fresh_held_bank;
  logic                cand_valid;
  logic [TT_DEPTH-1:0] cand_onehot;
  logic [1:0]          cand_bank;
  logic [TT_DEPTH-1:0] eligible;
  logic [TT_DEPTH-1:0] grant;
  logic                grant_any;

  assign broadcast = mode != MODE_TRACKING && mode != MODE_FILTERED;
  assign cand_valid = grant_valid || fresh_held;
  assign cand_onehot = grant_valid ? grant_onehot : (fresh_held ? fresh_held_onehot : '0);
  assign cand_bank = grant_valid ? grant_bank : fresh_held_bank;

  // candidate eligibility
  // A candidate is chosen only for a bank that can take a request in the next cycle, on the
  // assumption that a request presented now is accepted, and that has a free victim entry for
  // an allocating operation. Both are hints. The checks when the candidate is used are exact.
  logic [BANKS-1:0] victim_free_hint;
  logic [BANKS-1:0] bank_soon;
  logic [BANKS-1:0] cand_bank_taken;

  always_comb begin
    cand_bank_taken = '0;
    cand_bank_taken[cand_bank] = cand_valid;
  end

  assign bank_soon = ~cand_bank_taken & ~accepted & ~(pending & ~bank_req_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_free_hint <= '0;
    end else begin
      victim_free_hint <= victim_free & ~victim_reserve;
    end
  end

  always_comb begin
    for (int entry = 0; entry < TT_DEPTH; entry++) begin
      eligible[entry] = pass_ready[entry] && !cand_onehot[entry]
                        && (broadcast
                            || (bank_soon[entry_line[entry][1:0]]
                                && (!may_allocate[entry] || victim_free_hint[entry_line[entry][1:0]])));
    end
  end

  hnsf_engine_rr #(.N(TT_DEPTH)) u_rr (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (1'b1),
    .grant   (grant),
    .any     (grant_any)
  );

  logic [1:0] grant_line_bank;

  always_comb begin
    grant_line_bank = '0;
    for (int entry = 0; entry < TT_DEPTH; entry++) begin
      grant_line_bank = grant_line_bank | ({2{grant[entry]}} & entry_line[entry][1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_onehot <= '0;
      grant_bank <= '0;
      fresh_held <= 1'b0;
      fresh_held_onehot <= '0;
      fresh_held_bank <= '0;
    end else begin
      grant_valid <= grant_any;
      grant_onehot <= grant;
      grant_bank <= grant_line_bank;
      fresh_held <= fresh_valid;
      fresh_held_onehot <= fresh_onehot;
      fresh_held_bank <= fresh_bank;
    end
  end

  // fields of the candidate
  logic [5:0]  cand_index;
  logic [41:0] cand_line;
  logic [4:0]  cand_src;
  logic [4:0]  cand_tgt;
  logic [2:0]  cand_op;
  logic        cand_second;
  logic        cand_allocate;
  logic [1:0]  cand_class;

  hnsf_engine_encode #(.N(TT_DEPTH), .W(6)) u_cand_index (
    .onehot (cand_onehot),
    .index  (cand_index)
  );

  always_comb begin
    cand_line = '0;
    cand_src = '0;
    cand_tgt = '0;
    cand_op = '0;
    cand_second = 1'b0;
    cand_allocate = 1'b0;
    for (int entry = 0; entry < TT_DEPTH; entry++) begin
      cand_line = cand_line | ({42{cand_onehot[entry]}} & entry_line[entry]);
      cand_src = cand_src | ({5{cand_onehot[entry]}} & entry_src[entry]);
      cand_tgt = cand_tgt | ({5{cand_onehot[entry]}} & entry_tgt[entry]);
      cand_op = cand_op | ({3{cand_onehot[entry]}} & entry_op[entry]);
      cand_second = cand_second | (cand_onehot[entry] & entry_second[entry]);
      cand_allocate = cand_allocate | (cand_onehot[entry] & may_allocate[entry]);
    end
  end

  always_comb begin
    case (cand_op)
      REQ_READ_SHARED[2:0]: cand_class = CLASS_READ_SHARED;
      REQ_READ_UNIQUE[2:0]: cand_class = CLASS_READ_UNIQUE;
      REQ_WRITE_UNIQUE_FULL_STASH[2:0]: cand_class = cand_second ? CLASS_NONE : CLASS_STASH;
      default: cand_class = CLASS_NONE;
    endcase
  end

  // the candidate goes to its bank, or becomes a skip token in broadcast mode, or is
  // dropped and chosen again later
  logic             cand_ready;
  logic             load;
  logic             skip;
  logic [BANKS-1:0] cand_bank_onehot;
  logic [BANKS-1:0] load_bank;
  logic [2:0]       cand_bank_op;
  logic [31:0]      cand_mask;

  assign cand_ready = cand_valid && |(cand_onehot & pass_ready);

  always_comb begin
    cand_bank_onehot = '0;
    cand_bank_onehot[cand_bank] = 1'b1;
  end

  assign load = cand_ready && !broadcast && dispatch_enable && !retry_any
                && |(cand_bank_onehot & load_free)
                && (!cand_allocate || |(cand_bank_onehot & victim_free));
  assign skip = cand_ready && broadcast && !skip_valid;
  assign load_bank = load ? cand_bank_onehot : '0;
  assign dispatched = (load || skip) ? cand_onehot : '0;
  assign victim_reserve = cand_allocate ? load_bank : '0;

  always_comb begin
    cand_mask = '0;
    case (cand_op)
      REQ_READ_SHARED[2:0]: begin
        cand_bank_op = OP_ADD_SHARER;
      end
      REQ_READ_UNIQUE[2:0]: begin
        cand_bank_op = OP_MAKE_UNIQUE;
      end
      REQ_WRITE_UNIQUE_FULL_STASH[2:0]: begin
        cand_bank_op = OP_SET_PRESENCE;
        if (!cand_second) begin
          cand_mask[cand_tgt] = 1'b1;
        end
      end
      default: begin
        cand_bank_op = OP_REMOVE_SHARER;
      end
    endcase
  end

  // bank request registers
  // The fields are held inverted, because the kit's flops have only an inverted output and
  // every bit goes to a bank port; the inversion of the candidate is shared by the banks.
  // They hold through a load enable, not a clock gate, because load_bank settles late at the
  // lower banks' ports and a gate's enable is checked a tree level ahead of its registers.
  logic [BANKS-1:0][1:0] bank_class;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [2:0]  op_n;
    logic [5:0]  id_n;
    logic [7:0]  set_n;
    logic [25:0] tag_n;
    logic [4:0]  src_n;
    logic [31:0] mask_n;
    logic [1:0]  class_q;
    logic [1:0]  in_bank;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_req_valid[bank] <= 1'b0;
      end else begin
        bank_req_valid[bank] <= load_bank[bank] || retry_pick[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (load_bank[bank]) begin
        op_n <= ~cand_bank_op;
        id_n <= ~cand_index;
        set_n <= ~cand_line[9:2];
        tag_n <= ~cand_line[41:16];
        src_n <= ~cand_src;
        mask_n <= ~cand_mask;
        class_q <= cand_class;
      end
    end

    assign bank_req_op[bank] = ~op_n;
    assign bank_req_id[bank] = ~id_n;
    assign bank_req_set[bank] = ~set_n;
    assign bank_req_tag[bank] = ~tag_n;
    assign bank_req_src[bank] = ~src_n;
    assign bank_req_mask[bank] = ~mask_n;
    assign bank_class[bank] = class_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_seen[bank] <= 1'b0;
        tried[bank] <= 1'b0;
        accepted_before[bank] <= 1'b0;
        pending[bank] <= 1'b0;
        in_bank <= '0;
        bank_busy[bank] <= 1'b0;
      end else begin
        ready_seen[bank] <= bank_req_ready[bank];
        tried[bank] <= bank_req_valid[bank];
        accepted_before[bank] <= accepted[bank];
        if (load_bank[bank]) begin
          pending[bank] <= 1'b1;
        end else if (accepted[bank]) begin
          pending[bank] <= 1'b0;
        end
        in_bank <= in_bank + 2'(accepted[bank]) - 2'(response_seen[bank]);
        bank_busy[bank] <= pending[bank] || load_bank[bank] || in_bank != '0 || accepted[bank];
      end
    end
  end

  // accepted operations run down a delay line that matches the fixed bank latency, so the job
  // stage has them without a lookup when the response is captured
  logic [3:0]       delay_valid;
  logic [3:0][1:0]  delay_class;
  logic [3:0][4:0]  delay_src;
  logic [3:0][7:0]  delay_set;
  logic [1:0]       accepted_class;
  logic [4:0]       accepted_src;
  logic [7:0]       accepted_set;

  always_comb begin
    accepted_class = '0;
    accepted_src = '0;
    accepted_set = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      accepted_class = accepted_class | ({2{accepted[bank]}} & bank_class[bank]);
      accepted_src = accepted_src | ({5{accepted[bank]}} & bank_req_src[bank]);
      accepted_set = accepted_set | ({8{accepted[bank]}} & bank_req_set[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[2:0], accepted != '0};
    end
  end

  always_ff @(posedge clk) begin
    delay_class <= {delay_class[2:0], accepted_class};
    delay_src <= {delay_src[2:0], accepted_src};
    delay_set <= {delay_set[2:0], accepted_set};
  end

  assign accept_valid = delay_valid[3];
  assign accept_class = delay_class[3];
  assign accept_src = delay_src[3];
  assign accept_set = delay_set[3];

  // skip token
  logic skip_clk;

  hnsf_clk_gate u_skip_gate (
    .clk         (clk),
    .enable      (skip),
    .test_enable (scan_en),
    .gated_clk   (skip_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_valid <= 1'b0;
    end else if (skip) begin
      skip_valid <= 1'b1;
    end else if (skip_take) begin
      skip_valid <= 1'b0;
    end
  end

  always_ff @(posedge skip_clk) begin
    skip_index <= cand_index;
    skip_class <= cand_class;
    skip_src <= cand_src;
  end

endmodule
