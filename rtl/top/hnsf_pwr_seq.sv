module hnsf_pwr_seq
  import hnsf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // power manager
  input  logic                   pm_off_req,
  input  logic                   pm_flush_done,
  output logic                   pm_off_ack,
  output logic                   pm_filtered,

  // engine
  output logic [1:0]             mode,
  output logic                   dispatch_enable,
  input  logic [BANKS-1:0]       bank_busy,
  input  logic                   skipped_busy,
  input  logic                   engine_idle,
  input  logic                   parity_broadcast,
  output logic                   sweep_end,

  // banks, through their clamps
  output logic                   bank_rst_n,
  output logic                   clamp_en,
  output logic                   clamp_next,
  output logic                   clr_start,
  output logic                   bist_start,
  input  logic [BANKS-1:0]       bank_ready,
  input  logic [BANKS-1:0]       clr_done,
  input  logic [BANKS-1:0]       bist_done,
  input  logic [BANKS-1:0][7:0]  bist_fail,

  // line buffer
  output logic                   lb_bist_start,
  input  logic                   lb_bist_done,
  input  logic [1:0]             lb_bist_fail,

  // ring, on clk
  input  logic                   bcast_req,
  input  logic                   ctrl_write,
  input  logic                   bist_start_cmd,
  output logic [9:0]             status,
  output logic [33:0]            bist_result
);

  typedef enum logic [3:0] {
    SEQ_OFF,
    SEQ_HOLD,
    SEQ_WAKE,
    SEQ_SWEEP,
    SEQ_TRACK,
    SEQ_FILTER,
    SEQ_BROADCAST,
    SEQ_BIST,
    SEQ_SWEEP_DRAIN,
    SEQ_OFF_DRAIN,
    SEQ_ISOLATE,
    SEQ_BANK_RESET
  } seq_state_t;

  localparam logic [3:0] COUNT_MAX = 4'd15;
  localparam logic [3:0] DRAIN_MIN = 4'd2;
  localparam logic [3:0] MARK_DELAY = 4'd2;

  seq_state_t            state;
  seq_state_t            state_next;
  logic [3:0]            count;
  logic                  off_request;
  logic                  flush_done;
  logic                  bcast_seen;
  logic                  hold_broadcast;
  logic                  hold_next;
  logic                  parity_hold;
  logic                  flush_armed;
  logic                  flush_allowed;
  logic                  flush_watch;
  logic [BANKS-1:0]      clr_seen;
  logic [BANKS-1:0]      bist_seen;
  logic                  lb_bist_seen;
  logic [BANKS-1:0][7:0] bank_fail;
  logic [1:0]            lb_fail;
  logic                  bist_finished;
  logic                  bist_refused;
  logic                  bist_pass;
  logic [1:0]            mode_next;

  logic                  set_broadcast;
  logic                  clear_broadcast;
  logic                  power_down;
  logic                  drained;
  logic                  bist_accept;
  logic                  entering;

  // every CTRL write sets or clears the broadcast request by its bit 0, and the copy
  // rising on its refresh after a core reset sets it too
  assign set_broadcast = bcast_req && (!bcast_seen || ctrl_write);
  assign clear_broadcast = ctrl_write && !bcast_req;

  assign power_down = off_request && !pm_off_ack;
  assign drained = count >= DRAIN_MIN && bank_busy == '0;
  assign bist_accept = bist_start_cmd && state == SEQ_BROADCAST && hold_broadcast && !pm_off_ack && engine_idle
                       && bank_busy == '0 && !off_request;

  always_comb begin
    if (bist_accept || clear_broadcast) begin
      hold_next = 1'b0;
    end else if (set_broadcast) begin
      hold_next = 1'b1;
    end else begin
      hold_next = hold_broadcast;
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      SEQ_OFF: begin
        if (!off_request) begin
          state_next = SEQ_HOLD;
        end
      end
      SEQ_HOLD: begin
        if (count == COUNT_MAX) begin
          state_next = SEQ_WAKE;
        end
      end
      SEQ_WAKE: begin
        if (bank_rst_n && &bank_ready) begin
          state_next = SEQ_SWEEP;
        end
      end
      SEQ_SWEEP: begin
        if (&clr_seen) begin
          if (power_down) begin
            state_next = SEQ_OFF_DRAIN;
          end else if (hold_next) begin
            state_next = SEQ_BROADCAST;
          end else begin
            state_next = SEQ_TRACK;
          end
        end
      end
      SEQ_TRACK: begin
        if (power_down) begin
          state_next = SEQ_OFF_DRAIN;
        end else if (set_broadcast || parity_broadcast) begin
          state_next = SEQ_BROADCAST;
        end else if (flush_armed && flush_done) begin
          state_next = SEQ_FILTER;
        end
      end
      SEQ_FILTER: begin
        if (power_down) begin
          state_next = SEQ_OFF_DRAIN;
        end else if (set_broadcast || parity_broadcast) begin
          state_next = SEQ_BROADCAST;
        end
      end
      SEQ_BROADCAST: begin
        if (power_down) begin
          state_next = SEQ_OFF_DRAIN;
        end else if (bist_accept) begin
          state_next = SEQ_BIST;
        end else if (clear_broadcast) begin
          state_next = SEQ_SWEEP_DRAIN;
        end
      end
      SEQ_BIST: begin
        if (&bist_seen && lb_bist_seen && power_down) begin
          state_next = SEQ_OFF_DRAIN;
        end else if (&bist_seen && lb_bist_seen) begin
          state_next = SEQ_SWEEP_DRAIN;
        end
      end
      SEQ_SWEEP_DRAIN: begin
        if (power_down) begin
          state_next = SEQ_OFF_DRAIN;
        end else if (drained) begin
          state_next = SEQ_SWEEP;
        end
      end
      SEQ_OFF_DRAIN: begin
        if (drained) begin
          state_next = SEQ_ISOLATE;
        end
      end
      SEQ_ISOLATE: begin
        state_next = SEQ_BANK_RESET;
      end
      SEQ_BANK_RESET: begin
        state_next = SEQ_OFF;
      end
      default: begin
        state_next = SEQ_OFF;
      end
    endcase
  end

  assign entering = state_next != state;

  // mode holds through the drain, so pm_filtered falls only once the banks are idle
  always_comb begin
    case (state_next)
      SEQ_TRACK: mode_next = MODE_TRACKING;
      SEQ_FILTER: mode_next = MODE_FILTERED;
      SEQ_OFF_DRAIN: mode_next = mode;
      default: mode_next = MODE_BROADCAST;
    endcase
  end

  // The clamps keep copies of the enable, each by its own bank, and load them from here.
  assign clamp_next = state_next == SEQ_BANK_RESET || state_next == SEQ_OFF || state_next == SEQ_HOLD;

  // state and outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_OFF;
      count <= '0;
      mode <= MODE_BROADCAST;
      pm_filtered <= 1'b0;
      dispatch_enable <= 1'b0;
      clamp_en <= 1'b1;
      bank_rst_n <= 1'b0;
      clr_start <= 1'b0;
      bist_start <= 1'b0;
      pm_off_ack <= 1'b1;
    end else begin
      state <= state_next;
      if (entering) begin
        count <= '0;
      end else if (count != COUNT_MAX) begin
        count <= count + 4'd1;
      end
      mode <= mode_next;
      pm_filtered <= mode_next == MODE_FILTERED;
      dispatch_enable <= state_next == SEQ_TRACK || state_next == SEQ_FILTER;
      clamp_en <= clamp_next;
      if (state_next == SEQ_OFF || state_next == SEQ_HOLD) begin
        bank_rst_n <= 1'b0;
      end else if (state == SEQ_WAKE) begin
        bank_rst_n <= 1'b1;
      end
      clr_start <= entering && state_next == SEQ_SWEEP;
      bist_start <= entering && state_next == SEQ_BIST;
      if (state == SEQ_OFF) begin
        pm_off_ack <= 1'b1;
      end else if (flush_allowed || state == SEQ_BROADCAST || state == SEQ_FILTER) begin
        pm_off_ack <= 1'b0;
      end
    end
  end

  assign lb_bist_start = bist_start;

  // inputs and mode flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      off_request <= 1'b1;
      flush_done <= 1'b1;
      bcast_seen <= 1'b0;
      hold_broadcast <= 1'b0;
      parity_hold <= 1'b0;
    end else begin
      off_request <= pm_off_req;
      flush_done <= pm_flush_done;
      bcast_seen <= bcast_req;
      hold_broadcast <= hold_next;
      if (entering && state_next == SEQ_SWEEP) begin
        parity_hold <= 1'b0;
      end else if (parity_broadcast) begin
        parity_hold <= 1'b1;
      end
    end
  end

  // flush permission
  // The engine marks everything in flight as skipped in the cycle after the sweep ends, and
  // skipped_busy follows a cycle later, so it is read from the third cycle of tracking on.
  // pm_flush_done counts only when sampled low after pm_off_ack has been seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_end <= 1'b0;
      flush_allowed <= 1'b0;
      flush_watch <= 1'b0;
      flush_armed <= 1'b0;
    end else begin
      sweep_end <= state == SEQ_SWEEP && entering;
      if (state_next != SEQ_TRACK) begin
        flush_allowed <= 1'b0;
        flush_watch <= 1'b0;
        flush_armed <= 1'b0;
      end else begin
        if (state == SEQ_TRACK && count >= MARK_DELAY && !skipped_busy) begin
          flush_allowed <= 1'b1;
        end
        flush_watch <= flush_allowed && !pm_off_ack;
        if (flush_watch && !flush_done) begin
          flush_armed <= 1'b1;
        end
      end
    end
  end

  // sweep and bist completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clr_seen <= '0;
      bist_seen <= '0;
      lb_bist_seen <= 1'b0;
    end else begin
      if (entering && state_next == SEQ_SWEEP) begin
        clr_seen <= '0;
      end else begin
        clr_seen <= clr_seen | clr_done;
      end
      if (entering && state_next == SEQ_BIST) begin
        bist_seen <= '0;
        lb_bist_seen <= 1'b0;
      end else begin
        bist_seen <= bist_seen | bist_done;
        lb_bist_seen <= lb_bist_seen || lb_bist_done;
      end
    end
  end

  // bist results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_fail <= '0;
      lb_fail <= '0;
      bist_finished <= 1'b0;
      bist_refused <= 1'b0;
      bist_pass <= 1'b0;
    end else if (bist_accept) begin
      bank_fail <= '0;
      lb_fail <= '0;
      bist_finished <= 1'b0;
      bist_refused <= 1'b0;
      bist_pass <= 1'b0;
    end else begin
      if (bist_start_cmd) begin
        bist_refused <= 1'b1;
      end
      for (int k = 0; k < BANKS; k++) begin
        if (state == SEQ_BIST && bist_done[k]) begin
          bank_fail[k] <= bist_fail[k];
        end
      end
      if (state == SEQ_BIST && lb_bist_done) begin
        lb_fail <= lb_bist_fail;
      end
      if (state == SEQ_BIST && entering) begin
        bist_finished <= 1'b1;
        bist_pass <= bank_fail == '0 && lb_fail == '0;
      end
    end
  end

  assign status = {
    parity_hold,
    flush_allowed,
    bist_pass,
    bist_refused,
    bist_finished,
    state == SEQ_BIST,
    state == SEQ_SWEEP || state == SEQ_SWEEP_DRAIN,
    bank_rst_n && !clamp_en,
    mode
  };

  assign bist_result = {lb_fail, bank_fail[3], bank_fail[2], bank_fail[1], bank_fail[0]};

endmodule
