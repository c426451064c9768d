module hnsf_engine_rr #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant,
  output logic         any
);

  logic [N-1:0] upper_q;
  logic [N-1:0] upper_first;
  logic [N-1:0] upper_above;
  logic         upper_any;
  logic [N-1:0] all_first;
  logic [N-1:0] all_above;

  hnsf_engine_first #(.N(N)) u_upper (
    .bits  (request & upper_q),
    .first (upper_first),
    .above (upper_above),
    .any   (upper_any)
  );

  hnsf_engine_first #(.N(N)) u_all (
    .bits  (request),
    .first (all_first),
    .above (all_above),
    .any   (any)
  );

  assign grant = upper_any ? upper_first : all_first;

  // positions above the last grant go first next time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_q <= '0;
    end else if (advance && any) begin
      upper_q <= upper_any ? upper_above : all_above;
    end
  end

endmodule
