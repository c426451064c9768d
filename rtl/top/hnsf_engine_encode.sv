module hnsf_engine_encode #(
  parameter int N = 8,
  parameter int W = 3
) (
  input  logic [N-1:0] onehot,
  output logic [W-1:0] index
);

  always_comb begin
    index = '0;
    for (int position = 0; position < N; position++) begin
      index = index | ({W{onehot[position]}} & W'(position));
    end
  end

endmodule
