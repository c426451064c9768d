module hnsf_mesh_tx_channel #(
  parameter int WIDTH = 64,
  parameter bit STAGE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             active,
  input  logic             active_next,
  input  logic             lcrdv,
  output logic             flitv,
  output logic [WIDTH-1:0] flit,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_flit,
  output logic             in_ready,
  output logic             in_room
);

  localparam logic [3:0] CREDITS_MAX = 4'd15;

  logic       credit;
  logic [3:0] credits;
  logic       send;
  logic       gain;

  // a credit beyond fifteen is dropped, which only leaves a partner buffer unused
  assign gain = credit && (credits != CREDITS_MAX || send);

  // credits exist only while the link is active
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
      credits <= '0;
    end else begin
      credit <= lcrdv;
      if (!active) begin
        credits <= '0;
      end else begin
        credits <= credits + {3'd0, gain} - {3'd0, send};
      end
    end
  end

  if (STAGE) begin : g_stage
    // The source presents a flit in the cycle after in_room, so in_room keeps a credit for
    // it. The port shows a flit an edge after it is sent, so the send also needs the ack that
    // this edge samples. A flit that meets an inactive link waits here, and a flit presented
    // while one waits is not taken: its source reads it again.
    logic held;
    logic flit_clk;

    assign send = active && active_next && credits != '0 && (in_valid || held);
    assign in_room = active && !held && credits > {3'd0, in_valid};
    assign in_ready = !held;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flitv <= 1'b0;
        held <= 1'b0;
      end else begin
        flitv <= send;
        held <= (in_valid || held) && !send;
      end
    end

    hnsf_clk_gate u_flit_gate (
      .clk         (clk),
      .enable      (in_valid && !held),
      .test_enable (scan_en),
      .gated_clk   (flit_clk)
    );

    always_ff @(posedge flit_clk) begin
      flit <= in_flit;
    end
  end else begin : g_direct
    // the source's own output register drives the port and holds the flit until it is sent
    assign in_ready = active && credits != '0;
    assign in_room = in_ready;
    assign send = in_valid && in_ready;
    assign flitv = send;
    assign flit = in_flit;
  end

endmodule
