module hnsf_mesh_tx_channel #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             active,
  input  logic             lcrdv,
  output logic             flitv,
  output logic [WIDTH-1:0] flit,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_flit,
  output logic             in_ready
);

  localparam logic [3:0] CREDITS_MAX = 4'd15;

  logic       credit;
  logic [3:0] credits;
  logic       send;
  logic       gain;

  assign in_ready = active && credits != '0;
  assign send = in_valid && in_ready;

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

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flitv <= 1'b0;
      flit <= '0;
    end else begin
      flitv <= send;
      if (send) begin
        flit <= in_flit;
      end
    end
  end

endmodule
