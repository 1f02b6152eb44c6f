// Sweep control

module ppi_sweep_ctrl
  import ppi_pkg::*;
(
  // clock and reset
  input  logic                                core_clk,
  input  logic                                core_rst_n,

  // staged origin and decay settings from the registers
  input  logic                                recenter_request,
  input  logic [IMAGE_BITS-1:0]               staged_origin_x,
  input  logic [IMAGE_BITS-1:0]               staged_origin_y,
  output logic                                settings_load,
  input  logic [15:0]                         decay_interval,
  input  logic [3:0]                          decay_step,

  // applied origin to the walker and the readout
  output logic [IMAGE_BITS-1:0]               applied_x,
  output logic [IMAGE_BITS-1:0]               applied_y,

  // spoke setup
  output logic                                setup_hold,
  input  logic                                setup_busy,

  // walker
  output logic                                walker_hold,
  input  logic                                walker_busy,
  input  logic                                clear_request,
  output logic                                clear_done,

  // readout
  output logic                                readout_hold,
  input  logic                                readout_stopped,

  // update switch
  input  logic                                switch_empty,

  // sweep ports of the partitions
  output logic [BANKS-1:0]                    swp_valid,
  output logic [BANKS-1:0][1:0]               swp_op,
  output logic [BANKS-1:0][TAG_BITS-1:0]      swp_word,
  output logic [BANKS-1:0][15:0]              swp_arg,
  input  logic [BANKS-1:0]                    swp_credit,
  output logic [BANKS-1:0]                    swp_valid_next,
  input  logic [BANKS-1:0]                    bank_idle,

  // status
  output logic                                clear_busy,
  output logic                                recenter_pending
);

  localparam logic [IMAGE_BITS-1:0] HALF_TURN = IMAGE_BITS'(256);
  localparam logic [1:0] SETTLE_CYCLES = 2'd2;

  typedef enum logic [2:0] {
    SWEEP_IDLE,
    SWEEP_FINISH,
    SWEEP_DRAIN,
    SWEEP_SEND,
    SWEEP_CREDITS,
    SWEEP_SETTLE,
    SWEEP_CHECK
  } sweep_state_t;

  sweep_state_t          state;
  sweep_state_t          state_next;
  logic                  job_reset;
  logic                  job_recenter;
  logic                  recenter_active;
  logic                  recenter_applied;
  logic                  serve_request;
  logic [IMAGE_BITS-1:0] target_x;
  logic [IMAGE_BITS-1:0] target_y;
  logic [IMAGE_BITS-1:0] shift_x;
  logic [IMAGE_BITS-1:0] shift_y;
  logic [1:0]            settle_count;
  logic [BANKS-1:0]      idle_seen;
  logic [BANKS-1:0]      bank_idle_held;
  logic                  drained;
  logic                  spokes_done;
  logic                  recenter_ready;
  logic                  finish;
  logic                  recenter_finish;
  logic                  new_request;

  // band handed to the engines
  logic                  clear_start;
  logic                  clear_full;
  logic [IMAGE_BITS-1:0] column_first;
  logic [IMAGE_BITS-1:0] column_count;
  logic [IMAGE_BITS-1:0] row_first;
  logic [IMAGE_BITS-1:0] row_count;

  // decay timer
  logic [15:0]           interval_seen;
  logic [15:0]           prescale;
  logic [15:0]           interval_count;
  logic                  decay_pending;
  logic                  decay_start;
  logic [3:0]            decay_amount;
  logic                  decay_allowed;
  logic [BANKS-1:0]      decay_running;
  logic [BANKS-1:0]      clear_running;
  logic [BANKS-1:0]      credits_home;

  // Sample bank_idle from the third cycle after the credits are home, to cover the boundary registers on both sides.
  // A request stays high for one cycle after clear_done, so it is not taken again then.
  assign new_request = clear_request && !clear_done;
  assign drained = !walker_busy && switch_empty;
  assign spokes_done = drained && !setup_busy;
  assign finish = (state == SWEEP_CHECK) && ((idle_seen | bank_idle_held) == '1);
  assign recenter_finish = finish && job_recenter;

  // The readout gets one cycle to start a frame after each recenter, so a recenter staged meanwhile waits for that frame's end.
  assign recenter_ready = recenter_request && readout_stopped && !recenter_applied;

  // The staged set is loaded in the cycle the band is latched, so the registers and the band see the same origin.
  assign settings_load = (state == SWEEP_FINISH) && !new_request && recenter_request && spokes_done;

  // The shift is read modulo 512 in the shorter direction, so the band lies between the old and new origin.
  assign shift_x = staged_origin_x - applied_x;
  assign shift_y = staged_origin_y - applied_y;

  always_comb begin
    state_next = state;
    case (state)
      SWEEP_IDLE: begin
        if (new_request) begin
          state_next = SWEEP_DRAIN;
        end else if (recenter_active || recenter_ready) begin
          state_next = SWEEP_FINISH;
        end
      end
      SWEEP_FINISH: begin
        if (new_request) begin
          state_next = SWEEP_DRAIN;
        end else if (settings_load) begin
          state_next = SWEEP_SEND;
        end else if (!recenter_request) begin
          state_next = SWEEP_IDLE;
        end
      end
      SWEEP_DRAIN: begin
        if (drained) begin
          state_next = SWEEP_SEND;
        end
      end
      SWEEP_SEND: begin
        if (!clear_start && (clear_running == '0)) begin
          state_next = SWEEP_CREDITS;
        end
      end
      SWEEP_CREDITS: begin
        if (credits_home == '1) begin
          state_next = SWEEP_SETTLE;
        end
      end
      SWEEP_SETTLE: begin
        if (settle_count == SETTLE_CYCLES) begin
          state_next = SWEEP_CHECK;
        end
      end
      default: begin
        if (finish) begin
          state_next = SWEEP_IDLE;
        end
      end
    endcase
  end

  // run the clear sequence
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= SWEEP_DRAIN;
      job_reset <= 1'b1;
      job_recenter <= 1'b0;
      recenter_active <= 1'b0;
      recenter_applied <= 1'b0;
      serve_request <= 1'b0;
      walker_hold <= 1'b1;
      readout_hold <= 1'b1;
      recenter_pending <= 1'b0;
      clear_busy <= 1'b1;
      clear_done <= 1'b0;
      clear_start <= 1'b0;
      clear_full <= 1'b0;
      settle_count <= '0;
      idle_seen <= '0;
      bank_idle_held <= '0;
      applied_x <= '0;
      applied_y <= '0;
    end else begin
      state <= state_next;
      clear_busy <= (state_next != SWEEP_IDLE);
      clear_done <= 1'b0;
      clear_start <= 1'b0;
      recenter_applied <= recenter_finish;
      bank_idle_held <= bank_idle;
      recenter_pending <= recenter_request || job_recenter;
      readout_hold <= (job_reset && !finish) || (recenter_active && !recenter_finish) ||
                      (recenter_request && !recenter_applied && !recenter_finish);
      if (recenter_finish) begin
        applied_x <= target_x;
        applied_y <= target_y;
      end
      case (state)
        SWEEP_IDLE: begin
          if (new_request) begin
            serve_request <= 1'b1;
          end else if (recenter_ready) begin
            recenter_active <= 1'b1;
          end
        end
        SWEEP_FINISH: begin
          if (new_request) begin
            serve_request <= 1'b1;
          end else if (settings_load) begin
            job_recenter <= 1'b1;
            walker_hold <= 1'b1;
            clear_start <= 1'b1;
            clear_full <= (shift_x == HALF_TURN) || (shift_y == HALF_TURN);
          end else if (!recenter_request) begin
            recenter_active <= 1'b0;
          end
        end
        SWEEP_DRAIN: begin
          if (drained) begin
            clear_start <= 1'b1;
            clear_full <= 1'b1;
            serve_request <= serve_request || clear_request;
          end
        end
        SWEEP_CREDITS: begin
          settle_count <= '0;
        end
        SWEEP_SETTLE: begin
          settle_count <= settle_count + 2'd1;
          idle_seen <= '0;
        end
        SWEEP_CHECK: begin
          idle_seen <= idle_seen | bank_idle_held;
          if (finish) begin
            clear_done <= serve_request;
            serve_request <= 1'b0;
            job_reset <= 1'b0;
            job_recenter <= 1'b0;
            walker_hold <= 1'b0;
            if (job_recenter) begin
              recenter_active <= 1'b0;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign setup_hold = recenter_active;

  // latch the target origin and the band
  always_ff @(posedge core_clk) begin
    if (settings_load) begin
      target_x <= staged_origin_x;
      target_y <= staged_origin_y;
      column_first <= shift_x[IMAGE_BITS-1] ? staged_origin_x : applied_x;
      column_count <= shift_x[IMAGE_BITS-1] ? -shift_x : shift_x;
      row_first <= shift_y[IMAGE_BITS-1] ? staged_origin_y : applied_y;
      row_count <= shift_y[IMAGE_BITS-1] ? -shift_y : shift_y;
    end
  end

  // Decay runs beside the walker while a recenter waits for its spokes, and pauses during a clear.
  assign decay_allowed = (state == SWEEP_IDLE) || (state == SWEEP_FINISH);

  // count decay intervals of 65,536 cycles, from the commit that changed the interval
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      interval_seen <= '0;
      prescale <= '0;
      interval_count <= '0;
      decay_pending <= 1'b0;
      decay_start <= 1'b0;
      decay_amount <= '0;
    end else begin
      decay_start <= 1'b0;
      interval_seen <= decay_interval;
      if ((decay_interval == '0) || (decay_interval != interval_seen)) begin
        prescale <= '0;
        interval_count <= '0;
      end else begin
        prescale <= prescale + 16'd1;
      end
      if ((decay_interval != '0) && (decay_interval == interval_seen) && (prescale == 16'hFFFF)) begin
        if ((interval_count + 16'd1) >= decay_interval) begin
          interval_count <= '0;
          decay_pending <= 1'b1;
        end else begin
          interval_count <= interval_count + 16'd1;
        end
      end
      if (decay_pending && decay_allowed && (decay_running == '0)) begin
        decay_start <= 1'b1;
        decay_pending <= 1'b0;
        decay_amount <= decay_step;
      end
    end
  end

  // one engine per partition
  for (genvar p = 0; p < BANKS; p++) begin : g_engine
    ppi_sweep_engine #(
      .PARTITION (p)
    ) u_engine (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .decay_start   (decay_start),
      .decay_step    (decay_amount),
      .decay_hold    (!decay_allowed),
      .clear_start   (clear_start),
      .clear_full    (clear_full),
      .column_first  (column_first),
      .column_count  (column_count),
      .row_first     (row_first),
      .row_count     (row_count),
      .decay_running (decay_running[p]),
      .clear_running (clear_running[p]),
      .credits_home  (credits_home[p]),
      .swp_valid     (swp_valid[p]),
      .swp_op        (swp_op[p]),
      .swp_word      (swp_word[p]),
      .swp_arg       (swp_arg[p]),
      .swp_credit    (swp_credit[p]),
      .swp_valid_next (swp_valid_next[p])
    );
  end

endmodule
