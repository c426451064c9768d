module hnsf_err_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        err_valid,
  input  logic [2:0]  err_kind,
  input  logic [1:0]  err_bank,
  input  logic [7:0]  err_set,
  input  logic        err_clear,
  output logic [15:0] err_first,
  output logic [15:0] err_count
);

  localparam logic [15:0] COUNT_MAX = 16'hffff;

  logic       first_valid;
  logic [2:0] first_kind;
  logic [1:0] first_bank;
  logic [7:0] first_set;

  // an error in the cycle of a clear is the first of the new log
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_kind <= '0;
      first_bank <= '0;
      first_set <= '0;
      err_count <= '0;
    end else if (err_clear) begin
      first_valid <= err_valid;
      first_kind <= err_valid ? err_kind : '0;
      first_bank <= err_valid ? err_bank : '0;
      first_set <= err_valid ? err_set : '0;
      err_count <= {15'd0, err_valid};
    end else if (err_valid) begin
      if (!first_valid) begin
        first_valid <= 1'b1;
        first_kind <= err_kind;
        first_bank <= err_bank;
        first_set <= err_set;
      end
      if (err_count != COUNT_MAX) begin
        err_count <= err_count + 16'd1;
      end
    end
  end

  assign err_first = {first_valid, first_kind, first_bank, 2'b00, first_set};

endmodule
