// Settings and status registers

module ppi_regs
  import ppi_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          regs_gated_clk,
  input  logic                          core_rst_n,
  output logic                          regs_clock_enable,
  output logic                          convert_clock_enable,
  output logic                          core_in_reset,

  input  logic                          request_toggle,
  input  logic [6:0]                    request_register,
  input  logic                          request_write,
  input  logic [31:0]                   request_data,
  input  logic                          ring_in_reset,
  output logic                          acknowledge_toggle,
  output logic                          acknowledge_error,
  output logic [31:0]                   acknowledge_data,

  output logic                          convert_enable,
  output logic                          readout_enable,
  output logic                          recenter_request,
  output logic [IMAGE_BITS-1:0]         staged_origin_x,
  output logic [IMAGE_BITS-1:0]         staged_origin_y,
  input  logic                          settings_load,
  output logic [15:0]                   offset_x,
  output logic [15:0]                   offset_y,
  output logic [15:0]                   translation_x,
  output logic [15:0]                   translation_y,
  output logic [15:0]                   range_step,
  output logic                          north_up,
  output logic [SAMPLE_INDEX_BITS-1:0]  gap_start,
  output logic [SAMPLE_BITS-1:0]        threshold,
  output logic [15:0]                   decay_interval,
  output logic [3:0]                    decay_step,

  input  logic                          walker_busy,
  input  logic                          clear_busy,
  input  logic                          recenter_pending,
  input  logic [BANKS-1:0]              bank_idle,
  input  logic                          switch_empty,
  input  logic                          spoke_count_increment,
  input  logic                          drop_count_increment,
  input  logic                          spoke_done,
  input  logic [15:0]                   spoke_cycles,
  input  logic                          spoke_waited,

  input  logic                          spoke_toggle,
  input  logic                          drop_toggle,
  input  logic                          vid_in_reset
);

  localparam logic [15:0] RANGE_STEP_RESET = 16'h4000;
  localparam logic [SAMPLE_INDEX_BITS-1:0] GAP_RESET = 11'd1024;
  localparam logic [SAMPLE_BITS-1:0] THRESHOLD_RESET = 8'd16;

  // in-reset flag, held for eight cycles after release
  logic [2:0] warmup_count;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      warmup_count <= 3'd0;
      core_in_reset <= 1'b1;
    end else if (core_in_reset) begin
      warmup_count <= warmup_count + 3'd1;
      if (warmup_count == 3'd7) begin
        core_in_reset <= 1'b0;
      end
    end
  end

  // receive ring requests
  logic ring_reset_seen;
  logic request_received;
  logic request_followed;
  logic request_strobe;
  logic acknowledge_strobe;

  ppi_sync #(.STAGES(2)) u_ring_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_in_reset),
    .q     (ring_reset_seen)
  );

  // The toggle takes two stages more than the flag, so a reset of the ring node is seen first.
  ppi_sync #(.STAGES(4)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_received)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_followed <= 1'b0;
      request_strobe <= 1'b0;
      acknowledge_strobe <= 1'b0;
    end else begin
      request_followed <= request_received;
      request_strobe <= (request_received != request_followed) & ~ring_reset_seen & ~core_in_reset;
      acknowledge_strobe <= request_strobe;
    end
  end

  // Open the register clock for requests, answers and counter events, and during reset so that
  // every register sees an edge while its reset is asserted.
  assign regs_clock_enable = core_in_reset | request_strobe | acknowledge_strobe | spoke_count_increment |
                             drop_count_increment | spoke_done | settings_load;

  // decode the address
  logic write_strobe;
  logic known;

  assign write_strobe = request_strobe & request_write;
  assign known = (request_register <= REG_SPOKE_CYCLES);

  // control, applied at once
  always_ff @(posedge regs_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      convert_enable <= 1'b1;
      readout_enable <= 1'b1;
    end else if (write_strobe & (request_register == REG_CONTROL)) begin
      convert_enable <= request_data[0];
      readout_enable <= request_data[1];
    end
  end

  // shadow set
  logic [IMAGE_BITS-1:0]        shadow_origin_x;
  logic [IMAGE_BITS-1:0]        shadow_origin_y;
  logic [15:0]                  shadow_offset_x;
  logic [15:0]                  shadow_offset_y;
  logic [15:0]                  shadow_translation_x;
  logic [15:0]                  shadow_translation_y;
  logic [15:0]                  shadow_range_step;
  logic                         shadow_north_up;
  logic [SAMPLE_INDEX_BITS-1:0] shadow_gap_start;
  logic [SAMPLE_BITS-1:0]       shadow_threshold;
  logic [15:0]                  shadow_decay_interval;
  logic [3:0]                   shadow_decay_step;

  always_ff @(posedge regs_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_origin_x <= '0;
      shadow_origin_y <= '0;
      shadow_offset_x <= '0;
      shadow_offset_y <= '0;
      shadow_translation_x <= '0;
      shadow_translation_y <= '0;
      shadow_range_step <= RANGE_STEP_RESET;
      shadow_north_up <= 1'b0;
      shadow_gap_start <= GAP_RESET;
      shadow_threshold <= THRESHOLD_RESET;
      shadow_decay_interval <= '0;
      shadow_decay_step <= '0;
    end else if (write_strobe) begin
      case (request_register)
        REG_ORIGIN: begin
          shadow_origin_x <= request_data[8:0];
          shadow_origin_y <= request_data[24:16];
        end
        REG_OFFSET: begin
          shadow_offset_x <= request_data[15:0];
          shadow_offset_y <= request_data[31:16];
        end
        REG_TRANSLATION: begin
          shadow_translation_x <= request_data[15:0];
          shadow_translation_y <= request_data[31:16];
        end
        REG_RANGE_STEP: begin
          shadow_range_step <= request_data[15:0];
          shadow_north_up <= request_data[16];
        end
        REG_GAP: begin
          shadow_gap_start <= request_data[10:0];
        end
        REG_INTENSITY: begin
          shadow_threshold <= request_data[7:0];
        end
        REG_DECAY: begin
          shadow_decay_interval <= request_data[15:0];
          shadow_decay_step <= request_data[19:16];
        end
        default: begin
        end
      endcase
    end
  end

  // A commit that moves the origin waits in the staged set until sweep control loads it, so that
  // every spoke set up before the recenter keeps the set in force before that commit. A load and
  // a commit in one cycle act in that order.
  logic                         commit_strobe;
  logic [IMAGE_BITS-1:0]        origin_x;
  logic [IMAGE_BITS-1:0]        origin_y;
  logic [IMAGE_BITS-1:0]        loaded_origin_x;
  logic [IMAGE_BITS-1:0]        loaded_origin_y;
  logic                         origin_move;
  logic [15:0]                  staged_offset_x;
  logic [15:0]                  staged_offset_y;
  logic [15:0]                  staged_translation_x;
  logic [15:0]                  staged_translation_y;
  logic [15:0]                  staged_range_step;
  logic                         staged_north_up;
  logic [SAMPLE_INDEX_BITS-1:0] staged_gap_start;
  logic [SAMPLE_BITS-1:0]       staged_threshold;

  assign commit_strobe = write_strobe & (request_register == REG_COMMIT);
  assign loaded_origin_x = settings_load ? staged_origin_x : origin_x;
  assign loaded_origin_y = settings_load ? staged_origin_y : origin_y;
  assign origin_move = (shadow_origin_x != loaded_origin_x) | (shadow_origin_y != loaded_origin_y);

  // stage a commit that moves the origin
  always_ff @(posedge regs_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      recenter_request <= 1'b0;
    end else if (commit_strobe) begin
      recenter_request <= origin_move;
    end else if (settings_load) begin
      recenter_request <= 1'b0;
    end
  end

  always_ff @(posedge regs_gated_clk) begin
    if (commit_strobe & origin_move) begin
      staged_origin_x <= shadow_origin_x;
      staged_origin_y <= shadow_origin_y;
      staged_offset_x <= shadow_offset_x;
      staged_offset_y <= shadow_offset_y;
      staged_translation_x <= shadow_translation_x;
      staged_translation_y <= shadow_translation_y;
      staged_range_step <= shadow_range_step;
      staged_north_up <= shadow_north_up;
      staged_gap_start <= shadow_gap_start;
      staged_threshold <= shadow_threshold;
    end
  end

  // committed set, from a commit that keeps the origin or from the staged set at a load
  always_ff @(posedge regs_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      origin_x <= '0;
      origin_y <= '0;
      offset_x <= '0;
      offset_y <= '0;
      translation_x <= '0;
      translation_y <= '0;
      range_step <= RANGE_STEP_RESET;
      north_up <= 1'b0;
      gap_start <= GAP_RESET;
      threshold <= THRESHOLD_RESET;
    end else if (commit_strobe & ~origin_move) begin
      origin_x <= shadow_origin_x;
      origin_y <= shadow_origin_y;
      offset_x <= shadow_offset_x;
      offset_y <= shadow_offset_y;
      translation_x <= shadow_translation_x;
      translation_y <= shadow_translation_y;
      range_step <= shadow_range_step;
      north_up <= shadow_north_up;
      gap_start <= shadow_gap_start;
      threshold <= shadow_threshold;
    end else if (settings_load) begin
      origin_x <= staged_origin_x;
      origin_y <= staged_origin_y;
      offset_x <= staged_offset_x;
      offset_y <= staged_offset_y;
      translation_x <= staged_translation_x;
      translation_y <= staged_translation_y;
      range_step <= staged_range_step;
      north_up <= staged_north_up;
      gap_start <= staged_gap_start;
      threshold <= staged_threshold;
    end
  end

  // decay settings take effect at every commit
  always_ff @(posedge regs_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decay_interval <= '0;
      decay_step <= '0;
    end else if (commit_strobe) begin
      decay_interval <= shadow_decay_interval;
      decay_step <= shadow_decay_step;
    end
  end

  // count spokes, drops and conversion cycles
  logic [31:0] spoke_count;
  logic [31:0] drop_count;
  logic [15:0] cycles_last;
  logic [15:0] cycles_max;

  always_ff @(posedge regs_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spoke_count <= '0;
      drop_count <= '0;
      cycles_last <= '0;
      cycles_max <= '0;
    end else begin
      if (spoke_count_increment) begin
        spoke_count <= spoke_count + 32'd1;
      end
      if (drop_count_increment) begin
        drop_count <= drop_count + 32'd1;
      end
      if (spoke_done) begin
        cycles_last <= spoke_cycles;
        if (~spoke_waited & (spoke_cycles > cycles_max)) begin
          cycles_max <= spoke_cycles;
        end
      end
    end
  end

  // read the register after the access
  logic [31:0] read_value;

  always_comb begin
    case (request_register)
      REG_ID: read_value = ID_VALUE;
      REG_CONTROL: read_value = {30'd0, readout_enable, convert_enable};
      REG_ORIGIN: read_value = {7'd0, shadow_origin_y, 7'd0, shadow_origin_x};
      REG_OFFSET: read_value = {shadow_offset_y, shadow_offset_x};
      REG_TRANSLATION: read_value = {shadow_translation_y, shadow_translation_x};
      REG_RANGE_STEP: read_value = {15'd0, shadow_north_up, shadow_range_step};
      REG_GAP: read_value = {21'd0, shadow_gap_start};
      REG_INTENSITY: read_value = {24'd0, shadow_threshold};
      REG_DECAY: read_value = {12'd0, shadow_decay_step, shadow_decay_interval};
      REG_STATUS: read_value = {28'd0, recenter_pending, (&bank_idle) & switch_empty, clear_busy, walker_busy};
      REG_SPOKE_COUNT: read_value = spoke_count;
      REG_DROP_COUNT: read_value = drop_count;
      REG_SPOKE_CYCLES: read_value = {cycles_max, cycles_last};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge regs_gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge_toggle <= 1'b0;
      acknowledge_error <= 1'b0;
      acknowledge_data <= '0;
    end else if (acknowledge_strobe) begin
      acknowledge_toggle <= ~acknowledge_toggle;
      acknowledge_error <= ~known;
      acknowledge_data <= read_value;
    end
  end

  // watch the video handover for work
  logic spoke_seen;
  logic drop_seen;
  logic vid_reset_seen;
  logic spoke_followed;
  logic drop_followed;
  logic handover_change;

  ppi_sync #(.STAGES(2)) u_spoke_wake_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (spoke_toggle),
    .q     (spoke_seen)
  );

  ppi_sync #(.STAGES(2)) u_drop_wake_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (drop_toggle),
    .q     (drop_seen)
  );

  ppi_sync #(.STAGES(2)) u_vid_reset_wake_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (vid_in_reset),
    .q     (vid_reset_seen)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spoke_followed <= 1'b0;
      drop_followed <= 1'b0;
    end else begin
      spoke_followed <= spoke_seen;
      drop_followed <= drop_seen;
    end
  end

  assign handover_change = (spoke_seen != spoke_followed) | (drop_seen != drop_followed) | vid_reset_seen;

  // The conversion clock runs for 2^17 cycles after its last activity, past the setup's
  // standby time, and always while decay is on because the decay timer counts core cycles.
  logic [16:0] keep_alive;
  logic        conversion_activity;

  assign conversion_activity = core_in_reset | handover_change | write_strobe | walker_busy | clear_busy |
                               recenter_pending | ~switch_empty | spoke_count_increment | drop_count_increment |
                               spoke_done;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      keep_alive <= '1;
    end else if (conversion_activity) begin
      keep_alive <= '1;
    end else if (keep_alive != '0) begin
      keep_alive <= keep_alive - 17'd1;
    end
  end

  assign convert_clock_enable = (keep_alive != '0) | (decay_interval != '0);

endmodule
