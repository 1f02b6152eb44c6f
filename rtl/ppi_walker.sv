// Spoke walker

module ppi_walker
  import ppi_pkg::*;
(
  // clock and reset
  input  logic                                core_clk,
  input  logic                                core_rst_n,

  // spoke descriptor from setup (origin in pixels with 4 fraction bits)
  input  logic                                desc_valid,
  output logic                                desc_ready,
  input  logic                                desc_buffer,
  input  logic [15:0]                         desc_x0,
  input  logic [15:0]                         desc_y0,
  input  logic [TRIG_BITS-1:0]                desc_dx,
  input  logic [TRIG_BITS-1:0]                desc_dy,
  input  logic [TRIG_BITS-1:0]                desc_gap_dx,
  input  logic [TRIG_BITS-1:0]                desc_gap_dy,
  input  logic                                desc_gap_enable,
  input  logic [SAMPLE_INDEX_BITS-1:0]        desc_gap_start,
  input  logic [SAMPLE_BITS-1:0]              desc_threshold,
  input  logic                                desc_clear_first,

  // buffer read out, to setup
  output logic                                buffer_release,

  // spoke RAM port B, one enable per buffer
  output logic [1:0]                          ram_read_enable,
  output logic [SPOKE_ADDR_BITS-1:0]          ram_read_address,
  input  logic [1:0][31:0]                    ram_read_data,

  // applied origin and hold from sweep control
  input  logic [IMAGE_BITS-1:0]               origin_x,
  input  logic [IMAGE_BITS-1:0]               origin_y,
  input  logic                                walker_hold,
  output logic                                clear_request,
  input  logic                                clear_done,

  // update lanes to the switch
  output logic [1:0]                          lane_valid,
  output logic [1:0][1:0]                     lane_partition,
  output logic [1:0][TAG_BITS-1:0]            lane_tag,
  output logic [1:0][3:0]                     lane_nibble,
  output logic [1:0][PIXEL_BITS-1:0]          lane_value,
  input  logic [1:0]                          lane_ready,

  // status to the registers
  output logic                                walker_busy,
  output logic                                spoke_done,
  output logic [15:0]                         spoke_cycles,
  output logic                                spoke_waited
);

  localparam logic [SAMPLE_INDEX_BITS-1:0] LAST_SAMPLE = SAMPLE_INDEX_BITS'(SPOKE_SAMPLES - 1);
  localparam logic [SPOKE_ADDR_BITS-1:0] LAST_WORD = SPOKE_ADDR_BITS'(SPOKE_WORDS - 1);
  localparam int ORIGIN_SHIFT = ACC_FRACTION - 4;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_CLEAR,
    WALK_RUN
  } walk_state_t;

  walk_state_t walk_state;
  logic        start;
  logic        clear_needed;
  logic        cleared;
  logic        waiting;
  logic        walk_waited;
  logic [15:0] cycle_count;
  logic [15:0] cycle_next;
  logic [15:0] update_cycles;
  logic        updated;
  logic        update_taken;
  logic        output_free;
  logic        walk_end;

  // spoke settings
  logic                         walk_buffer;
  logic signed [TRIG_BITS-1:0]  step_x;
  logic signed [TRIG_BITS-1:0]  step_y;
  logic signed [TRIG_BITS-1:0]  gap_step_x;
  logic signed [TRIG_BITS-1:0]  gap_step_y;
  logic                         gap_enable;
  logic [SAMPLE_INDEX_BITS-1:0] gap_first;
  logic [SAMPLE_BITS-1:0]       sample_threshold;

  // spoke RAM reads and word queue
  logic [SPOKE_ADDR_BITS-1:0] read_word;
  logic                       reads_done;
  logic                       read_issue;
  logic                       capture;
  logic                       capture_last;
  logic [31:0]                queue_head;
  logic [31:0]                queue_tail;
  logic [1:0]                 queue_count;
  logic                       queue_pop;

  // accumulator stage
  logic                         a_valid;
  logic [SAMPLE_INDEX_BITS-1:0] a_index;
  logic                         a_last;
  logic signed [ACC_BITS-1:0]   position_x;
  logic signed [ACC_BITS-1:0]   position_y;
  logic signed [ACC_BITS-1:0]   gap_x;
  logic signed [ACC_BITS-1:0]   gap_y;
  logic                         a_take;
  logic [SAMPLE_BITS-1:0]       sample;
  logic [PIXEL_BITS-1:0]        intensity;

  // window stage
  logic                  b_valid;
  logic                  b_last;
  logic                  b_primary;
  logic                  b_gap;
  logic [IMAGE_BITS-1:0] b_x;
  logic [IMAGE_BITS-1:0] b_y;
  logic [IMAGE_BITS-1:0] b_gap_x;
  logic [IMAGE_BITS-1:0] b_gap_y;
  logic [PIXEL_BITS-1:0] b_value;
  logic                  same_pixel;

  // output stage
  logic c_last;

  // start a spoke or ask for a clear first
  assign clear_needed = desc_clear_first && !cleared;
  assign start = (walk_state == WALK_IDLE) && desc_valid && !walker_hold && !clear_needed;
  assign desc_ready = start;

  // stall while a lane waits for the switch
  assign output_free = (!lane_valid[0] || lane_ready[0]) && (!lane_valid[1] || lane_ready[1]);
  assign walk_end = (walk_state == WALK_RUN) && c_last && output_free;

  // A spoke's time ends in the cycle after its last update is taken, or after its last sample if it sends none.
  assign update_taken = |(lane_valid & lane_ready);
  assign cycle_next = (cycle_count != 16'hFFFF) ? cycle_count + 16'd1 : cycle_count;

  // sequence spokes and clears, count conversion cycles
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      walk_state <= WALK_IDLE;
      clear_request <= 1'b0;
      cleared <= 1'b0;
      waiting <= 1'b0;
      walk_waited <= 1'b0;
      walker_busy <= 1'b0;
      spoke_done <= 1'b0;
      spoke_waited <= 1'b0;
      spoke_cycles <= '0;
      cycle_count <= '0;
      update_cycles <= '0;
      updated <= 1'b0;
    end else begin
      spoke_done <= 1'b0;
      case (walk_state)
        WALK_IDLE: begin
          if (desc_valid && (walker_hold || clear_needed)) begin
            waiting <= 1'b1;
          end
          if (start) begin
            walk_state <= WALK_RUN;
            walker_busy <= 1'b1;
            cleared <= 1'b0;
            waiting <= 1'b0;
            walk_waited <= waiting;
            cycle_count <= '0;
            updated <= 1'b0;
          end else if (desc_valid && !walker_hold && clear_needed) begin
            walk_state <= WALK_CLEAR;
            clear_request <= 1'b1;
          end
        end
        WALK_CLEAR: begin
          if (clear_done) begin
            walk_state <= WALK_IDLE;
            clear_request <= 1'b0;
            cleared <= 1'b1;
          end
        end
        default: begin
          cycle_count <= cycle_next;
          if (update_taken) begin
            update_cycles <= cycle_next;
            updated <= 1'b1;
          end
          if (walk_end) begin
            walk_state <= WALK_IDLE;
            walker_busy <= 1'b0;
            spoke_done <= 1'b1;
            spoke_waited <= walk_waited;
            spoke_cycles <= (update_taken || !updated) ? cycle_next : update_cycles;
          end
        end
      endcase
    end
  end

  // copy the descriptor
  always_ff @(posedge core_clk) begin
    if (start) begin
      walk_buffer <= desc_buffer;
      step_x <= desc_dx;
      step_y <= desc_dy;
      gap_step_x <= desc_gap_dx;
      gap_step_y <= desc_gap_dy;
      gap_enable <= desc_gap_enable;
      gap_first <= desc_gap_start;
      sample_threshold <= desc_threshold;
    end
  end

  // read a word ahead of the samples
  assign read_issue = (walk_state == WALK_RUN) && !reads_done && ((queue_count + 2'(|ram_read_enable) + 2'(capture)) < 2'd2);

  // Drive the macro pins from registers without reset. Their next state comes from reset logic, so the enables fall on the first edge in reset and never between edges.
  always_ff @(posedge core_clk) begin
    if (start) begin
      ram_read_enable <= desc_buffer ? 2'b10 : 2'b01;
    end else if (read_issue) begin
      ram_read_enable <= walk_buffer ? 2'b10 : 2'b01;
    end else begin
      ram_read_enable <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start || read_issue) begin
      ram_read_address <= start ? '0 : read_word;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_word <= '0;
      reads_done <= 1'b1;
      capture <= 1'b0;
      capture_last <= 1'b0;
      buffer_release <= 1'b0;
    end else begin
      if (start) begin
        read_word <= SPOKE_ADDR_BITS'(1);
        reads_done <= 1'b0;
      end else if (read_issue) begin
        read_word <= read_word + SPOKE_ADDR_BITS'(1);
        reads_done <= (read_word == LAST_WORD);
      end
      capture <= |ram_read_enable;
      capture_last <= (|ram_read_enable) && (ram_read_address == LAST_WORD);
      buffer_release <= capture && capture_last;
    end
  end

  // queue captured words
  assign queue_pop = a_take && (a_index[1:0] == 2'd3);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(capture) - 2'(queue_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture && (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop))) begin
      queue_head <= ram_read_data[walk_buffer];
    end else if (queue_pop) begin
      queue_head <= queue_tail;
    end
    if (capture) begin
      queue_tail <= ram_read_data[walk_buffer];
    end
  end

  // step the accumulators
  assign a_take = output_free && a_valid && (queue_count != 2'd0);

  // Flag the last sample a step ahead, to keep the index compare off the stall path.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      a_valid <= 1'b0;
      a_last <= 1'b0;
    end else if (start) begin
      a_valid <= 1'b1;
      a_last <= 1'b0;
    end else if (a_take) begin
      a_valid <= !a_last;
      a_last <= (a_index == LAST_SAMPLE - SAMPLE_INDEX_BITS'(1));
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      a_index <= '0;
      position_x <= {desc_x0, ORIGIN_SHIFT'(0)};
      position_y <= {desc_y0, ORIGIN_SHIFT'(0)};
      gap_x <= {desc_x0, ORIGIN_SHIFT'(0)};
      gap_y <= {desc_y0, ORIGIN_SHIFT'(0)};
    end else if (a_take) begin
      a_index <= a_index + SAMPLE_INDEX_BITS'(1);
      position_x <= position_x + ACC_BITS'(step_x);
      position_y <= position_y + ACC_BITS'(step_y);
      gap_x <= gap_x + ACC_BITS'(gap_step_x);
      gap_y <= gap_y + ACC_BITS'(gap_step_y);
    end
  end

  // map the sample to a pixel value
  assign sample = queue_head[8*a_index[1:0] +: SAMPLE_BITS];

  always_comb begin
    if (sample < sample_threshold) begin
      intensity = '0;
    end else if (sample[7:4] == '0) begin
      intensity = 4'd1;
    end else begin
      intensity = sample[7:4];
    end
  end

  // test the window and apply the origin
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      b_valid <= 1'b0;
      b_last <= 1'b0;
    end else if (output_free) begin
      b_valid <= a_take;
      b_last <= a_take && a_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (a_take) begin
      b_primary <= (position_x[ACC_BITS-1:ACC_FRACTION+IMAGE_BITS] == '0) && (position_y[ACC_BITS-1:ACC_FRACTION+IMAGE_BITS] == '0);
      b_gap <= gap_enable && (a_index >= gap_first) && (gap_x[ACC_BITS-1:ACC_FRACTION+IMAGE_BITS] == '0) && (gap_y[ACC_BITS-1:ACC_FRACTION+IMAGE_BITS] == '0);
      b_x <= position_x[ACC_FRACTION +: IMAGE_BITS] + origin_x;
      b_y <= position_y[ACC_FRACTION +: IMAGE_BITS] + origin_y;
      b_gap_x <= gap_x[ACC_FRACTION +: IMAGE_BITS] + origin_x;
      b_gap_y <= gap_y[ACC_FRACTION +: IMAGE_BITS] + origin_y;
      b_value <= intensity;
    end
  end

  // merge lanes that name one pixel and decode the word
  assign same_pixel = b_primary && (b_x == b_gap_x) && (b_y == b_gap_y);

  function automatic logic [TAG_BITS-1:0] word_tag(input logic [3:0] column, input logic [7:0] row);
    logic [1:0] macro;
    macro = column[1:0] + row[1:0];
    word_tag = {macro, row, column[3:2]};
  endfunction

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_valid <= '0;
      lane_partition <= '0;
      c_last <= 1'b0;
    end else if (output_free) begin
      lane_valid[0] <= b_valid && b_primary && (b_value != '0);
      lane_valid[1] <= b_valid && b_gap && !same_pixel && (b_value != '0);
      c_last <= b_valid && b_last;
      if (b_valid) begin
        lane_partition[0] <= {b_y[0], b_x[0]};
        lane_partition[1] <= {b_gap_y[0], b_gap_x[0]};
      end
    end else begin
      lane_valid <= lane_valid & ~lane_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (output_free && b_valid) begin
      lane_tag[0] <= word_tag(b_x[8:5], b_y[8:1]);
      lane_nibble[0] <= b_x[4:1];
      lane_value[0] <= b_value;
      lane_tag[1] <= word_tag(b_gap_x[8:5], b_gap_y[8:1]);
      lane_nibble[1] <= b_gap_x[4:1];
      lane_value[1] <= b_value;
    end
  end

endmodule
