module hnsf_linebuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // engine
  input  logic         lb_wr_valid,
  input  logic [5:0]   lb_wr_index,
  input  logic         lb_wr_beat,
  input  logic [255:0] lb_wr_data,
  input  logic         lb_rd_valid,
  input  logic [5:0]   lb_rd_index,
  input  logic         lb_rd_beat,
  input  logic [31:0]  lb_rd_header,
  output logic         lb_rd_ready,

  // mesh interface
  output logic         dat_out_valid,
  output logic [287:0] dat_out_flit,
  input  logic         dat_out_ready,

  // power sequencer
  input  logic         lb_bist_start,
  output logic         lb_bist_done,
  output logic [1:0]   lb_bist_fail
);

  logic [1:0]         write_sram;
  logic [1:0]         read_sram;
  logic               read_accept;
  logic               room;
  logic               bist_busy;
  logic               bist_running;
  logic [1:0]         bist_busy_sram;
  logic [1:0]         bist_ce;
  logic [1:0]         bist_we;
  logic [1:0][5:0]    bist_addr;
  logic [1:0]         bist_pattern;
  logic [1:0][255:0]  rdata;

  logic               read_pending;
  logic               read_beat;
  logic [30:0]        read_header;
  logic [287:0]       read_flit;
  logic               skid_valid;
  logic [287:0]       skid_flit;

  // write first, so a read waits while a write takes its sram
  assign write_sram[0] = lb_wr_valid && !lb_wr_beat;
  assign write_sram[1] = lb_wr_valid && lb_wr_beat;
  assign bist_busy = |bist_busy_sram;
  assign room = !(skid_valid || read_pending) || dat_out_ready;
  assign lb_rd_ready = room && !bist_busy && !(lb_wr_valid && lb_wr_beat == lb_rd_beat);
  assign read_accept = lb_rd_valid && lb_rd_ready;
  assign read_sram[0] = read_accept && !lb_rd_beat;
  assign read_sram[1] = read_accept && lb_rd_beat;

  // beat b of every line in sram b
  for (genvar b = 0; b < 2; b++) begin : g_sram
    logic         ce;
    logic         we;
    logic [5:0]   addr;
    logic [255:0] wdata;

    assign ce = write_sram[b] || read_sram[b] || bist_ce[b];
    assign we = write_sram[b] || bist_we[b];
    assign addr = write_sram[b] ? lb_wr_index : (read_sram[b] ? lb_rd_index : bist_addr[b]);
    assign wdata = write_sram[b] ? lb_wr_data : {256{bist_pattern[b]}};

    hnsf_sram_64x256 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (rdata[b])
    );

    hnsf_linebuf_bist u_bist (
      .clk          (clk),
      .rst_n        (rst_n),
      .start        (lb_bist_start),
      .write_taken  (write_sram[b]),
      .write_index  (lb_wr_index),
      .rdata        (rdata[b]),
      .sram_ce      (bist_ce[b]),
      .sram_we      (bist_we[b]),
      .sram_addr    (bist_addr[b]),
      .sram_pattern (bist_pattern[b]),
      .busy         (bist_busy_sram[b]),
      .fail         (lb_bist_fail[b])
    );
  end

  // bist done strobe once both srams have finished
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_running <= 1'b0;
      lb_bist_done <= 1'b0;
    end else begin
      lb_bist_done <= bist_running && !bist_busy;
      if (lb_bist_start) begin
        bist_running <= 1'b1;
      end else if (!bist_busy) begin
        bist_running <= 1'b0;
      end
    end
  end

  // dat out assembly, beat field from the sram that was read
  assign read_flit = {read_beat ? rdata[1] : rdata[0], read_header[30:21], read_beat, read_header[20:0]};
  assign dat_out_valid = skid_valid || read_pending;
  assign dat_out_flit = skid_valid ? skid_flit : read_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_beat <= 1'b0;
      read_header <= '0;
    end else begin
      read_pending <= read_accept;
      if (read_accept) begin
        read_beat <= lb_rd_beat;
        read_header <= {lb_rd_header[31:22], lb_rd_header[20:0]};
      end
    end
  end

  // a beat that the mesh interface cannot take waits here, and reads stop until it leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_flit <= '0;
    end else begin
      if (skid_valid && dat_out_ready) begin
        skid_valid <= 1'b0;
      end else if (read_pending && !dat_out_ready) begin
        skid_valid <= 1'b1;
      end
      if (!skid_valid && read_pending && !dat_out_ready) begin
        skid_flit <= read_flit;
      end
    end
  end

endmodule
