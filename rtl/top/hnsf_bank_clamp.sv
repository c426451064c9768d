// kept whole, so that the flow can place the clamps at the bank edge and check them
(* keep_hierarchy *)
module hnsf_bank_clamp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clamp_next,
  input  logic        scan_en,

  // bank side, switched supply
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic [5:0]  rsp_id,
  input  logic        rsp_hit,
  input  logic [1:0]  rsp_state,
  input  logic [31:0] rsp_presence,
  input  logic        rsp_victim_valid,
  input  logic [25:0] rsp_victim_tag,
  input  logic [1:0]  rsp_victim_state,
  input  logic [31:0] rsp_victim_presence,
  input  logic [1:0]  rsp_parity_error,
  input  logic        clr_done,
  input  logic        bist_done,
  input  logic [7:0]  bist_fail,
  input  logic [3:0]  scan_out,

  // always-on side
  output logic        clamped_req_ready,
  output logic        clamped_rsp_valid,
  output logic [5:0]  clamped_rsp_id,
  output logic        clamped_rsp_hit,
  output logic [1:0]  clamped_rsp_state,
  output logic [31:0] clamped_rsp_presence,
  output logic        clamped_rsp_victim_valid,
  output logic [25:0] clamped_rsp_victim_tag,
  output logic [1:0]  clamped_rsp_victim_state,
  output logic [31:0] clamped_rsp_victim_presence,
  output logic [1:0]  clamped_rsp_parity_error,
  output logic        clamped_clr_done,
  output logic        clamped_bist_done,
  output logic [7:0]  clamped_bist_fail,
  output logic [3:0]  clamped_scan_out
);

  logic clamp_en;
  logic pass;

  // A copy of the sequencer's enable, placed with the clamps, so that the enable
  // does not cross the die to every bank edge within the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_en <= 1'b1;
    end else begin
      clamp_en <= clamp_next;
    end
  end

  // open during shift, because the enable flop is itself on a scan chain
  assign pass = !clamp_en || scan_en;

  assign clamped_req_ready = req_ready && pass;
  assign clamped_rsp_valid = rsp_valid && pass;
  assign clamped_rsp_id = rsp_id & {6{pass}};
  assign clamped_rsp_hit = rsp_hit && pass;
  assign clamped_rsp_state = rsp_state & {2{pass}};
  assign clamped_rsp_presence = rsp_presence & {32{pass}};
  assign clamped_rsp_victim_valid = rsp_victim_valid && pass;
  assign clamped_rsp_victim_tag = rsp_victim_tag & {26{pass}};
  assign clamped_rsp_victim_state = rsp_victim_state & {2{pass}};
  assign clamped_rsp_victim_presence = rsp_victim_presence & {32{pass}};
  assign clamped_rsp_parity_error = rsp_parity_error & {2{pass}};
  assign clamped_clr_done = clr_done && pass;
  assign clamped_bist_done = bist_done && pass;
  assign clamped_bist_fail = bist_fail & {8{pass}};
  assign clamped_scan_out = scan_out & {4{pass}};

endmodule
