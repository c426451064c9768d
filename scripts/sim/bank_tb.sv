`timescale 1ns/1ps

module netsim_bank_tb;

  import hnsf_pkg::*;
  import hnsf_sram_fault_pkg::*;

  localparam int SWEEP_LIMIT = 264;
  localparam int BIST_LIMIT = 10240;
  localparam int RESPONSE_LIMIT = 5;
  localparam int MAX_CHAIN = 16384;
  localparam int MARGIN = 128;
  localparam int ERROR_LIMIT = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [2:0]  req_op = '0;
  logic [5:0]  req_id = '0;
  logic [7:0]  req_set = '0;
  logic [25:0] req_tag = '0;
  logic [4:0]  req_src = '0;
  logic [31:0] req_mask = '0;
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
  logic        clr_start = 1'b0;
  logic        clr_done;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic [7:0]  bist_fail;

  hnsf_bank dut (.*);

  string test_name = "reset";
  string form = "netlist";
  int errors = 0;
  longint edges = 0;

  // scan shift runs at 10 ns, everything else at the core period
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("form=%s", form));
    if (test_name == "scan") begin
      forever #5.0 clk = ~clk;
    end else begin
      forever begin
        #0.556 clk = 1'b1;
        #0.555 clk = 1'b0;
      end
    end
  end

  always @(posedge clk)
    edges++;

  function automatic void finish_run();
    if (errors == 0)
      $display("NETSIM PASS %s hnsf_bank %s", test_name, form);
    else
      $display("NETSIM FAIL %s hnsf_bank %s: %0d errors", test_name, form, errors);
    $finish;
  endfunction

  // a run that has gone wrong stops early, because unknown values slow the simulation down
  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR edge %0d: %s", edges, message);
    if (errors == ERROR_LIMIT)
      finish_run();
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Icarus 13 misreads $isunknown of a concatenation of port signals, so the
  // reduction is used instead
  function automatic bit unknown(logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic tick(input int count);
    repeat (count) @(negedge clk);
  endtask

  // unknown values at the outputs, from the second reset edge on
  bit watching = 1'b0;
  int responses = 0;

  always @(negedge clk) begin
    if (watching) begin
      if (unknown({req_ready, rsp_valid, clr_done, bist_done, bist_fail}))
        fail($sformatf("unknown control output: req_ready %b rsp_valid %b clr_done %b bist_done %b bist_fail %b",
                       req_ready, rsp_valid, clr_done, bist_done, bist_fail));
      if (rsp_valid === 1'b1) begin
        responses++;
        if (unknown({rsp_id, rsp_hit, rsp_state, rsp_presence, rsp_victim_valid, rsp_victim_tag,
                     rsp_victim_state, rsp_victim_presence, rsp_parity_error}))
          fail($sformatf("unknown response field: id %h hit %b state %b presence %h victim %b %h %b %h parity %b",
                         rsp_id, rsp_hit, rsp_state, rsp_presence, rsp_victim_valid, rsp_victim_tag,
                         rsp_victim_state, rsp_victim_presence, rsp_parity_error));
      end
    end
  end

  task automatic reset_bank();
    rst_n = 1'b0;
    tick(2);
    watching = 1'b1;
    tick(6);
    rst_n = 1'b1;
    tick(4);
  endtask

  task automatic sweep();
    int waited;
    clr_start = 1'b1;
    tick(1);
    clr_start = 1'b0;
    waited = 1;
    while (clr_done !== 1'b1 && waited <= SWEEP_LIMIT) begin
      tick(1);
      waited++;
    end
    if (clr_done !== 1'b1)
      fail($sformatf("no clr_done within %0d edges of clr_start", SWEEP_LIMIT));
    tick(2);
  endtask

  task automatic request(input logic [2:0] op, input logic [7:0] set, input logic [25:0] tag, input logic [4:0] src,
                         input logic [31:0] mask);
    int waited;
    waited = 0;
    while (req_ready !== 1'b1 && waited < 16) begin
      tick(1);
      waited++;
    end
    if (req_ready !== 1'b1) begin
      fail("req_ready stays low");
      return;
    end
    req_valid = 1'b1;
    req_op = op;
    req_id = req_id + 6'd1;
    req_set = set;
    req_tag = tag;
    req_src = src;
    req_mask = mask;
    tick(1);
    req_valid = 1'b0;
    tick(RESPONSE_LIMIT);
  endtask

  // four-state reset: reset, sweep and a few requests, every output known
  task automatic test_reset();
    reset_bank();
    tick(8);
    sweep();
    request(OP_ADD_SHARER, 8'd5, 26'h123, 5'd3, '0);
    request(OP_ADD_SHARER, 8'd5, 26'h123, 5'd7, '0);
    request(OP_LOOKUP, 8'd5, 26'h123, 5'd0, '0);
    request(OP_MAKE_UNIQUE, 8'd9, 26'h456, 5'd1, '0);
    request(OP_SET_PRESENCE, 8'd9, 26'h456, 5'd0, 32'h0000_0410);
    request(OP_REMOVE_SHARER, 8'd5, 26'h123, 5'd3, '0);
    request(OP_LOOKUP, 8'd200, 26'h3FF_FFFF, 5'd0, '0);
    tick(8);
    if (responses != 7)
      fail($sformatf("%0d responses to 7 requests", responses));
  endtask

  // memory BIST from the bank's own ports, clean and with a stuck bit in each way alone
  function automatic string way_model(int way);
    foreach (model_paths[i])
      if (contains(model_paths[i], $sformatf("g_way[%0d]", way)))
        return model_paths[i];
    fail($sformatf("no SRAM model of way %0d among %0d models", way, model_paths.size()));
    return "";
  endfunction

  task automatic run_bist(input logic [7:0] expected, input string what);
    int waited;
    bist_start = 1'b1;
    tick(1);
    bist_start = 1'b0;
    waited = 1;
    while (bist_done !== 1'b1 && waited <= BIST_LIMIT) begin
      tick(1);
      waited++;
    end
    if (bist_done !== 1'b1) begin
      fail($sformatf("%s: no bist_done within %0d edges", what, BIST_LIMIT));
      return;
    end
    $display("bist %s: bist_done %0d edges after the edge that samples bist_start, bist_fail %b", what, waited - 1,
             bist_fail);
    if (bist_fail !== expected)
      fail($sformatf("%s: bist_fail %b, expected %b", what, bist_fail, expected));
    tick(4);
    if (bist_fail !== expected)
      fail($sformatf("%s: bist_fail %b not held", what, bist_fail));
  endtask

  // March C- reads every bit as 0 and as 1, so any bit and value must fail; both are
  // varied to cover the word
  task automatic test_bist();
    reset_bank();
    if (model_paths.size() != WAYS)
      fail($sformatf("%0d SRAM models, expected %0d", model_paths.size(), WAYS));
    run_bist(8'h00, "clean");

    for (int way = 0; way < WAYS; way++) begin
      stuck_path = way_model(way);
      stuck_bit = 63 - 9 * way;
      stuck_value = 1'(way);
      stuck_enable = 1'b1;
      run_bist(8'd1 << way, $sformatf("way %0d bit %0d stuck at %0d", way, stuck_bit, stuck_value));
      stuck_enable = 1'b0;
    end
  endtask

  // scan shift: each scan_out is its scan_in delayed by the chain length, inverted once per inversion
  bit pattern [4][MAX_CHAIN];

  task automatic test_scan();
    int chains;
    int length [4];
    int invert [4];
    int compared [4];
    int wrong [4];
    int longest;
    int value;
    logic [15:0] state;
    logic expected;
    rst_n = 1'b1;
    scan_en = 1'b1;
    if (!$value$plusargs("chains=%d", chains) || chains != 4) begin
      fail("no +chains=4 from the chain trace");
      return;
    end
    longest = 0;
    for (int k = 0; k < 4; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value) || value < 1 || value + MARGIN > MAX_CHAIN) begin
        fail($sformatf("no usable length of chain %0d", k));
        return;
      end
      length[k] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), value)) begin
        fail($sformatf("no inversion count of chain %0d", k));
        return;
      end
      invert[k] = value;
      if (length[k] > longest)
        longest = length[k];
      compared[k] = 0;
      wrong[k] = 0;
      state = 16'hACE1 ^ (16'h1F35 * (k + 1));
      // After 0011 0101 the stream is sparse, one bit in 32 set, so that few flops
      // toggle on each edge. A run with random data takes about four times longer.
      for (int t = 0; t < MAX_CHAIN; t++) begin
        if (t < 8) begin
          pattern[k][t] = 8'b0011_0101 >> (7 - t);
        end else begin
          state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
          pattern[k][t] = state[4:0] == 5'd0;
        end
      end
    end

    // the value shifted in at edge n leaves chain k after edge n + length - 1
    for (int n = 0; n <= longest + MARGIN; n++) begin
      @(negedge clk);
      for (int k = 0; k < 4; k++) begin
        if (n - length[k] >= 0) begin
          expected = pattern[k][n - length[k]] ^ invert[k][0];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            wrong[k]++;
            if (wrong[k] <= 3)
              $display("chain %0d: scan_out %b after shift edge %0d, expected %b", k, scan_out[k], n - 1, expected);
          end
        end
        scan_in[k] = pattern[k][n];
      end
    end
    for (int k = 0; k < 4; k++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", k, length[k], compared[k], wrong[k]);
      if (wrong[k] != 0)
        fail($sformatf("chain %0d: %0d of %0d bits wrong", k, wrong[k], compared[k]));
    end
    scan_en = 1'b0;
  endtask

  initial begin
    #0.1;
    if (test_name == "reset")
      test_reset();
    else if (test_name == "bist")
      test_bist();
    else if (test_name == "scan")
      test_scan();
    else
      fail($sformatf("no test %s", test_name));
    finish_run();
  end

endmodule
