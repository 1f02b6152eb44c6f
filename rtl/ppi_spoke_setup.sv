// Spoke setup

module ppi_spoke_setup
  import ppi_pkg::*;
(
  // clock and reset
  input  logic                                core_clk,
  input  logic                                core_rst_n,

  // handover from the video receiver (vid_clk, synchronized here)
  input  logic                                spoke_toggle,
  input  logic [1:0][ANGLE_BITS-1:0]          spoke_azimuth,
  input  logic [1:0][ANGLE_BITS-1:0]          spoke_heading,
  input  logic                                drop_toggle,
  input  logic                                vid_in_reset,

  // handover toward the video receiver
  output logic                                release_toggle,
  output logic                                core_in_reset,

  // control and committed settings
  input  logic                                convert_enable,
  input  logic                                setup_hold,
  input  logic [15:0]                         offset_x,
  input  logic [15:0]                         offset_y,
  input  logic [15:0]                         translation_x,
  input  logic [15:0]                         translation_y,
  input  logic [15:0]                         range_step,
  input  logic                                north_up,
  input  logic [SAMPLE_INDEX_BITS-1:0]        gap_start,
  input  logic [SAMPLE_BITS-1:0]              threshold,

  // spoke descriptor to the walker (origin in pixels with 4 fraction bits)
  output logic                                desc_valid,
  input  logic                                desc_ready,
  output logic                                desc_buffer,
  output logic [15:0]                         desc_x0,
  output logic [15:0]                         desc_y0,
  output logic [TRIG_BITS-1:0]                desc_dx,
  output logic [TRIG_BITS-1:0]                desc_dy,
  output logic [TRIG_BITS-1:0]                desc_gap_dx,
  output logic [TRIG_BITS-1:0]                desc_gap_dy,
  output logic                                desc_gap_enable,
  output logic [SAMPLE_INDEX_BITS-1:0]        desc_gap_start,
  output logic [SAMPLE_BITS-1:0]              desc_threshold,
  output logic                                desc_clear_first,

  // buffer read out by the walker
  input  logic                                buffer_release,

  // status
  output logic                                setup_busy,
  output logic                                spoke_count_increment,
  output logic                                drop_count_increment
);

  localparam int OPERAND_B_BITS = 9;
  localparam int PRODUCT_BITS = TRIG_BITS + OPERAND_B_BITS;
  localparam logic signed [15:0] RECURSION_LIMIT = 16'sd32;
  localparam int RELEASE_SPACING = 7;
  localparam logic [15:0] SCREEN_CENTER = 16'h1000;
  localparam logic [15:0] RANGE_STEP_RESET = 16'h4000;

  typedef enum logic [2:0] {
    BUFFER_FREE,
    BUFFER_FULL,
    BUFFER_SETUP,
    BUFFER_READY,
    BUFFER_WALK,
    BUFFER_DONE
  } buffer_state_t;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_DECIDE,
    PHASE_CORDIC,
    PHASE_JOBS
  } phase_t;

  // handover synchronizers
  logic vid_reset_seen;
  logic spoke_toggle_synced;
  logic drop_toggle_synced;

  // The toggles take two stages more than the in-reset flag, so the flag always blocks a toggle that a video reset returns to zero.
  ppi_sync #(
    .STAGES (2)
  ) u_vid_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (vid_in_reset),
    .q     (vid_reset_seen)
  );

  ppi_sync #(
    .STAGES (4)
  ) u_spoke_toggle_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (spoke_toggle),
    .q     (spoke_toggle_synced)
  );

  ppi_sync #(
    .STAGES (4)
  ) u_drop_toggle_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (drop_toggle),
    .q     (drop_toggle_synced)
  );

  // buffer bookkeeping
  buffer_state_t buffer_state [2];
  logic          spoke_toggle_seen;
  logic          drop_toggle_seen;
  logic          arrival;
  logic          vid_drop;
  logic          arrival_index;
  logic          oldest;
  logic          orphan;
  logic [2:0]    release_holdoff;
  logic          release_now;
  logic          walking_index;
  logic          candidate_valid;
  logic          candidate;
  logic          setup_due;
  logic          setup_start;
  logic          setup_refused;
  logic          setup_finish;
  logic          accept;
  logic [1:0]    discarded;
  logic [1:0]    walk_held;
  logic [2:0]    drops_pending;
  logic [15:0]   idle_cycles;
  logic          holding;
  logic          standby;

  // setup datapath
  phase_t                        phase;
  logic [2:0]                    job;
  logic [2:0]                    job_step;
  logic [ANGLE_BITS-1:0]         bearing;
  logic [ANGLE_BITS-1:0]         bearing_previous;
  logic [ANGLE_BITS-1:0]         difference;
  logic signed [6:0]             turn;
  logic signed [6:0]             gap_turn;
  logic [5:0]                    turn_magnitude;
  logic [5:0]                    gap_magnitude;
  logic [7:0]                    turn_sine_magnitude;
  logic [7:0]                    gap_sine_magnitude;
  logic                          far_turn;
  logic                          seed;
  logic [5:0]                    spoke_index;
  logic [15:0]                   step;
  logic                          step_north_up;
  logic [15:0]                   previous_step;
  logic                          previous_north_up;
  logic [7:0]                    turn_sine;
  logic [7:0]                    gap_sine;
  logic                          turn_negative;
  logic                          gap_negative;
  logic                          negate_sine;
  logic [7:0]                    sine_operand;
  logic signed [TRIG_BITS-1:0]   cosine;
  logic signed [TRIG_BITS-1:0]   sine;
  logic signed [TRIG_BITS-1:0]   next_cosine;
  logic signed [TRIG_BITS-1:0]   next_sine;
  logic                          cordic_start;
  logic                          cordic_done;
  logic signed [TRIG_BITS-1:0]   cordic_cosine;
  logic signed [TRIG_BITS-1:0]   cordic_sine;
  logic signed [TRIG_BITS-1:0]   operand_a;
  logic signed [OPERAND_B_BITS-1:0] operand_b;
  logic signed [PRODUCT_BITS-1:0] product;
  logic signed [TRIG_BITS-1:0]   base;
  logic signed [TRIG_BITS-1:0]   base_held;
  logic signed [PRODUCT_BITS-1:0] sum;
  logic signed [TRIG_BITS-1:0]   result;
  logic                          step_job;

  // in-reset flag toward the video receiver
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // detect arrivals and drops
  assign arrival = (spoke_toggle_synced != spoke_toggle_seen) && !vid_reset_seen;
  assign vid_drop = (drop_toggle_synced != drop_toggle_seen) && !vid_reset_seen;

  // pick the oldest full buffer for setup
  assign candidate_valid = (buffer_state[oldest] == BUFFER_FULL) || (buffer_state[!oldest] == BUFFER_FULL);
  assign candidate = (buffer_state[oldest] == BUFFER_FULL) ? oldest : !oldest;
  assign walking_index = (buffer_state[1] == BUFFER_WALK);

  // Test convert_enable when the setup would start, and drop the spoke then if it is low.
  assign setup_due = candidate_valid && (phase == PHASE_IDLE) && !desc_valid && !vid_reset_seen && !setup_hold;
  assign setup_start = setup_due && convert_enable;
  assign setup_refused = setup_due && !convert_enable;
  assign setup_busy = (phase != PHASE_IDLE) || desc_valid;
  assign setup_finish = (phase == PHASE_JOBS) && (job == 3'd7) && (job_step == 3'd4);
  assign accept = desc_valid && desc_ready;
  assign release_now = (buffer_state[oldest] == BUFFER_DONE) && (release_holdoff == '0) && !vid_reset_seen;
  assign holding = (buffer_state[0] != BUFFER_FREE) || (buffer_state[1] != BUFFER_FREE) || orphan;

  // Count every spoke that a video reset catches before its walk ends as dropped, the walk it leaves
  // running included, so that walk is not counted again as converted.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      walk_held[i] = ((buffer_state[i] == BUFFER_WALK) && !buffer_release) || ((buffer_state[i] == BUFFER_READY) && accept);
      discarded[i] = vid_reset_seen && ((buffer_state[i] == BUFFER_FULL) || (buffer_state[i] == BUFFER_SETUP) ||
                                        (buffer_state[i] == BUFFER_READY) ||
                                        ((buffer_state[i] == BUFFER_WALK) && !buffer_release && !orphan));
    end
  end

  // advance each buffer through its states
  // A video reset keeps the buffer of a running walk until the walker has read it. Buffer 0 is
  // otherwise free at once, and buffer 1 waits in DONE for a release that the receiver expects.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (vid_reset_seen) begin
          if (walk_held[i]) begin
            buffer_state[i] <= BUFFER_WALK;
          end else if (i == 0) begin
            buffer_state[i] <= BUFFER_FREE;
          end else begin
            buffer_state[i] <= BUFFER_DONE;
          end
        end else begin
          case (buffer_state[i])
            BUFFER_FREE: begin
              if (arrival && (arrival_index == 1'(i))) begin
                buffer_state[i] <= BUFFER_FULL;
              end
            end
            BUFFER_FULL: begin
              if (setup_start && (candidate == 1'(i))) begin
                buffer_state[i] <= BUFFER_SETUP;
              end else if (setup_refused && (candidate == 1'(i))) begin
                buffer_state[i] <= BUFFER_DONE;
              end
            end
            BUFFER_SETUP: begin
              if (setup_finish) begin
                buffer_state[i] <= BUFFER_READY;
              end
            end
            BUFFER_READY: begin
              if (accept) begin
                buffer_state[i] <= BUFFER_WALK;
              end
            end
            BUFFER_WALK: begin
              if (buffer_release) begin
                buffer_state[i] <= BUFFER_DONE;
              end
            end
            BUFFER_DONE: begin
              if (release_now && (oldest == 1'(i))) begin
                buffer_state[i] <= BUFFER_FREE;
              end
            end
            default: begin
              buffer_state[i] <= BUFFER_FREE;
            end
          endcase
        end
      end
    end
  end

  // track toggles, release order and the orphaned walk
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spoke_toggle_seen <= 1'b0;
      drop_toggle_seen <= 1'b0;
      arrival_index <= 1'b0;
      oldest <= 1'b0;
      orphan <= 1'b0;
      release_toggle <= 1'b0;
      release_holdoff <= '0;
    end else if (vid_reset_seen) begin
      // Hold the release toggle high while a walk reads buffer 0. The receiver takes this level
      // as its hold on buffer 0, and the toggle falls when the walker releases the buffer.
      spoke_toggle_seen <= 1'b0;
      drop_toggle_seen <= 1'b0;
      arrival_index <= 1'b0;
      oldest <= !walk_held[0];
      release_toggle <= walk_held[0];
      release_holdoff <= '0;
      orphan <= (((buffer_state[walking_index] == BUFFER_WALK) || orphan) && !buffer_release) || accept;
    end else begin
      spoke_toggle_seen <= spoke_toggle_synced;
      drop_toggle_seen <= drop_toggle_synced;
      if (arrival) begin
        arrival_index <= !arrival_index;
      end
      if (buffer_release) begin
        orphan <= 1'b0;
      end
      // Space the release flips so that the slower receiver samples every level.
      if (release_now) begin
        release_toggle <= !release_toggle;
        oldest <= !oldest;
        release_holdoff <= 3'(RELEASE_SPACING);
      end else if (release_holdoff != '0) begin
        release_holdoff <= release_holdoff - 3'd1;
      end
    end
  end

  // status pulses and standby detection
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drops_pending <= '0;
      drop_count_increment <= 1'b0;
      spoke_count_increment <= 1'b0;
      idle_cycles <= '0;
      standby <= 1'b0;
    end else begin
      drops_pending <= drops_pending + 3'(vid_drop) + 3'(setup_refused) + 3'(discarded[0]) + 3'(discarded[1]) - 3'(drops_pending != '0);
      drop_count_increment <= (drops_pending != '0);
      spoke_count_increment <= buffer_release && !orphan;
      if (holding) begin
        idle_cycles <= '0;
      end else if (idle_cycles != 16'hFFFF) begin
        idle_cycles <= idle_cycles + 16'd1;
      end
      if (!holding && (idle_cycles == 16'hFFFF)) begin
        standby <= 1'b1;
      end else if (accept) begin
        standby <= 1'b0;
      end
    end
  end

  // bearing change and sine table lookups
  assign difference = bearing - bearing_previous;
  assign far_turn = ($signed(difference) > RECURSION_LIMIT) || ($signed(difference) < -RECURSION_LIMIT);
  assign seed = standby || (spoke_index == '0) || far_turn;
  assign turn = seed ? 7'sd0 : $signed(difference[6:0]);
  assign gap_turn = turn >>> 1;
  assign turn_magnitude = turn[6] ? 6'(-turn) : 6'(turn);
  assign gap_magnitude = gap_turn[6] ? 6'(-gap_turn) : 6'(gap_turn);
  assign turn_sine_magnitude = sine_table(turn_magnitude);
  assign gap_sine_magnitude = sine_table(gap_magnitude);

  // round(sin(2 pi d / 65536) * 65536) for d = 0 to 32
  function automatic logic [7:0] sine_table(input logic [5:0] magnitude);
    case (magnitude)
      6'd0:    sine_table = 8'd0;
      6'd1:    sine_table = 8'd6;
      6'd2:    sine_table = 8'd13;
      6'd3:    sine_table = 8'd19;
      6'd4:    sine_table = 8'd25;
      6'd5:    sine_table = 8'd31;
      6'd6:    sine_table = 8'd38;
      6'd7:    sine_table = 8'd44;
      6'd8:    sine_table = 8'd50;
      6'd9:    sine_table = 8'd57;
      6'd10:   sine_table = 8'd63;
      6'd11:   sine_table = 8'd69;
      6'd12:   sine_table = 8'd75;
      6'd13:   sine_table = 8'd82;
      6'd14:   sine_table = 8'd88;
      6'd15:   sine_table = 8'd94;
      6'd16:   sine_table = 8'd101;
      6'd17:   sine_table = 8'd107;
      6'd18:   sine_table = 8'd113;
      6'd19:   sine_table = 8'd119;
      6'd20:   sine_table = 8'd126;
      6'd21:   sine_table = 8'd132;
      6'd22:   sine_table = 8'd138;
      6'd23:   sine_table = 8'd145;
      6'd24:   sine_table = 8'd151;
      6'd25:   sine_table = 8'd157;
      6'd26:   sine_table = 8'd163;
      6'd27:   sine_table = 8'd170;
      6'd28:   sine_table = 8'd176;
      6'd29:   sine_table = 8'd182;
      6'd30:   sine_table = 8'd188;
      6'd31:   sine_table = 8'd195;
      default: sine_table = 8'd201;
    endcase
  endfunction

  // seed from the CORDIC
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cordic_start <= 1'b0;
    end else begin
      cordic_start <= (phase == PHASE_DECIDE) && seed && !vid_reset_seen;
    end
  end

  ppi_setup_cordic u_cordic (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .start      (cordic_start),
    .angle      (bearing),
    .done       (cordic_done),
    .cosine     (cordic_cosine),
    .sine       (cordic_sine)
  );

  // select multiplier operands for each job
  assign step_job = job[2];

  // The recursion subtracts through a negated table operand: (c << 16) - s*S equals (c << 16) + s*(-S).
  assign sine_operand = job[1] ? gap_sine : turn_sine;
  assign negate_sine = job[1] ? (gap_negative ^ job[0]) : (turn_negative ^ !job[0]);

  always_comb begin
    case (job)
      3'd0:    operand_a = sine;
      3'd1:    operand_a = cosine;
      3'd2:    operand_a = next_sine;
      3'd3:    operand_a = next_cosine;
      3'd4:    operand_a = next_sine;
      3'd5:    operand_a = next_cosine;
      3'd6:    operand_a = $signed(desc_gap_dx);
      default: operand_a = $signed(desc_gap_dy);
    endcase
    if (job_step == 3'd1) begin
      operand_b = {1'b0, step[15:8]};
    end else if (step_job) begin
      operand_b = {1'b0, step[7:0]};
    end else if (negate_sine) begin
      operand_b = -$signed({1'b0, sine_operand});
    end else begin
      operand_b = $signed({1'b0, sine_operand});
    end
    case (job)
      3'd0:    base = cosine;
      3'd1:    base = sine;
      3'd2:    base = next_cosine;
      3'd3:    base = next_sine;
      default: base = '0;
    endcase
  end

  ppi_setup_multiplier #(
    .A_BITS (TRIG_BITS),
    .B_BITS (OPERAND_B_BITS)
  ) u_multiplier (
    .core_clk  (core_clk),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .product   (product)
  );

  // Add the base to the truncated product, or finish a step from its two partial products. Dropping the low byte of s*step[7:0] before the sum never changes the bits kept after the final shift.
  always_comb begin
    if (!step_job) begin
      result = base_held + sum[TRIG_BITS-1:0];
    end else if (job[0]) begin
      result = -sum[8 +: TRIG_BITS];
    end else begin
      result = sum[8 +: TRIG_BITS];
    end
  end

  // run the setup sequence
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= PHASE_IDLE;
      job <= '0;
      job_step <= '0;
      desc_valid <= 1'b0;
    end else if (vid_reset_seen) begin
      phase <= PHASE_IDLE;
      desc_valid <= 1'b0;
    end else begin
      if (accept) begin
        desc_valid <= 1'b0;
      end
      case (phase)
        PHASE_IDLE: begin
          if (setup_start) begin
            phase <= PHASE_DECIDE;
          end
        end
        PHASE_DECIDE: begin
          job_step <= '0;
          if (seed) begin
            phase <= PHASE_CORDIC;
            job <= 3'd2;
          end else begin
            phase <= PHASE_JOBS;
            job <= 3'd0;
          end
        end
        PHASE_CORDIC: begin
          if (cordic_done) begin
            phase <= PHASE_JOBS;
          end
        end
        default: begin
          if (job_step == 3'd4) begin
            job_step <= '0;
            job <= job + 3'd1;
            if (job == 3'd7) begin
              phase <= PHASE_IDLE;
              desc_valid <= 1'b1;
            end
          end else begin
            job_step <= job_step + 3'd1;
          end
        end
      endcase
    end
  end

  // latch the settings and the header at the start of setup
  always_ff @(posedge core_clk) begin
    if (setup_start) begin
      bearing <= spoke_azimuth[candidate] + (north_up ? spoke_heading[candidate] : 16'h0000);
      step <= range_step;
      step_north_up <= north_up;
      desc_buffer <= candidate;
      desc_x0 <= offset_x + translation_x + SCREEN_CENTER;
      desc_y0 <= offset_y + translation_y + SCREEN_CENTER;
      desc_gap_start <= gap_start;
      desc_threshold <= threshold;
      desc_clear_first <= (range_step != previous_step) || (north_up != previous_north_up);
    end
    if (phase == PHASE_DECIDE) begin
      turn_sine <= turn_sine_magnitude;
      gap_sine <= gap_sine_magnitude;
      turn_negative <= turn[6];
      gap_negative <= gap_turn[6];
      desc_gap_enable <= (gap_turn != '0);
    end
    if ((phase == PHASE_CORDIC) && cordic_done) begin
      next_cosine <= cordic_cosine;
      next_sine <= cordic_sine;
    end
    if (phase == PHASE_JOBS) begin
      case (job_step)
        3'd2: begin
          sum <= step_job ? (product >>> 8) : (product >>> ACC_FRACTION);
        end
        3'd3: begin
          base_held <= base;
          if (step_job) begin
            sum <= sum + product;
          end
        end
        3'd4: begin
          // Park the gap vector in the gap step registers, which its own step products overwrite later.
          case (job)
            3'd0:    next_cosine <= result;
            3'd1:    next_sine <= result;
            3'd2:    desc_gap_dy <= result;
            3'd3:    desc_gap_dx <= result;
            3'd4:    desc_dx <= result;
            3'd5:    desc_dy <= result;
            3'd6:    desc_gap_dx <= result;
            default: desc_gap_dy <= result;
          endcase
        end
        default: begin
        end
      endcase
    end
  end

  // Commit the recursion state when the walker takes the spoke. A video reset restarts the
  // numbering, so the next spoke is seeded.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cosine <= '0;
      sine <= '0;
      bearing_previous <= '0;
      previous_step <= RANGE_STEP_RESET;
      previous_north_up <= 1'b0;
      spoke_index <= '0;
    end else begin
      if (accept) begin
        cosine <= next_cosine;
        sine <= next_sine;
        bearing_previous <= bearing;
        previous_step <= step;
        previous_north_up <= step_north_up;
        spoke_index <= spoke_index + 6'd1;
      end
      if (vid_reset_seen) begin
        spoke_index <= '0;
      end
    end
  end

endmodule
