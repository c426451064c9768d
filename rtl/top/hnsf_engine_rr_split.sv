module hnsf_engine_rr_split #(
  parameter int LOW = 24,
  parameter int HIGH = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [LOW+HIGH-1:0] request,
  input  logic              advance,
  output logic [LOW+HIGH-1:0] grant,
  output logic              any
);

  // round robin within each group, and the groups take turns, which keeps each arbiter
  // narrow enough for one cycle
  logic [LOW-1:0]  low_grant;
  logic            low_any;
  logic [HIGH-1:0] high_grant;
  logic            high_any;
  logic            prefer_high;
  logic            take_high;
  logic            take_low;

  assign take_high = high_any && (prefer_high || !low_any);
  assign take_low = low_any && !take_high;
  assign any = low_any || high_any;
  assign grant = {take_high ? high_grant : '0, take_low ? low_grant : '0};

  hnsf_engine_rr #(.N(LOW)) u_low (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request[LOW-1:0]),
    .advance (advance && take_low),
    .grant   (low_grant),
    .any     (low_any)
  );

  hnsf_engine_rr #(.N(HIGH)) u_high (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request[LOW +: HIGH]),
    .advance (advance && take_high),
    .grant   (high_grant),
    .any     (high_any)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_high <= 1'b0;
    end else if (advance && any) begin
      prefer_high <= !take_high;
    end
  end

endmodule
