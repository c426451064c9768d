module hnsf_ring_regs (
  input  logic        clk,
  input  logic        rst_n,

  // ring node
  input  logic [7:0]  reg_address,
  input  logic        reg_write,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,

  // to the core
  output logic [5:0]  node_id,
  output logic        node_id_written,
  output logic        bcast,
  output logic        bcast_written,
  output logic        ctrl_write,
  output logic        ctrl_bist,
  output logic        ctrl_clear,

  // from the core
  input  logic [9:0]  status,
  input  logic [33:0] bist_result,
  input  logic [15:0] err_first,
  input  logic [15:0] err_count
);

  localparam logic [7:0]  ADDR_ID = 8'h00;
  localparam logic [7:0]  ADDR_NODE_ID = 8'h01;
  localparam logic [7:0]  ADDR_CTRL = 8'h02;
  localparam logic [7:0]  ADDR_STATUS = 8'h03;
  localparam logic [7:0]  ADDR_BIST_FAIL0 = 8'h04;
  localparam logic [7:0]  ADDR_BIST_FAIL1 = 8'h05;
  localparam logic [7:0]  ADDR_BIST_FAIL2 = 8'h06;
  localparam logic [7:0]  ADDR_ERR_FIRST = 8'h07;
  localparam logic [7:0]  ADDR_ERR_COUNT = 8'h08;
  localparam logic [15:0] ID_VALUE = 16'h5346;

  // the written flags tell the core which copies to take, so after a ring reset alone the
  // core keeps its node id and broadcast request until they are written again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_id <= '0;
      node_id_written <= 1'b0;
      bcast <= 1'b0;
      bcast_written <= 1'b0;
      ctrl_write <= 1'b0;
      ctrl_bist <= 1'b0;
      ctrl_clear <= 1'b0;
    end else begin
      ctrl_write <= reg_write && reg_address == ADDR_CTRL;
      ctrl_bist <= reg_write && reg_address == ADDR_CTRL && reg_wdata[1];
      ctrl_clear <= reg_write && reg_address == ADDR_CTRL && reg_wdata[2];
      if (reg_write && reg_address == ADDR_NODE_ID) begin
        node_id <= reg_wdata[5:0];
        node_id_written <= 1'b1;
      end
      if (reg_write && reg_address == ADDR_CTRL) begin
        bcast <= reg_wdata[0];
        bcast_written <= 1'b1;
      end
    end
  end

  // read
  always_comb begin
    case (reg_address)
      ADDR_ID: reg_rdata = ID_VALUE;
      ADDR_NODE_ID: reg_rdata = {10'd0, node_id};
      ADDR_CTRL: reg_rdata = {15'd0, bcast};
      ADDR_STATUS: reg_rdata = {6'd0, status};
      ADDR_BIST_FAIL0: reg_rdata = bist_result[15:0];
      ADDR_BIST_FAIL1: reg_rdata = bist_result[31:16];
      ADDR_BIST_FAIL2: reg_rdata = {14'd0, bist_result[33:32]};
      ADDR_ERR_FIRST: reg_rdata = err_first;
      ADDR_ERR_COUNT: reg_rdata = err_count;
      default: reg_rdata = '0;
    endcase
  end

endmodule
