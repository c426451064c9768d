module hnsf_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,

  // registers
  output logic [7:0]  reg_address,
  output logic        reg_write,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  localparam logic [1:0] KIND_WRITE_REQ = 2'd1;

  logic        expect_data;
  logic        execute;
  logic        write;
  logic [1:0]  kind;
  logic [5:0]  hops;
  logic        request;
  logic [15:0] header_out;
  logic [15:0] data_out;

  assign kind = in_data[15:14];
  assign hops = in_data[13:8];
  assign request = !kind[1];

  // a request for this node becomes its response, and other requests lose one hop
  always_comb begin
    if (!request) begin
      header_out = in_data;
    end else if (hops == '0) begin
      header_out = {1'b1, kind[0], in_data[13:0]};
    end else begin
      header_out = {kind, hops - 6'd1, in_data[7:0]};
    end
  end

  assign data_out = execute && !write ? reg_rdata : in_data;

  assign reg_write = in_valid && expect_data && execute && write;
  assign reg_wdata = in_data;

  // a word after a reset is always taken as a header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      expect_data <= 1'b0;
      execute <= 1'b0;
      write <= 1'b0;
      reg_address <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid && !expect_data) begin
        out_data <= header_out;
        expect_data <= 1'b1;
        execute <= request && hops == '0;
        write <= kind == KIND_WRITE_REQ;
        reg_address <= in_data[7:0];
      end else if (in_valid) begin
        out_data <= data_out;
        expect_data <= 1'b0;
      end
    end
  end

endmodule
