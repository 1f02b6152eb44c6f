// Sweep control

module ppi_sweep_ctrl
  import ppi_pkg::*;
(
  // clock and reset
  input  logic                                core_clk,
  input  logic                                core_rst_n,

  // committed settings
  input  logic [IMAGE_BITS-1:0]               origin_x,
  input  logic [IMAGE_BITS-1:0]               origin_y,
  input  logic [15:0]                         decay_interval,
  input  logic [3:0]                          decay_step,

  // applied origin to the walker and the readout
  output logic [IMAGE_BITS-1:0]               applied_x,
  output logic [IMAGE_BITS-1:0]               applied_y,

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
  input  logic [BANKS-1:0]                    bank_idle,

  // status
  output logic                                clear_busy,
  output logic                                recenter_pending
);

  localparam logic [IMAGE_BITS-1:0] HALF_TURN = IMAGE_BITS'(256);
  localparam logic [1:0] SETTLE_CYCLES = 2'd2;

  typedef enum logic [2:0] {
    SWEEP_IDLE,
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
  logic                  serve_request;
  logic [IMAGE_BITS-1:0] target_x;
  logic [IMAGE_BITS-1:0] target_y;
  logic [IMAGE_BITS-1:0] applied_x_next;
  logic [IMAGE_BITS-1:0] applied_y_next;
  logic [IMAGE_BITS-1:0] shift_x;
  logic [IMAGE_BITS-1:0] shift_y;
  logic [1:0]            settle_count;
  logic [BANKS-1:0]      idle_seen;
  logic [BANKS-1:0]      bank_idle_held;
  logic                  drained;
  logic                  finish;
  logic                  new_request;

  // band handed to the engines
  logic                  clear_start;
  logic                  clear_full;
  logic [IMAGE_BITS-1:0] column_first;
  logic [IMAGE_BITS-1:0] column_count;
  logic [IMAGE_BITS-1:0] row_first;
  logic [IMAGE_BITS-1:0] row_count;

  // decay timer
  logic [15:0]           prescale;
  logic [15:0]           interval_count;
  logic                  decay_pending;
  logic                  decay_start;
  logic [3:0]            decay_amount;
  logic [BANKS-1:0]      decay_running;
  logic [BANKS-1:0]      clear_running;
  logic [BANKS-1:0]      credits_home;

  // Sample bank_idle from the third cycle after the credits are home, to cover the boundary registers on both sides.
  // A request stays high for one cycle after clear_done, so it is not taken again then.
  assign new_request = clear_request && !clear_done;
  assign drained = !walker_busy && switch_empty;
  assign finish = (state == SWEEP_CHECK) && ((idle_seen | bank_idle_held) == '1);

  // The shift is read modulo 512 in the shorter direction, so the band lies between the old and new origin.
  assign shift_x = origin_x - applied_x;
  assign shift_y = origin_y - applied_y;

  always_comb begin
    state_next = state;
    case (state)
      SWEEP_IDLE: begin
        if (new_request || (recenter_pending && readout_stopped)) begin
          state_next = SWEEP_DRAIN;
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

  assign applied_x_next = (finish && job_recenter) ? target_x : applied_x;
  assign applied_y_next = (finish && job_recenter) ? target_y : applied_y;

  // run the clear sequence
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= SWEEP_DRAIN;
      job_reset <= 1'b1;
      job_recenter <= 1'b0;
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
      bank_idle_held <= bank_idle;
      applied_x <= applied_x_next;
      applied_y <= applied_y_next;
      recenter_pending <= (origin_x != applied_x_next) || (origin_y != applied_y_next);
      readout_hold <= ((job_reset || job_recenter) && !finish) || (origin_x != applied_x_next) || (origin_y != applied_y_next);
      case (state)
        SWEEP_IDLE: begin
          if (new_request) begin
            serve_request <= 1'b1;
          end else if (recenter_pending && readout_stopped) begin
            job_recenter <= 1'b1;
            walker_hold <= 1'b1;
          end
        end
        SWEEP_DRAIN: begin
          if (drained) begin
            clear_start <= 1'b1;
            clear_full <= !job_recenter || clear_request || (shift_x == HALF_TURN) || (shift_y == HALF_TURN);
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
          end
        end
        default: begin
        end
      endcase
    end
  end

  // latch the target origin and the band
  always_ff @(posedge core_clk) begin
    if ((state == SWEEP_DRAIN) && drained) begin
      target_x <= origin_x;
      target_y <= origin_y;
      column_first <= shift_x[IMAGE_BITS-1] ? origin_x : applied_x;
      column_count <= shift_x[IMAGE_BITS-1] ? -shift_x : shift_x;
      row_first <= shift_y[IMAGE_BITS-1] ? origin_y : applied_y;
      row_count <= shift_y[IMAGE_BITS-1] ? -shift_y : shift_y;
    end
  end

  // count decay intervals of 65,536 cycles
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prescale <= '0;
      interval_count <= '0;
      decay_pending <= 1'b0;
      decay_start <= 1'b0;
      decay_amount <= '0;
    end else begin
      decay_start <= 1'b0;
      if (decay_interval == '0) begin
        prescale <= '0;
        interval_count <= '0;
      end else begin
        prescale <= prescale + 16'd1;
      end
      if ((decay_interval != '0) && (prescale == 16'hFFFF)) begin
        if ((interval_count + 16'd1) >= decay_interval) begin
          interval_count <= '0;
          decay_pending <= 1'b1;
        end else begin
          interval_count <= interval_count + 16'd1;
        end
      end
      if (decay_pending && (state == SWEEP_IDLE) && (decay_running == '0)) begin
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
      .decay_hold    (state != SWEEP_IDLE),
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
      .swp_credit    (swp_credit[p])
    );
  end

endmodule
