module hnsf_linebuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // engine
  input  logic         lb_wr_valid,
  input  logic [5:0]   lb_wr_index,
  input  logic         lb_wr_beat,
  input  logic [255:0] lb_wr_data,
  input  logic         lb_wr_expected,
  input  logic         lb_rd_valid,
  input  logic [5:0]   lb_rd_index,
  input  logic         lb_rd_beat,
  input  logic [31:0]  lb_rd_header,
  output logic         lb_rd_ready,
  output logic         lb_rd_retry,

  // mesh interface
  output logic         dat_out_valid,
  output logic [287:0] dat_out_flit,
  input  logic         dat_out_ready,
  input  logic         dat_out_room,

  // power sequencer
  input  logic         lb_bist_start,
  output logic         lb_bist_done,
  output logic [1:0]   lb_bist_fail
);

  logic [1:0]        write_sram;
  logic [1:0]        read_sram;
  logic              read_accept;
  logic              retry_accept;
  logic              bist_busy;
  logic              bist_running;
  logic              bist_ce;
  logic              bist_we;
  logic              bist_sram;
  logic [5:0]        bist_addr;
  logic              bist_pattern;
  logic [255:0]      wdata;
  logic [1:0][255:0] rdata;

  logic              read_pending;
  logic              read_beat;
  logic [5:0]        read_index;
  logic [20:0]       read_header;
  logic [255:0]      read_data;

  // Write first, so a read waits while a write takes its sram. An inbound flit that no
  // transaction expects still takes the write port and its sram for the cycle, with the
  // write enable low, so that its data is dropped: only the write enable waits for the
  // engine's match, while the sram's clock-gate enable, address and data do not.
  assign write_sram[0] = lb_wr_valid && !lb_wr_beat;
  assign write_sram[1] = lb_wr_valid && lb_wr_beat;
  assign lb_rd_ready = dat_out_room && !bist_busy && !lb_rd_retry
                       && !(lb_wr_valid && lb_wr_beat == lb_rd_beat);
  assign read_accept = lb_rd_valid && lb_rd_ready;
  assign retry_accept = lb_rd_retry && !read_pending && dat_out_room
                        && !(lb_wr_valid && lb_wr_beat == read_beat);
  assign read_sram[0] = (read_accept && !lb_rd_beat) || (retry_accept && !read_beat);
  assign read_sram[1] = (read_accept && lb_rd_beat) || (retry_accept && read_beat);

  // the test never writes in a cycle with an engine write, so both srams share one bus
  assign wdata = lb_wr_valid ? lb_wr_data : {256{bist_pattern}};

  // beat b of every line in sram b
  for (genvar b = 0; b < 2; b++) begin : g_sram
    logic       bist_here;
    logic       ce;
    logic       we;
    logic [5:0] addr;

    assign bist_here = bist_ce && bist_sram == 1'(b);
    assign ce = write_sram[b] || read_sram[b] || bist_here;
    assign we = (write_sram[b] && lb_wr_expected) || (bist_here && bist_we);
    assign addr = write_sram[b] ? lb_wr_index
                  : (read_sram[b] ? (lb_rd_retry ? read_index : lb_rd_index) : bist_addr);

    hnsf_sram_64x256 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (rdata[b])
    );
  end

  hnsf_linebuf_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (lb_bist_start),
    .write_taken  (lb_wr_valid),
    .write_index  (lb_wr_index),
    .rdata        (read_data),
    .sram_ce      (bist_ce),
    .sram_we      (bist_we),
    .sram_select  (bist_sram),
    .sram_addr    (bist_addr),
    .sram_pattern (bist_pattern),
    .busy         (bist_busy),
    .fail         (lb_bist_fail)
  );

  // bist done strobe once the test has finished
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

  // read stage
  // The mesh interface gives room only when it can take the beat in the next cycle, so
  // the beat leaves straight from the sram output and needs no buffer here. The one
  // exception is an outbound link that the partner deactivates while a beat waits in the
  // mesh interface and the next one is being read: that beat is not taken, and it is read
  // again from its line, ahead of the engine's reads, once there is room.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_beat <= 1'b0;
      lb_rd_retry <= 1'b0;
    end else begin
      read_pending <= read_accept || retry_accept;
      if (read_accept) begin
        read_beat <= lb_rd_beat;
      end else if (bist_busy) begin
        read_beat <= bist_sram;
      end
      if (read_pending) begin
        lb_rd_retry <= !dat_out_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_index <= lb_rd_index;
      read_header <= lb_rd_header[20:0];
    end
  end

  // dat out, with the reserved header bits at zero
  assign read_data = read_beat ? rdata[1] : rdata[0];
  assign dat_out_valid = read_pending;
  assign dat_out_flit = {read_data, 10'd0, read_beat, read_header};

endmodule
