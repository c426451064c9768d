module hnsf_bank (clk, rst_n, req_ready, rsp_valid, clr_done, bist_done, bist_fail);
  input clk;
  input rst_n;
  output req_ready;
  output rsp_valid;
  output clr_done;
  output bist_done;
  output [7:0] bist_fail;
  wire low;
  wire high;
  wire valid_n;

  TIELOx1_ASAP7_75t_R tie_low (.L(low));
  TIEHIx1_ASAP7_75t_R tie_high (.H(high));
  BUFx2_ASAP7_75t_R ready_buf (.A(high), .Y(req_ready));
  BUFx2_ASAP7_75t_R clr_buf (.A(low), .Y(clr_done));
  BUFx2_ASAP7_75t_R bist_buf (.A(low), .Y(bist_done));
  BUFx2_ASAP7_75t_R fail_buf0 (.A(low), .Y(bist_fail[0]));
  BUFx2_ASAP7_75t_R fail_buf1 (.A(low), .Y(bist_fail[1]));
  BUFx2_ASAP7_75t_R fail_buf2 (.A(low), .Y(bist_fail[2]));
  BUFx2_ASAP7_75t_R fail_buf3 (.A(low), .Y(bist_fail[3]));
  BUFx2_ASAP7_75t_R fail_buf4 (.A(low), .Y(bist_fail[4]));
  BUFx2_ASAP7_75t_R fail_buf5 (.A(low), .Y(bist_fail[5]));
  BUFx2_ASAP7_75t_R fail_buf6 (.A(low), .Y(bist_fail[6]));
  BUFx2_ASAP7_75t_R fail_buf7 (.A(low), .Y(bist_fail[7]));

  // rsp_valid comes from a flop that reset never reaches
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(valid_n), .QN(valid_n));
  INVx1_ASAP7_75t_R valid_inv (.A(valid_n), .Y(rsp_valid));
endmodule
