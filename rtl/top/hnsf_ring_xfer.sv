module hnsf_ring_xfer #(
  parameter int WIDTH = 8
) (
  input  logic             scan_en,

  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_load,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_valid
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] payload;
  logic             capture;
  logic             payload_clk;
  logic             capture_clk;

  // four-phase handshake, restarted whenever the source is idle, in which each side waits
  // for the other's level so that a reset of either side alone leaves the pair in step
  assign src_load = !request && !acknowledge_sync;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (src_load) begin
      request <= 1'b1;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // the payload needs no reset, because it is read only after a load has raised the request
  hnsf_clk_gate u_payload_gate (
    .clk         (src_clk),
    .enable      (src_load),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= src_data;
  end

  hnsf_sync2 u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  hnsf_sync2 u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_sync)
  );

  // payload is held by the source from the load until the acknowledge returns
  assign capture = request_sync && !acknowledge;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      dst_valid <= capture;
      if (capture) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  hnsf_clk_gate u_capture_gate (
    .clk         (dst_clk),
    .enable      (capture || !dst_rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    dst_data <= dst_rst_n ? payload : '0;
  end

endmodule
