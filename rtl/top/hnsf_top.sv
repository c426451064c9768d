module hnsf_top
  import hnsf_pkg::*;
#(
  parameter int TT_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         mesh_rxreq_flitv,
  input  logic [127:0] mesh_rxreq_flit,
  output logic         mesh_rxreq_lcrdv,
  output logic         mesh_txsnp_flitv,
  output logic [95:0]  mesh_txsnp_flit,
  input  logic         mesh_txsnp_lcrdv,
  input  logic         mesh_rxrsp_flitv,
  input  logic [63:0]  mesh_rxrsp_flit,
  output logic         mesh_rxrsp_lcrdv,
  output logic         mesh_txrsp_flitv,
  output logic [63:0]  mesh_txrsp_flit,
  input  logic         mesh_txrsp_lcrdv,
  input  logic         mesh_rxdat_flitv,
  input  logic [287:0] mesh_rxdat_flit,
  output logic         mesh_rxdat_lcrdv,
  output logic         mesh_txdat_flitv,
  output logic [287:0] mesh_txdat_flit,
  input  logic         mesh_txdat_lcrdv,
  input  logic         mesh_rxlinkactivereq,
  output logic         mesh_rxlinkactiveack,
  output logic         mesh_txlinkactivereq,
  input  logic         mesh_txlinkactiveack,

  input  logic         pm_off_req,
  input  logic         pm_flush_done,
  output logic         pm_off_ack,
  output logic         pm_filtered,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  logic                          core_rst_n;
  logic                          ring_sync_rst_n;

  // mesh interface and engine
  logic                          req_in_valid;
  logic [127:0]                  req_in_flit;
  logic                          rsp_in_valid;
  logic [63:0]                   rsp_in_flit;
  logic                          dat_in_valid;
  logic [287:0]                  dat_in_flit;
  logic [5:0]                    req_entries_free;
  logic                          snp_out_valid;
  logic [95:0]                   snp_out_flit;
  logic                          snp_out_ready;
  logic                          rsp_out_valid;
  logic [63:0]                   rsp_out_flit;
  logic                          rsp_out_ready;
  logic                          dat_out_valid;
  logic [287:0]                  dat_out_flit;
  logic                          dat_out_ready;
  logic                          dat_out_room;

  // line buffer
  logic                          lb_wr_valid;
  logic [5:0]                    lb_wr_index;
  logic                          lb_wr_beat;
  logic [255:0]                  lb_wr_data;
  logic                          lb_wr_expected;
  logic                          lb_rd_valid;
  logic [5:0]                    lb_rd_index;
  logic                          lb_rd_beat;
  logic [31:0]                   lb_rd_header;
  logic                          lb_rd_ready;
  logic                          lb_rd_retry;
  logic                          lb_bist_start;
  logic                          lb_bist_done;
  logic [1:0]                    lb_bist_fail;

  // bank requests and clamped responses
  logic [BANKS-1:0]              bank_req_valid;
  logic [BANKS-1:0][2:0]         bank_req_op;
  logic [BANKS-1:0][5:0]         bank_req_id;
  logic [BANKS-1:0][7:0]         bank_req_set;
  logic [BANKS-1:0][25:0]        bank_req_tag;
  logic [BANKS-1:0][4:0]         bank_req_src;
  logic [BANKS-1:0][31:0]        bank_req_mask;
  logic [BANKS-1:0]              bank_req_ready;
  logic [BANKS-1:0]              bank_rsp_valid;
  logic [BANKS-1:0][5:0]         bank_rsp_id;
  logic [BANKS-1:0]              bank_rsp_hit;
  logic [BANKS-1:0][1:0]         bank_rsp_state;
  logic [BANKS-1:0][31:0]        bank_rsp_presence;
  logic [BANKS-1:0]              bank_rsp_victim_valid;
  logic [BANKS-1:0][25:0]        bank_rsp_victim_tag;
  logic [BANKS-1:0][1:0]         bank_rsp_victim_state;
  logic [BANKS-1:0][31:0]        bank_rsp_victim_presence;
  logic [BANKS-1:0][1:0]         bank_rsp_parity_error;
  logic [BANKS-1:0]              bank_clr_done;
  logic [BANKS-1:0]              bank_bist_done;
  logic [BANKS-1:0][7:0]         bank_bist_fail;

  // raw bank outputs, switched supply
  logic [BANKS-1:0]              raw_req_ready;
  logic [BANKS-1:0]              raw_rsp_valid;
  logic [BANKS-1:0][5:0]         raw_rsp_id;
  logic [BANKS-1:0]              raw_rsp_hit;
  logic [BANKS-1:0][1:0]         raw_rsp_state;
  logic [BANKS-1:0][31:0]        raw_rsp_presence;
  logic [BANKS-1:0]              raw_rsp_victim_valid;
  logic [BANKS-1:0][25:0]        raw_rsp_victim_tag;
  logic [BANKS-1:0][1:0]         raw_rsp_victim_state;
  logic [BANKS-1:0][31:0]        raw_rsp_victim_presence;
  logic [BANKS-1:0][1:0]         raw_rsp_parity_error;
  logic [BANKS-1:0]              raw_clr_done;
  logic [BANKS-1:0]              raw_bist_done;
  logic [BANKS-1:0][7:0]         raw_bist_fail;
  logic [BANKS-1:0][3:0]         raw_scan_out;

  // power sequencer
  logic [1:0]                    mode;
  logic                          dispatch_enable;
  logic                          sweep_end;
  logic [BANKS-1:0]              bank_busy;
  logic                          skipped_busy;
  logic                          engine_idle;
  logic                          parity_broadcast;
  logic                          bank_rst_n;
  logic                          clamp_en;
  logic                          clamp_next;
  logic                          clr_start;
  logic                          bist_start;

  // errors and ring
  logic                          err_valid;
  logic [2:0]                    err_kind;
  logic [1:0]                    err_bank;
  logic [7:0]                    err_set;
  logic [15:0]                   err_first;
  logic [15:0]                   err_count;
  logic [5:0]                    node_id;
  logic                          node_id_loaded;
  logic                          bcast_req;
  logic                          ctrl_write;
  logic                          bist_start_cmd;
  logic                          err_clear;
  logic [9:0]                    status;
  logic [33:0]                   bist_result;
  logic [7:0]                    reg_address;
  logic                          reg_write;
  logic [15:0]                   reg_wdata;
  logic [15:0]                   reg_rdata;
  logic [5:0]                    ring_node_id;
  logic                          ring_node_id_written;
  logic                          ring_bcast;
  logic                          ring_bcast_written;
  logic                          ring_ctrl_write;
  logic                          ring_ctrl_bist;
  logic                          ring_ctrl_clear;
  logic [9:0]                    ring_status;
  logic [33:0]                   ring_bist_result;
  logic [15:0]                   ring_err_first;
  logic [15:0]                   ring_err_count;

  // resets
  hnsf_rst_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  hnsf_rst_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_sync_rst_n)
  );

  // mesh port
  hnsf_mesh_if u_mesh_if (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .mesh_rxreq_flitv     (mesh_rxreq_flitv),
    .mesh_rxreq_flit      (mesh_rxreq_flit),
    .mesh_rxreq_lcrdv     (mesh_rxreq_lcrdv),
    .mesh_txsnp_flitv     (mesh_txsnp_flitv),
    .mesh_txsnp_flit      (mesh_txsnp_flit),
    .mesh_txsnp_lcrdv     (mesh_txsnp_lcrdv),
    .mesh_rxrsp_flitv     (mesh_rxrsp_flitv),
    .mesh_rxrsp_flit      (mesh_rxrsp_flit),
    .mesh_rxrsp_lcrdv     (mesh_rxrsp_lcrdv),
    .mesh_txrsp_flitv     (mesh_txrsp_flitv),
    .mesh_txrsp_flit      (mesh_txrsp_flit),
    .mesh_txrsp_lcrdv     (mesh_txrsp_lcrdv),
    .mesh_rxdat_flitv     (mesh_rxdat_flitv),
    .mesh_rxdat_flit      (mesh_rxdat_flit),
    .mesh_rxdat_lcrdv     (mesh_rxdat_lcrdv),
    .mesh_txdat_flitv     (mesh_txdat_flitv),
    .mesh_txdat_flit      (mesh_txdat_flit),
    .mesh_txdat_lcrdv     (mesh_txdat_lcrdv),
    .mesh_rxlinkactivereq (mesh_rxlinkactivereq),
    .mesh_rxlinkactiveack (mesh_rxlinkactiveack),
    .mesh_txlinkactivereq (mesh_txlinkactivereq),
    .mesh_txlinkactiveack (mesh_txlinkactiveack),
    .node_id_loaded       (node_id_loaded),
    .req_in_valid         (req_in_valid),
    .req_in_flit          (req_in_flit),
    .rsp_in_valid         (rsp_in_valid),
    .rsp_in_flit          (rsp_in_flit),
    .dat_in_valid         (dat_in_valid),
    .dat_in_flit          (dat_in_flit),
    .req_entries_free     (req_entries_free),
    .snp_out_valid        (snp_out_valid),
    .snp_out_flit         (snp_out_flit),
    .snp_out_ready        (snp_out_ready),
    .rsp_out_valid        (rsp_out_valid),
    .rsp_out_flit         (rsp_out_flit),
    .rsp_out_ready        (rsp_out_ready),
    .dat_out_valid        (dat_out_valid),
    .dat_out_flit         (dat_out_flit),
    .dat_out_ready        (dat_out_ready),
    .dat_out_room         (dat_out_room)
  );

  // transactions
  hnsf_engine #(
    .TT_DEPTH (TT_DEPTH)
  ) u_engine (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .req_in_valid             (req_in_valid),
    .req_in_flit              (req_in_flit),
    .rsp_in_valid             (rsp_in_valid),
    .rsp_in_flit              (rsp_in_flit),
    .dat_in_valid             (dat_in_valid),
    .dat_in_flit              (dat_in_flit),
    .req_entries_free         (req_entries_free),
    .snp_out_valid            (snp_out_valid),
    .snp_out_flit             (snp_out_flit),
    .snp_out_ready            (snp_out_ready),
    .rsp_out_valid            (rsp_out_valid),
    .rsp_out_flit             (rsp_out_flit),
    .rsp_out_ready            (rsp_out_ready),
    .lb_wr_valid              (lb_wr_valid),
    .lb_wr_index              (lb_wr_index),
    .lb_wr_beat               (lb_wr_beat),
    .lb_wr_data               (lb_wr_data),
    .lb_wr_expected           (lb_wr_expected),
    .lb_rd_valid              (lb_rd_valid),
    .lb_rd_index              (lb_rd_index),
    .lb_rd_beat               (lb_rd_beat),
    .lb_rd_header             (lb_rd_header),
    .lb_rd_ready              (lb_rd_ready),
    .lb_rd_retry              (lb_rd_retry),
    .dat_out_valid            (dat_out_valid),
    .dat_out_header           (dat_out_flit[21:0]),
    .dat_out_ready            (dat_out_ready),
    .bank_req_valid           (bank_req_valid),
    .bank_req_ready           (bank_req_ready),
    .bank_req_op              (bank_req_op),
    .bank_req_id              (bank_req_id),
    .bank_req_set             (bank_req_set),
    .bank_req_tag             (bank_req_tag),
    .bank_req_src             (bank_req_src),
    .bank_req_mask            (bank_req_mask),
    .bank_rsp_valid           (bank_rsp_valid),
    .bank_rsp_id              (bank_rsp_id),
    .bank_rsp_hit             (bank_rsp_hit),
    .bank_rsp_state           (bank_rsp_state),
    .bank_rsp_presence        (bank_rsp_presence),
    .bank_rsp_victim_valid    (bank_rsp_victim_valid),
    .bank_rsp_victim_tag      (bank_rsp_victim_tag),
    .bank_rsp_victim_state    (bank_rsp_victim_state),
    .bank_rsp_victim_presence (bank_rsp_victim_presence),
    .bank_rsp_parity_error    (bank_rsp_parity_error),
    .mode                     (mode),
    .dispatch_enable          (dispatch_enable),
    .sweep_end                (sweep_end),
    .bank_busy                (bank_busy),
    .skipped_busy             (skipped_busy),
    .engine_idle              (engine_idle),
    .parity_broadcast         (parity_broadcast),
    .err_valid                (err_valid),
    .err_kind                 (err_kind),
    .err_bank                 (err_bank),
    .err_set                  (err_set),
    .node_id                  (node_id)
  );

  // line buffer
  hnsf_linebuf u_linebuf (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lb_wr_valid   (lb_wr_valid),
    .lb_wr_index   (lb_wr_index),
    .lb_wr_beat    (lb_wr_beat),
    .lb_wr_data    (lb_wr_data),
    .lb_wr_expected (lb_wr_expected),
    .lb_rd_valid   (lb_rd_valid),
    .lb_rd_index   (lb_rd_index),
    .lb_rd_beat    (lb_rd_beat),
    .lb_rd_header  (lb_rd_header),
    .lb_rd_ready   (lb_rd_ready),
    .lb_rd_retry   (lb_rd_retry),
    .dat_out_valid (dat_out_valid),
    .dat_out_flit  (dat_out_flit),
    .dat_out_ready (dat_out_ready),
    .dat_out_room  (dat_out_room),
    .lb_bist_start (lb_bist_start),
    .lb_bist_done  (lb_bist_done),
    .lb_bist_fail  (lb_bist_fail)
  );

  // power sequencer
  hnsf_pwr_seq u_pwr_seq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pm_off_req       (pm_off_req),
    .pm_flush_done    (pm_flush_done),
    .pm_off_ack       (pm_off_ack),
    .pm_filtered      (pm_filtered),
    .mode             (mode),
    .dispatch_enable  (dispatch_enable),
    .bank_busy        (bank_busy),
    .skipped_busy     (skipped_busy),
    .engine_idle      (engine_idle),
    .parity_broadcast (parity_broadcast),
    .sweep_end        (sweep_end),
    .bank_rst_n       (bank_rst_n),
    .clamp_en         (clamp_en),
    .clamp_next       (clamp_next),
    .clr_start        (clr_start),
    .bist_start       (bist_start),
    .bank_ready       (bank_req_ready),
    .clr_done         (bank_clr_done),
    .bist_done        (bank_bist_done),
    .bist_fail        (bank_bist_fail),
    .lb_bist_start    (lb_bist_start),
    .lb_bist_done     (lb_bist_done),
    .lb_bist_fail     (lb_bist_fail),
    .bcast_req        (bcast_req),
    .ctrl_write       (ctrl_write),
    .bist_start_cmd   (bist_start_cmd),
    .status           (status),
    .bist_result      (bist_result)
  );

  // error log
  hnsf_err_log u_err_log (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .err_valid (err_valid),
    .err_kind  (err_kind),
    .err_bank  (err_bank),
    .err_set   (err_set),
    .err_clear (err_clear),
    .err_first (err_first),
    .err_count (err_count)
  );

  // register ring
  hnsf_ring_node u_ring_node (
    .clk         (ring_clk),
    .rst_n       (ring_sync_rst_n),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .reg_address (reg_address),
    .reg_write   (reg_write),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  hnsf_ring_regs u_ring_regs (
    .clk             (ring_clk),
    .rst_n           (ring_sync_rst_n),
    .reg_address     (reg_address),
    .reg_write       (reg_write),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .node_id         (ring_node_id),
    .node_id_written (ring_node_id_written),
    .bcast           (ring_bcast),
    .bcast_written   (ring_bcast_written),
    .ctrl_write      (ring_ctrl_write),
    .ctrl_bist       (ring_ctrl_bist),
    .ctrl_clear      (ring_ctrl_clear),
    .status          (ring_status),
    .bist_result     (ring_bist_result),
    .err_first       (ring_err_first),
    .err_count       (ring_err_count)
  );

  hnsf_ring_cdc u_ring_cdc (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_sync_rst_n),
    .scan_en              (scan_en),
    .ring_node_id         (ring_node_id),
    .ring_node_id_written (ring_node_id_written),
    .ring_bcast           (ring_bcast),
    .ring_bcast_written   (ring_bcast_written),
    .ring_ctrl_write      (ring_ctrl_write),
    .ring_ctrl_bist       (ring_ctrl_bist),
    .ring_ctrl_clear      (ring_ctrl_clear),
    .ring_status          (ring_status),
    .ring_bist_result     (ring_bist_result),
    .ring_err_first       (ring_err_first),
    .ring_err_count       (ring_err_count),
    .node_id              (node_id),
    .node_id_loaded       (node_id_loaded),
    .bcast_req            (bcast_req),
    .ctrl_write           (ctrl_write),
    .bist_start_cmd       (bist_start_cmd),
    .err_clear            (err_clear),
    .status               (status),
    .bist_result          (bist_result),
    .err_first            (err_first),
    .err_count            (err_count)
  );

  // filter banks and their clamps
  hnsf_bank u_bank0 (
    .clk                 (clk),
    .rst_n               (bank_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (raw_scan_out[0]),
    .req_valid           (bank_req_valid[0]),
    .req_ready           (raw_req_ready[0]),
    .req_op              (bank_req_op[0]),
    .req_id              (bank_req_id[0]),
    .req_set             (bank_req_set[0]),
    .req_tag             (bank_req_tag[0]),
    .req_src             (bank_req_src[0]),
    .req_mask            (bank_req_mask[0]),
    .rsp_valid           (raw_rsp_valid[0]),
    .rsp_id              (raw_rsp_id[0]),
    .rsp_hit             (raw_rsp_hit[0]),
    .rsp_state           (raw_rsp_state[0]),
    .rsp_presence        (raw_rsp_presence[0]),
    .rsp_victim_valid    (raw_rsp_victim_valid[0]),
    .rsp_victim_tag      (raw_rsp_victim_tag[0]),
    .rsp_victim_state    (raw_rsp_victim_state[0]),
    .rsp_victim_presence (raw_rsp_victim_presence[0]),
    .rsp_parity_error    (raw_rsp_parity_error[0]),
    .clr_start           (clr_start),
    .clr_done            (raw_clr_done[0]),
    .bist_start          (bist_start),
    .bist_done           (raw_bist_done[0]),
    .bist_fail           (raw_bist_fail[0])
  );

  hnsf_bank_clamp u_clamp0 (
    .clk                         (clk),
    .rst_n                       (core_rst_n),
    .clamp_next                  (clamp_next),
    .scan_en                     (scan_en),
    .req_ready                   (raw_req_ready[0]),
    .rsp_valid                   (raw_rsp_valid[0]),
    .rsp_id                      (raw_rsp_id[0]),
    .rsp_hit                     (raw_rsp_hit[0]),
    .rsp_state                   (raw_rsp_state[0]),
    .rsp_presence                (raw_rsp_presence[0]),
    .rsp_victim_valid            (raw_rsp_victim_valid[0]),
    .rsp_victim_tag              (raw_rsp_victim_tag[0]),
    .rsp_victim_state            (raw_rsp_victim_state[0]),
    .rsp_victim_presence         (raw_rsp_victim_presence[0]),
    .rsp_parity_error            (raw_rsp_parity_error[0]),
    .clr_done                    (raw_clr_done[0]),
    .bist_done                   (raw_bist_done[0]),
    .bist_fail                   (raw_bist_fail[0]),
    .scan_out                    (raw_scan_out[0]),
    .clamped_req_ready           (bank_req_ready[0]),
    .clamped_rsp_valid           (bank_rsp_valid[0]),
    .clamped_rsp_id              (bank_rsp_id[0]),
    .clamped_rsp_hit             (bank_rsp_hit[0]),
    .clamped_rsp_state           (bank_rsp_state[0]),
    .clamped_rsp_presence        (bank_rsp_presence[0]),
    .clamped_rsp_victim_valid    (bank_rsp_victim_valid[0]),
    .clamped_rsp_victim_tag      (bank_rsp_victim_tag[0]),
    .clamped_rsp_victim_state    (bank_rsp_victim_state[0]),
    .clamped_rsp_victim_presence (bank_rsp_victim_presence[0]),
    .clamped_rsp_parity_error    (bank_rsp_parity_error[0]),
    .clamped_clr_done            (bank_clr_done[0]),
    .clamped_bist_done           (bank_bist_done[0]),
    .clamped_bist_fail           (bank_bist_fail[0]),
    .clamped_scan_out            (scan_out[3:0])
  );

  hnsf_bank u_bank1 (
    .clk                 (clk),
    .rst_n               (bank_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (raw_scan_out[1]),
    .req_valid           (bank_req_valid[1]),
    .req_ready           (raw_req_ready[1]),
    .req_op              (bank_req_op[1]),
    .req_id              (bank_req_id[1]),
    .req_set             (bank_req_set[1]),
    .req_tag             (bank_req_tag[1]),
    .req_src             (bank_req_src[1]),
    .req_mask            (bank_req_mask[1]),
    .rsp_valid           (raw_rsp_valid[1]),
    .rsp_id              (raw_rsp_id[1]),
    .rsp_hit             (raw_rsp_hit[1]),
    .rsp_state           (raw_rsp_state[1]),
    .rsp_presence        (raw_rsp_presence[1]),
    .rsp_victim_valid    (raw_rsp_victim_valid[1]),
    .rsp_victim_tag      (raw_rsp_victim_tag[1]),
    .rsp_victim_state    (raw_rsp_victim_state[1]),
    .rsp_victim_presence (raw_rsp_victim_presence[1]),
    .rsp_parity_error    (raw_rsp_parity_error[1]),
    .clr_start           (clr_start),
    .clr_done            (raw_clr_done[1]),
    .bist_start          (bist_start),
    .bist_done           (raw_bist_done[1]),
    .bist_fail           (raw_bist_fail[1])
  );

  hnsf_bank_clamp u_clamp1 (
    .clk                         (clk),
    .rst_n                       (core_rst_n),
    .clamp_next                  (clamp_next),
    .scan_en                     (scan_en),
    .req_ready                   (raw_req_ready[1]),
    .rsp_valid                   (raw_rsp_valid[1]),
    .rsp_id                      (raw_rsp_id[1]),
    .rsp_hit                     (raw_rsp_hit[1]),
    .rsp_state                   (raw_rsp_state[1]),
    .rsp_presence                (raw_rsp_presence[1]),
    .rsp_victim_valid            (raw_rsp_victim_valid[1]),
    .rsp_victim_tag              (raw_rsp_victim_tag[1]),
    .rsp_victim_state            (raw_rsp_victim_state[1]),
    .rsp_victim_presence         (raw_rsp_victim_presence[1]),
    .rsp_parity_error            (raw_rsp_parity_error[1]),
    .clr_done                    (raw_clr_done[1]),
    .bist_done                   (raw_bist_done[1]),
    .bist_fail                   (raw_bist_fail[1]),
    .scan_out                    (raw_scan_out[1]),
    .clamped_req_ready           (bank_req_ready[1]),
    .clamped_rsp_valid           (bank_rsp_valid[1]),
    .clamped_rsp_id              (bank_rsp_id[1]),
    .clamped_rsp_hit             (bank_rsp_hit[1]),
    .clamped_rsp_state           (bank_rsp_state[1]),
    .clamped_rsp_presence        (bank_rsp_presence[1]),
    .clamped_rsp_victim_valid    (bank_rsp_victim_valid[1]),
    .clamped_rsp_victim_tag      (bank_rsp_victim_tag[1]),
    .clamped_rsp_victim_state    (bank_rsp_victim_state[1]),
    .clamped_rsp_victim_presence (bank_rsp_victim_presence[1]),
    .clamped_rsp_parity_error    (bank_rsp_parity_error[1]),
    .clamped_clr_done            (bank_clr_done[1]),
    .clamped_bist_done           (bank_bist_done[1]),
    .clamped_bist_fail           (bank_bist_fail[1]),
    .clamped_scan_out            (scan_out[7:4])
  );

  hnsf_bank u_bank2 (
    .clk                 (clk),
    .rst_n               (bank_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (raw_scan_out[2]),
    .req_valid           (bank_req_valid[2]),
    .req_ready           (raw_req_ready[2]),
    .req_op              (bank_req_op[2]),
    .req_id              (bank_req_id[2]),
    .req_set             (bank_req_set[2]),
    .req_tag             (bank_req_tag[2]),
    .req_src             (bank_req_src[2]),
    .req_mask            (bank_req_mask[2]),
    .rsp_valid           (raw_rsp_valid[2]),
    .rsp_id              (raw_rsp_id[2]),
    .rsp_hit             (raw_rsp_hit[2]),
    .rsp_state           (raw_rsp_state[2]),
    .rsp_presence        (raw_rsp_presence[2]),
    .rsp_victim_valid    (raw_rsp_victim_valid[2]),
    .rsp_victim_tag      (raw_rsp_victim_tag[2]),
    .rsp_victim_state    (raw_rsp_victim_state[2]),
    .rsp_victim_presence (raw_rsp_victim_presence[2]),
    .rsp_parity_error    (raw_rsp_parity_error[2]),
    .clr_start           (clr_start),
    .clr_done            (raw_clr_done[2]),
    .bist_start          (bist_start),
    .bist_done           (raw_bist_done[2]),
    .bist_fail           (raw_bist_fail[2])
  );

  hnsf_bank_clamp u_clamp2 (
    .clk                         (clk),
    .rst_n                       (core_rst_n),
    .clamp_next                  (clamp_next),
    .scan_en                     (scan_en),
    .req_ready                   (raw_req_ready[2]),
    .rsp_valid                   (raw_rsp_valid[2]),
    .rsp_id                      (raw_rsp_id[2]),
    .rsp_hit                     (raw_rsp_hit[2]),
    .rsp_state                   (raw_rsp_state[2]),
    .rsp_presence                (raw_rsp_presence[2]),
    .rsp_victim_valid            (raw_rsp_victim_valid[2]),
    .rsp_victim_tag              (raw_rsp_victim_tag[2]),
    .rsp_victim_state            (raw_rsp_victim_state[2]),
    .rsp_victim_presence         (raw_rsp_victim_presence[2]),
    .rsp_parity_error            (raw_rsp_parity_error[2]),
    .clr_done                    (raw_clr_done[2]),
    .bist_done                   (raw_bist_done[2]),
    .bist_fail                   (raw_bist_fail[2]),
    .scan_out                    (raw_scan_out[2]),
    .clamped_req_ready           (bank_req_ready[2]),
    .clamped_rsp_valid           (bank_rsp_valid[2]),
    .clamped_rsp_id              (bank_rsp_id[2]),
    .clamped_rsp_hit             (bank_rsp_hit[2]),
    .clamped_rsp_state           (bank_rsp_state[2]),
    .clamped_rsp_presence        (bank_rsp_presence[2]),
    .clamped_rsp_victim_valid    (bank_rsp_victim_valid[2]),
    .clamped_rsp_victim_tag      (bank_rsp_victim_tag[2]),
    .clamped_rsp_victim_state    (bank_rsp_victim_state[2]),
    .clamped_rsp_victim_presence (bank_rsp_victim_presence[2]),
    .clamped_rsp_parity_error    (bank_rsp_parity_error[2]),
    .clamped_clr_done            (bank_clr_done[2]),
    .clamped_bist_done           (bank_bist_done[2]),
    .clamped_bist_fail           (bank_bist_fail[2]),
    .clamped_scan_out            (scan_out[11:8])
  );

  hnsf_bank u_bank3 (
    .clk                 (clk),
    .rst_n               (bank_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (raw_scan_out[3]),
    .req_valid           (bank_req_valid[3]),
    .req_ready           (raw_req_ready[3]),
    .req_op              (bank_req_op[3]),
    .req_id              (bank_req_id[3]),
    .req_set             (bank_req_set[3]),
    .req_tag             (bank_req_tag[3]),
    .req_src             (bank_req_src[3]),
    .req_mask            (bank_req_mask[3]),
    .rsp_valid           (raw_rsp_valid[3]),
    .rsp_id              (raw_rsp_id[3]),
    .rsp_hit             (raw_rsp_hit[3]),
    .rsp_state           (raw_rsp_state[3]),
    .rsp_presence        (raw_rsp_presence[3]),
    .rsp_victim_valid    (raw_rsp_victim_valid[3]),
    .rsp_victim_tag      (raw_rsp_victim_tag[3]),
    .rsp_victim_state    (raw_rsp_victim_state[3]),
    .rsp_victim_presence (raw_rsp_victim_presence[3]),
    .rsp_parity_error    (raw_rsp_parity_error[3]),
    .clr_start           (clr_start),
    .clr_done            (raw_clr_done[3]),
    .bist_start          (bist_start),
    .bist_done           (raw_bist_done[3]),
    .bist_fail           (raw_bist_fail[3])
  );

  hnsf_bank_clamp u_clamp3 (
    .clk                         (clk),
    .rst_n                       (core_rst_n),
    .clamp_next                  (clamp_next),
    .scan_en                     (scan_en),
    .req_ready                   (raw_req_ready[3]),
    .rsp_valid                   (raw_rsp_valid[3]),
    .rsp_id                      (raw_rsp_id[3]),
    .rsp_hit                     (raw_rsp_hit[3]),
    .rsp_state                   (raw_rsp_state[3]),
    .rsp_presence                (raw_rsp_presence[3]),
    .rsp_victim_valid            (raw_rsp_victim_valid[3]),
    .rsp_victim_tag              (raw_rsp_victim_tag[3]),
    .rsp_victim_state            (raw_rsp_victim_state[3]),
    .rsp_victim_presence         (raw_rsp_victim_presence[3]),
    .rsp_parity_error            (raw_rsp_parity_error[3]),
    .clr_done                    (raw_clr_done[3]),
    .bist_done                   (raw_bist_done[3]),
    .bist_fail                   (raw_bist_fail[3]),
    .scan_out                    (raw_scan_out[3]),
    .clamped_req_ready           (bank_req_ready[3]),
    .clamped_rsp_valid           (bank_rsp_valid[3]),
    .clamped_rsp_id              (bank_rsp_id[3]),
    .clamped_rsp_hit             (bank_rsp_hit[3]),
    .clamped_rsp_state           (bank_rsp_state[3]),
    .clamped_rsp_presence        (bank_rsp_presence[3]),
    .clamped_rsp_victim_valid    (bank_rsp_victim_valid[3]),
    .clamped_rsp_victim_tag      (bank_rsp_victim_tag[3]),
    .clamped_rsp_victim_state    (bank_rsp_victim_state[3]),
    .clamped_rsp_victim_presence (bank_rsp_victim_presence[3]),
    .clamped_rsp_parity_error    (bank_rsp_parity_error[3]),
    .clamped_clr_done            (bank_clr_done[3]),
    .clamped_bist_done           (bank_bist_done[3]),
    .clamped_bist_fail           (bank_bist_fail[3]),
    .clamped_scan_out            (scan_out[15:12])
  );

  // the top's own chains are connected by scan insertion
  assign scan_out[20:16] = '0;

endmodule
