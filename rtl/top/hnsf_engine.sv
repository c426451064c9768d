module hnsf_engine
  import hnsf_pkg::*;
#(
  parameter int TT_DEPTH = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,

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
  output logic                  lb_rd_valid,
  output logic [5:0]            lb_rd_index,
  output logic                  lb_rd_beat,
  output logic [31:0]           lb_rd_header,
  input  logic                  lb_rd_ready,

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

endmodule
