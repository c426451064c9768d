module hnsf_mesh_rx_link (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       linkactivereq,
  output logic       linkactiveack,
  input  logic       node_id_loaded,
  input  logic [5:0] req_entries_free,
  input  logic       req_pending,
  input  logic       req_received,
  input  logic       rsp_received,
  input  logic       dat_received,
  output logic       req_lcrdv,
  output logic       rsp_lcrdv,
  output logic       dat_lcrdv
);

  localparam logic [3:0] RSP_CREDITS = 4'd8;
  localparam logic [3:0] DAT_CREDITS = 4'd8;

  logic       request;
  logic       run;
  logic       settled;
  logic [5:0] req_held;
  logic [3:0] rsp_held;
  logic [3:0] dat_held;
  logic [6:0] req_committed;
  logic       req_issue;
  logic       rsp_issue;
  logic       dat_issue;
  logic       req_used;
  logic       rsp_used;
  logic       dat_used;

  assign run = linkactiveack && request;
  assign settled = req_held == '0 && rsp_held == '0 && dat_held == '0;

  // a REQ credit needs a request entry that no held credit or unseen flit has claimed, and
  // waits after a core reset until requests can be checked against the node's own ID
  assign req_committed = {1'b0, req_held} + {6'd0, req_pending};
  assign req_issue = run && node_id_loaded && req_committed < {1'b0, req_entries_free};
  assign rsp_issue = run && rsp_held < RSP_CREDITS;
  assign dat_issue = run && dat_held < DAT_CREDITS;

  // a flit beyond the credits held is left out of the count, which would otherwise wrap
  assign req_used = req_received && req_held != '0;
  assign rsp_used = rsp_received && rsp_held != '0;
  assign dat_used = dat_received && dat_held != '0;

  // activation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      linkactiveack <= 1'b0;
    end else begin
      request <= linkactivereq;
      if (!linkactiveack && request) begin
        linkactiveack <= 1'b1;
      end else if (linkactiveack && !request && settled) begin
        linkactiveack <= 1'b0;
      end
    end
  end

  // credits held by the partner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_lcrdv <= 1'b0;
      rsp_lcrdv <= 1'b0;
      dat_lcrdv <= 1'b0;
      req_held <= '0;
      rsp_held <= '0;
      dat_held <= '0;
    end else begin
      req_lcrdv <= req_issue;
      rsp_lcrdv <= rsp_issue;
      dat_lcrdv <= dat_issue;
      req_held <= req_held + {5'd0, req_issue} - {5'd0, req_used};
      rsp_held <= rsp_held + {3'd0, rsp_issue} - {3'd0, rsp_used};
      dat_held <= dat_held + {3'd0, dat_issue} - {3'd0, dat_used};
    end
  end

endmodule
