module hnsf_mesh_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // mesh port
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
  input  logic         node_id_loaded,

  // engine
  output logic         req_in_valid,
  output logic [127:0] req_in_flit,
  output logic         rsp_in_valid,
  output logic [63:0]  rsp_in_flit,
  output logic         dat_in_valid,
  output logic [287:0] dat_in_flit,
  input  logic [5:0]   req_entries_free,
  input  logic         snp_out_valid,
  input  logic [95:0]  snp_out_flit,
  output logic         snp_out_ready,
  input  logic         rsp_out_valid,
  input  logic [63:0]  rsp_out_flit,
  output logic         rsp_out_ready,

  // line buffer
  input  logic         dat_out_valid,
  input  logic [287:0] dat_out_flit,
  output logic         dat_out_ready,
  output logic         dat_out_room
);

  // inbound fields that the node reads: REQ without PA[5:0] and the reserved bits,
  // RSP up to Resp, DAT without its reserved header bits
  localparam logic [127:0] REQ_USED = {56'd0, 48'hffff_ffff_ffff, 6'd0, 18'h3_ffff};
  localparam logic [63:0]  RSP_USED = {43'd0, 21'h1f_ffff};
  localparam logic [287:0] DAT_USED = {{256{1'b1}}, 10'd0, 22'h3f_ffff};

  logic req_received;
  logic rsp_received;
  logic dat_received;
  logic tx_active;
  logic tx_active_next;

  // inbound link
  hnsf_mesh_rx_link u_rx_link (
    .clk              (clk),
    .rst_n            (rst_n),
    .linkactivereq    (mesh_rxlinkactivereq),
    .linkactiveack    (mesh_rxlinkactiveack),
    .node_id_loaded   (node_id_loaded),
    .req_entries_free (req_entries_free),
    .req_pending      (req_in_valid),
    .req_received     (req_received),
    .rsp_received     (rsp_received),
    .dat_received     (dat_received),
    .req_lcrdv        (mesh_rxreq_lcrdv),
    .rsp_lcrdv        (mesh_rxrsp_lcrdv),
    .dat_lcrdv        (mesh_rxdat_lcrdv)
  );

  hnsf_mesh_rx_channel #(
    .WIDTH (128),
    .USED  (REQ_USED)
  ) u_rx_req (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept    (mesh_rxlinkactiveack),
    .flitv     (mesh_rxreq_flitv),
    .flit      (mesh_rxreq_flit),
    .received  (req_received),
    .out_valid (req_in_valid),
    .out_flit  (req_in_flit)
  );

  hnsf_mesh_rx_channel #(
    .WIDTH (64),
    .USED  (RSP_USED)
  ) u_rx_rsp (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept    (mesh_rxlinkactiveack),
    .flitv     (mesh_rxrsp_flitv),
    .flit      (mesh_rxrsp_flit),
    .received  (rsp_received),
    .out_valid (rsp_in_valid),
    .out_flit  (rsp_in_flit)
  );

  hnsf_mesh_rx_channel #(
    .WIDTH (288),
    .USED  (DAT_USED)
  ) u_rx_dat (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept    (mesh_rxlinkactiveack),
    .flitv     (mesh_rxdat_flitv),
    .flit      (mesh_rxdat_flit),
    .received  (dat_received),
    .out_valid (dat_in_valid),
    .out_flit  (dat_in_flit)
  );

  // outbound link
  hnsf_mesh_tx_link u_tx_link (
    .clk           (clk),
    .rst_n         (rst_n),
    .linkactivereq (mesh_txlinkactivereq),
    .linkactiveack (mesh_txlinkactiveack),
    .active        (tx_active),
    .active_next   (tx_active_next)
  );

  hnsf_mesh_tx_channel #(
    .WIDTH (96),
    .STAGE (1'b0)
  ) u_tx_snp (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .active      (tx_active),
    .active_next (tx_active_next),
    .lcrdv       (mesh_txsnp_lcrdv),
    .flitv       (mesh_txsnp_flitv),
    .flit        (mesh_txsnp_flit),
    .in_valid    (snp_out_valid),
    .in_flit     (snp_out_flit),
    .in_ready    (snp_out_ready),
    .in_room     ()
  );

  hnsf_mesh_tx_channel #(
    .WIDTH (64),
    .STAGE (1'b0)
  ) u_tx_rsp (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .active      (tx_active),
    .active_next (tx_active_next),
    .lcrdv       (mesh_txrsp_lcrdv),
    .flitv       (mesh_txrsp_flitv),
    .flit        (mesh_txrsp_flit),
    .in_valid    (rsp_out_valid),
    .in_flit     (rsp_out_flit),
    .in_ready    (rsp_out_ready),
    .in_room     ()
  );

  hnsf_mesh_tx_channel #(
    .WIDTH (288),
    .STAGE (1'b1)
  ) u_tx_dat (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .active      (tx_active),
    .active_next (tx_active_next),
    .lcrdv       (mesh_txdat_lcrdv),
    .flitv       (mesh_txdat_flitv),
    .flit        (mesh_txdat_flit),
    .in_valid    (dat_out_valid),
    .in_flit     (dat_out_flit),
    .in_ready    (dat_out_ready),
    .in_room     (dat_out_room)
  );

endmodule
