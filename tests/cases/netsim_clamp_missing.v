module hnsf_bank (clk, rsp_valid, rsp_hit, rsp_state);
  input clk;
  output rsp_valid;
  output rsp_hit;
  output [1:0] rsp_state;
endmodule

module hnsf_bank_clamp (clamp_en, scan_en, rsp_valid, rsp_hit, rsp_state,
    clamped_rsp_valid, clamped_rsp_hit, clamped_rsp_state);
  input clamp_en;
  input scan_en;
  input rsp_valid;
  input rsp_hit;
  input [1:0] rsp_state;
  output clamped_rsp_valid;
  output clamped_rsp_hit;
  output [1:0] clamped_rsp_state;
  wire clamp_en_n;
  wire pass;

  OR2x2_ASAP7_75t_R _0_ (.A(clamp_en_n), .B(scan_en), .Y(pass));
  INVx1_ASAP7_75t_R _1_ (.A(clamp_en), .Y(clamp_en_n));
  AND2x2_ASAP7_75t_R _2_ (.A(rsp_valid), .B(pass), .Y(clamped_rsp_valid));
  AND2x2_ASAP7_75t_R _3_ (.A(rsp_state[0]), .B(pass), .Y(clamped_rsp_state[0]));
  AND2x2_ASAP7_75t_R _4_ (.A(rsp_state[1]), .B(pass), .Y(clamped_rsp_state[1]));
  // the gate of rsp_hit is missing
  assign clamped_rsp_hit = rsp_hit;
endmodule

module hnsf_top (clk, clamp_en, scan_en, hit_q);
  input clk;
  input clamp_en;
  input scan_en;
  output hit_q;
  wire raw_valid;
  wire raw_hit;
  wire [1:0] raw_state;
  wire valid;
  wire hit;
  wire [1:0] state;
  wire hit_qn;

  hnsf_bank u_bank0 (.clk(clk), .rsp_valid(raw_valid), .rsp_hit(raw_hit), .rsp_state(raw_state));
  hnsf_bank_clamp u_clamp0 (.clamp_en(clamp_en), .scan_en(scan_en), .rsp_valid(raw_valid),
    .rsp_hit(raw_hit), .rsp_state(raw_state), .clamped_rsp_valid(valid), .clamped_rsp_hit(hit),
    .clamped_rsp_state(state));
  DFFHQNx1_ASAP7_75t_R hit_reg (.CLK(clk), .D(hit), .QN(hit_qn));
  INVx1_ASAP7_75t_R hit_inv (.A(hit_qn), .Y(hit_q));
endmodule
