// Video stream receiver

module ppi_video_rx
  import ppi_pkg::*;
(
  input  logic                                  vid_clk,
  input  logic                                  vid_gated_clk,
  input  logic                                  vid_rst_n,
  output logic                                  video_clock_enable,

  input  logic [SAMPLE_BITS-1:0]                vid_tdata,
  input  logic                                  vid_tvalid,
  output logic                                  vid_tready,
  input  logic                                  vid_tlast,
  input  logic                                  vid_tuser,

  output logic [1:0]                            ram_write_enable,
  output logic [SPOKE_ADDR_BITS-1:0]            ram_write_address,
  output logic [31:0]                           ram_write_data,

  output logic                                  spoke_toggle,
  output logic [1:0][ANGLE_BITS-1:0]            spoke_azimuth,
  output logic [1:0][ANGLE_BITS-1:0]            spoke_heading,
  input  logic                                  release_toggle,
  input  logic                                  core_in_reset,
  output logic                                  vid_in_reset,
  output logic                                  drop_toggle
);

  localparam logic [SAMPLE_INDEX_BITS-1:0] LAST_SAMPLE = SAMPLE_INDEX_BITS'(SPOKE_SAMPLES - 1);

  localparam logic [1:0] PHASE_WAIT = 2'd0;
  localparam logic [1:0] PHASE_HEADER = 2'd1;
  localparam logic [1:0] PHASE_SAMPLES = 2'd2;

  // in-reset flag, held for eight cycles after release
  logic [2:0] warmup_count;

  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      warmup_count <= 3'd0;
      vid_in_reset <= 1'b1;
    end else if (vid_in_reset) begin
      warmup_count <= warmup_count + 3'd1;
      if (warmup_count == 3'd7) begin
        vid_in_reset <= 1'b0;
      end
    end
  end

  // ready whenever out of reset
  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      vid_tready <= 1'b0;
    end else begin
      vid_tready <= 1'b1;
    end
  end

  // register each accepted beat
  logic                   beat_valid;
  logic [SAMPLE_BITS-1:0] beat_data;
  logic                   beat_last;
  logic                   beat_user;

  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= vid_tvalid & vid_tready;
    end
  end

  always_ff @(posedge vid_clk) begin
    beat_data <= vid_tdata;
    beat_last <= vid_tlast;
    beat_user <= vid_tuser;
  end

  // synchronize the core flag and the release toggle
  logic core_reset_seen;
  logic release_received;
  logic release_followed;
  logic release_event;

  ppi_sync #(.STAGES(2)) u_core_reset_sync (
    .clk   (vid_clk),
    .rst_n (vid_rst_n),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  // The toggle takes two stages more than the flag, so a reset of the core is seen first.
  // This synchronizer keeps running through a vid reset, because the level that the core
  // holds on the toggle during that reset tells whether a running walk still reads buffer 0.
  ppi_sync #(.STAGES(4)) u_release_sync (
    .clk   (vid_clk),
    .rst_n (1'b1),
    .d     (release_toggle),
    .q     (release_received)
  );

  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      release_followed <= 1'b0;
    end else begin
      release_followed <= release_received;
    end
  end

  assign release_event = (release_received != release_followed) & ~core_reset_seen & ~vid_in_reset;

  // parser state
  logic [1:0]                   phase;
  logic                         last_user;
  logic                         claimed;
  logic [2:0]                   header_count;
  logic [SAMPLE_INDEX_BITS-1:0] sample_count;
  logic [23:0]                  pack;

  // buffer state
  logic [1:0] buffer_full;
  logic       write_buffer;
  logic       release_buffer;
  logic [3:0] drop_backlog;
  logic [2:0] drop_spacing;
  logic       drop_flip;
  logic [4:0] drop_total;

  logic buffer_free;
  logic header_start;
  logic header_continue;
  logic header_end;
  logic sample_beat;
  logic spoke_complete;
  logic drop_first;
  logic drop_second;
  logic store_header;
  logic [1:0] header_byte;

  assign buffer_free = ~buffer_full[write_buffer];

  // classify the registered beat
  assign header_start = beat_valid & beat_user & ~last_user & ~core_reset_seen;
  assign header_continue = beat_valid & beat_user & last_user & (phase == PHASE_HEADER) & ~core_reset_seen;
  assign header_end = beat_valid & ~beat_user & (phase == PHASE_HEADER) & ~core_reset_seen;
  assign sample_beat = beat_valid & ~beat_user & (phase == PHASE_SAMPLES) & ~core_reset_seen;
  assign spoke_complete = sample_beat & (sample_count == LAST_SAMPLE) & beat_last;

  // The only beat that ends two spokes is a header start with tlast that cuts a running spoke.
  always_comb begin
    drop_first = 1'b0;
    drop_second = 1'b0;
    if (header_start) begin
      drop_first = (phase == PHASE_SAMPLES) | beat_last;
      drop_second = (phase == PHASE_SAMPLES) & beat_last;
    end else if (header_continue) begin
      drop_first = beat_last;
    end else if (header_end) begin
      drop_first = (header_count != 3'd4) | ~claimed | beat_last;
    end else if (sample_beat) begin
      drop_first = (sample_count == LAST_SAMPLE) ? ~beat_last : beat_last;
    end
  end

  // header bytes go straight into the claimed buffer
  assign store_header = (header_start & buffer_free) | (header_continue & claimed & (header_count < 3'd4));
  assign header_byte = header_start ? 2'd0 : header_count[1:0];

  // open the gate for beats, releases, resets on either side and the last write
  assign video_clock_enable = vid_in_reset | beat_valid | release_event | core_reset_seen | (drop_backlog != 4'd0) |
                              (drop_spacing != 3'd0) | (|ram_write_enable);

  // advance the parser
  always_ff @(posedge vid_gated_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      phase <= PHASE_WAIT;
      last_user <= 1'b0;
      claimed <= 1'b0;
      header_count <= 3'd0;
      sample_count <= '0;
    end else begin
      if (beat_valid) begin
        last_user <= beat_user & ~beat_last;
      end
      if (core_reset_seen) begin
        phase <= PHASE_WAIT;
      end else if (header_start) begin
        phase <= beat_last ? PHASE_WAIT : PHASE_HEADER;
        claimed <= buffer_free;
        header_count <= 3'd1;
      end else if (header_continue) begin
        if (beat_last) begin
          phase <= PHASE_WAIT;
        end
        if (header_count != 3'd5) begin
          header_count <= header_count + 3'd1;
        end
      end else if (header_end) begin
        sample_count <= 11'd1;
        if (drop_first) begin
          phase <= PHASE_WAIT;
        end else begin
          phase <= PHASE_SAMPLES;
        end
      end else if (sample_beat) begin
        sample_count <= sample_count + 11'd1;
        if (beat_last | (sample_count == LAST_SAMPLE)) begin
          phase <= PHASE_WAIT;
        end
      end
    end
  end

  // capture header bytes into the claimed buffer
  for (genvar b = 0; b < 2; b++) begin : g_header
    always_ff @(posedge vid_gated_clk) begin
      if (store_header & (write_buffer == 1'(b))) begin
        case (header_byte)
          2'd0: spoke_azimuth[b][7:0] <= beat_data;
          2'd1: spoke_azimuth[b][15:8] <= beat_data;
          2'd2: spoke_heading[b][7:0] <= beat_data;
          default: spoke_heading[b][15:8] <= beat_data;
        endcase
      end
    end
  end

  // pack four samples a word
  logic word_ready;

  assign word_ready = sample_beat & ~drop_first & (sample_count[1:0] == 2'd3);

  always_ff @(posedge vid_gated_clk) begin
    if (header_end | (sample_beat & (sample_count[1:0] == 2'd0))) begin
      pack[7:0] <= beat_data;
    end
    if (sample_beat & (sample_count[1:0] == 2'd1)) begin
      pack[15:8] <= beat_data;
    end
    if (sample_beat & (sample_count[1:0] == 2'd2)) begin
      pack[23:16] <= beat_data;
    end
  end

  // Macro-facing registers have no asynchronous reset, so a reset never moves a RAM pin between edges.
  always_ff @(posedge vid_gated_clk) begin
    ram_write_enable[0] <= word_ready & ~write_buffer;
    ram_write_enable[1] <= word_ready & write_buffer;
    ram_write_address <= sample_count[SAMPLE_INDEX_BITS-1:2];
    ram_write_data <= {beat_data, pack};
  end

  // Both toggles return to zero while the core is in reset, where its receivers restart.
  // After a vid reset buffer 1 stays with the core until its release, and so does buffer 0
  // while the release level is high, which marks a walk that still reads it.
  always_ff @(posedge vid_gated_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      buffer_full <= 2'b11;
      write_buffer <= 1'b0;
      release_buffer <= 1'b0;
      spoke_toggle <= 1'b0;
    end else if (core_reset_seen) begin
      buffer_full <= 2'b00;
      write_buffer <= 1'b0;
      release_buffer <= 1'b0;
      spoke_toggle <= 1'b0;
    end else if (vid_in_reset) begin
      buffer_full <= {1'b1, release_received};
      release_buffer <= ~release_received;
    end else begin
      if (spoke_complete) begin
        buffer_full[write_buffer] <= 1'b1;
        write_buffer <= ~write_buffer;
        spoke_toggle <= ~spoke_toggle;
      end
      if (release_event & buffer_full[release_buffer]) begin
        buffer_full[release_buffer] <= 1'b0;
        release_buffer <= ~release_buffer;
      end
    end
  end

  // The drop toggle flips at most once every eight cycles, so that the core's receiver
  // sees every level even when its clock gate has to open first.
  assign drop_flip = (drop_spacing == 3'd0) & ((drop_backlog != 4'd0) | drop_first);
  assign drop_total = {1'b0, drop_backlog} + {4'd0, drop_first} + {4'd0, drop_second} - {4'd0, drop_flip};

  always_ff @(posedge vid_gated_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      drop_toggle <= 1'b0;
      drop_backlog <= 4'd0;
      drop_spacing <= 3'd0;
    end else if (core_reset_seen) begin
      drop_toggle <= 1'b0;
      drop_backlog <= 4'd0;
      drop_spacing <= 3'd0;
    end else begin
      if (drop_flip) begin
        drop_toggle <= ~drop_toggle;
        drop_spacing <= 3'd7;
      end else if (drop_spacing != 3'd0) begin
        drop_spacing <= drop_spacing - 3'd1;
      end
      drop_backlog <= drop_total[4] ? 4'd15 : drop_total[3:0];
    end
  end

endmodule
