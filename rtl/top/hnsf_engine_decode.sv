module hnsf_engine_decode (
  input  logic        enable,
  input  logic [5:0]  index,
  output logic [63:0] onehot
);

  // two 3-to-8 predecodes
  logic [7:0] low;
  logic [7:0] high;

  always_comb begin
    for (int value = 0; value < 8; value++) begin
      low[value] = index[2:0] == 3'(value);
      high[value] = enable && index[5:3] == 3'(value);
    end
    for (int position = 0; position < 64; position++) begin
      onehot[position] = high[position / 8] && low[position % 8];
    end
  end

endmodule
