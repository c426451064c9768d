module hnsf_tt_victim
  import hnsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // reservation and fill
  input  logic        reserve,
  input  logic        unreserve,
  input  logic        fill,
  input  logic [33:0] fill_key_n,
  input  logic [31:0] fill_vector_n,
  input  logic [5:0]  fill_count,
  output logic        free,
  output logic        reserved,

  // line compares on PA[47:22] and PA[15:8]; the bank is the entry's own and is compared
  // once for the four entries of a bank
  input  logic [33:0] req_key,
  input  logic        req_bank,
  input  logic        fill_bank,
  output logic        req_match,
  output logic        ins_match,

  // chain, set up in the cycle after the fill, indices inverted
  input  logic        inserted,
  input  logic        ins_waiting,
  input  logic        ins_has_succ,
  input  logic [5:0]  ins_succ_n,
  input  logic        link,
  input  logic [5:0]  link_index_n,
  input  logic        ins_pred,
  input  logic [5:0]  ins_index_n,
  input  logic        release_now,
  output logic        ins_head,
  output logic        has_succ,
  output logic [5:0]  succ,

  // snoops
  input  logic        snoop_load,
  input  logic [31:0] snoop_vector_n,
  output logic        snoop_pending,
  output logic [31:0] vector,

  // rsp out and line-buffer reads
  input  logic        rsp_sent,
  output logic        rsp_request,
  input  logic        lb_done,
  output logic        lb_request,

  // inbound messages, whose opcodes are decoded once for every entry
  input  logic        rsp_hit,
  input  logic        dat_hit,
  input  logic        in_snoop_resp,
  input  logic        in_write_ack,
  input  logic        in_snoop_data,
  input  logic        in_last_beat,
  output logic        rsp_expected,
  output logic        dat_expected,

  // completion
  input  logic        retire,
  output logic        done,
  output logic [33:0] key
);

  localparam logic [2:0] ST_FREE = 3'd0;
  localparam logic [2:0] ST_RESERVED = 3'd1;
  localparam logic [2:0] ST_INSERT = 3'd2;
  localparam logic [2:0] ST_SNOOP = 3'd3;
  localparam logic [2:0] ST_MEM_WRITE = 3'd4;
  localparam logic [2:0] ST_WRITE_DATA = 3'd5;
  localparam logic [2:0] ST_WRITE_ACK = 3'd6;
  localparam logic [2:0] ST_DONE = 3'd7;

  logic [2:0] state;
  logic       live;
  logic       waiting;
  logic [5:0] count;
  logic       snoop_data;

  assign free = state == ST_FREE;
  assign reserved = state == ST_RESERVED;
  assign live = state[2] || state == ST_SNOOP;
  assign done = state == ST_DONE;

  // the victim in its insertion cycle is compared by the bypass instead
  assign req_match = live && req_bank && key == req_key;

  // inbound messages
  logic snooping;
  logic snoop_response;
  logic snoop_response_data;
  logic write_ack;
  logic [1:0] responses;

  assign snooping = state == ST_SNOOP && count != '0;
  assign snoop_response = rsp_hit && in_snoop_resp && snooping;
  assign write_ack = rsp_hit && in_write_ack && state == ST_WRITE_ACK;
  assign rsp_expected = snoop_response || write_ack;
  assign snoop_response_data = dat_hit && in_snoop_data && snooping;
  assign dat_expected = snoop_response_data;
  assign responses = 2'(snoop_response) + 2'(snoop_response_data && in_last_beat);

  // outbound requests
  assign snoop_pending = state == ST_SNOOP && !waiting && vector != '0;
  assign rsp_request = state == ST_MEM_WRITE;
  assign lb_request = state == ST_WRITE_DATA;

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_FREE;
    end else begin
      case (state)
        ST_FREE: begin
          if (reserve) begin
            state <= ST_RESERVED;
          end
        end
        ST_RESERVED: begin
          if (fill) begin
            state <= ST_INSERT;
          end else if (unreserve) begin
            state <= ST_FREE;
          end
        end
        ST_INSERT: begin
          if (inserted) begin
            state <= ST_SNOOP;
          end
        end
        ST_SNOOP: begin
          if (!waiting && count == '0) begin
            state <= snoop_data ? ST_MEM_WRITE : ST_DONE;
          end
        end
        ST_MEM_WRITE: begin
          if (rsp_sent) begin
            state <= ST_WRITE_DATA;
          end
        end
        ST_WRITE_DATA: begin
          if (lb_done) begin
            state <= ST_WRITE_ACK;
          end
        end
        ST_WRITE_ACK: begin
          if (write_ack) begin
            state <= ST_DONE;
          end
        end
        default: begin
          if (retire) begin
            state <= ST_FREE;
          end
        end
      endcase
    end
  end

  // key and vector clocks run only when they are written
  // The key, the vector and the successor are held inverted, as in the request entries,
  // because every bit of them leaves the entry.
  logic        key_clk;
  logic        vector_clk;
  logic [33:0] key_n;
  logic [31:0] vector_n;
  logic [5:0]  succ_n;

  assign key = ~key_n;
  assign vector = ~vector_n;
  assign succ = ~succ_n;

  hnsf_clk_gate u_key_gate (
    .clk         (clk),
    .enable      (fill),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  hnsf_clk_gate u_vector_gate (
    .clk         (clk),
    .enable      (fill || snoop_load),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge key_clk) begin
    key_n <= fill_key_n;
  end

  // victim line, compared in the fill cycle
  // An entry filled in that cycle is the victim itself, which is not live in the next one.
  logic ins_hit;

  always_ff @(posedge clk) begin
    ins_hit <= fill_bank && key_n == fill_key_n;
  end

  assign ins_match = live && ins_hit;

  always_ff @(posedge vector_clk) begin
    vector_n <= fill ? fill_vector_n : snoop_vector_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (fill) begin
      count <= fill_count;
    end else begin
      count <= count - 6'(responses);
    end
  end

  // chain
  logic waiting_now;

  assign waiting_now = waiting && !release_now;
  assign ins_head = ins_match && !waiting_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      has_succ <= 1'b0;
    end else if (inserted) begin
      waiting <= ins_waiting && !release_now;
      has_succ <= ins_has_succ || link;
    end else begin
      waiting <= waiting_now;
      has_succ <= has_succ || link || ins_pred;
    end
  end

  always_ff @(posedge clk) begin
    if (inserted || link || ins_pred) begin
      succ_n <= ins_pred ? ins_index_n : (link ? link_index_n : ins_succ_n);
    end
  end

  // dirty data goes to memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_data <= 1'b0;
    end else if (fill) begin
      snoop_data <= 1'b0;
    end else if (snoop_response_data && in_last_beat) begin
      snoop_data <= 1'b1;
    end
  end

endmodule
