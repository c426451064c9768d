module hnsf_bank_clear (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       blocked,
  output logic       active,
  output logic       hold,
  output logic [7:0] set,
  output logic       done
);

  logic busy;
  logic last;

  // the counter wraps to zero at the end, so a sweep starts from set 0 without a load
  assign active = busy | (start & ~blocked);
  assign last = set == 8'd255;
  assign hold = active & ~last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      set <= '0;
      done <= 1'b0;
    end
    else begin
      busy <= hold;
      done <= active & last;
      if (active)
        set <= set + 8'd1;
    end
  end

endmodule
