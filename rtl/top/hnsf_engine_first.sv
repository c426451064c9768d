module hnsf_engine_first #(
  parameter int N = 8
) (
  input  logic [N-1:0] bits,
  output logic [N-1:0] first,
  output logic [N-1:0] above,
  output logic         any
);

  // prefix or in log depth
  logic [N-1:0] below;

  always_comb begin
    below = bits;
    for (int distance = 1; distance < N; distance = distance * 2) begin
      below = below | (below << distance);
    end
  end

  assign first = bits & ~(below << 1);
  assign above = below & ~first;
  assign any = |bits;

endmodule
