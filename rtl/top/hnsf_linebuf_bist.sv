module hnsf_linebuf_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         write_taken,
  input  logic [5:0]   write_index,
  input  logic [255:0] rdata,
  output logic         sram_ce,
  output logic         sram_we,
  output logic         sram_select,
  output logic [5:0]   sram_addr,
  output logic         sram_pattern,
  output logic         busy,
  output logic [1:0]   fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic        sram;
  logic [2:0]  element;
  logic [5:0]  address;
  logic        write_phase;
  logic        finishing;
  logic        check;
  logic        check_value;
  logic        check_sram;
  logic [63:0] claimed;

  logic        has_read;
  logic        has_write;
  logic        read_value;
  logic        write_value;
  logic        descending;
  logic        is_read;
  logic        skip;
  logic        advance;
  logic        operate;
  logic        last_address;
  logic [2:0]  next_element;
  logic        mismatch;

  // march c-: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up, on sram 0 and then on sram 1
  assign has_read = element != 3'd0;
  assign has_write = element != LAST_ELEMENT;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign descending = element == 3'd3 || element == 3'd4;
  assign is_read = has_read && !write_phase;

  // The test pauses while the engine writes either sram, because both share one write bus.
  // A line that the engine writes during the test is left out of the rest of it, so that
  // stash and write-back data arriving meanwhile are kept.
  assign skip = claimed[address];
  assign advance = busy && !finishing && !write_taken;
  assign operate = advance && !skip;

  assign sram_ce = operate;
  assign sram_we = operate && !is_read;
  assign sram_select = sram;
  assign sram_addr = address;
  assign sram_pattern = write_value;

  assign last_address = descending ? address == 6'd0 : address == 6'd63;
  assign next_element = element + 3'd1;
  assign mismatch = check_value ? !(&rdata) : |rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finishing <= 1'b0;
      sram <= 1'b0;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      finishing <= 1'b0;
      sram <= 1'b0;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
    end else if (finishing) begin
      busy <= 1'b0;
      finishing <= 1'b0;
    end else if (advance) begin
      if (operate && is_read && has_write) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 6'd1 : address + 6'd1;
        end else if (element != LAST_ELEMENT) begin
          element <= next_element;
          address <= (next_element == 3'd3 || next_element == 3'd4) ? 6'd63 : 6'd0;
        end else if (!sram) begin
          sram <= 1'b1;
          element <= '0;
          address <= '0;
        end else begin
          finishing <= 1'b1;
        end
      end
    end
  end

  // read check, one cycle after each read, on the data of the sram that was read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      check_value <= 1'b0;
      check_sram <= 1'b0;
      fail <= '0;
    end else begin
      check <= operate && is_read;
      check_value <= read_value;
      check_sram <= sram;
      if (start && !busy) begin
        fail <= '0;
      end else if (check && mismatch) begin
        fail[check_sram] <= 1'b1;
      end
    end
  end

  // lines written by the engine during the test
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= '0;
    end else if (start && !busy) begin
      claimed <= '0;
    end else if (busy && write_taken) begin
      claimed[write_index] <= 1'b1;
    end
  end

endmodule
