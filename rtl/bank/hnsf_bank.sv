module hnsf_bank
  import hnsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [2:0]  req_op,
  input  logic [5:0]  req_id,
  input  logic [7:0]  req_set,
  input  logic [25:0] req_tag,
  input  logic [4:0]  req_src,
  input  logic [31:0] req_mask,

  output logic        rsp_valid,
  output logic [5:0]  rsp_id,
  output logic        rsp_hit,
  output logic [1:0]  rsp_state,
  output logic [31:0] rsp_presence,
  output logic        rsp_victim_valid,
  output logic [25:0] rsp_victim_tag,
  output logic [1:0]  rsp_victim_state,
  output logic [31:0] rsp_victim_presence,
  output logic [1:0]  rsp_parity_error,

  input  logic        clr_start,
  output logic        clr_done,

  input  logic        bist_start,
  output logic        bist_done,
  output logic [7:0]  bist_fail
);

  // port registers
  logic port_valid;
  logic [2:0] port_op;
  logic [5:0] port_id;
  logic [7:0] port_set;
  logic [25:0] port_tag;
  logic [4:0] port_src;
  logic [31:0] port_mask;
  logic port_clear;
  logic port_bist;
  logic ready_sampled;
  logic ready_hold;
  logic accepted;

  // request, held from the read edge until the response edge
  logic request_valid;
  logic [2:0] request_op;
  logic [5:0] request_id;
  logic [7:0] request_set;
  logic [25:0] request_tag;
  logic [4:0] request_src;
  logic [31:0] request_mask;

  // compare results
  logic result_valid;
  logic [WAYS-1:0] result_hit_way;
  logic [WAYS-1:0] result_way_valid;
  logic [WAYS-1:0] result_victim_way;
  logic [WAYS-1:0] result_presence_error;
  logic result_tag_error;
  logic [33:0] result_hit_data;
  logic [59:0] result_victim_data;

  // new entry and response
  logic update_hit;
  logic [1:0] update_state;
  logic [31:0] update_presence;
  logic update_victim_valid;
  logic [59:0] update_victim_entry;
  logic [1:0] update_parity_error;
  logic update_write;
  logic update_touch;
  logic [WAYS-1:0] update_way;
  logic [63:0] update_entry;
  logic write_go;
  logic update_valid;

  // write buffer
  logic write_valid;
  logic [WAYS-1:0] write_way;
  logic [7:0] write_set;
  logic [63:0] write_entry;

  logic [WAYS-1:0] plru_victim;

  logic clear_active;
  logic clear_hold;
  logic [7:0] clear_set;

  logic bist_active;
  logic bist_busy;
  logic bist_write;
  logic [7:0] bist_address;
  logic bist_data;
  logic bist_expect;
  logic [WAYS-1:0] bist_mismatch;

  logic [WAYS-1:0] way_enable;
  logic [WAYS-1:0] way_write;
  logic sram_owned;
  logic [7:0] sram_address;
  logic [63:0] sram_wdata;
  logic [WAYS-1:0][63:0] way_data;

  assign scan_out = '0;

  // port registers
  always_ff @(posedge clk) begin
    port_valid <= req_valid;
    port_op <= req_op;
    port_id <= req_id;
    port_set <= req_set;
    port_tag <= req_tag;
    port_src <= req_src;
    port_mask <= req_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_clear <= 1'b0;
      port_bist <= 1'b0;
      ready_sampled <= 1'b0;
    end
    else begin
      port_clear <= clr_start;
      port_bist <= bist_start;
      ready_sampled <= req_ready;
    end
  end

  assign accepted = port_valid & ready_sampled;

  // req_ready must fall at the edge that accepts, so req_valid and the two start strobes
  // pass one gate before this flop, and every other term comes from flops
  assign ready_hold = request_valid | clear_hold | bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_ready <= 1'b0;
    else
      req_ready <= ~ready_hold & ~clr_start & ~bist_start & ~(req_valid & req_ready);
  end

  // read edge
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= accepted;
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      request_op <= port_op;
      request_id <= port_id;
      request_set <= port_set;
      request_tag <= port_tag;
      request_src <= port_src;
      request_mask <= port_mask;
    end
  end

  // the port set is the default address, which keeps the acceptance off the address path
  assign sram_owned = write_valid | clear_active | bist_active;
  assign sram_address = ({8{~sram_owned}} & port_set) | ({8{write_valid}} & write_set) | ({8{clear_active}} & clear_set) | ({8{bist_active}} & bist_address);
  assign sram_wdata = write_entry | {64{bist_active & bist_data}};

  // ways
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign way_enable[way] = accepted | write_way[way] | clear_active | bist_active;
    assign way_write[way] = write_way[way] | clear_active | (bist_active & bist_write);

    hnsf_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (way_enable[way]),
      .we      (way_write[way]),
      .addr    (sram_address),
      .wdata   (sram_wdata),
      .rdata   (way_data[way])
    );
  end

  // The previous request's write reaches the ways one edge after this read, so its way,
  // validity and tag match are registered with the read and substituted in the compare.
  // The victim needs no forwarding because the written way was just made most recently
  // used.
  logic [WAYS-1:0] forward_way;
  logic forward_valid;
  logic forward_match;
  logic forward_hit;

  always_ff @(posedge clk) begin
    forward_way <= {WAYS{write_go & (request_set == port_set)}} & update_way;
    forward_valid <= update_valid;
    forward_match <= update_valid & (request_tag == port_tag);
  end

  assign forward_hit = forward_match & |forward_way;

  // compare and pre-select in the two channels
  logic [1:0][3:0] group_match;
  logic [1:0][3:0] group_valid;
  logic [1:0][33:0] group_hit_data;
  logic [1:0][59:0] group_victim_data;
  logic [1:0][3:0] group_presence_error;
  logic [1:0] group_tag_error;
  logic [1:0][3:0] group_bist_mismatch;

  for (genvar group = 0; group < 2; group++) begin : g_group
    hnsf_bank_way_group u_way_group (
      .way_data       (way_data[4 * group +: 4]),
      .forward        (forward_way[4 * group +: 4]),
      .victim         (plru_victim[4 * group +: 4]),
      .tag            (request_tag),
      .bist_expect    (bist_expect),
      .match          (group_match[group]),
      .valid          (group_valid[group]),
      .hit_data       (group_hit_data[group]),
      .victim_data    (group_victim_data[group]),
      .presence_error (group_presence_error[group]),
      .tag_error      (group_tag_error[group]),
      .bist_mismatch  (group_bist_mismatch[group])
    );
  end

  assign bist_mismatch = group_bist_mismatch;

  // final select
  always_ff @(posedge clk) begin
    result_hit_way <= group_match | ({WAYS{forward_match}} & forward_way);
    result_way_valid <= group_valid | ({WAYS{forward_valid}} & forward_way);
    result_victim_way <= plru_victim;
    result_hit_data <= group_hit_data[0] | group_hit_data[1] | ({34{forward_hit}} & {write_entry[ENT_STATE_LSB +: 2], write_entry[31:0]});
    result_victim_data <= group_victim_data[0] | group_victim_data[1];
    result_presence_error <= group_presence_error;
    result_tag_error <= |group_tag_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= request_valid;
  end

  // new entry and response
  hnsf_bank_update u_update (
    .op             (request_op),
    .src            (request_src),
    .mask           (request_mask),
    .tag            (request_tag),
    .hit_way        (result_hit_way),
    .way_valid      (result_way_valid),
    .victim_way     (result_victim_way),
    .presence_error (result_presence_error),
    .tag_error      (result_tag_error),
    .hit_data       (result_hit_data),
    .victim_data    (result_victim_data),
    .hit            (update_hit),
    .state          (update_state),
    .presence       (update_presence),
    .victim_valid   (update_victim_valid),
    .victim_entry   (update_victim_entry),
    .parity_error   (update_parity_error),
    .write          (update_write),
    .touch          (update_touch),
    .target_way     (update_way),
    .entry          (update_entry)
  );

  assign write_go = result_valid & update_write;
  assign update_valid = update_entry[ENT_STATE_LSB +: 2] != ST_I;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_id <= '0;
      rsp_hit <= 1'b0;
      rsp_state <= '0;
      rsp_presence <= '0;
      rsp_victim_valid <= 1'b0;
      rsp_victim_tag <= '0;
      rsp_victim_state <= '0;
      rsp_victim_presence <= '0;
      rsp_parity_error <= '0;
    end
    else begin
      // every response field is zero without rsp_valid
      rsp_valid <= result_valid;
      rsp_id <= {6{result_valid}} & request_id;
      rsp_hit <= result_valid & update_hit;
      rsp_state <= {2{result_valid}} & update_state;
      rsp_presence <= {32{result_valid}} & update_presence;
      rsp_victim_valid <= result_valid & update_victim_valid;
      rsp_victim_tag <= {TAG_BITS{result_valid}} & update_victim_entry[ENT_TAG_LSB +: TAG_BITS];
      rsp_victim_state <= {2{result_valid}} & update_victim_entry[ENT_STATE_LSB +: 2];
      rsp_victim_presence <= {32{result_valid}} & update_victim_entry[31:0];
      rsp_parity_error <= {2{result_valid}} & update_parity_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_way <= '0;
    end
    else begin
      write_valid <= write_go;
      write_way <= {WAYS{write_go}} & update_way;
    end
  end

  // the write buffer holds zeros when idle, which is also the clear sweep's data
  always_ff @(posedge clk) begin
    write_set <= request_set;
    write_entry <= {64{write_go}} & update_entry;
  end

  // pseudo-LRU
  hnsf_bank_plru u_plru (
    .clk           (clk),
    .read_enable   (accepted),
    .read_set      (port_set),
    .update_enable (result_valid & update_touch),
    .update_set    (request_set),
    .update_way    (update_way),
    .clear_enable  (clear_active),
    .clear_set     (clear_set),
    .victim        (plru_victim)
  );

  // clear sweep and march c-
  hnsf_bank_clear u_clear (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (port_clear),
    .blocked (bist_busy),
    .active  (clear_active),
    .hold    (clear_hold),
    .set     (clear_set),
    .done    (clr_done)
  );

  hnsf_bank_bist u_bist (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (port_bist),
    .blocked     (clear_active),
    .mismatch    (bist_mismatch),
    .active      (bist_active),
    .busy        (bist_busy),
    .write       (bist_write),
    .address     (bist_address),
    .data        (bist_data),
    .expect_ones (bist_expect),
    .done        (bist_done),
    .fail        (bist_fail)
  );

endmodule
