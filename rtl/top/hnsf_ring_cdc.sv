module hnsf_ring_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  // ring side
  input  logic [5:0]  ring_node_id,
  input  logic        ring_node_id_written,
  input  logic        ring_bcast,
  input  logic        ring_bcast_written,
  input  logic        ring_ctrl_write,
  input  logic        ring_ctrl_bist,
  input  logic        ring_ctrl_clear,
  output logic [9:0]  ring_status,
  output logic [33:0] ring_bist_result,
  output logic [15:0] ring_err_first,
  output logic [15:0] ring_err_count,

  // core side
  output logic [5:0]  node_id,
  output logic        node_id_loaded,
  output logic        bcast_req,
  output logic        ctrl_write,
  output logic        bist_start_cmd,
  output logic        err_clear,
  input  logic [9:0]  status,
  input  logic [33:0] bist_result,
  input  logic [15:0] err_first,
  input  logic [15:0] err_count
);

  localparam int CONFIG_WIDTH = 12;
  localparam int STATUS_WIDTH = 76;

  logic                    ring_running;
  logic                    core_running;
  logic                    ctrl_pending;
  logic                    bist_pending;
  logic                    clear_pending;
  logic                    config_load;
  logic [CONFIG_WIDTH-1:0] config_src;
  logic [CONFIG_WIDTH-1:0] config_dst;
  logic                    config_valid;
  logic                    refreshed;
  logic [STATUS_WIDTH-1:0] status_dst;

  // each domain's reset seen from the other clock
  hnsf_sync2 u_ring_running_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_running)
  );

  hnsf_sync2 u_core_running_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_running)
  );

  // commands written since the last load ride on the next transfer
  assign config_src = {
    ctrl_pending || ring_ctrl_write,
    bist_pending || ring_ctrl_bist,
    clear_pending || ring_ctrl_clear,
    ring_bcast_written,
    ring_bcast,
    ring_node_id_written,
    ring_node_id
  };

  // commands written while the core is in reset are dropped
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_running) begin
      ctrl_pending <= 1'b0;
      bist_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else if (config_load) begin
      ctrl_pending <= 1'b0;
      bist_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      ctrl_pending <= ctrl_pending || ring_ctrl_write;
      bist_pending <= bist_pending || ring_ctrl_bist;
      clear_pending <= clear_pending || ring_ctrl_clear;
    end
  end

  // each destination is held in reset with its source, so that it never takes a request
  // that the source's synchronous reset has yet to remove
  hnsf_ring_xfer #(
    .WIDTH (CONFIG_WIDTH)
  ) u_config (
    .scan_en   (scan_en),
    .src_clk   (ring_clk),
    .src_rst_n (ring_rst_n),
    .src_data  (config_src),
    .src_load  (config_load),
    .dst_clk   (clk),
    .dst_rst_n (rst_n && ring_running),
    .dst_data  (config_dst),
    .dst_valid (config_valid)
  );

  // the first transfer after a core reset only refreshes the copies, because its
  // commands may have run before the reset or been written during it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_id <= '0;
      bcast_req <= 1'b0;
      refreshed <= 1'b0;
      ctrl_write <= 1'b0;
      bist_start_cmd <= 1'b0;
      err_clear <= 1'b0;
    end else begin
      ctrl_write <= config_valid && refreshed && config_dst[11];
      bist_start_cmd <= config_valid && refreshed && config_dst[10];
      err_clear <= config_valid && refreshed && config_dst[9];
      if (config_valid) begin
        refreshed <= 1'b1;
      end
      if (config_valid && config_dst[8]) begin
        bcast_req <= config_dst[7];
      end
      if (config_valid && config_dst[6]) begin
        node_id <= config_dst[5:0];
      end
    end
  end

  // status and results, moved continuously
  hnsf_ring_xfer #(
    .WIDTH (STATUS_WIDTH)
  ) u_status (
    .scan_en   (scan_en),
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .src_data  ({status, bist_result, err_first, err_count}),
    .src_load  (),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n && core_running),
    .dst_data  (status_dst),
    .dst_valid ()
  );

  assign {ring_status, ring_bist_result, ring_err_first, ring_err_count} = status_dst;

  // node_id holds the register's value once the first transfer has arrived, also when
  // NODE_ID was never written and both read the reset value
  assign node_id_loaded = refreshed;

endmodule
