module hnsf_bank (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire low;
  wire [3:0] first;
  wire [3:0] second;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  SDFHx1_ASAP7_75t_R chain0_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(first[0]));
  SDFHx1_ASAP7_75t_R chain0_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(first[0]), .QN(second[0]));
  SDFHx1_ASAP7_75t_R chain0_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(second[0]), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_R chain1_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(first[1]));
  SDFHx1_ASAP7_75t_R chain1_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(first[1]), .QN(second[1]));
  SDFHx1_ASAP7_75t_R chain1_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(second[1]), .QN(scan_out[1]));

  // the middle flop of chain 2 has its scan enable tied low, so it never shifts
  SDFHx1_ASAP7_75t_R chain2_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(first[2]));
  SDFHx1_ASAP7_75t_R chain2_1 (.CLK(clk), .D(low), .SE(low), .SI(first[2]), .QN(second[2]));
  SDFHx1_ASAP7_75t_R chain2_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(second[2]), .QN(scan_out[2]));

  SDFHx1_ASAP7_75t_R chain3_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(first[3]));
  SDFHx1_ASAP7_75t_R chain3_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(first[3]), .QN(second[3]));
  SDFHx1_ASAP7_75t_R chain3_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(second[3]), .QN(scan_out[3]));
endmodule
