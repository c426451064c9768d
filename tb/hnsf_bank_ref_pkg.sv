package hnsf_bank_ref_pkg;

  import hnsf_pkg::*;

  typedef struct {
    logic [5:0]  id;
    logic        hit;
    logic [1:0]  state;
    logic [31:0] presence;
    logic        victim_valid;
    logic [25:0] victim_tag;
    logic [1:0]  victim_state;
    logic [31:0] victim_presence;
    logic [1:0]  parity_error;
  } bank_response_t;

  // even parity, one bit per 16-bit slice of the body
  function automatic logic [3:0] slice_parity(logic [59:0] body);
    return {^body[59:48], ^body[47:32], ^body[31:16], ^body[15:0]};
  endfunction

  function automatic logic [63:0] entry_word(logic [25:0] tag, logic [1:0] state, logic [31:0] presence);
    logic [59:0] body;
    body = {state, tag, presence};
    return {slice_parity(body), body};
  endfunction

  function automatic logic [3:0] slice_errors(logic [63:0] word);
    return word[63:60] ^ slice_parity(word[59:0]);
  endfunction

  function automatic logic [25:0] word_tag(logic [63:0] word);
    return word[ENT_TAG_LSB +: TAG_BITS];
  endfunction

  function automatic logic [1:0] word_state(logic [63:0] word);
    return word[ENT_STATE_LSB +: 2];
  endfunction

  function automatic logic [31:0] word_presence(logic [63:0] word);
    return word[ENT_PRES_LSB +: CLUSTERS];
  endfunction

  function automatic string response_text(bank_response_t response);
    return $sformatf("id %0d hit %0d state %0d presence %08h victim %0d tag %07h state %0d presence %08h parity %02b",
                     response.id, response.hit, response.state, response.presence,
                     response.victim_valid, response.victim_tag, response.victim_state,
                     response.victim_presence, response.parity_error);
  endfunction

  function automatic bit responses_equal(bank_response_t a, bank_response_t b);
    return a.id == b.id
        && a.hit == b.hit
        && a.state == b.state
        && a.presence == b.presence
        && a.victim_valid == b.victim_valid
        && a.victim_tag == b.victim_tag
        && a.victim_state == b.victim_state
        && a.victim_presence == b.victim_presence
        && a.parity_error == b.parity_error;
  endfunction

  class bank_model;

    // stored words as the SRAMs hold them, parity included
    logic [63:0] words [SETS][WAYS];

    // exact: the word is known bit for bit (an entry invalidated by an operation has
    // state I and correct parity, but its other bits are the bank's own business)
    bit exact [SETS][WAYS];

    // a set whose last write may or may not have happened (reset in mid-traffic)
    bit set_known [SETS];

    // tree pseudo-LRU: node 1 is the root, node n has children 2n and 2n+1, and a
    // node holds the side to evict from
    logic [7:1] plru [SETS];
    logic [7:1] plru_known [SETS];

    // cleared when a result depended on state that the model does not know
    bit predictable;

    function new();
      for (int set = 0; set < SETS; set++) begin
        set_known[set] = 1'b0;
        plru[set] = '0;
        plru_known[set] = '0;
        for (int way = 0; way < WAYS; way++) begin
          words[set][way] = '0;
          exact[set][way] = 1'b0;
        end
      end
      predictable = 1'b1;
    endfunction

    // sweep and BIST leave every way at the all-zero word; the PLRU reset value is
    // left unknown because no victim choice can depend on it
    function void clear_all();
      for (int set = 0; set < SETS; set++) begin
        set_known[set] = 1'b1;
        plru_known[set] = '0;
        for (int way = 0; way < WAYS; way++) begin
          words[set][way] = '0;
          exact[set][way] = 1'b1;
        end
      end
    endfunction

    // a core reset keeps the SRAMs but not the PLRU flops
    function void core_reset();
      for (int set = 0; set < SETS; set++)
        plru_known[set] = '0;
    endfunction

    function void forget_set(int set);
      set_known[set] = 1'b0;
      plru_known[set] = '0;
    endfunction

    function void forget_all();
      for (int set = 0; set < SETS; set++)
        forget_set(set);
    endfunction

    function void flip(int set, int way, logic [63:0] mask);
      words[set][way] = words[set][way] ^ mask;
    endfunction

    function void touch(int set, int way);
      int node;
      bit side;
      node = 1;
      for (int level = 2; level >= 0; level--) begin
        side = way[level];
        plru[set][node] = !side;
        plru_known[set][node] = 1'b1;
        node = 2 * node + side;
      end
    endfunction

    function int plru_way(int set);
      int node;
      int way;
      bit side;
      node = 1;
      way = 0;
      for (int level = 0; level < 3; level++) begin
        if (!plru_known[set][node])
          predictable = 1'b0;
        side = plru[set][node];
        way = 2 * way + side;
        node = 2 * node + side;
      end
      return way;
    endfunction

    function int find_way(int set, logic [25:0] tag);
      for (int way = 0; way < WAYS; way++)
        if (word_state(words[set][way]) != ST_I && word_tag(words[set][way]) == tag)
          return way;
      return -1;
    endfunction

    function int lowest_invalid(int set);
      for (int way = 0; way < WAYS; way++)
        if (word_state(words[set][way]) == ST_I)
          return way;
      return -1;
    endfunction

    function int valid_count(int set);
      int count;
      count = 0;
      for (int way = 0; way < WAYS; way++)
        if (word_state(words[set][way]) != ST_I)
          count++;
      return count;
    endfunction

    // the way that the next allocation in this set would take
    function int next_allocation(int set);
      int way;
      way = lowest_invalid(set);
      if (way < 0)
        way = plru_way(set);
      return way;
    endfunction

    // one bank pass, in acceptance order; the pipeline's forwarding makes
    // back-to-back requests behave exactly like this
    function bank_response_t access(logic [2:0] op, logic [5:0] id, logic [7:0] set,
                                    logic [25:0] tag, logic [4:0] src, logic [31:0] mask);
      bank_response_t response;
      logic [3:0] errors [WAYS];
      logic [31:0] source_bit;
      logic [31:0] presence;
      logic [31:0] new_presence;
      logic [1:0] new_state;
      int hit_way;
      int way;
      bit allocate;
      bit write;

      response = '{default: '0};
      response.id = id;
      if (!set_known[set])
        predictable = 1'b0;

      // parity and tag compare over the eight words as read
      hit_way = -1;
      for (int w = 0; w < WAYS; w++) begin
        errors[w] = slice_errors(words[set][w]);
        if (errors[w][3:2] != 2'b00)
          response.parity_error[1] = 1'b1;
        if (hit_way < 0 && word_state(words[set][w]) != ST_I && word_tag(words[set][w]) == tag)
          hit_way = w;
      end

      presence = '0;
      if (hit_way >= 0) begin
        presence = word_presence(words[set][hit_way]);
        if (errors[hit_way][1:0] != 2'b00) begin
          presence = '1;
          response.parity_error[0] = 1'b1;
        end
        response.hit = 1'b1;
        response.state = word_state(words[set][hit_way]);
        response.presence = presence;
      end

      // new entry
      source_bit = 32'd1 << src;
      new_presence = '0;
      new_state = ST_I;
      allocate = 1'b0;
      write = 1'b0;
      case (op)
        OP_ADD_SHARER: begin
          new_presence = (hit_way >= 0) ? (presence | source_bit) : source_bit;
          new_state = (new_presence == source_bit) ? ST_E : ST_S;
          write = 1'b1;
          allocate = hit_way < 0;
        end
        OP_MAKE_UNIQUE: begin
          new_presence = source_bit;
          new_state = ST_M;
          write = 1'b1;
          allocate = hit_way < 0;
        end
        OP_REMOVE_SHARER: begin
          if (hit_way >= 0) begin
            new_presence = presence & ~source_bit;
            new_state = (new_presence == '0) ? ST_I : response.state;
            write = 1'b1;
          end
        end
        OP_SET_PRESENCE: begin
          if (hit_way >= 0 || mask != '0) begin
            new_presence = mask;
            new_state = (mask == '0) ? ST_I : ($onehot(mask) ? ST_M : ST_S);
            write = 1'b1;
            allocate = hit_way < 0;
          end
        end
        default: begin
        end
      endcase

      way = hit_way;
      if (allocate) begin
        way = lowest_invalid(set);
        if (way < 0) begin
          way = plru_way(set);
          response.victim_valid = 1'b1;
          response.victim_tag = word_tag(words[set][way]);
          response.victim_state = word_state(words[set][way]);
          response.victim_presence = word_presence(words[set][way]);
          if (errors[way][1:0] != 2'b00) begin
            response.victim_presence = '1;
            response.parity_error[0] = 1'b1;
          end
        end
      end

      if (write) begin
        words[set][way] = (new_state == ST_I) ? entry_word(word_tag(words[set][way]), ST_I, '0)
                                                : entry_word(tag, new_state, new_presence);
        exact[set][way] = new_state != ST_I;
      end

      if (way >= 0)
        touch(set, way);

      return response;
    endfunction

  endclass

endpackage
