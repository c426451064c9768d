module hnsf_bank_update
  import hnsf_pkg::*;
(
  input  logic [2:0]  op,
  input  logic [4:0]  src,
  input  logic [31:0] mask,
  input  logic [25:0] tag,
  input  logic [7:0]  hit_way,
  input  logic [7:0]  way_valid,
  input  logic [7:0]  victim_way,
  input  logic [7:0]  presence_error,
  input  logic        tag_error,
  input  logic [33:0] hit_data,
  input  logic [59:0] victim_data,
  output logic        hit,
  output logic [1:0]  state,
  output logic [31:0] presence,
  output logic        victim_valid,
  output logic [59:0] victim_entry,
  output logic [1:0]  parity_error,
  output logic        write,
  output logic        touch,
  output logic [7:0]  target_way,
  output logic [63:0] entry
);

  logic hit_presence_error;
  logic victim_presence_error;
  logic [31:0] source_bit;
  logic others;
  logic op_add;
  logic op_unique;
  logic op_remove;
  logic op_set;
  logic mask_any;
  logic mask_several;
  logic allocate;
  logic modify;
  logic [7:0] free_way;
  logic any_free;
  logic [31:0] new_presence;
  logic [1:0] new_state;
  logic [3:0] new_parity;

  // old entry
  assign hit = |hit_way;
  assign hit_presence_error = |(hit_way & presence_error);
  assign victim_presence_error = |(victim_way & presence_error);
  assign presence = hit_data[31:0] | {32{hit_presence_error}};
  assign state = hit_data[33:32];

  assign source_bit = 32'd1 << src;
  assign others = |(presence & ~source_bit);

  // mask population as a tree
  logic [5:0][31:0] mask_any_level;
  logic [5:0][31:0] mask_several_level;

  assign mask_any_level[0] = mask;
  assign mask_several_level[0] = '0;

  for (genvar level = 1; level < 6; level++) begin : g_level
    localparam int NODES = 32 >> level;

    for (genvar node = 0; node < NODES; node++) begin : g_node
      logic left_any;
      logic right_any;

      assign left_any = mask_any_level[level - 1][2 * node];
      assign right_any = mask_any_level[level - 1][2 * node + 1];
      assign mask_any_level[level][node] = left_any | right_any;
      assign mask_several_level[level][node] = mask_several_level[level - 1][2 * node] | mask_several_level[level - 1][2 * node + 1] | (left_any & right_any);
    end

    assign mask_any_level[level][31:NODES] = '0;
    assign mask_several_level[level][31:NODES] = '0;
  end

  assign mask_any = mask_any_level[5][0];
  assign mask_several = mask_several_level[5][0];

  // operation
  assign op_add = op == OP_ADD_SHARER;
  assign op_unique = op == OP_MAKE_UNIQUE;
  assign op_remove = op == OP_REMOVE_SHARER;
  assign op_set = op == OP_SET_PRESENCE;

  assign allocate = ~hit & (op_add | op_unique | (op_set & mask_any));
  assign modify = hit & (op_add | op_unique | op_remove | op_set);
  assign write = allocate | modify;
  assign touch = hit | allocate;

  // way choice: hit way, else lowest invalid way, else pseudo-LRU way
  for (genvar way = 0; way < WAYS; way++) begin : g_free
    if (way == 0) begin : g_first
      assign free_way[way] = ~way_valid[way];
    end
    else begin : g_rest
      assign free_way[way] = ~way_valid[way] & (&way_valid[way - 1:0]);
    end
  end

  assign any_free = ~&way_valid;
  assign target_way = hit ? hit_way : (any_free ? free_way : victim_way);

  // victim report
  assign victim_valid = allocate & ~any_free;
  assign victim_entry = {60{victim_valid}} & {victim_data[59:32], victim_data[31:0] | {32{victim_presence_error}}};

  assign parity_error[0] = hit_presence_error | (victim_valid & victim_presence_error);
  assign parity_error[1] = tag_error;

  // new entry; a miss sees presence zero, so allocation follows the hit rules
  always_comb begin
    new_presence = presence;
    new_state = state;
    case (op)
      OP_ADD_SHARER: begin
        new_presence = presence | source_bit;
        new_state = others ? ST_S : ST_E;
      end
      OP_MAKE_UNIQUE: begin
        new_presence = source_bit;
        new_state = ST_M;
      end
      OP_REMOVE_SHARER: begin
        new_presence = presence & ~source_bit;
      end
      OP_SET_PRESENCE: begin
        new_presence = mask;
        new_state = mask_several ? ST_S : ST_M;
      end
      default: ;
    endcase
  end

  assign new_parity[0] = ^new_presence[15:0];
  assign new_parity[1] = ^new_presence[31:16];
  assign new_parity[2] = ^tag[15:0];
  assign new_parity[3] = ^{new_state, tag[25:16]};

  // an emptied vector leaves the all-zero invalid word
  assign entry = {64{|new_presence}} & {new_parity, new_state, tag, new_presence};

endmodule
