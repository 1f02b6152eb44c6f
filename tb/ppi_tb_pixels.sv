// Pixel sink and frame capture for the testbench

module ppi_tb_pixels
  import ppi_pkg::*;
#(
  parameter int CORE_RESET_CYCLES = 6
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        core_rst_n,
  input  logic [15:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tlast,
  input  logic        pix_tuser
);

  localparam int ROW_BEATS = 128;
  localparam int FRAME_BEATS = 512 * ROW_BEATS;

  // captured frames in two alternate buffers, [buffer][row][column]
  logic [3:0] frame [0:1][0:511][0:511];

  int errors;
  int stall_percent;

  // stream position
  int beat;
  bit restart;
  int core_reset_cycles;
  longint frames;
  longint beats;
  longint cycles;
  realtime last_frame_time;

  // capture control
  int armed;
  bit capturing;
  int buffer;
  int captures;
  int broken_captures;

  // hold check
  bit held;
  logic [17:0] held_beat;

  // A beat left on the port by a core reset is taken once, without pix_tuser.
  bit leftover;

  // pauses of the stream while pix_tready is held high, in pix_clk cycles
  int pause;
  int longest_inside;
  int longest_between;
  int pause_limit = 0;

  // display pattern, pix_tready high for ready_clocks of each of the first active_lines lines, off while line_clocks is 0
  int line_clocks = 0;
  int ready_clocks = 128;
  int active_lines = 512;
  int frame_lines = 0;
  int panel_clock = 0;
  int panel_line = 0;

  // Outputs are not judged while quiet, as in shift mode, and every beat is taken.
  bit quiet = 1'b0;

  initial begin
    pix_tready = 1'b1;
    errors = 0;
    stall_percent = 0;
    beat = 0;
    restart = 1'b1;
    core_reset_cycles = 0;
    frames = 0;
    beats = 0;
    cycles = 0;
    last_frame_time = 0;
    armed = 0;
    capturing = 1'b0;
    buffer = 0;
    captures = 0;
    broken_captures = 0;
    held = 1'b0;
    held_beat = 18'd0;
    leftover = 1'b0;
    pause = 0;
    clear_pauses();
  end

  // Start a new measurement of the longest pauses
  function automatic void clear_pauses();
    longest_inside = 0;
    longest_between = 0;
  endfunction

  function automatic void report(string text);
    errors++;
    if (errors <= 20)
      $display("error: %0.3f us: pixel stream: %s", $realtime / 1000.0, text);
  endfunction

  function automatic bit vertical_blank();
    return line_clocks > 0 && panel_line >= active_lines;
  endfunction

  function automatic bit horizontal_blank();
    return line_clocks > 0 && panel_line < active_lines && panel_clock >= ready_clocks;
  endfunction

  // Give up the capture in progress without counting it, for a run that needs only its first rows
  function automatic void drop_capture();
    capturing = 1'b0;
    armed = 0;
  endfunction

  // Drop a capture that a reset cut short
  function automatic void break_capture();
    if (capturing)
      broken_captures++;
    capturing = 1'b0;
  endfunction

  // The stream is judged at falling edges: the beat shown now is taken at the next rising edge when ready is high.
  always @(negedge pix_clk) begin
    cycles++;

    // step the panel timing
    if (line_clocks > 0) begin
      panel_clock++;
      if (panel_clock >= line_clocks) begin
        panel_clock = 0;
        panel_line = (panel_line + 1) % frame_lines;
      end
    end

    // note resets of either side
    if (!core_rst_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;
    if (quiet) begin
      restart = 1'b1;
      held = 1'b0;
      leftover = 1'b0;
      pix_tready = 1'b1;
      break_capture();
    end else if (!pix_rst_n) begin
      if (pix_tvalid || pix_tuser || pix_tlast)
        report("pix_tvalid, pix_tuser or pix_tlast high while pix_rst_n is asserted");
      restart = 1'b1;
      held = 1'b0;
      leftover = 1'b0;
      break_capture();
    end else begin
      if (core_reset_cycles > CORE_RESET_CYCLES) begin
        restart = 1'b1;
        leftover |= held;
        break_capture();
      end

      // check that an offered beat is held until taken
      if (held && (!pix_tvalid || {pix_tdata, pix_tlast, pix_tuser} !== held_beat))
        report("beat withdrawn or changed before it was taken");

      // Count a pause only while ready is high and a frame has started since the last reset
      if (restart || stall_percent > 0 || line_clocks > 0) begin
        pause = 0;
      end else if (!pix_tvalid) begin
        pause++;
        if (pause_limit > 0 && beat != 0 && pause == pause_limit + 1)
          report($sformatf("stream pauses over %0d cycles at beat %0d of a frame", pause_limit, beat));
      end

      // choose ready for the next rising edge
      if (line_clocks > 0)
        pix_tready = panel_line < active_lines && panel_clock < ready_clocks;
      else if (stall_percent > 0)
        pix_tready = $urandom_range(99) >= stall_percent;
      else
        pix_tready = 1'b1;
      held = pix_tvalid && !pix_tready;
      held_beat = {pix_tdata, pix_tlast, pix_tuser};
      if (pix_tvalid && pix_tready)
        take_beat();
    end
  end

  function automatic void take_beat();
    beats++;
    if (leftover && restart && !pix_tuser) begin
      leftover = 1'b0;
      return;
    end
    leftover = 1'b0;
    if (!restart && stall_percent == 0) begin
      if (beat == 0 && pause > longest_between)
        longest_between = pause;
      if (beat != 0 && pause > longest_inside)
        longest_inside = pause;
    end
    pause = 0;
    if (pix_tuser) begin
      if (!restart && beat != 0)
        report($sformatf("frame start after %0d beats of a frame", beat));
      restart = 1'b0;
      beat = 0;
      frames++;
      last_frame_time = $realtime;
      if (capturing)
        report("frame start inside a capture");
      capturing = armed > 0;
      if (capturing) begin
        armed--;
        buffer = captures % 2;
      end
    end else if (restart) begin
      report("beat without pix_tuser where a frame must start");
      return;
    end else if (beat == 0) begin
      report("frame longer than 512 rows");
    end
    if (pix_tlast !== (beat % ROW_BEATS == ROW_BEATS - 1))
      report($sformatf("pix_tlast %b at beat %0d of a row", pix_tlast, beat % ROW_BEATS));
    if (capturing)
      for (int i = 0; i < 4; i++)
        frame[buffer][beat / ROW_BEATS][4 * (beat % ROW_BEATS) + i] = pix_tdata[4*i +: 4];
    beat = (beat + 1) % FRAME_BEATS;
    if (capturing && beat == 0) begin
      capturing = 1'b0;
      captures++;
    end
  endfunction

endmodule
