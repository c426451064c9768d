module hnsf_mesh_rx_channel
  import hnsf_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept,
  input  logic             flitv,
  input  logic [WIDTH-1:0] flit,
  output logic             received,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_flit
);

  logic taken;

  assign taken = flitv && accept;

  // credit returns are counted but never reach the engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received <= 1'b0;
      out_valid <= 1'b0;
      out_flit <= '0;
    end else begin
      received <= taken;
      out_valid <= taken && flit[3:0] != OPC_LCRD_RETURN;
      if (taken) begin
        out_flit <= flit;
      end
    end
  end

endmodule
