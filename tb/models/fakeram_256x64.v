// behavioural model of the kit macro: the kit's own model ORs each write into the
// old word, so every simulation uses this one instead
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  import hnsf_sram_fault_pkg::*;

  reg [63:0] mem [0:255];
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
        rd_out <= {mem[addr_in][63:0]} & ~(64'd1 << stuck_bit) | ({63'd0, stuck_value} << stuck_bit);
      else
        rd_out <= mem[addr_in];
    end
    if (flip_request && path_match(path, flip_path)) begin
      mem[flip_addr] <= mem[flip_addr] ^ flip_mask[63:0];
      flip_request <= 1'b0;
    end
  end

endmodule
