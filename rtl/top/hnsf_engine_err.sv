module hnsf_engine_err
  import hnsf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       tag_parity,
  input  logic       presence_parity,
  input  logic       bank_protocol,
  input  logic [1:0] bank_error_bank,
  input  logic [7:0] bank_error_set,
  input  logic       req_error,
  input  logic [2:0] req_error_kind,
  input  logic [1:0] req_error_bank,
  input  logic [7:0] req_error_set,
  input  logic       rsp_error,
  input  logic       dat_error,

  output logic       err_valid,
  output logic [2:0] err_kind,
  output logic [1:0] err_bank,
  output logic [7:0] err_set,
  output logic       parity_broadcast
);

  localparam int SOURCES = 6;

  // Each source holds a count of pending events and the fields of its oldest one, and the
  // lowest source is sent first. The log keeps the first error and a count, so later events
  // of a source need no fields.
  logic [SOURCES-1:0]       event_now;
  logic [SOURCES-1:0][2:0]  event_kind;
  logic [SOURCES-1:0][1:0]  event_bank;
  logic [SOURCES-1:0][7:0]  event_set;
  logic [SOURCES-1:0]       held;
  logic [SOURCES-1:0][1:0]  pending;
  logic [SOURCES-1:0][2:0]  held_kind;
  logic [SOURCES-1:0][1:0]  held_bank;
  logic [SOURCES-1:0][7:0]  held_set;
  logic [SOURCES-1:0]       send;
  logic                     send_any;

  assign event_now = {dat_error, rsp_error, bank_protocol, req_error, presence_parity, tag_parity};
  assign event_kind = {ERR_PROTOCOL, ERR_PROTOCOL, ERR_PROTOCOL, req_error_kind, ERR_PRESENCE_PARITY, ERR_TAG_PARITY};
  assign event_bank = {2'd0, 2'd0, bank_error_bank, req_error_bank, bank_error_bank, bank_error_bank};
  assign event_set = {8'd0, 8'd0, bank_error_set, req_error_set, bank_error_set, bank_error_set};

  hnsf_engine_first #(.N(SOURCES)) u_send (
    .bits  (held),
    .first (send),
    .above (),
    .any   (send_any)
  );

  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    assign held[source] = pending[source] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[source] <= '0;
      end else if (event_now[source] && !send[source] && pending[source] != 2'd3) begin
        pending[source] <= pending[source] + 2'd1;
      end else if (send[source] && !event_now[source]) begin
        pending[source] <= pending[source] - 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (event_now[source] && (!held[source] || (send[source] && pending[source] == 2'd1))) begin
        held_kind[source] <= event_kind[source];
        held_bank[source] <= event_bank[source];
        held_set[source] <= event_set[source];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_kind <= '0;
      err_bank <= '0;
      err_set <= '0;
      parity_broadcast <= 1'b0;
    end else begin
      err_valid <= send_any;
      err_kind <= '0;
      err_bank <= '0;
      err_set <= '0;
      for (int source = 0; source < SOURCES; source++) begin
        if (send[source]) begin
          err_kind <= held_kind[source];
          err_bank <= held_bank[source];
          err_set <= held_set[source];
        end
      end
      parity_broadcast <= tag_parity;
    end
  end

endmodule
