module hnsf_bank_plru
  import hnsf_pkg::*;
(
  input  logic       clk,
  input  logic       read_enable,
  input  logic [7:0] read_set,
  input  logic       update_enable,
  input  logic [7:0] update_set,
  input  logic [7:0] update_way,
  input  logic       clear_enable,
  input  logic [7:0] clear_set,
  output logic [7:0] victim
);

  logic [SETS-1:0][6:0] tree;
  logic [6:0] bits;
  logic [6:0] update_bits;
  logic pending_enable;
  logic [7:0] pending_set;
  logic [6:0] pending_bits;
  logic [7:0] write_set;
  logic [6:0] write_bits;
  logic [SETS-1:0] write_select;
  logic forward;
  logic [3:0][6:0] candidates;
  logic [1:0] candidate_select;
  logic forwarded;
  logic [6:0] forwarded_bits;

  // touch: every node on the way's path points away from it
  assign update_bits[0] = |update_way[3:0];
  assign update_bits[1] = |update_way[3:0] ? |update_way[1:0] : bits[1];
  assign update_bits[2] = |update_way[7:4] ? |update_way[5:4] : bits[2];
  assign update_bits[3] = |update_way[1:0] ? update_way[0] : bits[3];
  assign update_bits[4] = |update_way[3:2] ? update_way[2] : bits[4];
  assign update_bits[5] = |update_way[5:4] ? update_way[4] : bits[5];
  assign update_bits[6] = |update_way[7:6] ? update_way[6] : bits[6];

  // The update is registered and written one edge later, so that the wide write fan-out
  // starts at a flop. No read falls in that cycle, because an acceptance three edges after
  // another is never allowed.
  always_ff @(posedge clk) begin
    pending_enable <= update_enable;
    pending_set <= update_set;
    pending_bits <= update_bits;
  end

  // state flops, written by the update or the clear sweep
  assign write_set = clear_enable ? clear_set : pending_set;
  assign write_bits = clear_enable ? 7'd0 : pending_bits;

  for (genvar set = 0; set < SETS; set++) begin : g_set
    assign write_select[set] = (clear_enable | pending_enable) & (write_set == set);

    always_ff @(posedge clk) begin
      if (write_select[set])
        tree[set] <= write_bits;
    end
  end

  // The read registers the four sets that share set[7:2] and finishes the choice in the
  // SRAM read cycle, which keeps the 256-way mux off a whole cycle. The update of the
  // request two edges ahead is forwarded, because it reaches the flops only after this read.
  assign forward = update_enable & (update_set == read_set);

  always_ff @(posedge clk) begin
    if (read_enable) begin
      for (int low = 0; low < 4; low++)
        candidates[low] <= tree[{read_set[7:2], 2'(low)}];
      candidate_select <= read_set[1:0];
      forwarded <= forward;
      forwarded_bits <= update_bits;
    end
  end

  assign bits = forwarded ? forwarded_bits : candidates[candidate_select];

  // victim decode
  assign victim[0] = ~bits[0] & ~bits[1] & ~bits[3];
  assign victim[1] = ~bits[0] & ~bits[1] & bits[3];
  assign victim[2] = ~bits[0] & bits[1] & ~bits[4];
  assign victim[3] = ~bits[0] & bits[1] & bits[4];
  assign victim[4] = bits[0] & ~bits[2] & ~bits[5];
  assign victim[5] = bits[0] & ~bits[2] & bits[5];
  assign victim[6] = bits[0] & bits[2] & ~bits[6];
  assign victim[7] = bits[0] & bits[2] & bits[6];

endmodule
