module hnsf_engine_count #(
  parameter int N = 32,
  parameter int W = 6
) (
  input  logic [N-1:0] bits,
  output logic [W-1:0] count
);

  // pairwise adder tree over a power-of-two width
  logic [2*N-2:0][W-1:0] node;

  always_comb begin
    for (int leaf = 0; leaf < N; leaf++) begin
      node[N-1+leaf] = W'(bits[leaf]);
    end
    for (int parent = N - 2; parent >= 0; parent--) begin
      node[parent] = node[2*parent+1] + node[2*parent+2];
    end
  end

  assign count = node[0];

endmodule
