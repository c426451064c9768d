module hnsf_mesh_rx_channel
  import hnsf_pkg::*;
#(
  parameter int             WIDTH = 64,
  parameter logic [WIDTH-1:0] USED = '1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             accept,
  input  logic             flitv,
  input  logic [WIDTH-1:0] flit,
  output logic             received,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_flit
);

  logic             taken;
  logic             flit_clk;
  logic [WIDTH-1:0] stored;

  assign taken = flitv && accept;

  // credit returns are counted but never reach the engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      received <= taken;
      out_valid <= taken && flit[3:0] != OPC_LCRD_RETURN;
    end
  end

  // flit fields, valid only with out_valid
  hnsf_clk_gate u_flit_gate (
    .clk         (clk),
    .enable      (taken),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    stored <= flit;
  end

  // bits that the node never reads are passed on as zero, so their flops drop out
  assign out_flit = stored & USED;

endmodule
