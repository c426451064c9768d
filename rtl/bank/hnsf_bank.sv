module hnsf_bank
  import hnsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [2:0]  req_op,
  input  logic [5:0]  req_id,
  input  logic [7:0]  req_set,
  input  logic [25:0] req_tag,
  input  logic [4:0]  req_src,
  input  logic [31:0] req_mask,

  output logic        rsp_valid,
  output logic [5:0]  rsp_id,
  output logic        rsp_hit,
  output logic [1:0]  rsp_state,
  output logic [31:0] rsp_presence,
  output logic        rsp_victim_valid,
  output logic [25:0] rsp_victim_tag,
  output logic [1:0]  rsp_victim_state,
  output logic [31:0] rsp_victim_presence,
  output logic [1:0]  rsp_parity_error,

  input  logic        clr_start,
  output logic        clr_done,

  input  logic        bist_start,
  output logic        bist_done,
  output logic [7:0]  bist_fail
);

  // placeholder until the bank pipeline lands: the ways only, for floorplanning
  assign scan_out = '0;
  assign req_ready = 1'b0;
  assign rsp_valid = 1'b0;
  assign rsp_id = '0;
  assign rsp_hit = 1'b0;
  assign rsp_state = '0;
  assign rsp_presence = '0;
  assign rsp_victim_valid = 1'b0;
  assign rsp_victim_tag = '0;
  assign rsp_victim_state = '0;
  assign rsp_victim_presence = '0;
  assign rsp_parity_error = '0;
  assign clr_done = 1'b0;
  assign bist_done = 1'b0;

  logic [63:0] way_rdata [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    hnsf_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (req_valid),
      .we      (req_op[0]),
      .addr    (req_set),
      .wdata   ({req_mask, req_mask}),
      .rdata   (way_rdata[way])
    );
    assign bist_fail[way] = ^way_rdata[way];
  end

endmodule
