module hnsf_bank_tb;

  import hnsf_pkg::*;
  import hnsf_bank_ref_pkg::*;

  localparam int RESPONSE_EDGE = 3;
  localparam int RESPONSE_LIMIT = 5;
  localparam int SWEEP_MIN = SETS;
  localparam int SWEEP_MAX = SETS + 8;
  localparam int BIST_MIN = 10 * SETS;
  localparam int BIST_MAX = 40 * SETS;
  localparam int POOL = 12;
  localparam int PRINT_LIMIT = 4;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        req_valid;
  logic        req_ready;
  logic [2:0]  req_op;
  logic [5:0]  req_id;
  logic [7:0]  req_set;
  logic [25:0] req_tag;
  logic [4:0]  req_src;
  logic [31:0] req_mask;
  logic        rsp_valid;
  logic [5:0]  rsp_id;
  logic        rsp_hit;
  logic [1:0]  rsp_state;
  logic [31:0] rsp_presence;
  logic        rsp_victim_valid;
  logic [25:0] rsp_victim_tag;
  logic [1:0]  rsp_victim_state;
  logic [31:0] rsp_victim_presence;
  logic [1:0]  rsp_parity_error;
  logic        clr_start;
  logic        clr_done;
  logic        bist_start;
  logic        bist_done;
  logic [7:0]  bist_fail;

  hnsf_bank dut (.*);

  // clock
  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // checker state
  typedef struct {
    bank_response_t response;
    longint accept_edge;
    bit predictable;
    bit flagged;
  } expected_t;

  bank_model model;
  expected_t expected_queue[$];
  bank_response_t observed[$];
  longint edge_count;
  longint edge_limit;
  longint last_accept_edge;
  int errors;
  int hit_latency_max;
  bit judged;
  bit reset_previous;
  bit accepted_now;
  bit accepted_1;
  bit accepted_2;
  bit accepted_3;
  bit ready_low_next;
  bit check_responses;
  bit allow_unpredictable;
  bit junk_enable;
  int recent_sets[$];
  longint recent_edges[$];

  bit sweep_running;
  longint sweep_start_edge;
  int sweep_edges;
  bit bist_running;
  longint bist_start_edge;
  int bist_edges;
  logic [7:0] bist_expected;
  logic [7:0] bist_held;

  // statistics
  int count_accepted;
  int count_hits;
  int count_victims;
  int count_parity [2];
  int count_ops [8];

  // tag pools and the ways' model paths
  logic [25:0] tag_pool [SETS][POOL];
  string way_path [WAYS];
  string test_name;

  // a few lines of each kind of error, the kind being the message up to its first
  // digit or colon
  int printed [string];

  function void fail(string message);
    string kind;
    int length;
    errors++;
    length = 0;
    while (length < message.len() && message[length] != ":" && !(message[length] inside {["0":"9"]}))
      length++;
    kind = message.substr(0, length - 1);
    if (!printed.exists(kind))
      printed[kind] = 0;
    printed[kind]++;
    if (printed[kind] <= PRINT_LIMIT)
      $display("ERROR edge %0d: %s", edge_count, message);
  endfunction

  function bank_response_t seen_response();
    bank_response_t response;
    response.id = rsp_id;
    response.hit = rsp_hit;
    response.state = rsp_state;
    response.presence = rsp_presence;
    response.victim_valid = rsp_victim_valid;
    response.victim_tag = rsp_victim_tag;
    response.victim_state = rsp_victim_state;
    response.victim_presence = rsp_victim_presence;
    response.parity_error = rsp_parity_error;
    return response;
  endfunction

  function bit response_outputs_low();
    return rsp_id == '0
        && rsp_hit == 1'b0
        && rsp_state == '0
        && rsp_presence == '0
        && rsp_victim_valid == 1'b0
        && rsp_victim_tag == '0
        && rsp_victim_state == '0
        && rsp_victim_presence == '0
        && rsp_parity_error == '0;
  endfunction

  // one rising edge: outputs as they are before it, inputs as the bank samples them
  function void monitor();
    bit reset_now;
    bit ready_expected;
    bit ready_checked;
    bank_response_t response;
    expected_t entry;
    longint latency;

    edge_count++;
    reset_now = !rst_n;
    if (edge_count > edge_limit) begin
      fail("watchdog");
      $display("BENCH FAIL watchdog after %0d edges", edge_count);
      $finish;
    end

    // outputs after a reset edge
    if (reset_previous) begin
      judged = 1'b1;
      if (req_ready !== 1'b0 || rsp_valid !== 1'b0 || !response_outputs_low()
          || clr_done !== 1'b0 || bist_done !== 1'b0 || bist_fail !== '0)
        fail($sformatf("outputs not low in reset: ready %b rsp_valid %b clr_done %b bist_done %b bist_fail %h",
                       req_ready, rsp_valid, clr_done, bist_done, bist_fail));
    end else if (judged) begin

      // req_ready
      ready_checked = 1'b1;
      ready_expected = !(accepted_1 || accepted_3);
      if (sweep_running) begin
        ready_expected = 1'b0;
        ready_checked = clr_done !== 1'b1;
      end
      if (bist_running) begin
        ready_expected = 1'b0;
        ready_checked = bist_done !== 1'b1;
      end
      if (ready_checked && req_ready !== ready_expected)
        fail($sformatf("req_ready %b, expected %b", req_ready, ready_expected));

      // responses
      if (rsp_valid === 1'b1) begin
        response = seen_response();
        if (expected_queue.size() == 0) begin
          fail($sformatf("response without a request: %s", response_text(response)));
        end else begin
          entry = expected_queue.pop_front();
          latency = edge_count - 1 - entry.accept_edge;
          if (latency > hit_latency_max)
            hit_latency_max = latency;
          if (latency != RESPONSE_EDGE)
            fail($sformatf("response registered %0d edges after acceptance, expected %0d", latency, RESPONSE_EDGE));
          if (!check_responses)
            observed.push_back(response);
          else if (!entry.predictable) begin
            if (response.id !== entry.response.id)
              fail($sformatf("rsp_id %0d, expected %0d", response.id, entry.response.id));
          end else if (!responses_equal(response, entry.response))
            fail($sformatf("response mismatch\n  expected %s\n  seen     %s",
                           response_text(entry.response), response_text(response)));
          if (response.hit === 1'b1)
            count_hits++;
          if (response.victim_valid === 1'b1)
            count_victims++;
          if (response.parity_error[0] === 1'b1)
            count_parity[0]++;
          if (response.parity_error[1] === 1'b1)
            count_parity[1]++;
        end
      end else begin
        if (rsp_valid !== 1'b0 || !response_outputs_low())
          fail($sformatf("response outputs not low without rsp_valid: %s", response_text(seen_response())));
        if (expected_queue.size() != 0) begin
          latency = edge_count - 1 - expected_queue[0].accept_edge;
          if (latency >= RESPONSE_EDGE && !expected_queue[0].flagged) begin
            fail($sformatf("no response %0d edges after acceptance at edge %0d", RESPONSE_EDGE, expected_queue[0].accept_edge));
            expected_queue[0].flagged = 1'b1;
          end
          if (latency >= RESPONSE_LIMIT) begin
            fail($sformatf("no response within %0d edges", RESPONSE_LIMIT));
            void'(expected_queue.pop_front());
          end
        end
      end

      // sweep
      if (clr_done !== 1'b0) begin
        if (!sweep_running || clr_done !== 1'b1) begin
          fail($sformatf("clr_done %b without a sweep", clr_done));
        end else begin
          sweep_edges = edge_count - 1 - sweep_start_edge;
          if (sweep_edges < SWEEP_MIN || sweep_edges > SWEEP_MAX)
            fail($sformatf("clr_done registered %0d edges after clr_start, expected %0d to %0d",
                           sweep_edges, SWEEP_MIN, SWEEP_MAX));
          sweep_running = 1'b0;
        end
      end else if (sweep_running && edge_count - 1 - sweep_start_edge > SWEEP_MAX) begin
        fail("no clr_done");
        sweep_running = 1'b0;
      end

      // BIST
      if (bist_done !== 1'b0) begin
        if (!bist_running || bist_done !== 1'b1) begin
          fail($sformatf("bist_done %b without a BIST", bist_done));
        end else begin
          bist_edges = edge_count - 1 - bist_start_edge;
          if (bist_edges < BIST_MIN || bist_edges > BIST_MAX)
            fail($sformatf("bist_done registered %0d edges after bist_start, expected %0d to %0d",
                           bist_edges, BIST_MIN, BIST_MAX));
          if (bist_fail !== bist_expected)
            fail($sformatf("bist_fail %b, expected %b", bist_fail, bist_expected));
          bist_running = 1'b0;
          bist_held = bist_expected;
        end
      end else if (bist_running && edge_count - 1 - bist_start_edge > BIST_MAX) begin
        fail("no bist_done");
        bist_running = 1'b0;
        bist_held = bist_expected;
      end else if (!bist_running && bist_fail !== bist_held) begin
        fail($sformatf("bist_fail %b, held value %b", bist_fail, bist_held));
      end
    end

    // what the bank samples at this edge
    accepted_now = 1'b0;
    if (reset_now) begin
      if (sweep_running || bist_running)
        model.forget_all();
      sweep_running = 1'b0;
      bist_running = 1'b0;
      bist_held = '0;
      expected_queue.delete();
      while (recent_sets.size() != 0) begin
        if (recent_edges[0] >= edge_count - 4)
          model.forget_set(recent_sets[0]);
        void'(recent_sets.pop_front());
        void'(recent_edges.pop_front());
      end
      model.core_reset();
    end else if (judged) begin
      if (req_valid === 1'b1 && req_ready === 1'b1) begin
        accepted_now = 1'b1;
        last_accept_edge = edge_count;
        count_accepted++;
        count_ops[req_op]++;
        model.predictable = 1'b1;
        entry.response = model.access(req_op, req_id, req_set, req_tag, req_src, req_mask);
        entry.accept_edge = edge_count;
        entry.predictable = model.predictable;
        entry.flagged = 1'b0;
        if (!model.predictable) begin
          model.forget_set(req_set);
          if (!allow_unpredictable)
            fail($sformatf("bench chose a request that the model cannot predict (set %02h)", req_set));
        end
        expected_queue.push_back(entry);
        recent_sets.push_back(req_set);
        recent_edges.push_back(edge_count);
        while (recent_edges[0] < edge_count - 4) begin
          void'(recent_sets.pop_front());
          void'(recent_edges.pop_front());
        end
      end
      if (clr_start === 1'b1) begin
        sweep_running = 1'b1;
        sweep_start_edge = edge_count;
        model.clear_all();
      end
      if (bist_start === 1'b1) begin
        bist_running = 1'b1;
        bist_start_edge = edge_count;
        model.clear_all();
      end
    end

    accepted_3 = accepted_2 && !reset_now;
    accepted_2 = accepted_1 && !reset_now;
    accepted_1 = accepted_now;
    reset_previous = reset_now;

    // edges at which req_ready must be low, so that a junk request is safe
    ready_low_next = reset_now || accepted_1 || accepted_3
                  || (sweep_running && edge_count + 1 < sweep_start_edge + SWEEP_MIN - 8)
                  || (bist_running && edge_count + 1 < bist_start_edge + BIST_MIN - 8);
  endfunction

  // the checker runs at the falling edge before each rising edge, when the outputs of
  // the last edge and the inputs of the next are both settled, and inputs change a
  // quarter period after the rising edge. A start from unknown values can give a
  // falling edge at time zero, before the model exists.
  initial
    forever begin
      @(negedge clk);
      if (model != null)
        monitor();
    end

  task automatic tick();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // request inputs between requests: random fields, and a valid request only at
  // edges where req_ready must be low
  task automatic drive_idle();
    req_valid = junk_enable && ready_low_next && $urandom_range(1, 0) == 1;
    req_op = 3'($urandom);
    req_id = 6'($urandom);
    req_set = 8'($urandom);
    req_tag = 26'($urandom);
    req_src = 5'($urandom);
    req_mask = $urandom;
    scan_in = 4'($urandom);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      drive_idle();
      tick();
    end
  endtask

  // present one request and hold it until the bank accepts it
  task automatic send(logic [2:0] op, logic [7:0] set, logic [25:0] tag, logic [4:0] src, logic [31:0] mask);
    req_valid = 1'b1;
    req_op = op;
    req_id = 6'($urandom);
    req_set = set;
    req_tag = tag;
    req_src = src;
    req_mask = mask;
    scan_in = 4'($urandom);
    do
      tick();
    while (!accepted_now);
  endtask

  // no request in the bank, and the next edge is at least five after the last acceptance
  task automatic drain();
    while (expected_queue.size() != 0 || edge_count < last_accept_edge + 4)
      idle(1);
  endtask

  task automatic clear_sweep();
    drain();
    clr_start = 1'b1;
    drive_idle();
    tick();
    clr_start = 1'b0;
    while (sweep_running)
      idle(1);
  endtask

  task automatic run_bist(logic [7:0] expected);
    drain();
    bist_expected = expected;
    bist_start = 1'b1;
    drive_idle();
    tick();
    bist_start = 1'b0;
    while (bist_running)
      idle(1);
  endtask

  // every input is offered while the bank is in reset, and none may be taken
  task automatic reset_bank(int cycles);
    rst_n = 1'b0;
    repeat (cycles) begin
      drive_idle();
      req_valid = 1'b1;
      clr_start = 1'($urandom);
      bist_start = 1'($urandom);
      tick();
    end
    rst_n = 1'b1;
    clr_start = 1'b0;
    bist_start = 1'b0;
  endtask

  // request choice
  function automatic logic [4:0] random_source();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 50)
      return 5'($urandom_range(3, 0));
    if (pick < 65)
      return 5'd31;
    return 5'($urandom);
  endfunction

  function automatic logic [31:0] random_mask();
    int pick;
    logic [31:0] mask;
    pick = $urandom_range(99, 0);
    if (pick < 15)
      return '0;
    if (pick < 50)
      return 32'd1 << $urandom_range(31, 0);
    if (pick < 70) begin
      mask = '0;
      repeat ($urandom_range(4, 2))
        mask[$urandom_range(4, 0) == 4 ? 31 : $urandom_range(3, 0)] = 1'b1;
      return mask;
    end
    if (pick < 90) begin
      mask = 32'd1 << $urandom_range(31, 0);
      return mask | (32'd1 << $urandom_range(31, 0));
    end
    return $urandom;
  endfunction

  function automatic logic [25:0] random_tag(int set, int hit_percent);
    int pick;
    int way;
    pick = $urandom_range(99, 0);
    if (model.valid_count(set) != 0 && pick < hit_percent + 10) begin
      do
        way = $urandom_range(WAYS - 1, 0);
      while (word_state(model.words[set][way]) == ST_I);
      if (pick < hit_percent)
        return word_tag(model.words[set][way]);
      return word_tag(model.words[set][way]) ^ (26'd1 << $urandom_range(TAG_BITS - 1, 0));
    end
    return tag_pool[set][$urandom_range(POOL - 1, 0)];
  endfunction

  // weights in percent: lookup, add sharer, make unique, remove sharer, set presence;
  // the rest are reserved codes
  function automatic logic [2:0] random_op(int lookup, int add, int make_unique, int remove, int presence);
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < lookup)
      return OP_LOOKUP;
    pick -= lookup;
    if (pick < add)
      return OP_ADD_SHARER;
    pick -= add;
    if (pick < make_unique)
      return OP_MAKE_UNIQUE;
    pick -= make_unique;
    if (pick < remove)
      return OP_REMOVE_SHARER;
    pick -= remove;
    if (pick < presence)
      return OP_SET_PRESENCE;
    return 3'($urandom_range(7, 5));
  endfunction

  task automatic send_random(logic [7:0] set, logic [2:0] op, int hit_percent);
    send(op, set, random_tag(set, hit_percent), random_source(), random_mask());
  endtask

  // full rate: mostly updates over every set
  task automatic full_rate_traffic(int count, int set_count);
    repeat (count)
      send_random(8'($urandom_range(set_count - 1, 0)), random_op(8, 35, 20, 22, 15), 60);
  endtask

  // random gaps of 1 to 5 cycles, with same-set pairs
  task automatic gap_traffic(int count, int set_count, int gap_max);
    logic [7:0] set;
    set = 8'($urandom_range(set_count - 1, 0));
    repeat (count) begin
      idle($urandom_range(gap_max, 1) - 1);
      if ($urandom_range(99, 0) >= 40)
        set = 8'($urandom_range(set_count - 1, 0));
      send_random(set, random_op(15, 25, 15, 20, 15), 55);
    end
  endtask

  // a set in a known state that holds a valid entry, for requests right after a reset
  function automatic int known_set(bit need_valid, bit need_free);
    int set;
    for (int attempt = 0; attempt < 4 * SETS; attempt++) begin
      set = $urandom_range(SETS - 1, 0);
      if (model.set_known[set]
          && (!need_valid || model.valid_count(set) != 0)
          && (!need_free || model.valid_count(set) != WAYS))
        return set;
    end
    return -1;
  endfunction

  task automatic fill_set(logic [7:0] set, int count);
    for (int index = 0; index < count; index++)
      send(index % 2 == 0 ? OP_MAKE_UNIQUE : OP_ADD_SHARER, set, tag_pool[set][index], 5'(index + 1), '0);
  endtask

  task automatic fill_full(logic [7:0] set);
    while (model.valid_count(set) < WAYS)
      send(OP_MAKE_UNIQUE, set, 26'($urandom), random_source(), '0);
  endtask

  // a hit that reorders the PLRU, or an allocation that evicts
  task automatic churn(logic [7:0] set);
    case ($urandom_range(5, 0))
      0: send(OP_LOOKUP, set, random_tag(set, 100), random_source(), '0);
      1: send(OP_ADD_SHARER, set, random_tag(set, 100), random_source(), '0);
      2: send(OP_SET_PRESENCE, set, 26'($urandom), random_source(), random_mask() | 32'd1);
      3: send(OP_ADD_SHARER, set, 26'($urandom), random_source(), '0);
      default: send(OP_MAKE_UNIQUE, set, 26'($urandom), random_source(), '0);
    endcase
  endtask

  // touching the PLRU way moves the PLRU to another, and visits all eight in turn
  task automatic steer_victim(logic [7:0] set, int way);
    for (int attempt = 0; attempt < 2 * WAYS && model.plru_way(set) != way; attempt++)
      send(OP_LOOKUP, set, tag_in_way(set, model.plru_way(set)), 5'd0, '0);
  endtask

  function automatic logic [25:0] absent_tag(int set);
    logic [25:0] tag;
    bit present;
    do begin
      tag = 26'($urandom);
      present = 1'b0;
      for (int way = 0; way < WAYS; way++)
        if (word_state(model.words[set][way]) != ST_I && word_tag(model.words[set][way]) == tag)
          present = 1'b1;
    end while (present);
    return tag;
  endfunction

  function automatic logic [25:0] tag_in_way(int set, int way);
    return word_tag(model.words[set][way]);
  endfunction

  // fault injection
  function automatic bit path_contains(string path, string part);
    for (int first = 0; first + part.len() <= path.len(); first++)
      if (path.substr(first, first + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  localparam logic [7:0] TRIGGER_SET = 8'hFF;
  bit trigger_source;

  // the flip happens at the model's next clock edge, which a request in a set of its
  // own provides while nothing else is in the bank; the request changes its entry, so
  // that no earlier write of the flipped set can still be forwarded
  task automatic flip_path_word(string path, logic [7:0] set, logic [63:0] mask);
    drain();
    hnsf_sram_fault_pkg::flip_path = path;
    hnsf_sram_fault_pkg::flip_addr = set;
    hnsf_sram_fault_pkg::flip_mask = {192'd0, mask};
    hnsf_sram_fault_pkg::flip_request = 1'b1;
    trigger_source = !trigger_source;
    send(OP_MAKE_UNIQUE, TRIGGER_SET, 26'h3ffffff, 5'(trigger_source), '0);
    drain();
    if (hnsf_sram_fault_pkg::flip_request)
      fail($sformatf("flip in %s not applied", path));
    hnsf_sram_fault_pkg::flip_request = 1'b0;
  endtask

  task automatic flip_way(int way, logic [7:0] set, logic [63:0] mask);
    if (!model.exact[set][way])
      fail($sformatf("bench flips an unknown word, set %02h way %0d", set, way));
    flip_path_word(way_path[way], set, mask);
    model.flip(set, way, mask);
  endtask

  // find which SRAM model holds which way: fill a set, flip a tag bit in one model
  // and see which way's tag stops hitting
  task automatic discover_ways();
    string paths[$];
    bit found [WAYS];
    logic [7:0] set;
    int missed;

    set = 8'h5A;
    foreach (hnsf_sram_fault_pkg::model_paths[index])
      if (path_contains(hnsf_sram_fault_pkg::model_paths[index], ".dut."))
        paths.push_back(hnsf_sram_fault_pkg::model_paths[index]);
    if (paths.size() != WAYS) begin
      fail($sformatf("%0d SRAM models in dut, expected %0d", paths.size(), WAYS));
      return;
    end

    for (int way = 0; way < WAYS; way++)
      send(OP_MAKE_UNIQUE, set, 26'((way + 1) << 4), 5'(way), '0);
    drain();
    foreach (found[way])
      found[way] = 1'b0;

    check_responses = 1'b0;
    foreach (paths[index]) begin
      flip_path_word(paths[index], set, 64'd1 << ENT_TAG_LSB);
      observed.delete();
      for (int way = 0; way < WAYS; way++)
        send(OP_LOOKUP, set, 26'((way + 1) << 4), 5'd0, '0);
      drain();
      missed = -1;
      foreach (observed[way])
        if (observed[way].hit !== 1'b1)
          missed = missed == -1 ? way : -2;
      if (missed < 0 || found[missed])
        fail($sformatf("no single way answers to %s", paths[index]));
      else begin
        found[missed] = 1'b1;
        way_path[missed] = paths[index];
      end
      flip_path_word(paths[index], set, 64'd1 << ENT_TAG_LSB);
    end
    check_responses = 1'b1;
    clear_sweep();
  endtask

  // runs
  task automatic start();
    rst_n = 1'b0;
    repeat (4) begin
      drive_idle();
      tick();
    end
    rst_n = 1'b1;
    idle(2);
    clear_sweep();
  endtask

  task automatic test_workload();
    edge_limit = 40000;
    start();
    full_rate_traffic(16000, SETS);
  endtask

  task automatic test_gaps();
    edge_limit = 60000;
    start();
    gap_traffic(4000, 16, 5);
    gap_traffic(3000, 4, 5);
    gap_traffic(2000, SETS, 5);
  endtask

  task automatic test_evict();
    logic [7:0] set;
    edge_limit = 60000;
    start();

    // one set: allocations back to back, with hits that reorder the PLRU and
    // removals that free a way
    set = 8'h3C;
    repeat (600) begin
      case ($urandom_range(9, 0))
        0, 1: send(OP_LOOKUP, set, random_tag(set, 100), random_source(), '0);
        2: send(OP_REMOVE_SHARER, set, random_tag(set, 100), random_source(), '0);
        3: send(OP_SET_PRESENCE, set, random_tag(set, 100), random_source(), $urandom_range(1, 0) ? '0 : random_mask());
        default: send($urandom_range(1, 0) ? OP_ADD_SHARER : OP_MAKE_UNIQUE, set, 26'($urandom), random_source(), '0);
      endcase
    end

    // a few sets in turn, allocating only
    repeat (900) begin
      set = 8'($urandom_range(2, 0) * 85);
      send(random_op(0, 40, 40, 0, 20), set, 26'($urandom), random_source(), 32'd1 << $urandom_range(31, 0));
    end

    // every way as victim in its turn: always touch the current victim
    set = 8'h77;
    fill_set(set, WAYS);
    repeat (32) begin
      send(OP_ADD_SHARER, set, tag_in_way(set, model.plru_way(set)), random_source(), '0);
      send(OP_MAKE_UNIQUE, set, 26'($urandom), random_source(), '0);
    end

    // invalid ways first, lowest first
    repeat (40) begin
      send(OP_REMOVE_SHARER, set, tag_in_way(set, $urandom_range(WAYS - 1, 0)), 5'd0, '0);
      send(OP_SET_PRESENCE, set, tag_in_way(set, $urandom_range(WAYS - 1, 0)), random_source(), '0);
      send(OP_SET_PRESENCE, set, 26'($urandom), random_source(), random_mask() | 32'd1);
      send(OP_ADD_SHARER, set, 26'($urandom), random_source(), '0);
    end
    // every set full, then nine allocations in each, with some hits between; eight
    // allocations in a row take every way in turn, so every PLRU node is followed
    // both ways
    for (int index = 0; index < SETS; index++)
      fill_full(8'(index));
    for (int round = 0; round < 9; round++)
      for (int index = 0; index < SETS; index++) begin
        set = 8'(index) ^ 8'(round * 37);
        if ($urandom_range(3, 0) == 0)
          send(OP_ADD_SHARER, set, random_tag(set, 100), random_source(), '0);
        send($urandom_range(1, 0) ? OP_ADD_SHARER : OP_MAKE_UNIQUE, set, 26'($urandom), random_source(), '0);
      end
    repeat (1000)
      churn(8'($urandom));

    // in every full set, a miss that allocates nothing and then an idle bank leave the
    // pseudo-LRU bits alone, so the next allocation evicts the way that was named before
    for (int index = 0; index < SETS; index++) begin
      set = 8'(index);
      case (index % 4)
        0: send(OP_LOOKUP, set, absent_tag(set), random_source(), '0);
        1: send(OP_REMOVE_SHARER, set, absent_tag(set), random_source(), '0);
        2: send(OP_SET_PRESENCE, set, absent_tag(set), random_source(), '0);
        default: send(3'd5, set, absent_tag(set), random_source(), '0);
      endcase
      idle(4);
      send(OP_ADD_SHARER, set, absent_tag(set), random_source(), '0);
    end

    // back to back in two sets that differ in one bit, so that neither may see the
    // other's pending update
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      set = 8'($urandom);
      repeat (24) begin
        churn(set);
        churn(set ^ 8'(1 << bit_index));
      end
    end
    full_rate_traffic(2000, 4);
  endtask

  // a bit of a slice, its parity bit for the last way
  function automatic logic [63:0] slice_bit(int slice, int way, int step);
    if (way == WAYS - 1 && step == 0)
      return 64'd1 << (ENT_PARITY_LSB + slice);
    if (slice == 3)
      return 64'd1 << (48 + (5 * way + 7 * step) % 12);
    return 64'd1 << (16 * slice + (5 * way + 7 * step) % 16);
  endfunction

  task automatic test_parity();
    logic [7:0] set;
    int way;
    edge_limit = 20000;
    start();
    discover_ways();

    // presence slice of the hit way, then rewritten by an update
    set = 8'h10;
    fill_set(set, 3);
    flip_way(1, set, 64'd1 << 5);
    send(OP_ADD_SHARER, set, tag_in_way(set, 1), 5'd9, '0);
    send(OP_LOOKUP, set, tag_in_way(set, 1), 5'd0, '0);
    send(OP_REMOVE_SHARER, set, tag_in_way(set, 1), 5'd9, '0);
    send(OP_LOOKUP, set, tag_in_way(set, 1), 5'd0, '0);

    // presence slice 1 of the hit way on a lookup; the set is left alone until the
    // sweep, so that the run does not depend on whether a lookup rewrites its entry
    set = 8'h11;
    fill_set(set, 2);
    flip_way(0, set, 64'd1 << 20);
    send(OP_LOOKUP, set, tag_in_way(set, 0), 5'd0, '0);

    // presence parity bit of the hit way
    set = 8'h12;
    fill_set(set, 2);
    flip_way(1, set, 64'd1 << 60);
    send(OP_MAKE_UNIQUE, set, tag_in_way(set, 1), 5'd4, '0);
    send(OP_LOOKUP, set, tag_in_way(set, 1), 5'd0, '0);

    // presence slice of a way that is neither hit nor victim, then of the hit way
    set = 8'h13;
    fill_set(set, 3);
    flip_way(2, set, 64'd1 << 7);
    send(OP_LOOKUP, set, tag_in_way(set, 0), 5'd0, '0);
    send(OP_ADD_SHARER, set, tag_in_way(set, 1), 5'd6, '0);
    send(OP_MAKE_UNIQUE, set, tag_pool[set][5], 5'd7, '0);
    send(OP_SET_PRESENCE, set, tag_in_way(set, 2), 5'd0, 32'h0000_0300);
    send(OP_LOOKUP, set, tag_in_way(set, 2), 5'd0, '0);

    // presence slice of an invalid way that an allocation takes: not a victim
    set = 8'h14;
    fill_set(set, 2);
    flip_way(2, set, 64'd1 << 3);
    send(OP_MAKE_UNIQUE, set, tag_pool[set][6], 5'd2, '0);
    send(OP_LOOKUP, set, tag_pool[set][6], 5'd0, '0);

    // presence slice of the victim way
    set = 8'h15;
    fill_set(set, WAYS);
    way = model.next_allocation(set);
    flip_way(way, set, 64'd1 << 17);
    send(OP_ADD_SHARER, set, tag_pool[set][9], 5'd12, '0);
    send(OP_LOOKUP, set, tag_pool[set][9], 5'd0, '0);
    send(OP_LOOKUP, set, tag_in_way(set, (way + 1) % WAYS), 5'd0, '0);

    // tag slice of a way that is not hit, seen by back-to-back requests, then
    // rewritten when it is evicted
    set = 8'h16;
    fill_set(set, WAYS);
    way = model.next_allocation(set);
    flip_way(way, set, 64'd1 << 40);
    send(OP_ADD_SHARER, set, tag_in_way(set, (way + 1) % WAYS), 5'd3, '0);
    send(OP_ADD_SHARER, set, tag_in_way(set, (way + 2) % WAYS), 5'd3, '0);
    send(OP_LOOKUP, set, tag_in_way(set, (way + 3) % WAYS), 5'd3, '0);
    steer_victim(set, way);
    send(OP_MAKE_UNIQUE, set, tag_pool[set][10], 5'd8, '0);
    send(OP_LOOKUP, set, tag_pool[set][10], 5'd0, '0);

    // state-slice parity bit of the hit way, rewritten by an update
    set = 8'h17;
    fill_set(set, 2);
    flip_way(0, set, 64'd1 << 63);
    send(OP_ADD_SHARER, set, tag_in_way(set, 0), 5'd20, '0);
    send(OP_LOOKUP, set, tag_in_way(set, 0), 5'd0, '0);

    // state bit of a way that is not hit; the entry is used as read
    set = 8'h18;
    fill_set(set, 3);
    flip_way(2, set, 64'd1 << ENT_STATE_LSB);
    send(OP_LOOKUP, set, tag_in_way(set, 0), 5'd0, '0);
    send(OP_MAKE_UNIQUE, set, tag_in_way(set, 2), 5'd11, '0);
    send(OP_LOOKUP, set, tag_in_way(set, 2), 5'd0, '0);

    // tag slice of an invalid way, until an allocation takes it
    set = 8'h19;
    fill_set(set, 2);
    flip_way(7, set, 64'd1 << 33);
    send(OP_LOOKUP, set, tag_in_way(set, 0), 5'd0, '0);
    for (int index = 2; index < WAYS; index++)
      send(OP_ADD_SHARER, set, tag_pool[set][index], 5'(index), '0);
    send(OP_LOOKUP, set, tag_in_way(set, 7), 5'd0, '0);

    // both slices at once
    set = 8'h1A;
    fill_set(set, 3);
    flip_way(0, set, 64'd1 << 9);
    flip_way(2, set, 64'd1 << 62);
    send(OP_ADD_SHARER, set, tag_in_way(set, 0), 5'd17, '0);
    send(OP_LOOKUP, set, tag_in_way(set, 1), 5'd0, '0);
    send(OP_MAKE_UNIQUE, set, tag_in_way(set, 2), 5'd18, '0);
    send(OP_LOOKUP, set, tag_in_way(set, 1), 5'd0, '0);

    // every slice of every way: a presence slice as hit and then as victim, a tag or
    // state slice seen from another way and then as victim
    for (int slice = 0; slice < 4; slice++)
      for (int index = 0; index < WAYS; index++) begin
        set = 8'(8'h40 + 8 * slice + index);
        fill_full(set);
        flip_way(index, set, slice_bit(slice, index, 0));
        if (slice < 2) begin
          send(OP_ADD_SHARER, set, tag_in_way(set, index), 5'(index + 10), '0);
          flip_way(index, set, slice_bit(slice, index, 1));
        end else begin
          send(OP_LOOKUP, set, tag_in_way(set, (index + 1) % WAYS), 5'd0, '0);
        end
        steer_victim(set, index);
        send(OP_MAKE_UNIQUE, set, 26'($urandom), 5'(index), '0);
        send(OP_LOOKUP, set, tag_in_way(set, index), 5'd0, '0);
      end

    // misses that write nothing; the set is left alone until the sweep
    set = 8'h1B;
    fill_set(set, 2);
    flip_way(1, set, 64'd1 << 45);
    send(OP_LOOKUP, set, tag_pool[set][7], 5'd0, '0);
    send(OP_REMOVE_SHARER, set, tag_pool[set][7], 5'd0, '0);
    send(OP_SET_PRESENCE, set, tag_pool[set][7], 5'd0, '0);

    // every error gone after the sweep
    clear_sweep();
    full_rate_traffic(1000, 32);
  endtask

  task automatic test_sweep();
    logic [25:0] tags [SETS][WAYS];
    bit valid [SETS][WAYS];
    edge_limit = 40000;
    start();
    full_rate_traffic(3000, SETS);
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < WAYS; way++) begin
        valid[set][way] = word_state(model.words[set][way]) != ST_I;
        tags[set][way] = word_tag(model.words[set][way]);
      end

    // requests offered in the sweep's own cycles are never accepted, and one is
    // presented in the cycle that clr_done is seen
    junk_enable = 1'b1;
    drain();
    clr_start = 1'b1;
    drive_idle();
    tick();
    clr_start = 1'b0;
    while (sweep_running && edge_count < sweep_start_edge + SWEEP_MIN - 2)
      idle(1);
    send(OP_ADD_SHARER, 8'h42, tags[8'h42][0], 5'd1, '0);
    if (sweep_running)
      fail("request accepted during the sweep");
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < WAYS; way++)
        if (valid[set][way])
          send(OP_LOOKUP, 8'(set), tags[set][way], 5'd0, '0);

    // a second sweep straight after the first, then every way of some sets filled
    // from way 0 without a victim
    clear_sweep();
    clear_sweep();
    for (int set = 0; set < 24; set++)
      fill_set(8'(set * 11), WAYS);
    full_rate_traffic(1500, 24);
  endtask

  task automatic test_bist();
    edge_limit = 60000;
    start();
    discover_ways();
    full_rate_traffic(1500, SETS);

    // requests offered in BIST's own cycles are never accepted, and one is presented
    // in the cycle that bist_done is seen
    drain();
    bist_expected = '0;
    bist_start = 1'b1;
    drive_idle();
    tick();
    bist_start = 1'b0;
    while (bist_running && edge_count < bist_start_edge + BIST_MIN - 2)
      idle(1);
    send(OP_LOOKUP, 8'h21, tag_pool[8'h21][0], 5'd0, '0);
    if (bist_running)
      fail("request accepted during BIST");
    for (int set = 0; set < SETS; set += 5)
      fill_set(8'(set), WAYS);
    full_rate_traffic(500, SETS);

    // a stuck bit in one way fails that way alone
    hnsf_sram_fault_pkg::stuck_enable = 1'b1;
    hnsf_sram_fault_pkg::stuck_path = way_path[3];
    hnsf_sram_fault_pkg::stuck_bit = 5;
    hnsf_sram_fault_pkg::stuck_value = 1'b1;
    run_bist(8'b0000_1000);
    hnsf_sram_fault_pkg::stuck_path = way_path[6];
    hnsf_sram_fault_pkg::stuck_bit = 63;
    hnsf_sram_fault_pkg::stuck_value = 1'b0;
    run_bist(8'b0100_0000);
    hnsf_sram_fault_pkg::stuck_path = way_path[0];
    hnsf_sram_fault_pkg::stuck_bit = 40;
    hnsf_sram_fault_pkg::stuck_value = 1'b0;
    run_bist(8'b0000_0001);
    hnsf_sram_fault_pkg::stuck_enable = 1'b0;
    idle(50);

    // memories that show the written word in every write cycle, which March C- must not
    // take for read data
    hnsf_sram_fault_pkg::write_through = 1'b1;
    run_bist('0);
    hnsf_sram_fault_pkg::write_through = 1'b0;
    full_rate_traffic(1500, 64);
  endtask

  task automatic test_reset();
    int set;
    edge_limit = 40000;
    start();
    full_rate_traffic(400, 64);

    // mid-traffic, at every phase of the two-cycle pattern, with a request held
    // valid through the reset; then a request in the first cycle after it
    for (int round = 0; round < 10; round++) begin
      if (round % 2 == 0)
        full_rate_traffic($urandom_range(40, 5), 64);
      else
        gap_traffic($urandom_range(40, 5), 64, 3);
      idle(round % 5);
      reset_bank(1 + round % 3);
      set = known_set(1'b1, 1'b0);
      send(random_op(20, 30, 20, 20, 10), 8'(set), random_tag(set, 100), random_source(), random_mask());
      if (model.valid_count(set) != 0)
        send(OP_ADD_SHARER, 8'(set), random_tag(set, 100), random_source(), '0);
      set = known_set(1'b0, 1'b1);
      send(OP_ADD_SHARER, 8'(set), tag_pool[set][$urandom_range(POOL - 1, 0)] ^ 26'h2aaaaaa, random_source(), '0);
      clear_sweep();
      full_rate_traffic(60, 64);
    end

    // during the sweep, and in the cycle after its start: the sweep is abandoned, so
    // nothing is predicted until the next one
    drain();
    clr_start = 1'b1;
    drive_idle();
    tick();
    clr_start = 1'b0;
    idle(100);
    reset_bank(2);
    allow_unpredictable = 1'b1;
    send(OP_ADD_SHARER, 8'h33, 26'h123456, 5'd3, '0);
    idle(20);
    drain();
    clr_start = 1'b1;
    drive_idle();
    tick();
    clr_start = 1'b0;
    reset_bank(1);
    send(OP_LOOKUP, 8'h34, 26'h123456, 5'd3, '0);
    allow_unpredictable = 1'b0;
    clear_sweep();
    full_rate_traffic(100, 64);

    // during BIST
    run_bist('0);
    drain();
    bist_start = 1'b1;
    drive_idle();
    tick();
    bist_start = 1'b0;
    idle(900);
    reset_bank(3);
    allow_unpredictable = 1'b1;
    send(OP_MAKE_UNIQUE, 8'h35, 26'h0abcde, 5'd9, '0);
    allow_unpredictable = 1'b0;
    idle(30);
    clear_sweep();
    full_rate_traffic(300, SETS);
  endtask

  initial begin
    edge_count = 0;
    edge_limit = 1000;
    last_accept_edge = -100;
    errors = 0;
    hit_latency_max = 0;
    judged = 1'b0;
    reset_previous = 1'b0;
    accepted_now = 1'b0;
    accepted_1 = 1'b0;
    accepted_2 = 1'b0;
    accepted_3 = 1'b0;
    ready_low_next = 1'b0;
    check_responses = 1'b1;
    allow_unpredictable = 1'b0;
    junk_enable = 1'b1;
    sweep_running = 1'b0;
    sweep_start_edge = 0;
    sweep_edges = 0;
    bist_running = 1'b0;
    bist_start_edge = 0;
    bist_edges = 0;
    bist_expected = '0;
    bist_held = '0;
    count_accepted = 0;
    count_hits = 0;
    count_victims = 0;
    count_parity[0] = 0;
    count_parity[1] = 0;
    foreach (count_ops[op])
      count_ops[op] = 0;
    model = new();

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    req_op = '0;
    req_id = '0;
    req_set = '0;
    req_tag = '0;
    req_src = '0;
    req_mask = '0;
    clr_start = 1'b0;
    bist_start = 1'b0;

    // distinct random tags per set
    for (int set = 0; set < SETS; set++)
      for (int index = 0; index < POOL; index++) begin
        tag_pool[set][index] = 26'($urandom);
        for (int other = 0; other < index; other++)
          if (tag_pool[set][other] == tag_pool[set][index])
            tag_pool[set][index] = tag_pool[set][index] ^ 26'(index << 20);
      end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "evict": test_evict();
      "parity": test_parity();
      "sweep": test_sweep();
      "bist": test_bist();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    idle(4);

    $display("accepted %0d (ops 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d), hits %0d, victims %0d, parity errors %0d and %0d",
             count_accepted, count_ops[0], count_ops[1], count_ops[2], count_ops[3], count_ops[4],
             count_ops[5], count_ops[6], count_ops[7], count_hits, count_victims, count_parity[0], count_parity[1]);
    $display("last sweep %0d edges, last BIST %0d edges", sweep_edges, bist_edges);
    $display("FIGURE hit_latency_max %0d", hit_latency_max);
    foreach (printed[kind])
      if (printed[kind] > PRINT_LIMIT)
        $display("ERROR %0d more of: %s", printed[kind] - PRINT_LIMIT, kind);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
