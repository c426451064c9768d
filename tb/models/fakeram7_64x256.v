// behavioural model of the kit macro, which ships only an empty stub
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  import hnsf_sram_fault_pkg::*;

  reg [255:0] mem [0:63];
  string path;

  initial begin
    path = $sformatf("%m");
    model_paths.push_back(path);
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (write_through)
          rd_out <= wd_in;
      end else if (stuck_enable && path_match(path, stuck_path))
        rd_out <= mem[addr_in] & ~(256'd1 << stuck_bit) | ({255'd0, stuck_value} << stuck_bit);
      else
        rd_out <= mem[addr_in];
    end
    if (flip_request && path_match(path, flip_path)) begin
      mem[flip_addr] <= mem[flip_addr] ^ flip_mask;
      flip_request <= 1'b0;
    end
  end

endmodule
