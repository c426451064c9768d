module hnsf_mesh_tx_link (
  input  logic clk,
  input  logic rst_n,
  output logic linkactivereq,
  input  logic linkactiveack,
  output logic active,
  output logic active_next
);

  logic acknowledged;

  // the node lowers its request only in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      linkactivereq <= 1'b0;
      acknowledged <= 1'b0;
    end else begin
      linkactivereq <= 1'b1;
      acknowledged <= linkactiveack;
    end
  end

  assign active = linkactivereq && acknowledged;
  assign active_next = linkactivereq && linkactiveack;

endmodule
