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
  input  logic [41:0] fill_line,
  input  logic [31:0] fill_vector,
  input  logic [5:0]  fill_count,
  output logic        free,
  output logic        reserved,

  // line compares
  input  logic [41:0] req_line,
  input  logic [41:0] ins_line,
  output logic        req_match,
  output logic        ins_match,

  // chain, set up in the cycle after the fill
  input  logic        inserted,
  input  logic        ins_waiting,
  input  logic        ins_has_succ,
  input  logic [5:0]  ins_succ,
  input  logic        link,
  input  logic [5:0]  link_index,
  input  logic        ins_pred,
  input  logic [5:0]  ins_index,
  input  logic        release_now,
  output logic        waiting_now,
  output logic        has_succ,
  output logic [5:0]  succ,

  // snoops
  input  logic        snoop_load,
  input  logic [31:0] snoop_vector,
  output logic        snoop_pending,
  output logic [31:0] vector,

  // rsp out and line-buffer reads
  input  logic        rsp_sent,
  output logic        rsp_request,
  input  logic        lb_loaded,
  input  logic        lb_done,
  output logic        lb_request,
  output logic        lb_beat,

  // inbound rsp and dat
  input  logic        rsp_hit,
  input  logic [3:0]  in_rsp_opcode,
  input  logic        dat_hit,
  input  logic [3:0]  in_dat_opcode,
  output logic        rsp_expected,
  output logic        dat_expected,

  // completion
  input  logic        retire,
  output logic        done,
  output logic [41:0] line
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
  logic       has_succ_next;
  logic [5:0] succ_next;
  logic       waiting;
  logic [5:0] count;
  logic       half;
  logic       snoop_data;
  logic       lb_issued;

  assign free = state == ST_FREE;
  assign reserved = state == ST_RESERVED;
  assign live = state[2] || state == ST_SNOOP;
  assign done = state == ST_DONE;

  // the victim in its insertion cycle is compared by the bypass instead
  assign req_match = live && {line[41:16], line[9:0]} == {req_line[41:16], req_line[9:0]};
  assign ins_match = live && {line[41:16], line[9:0]} == {ins_line[41:16], ins_line[9:0]};

  // inbound messages
  logic snooping;
  logic snoop_response;
  logic snoop_response_data;
  logic write_ack;
  logic [1:0] responses;

  assign snooping = state == ST_SNOOP && count != '0;
  assign snoop_response = rsp_hit && in_rsp_opcode == RSP_SNP_RESP && snooping;
  assign write_ack = rsp_hit && in_rsp_opcode == RSP_MEM_WRITE_ACK && state == ST_WRITE_ACK;
  assign rsp_expected = snoop_response || write_ack;
  assign snoop_response_data = dat_hit && in_dat_opcode == DAT_SNP_RESP_DATA && snooping;
  assign dat_expected = snoop_response_data;
  assign responses = 2'(snoop_response) + 2'(snoop_response_data && half);

  // outbound requests
  assign snoop_pending = state == ST_SNOOP && !waiting && vector != '0;
  assign rsp_request = state == ST_MEM_WRITE;
  assign lb_request = state == ST_WRITE_DATA && !lb_issued;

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

  // line and vector clocks run only when they are written
  logic line_clk;
  logic vector_clk;

  hnsf_clk_gate u_line_gate (
    .clk         (clk),
    .enable      (fill),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  hnsf_clk_gate u_vector_gate (
    .clk         (clk),
    .enable      (fill || snoop_load),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge line_clk) begin
    line <= fill_line;
  end

  always_ff @(posedge vector_clk) begin
    vector <= fill ? fill_vector : snoop_vector;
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
  assign waiting_now = waiting && !release_now;
  assign has_succ_next = inserted ? (ins_has_succ || link) : (has_succ || link || ins_pred);
  assign succ_next = link ? link_index : (ins_pred ? ins_index : (inserted ? ins_succ : succ));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      has_succ <= 1'b0;
    end else if (inserted) begin
      waiting <= ins_waiting && !release_now;
      has_succ <= has_succ_next;
    end else begin
      waiting <= waiting_now;
      has_succ <= has_succ_next;
    end
  end

  always_ff @(posedge clk) begin
    if (inserted || link || ins_pred) begin
      succ <= succ_next;
    end
  end

  // data and memory write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
      snoop_data <= 1'b0;
    end else if (fill) begin
      half <= 1'b0;
      snoop_data <= 1'b0;
    end else if (snoop_response_data) begin
      half <= !half;
      if (half) begin
        snoop_data <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_issued <= 1'b0;
      lb_beat <= 1'b0;
    end else if (fill) begin
      lb_issued <= 1'b0;
      lb_beat <= 1'b0;
    end else if (lb_loaded) begin
      lb_beat <= 1'b1;
      if (lb_beat) begin
        lb_issued <= 1'b1;
      end
    end
  end

endmodule
