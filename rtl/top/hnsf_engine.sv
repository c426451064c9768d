module hnsf_engine
  import hnsf_pkg::*;
#(
  parameter int TT_DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // mesh interface
  input  logic                  req_in_valid,
  input  logic [127:0]          req_in_flit,
  input  logic                  rsp_in_valid,
  input  logic [63:0]           rsp_in_flit,
  input  logic                  dat_in_valid,
  input  logic [287:0]          dat_in_flit,
  output logic [5:0]            req_entries_free,
  output logic                  snp_out_valid,
  output logic [95:0]           snp_out_flit,
  input  logic                  snp_out_ready,
  output logic                  rsp_out_valid,
  output logic [63:0]           rsp_out_flit,
  input  logic                  rsp_out_ready,

  // line buffer
  output logic                  lb_wr_valid,
  output logic [5:0]            lb_wr_index,
  output logic                  lb_wr_beat,
  output logic [255:0]          lb_wr_data,
  output logic                  lb_wr_expected,
  output logic                  lb_rd_valid,
  output logic [5:0]            lb_rd_index,
  output logic                  lb_rd_beat,
  output logic [31:0]           lb_rd_header,
  input  logic                  lb_rd_ready,
  input  logic                  lb_rd_retry,
  input  logic                  dat_out_valid,
  input  logic [21:0]           dat_out_header,
  input  logic                  dat_out_ready,

  // banks, after their clamps
  output logic [BANKS-1:0]      bank_req_valid,
  input  logic [BANKS-1:0]      bank_req_ready,
  output logic [BANKS-1:0][2:0] bank_req_op,
  output logic [BANKS-1:0][5:0] bank_req_id,
  output logic [BANKS-1:0][7:0] bank_req_set,
  output logic [BANKS-1:0][25:0] bank_req_tag,
  output logic [BANKS-1:0][4:0] bank_req_src,
  output logic [BANKS-1:0][31:0] bank_req_mask,
  input  logic [BANKS-1:0]      bank_rsp_valid,
  input  logic [BANKS-1:0][5:0] bank_rsp_id,
  input  logic [BANKS-1:0]      bank_rsp_hit,
  input  logic [BANKS-1:0][1:0] bank_rsp_state,
  input  logic [BANKS-1:0][31:0] bank_rsp_presence,
  input  logic [BANKS-1:0]      bank_rsp_victim_valid,
  input  logic [BANKS-1:0][25:0] bank_rsp_victim_tag,
  input  logic [BANKS-1:0][1:0] bank_rsp_victim_state,
  input  logic [BANKS-1:0][31:0] bank_rsp_victim_presence,
  input  logic [BANKS-1:0][1:0] bank_rsp_parity_error,

  // power sequencer
  input  logic [1:0]            mode,
  input  logic                  dispatch_enable,
  input  logic                  sweep_end,
  output logic [BANKS-1:0]      bank_busy,
  output logic                  skipped_busy,
  output logic                  engine_idle,
  output logic                  parity_broadcast,

  // error log and ring
  output logic                  err_valid,
  output logic [2:0]            err_kind,
  output logic [1:0]            err_bank,
  output logic [7:0]            err_set,
  input  logic [5:0]            node_id
);

  // table outputs
  logic                          fresh_valid;
  logic [TT_DEPTH-1:0]           fresh_onehot;
  logic [TT_DEPTH-1:0]           entry_valid;
  logic [TT_DEPTH-1:0][2:0]      entry_op;
  logic [TT_DEPTH-1:0][41:0]     entry_line;
  logic [TT_DEPTH-1:0][4:0]      entry_src;
  logic [TT_DEPTH-1:0][6:0]      entry_txn;
  logic [TT_DEPTH-1:0][4:0]      entry_tgt;
  logic [TT_DEPTH-1:0]           pass_ready;
  logic [TT_DEPTH-1:0]           may_allocate;
  logic [TT_DEPTH-1:0]           entry_second;
  logic [TT_DEPTH-1:0]           entry_in_flight;
  logic [TT_DEPTH-1:0]           entry_discard;
  logic [TT_DEPTH-1:0]           snoop_pending;
  logic [TT_DEPTH-1:0][31:0]     entry_vector;
  logic [TT_DEPTH-1:0]           entry_offer;
  logic [TT_DEPTH-1:0]           rsp_request;
  logic [TT_DEPTH-1:0][2:0]      rsp_opcode;
  logic [TT_DEPTH-1:0]           read_shared_grant;
  logic [TT_DEPTH-1:0]           rsp_last;
  logic [TT_DEPTH-1:0]           rsp_pick;
  logic                          rsp_comp_held;
  logic [5:0]                    rsp_out_index;
  logic                          dat_comp_held;
  logic [TT_DEPTH-1:0]           lb_request;
  logic [TT_DEPTH-1:0][1:0]      lb_opcode;
  logic [BANKS-1:0]              victim_free;
  logic [BANKS-1:0]              victim_reserved;
  logic [VICTIMS-1:0][33:0]      victim_key;
  logic [VICTIMS-1:0][41:0]      victim_line;
  logic [VICTIMS-1:0]            victim_snoop_pending;
  logic [VICTIMS-1:0][31:0]      victim_vector;
  logic [VICTIMS-1:0]            victim_rsp_request;
  logic [VICTIMS-1:0]            victim_lb_request;
  logic                          insert_busy;
  logic                          outbound_waiting;

  // unit strobes into the table
  logic [TT_DEPTH-1:0]           dispatched;
  logic [TT_DEPTH-1:0]           job_hit;
  logic                          job_skip;
  logic [31:0]                   job_vector;
  logic [5:0]                    job_count;
  logic                          job_none;
  logic                          job_share;
  logic [BANKS-1:0]              victim_reserve;
  logic [BANKS-1:0]              victim_unreserve;
  logic [BANKS-1:0]              victim_fill;
  logic [33:0]                   fill_key;
  logic [31:0]                   fill_vector;
  logic [5:0]                    fill_count;
  logic [TT_DEPTH-1:0]           snoop_load;
  logic [VICTIMS-1:0]            victim_snoop_load;
  logic [31:0]                   snoop_vector;
  logic [TT_DEPTH-1:0]           offer_sent;
  logic [TT_DEPTH-1:0]           rsp_sent;
  logic [VICTIMS-1:0]            victim_rsp_sent;
  logic [TT_DEPTH-1:0]           lb_done;
  logic [VICTIMS-1:0]            victim_lb_done;

  // dispatch to job stage
  logic                          skip_valid;
  logic [5:0]                    skip_index;
  logic [1:0]                    skip_class;
  logic [4:0]                    skip_src;
  logic                          skip_take;
  logic                          accept_valid;
  logic [1:0]                    accept_class;
  logic [4:0]                    accept_src;
  logic [7:0]                    accept_set;
  logic [BANKS-1:0]              response_seen;

  // job stage to fan-out
  logic                          first_valid;
  logic [TT_DEPTH-1:0]           first_entry;
  logic [31:0]                   first_target;
  logic [3:0]                    first_opcode;
  logic                          first_taken;
  logic [31:0]                   taken_target;

  // error events
  logic                          req_error;
  logic [2:0]                    req_error_kind;
  logic [1:0]                    req_error_bank;
  logic [7:0]                    req_error_set;
  logic                          rsp_error;
  logic                          dat_error;
  logic                          tag_parity;
  logic                          presence_parity;
  logic                          bank_protocol;
  logic [1:0]                    bank_error_bank;
  logic [7:0]                    bank_error_set;

  // the fan-out takes 6-bit node IDs
  logic [TT_DEPTH-1:0][5:0] fanout_tgt;

  for (genvar entry = 0; entry < TT_DEPTH; entry++) begin : g_fanout_tgt
    assign fanout_tgt[entry] = {1'b0, entry_tgt[entry]};
  end

  // Inbound data goes to the line buffer at its transaction index. Every flit takes the
  // buffer's write port for its cycle, but only a flit that some transaction expects is
  // written: the data of one that is logged as unexpected (kind 4) is dropped, and the
  // index keeps what it holds. The same match decides both, so the log and the buffer
  // always agree.
  assign lb_wr_valid = dat_in_valid;
  assign lb_wr_index = dat_in_flit[DAT_TXN_LSB +: 6];
  assign lb_wr_beat = dat_in_flit[DAT_BEAT_LSB];
  assign lb_wr_data = dat_in_flit[DAT_DATA_LSB +: 256];
  assign lb_wr_expected = !dat_error;

  // a completing RSP flit, or any beat read from the line buffer, waits in the node
  assign outbound_waiting = rsp_comp_held || lb_rd_retry || !dat_out_ready;

  hnsf_tt #(.TT_DEPTH(TT_DEPTH)) u_tt (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .req_in_valid         (req_in_valid),
    .req_in_flit          (req_in_flit),
    .node_id              (node_id),
    .req_entries_free     (req_entries_free),
    .comp_held            ({dat_comp_held, rsp_comp_held}),
    .rsp_in_valid         (rsp_in_valid),
    .rsp_in_flit          (rsp_in_flit),
    .dat_in_valid         (dat_in_valid),
    .dat_in_flit          (dat_in_flit),
    .req_error            (req_error),
    .req_error_kind       (req_error_kind),
    .req_error_bank       (req_error_bank),
    .req_error_set        (req_error_set),
    .rsp_error            (rsp_error),
    .dat_error            (dat_error),
    .fresh_valid          (fresh_valid),
    .fresh_onehot         (fresh_onehot),
    .entry_valid          (entry_valid),
    .entry_op             (entry_op),
    .entry_line           (entry_line),
    .entry_src            (entry_src),
    .entry_txn            (entry_txn),
    .entry_tgt            (entry_tgt),
    .pass_ready           (pass_ready),
    .may_allocate         (may_allocate),
    .entry_second         (entry_second),
    .entry_in_flight      (entry_in_flight),
    .entry_discard        (entry_discard),
    .dispatched           (dispatched),
    .job_hit              (job_hit),
    .job_skip             (job_skip),
    .job_vector           (job_vector),
    .job_count            (job_count),
    .job_none             (job_none),
    .job_share            (job_share),
    .sweep_end            (sweep_end),
    .victim_reserve       (victim_reserve),
    .victim_unreserve     (victim_unreserve),
    .victim_fill          (victim_fill),
    .fill_key             (fill_key),
    .fill_vector          (fill_vector),
    .fill_count           (fill_count),
    .victim_free          (victim_free),
    .victim_reserved      (victim_reserved),
    .victim_key           (victim_key),
    .victim_line          (victim_line),
    .insert_busy          (insert_busy),
    .snoop_load           (snoop_load),
    .victim_snoop_load    (victim_snoop_load),
    .snoop_vector         (snoop_vector),
    .offer_sent           (offer_sent),
    .snoop_pending        (snoop_pending),
    .entry_vector         (entry_vector),
    .entry_offer          (entry_offer),
    .victim_snoop_pending (victim_snoop_pending),
    .victim_vector        (victim_vector),
    .rsp_sent             (rsp_sent),
    .victim_rsp_sent      (victim_rsp_sent),
    .rsp_request          (rsp_request),
    .rsp_opcode           (rsp_opcode),
    .read_shared_grant    (read_shared_grant),
    .rsp_last             (rsp_last),
    .rsp_pick             (rsp_pick),
    .victim_rsp_request   (victim_rsp_request),
    .lb_done              (lb_done),
    .victim_lb_done       (victim_lb_done),
    .lb_request           (lb_request),
    .lb_opcode            (lb_opcode),
    .victim_lb_request    (victim_lb_request),
    .outbound_waiting     (outbound_waiting),
    .engine_idle          (engine_idle),
    .skipped_busy         (skipped_busy)
  );

  hnsf_dispatch #(.TT_DEPTH(TT_DEPTH)) u_dispatch (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pass_ready      (pass_ready),
    .may_allocate    (may_allocate),
    .entry_second    (entry_second),
    .entry_op        (entry_op),
    .entry_line      (entry_line),
    .entry_src       (entry_src),
    .entry_tgt       (entry_tgt),
    .dispatched      (dispatched),
    .fresh_valid     (fresh_valid),
    .fresh_onehot    (fresh_onehot),
    .fresh_bank      (req_in_flit[REQ_ADDR_LSB + 6 +: 2]),
    .mode            (mode),
    .dispatch_enable (dispatch_enable),
    .victim_free     (victim_free),
    .victim_reserve  (victim_reserve),
    .skip_valid      (skip_valid),
    .skip_index      (skip_index),
    .skip_class      (skip_class),
    .skip_src        (skip_src),
    .skip_take       (skip_take),
    .accept_valid    (accept_valid),
    .accept_class    (accept_class),
    .accept_src      (accept_src),
    .accept_set      (accept_set),
    .bank_req_valid  (bank_req_valid),
    .bank_req_ready  (bank_req_ready),
    .bank_req_op     (bank_req_op),
    .bank_req_id     (bank_req_id),
    .bank_req_set    (bank_req_set),
    .bank_req_tag    (bank_req_tag),
    .bank_req_src    (bank_req_src),
    .bank_req_mask   (bank_req_mask),
    .response_seen   (response_seen),
    .bank_busy       (bank_busy)
  );

  hnsf_engine_job #(.TT_DEPTH(TT_DEPTH)) u_job (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .bank_rsp_valid           (bank_rsp_valid),
    .bank_rsp_id              (bank_rsp_id),
    .bank_rsp_state           (bank_rsp_state),
    .bank_rsp_presence        (bank_rsp_presence),
    .bank_rsp_victim_valid    (bank_rsp_victim_valid),
    .bank_rsp_victim_tag      (bank_rsp_victim_tag),
    .bank_rsp_victim_presence (bank_rsp_victim_presence),
    .bank_rsp_parity_error    (bank_rsp_parity_error),
    .response_seen            (response_seen),
    .accept_valid             (accept_valid),
    .accept_class             (accept_class),
    .accept_src               (accept_src),
    .accept_set               (accept_set),
    .skip_valid               (skip_valid),
    .skip_index               (skip_index),
    .skip_class               (skip_class),
    .skip_src                 (skip_src),
    .skip_take                (skip_take),
    .insert_busy              (insert_busy),
    .entry_valid              (entry_valid),
    .entry_in_flight          (entry_in_flight),
    .entry_discard            (entry_discard),
    .job_hit                  (job_hit),
    .job_skip                 (job_skip),
    .job_vector               (job_vector),
    .job_count                (job_count),
    .job_none                 (job_none),
    .job_share                (job_share),
    .first_valid              (first_valid),
    .first_entry              (first_entry),
    .first_target             (first_target),
    .first_opcode             (first_opcode),
    .first_taken              (first_taken),
    .taken_target             (taken_target),
    .victim_reserved          (victim_reserved),
    .victim_unreserve         (victim_unreserve),
    .victim_fill              (victim_fill),
    .fill_key                 (fill_key),
    .fill_vector              (fill_vector),
    .fill_count               (fill_count),
    .mode                     (mode),
    .sweep_end                (sweep_end),
    .tag_parity               (tag_parity),
    .presence_parity          (presence_parity),
    .bank_protocol            (bank_protocol),
    .error_bank               (bank_error_bank),
    .error_set                (bank_error_set)
  );

  hnsf_fanout #(.TT_DEPTH(TT_DEPTH)) u_fanout (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .snoop_pending        (snoop_pending),
    .entry_vector         (entry_vector),
    .entry_offer          (entry_offer),
    .entry_op             (entry_op),
    .entry_tgt            (fanout_tgt),
    .entry_line           (entry_line),
    .snoop_load           (snoop_load),
    .offer_sent           (offer_sent),
    .victim_snoop_pending (victim_snoop_pending),
    .victim_vector        (victim_vector),
    .victim_line          (victim_line),
    .victim_snoop_load    (victim_snoop_load),
    .snoop_vector         (snoop_vector),
    .first_valid          (first_valid),
    .first_entry          (first_entry),
    .first_target         (first_target),
    .first_opcode         (first_opcode),
    .first_taken          (first_taken),
    .taken_target         (taken_target),
    .snp_out_valid        (snp_out_valid),
    .snp_out_flit         (snp_out_flit),
    .snp_out_ready        (snp_out_ready)
  );

  hnsf_engine_rsp #(.TT_DEPTH(TT_DEPTH)) u_rsp (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .rsp_request        (rsp_request),
    .rsp_opcode         (rsp_opcode),
    .read_shared_grant  (read_shared_grant),
    .rsp_last           (rsp_last),
    .entry_txn          (entry_txn),
    .entry_src          (entry_src),
    .entry_line         (entry_line),
    .rsp_sent           (rsp_sent),
    .rsp_pick           (rsp_pick),
    .victim_rsp_request (victim_rsp_request),
    .victim_key         (victim_key),
    .node_id            (node_id),
    .victim_rsp_sent    (victim_rsp_sent),
    .rsp_out_valid      (rsp_out_valid),
    .rsp_out_flit       (rsp_out_flit),
    .rsp_out_ready      (rsp_out_ready),
    .comp_held          (rsp_comp_held),
    .out_index          (rsp_out_index)
  );

  hnsf_engine_dat #(.TT_DEPTH(TT_DEPTH)) u_dat (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lb_request        (lb_request),
    .lb_opcode         (lb_opcode),
    .entry_op          (entry_op),
    .entry_txn         (entry_txn),
    .entry_src         (entry_src),
    .entry_tgt         (entry_tgt),
    .lb_done           (lb_done),
    .victim_lb_request (victim_lb_request),
    .victim_lb_done    (victim_lb_done),
    .lb_rd_valid       (lb_rd_valid),
    .lb_rd_index       (lb_rd_index),
    .lb_rd_beat        (lb_rd_beat),
    .lb_rd_header      (lb_rd_header),
    .lb_rd_ready       (lb_rd_ready),
    .rsp_out_valid     (rsp_out_valid),
    .rsp_out_index     (rsp_out_index),
    .dat_out_valid     (dat_out_valid),
    .dat_out_header    (dat_out_header),
    .dat_out_ready     (dat_out_ready),
    .comp_held         (dat_comp_held)
  );

  hnsf_engine_err u_err (
    .clk              (clk),
    .rst_n            (rst_n),
    .tag_parity       (tag_parity),
    .presence_parity  (presence_parity),
    .bank_protocol    (bank_protocol),
    .bank_error_bank  (bank_error_bank),
    .bank_error_set   (bank_error_set),
    .req_error        (req_error),
    .req_error_kind   (req_error_kind),
    .req_error_bank   (req_error_bank),
    .req_error_set    (req_error_set),
    .rsp_error        (rsp_error),
    .dat_error        (dat_error),
    .err_valid        (err_valid),
    .err_kind         (err_kind),
    .err_bank         (err_bank),
    .err_set          (err_set),
    .parity_broadcast (parity_broadcast)
  );

endmodule
