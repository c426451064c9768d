module hnsf_bank_way_group
  import hnsf_pkg::*;
(
  input  logic [3:0][63:0] way_data,
  input  logic [3:0]       forward,
  input  logic [3:0]       victim,
  input  logic [25:0]      tag,
  input  logic             bist_expect,
  output logic [3:0]       match,
  output logic [3:0]       valid,
  output logic [33:0]      hit_data,
  output logic [59:0]      victim_data,
  output logic [3:0]       presence_error,
  output logic             tag_error,
  output logic [3:0]       bist_mismatch
);

  logic [3:0] tag_slice_error;

  // a way that the pending write covers is stale in the SRAM, so it is masked here and
  // the bank top substitutes the write buffer
  for (genvar way = 0; way < 4; way++) begin : g_way
    logic [63:0] word;
    logic [3:0] slice_error;

    assign word = way_data[way];

    // compare
    assign valid[way] = ~forward[way] & (word[ENT_STATE_LSB +: 2] != ST_I);
    assign match[way] = valid[way] & (word[ENT_TAG_LSB +: TAG_BITS] == tag);

    // parity
    assign slice_error[0] = ^{word[ENT_PARITY_LSB], word[15:0]};
    assign slice_error[1] = ^{word[ENT_PARITY_LSB + 1], word[31:16]};
    assign slice_error[2] = ^{word[ENT_PARITY_LSB + 2], word[47:32]};
    assign slice_error[3] = ^{word[ENT_PARITY_LSB + 3], word[59:48]};
    assign presence_error[way] = ~forward[way] & (slice_error[0] | slice_error[1]);
    assign tag_slice_error[way] = ~forward[way] & (slice_error[2] | slice_error[3]);

    // march c- read check
    assign bist_mismatch[way] = bist_expect ? ~&word : |word;
  end

  assign tag_error = |tag_slice_error;

  // one-hot pre-select
  always_comb begin
    hit_data = '0;
    victim_data = '0;
    for (int way = 0; way < 4; way++) begin
      hit_data = hit_data | ({34{match[way]}} & {way_data[way][ENT_STATE_LSB +: 2], way_data[way][31:0]});
      victim_data = victim_data | ({60{victim[way]}} & way_data[way][59:0]);
    end
  end

endmodule
