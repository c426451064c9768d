module hnsf_top
  import hnsf_pkg::*;
#(
  parameter int TT_DEPTH = 24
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

endmodule
