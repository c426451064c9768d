module hnsf_bank_bist
  import hnsf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             blocked,
  input  logic [WAYS-1:0]  mismatch,
  output logic             active,
  output logic             busy,
  output logic             write,
  output logic [7:0]       address,
  output logic             data,
  output logic             expect_ones,
  output logic             done,
  output logic [WAYS-1:0]  fail
);

  logic [2:0] element;
  logic [7:0] count;
  logic phase;
  logic check;
  logic has_read;
  logic has_write;
  logic read;
  logic step;
  logic element_end;
  logic finish;

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign active = busy | (start & ~blocked);
  assign has_read = element != 3'd0;
  assign has_write = element != 3'd5;
  assign read = has_read & (~has_write | ~phase);
  assign write = has_write & (~has_read | phase);
  assign step = ~(has_read & has_write) | phase;
  assign address = (element == 3'd3 || element == 3'd4) ? ~count : count;
  assign data = element[0];
  assign element_end = step & (count == 8'd255);
  assign finish = element_end & (element == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      element <= '0;
      count <= '0;
      phase <= 1'b0;
    end
    else if (active) begin
      busy <= ~finish;
      phase <= has_read & has_write & ~phase;
      if (step)
        count <= count + 8'd1;
      if (finish)
        element <= '0;
      else if (element_end)
        element <= element + 3'd1;
    end
  end

  // read data is checked in the cycle after its edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      expect_ones <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end
    else begin
      check <= active & read;
      expect_ones <= ~element[0];
      done <= check & ~busy;
      if (start & ~busy & ~blocked)
        fail <= '0;
      else if (check)
        fail <= fail | mismatch;
    end
  end

endmodule
