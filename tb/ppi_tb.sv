// Leuser-PPI top-level testbench

// Observations from inside the design, filled only in the build under ppi_tb_probed
package ppi_tb_probes;
  bit built = 1'b0;
  int errors = 0;

  // clock gates by instance below the design, counted in root edges
  typedef struct {
    longint edges;
    longint passed;
    longint stopped;
    longint stops;
    longint longest;
  } gate_record;

  gate_record gates [string];

  // operations at the partition pins, by partition and kind
  localparam string KIND_NAMES [3] = '{"update", "sweep", "read"};
  longint arrivals [4][3];
  longint first_arrivals [4][3];
  longint quiet_edges [4];

  // macro clock edges in shift mode, and those with the chip enable high
  bit scan_enable = 1'b0;
  longint shift_edges [string];
  longint shift_enables [string];

  // writes of an all-zero word into the bank macros, by macro and address, while counted
  bit count_zero_writes = 1'b0;
  string word_macros [$];
  int zero_writes [string];

  // Name of a probe's host below the design, such as u_bank0.u_ram1.u_macro
  function automatic string host_name(string path);
    int start;
    int stop;
    start = 0;
    for (int i = 0; i + 4 <= path.len(); i++)
      if (path.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    stop = path.len() - 1;
    while (stop > start && path[stop] != ".")
      stop--;
    return path.substr(start, stop - 1);
  endfunction
endpackage

module ppi_tb;
  import ppi_pkg::*;

  // domains, in the order of reset_length[]
  localparam int CORE = 0;
  localparam int VID = 1;
  localparam int PIX = 2;
  localparam int RING = 3;

  // minimum reset lengths (ns)
  realtime reset_length [0:3] = '{800.0, 160.0, 123.1, 800.0};

  localparam int CASE_WORDS = 262144;
  localparam int FRAME_BEATS = 65536;
  localparam int STANDBY_CYCLES = 65536;
  localparam int SPOKE_CYCLES_LIMIT = 2100;
  localparam logic [3:0] STATUS_IDLE = 4'b0100;

  // A partition grants a readout read by its fourth cycle at the head of its FIFO and answers 6 cycles later.
  // With four reads queued in each partition a word pair is back within about 22 core cycles of its request, and
  // a row's first pair within about 50 of the last request of the row before. Frames may pause, but one that
  // stops for longer than this many pixel clock cycles has had a read wait past that bound.
  localparam int PAUSE_LIMIT = 64;

  // clocks
  realtime core_period = 10.0;
  realtime vid_period = 20.0;
  localparam realtime PANEL_PIX_PERIOD = 15.384;
  realtime pix_period = PANEL_PIX_PERIOD;
  realtime ring_period = 100.0;
  realtime vid_stretch = 0.0;
  logic core_clk = 1'b0;
  logic vid_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  realtime scan_period = 40.0;
  bit scan_running = 1'b0;

  // resets start inactive and fall at 1 ns, so that every reset sees an edge
  logic core_rst_n = 1'b1;
  logic vid_rst_n = 1'b1;
  logic pix_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // test inputs held in functional mode
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  logic [7:0] vid_tdata;
  logic vid_tvalid;
  logic vid_tready;
  logic vid_tlast;
  logic vid_tuser;
  logic [15:0] pix_tdata;
  logic pix_tvalid;
  logic pix_tready;
  logic pix_tlast;
  logic pix_tuser;
  logic ring_rx_valid;
  logic [7:0] ring_rx_data;
  logic ring_tx_valid;
  logic [7:0] ring_tx_data;

  always #(core_period / 2.0) core_clk = ~core_clk;
  always #(pix_period / 2.0) pix_clk = ~pix_clk;
  always #(ring_period / 2.0) ring_clk = ~ring_clk;

  // Stretch one vid_clk phase on request, to move its edges against core_clk
  always begin
    realtime half;
    half = vid_period / 2.0 + vid_stretch;
    vid_stretch = 0.0;
    #(half);
    vid_clk = ~vid_clk;
  end

  ppi_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .vid_clk       (vid_clk),
    .vid_rst_n     (vid_rst_n),
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .vid_tdata     (vid_tdata),
    .vid_tvalid    (vid_tvalid),
    .vid_tready    (vid_tready),
    .vid_tlast     (vid_tlast),
    .vid_tuser     (vid_tuser),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .pix_tlast     (pix_tlast),
    .pix_tuser     (pix_tuser),
    .ring_rx_valid (ring_rx_valid),
    .ring_rx_data  (ring_rx_data),
    .ring_tx_valid (ring_tx_valid),
    .ring_tx_data  (ring_tx_data)
  );

  ppi_tb_video video (
    .vid_clk    (vid_clk),
    .vid_rst_n  (vid_rst_n),
    .vid_tdata  (vid_tdata),
    .vid_tvalid (vid_tvalid),
    .vid_tready (vid_tready),
    .vid_tlast  (vid_tlast),
    .vid_tuser  (vid_tuser)
  );

  ppi_tb_ring ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_rx_valid (ring_rx_valid),
    .ring_rx_data  (ring_rx_data),
    .ring_tx_valid (ring_tx_valid),
    .ring_tx_data  (ring_tx_data)
  );

  ppi_tb_pixels pixels (
    .pix_clk    (pix_clk),
    .pix_rst_n  (pix_rst_n),
    .core_rst_n (core_rst_n),
    .pix_tdata  (pix_tdata),
    .pix_tvalid (pix_tvalid),
    .pix_tready (pix_tready),
    .pix_tlast  (pix_tlast),
    .pix_tuser  (pix_tuser)
  );

  ppi_tb_model model ();

  int errors = 0;
  string test_name;
  int seed = 1;
  int case_set = 0;
  realtime watchdog_ns = 5.0e6;
  logic [7:0] samples [0:SPOKE_SAMPLES-1];
  logic [31:0] case_words [0:CASE_WORDS-1];
  logic [3:0] expected [0:511][0:511];
  realtime last_spoke_end = -1.0e9;
  realtime last_activity = 0.0;
  string run_names;

  // reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("error: %0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f us] %s: %s", $realtime / 1000.0, test_name, text);
  endfunction

  function automatic int total_errors();
    return errors + video.errors + ring.errors + pixels.errors + ppi_tb_probes::errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    if (pixels.broken_captures != 0)
      note($sformatf("%0d frame captures were cut by a reset", pixels.broken_captures));
    note($sformatf("longest pixel stream pause since the last count: %0d cycles inside a frame, %0d between frames",
                   pixels.longest_inside, pixels.longest_between));
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s with %0d errors", run_names, total);
    end
    $finish;
  endtask

  // Simulated time that each run may take, about twice what it needs
  function automatic realtime watchdog_for(string name);
    case (name)
      "cases": return 40.0e6;
      "resets_together": return 40.0e6;
      "commit_in_setup": return 30.0e6;
      "resets_alone": return 10.0e6;
      "standby_wake": return 25.0e6;
      "standby_resets": return 20.0e6;
      "video_reset_stalled": return 10.0e6;
      "workload": return 25.0e6;
      "standby": return 25.0e6;
      default: return 8.0e6;
    endcase
  endfunction

  // Stop a run that hangs
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f us", watchdog_ns / 1000.0));
    finish_run();
  end

  // resets

  function automatic void set_reset(int domain, logic value);
    case (domain)
      CORE: core_rst_n = value;
      VID: vid_rst_n = value;
      PIX: pix_rst_n = value;
      default: ring_rst_n = value;
    endcase
  endfunction

  task automatic rising_edge(int domain);
    case (domain)
      CORE: @(posedge core_clk);
      VID: @(posedge vid_clk);
      PIX: @(posedge pix_clk);
      default: @(posedge ring_clk);
    endcase
  endtask

  task automatic falling_edge(int domain);
    case (domain)
      CORE: @(negedge core_clk);
      VID: @(negedge vid_clk);
      PIX: @(negedge pix_clk);
      default: @(negedge ring_clk);
    endcase
  endtask

  // Assert a reset 1 ns after a rising edge of its clock, so the bench sees it at the next falling edge
  task automatic assert_reset(int domain);
    rising_edge(domain);
    #1;
    set_reset(domain, 1'b0);
  endtask

  // Release a reset at a falling edge of its clock, so the next rising edge is the first out of reset
  task automatic release_reset(int domain);
    falling_edge(domain);
    set_reset(domain, 1'b1);
  endtask

  // Assert one reset for its minimum length, or longer
  task automatic reset_domain(int domain, realtime length = 0.0);
    assert_reset(domain);
    #(length > reset_length[domain] ? length : reset_length[domain]);
    release_reset(domain);
  endtask

  // Assert the resets in mask now, together, and release each after its own minimum length
  task automatic reset_now(logic [3:0] mask);
    for (int domain = 0; domain < 4; domain++)
      if (mask[domain])
        set_reset(domain, 1'b0);
    fork
      if (mask[CORE]) begin #(reset_length[CORE]); release_reset(CORE); end
      if (mask[VID]) begin #(reset_length[VID]); release_reset(VID); end
      if (mask[PIX]) begin #(reset_length[PIX]); release_reset(PIX); end
      if (mask[RING]) begin #(reset_length[RING]); release_reset(RING); end
    join
  endtask

  // Start the predictor afresh after a core reset
  function automatic void core_reset_done();
    model.reset_core();
    last_spoke_end = -1.0e9;
  endfunction

  // Reset every domain, wait until the ring node takes frames, and wait for the full clear
  task automatic start_up();
    note("reset of every domain");
    @(posedge core_clk);
    #1;
    reset_now(4'b1111);
    core_reset_done();
    repeat (4)
      @(negedge ring_clk);
    wait_idle();
  endtask

  // register ring

  task automatic ring_access(bit write, logic [6:0] register, logic [31:0] data, output logic [7:0] status,
                             output logic [31:0] value, input bit at_once = 1'b0);
    ring.access(write, register, data, status, value, at_once);
  endtask

  task automatic read_register(logic [6:0] register, output logic [31:0] value);
    logic [7:0] status;
    ring_access(1'b0, register, 32'd0, status, value);
    if (status !== RING_STATUS_OK)
      fail($sformatf("read of register %02h: status %02h", register, status));
  endtask

  // Write a register, check the status and the value returned, and tell the predictor
  task automatic write_register(logic [6:0] register, logic [31:0] data);
    logic [7:0] status;
    logic [31:0] value;
    longint predicted;
    model.write_register(register, data);
    last_activity = $realtime;
    predicted = model.read_register(register);
    ring_access(1'b1, register, data, status, value);
    if (status !== RING_STATUS_OK)
      fail($sformatf("write of register %02h: status %02h", register, status));
    else if (predicted >= 0 && value !== predicted[31:0])
      fail($sformatf("write of register %02h returns %08h, expected %08h", register, value, predicted[31:0]));
  endtask

  task automatic expect_register(logic [6:0] register, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] seen;
    read_register(register, seen);
    if ((seen & mask) !== (value & mask))
      fail($sformatf("register %02h reads %08h, expected %08h under %08h", register, seen, value, mask));
  endtask

  task automatic commit();
    write_register(REG_COMMIT, 32'd1);
  endtask

  // Poll STATUS until the converter and every sweep are idle
  task automatic wait_idle(realtime timeout = 4.0e6);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      read_register(REG_STATUS, status);
      if (status[3:0] == STATUS_IDLE)
        break;
      if ($realtime - start > timeout) begin
        fail($sformatf("STATUS stays %04b, not idle", status[3:0]));
        break;
      end
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  // spokes

  function automatic void noise(int below, int random_seed);
    int unsigned state;
    state = random_seed;
    for (int n = 0; n < SPOKE_SAMPLES; n++) begin
      state = state * 1103515245 + 12345;
      samples[n] = below > 0 ? 8'((state >> 16) % below) : 8'd0;
    end
  endfunction

  function automatic void echo(int first, int last, int level, int ripple = 0);
    for (int n = first; n <= last; n++)
      samples[n] = 8'(level + (ripple > 0 ? (n * 37) % ripple : 0));
  endfunction

  // Tell whether the walker will have been idle long enough to seed the next spoke: 0 no, 1 yes, 2 too near to tell
  function automatic int standby_before_spoke();
    realtime idle;
    idle = $realtime - last_spoke_end;
    if (idle > STANDBY_CYCLES * core_period + 60000.0)
      return 1;
    if (idle > STANDBY_CYCLES * core_period - 80000.0)
      return 2;
    return 0;
  endfunction

  // Draw the spoke in samples[] in the predictor, which must not depend on an idle time too near standby
  function automatic void predict_spoke(int azimuth, int heading, int standby);
    for (int n = 0; n < SPOKE_SAMPLES; n++)
      model.samples[n] = samples[n];
    model.spoke(azimuth, heading, standby);
    if (model.standby_guessed)
      fail($sformatf("spoke at azimuth %0d follows an idle time too near standby to predict its seed", azimuth));
  endfunction

  // Send a spoke from samples[] and draw it in the predictor
  task automatic send_spoke(int azimuth, int heading, int idle = 2, bit predict = 1'b1);
    for (int n = 0; n < SPOKE_SAMPLES; n++)
      video.samples[n] = samples[n];
    if (predict)
      predict_spoke(azimuth, heading, standby_before_spoke());
    video.send_spoke(azimuth, heading, idle);
    last_spoke_end = $realtime;
    last_activity = $realtime;
  endtask

  // frames

  // Time of one frame at full rate, or of one panel frame under the display pattern
  function automatic realtime frame_time();
    if (pixels.line_clocks > 0)
      return pixels.line_clocks * pixels.frame_lines * pix_period;
    return FRAME_BEATS * pix_period;
  endfunction

  // Wait until the frames armed in the sink have been captured
  task automatic wait_captures(int target, output bit captured);
    realtime start;
    start = $realtime;
    while (pixels.captures < target && $realtime - start < (pixels.armed + 2.5) * frame_time() * 1.3)
      @(posedge pix_clk);
    captured = pixels.captures >= target;
    if (!captured)
      fail($sformatf("frame capture: %0d frames short", target - pixels.captures));
    pixels.armed = 0;
  endtask

  // Capture the next count frames that start, into alternate buffers
  task automatic capture_frames(int count, output bit captured);
    int target;
    target = pixels.captures + count;
    pixels.armed = count;
    wait_captures(target, captured);
  endtask

  function automatic int buffer_of(int capture);
    return capture % 2;
  endfunction

  // Compare a captured frame with the predictor's image at the origin the frame took
  function automatic int compare_model(int buffer, string label);
    int mismatches;
    int nonzero;
    logic [3:0] seen;
    logic [3:0] want;
    mismatches = 0;
    nonzero = 0;
    for (int row = 0; row < 512; row++)
      for (int column = 0; column < 512; column++) begin
        seen = pixels.frame[buffer][row][column];
        want = model.screen_pixel(row, column);
        if (want != 4'd0)
          nonzero++;
        if (seen !== want) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: screen pixel (%0d, %0d) is %0d, expected %0d", label, column, row, seen, want));
        end
      end
    if (mismatches != 0)
      fail($sformatf("%s: %0d pixels differ", label, mismatches));
    else
      note($sformatf("%s: frame ok, %0d nonzero pixels", label, nonzero));
    return mismatches;
  endfunction

  function automatic int compare_expected(int buffer, string label);
    int mismatches;
    mismatches = 0;
    for (int row = 0; row < 512; row++)
      for (int column = 0; column < 512; column++)
        if (pixels.frame[buffer][row][column] !== expected[row][column]) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: screen pixel (%0d, %0d) is %0d, expected %0d", label, column, row,
                           pixels.frame[buffer][row][column], expected[row][column]));
        end
    if (mismatches != 0)
      fail($sformatf("%s: %0d pixels differ", label, mismatches));
    return mismatches;
  endfunction

  // Check that each pixel lies between its saved and its predicted value, and adopt the frame if asked
  function automatic int compare_range(int buffer, string label, bit adopt = 1'b1);
    int mismatches;
    logic [3:0] seen;
    mismatches = 0;
    for (int row = 0; row < 512; row++)
      for (int column = 0; column < 512; column++) begin
        seen = pixels.frame[buffer][row][column];
        if (seen < model.saved_screen_pixel(row, column) || seen > model.screen_pixel(row, column)) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: screen pixel (%0d, %0d) is %0d, expected %0d to %0d", label, column, row, seen,
                           model.saved_screen_pixel(row, column), model.screen_pixel(row, column)));
        end
        if (adopt)
          model.set_screen_pixel(row, column, seen);
      end
    if (mismatches != 0)
      fail($sformatf("%s: %0d pixels out of range", label, mismatches));
    else
      note($sformatf("%s: frame ok", label));
    return mismatches;
  endfunction

  function automatic void clear_expected();
    for (int row = 0; row < 512; row++)
      for (int column = 0; column < 512; column++)
        expected[row][column] = 4'd0;
  endfunction

  // Capture the next frame and compare it with the predictor
  task automatic check_frame(string label);
    bit captured;
    model.frame_boundary();
    capture_frames(1, captured);
    if (captured)
      void'(compare_model(buffer_of(pixels.captures - 1), label));
  endtask

  // With the readout stopped, start one frame, capture it, and let the readout stop after it
  task automatic capture_on_demand(output bit captured);
    int target;
    target = pixels.captures + 1;
    pixels.armed = 1;
    write_register(REG_CONTROL, {30'd0, 1'b1, model.control[0]});
    while (!pixels.capturing && pixels.captures < target)
      @(posedge pix_clk);
    write_register(REG_CONTROL, {30'd0, 1'b0, model.control[0]});
    wait_captures(target, captured);
  endtask

  task automatic check_counts(int spokes, int drops);
    expect_register(REG_SPOKE_COUNT, spokes);
    expect_register(REG_DROP_COUNT, drops);
  endtask

  // Wait until the capture in progress has reached a row
  task automatic wait_row(int row);
    while (!(pixels.capturing && pixels.beat >= row * 128))
      @(posedge pix_clk);
  endtask

  // power windows

  // full panel timing of the power workloads
  localparam int FULL_LINE_CLOCKS = 1344;
  localparam int FULL_LINES = 806;
  localparam int WINDOW_LINES = 4;

  // Record a power window of whole panel lines, starting at the first line boundary in [first_line, last_line]
  task automatic power_window(string name, int first_line, int last_line, output realtime from,
                              output realtime to);
    longint beats;
    while (!(pixels.panel_clock == 0 && pixels.panel_line >= first_line &&
             pixels.panel_line + WINDOW_LINES - 1 <= last_line))
      @(negedge pix_clk);
    beats = pixels.beats;
    from = $realtime;
    $display("FIGURE %s_start_ns %0.0f", name, from);
    repeat (WINDOW_LINES * pixels.line_clocks)
      @(negedge pix_clk);
    to = $realtime;
    $display("FIGURE %s_end_ns %0.0f", name, to);
    note($sformatf("%s window: %0d panel lines, %0d beats taken", name, WINDOW_LINES, pixels.beats - beats));
  endtask

  // Windows in the active lines and in the vertical blank, run side by side with the workload
  task automatic power_windows(string name, output realtime active_from, output realtime active_to,
                               output realtime blank_from, output realtime blank_to);
    fork
      power_window({name, "_active"}, 8, pixels.active_lines - 1, active_from, active_to);
      power_window({name, "_blank"}, pixels.active_lines + 8, pixels.frame_lines - 1, blank_from, blank_to);
    join
  endtask

  // Compare a frame read across a load: rows before a given row lie in the load's range, the rest are exact.
  // A frame captured only in part is compared up to the given number of rows.
  function automatic int compare_after(int buffer, int exact_row, string label, int rows = 512);
    int mismatches;
    logic [3:0] seen;
    logic [3:0] low;
    logic [3:0] high;
    mismatches = 0;
    for (int row = 0; row < rows; row++)
      for (int column = 0; column < 512; column++) begin
        seen = pixels.frame[buffer][row][column];
        high = model.screen_pixel(row, column);
        low = row < exact_row ? model.saved_screen_pixel(row, column) : high;
        if (seen < low || seen > high) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: screen pixel (%0d, %0d) is %0d, expected %0d to %0d", label, column, row, seen, low,
                           high));
        end
      end
    if (mismatches != 0)
      fail($sformatf("%s: %0d pixels differ", label, mismatches));
    else if (rows < 512)
      note($sformatf("%s: rows 0 to %0d ok", label, rows - 1));
    else
      note($sformatf("%s: frame ok, exact from row %0d", label, exact_row));
    return mismatches;
  endfunction

  // run: workload

  // Back-to-back spokes at the acquisition rate, near-axis gap fill mixed with near range
  task automatic run_workload();
    logic [31:0] value;
    int spokes;
    int longest;
    int target;
    int exact_row;
    bit captured;
    realtime load_start;
    realtime spokes_sent;
    realtime active_from;
    realtime active_to;
    realtime blank_from;
    realtime blank_to;

    // The panel starts 8 lines before its active lines, so that the spokes span the end of the vertical blank
    // and the first frame after reset starts on panel line 0 while they are drawn.
    display_pattern(FULL_LINE_CLOCKS, FULL_LINES, FULL_LINES - 8);
    target = pixels.captures + 1;
    pixels.armed = 1;
    start_up();
    write_register(REG_RANGE_STEP, 32'h0000_2000);
    commit();
    wait_idle();
    model.save();

    spokes = 16;
    load_start = $realtime;
    $display("FIGURE load_start_ns %0.0f", load_start);
    fork
      power_windows("load", active_from, active_to, blank_from, blank_to);
      begin
        for (int i = 0; i < spokes; i++) begin
          if (i % 2 == 0) begin
            noise(0, i);
            echo(1, SPOKE_SAMPLES - 1, 24, 200);
          end else begin
            noise(16, i);
            echo(0, 479, 64, 176);
          end
          send_spoke((16'hFF80 + 16 * i) & 16'hFFFF, 3 * i, 2);
          if (i % 4 == 3)
            note($sformatf("spoke %0d sent", i));
        end
        spokes_sent = $realtime;
      end
    join
    if (blank_from < load_start || active_from < load_start || blank_to > spokes_sent || active_to > spokes_sent)
      fail($sformatf("power windows outside the spokes, which ran from %0.0f to %0.0f ns", load_start,
                     spokes_sent));
    read_register(REG_STATUS, value);
    if (!value[0])
      fail("STATUS shows the walker idle while the last spoke converts");
    wait_idle();
    $display("FIGURE load_end_ns %0.0f", $realtime);

    // Rows the sink takes from here on were read after the last write-back, with a margin for the pixel FIFO.
    exact_row = pixels.capturing ? pixels.beat / 128 + 2 : 0;

    check_counts(spokes, 0);
    read_register(REG_SPOKE_CYCLES, value);
    longest = value[31:16];
    $display("FIGURE spoke_cycles %0d", longest);
    if (longest > SPOKE_CYCLES_LIMIT)
      fail($sformatf("largest conversion time %0d cycles, over %0d", longest, SPOKE_CYCLES_LIMIT));
    // The last spoke's echoes end at sample 479, so its own time counts to there.
    if (longest < SPOKE_SAMPLES || value[15:0] < 480 || value[15:0] > longest)
      fail($sformatf("SPOKE_CYCLES %08h out of range", value));

    // Beats read beside the fills and write-backs show each pixel between its value before and after the load.
    wait_captures(target, captured);
    if (captured)
      void'(compare_after(buffer_of(target - 1), exact_row, "frame read across the load"));
    if (pixels.broken_captures != 0)
      fail($sformatf("%0d frames cut short", pixels.broken_captures));
  endtask

  // run: standby

  // No video, readout streaming and ring idle, from after the conversion clock has stopped
  task automatic run_standby();
    // The conversion clock runs 2^17 core cycles (1.31 ms) past the last activity, here the spoke.
    localparam realtime QUIET = 1.4e6;
    int target;
    bit captured;
    realtime active_from;
    realtime active_to;
    realtime blank_from;
    realtime blank_to;

    // The panel starts in its vertical blank, so that the conversion clock stops late in that blank and the
    // first whole frame starts on panel line 0 just after.
    display_pattern(FULL_LINE_CLOCKS, FULL_LINES, 680);
    start_up();
    check_counts(0, 0);

    // Hold the pixel side in reset while the image is drawn. The core then discards the frame begun after the
    // full clear at its own rate, so that the recenter below need not wait for that frame at the panel's rate.
    note("pixel side held in reset while the image is drawn");
    assert_reset(PIX);

    // Draw memory row 0 with the origin at (0, 0). Its 16 words in each of partitions 0 and 1 pass through every
    // combining-buffer entry one after another, and the first words must survive the write-backs of the later ones.
    note("line along memory row 0");
    write_register(REG_OFFSET, {16'(-255 * 16 - 8), 16'(-256 * 16 + 8)});
    commit();
    noise(0, 2);
    echo(0, SPOKE_SAMPLES - 1, 160, 96);
    send_spoke(16384, 0, 2);
    wait_idle();
    check_counts(1, 0);

    // release the pixel side and capture the first frame
    target = pixels.captures + 1;
    pixels.armed = 1;
    release_reset(PIX);
    note($sformatf("waiting %0.0f us for the conversion clock to stop", QUIET / 1000.0));
    #(QUIET);

    // windows in the vertical blank and in the active lines
    power_windows("standby", active_from, active_to, blank_from, blank_to);
    $display("FIGURE standby_start_ns %0.0f", blank_from < active_from ? blank_from : active_from);
    $display("FIGURE standby_end_ns %0.0f", blank_to > active_to ? blank_to : active_to);
    $display("FIGURE standby_ns %0.0f", (active_to - active_from) + (blank_to - blank_from));

    // check the whole frame read in standby
    wait_captures(target, captured);
    if (captured)
      void'(compare_model(buffer_of(target - 1), "standby frame"));
    if (pixels.broken_captures != 0)
      fail($sformatf("%0d frames cut short", pixels.broken_captures));
    check_counts(1, 0);
    wait_idle();
  endtask

  // run: cases

  // Play one case file from the reference model
  task automatic play_case(string name);
    int position;
    int step;
    int frames;
    logic [31:0] command;
    logic [31:0] value;
    logic [7:0] status;
    bit captured;
    string path;

    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = 32'hFFFF_FFFF;
    $readmemh(path, case_words);
    if (case_words[0] === 32'hFFFF_FFFF) begin
      fail($sformatf("case file %s is missing or empty", path));
      return;
    end
    note($sformatf("case %s", name));
    start_up();

    position = 0;
    frames = 0;
    forever begin
      if (position >= CASE_WORDS || case_words[position] === 32'hFFFF_FFFF) begin
        fail($sformatf("case %s runs past its end at word %0d", name, position));
        return;
      end
      command = case_words[position];
      position++;
      case (command[31:28])
        4'h0: begin
          note($sformatf("case %s: end, %0d frames", name, frames));
          return;
        end
        4'h1: begin
          ring_access(1'b1, command[6:0], case_words[position], status, value);
          if (status !== RING_STATUS_OK)
            fail($sformatf("case %s: write of register %02h: status %02h", name, command[6:0], status));
          position++;
        end
        4'h2: begin
          read_register(command[6:0], value);
          if ((value & case_words[position + 1]) !== case_words[position])
            fail($sformatf("case %s: register %02h reads %08h, expected %08h under %08h", name, command[6:0],
                           value, case_words[position], case_words[position + 1]));
          position += 2;
        end
        4'h3: begin
          for (int w = 0; w < SPOKE_WORDS; w++)
            for (int i = 0; i < 4; i++)
              video.samples[4 * w + i] = case_words[position + 1 + w][8*i +: 8];
          video.send_spoke(int'(case_words[position][15:0]), int'(case_words[position][31:16]),
                           int'(command[15:0]));
          position += 1 + SPOKE_WORDS;
        end
        4'h4: wait_idle();
        4'h5: wait_core(int'(command[23:0]));
        4'h6: begin
          for (int row = 0; row < 512; row++)
            for (int column = 0; column < 512; column++)
              expected[row][column] = 4'd0;
          for (int i = 0; i < int'(command[23:0]); i++) begin
            value = case_words[position + 1 + i];
            expected[value[24:16]][value[15:7]] = value[3:0];
          end
          position += 1 + int'(command[23:0]);
          capture_frames(1, captured);
          if (captured && compare_expected(buffer_of(pixels.captures - 1), $sformatf("case %s frame %0d", name, frames)) == 0)
            note($sformatf("case %s step %0d: frame ok, %0d nonzero pixels", name, step, command[23:0]));
          frames++;
        end
        4'h7: begin
          step = int'(command[23:0]);
          note($sformatf("case %s step %0d", name, step));
        end
        default: begin
          fail($sformatf("case %s: unknown command %08h at word %0d", name, command, position - 1));
          return;
        end
      endcase
    end
  endtask

  task automatic run_cases();
    string names [$];
    if (case_set != 2)
      names = '{"basic", "gapfill", "recenter"};
    if (case_set != 1)
      names = {names, '{"range_change", "azimuth_jump", "orientation"}};
    foreach (names[i])
      play_case(names[i]);
  endtask

  // run: register map and the one-sided ring reset

  // Read every settings register and compare with the predictor
  task automatic check_settings(string label);
    logic [31:0] value;
    logic [6:0] registers [0:9];
    registers = '{REG_ID, REG_CONTROL, REG_COMMIT, REG_ORIGIN, REG_OFFSET, REG_TRANSLATION, REG_RANGE_STEP,
                  REG_GAP, REG_INTENSITY, REG_DECAY};
    foreach (registers[i]) begin
      read_register(registers[i], value);
      if (value !== model.read_register(registers[i]))
        fail($sformatf("%s: register %02h reads %08h, expected %08h", label, registers[i], value,
                       model.read_register(registers[i])));
    end
  endtask

  // Check status and data of an access whose outcome the bench knows
  task automatic expect_access(bit write, logic [6:0] register, logic [31:0] data, logic [7:0] status,
                               logic [31:0] value, string label, bit at_once = 1'b0);
    logic [7:0] seen_status;
    logic [31:0] seen_value;
    ring_access(write, register, data, seen_status, seen_value, at_once);
    if (seen_status !== status || seen_value !== value)
      fail($sformatf("%s: register %02h answers status %02h data %08h, expected %02h %08h", label, register,
                     seen_status, seen_value, status, value));
  endtask

  task automatic run_reset_toggle_order();
    logic [7:0] status;
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] previous;
    start_up();

    // check reset values and the register map
    note("register map");
    check_settings("after reset");
    expect_register(REG_STATUS, STATUS_IDLE, 32'hF);
    check_counts(0, 0);
    expect_register(REG_SPOKE_CYCLES, 32'd0);
    for (int register = 14; register < 128; register += 19) begin
      expect_access(1'b0, 7'(register), 32'd0, RING_STATUS_ERROR, 32'd0, "unknown register");
      expect_access(1'b1, 7'(register), 32'hFFFF_FFFF, RING_STATUS_ERROR, 32'd0, "unknown register");
    end
    expect_access(1'b1, REG_ID, 32'h1234_5678, RING_STATUS_OK, ID_VALUE, "write of ID");
    expect_access(1'b1, REG_SPOKE_COUNT, 32'h1234_5678, RING_STATUS_OK, 32'd0, "write of SPOKE_COUNT");
    for (int register = REG_ORIGIN; register <= REG_DECAY; register++)
      write_register(7'(register), 32'hFFFF_FFFF);
    check_settings("all ones written");
    for (int register = REG_ORIGIN; register <= REG_DECAY; register++)
      write_register(7'(register), 32'h0);
    check_settings("zeros written");

    // check that frames for other nodes pass through
    note("frames for other nodes");
    ring.pass_through(8'h51, 32'h0123_4567);
    ring.pass_through(RING_NODE | RING_RESPONSE, 32'h89AB_CDEF);
    ring.pass_through(8'h00, 32'hFFFF_0000);
    ring.pass_through(8'h4F, 32'h5050_5050);

    // give every settings register a value of its own
    write_register(REG_OFFSET, 32'h0123_FEDC);
    write_register(REG_TRANSLATION, 32'hFF00_0100);
    write_register(REG_RANGE_STEP, 32'h0001_3000);
    write_register(REG_GAP, 32'd700);
    write_register(REG_DECAY, 32'h0003_0000);
    write_register(REG_CONTROL, 32'd1);

    // Reset the ring node alone in each cycle after a write request has come in
    for (int offset = 0; offset < 6; offset++) begin
      previous = model.shadow[REG_INTENSITY];
      written = 32'd40 + offset;
      note($sformatf("ring reset %0d cycles after a write request", offset));
      ring.send_frame({RING_NODE, 1'b1, REG_INTENSITY, RING_STATUS_REQUEST, written});
      repeat (offset)
        @(negedge ring_clk);
      reset_domain(RING);

      // first frame the node must take after the reset
      repeat (4)
        @(negedge ring_clk);
      ring_access(1'b0, REG_INTENSITY, 32'd0, status, value, 1'b1);
      if (status !== RING_STATUS_OK)
        fail($sformatf("first access after the ring reset: status %02h", status));
      if (value !== written && value !== previous)
        fail($sformatf("INTENSITY reads %08h after the reset, neither old %08h nor written %08h", value,
                       previous, written));
      model.shadow[REG_INTENSITY] = value;
      check_settings($sformatf("ring reset at offset %0d", offset));
    end

    // Reset the core alone in each cycle after a write request has come in
    for (int offset = 0; offset < 4; offset++) begin
      note($sformatf("core reset %0d cycles after a write request", offset));
      write_register(REG_GAP, 32'd500 + offset);
      fork
        ring_access(1'b1, REG_INTENSITY, 32'd60 + offset, status, value);
        begin
          repeat (RING_FRAME_BYTES + offset)
            @(negedge ring_clk);
          reset_domain(CORE);
        end
      join
      if (!(status === RING_STATUS_ERROR && value === 32'd0) && !(status === RING_STATUS_OK && value === 60 + offset))
        fail($sformatf("write during the core reset answers status %02h data %08h", status, value));
      core_reset_done();
      repeat (4)
        @(negedge ring_clk);
      wait_idle();
      check_settings($sformatf("core reset at offset %0d", offset));
    end
  endtask

  // run: core reset during write-back traffic

  task automatic run_macro_after_reset();
    bit captured;
    int target;
    start_up();

    // Draw a vertical line over the whole height, a new word every few samples, two lanes apart.
    write_register(REG_OFFSET, {16'(255 * 16 + 12), 16'h0000});
    write_register(REG_GAP, 32'd0);
    commit();
    noise(0, 1);
    echo(0, SPOKE_SAMPLES - 1, 40, 200);
    send_spoke(65536 - 32, 0, 2, 1'b0);
    send_spoke(0, 0, 2, 1'b0);
    wait_core(800);
    note("core reset during the walk");
    target = pixels.captures + 2;
    pixels.armed = 2;
    reset_domain(CORE);
    core_reset_done();

    // The first frame after the reset must be clear; spokes drawn while it reads its lower half show in the next.
    wait_row(300);
    noise(8, 5);
    samples[0] = 8'd0;
    echo(100, 900, 200, 50);
    send_spoke(100, 0, 2);
    send_spoke(120, 0, 2);
    wait_captures(target, captured);
    if (captured) begin
      clear_expected();
      if (compare_expected(buffer_of(target - 2), "first frame after the core reset") == 0)
        note("first frame after the core reset: clear");
      void'(compare_model(buffer_of(target - 1), "spokes after the core reset"));
    end
    wait_idle();
    check_counts(2, 0);
  endtask

  // run: recenter in the middle of a frame

  task automatic run_recenter_midframe();
    bit captured;
    int target;
    logic [31:0] status;
    target = pixels.captures + 2;
    pixels.armed = 2;
    start_up();

    // radial lines east and west, read in the lower half of the first frame
    noise(12, 3);
    samples[0] = 8'd0;
    echo(1, 1023, 160, 64);
    send_spoke(16384, 0, 2);
    noise(12, 4);
    samples[0] = 8'd0;
    echo(1, 1023, 96, 64);
    send_spoke(49152, 0, 2);

    // Commit a new origin and threshold while the frame is at row 150
    wait_row(150);
    note("commit of origin (40, 500) and threshold 100 at row 150");
    write_register(REG_ORIGIN, {16'd500, 16'd40});
    write_register(REG_INTENSITY, 32'd100);
    commit();
    read_register(REG_STATUS, status);
    if (!status[3])
      fail("STATUS shows no recenter pending after the commit");

    // A spoke now keeps the old origin and threshold; its rows were read already, so only the next frame shows it.
    noise(12, 5);
    echo(440, 600, 40, 50);
    send_spoke(200, 0, 2, 1'b0);
    wait_captures(target, captured);
    if (captured) begin
      void'(compare_model(buffer_of(target - 2), "frame during the commit, old origin"));
      predict_spoke(200, 0, 0);
      model.frame_boundary();
      void'(compare_model(buffer_of(target - 1), "next frame, new origin"));
    end
    wait_idle();
    check_counts(3, 0);
  endtask

  // run: commit of a doubled range step around a spoke's setup

  longint last_vid_edge_ps;

  always @(posedge vid_clk)
    last_vid_edge_ps = longint'($realtime * 1000.0 + 0.5);

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // Send a spoke whose last beat is taken delta_ps after the COMMIT request's last byte, and watch STATUS for a clear
  task automatic raced_commit(int azimuth, longint delta_ps, output bit cleared);
    longint ring_ps;
    longint last_edge_ps;
    longint first_beat_ps;
    longint shift_ps;
    longint vid_ps;
    logic [7:0] status;
    logic [31:0] value;

    // Stretch one vid_clk phase where the offset needs the other half of the vid cycle
    vid_ps = longint'(vid_period * 1000.0);
    shift_ps = ((50000 + delta_ps - last_vid_edge_ps) % vid_ps + vid_ps) % vid_ps;
    if (shift_ps != 0) begin
      vid_stretch = shift_ps / 1000.0;
      repeat (3)
        @(posedge vid_clk);
    end

    // choose the ring edge of the last byte, then the vid edge of the first beat
    ring_ps = ((now_ps() + 60000000) / 100000) * 100000 + 50000;
    last_edge_ps = ring_ps + delta_ps;
    first_beat_ps = last_edge_ps - longint'(HEADER_BEATS + SPOKE_SAMPLES - 1) * vid_ps;
    cleared = 1'b0;
    fork
      begin
        #((first_beat_ps - now_ps()) / 1000.0 - vid_period / 2.0 - 1.0);
        video.send_spoke(azimuth, 0, 2);
        if (video.last_beat_time * 1000.0 > last_edge_ps + vid_ps / 2 + 1000 ||
            video.last_beat_time * 1000.0 < last_edge_ps - 1000)
          fail("raced spoke ended at the wrong time");
      end
      begin
        #((ring_ps - now_ps()) / 1000.0 - 6.5 * ring_period - 1.0);
        ring_access(1'b1, REG_COMMIT, 32'd1, status, value);
        if (status !== RING_STATUS_OK)
          fail($sformatf("raced COMMIT answers status %02h", status));
        repeat (8) begin
          read_register(REG_STATUS, value);
          cleared |= value[1];
        end
      end
    join
  endtask

  // Race a COMMIT of the other range step against a spoke; the full clear that a change needs tells which it took
  task automatic raced_step(int azimuth, longint delta_ps, ref logic [31:0] previous_step, output bit took_new);
    logic [31:0] other_step;
    logic [31:0] cycles;
    int standby;
    other_step = previous_step == 32'h4000 ? 32'h2000 : 32'h4000;
    write_register(REG_RANGE_STEP, previous_step);
    commit();
    write_register(REG_RANGE_STEP, other_step);
    for (int n = 0; n < SPOKE_SAMPLES; n++) begin
      video.samples[n] = samples[n];
      model.samples[n] = samples[n];
    end
    standby = standby_before_spoke();
    raced_commit(azimuth, delta_ps, took_new);
    last_spoke_end = $realtime;
    wait_idle();
    model.save();
    if (took_new) begin
      model.commit();
      previous_step = other_step;
    end
    predict_spoke(azimuth, 0, standby);
    model.commit();

    // At 0.25 pixels a sample the echoes leave the window by sample 1,448; at 0.125 they end inside it.
    read_register(REG_SPOKE_CYCLES, cycles);
    if ((cycles[15:0] < 1650) != (previous_step == 32'h4000))
      fail($sformatf("SPOKE_CYCLES[15:0] is %0d after a spoke whose last update is at sample %0d", cycles[15:0],
                     previous_step == 32'h4000 ? model.last_update_sample : 1900));
  endtask

  task automatic run_commit_in_setup();
    localparam int OFFSETS = 8;
    bit took_new;
    bit seen_new;
    bit seen_old;
    bit captured;
    bit cleared;
    logic [31:0] previous_step;
    logic [31:0] value;
    longint low_ps;
    longint high_ps;
    longint middle_ps;
    int probe;
    int mismatches;
    start_up();
    write_register(REG_CONTROL, 32'd1);

    // echoes up to sample 1,900, a line of 237 pixels at the small step and cut by the window at the large one
    noise(0, 1);
    samples[0] = 8'd0;
    echo(1, 1900, 96, 64);

    // The first spoke after reset at a new step waits for a full clear, and is left out of the largest time.
    write_register(REG_RANGE_STEP, 32'h2000);
    commit();
    fork
      send_spoke(60000, 0, 2);
      begin
        cleared = 1'b0;
        repeat (24) begin
          read_register(REG_STATUS, value);
          cleared |= value[1];
        end
      end
    join
    wait_idle();
    if (!cleared)
      fail("no full clear seen in STATUS before the first spoke at a new range step");
    read_register(REG_SPOKE_CYCLES, value);
    if (value[31:16] != 16'd0 || value[15:0] < 16'd1900 || value[15:0] > 16'd2100)
      fail($sformatf("SPOKE_CYCLES reads %08h after a spoke that waited for a clear", value));
    previous_step = 32'h2000;

    // Find the smallest offset at which the spoke takes the new set
    low_ps = -2000000;
    high_ps = 3000000;
    probe = 0;
    seen_new = 1'b0;
    seen_old = 1'b0;
    while (high_ps - low_ps > 20000) begin
      middle_ps = ((low_ps + high_ps) / 40000) * 20000;
      raced_step(3000 * probe, middle_ps, previous_step, took_new);
      note($sformatf("probe at %0d ns: %s set", middle_ps / 1000, took_new ? "new" : "old"));
      seen_new |= took_new;
      seen_old |= !took_new;
      if (took_new)
        high_ps = middle_ps;
      else
        low_ps = middle_ps;
      probe++;
    end
    if (!seen_new || !seen_old) begin
      fail("the probes found no offset where the set a spoke takes changes");
      return;
    end
    note($sformatf("a spoke takes the new set from %0d ns after the COMMIT's last byte", high_ps / 1000));

    // Race at each core cycle around that offset and check the line in a frame
    for (int offset = 0; offset < OFFSETS; offset++) begin
      noise(0, offset);
      samples[0] = 8'd0;
      echo(1, 1900, 48 + 16 * offset, 16);
      raced_step(7000 * offset + 5000, high_ps + (offset - OFFSETS / 2) * longint'(core_period * 1000.0),
                 previous_step, took_new);
      capture_on_demand(captured);
      if (!captured)
        continue;
      mismatches = compare_model(buffer_of(pixels.captures - 1), $sformatf("offset %0d cycles, %s set",
                                 offset - OFFSETS / 2, took_new ? "new" : "old"));
      if (mismatches == 0)
        continue;

      // tell whether the frame shows the other outcome
      model.restore();
      if (!took_new)
        model.commit();
      model.spoke(7000 * offset + 5000, 0, 1'b1);
      model.commit();
      mismatches = 0;
      for (int row = 0; row < 512; row++)
        for (int column = 0; column < 512; column++)
          if (pixels.frame[buffer_of(pixels.captures - 1)][row][column] !== model.screen_pixel(row, column))
            mismatches++;
      fail($sformatf("offset %0d: the frame %s", offset - OFFSETS / 2, mismatches == 0 ?
                     "shows the other step than SPOKE_CYCLES" : "matches neither step"));
      return;
    end
  endtask

  // run: recenter while a long-range spoke fills the switch queues, then band and full clears

  // Draw a vertical line through every row at one screen column, with a north spoke from far below the window
  task automatic draw_column(int column, int level);
    write_register(REG_OFFSET, {16'(1700 * 16), 16'((column - 256) * 16 + 8)});
    commit();
    noise(0, column);
    echo(1, SPOKE_SAMPLES - 1, level, 48);
    while (standby_before_spoke() == 2)
      wait_core(1000);
    send_spoke(0, 0, 2);
  endtask

  // Compare a frame read across a full clear: beats taken before the clear began show the saved image, later
  // ones the saved image, the cleared one or the image after the next spoke.
  function automatic int compare_across_clear(int buffer, int strict_beats, string label);
    int mismatches;
    logic [3:0] seen;
    logic [3:0] old_value;
    logic [3:0] new_value;
    bit exact;
    mismatches = 0;
    for (int row = 0; row < 512; row++)
      for (int column = 0; column < 512; column++) begin
        seen = pixels.frame[buffer][row][column];
        old_value = model.saved_screen_pixel(row, column);
        new_value = model.screen_pixel(row, column);
        exact = row * 128 + column / 4 < strict_beats;
        if (seen !== old_value && (exact || (seen !== 4'd0 && seen !== new_value))) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: screen pixel (%0d, %0d) is %0d, expected %0d%s", label, column, row, seen, old_value,
                           exact ? "" : $sformatf(", 0 or %0d", new_value)));
        end
      end
    if (mismatches != 0)
      fail($sformatf("%s: %0d pixels differ", label, mismatches));
    else
      note($sformatf("%s: frame ok, the first %0d beats read before the clear", label, strict_beats));
    return mismatches;
  endfunction

  task automatic run_clear_after_queue();
    localparam int SHIFTS = 5;
    int shifts [SHIFTS] = '{9, -1, -2, 2, -18};
    bit captured;
    int target;
    int origin_y;
    int strict_beats;
    realtime next_frame;
    logic [31:0] cycles;
    start_up();

    // Start the spokes far below the window, so that their last 512 samples climb to row 0. At 1 pixel a sample
    // the gap lane of a spoke 32 counts on runs 2 pixels beside the primary over most rows, so on every other
    // sample both lanes want one partition.
    write_register(REG_RANGE_STEP, 32'h0000_FFFF);
    write_register(REG_OFFSET, {16'(1700 * 16), 16'(14)});
    write_register(REG_GAP, 32'd0);
    commit();
    noise(0, 7);
    echo(1, SPOKE_SAMPLES - 1, 32, 220);
    send_spoke(65536 - 32, 0, 2);
    wait_idle();

    // Place two spokes so that the frame ends in the middle of the second walk
    while (!(pixels.beat > 64 && pixels.beat < 4096))
      @(posedge pix_clk);
    next_frame = pixels.last_frame_time + FRAME_BEATS * pix_period;
    #(next_frame - $realtime - 12000.0 - 2 * (HEADER_BEATS + SPOKE_SAMPLES) * vid_period);
    send_spoke(65536 - 32, 0, 2);
    noise(0, 8);
    echo(1, SPOKE_SAMPLES - 1, 48, 200);
    video.beats_accepted = 0;
    fork
      send_spoke(0, 0, 2);
      begin
        wait (video.beats_accepted >= HEADER_BEATS + SPOKE_SAMPLES);
        wait_core(200);
        note("commit of origin (0, 24) during the walk");
        write_register(REG_ORIGIN, {16'd24, 16'd0});
        commit();
        target = pixels.captures + 1;
        pixels.armed = 1;
      end
    join

    // Stop the readout after the captured frame
    while (!pixels.capturing && pixels.captures < target)
      @(posedge pix_clk);
    write_register(REG_CONTROL, 32'd1);
    wait_captures(target, captured);
    model.frame_boundary();
    if (captured)
      void'(compare_model(buffer_of(target - 1), "frame after the recenter"));
    wait_idle();
    check_counts(3, 0);

    // Two updates every other cycle fit the switch queue at one a cycle, so the walk stays within the limit.
    read_register(REG_SPOKE_CYCLES, cycles);
    note($sformatf("two-lane spoke took %0d cycles", cycles[15:0]));
    if (cycles[15:0] > SPOKE_CYCLES_LIMIT)
      fail($sformatf("spoke with both lanes in one partition took %0d cycles, over %0d", cycles[15:0],
                     SPOKE_CYCLES_LIMIT));

    // Recenter by odd and even row shifts of both signs with the readout stopped, so each applies at once.
    // Lines in odd columns cross every band.
    origin_y = 24;
    for (int i = 0; i < SHIFTS; i++) begin
      if (i % 2 == 0)
        draw_column(101 + 202 * (i / 2), 96 + 32 * i);
      origin_y = (origin_y + shifts[i]) & 511;
      note($sformatf("recenter by %0d rows to origin (0, %0d)", shifts[i], origin_y));
      write_register(REG_ORIGIN, {7'd0, 9'(origin_y), 16'd0});
      commit();
      wait_idle();
      model.frame_boundary();
    end

    // Put a line into every word of partitions 0 and 2, each at its own nibble
    note("lines in every word column");
    for (int k = 0; k < 16; k++)
      draw_column(34 * k, 32 + 12 * k);
    wait_idle();

    // Change the range step while the readout streams, with the clear in the lower half of the frame
    write_register(REG_RANGE_STEP, 32'h0000_8000);
    write_register(REG_OFFSET, {16'(-100 * 16), 16'(40 * 16 + 8)});
    commit();
    target = pixels.captures + 2;
    pixels.armed = 2;
    write_register(REG_CONTROL, 32'd3);
    wait_row(300);
    model.save();
    noise(12, 9);
    echo(200, 700, 120, 64);
    if (standby_before_spoke() == 2)
      fail("the range step change comes too near standby");
    send_spoke(24000, 0, 2);
    strict_beats = pixels.beat;
    note($sformatf("range step change at beat %0d of the frame", strict_beats));
    wait_captures(target, captured);
    if (captured) begin
      void'(compare_across_clear(buffer_of(target - 2), strict_beats, "frame across the full clear"));
      void'(compare_model(buffer_of(target - 1), "frame after the full clear"));
    end
    wait_idle();
    check_counts(3 + (SHIFTS + 1) / 2 + 16 + 1, 0);
  endtask

  // run: many distinct words in a short time, then decay sweeps beside them

  task automatic run_exhaust();
    bit captured;
    realtime decay_start;
    realtime spoke_start;
    logic [31:0] value;
    start_up();
    write_register(REG_CONTROL, 32'd1);

    // Start at the lower left corner and fan out along the diagonal, both lanes on from sample 0.
    write_register(REG_RANGE_STEP, 32'h0000_FFFF);
    write_register(REG_OFFSET, {16'(255 * 16 + 8), 16'(-255 * 16 - 8)});
    write_register(REG_GAP, 32'd0);
    commit();
    for (int i = 0; i < 8; i++) begin
      noise(0, i);
      echo(0, SPOKE_SAMPLES - 1, 32, 224);
      send_spoke(8192 - 112 + 32 * i, 0, 2);
    end
    wait_idle();
    check_counts(8, 0);

    // One decay sweep of step 1 leaves every drawn pixel nonzero, so a lost update still shows.
    note("decay every 131,072 cycles by 1");
    write_register(REG_DECAY, 32'h0001_0002);
    commit();
    decay_start = $realtime;
    #(2 * STANDBY_CYCLES * core_period + 30000.0 - ($realtime - decay_start));
    wait_idle();
    model.decay(1);
    capture_on_demand(captured);
    if (captured)
      void'(compare_model(buffer_of(pixels.captures - 1), "diagonal spokes after one decay sweep"));
    if ($realtime - decay_start > 4 * STANDBY_CYCLES * core_period)
      fail("the frame outlasted the second decay sweep");

    // Hold every sample of a spoke on pixel (200, 301) of partition 2 and end the spoke 5 us before the second
    // sweep is due, so the sweep starts during the full clear that step 0 needs and runs beside the whole walk.
    note("spoke on one pixel beside the second decay sweep");
    write_register(REG_RANGE_STEP, 32'h0000_0000);
    write_register(REG_OFFSET, {16'(45 * 16 + 8), 16'(-56 * 16 + 8)});
    commit();
    noise(0, 9);
    echo(0, SPOKE_SAMPLES - 1, 64, 128);
    spoke_start = decay_start + 4 * STANDBY_CYCLES * core_period - 5000.0 - (HEADER_BEATS + SPOKE_SAMPLES) * vid_period;
    if (spoke_start < $realtime) begin
      fail("no time left to place the spoke before the second decay sweep");
      return;
    end

    // Stream frames beside the walk, whose write-backs keep one macro port of partition 2 busy in every cycle.
    write_register(REG_CONTROL, 32'd3);
    #(spoke_start - $realtime);
    send_spoke(30000, 0, 2, 1'b0);
    wait_idle();
    check_counts(9, 0);
    note($sformatf("longest pause of the frame read beside the walk: %0d cycles", pixels.longest_inside));

    // A waiting sweep operation is taken after at most 15 updates, so the walk must lose about one cycle in 16.
    // Half of those 128 cycles leaves room for the update FIFO and the switch queue. Updates go first otherwise,
    // so the walk loses at most one cycle for every 15 updates, with 32 more for sweep operations that wait for
    // a fill or for an urgent readout read in the operation register.
    read_register(REG_SPOKE_CYCLES, value);
    note($sformatf("spoke beside the decay sweep took %0d cycles", value[15:0]));
    if (value[15:0] < SPOKE_SAMPLES + 4 + SPOKE_SAMPLES / 32)
      fail($sformatf("spoke took %0d cycles beside a decay sweep in its own partition, under %0d", value[15:0],
                     SPOKE_SAMPLES + 4 + SPOKE_SAMPLES / 32));
    if (value[15:0] > SPOKE_SAMPLES + 4 + SPOKE_SAMPLES / 15 + 32)
      fail($sformatf("spoke took %0d cycles beside a decay sweep in its own partition, over %0d", value[15:0],
                     SPOKE_SAMPLES + 4 + SPOKE_SAMPLES / 15 + 32));
  endtask

  // run: each reset alone in mid-traffic

  task automatic run_resets_alone();
    logic [7:0] status;
    logic [31:0] value;
    int spokes;
    int drops;
    int target;
    bit captured;
    start_up();
    spokes = 0;
    drops = 0;

    // vid reset in the middle of a spoke with the walker idle, then a spoke from the first cycle after it
    note("vid reset in the middle of a spoke");
    noise(12, 11);
    samples[0] = 8'd0;
    echo(1, 1023, 120, 80);
    send_spoke(32768, 0, 2);
    spokes++;
    video.beats_accepted = 0;
    fork
      send_spoke(32768 + 2000, 0, 2, 1'b0);
      begin
        wait (video.beats_accepted >= 1500);
        assert_reset(VID);
        video.abort = 1'b1;
        #(reset_length[VID]);
        release_reset(VID);
      end
    join
    model.reset_setup();
    noise(12, 12);
    samples[0] = 8'd0;
    echo(1, 1023, 200, 40);
    for (int n = 0; n < SPOKE_SAMPLES; n++)
      video.samples[n] = samples[n];
    for (int n = 0; n < SPOKE_SAMPLES; n++)
      model.samples[n] = samples[n];
    model.spoke(32768 + 4000, 0, 1'b0);
    video.send_spoke(32768 + 4000, 0, 2, SPOKE_SAMPLES, 1'b1);
    last_spoke_end = $realtime;
    spokes++;
    wait_idle();
    check_counts(spokes, drops);

    // vid reset while a spoke is walked: it is dropped and counted, and keeps part of its updates
    note("vid reset during a walk");
    noise(12, 13);
    samples[0] = 8'd0;
    echo(1, 2047, 180, 60);
    model.save();
    send_spoke(16384 + 3000, 0, 2);
    wait_core(1000);
    reset_domain(VID);
    model.reset_setup();
    drops++;
    wait_idle();
    check_counts(spokes, drops);

    // pix reset in the middle of a frame; the stream restarts with a frame start
    note("pix reset in the middle of a frame");
    target = pixels.captures + 1;
    pixels.armed = 2;
    wait_row(100);
    reset_domain(PIX);
    wait_captures(target, captured);
    if (captured)
      void'(compare_range(buffer_of(target - 1), "first frame after the pix reset"));

    // ring reset in the middle of a request, a frame during the reset, then one at the first edge allowed
    note("ring reset in the middle of a request");
    fork
      ring.send_frame({RING_NODE, 1'b1, REG_INTENSITY, RING_STATUS_REQUEST, 32'd99});
      begin
        repeat (3)
          @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b0;
        fork
          ring.send_frame({RING_NODE, 1'b0, REG_ID, RING_STATUS_REQUEST, 32'd0});
          begin
            #(reset_length[RING]);
            release_reset(RING);
          end
        join
      end
    join
    repeat (4)
      @(negedge ring_clk);
    expect_access(1'b0, REG_ID, 32'd0, RING_STATUS_OK, ID_VALUE, "first access after the ring reset", 1'b1);
    check_settings("after the ring reset");

    // core reset in the middle of a spoke, with a request that must be refused
    note("core reset in the middle of a spoke");
    noise(12, 14);
    video.beats_accepted = 0;
    fork
      send_spoke(16384, 0, 2, 1'b0);
      begin
        wait (video.beats_accepted >= 1000);
        @(posedge ring_clk);
        #1;
        core_rst_n = 1'b0;
        fork
          begin
            #(reset_length[CORE]);
            release_reset(CORE);
          end
          expect_access(1'b0, REG_ID, 32'd0, RING_STATUS_ERROR, 32'd0, "access during the core reset");
        join
        video.abort = 1'b1;
      end
    join
    core_reset_done();

    // first ring request and first spoke the specification allows after the core reset
    fork
      begin
        repeat (3)
          @(posedge ring_clk);
        @(negedge ring_clk);
        expect_access(1'b0, REG_GAP, 32'd0, RING_STATUS_OK, 32'd1024, "first access after the core reset", 1'b1);
      end
      begin
        target = pixels.captures + 1;
        pixels.armed = 1;
        repeat (4)
          @(posedge vid_clk);
        @(negedge vid_clk);
        noise(12, 15);
        samples[0] = 8'd0;
        echo(1, 1023, 180, 60);
        for (int n = 0; n < SPOKE_SAMPLES; n++)
          video.samples[n] = samples[n];
        for (int n = 0; n < SPOKE_SAMPLES; n++)
          model.samples[n] = samples[n];
        model.spoke(32768 + 300, 0, 1'b0);
        video.send_spoke(32768 + 300, 0, 2, SPOKE_SAMPLES, 1'b1);
        last_spoke_end = $realtime;
      end
    join
    wait_captures(target, captured);
    if (captured)
      void'(compare_model(buffer_of(target - 1), "first frame after the core reset"));
    wait_idle();
    check_counts(1, 0);

    // drops for convert_enable low and for wrong framing
    note("spokes dropped by CONTROL and by framing");
    write_register(REG_CONTROL, 32'd2);
    send_spoke(5000, 0, 2, 1'b0);
    wait_idle();
    check_counts(1, 1);
    write_register(REG_CONTROL, 32'd3);
    video.send_spoke(5000, 0, 2, 1000);
    video.send_spoke(5000, 0, 2, 2049);
    wait_idle();
    check_counts(1, 3);

    // With video five times faster than the walk, the third and fourth spokes find both buffers busy.
    note("spokes that find both buffers busy");
    vid_period = 4.0;
    noise(12, 16);
    for (int i = 0; i < 4; i++)
      send_spoke(5000 + 1000 * i, 0, 0, 1'b0);
    vid_period = 20.0;
    wait_idle();
    check_counts(3, 5);
  endtask

  // run: all resets together, from a random state and across each crossing

  // Random settings and spokes, with every reset asserted in the middle of the last spoke
  task automatic random_traffic(int spokes);
    int beat;
    for (int i = 0; i < spokes; i++) begin
      write_register(REG_RANGE_STEP, {15'd0, 1'($urandom_range(1)), 16'(16'h1000 + $urandom_range(16'h6000))});
      write_register(REG_ORIGIN, {7'd0, 9'($urandom), 7'd0, 9'($urandom)});
      write_register(REG_INTENSITY, $urandom_range(40));
      commit();
      noise($urandom_range(40), $urandom);
      echo($urandom_range(1500), 1500 + $urandom_range(547), 16 + $urandom_range(200), 32);
      if (i < spokes - 1) begin
        send_spoke($urandom_range(65535), $urandom_range(65535), $urandom_range(20), 1'b0);
      end else begin
        beat = $urandom_range(HEADER_BEATS + SPOKE_SAMPLES - 1, 1);
        video.beats_accepted = 0;
        fork
          send_spoke($urandom_range(65535), $urandom_range(65535), 0, 1'b0);
          begin
            wait (video.beats_accepted >= beat);
            repeat ($urandom_range(7))
              @(posedge core_clk);
            #1;
            note($sformatf("all resets at beat %0d of a spoke", beat));
            video.abort = 1'b1;
            reset_now(4'b1111);
          end
        join
      end
    end
  endtask

  // After all resets together: the first ring access, spoke and frame that the specification allows
  task automatic after_resets_together(string label);
    bit captured;
    int target;
    core_reset_done();
    target = pixels.captures + 1;
    pixels.armed = 1;
    fork
      begin
        repeat (4)
          @(negedge ring_clk);
        expect_access(1'b0, REG_GAP, 32'd0, RING_STATUS_OK, 32'd1024, {label, ": first access"}, 1'b1);
      end
      begin
        repeat (4)
          @(posedge vid_clk);
        @(negedge vid_clk);
        noise(12, target);
        samples[0] = 8'd0;
        echo(1, 1023, 100 + target % 120, 40);
        for (int n = 0; n < SPOKE_SAMPLES; n++)
          video.samples[n] = samples[n];
        for (int n = 0; n < SPOKE_SAMPLES; n++)
          model.samples[n] = samples[n];
        model.spoke(32768 + 600 * target, 0, 1'b0);
        video.send_spoke(32768 + 600 * target, 0, 2, SPOKE_SAMPLES, 1'b1);
        last_spoke_end = $realtime;
      end
    join
    wait_captures(target, captured);
    if (captured)
      void'(compare_model(buffer_of(target - 1), {label, ": first frame"}));
    check_counts(1, 0);
  endtask

  task automatic run_resets_together();
    void'($urandom(seed));
    start_up();

    // Reset everything at a random moment of random traffic
    pixels.stall_percent = 20;
    note($sformatf("random traffic, seed %0d", seed));
    random_traffic(3);
    pixels.stall_percent = 0;
    after_resets_together("reset during random traffic");

    // Assert every reset in each core cycle of the ring request's crossing into the core
    for (int offset = 10; offset < 18; offset++) begin
      note($sformatf("all resets %0d core cycles after a ring request", offset));
      @(negedge ring_clk);
      fork
        ring.send_frame({RING_NODE, 1'b1, REG_GAP, RING_STATUS_REQUEST, 32'd300}, 1'b1);
        begin
          repeat (RING_FRAME_BYTES)
            @(posedge ring_clk);
          repeat (offset)
            @(posedge core_clk);
          #1;
          reset_now(4'b1111);
        end
      join
      after_resets_together($sformatf("request offset %0d", offset));
    end

    // Assert every reset in each ring cycle of the acknowledgement's way back
    for (int offset = 2; offset < 6; offset++) begin
      note($sformatf("all resets %0d ring cycles after a ring request", offset));
      @(negedge ring_clk);
      fork
        ring.send_frame({RING_NODE, 1'b1, REG_GAP, RING_STATUS_REQUEST, 32'd300}, 1'b1);
        begin
          repeat (RING_FRAME_BYTES + offset)
            @(posedge ring_clk);
          #1;
          reset_now(4'b1111);
        end
      join
      after_resets_together($sformatf("acknowledgement offset %0d", offset));
    end

    // Assert every reset in each core cycle of the spoke handover
    for (int offset = 0; offset < 8; offset++) begin
      note($sformatf("all resets %0d core cycles after a spoke's last beat", offset));
      noise(12, offset);
      video.beats_accepted = 0;
      fork
        send_spoke(1000 * offset, 0, 2, 1'b0);
        begin
          wait (video.beats_accepted >= HEADER_BEATS + SPOKE_SAMPLES);
          repeat (offset)
            @(posedge core_clk);
          #1;
          reset_now(4'b1111);
        end
      join
      after_resets_together($sformatf("handover offset %0d", offset));
    end
  endtask

  // clock gates and partition pins, watched only in the build under ppi_tb_probed

  bit probes_noted = 1'b0;

  function automatic bit probes_watched();
    if (!ppi_tb_probes::built && !probes_noted)
      note("clock gates and macro pins are not watched in this build, so their checks are left out");
    probes_noted = 1'b1;
    return ppi_tb_probes::built;
  endfunction

  function automatic bit gate_watched(string gate, string label);
    if (!probes_watched())
      return 1'b0;
    if (!ppi_tb_probes::gates.exists(gate)) begin
      fail($sformatf("%s: the design has no clock gate %s", label, gate));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Start the counts of gate stops and arrivals afresh for a run
  function automatic void clear_probe_counts();
    foreach (ppi_tb_probes::gates[gate]) begin
      ppi_tb_probes::gates[gate].stops = 0;
      ppi_tb_probes::gates[gate].longest = 0;
    end
    for (int bank = 0; bank < BANKS; bank++)
      for (int kind = 0; kind < 3; kind++) begin
        ppi_tb_probes::arrivals[bank][kind] = 0;
        ppi_tb_probes::first_arrivals[bank][kind] = 0;
      end
    foreach (ppi_tb_probes::shift_edges[name]) begin
      ppi_tb_probes::shift_edges[name] = 0;
      ppi_tb_probes::shift_enables[name] = 0;
    end
  endfunction

  function automatic longint gate_passed(string gate);
    if (!ppi_tb_probes::built || !ppi_tb_probes::gates.exists(gate))
      return 0;
    return ppi_tb_probes::gates[gate].passed;
  endfunction

  // Check that a gate has passed no edge for at least the given number of root edges
  function automatic void expect_gate_stopped(string gate, longint edges, string label);
    if (gate_watched(gate, label) && ppi_tb_probes::gates[gate].stopped < edges)
      fail($sformatf("%s: %s stopped for %0d root edges, expected at least %0d", label, gate,
                     ppi_tb_probes::gates[gate].stopped, edges));
  endfunction

  function automatic void expect_gate_opened(string gate, longint passed_before, string label);
    if (gate_watched(gate, label) && ppi_tb_probes::gates[gate].passed == passed_before)
      fail($sformatf("%s: %s passed no edge", label, gate));
  endfunction

  // Check that every partition has been without traffic and that its gate has stopped
  function automatic void expect_partitions_stopped(string label);
    if (!probes_watched())
      return;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (ppi_tb_probes::quiet_edges[bank] < 16)
        fail($sformatf("%s: partition %0d had traffic %0d root edges ago", label, bank,
                       ppi_tb_probes::quiet_edges[bank]));
      expect_gate_stopped($sformatf("u_bank%0d_gate", bank), 4, label);
    end
  endfunction

  // Check that each gate stopped at least once during the run
  function automatic void expect_gates_stopped_once(string label);
    string gates [6] = '{"u_bank0_gate", "u_bank1_gate", "u_bank2_gate", "u_bank3_gate", "u_readout_gate",
                         "u_convert_gate"};
    foreach (gates[i])
      if (gate_watched(gates[i], label)) begin
        if (ppi_tb_probes::gates[gates[i]].stops == 0)
          fail($sformatf("%s: %s never stopped", label, gates[i]));
        else
          note($sformatf("%s stopped %0d times, longest %0d root edges", gates[i], ppi_tb_probes::gates[gates[i]].stops,
                         ppi_tb_probes::gates[gates[i]].longest));
      end
  endfunction

  // Check that each kind of operation reached each partition in the first cycle after its clock had stopped
  function automatic void expect_wake_arrivals(string label);
    if (!probes_watched())
      return;
    for (int bank = 0; bank < BANKS; bank++)
      for (int kind = 0; kind < 3; kind++)
        if (ppi_tb_probes::first_arrivals[bank][kind] == 0)
          fail($sformatf("%s: no %s reached partition %0d in the first edge after its clock had stopped (%0d in all)",
                         label, ppi_tb_probes::KIND_NAMES[kind], bank, ppi_tb_probes::arrivals[bank][kind]));
        else
          note($sformatf("partition %0d: %0d of %0d %s operations came in the first edge after a stop", bank,
                         ppi_tb_probes::first_arrivals[bank][kind], ppi_tb_probes::arrivals[bank][kind],
                         ppi_tb_probes::KIND_NAMES[kind]));
  endfunction

  // Start counting the all-zero words written into the bank macros
  function automatic void count_zero_words();
    ppi_tb_probes::zero_writes.delete();
    ppi_tb_probes::count_zero_writes = 1'b1;
  endfunction

  // A clear writes zeros into each word of its memory rows exactly once, either as the zero write of a word that
  // the combining buffer does not hold or as the write-back of a held word that it zeroed, and into no other word.
  function automatic void expect_words_zeroed(string label, int first_row, int last_row);
    int wrong;
    int words;
    int bank;
    int row;
    int count;
    string key;
    ppi_tb_probes::count_zero_writes = 1'b0;
    if (!probes_watched())
      return;
    if (ppi_tb_probes::word_macros.size() != BANKS * BANK_MACROS) begin
      fail($sformatf("%s: %0d bank macros watched, expected %0d", label, ppi_tb_probes::word_macros.size(),
                     BANKS * BANK_MACROS));
      return;
    end
    wrong = 0;
    words = 0;
    foreach (ppi_tb_probes::word_macros[i]) begin
      bank = -1;
      for (int c = 0; c + 6 < ppi_tb_probes::word_macros[i].len(); c++)
        if (ppi_tb_probes::word_macros[i].substr(c, c + 5) == "u_bank") begin
          bank = int'(ppi_tb_probes::word_macros[i][c + 6]) - 48;
          break;
        end
      for (int address = 0; address < 1024; address++) begin
        row = 2 * (address >> 2) + bank / 2;
        key = $sformatf("%s %0d", ppi_tb_probes::word_macros[i], address);
        count = ppi_tb_probes::zero_writes.exists(key) ? ppi_tb_probes::zero_writes[key] : 0;
        words += count;
        if (count != int'(row >= first_row && row <= last_row)) begin
          wrong++;
          if (wrong <= 8)
            fail($sformatf("%s: partition %0d, %s, address %0d (memory row %0d) written with zeros %0d times", label,
                           bank, ppi_tb_probes::word_macros[i], address, row, count));
        end
      end
    end
    if (wrong != 0)
      fail($sformatf("%s: %0d words zeroed other than once in rows %0d to %0d and never elsewhere", label, wrong,
                     first_row, last_row));
    else
      note($sformatf("%s: %0d words zeroed, each once", label, words));
  endfunction

  // display pattern

  // Shorten the panel's lines and vertical blank to keep runs short. The pixel stream takes any pattern of pix_tready.
  localparam int PANEL_LINE_CLOCKS = 192;
  localparam int PANEL_LINES = 528;

  function automatic void display_pattern(int line_clocks = PANEL_LINE_CLOCKS, int lines = PANEL_LINES,
                                          int first_line = 0);
    pixels.ready_clocks = 128;
    pixels.active_lines = 512;
    pixels.frame_lines = lines;
    pixels.panel_clock = 0;
    pixels.panel_line = first_line;
    pixels.line_clocks = line_clocks;
  endfunction

  task automatic wait_vertical_blank(int lines);
    while (!(pixels.panel_line == pixels.active_lines + lines && pixels.panel_clock == 0))
      @(negedge pix_clk);
  endtask

  task automatic wait_horizontal_blank(int clocks);
    while (!(pixels.panel_line < pixels.active_lines && pixels.panel_clock == pixels.ready_clocks + clocks))
      @(negedge pix_clk);
  endtask

  // Time of the middle of the first vertical blank after a given time
  function automatic realtime next_blank_middle(realtime after);
    int line;
    realtime at;
    line = pixels.active_lines + (pixels.frame_lines - pixels.active_lines) / 2;
    at = $realtime + (((line - pixels.panel_line + pixels.frame_lines) % pixels.frame_lines) * pixels.line_clocks -
                      pixels.panel_clock) * pix_period;
    while (at < after)
      at += frame_time();
    return at;
  endfunction

  // Wait late into a horizontal blank, when the pixel FIFO has filled and the partitions have stopped
  task automatic wait_partitions_stopped(string label);
    wait_horizontal_blank(56);
    expect_partitions_stopped(label);
  endtask

  // Wait until the conversion clock has stopped after the last register write or spoke
  task automatic wait_standby(realtime quiet);
    if (last_activity + quiet > $realtime)
      #(last_activity + quiet - $realtime);
  endtask

  // Echoes in short bursts, so that each partition gets its updates in groups with idle gaps between
  function automatic void bursts(int level, int period, int length, int random_seed);
    noise(0, random_seed);
    for (int n = 0; n < SPOKE_SAMPLES; n++)
      if (n % period < length)
        samples[n] = 8'(level + (n * 7) % 16);
  endfunction

  function automatic void expect_from_model();
    for (int row = 0; row < 512; row++)
      for (int column = 0; column < 512; column++)
        expected[row][column] = model.screen_pixel(row, column);
  endfunction

  // run: standby entered and left under the display pattern

  task automatic run_standby_wake();
    // The conversion clock runs 2^17 core cycles (1.31 ms) past the last activity.
    localparam realtime QUIET = 1.4e6;
    realtime decay_period;
    realtime commit_time;
    realtime expiry;
    longint passed;
    int spokes;
    int drops;
    decay_period = 65536 * core_period;
    display_pattern();
    start_up();
    spokes = 0;
    drops = 0;

    // draw the image that standby holds
    note("first spokes");
    bursts(96, 48, 5, 1);
    send_spoke(10000, 0, 2);
    bursts(160, 40, 3, 2);
    send_spoke(42000, 0, 2);
    spokes += 2;
    wait_idle();

    // end standby with a spoke
    note($sformatf("waiting %0.0f us for the conversion clock to stop", QUIET / 1000.0));
    wait_standby(QUIET);
    expect_gate_stopped("u_convert_gate", 5000, "standby before a spoke");
    passed = gate_passed("u_convert_gate");
    note("spoke in standby");
    bursts(200, 64, 4, 3);
    send_spoke(23000, 0, 2);
    spokes++;
    wait_idle();
    expect_gate_opened("u_convert_gate", passed, "spoke in standby");
    check_counts(spokes, drops);

    // end standby with a register write
    wait_standby(QUIET);
    expect_gate_stopped("u_convert_gate", 5000, "standby before a register write");
    passed = gate_passed("u_convert_gate");
    note("register write in standby");
    write_register(REG_INTENSITY, 32'd48);
    expect_gate_opened("u_convert_gate", passed, "register write in standby");
    write_register(REG_OFFSET, {16'(-20 * 16), 16'(30 * 16)});

    // end standby with a commit, and draw with the committed set
    wait_standby(QUIET);
    expect_gate_stopped("u_convert_gate", 5000, "standby before a commit");
    passed = gate_passed("u_convert_gate");
    note("commit in standby");
    commit();
    expect_gate_opened("u_convert_gate", passed, "commit in standby");
    bursts(120, 32, 6, 4);
    send_spoke(52000, 0, 2);
    spokes++;
    wait_idle();

    // Let one decay sweep start in the middle of a vertical blank, when no partition is read, then stop the
    // timer before the second expiry. The COMMIT takes effect about 1.5 us after its request starts.
    note("decay interval expiring in standby");
    write_register(REG_DECAY, 32'h0002_0001);
    expiry = next_blank_middle($realtime + decay_period + 5000.0);
    #(expiry - decay_period - 1500.0 - $realtime);
    commit();
    commit_time = $realtime;
    #(expiry - 10000.0 - $realtime);
    expect_partitions_stopped("before the decay interval expires");
    #(10000.0 + 2 * 4096 * core_period);
    wait_idle();
    write_register(REG_DECAY, 32'd0);
    commit();
    if ($realtime > commit_time + 2 * decay_period - 10000.0)
      fail("the decay timer was stopped too late to rule out a second sweep");
    model.decay(2);
    check_frame("spokes drawn from standby after one decay sweep");

    // After the partitions stop: a spoke, a ring write, a COMMIT, a vid reset and a malformed spoke
    wait_partitions_stopped("before a spoke");
    note("spoke with the partitions stopped");
    bursts(140, 56, 4, 5);
    send_spoke(30000, 0, 2);
    spokes++;
    wait_idle();
    wait_partitions_stopped("before a ring write");
    note("ring write with the partitions stopped");
    write_register(REG_INTENSITY, 32'd24);
    wait_partitions_stopped("before a COMMIT");
    note("COMMIT with the partitions stopped");
    commit();
    wait_partitions_stopped("before a vid reset");
    note("vid reset with the partitions stopped");
    reset_domain(VID);
    model.reset_setup();
    wait_partitions_stopped("before a malformed spoke");
    note("malformed spoke with the partitions stopped");
    video.send_spoke(9000, 0, 2, 1000);
    drops++;
    wait_idle();
    check_counts(spokes, drops);

    // The next spoke takes the set committed above and is seeded after the vid reset.
    bursts(40, 24, 6, 6);
    send_spoke(60000, 0, 2);
    spokes++;
    wait_idle();
    check_counts(spokes, drops);
    check_frame("image after the traffic with the partitions stopped");

    // gates seen to stop, and operations seen to arrive just after a stop
    expect_gates_stopped_once("standby");
    expect_wake_arrivals("standby");
  endtask

  // run: each reset with the partitions stopped under the display pattern

  task automatic run_standby_resets();
    bit captured;
    int target;
    longint beats;
    display_pattern();
    start_up();

    // draw an image and let the partitions stop
    bursts(150, 40, 5, 11);
    send_spoke(7000, 0, 2);
    wait_idle();

    // core reset, then the full clear
    wait_vertical_blank(2);
    expect_partitions_stopped("before the core reset");
    note("core reset in a vertical blank");
    reset_domain(CORE);
    core_reset_done();
    repeat (4)
      @(negedge ring_clk);
    wait_idle();

    // vid reset with nothing held
    wait_partitions_stopped("before the vid reset");
    note("vid reset in a horizontal blank");
    reset_domain(VID);
    model.reset_setup();

    // ring reset, then a request at the first edge the specification allows
    wait_partitions_stopped("before the ring reset");
    note("ring reset in a horizontal blank");
    reset_domain(RING);
    repeat (4)
      @(negedge ring_clk);
    expect_access(1'b0, REG_GAP, 32'd0, RING_STATUS_OK, 32'd1024, "first access after the ring reset", 1'b1);
    check_settings("after the ring reset");

    // normal traffic
    note("spoke after the resets");
    bursts(180, 30, 6, 12);
    send_spoke(33000, 0, 2);
    wait_idle();
    check_counts(1, 0);

    // pix reset in a vertical blank, then a whole frame from the next beat offered
    wait_vertical_blank(4);
    expect_partitions_stopped("before the pix reset in a vertical blank");
    note("pix reset in a vertical blank");
    reset_domain(PIX);
    check_frame("first frame after the pix reset in a vertical blank");

    // pix reset in a horizontal blank
    wait_partitions_stopped("before the pix reset in a horizontal blank");
    note("pix reset in a horizontal blank");
    reset_domain(PIX);
    target = pixels.captures + 1;
    pixels.armed = 1;

    // Clear CONTROL.readout_enable while the core reads the last row of that frame, which must still end whole. The
    // write starts 32 beats before the row and takes effect within about 2 us, before the core reads the row's end.
    while (!(pixels.capturing && pixels.beat >= 511 * 128 - 32))
      @(negedge pix_clk);
    note("CONTROL.readout_enable cleared in the last row");
    write_register(REG_CONTROL, 32'd1);
    wait_captures(target, captured);
    if (captured)
      void'(compare_model(buffer_of(target - 1), "first frame after the pix reset in a horizontal blank"));

    // no further frame starts while the readout is disabled
    beats = pixels.beats;
    #(40 * PANEL_LINE_CLOCKS * pix_period);
    if (pixels.beats != beats || pix_tvalid)
      fail($sformatf("%0d beats taken after the readout was disabled at the end of its frame", pixels.beats - beats));
    note("readout enabled again");
    write_register(REG_CONTROL, 32'd3);
    while (pixels.beats == beats && $realtime - last_activity < frame_time())
      @(negedge pix_clk);
    if (pixels.beats == beats)
      fail("no frame starts after the readout is enabled again");
    wait_idle();
    check_counts(1, 0);
  endtask

  // run: vid reset while the walk of a spoke is stalled

  // Send spoke A whole and spoke B after it, and cut B with a vid reset of minimum length once STATUS has been
  // checked. Spoke C is then offered as the first beat after the reset.
  task automatic reset_between_spokes(int azimuth, logic [7:0] spoke_a [0:SPOKE_SAMPLES-1],
                                      logic [7:0] spoke_b [0:SPOKE_SAMPLES-1], logic [7:0] spoke_c [0:SPOKE_SAMPLES-1],
                                      int wait_cycles, logic [3:0] status_mask, logic [3:0] status_expected);
    logic [31:0] status;
    int sent;
    sent = video.spokes_sent;
    fork
      begin
        video.samples = spoke_a;
        video.send_spoke(azimuth, 0, 0);
        video.samples = spoke_b;
        video.send_spoke(azimuth + 32, 0, 0);
      end
      begin
        wait (video.spokes_sent == sent + 1);
        wait_core(wait_cycles);
        read_register(REG_STATUS, status);
        if ((status[3:0] & status_mask) != status_expected)
          fail($sformatf("STATUS %04b after spoke A, expected %04b under %04b", status[3:0], status_expected,
                         status_mask));
        note($sformatf("vid reset %0d beats into spoke B", video.beats_accepted));
        assert_reset(VID);
        video.abort = 1'b1;
        #(reset_length[VID]);
        release_reset(VID);
      end
    join
    video.samples = spoke_c;
    video.send_spoke(azimuth + 64, 0, 2, SPOKE_SAMPLES, 1'b1);
    last_spoke_end = $realtime;
    last_activity = $realtime;
  endtask

  task automatic run_video_reset_stalled();
    logic [7:0] spoke_a [0:SPOKE_SAMPLES-1];
    logic [7:0] spoke_b [0:SPOKE_SAMPLES-1];
    logic [7:0] spoke_c [0:SPOKE_SAMPLES-1];
    logic [31:0] converted;
    logic [31:0] dropped;
    logic [31:0] value;
    bit captured;
    int spokes;
    int drops;
    int warm_up;
    int azimuth;
    start_up();

    // The full clear for a new range step holds spoke A in buffer 0 before its walk, and the reset cuts spoke B.
    note("vid reset while a spoke waits for its full clear");
    write_register(REG_RANGE_STEP, 32'h0000_2000);
    commit();
    noise(0, 21);
    echo(100, 1500, 96, 16);
    spoke_a = samples;
    noise(8, 22);
    echo(0, 2047, 176, 16);
    spoke_b = samples;
    noise(0, 23);
    echo(60, 1900, 224, 32);
    spoke_c = samples;

    // predict A walked whole with C dropped, and A dropped with C converted
    model.save();
    samples = spoke_a;
    predict_spoke(16000, 0, standby_before_spoke());
    expect_from_model();
    model.restore();
    model.reset_setup();
    samples = spoke_c;
    predict_spoke(16000 + 64, 0, 0);

    reset_between_spokes(16000, spoke_a, spoke_b, spoke_c, 0, 4'b0011, 4'b0011);
    wait_idle();
    read_register(REG_SPOKE_COUNT, converted);
    read_register(REG_DROP_COUNT, dropped);
    model.frame_boundary();
    capture_frames(1, captured);

    // The specification leaves free whether the walker took A before its clear. A then shows whole or not at all,
    // and never with C's samples.
    if (converted == 32'd1 && dropped == 32'd1) begin
      note("spoke A dropped before its walk, spoke C converted");
      if (captured)
        void'(compare_model(buffer_of(pixels.captures - 1), "frame after the reset, spoke C alone"));
    end else if (converted == 32'd0 && dropped == 32'd2) begin
      note("spoke A walked, spoke C dropped for buffer 0");
      if (captured && compare_expected(buffer_of(pixels.captures - 1), "frame after the reset, spoke A alone") == 0)
        note("frame after the reset, spoke A alone: frame ok");
      model.restore();
      samples = spoke_a;
      predict_spoke(16000, 0, 1);
      model.reset_setup();
    end else begin
      fail($sformatf("SPOKE_COUNT %0d and DROP_COUNT %0d after the reset, expected 1 and 1, or 0 and 2", converted,
                     dropped));
    end
    spokes = converted;
    drops = dropped;

    // Near-range spokes with both lanes bring buffer 0 round again. A dropped spoke C took no buffer, so one spoke
    // fewer is needed then. A walk that has started stays ahead of the receiver's refill, and only a walk held
    // before its start, as above, can fall behind it.
    note("vid reset while a near-range spoke is walked from buffer 0");
    write_register(REG_RANGE_STEP, 32'h0000_FFFF);
    write_register(REG_OFFSET, {16'(255 * 16 + 8), 16'(-255 * 16 - 8)});
    write_register(REG_GAP, 32'd0);
    commit();
    warm_up = 2 + spokes;
    for (int i = 0; i < warm_up; i++) begin
      noise(0, 30 + i);
      echo(0, SPOKE_SAMPLES - 1, 32, 224);
      send_spoke(8192 - 112 + 32 * i, 0, 2);
    end
    spokes += warm_up;
    azimuth = 8192 - 112 + 32 * warm_up;
    wait_idle();
    check_counts(spokes, drops);
    read_register(REG_SPOKE_CYCLES, value);
    note($sformatf("last near-range spoke sent updates for %0d cycles", value[15:0]));

    // Spoke A runs to its end on its own samples, and C, offered while A still reads buffer 0, is dropped whole.
    noise(0, 33);
    echo(0, SPOKE_SAMPLES - 1, 48, 16);
    spoke_a = samples;
    noise(0, 34);
    echo(0, SPOKE_SAMPLES - 1, 224, 16);
    spoke_c = samples;
    samples = spoke_a;
    predict_spoke(azimuth, 0, 0);
    model.reset_setup();
    reset_between_spokes(azimuth, spoke_a, spoke_b, spoke_c, 800, 4'b0001, 4'b0001);
    drops += 2;
    wait_idle();
    check_counts(spokes, drops);
    check_frame("frame after the reset in the walk, spoke A whole");

    // With buffer 0 released, the next spokes go to buffers 0 and 1 again.
    note("spokes after the walk has released buffer 0");
    noise(0, 35);
    echo(0, SPOKE_SAMPLES - 1, 144, 16);
    send_spoke(azimuth + 96, 0, 2);
    noise(0, 36);
    echo(0, SPOKE_SAMPLES - 1, 96, 16);
    send_spoke(azimuth + 128, 0, 2);
    spokes += 2;
    wait_idle();
    check_counts(spokes, drops);
    check_frame("frame with the spokes after the reset");
  endtask

  // run: no macro access in shift mode, and normal operation after every reset

  task automatic start_scan_clock();
    scan_running = 1'b1;
    fork
      while (scan_running || scan_clk) begin
        #(scan_period / 2.0);
        scan_clk = ~scan_clk;
      end
    join_none
  endtask

  function automatic void expect_macros_idle_in_shift(string label);
    int ports;
    int errors_before;
    if (!probes_watched())
      return;
    ports = 0;
    errors_before = errors;
    foreach (ppi_tb_probes::shift_edges[name]) begin
      ports++;
      if (ppi_tb_probes::shift_edges[name] == 0)
        fail($sformatf("%s: %s saw no clock edge in shift", label, name));
      else if (ppi_tb_probes::shift_enables[name] != 0)
        fail($sformatf("%s: %s chip enable high at %0d of %0d scan_clk edges", label, name,
                       ppi_tb_probes::shift_enables[name], ppi_tb_probes::shift_edges[name]));
    end
    if (ports != BANKS * BANK_MACROS + 4)
      fail($sformatf("%s: %0d macro ports watched, expected %0d", label, ports, BANKS * BANK_MACROS + 4));
    else if (errors == errors_before)
      note($sformatf("%s: no chip enable high at a scan_clk edge on %0d macro ports", label, ports));
  endfunction

  task automatic run_shift_macros();
    localparam int SHIFT_CYCLES = 600;
    int sent;
    start_up();

    // an image, then a walk, video and frames when shift starts
    bursts(130, 36, 5, 41);
    send_spoke(3000, 0, 2, 1'b0);
    noise(12, 42);
    echo(1, SPOKE_SAMPLES - 1, 150, 60);
    sent = video.spokes_sent;
    fork
      begin
        send_spoke(20000, 0, 0, 1'b0);
        send_spoke(21000, 0, 2, 1'b0);
      end
      begin
        wait (video.spokes_sent == sent + 1);
        wait_core(300);
        note($sformatf("shift for %0d scan_clk cycles", SHIFT_CYCLES));
        pixels.quiet = 1'b1;
        ring.quiet = 1'b1;

        // Turn the design's assertions off for the shift. In a gate-level partition the scan chains drive
        // its credit outputs, which the top's wake checks would count as protocol errors.
        $assertoff;
        test_mode = 1'b1;
        scan_en = 1'b1;
        start_scan_clock();
        repeat (8)
          @(negedge scan_clk);
        video.abort = 1'b1;
      end
    join
    repeat (SHIFT_CYCLES) begin
      @(negedge scan_clk);
      scan_in = TOP_SCAN_CHAINS'($urandom);
    end
    scan_en = 1'b0;
    @(negedge scan_clk);
    test_mode = 1'b0;
    scan_running = 1'b0;
    wait (!scan_clk);
    scan_in = '0;
    expect_macros_idle_in_shift("shift");

    // Assert every reset after the scan test, so that the full clear restores a blank image.
    note("every reset after shift");
    fork
      reset_now(4'b1111);
      begin
        #1;
        pixels.quiet = 1'b0;
        ring.quiet = 1'b0;
      end
    join
    core_reset_done();
    $asserton;
    repeat (4)
      @(negedge ring_clk);
    wait_idle();
    check_settings("after the scan test");
    check_counts(0, 0);
    expect_register(REG_SPOKE_CYCLES, 32'd0);
    check_frame("first frame after the scan test");

    // normal operation
    bursts(170, 44, 6, 43);
    send_spoke(45000, 0, 2);
    wait_idle();
    check_counts(1, 0);
    check_frame("spoke after the scan test");
  endtask

  // run: a display clocked faster than the readout writes

  // The core side writes at most a beat a core cycle, so with pix_clk at 137 MHz the pixel FIFO runs empty at every
  // pointer value and wraps about 2,000 times a frame.
  localparam realtime FAST_DISPLAY_RATIO = 0.73;
  localparam int FAST_DISPLAY_STALLS = 20;

  task automatic run_fast_display();
    bit captured;
    int target;
    longint frames_before;
    realtime first_start;
    realtime frame_period;
    start_up();

    // draw echoes on four bearings, so that every row and column holds pixels
    for (int i = 0; i < 4; i++) begin
      noise(12, 60 + i);
      samples[0] = 8'd0;
      echo(1, SPOKE_SAMPLES - 1, 40 + 24 * i, 200);
      send_spoke(3000 + 16384 * i, 0, 2);
    end
    wait_idle();

    // time the frame in progress, which started after the full clear with pix_tready held high
    model.frame_boundary();
    target = pixels.captures + 1;
    pixels.armed = 1;
    first_start = pixels.last_frame_time;
    frames_before = pixels.frames;
    while (pixels.frames == frames_before)
      @(posedge pix_clk);
    frame_period = pixels.last_frame_time - first_start;

    // capture the next frame, its lower half with random stalls that fill the FIFO between bursts
    note($sformatf("pix_clk %0.3f ns, pix_tready low in %0d%% of cycles from row 256", pix_period,
                   FAST_DISPLAY_STALLS));
    wait_row(256);
    pixels.stall_percent = FAST_DISPLAY_STALLS;
    wait_captures(target, captured);
    pixels.stall_percent = 0;
    if (captured)
      void'(compare_model(buffer_of(target - 1), "frame at the fast pixel clock"));

    // The readout keeps a 65 MHz display fed without a pause, so no frame may take longer than that display would.
    note($sformatf("frame with pix_tready held high took %0.1f us, %0.3f ns a beat", frame_period / 1000.0,
                   frame_period / FRAME_BEATS));
    if (frame_period > (FRAME_BEATS + 1) * PANEL_PIX_PERIOD)
      fail($sformatf("frame took %0.1f us, longer than %0d beats at %0.3f ns", frame_period / 1000.0, FRAME_BEATS,
                     PANEL_PIX_PERIOD));
    check_counts(4, 0);
  endtask

  // run: clears of words that the combining buffers hold

  // Light screen rows 401 down to 384 of one column, from a spoke origin a quarter pixel inside row 401
  task automatic draw_rows(int column, int samples_per_row, int random_seed);
    write_register(REG_OFFSET, {16'((401 - 256) * 16 + 12), 16'((column - 256) * 16 + 8)});
    commit();
    noise(0, random_seed);
    for (int n = 0; n < 18 * samples_per_row; n++)
      samples[n] = 8'(40 + 11 * (n / samples_per_row));
    send_spoke(0, 0, 2);
  endtask

  // Columns 300 and 301 share word column 9, so rows 401 to 384 give each partition nine words, v = 200 down to
  // 192, missed in that order. The ninth lands in entry 8 and in macro 1, (9 + 192) mod 4.
  task automatic run_clear_held_words();
    bit captured;
    start_up();

    // stop the readout, so that the recenter applies at once
    write_register(REG_CONTROL, 32'd1);

    // fill each partition's buffer with nine open words
    note("nine words held in every partition at 1 pixel a sample");
    write_register(REG_RANGE_STEP, 32'h0000_FFFF);
    draw_rows(301, 1, 70);
    draw_rows(300, 1, 71);
    wait_idle();

    // Halve the range step: the full clear before the next spoke meets every held word.
    note("full clear with the words still held");
    write_register(REG_RANGE_STEP, 32'h0000_8000);
    count_zero_words();
    draw_rows(303, 2, 72);
    draw_rows(302, 2, 73);
    wait_idle();
    expect_words_zeroed("full clear", 0, 511);

    // move the origin 119 rows up, so that the band clear takes rows 393 to 511 and the held words of rows 393 to 401
    note("band clear of rows 393 to 511 with the words held");
    count_zero_words();
    write_register(REG_ORIGIN, {16'd393, 16'd0});
    commit();
    wait_idle();
    model.frame_boundary();
    expect_words_zeroed("band clear", 393, 511);

    // rows 384 to 392 of columns 302 and 303 stay, at screen rows 503 to 511
    capture_on_demand(captured);
    if (captured)
      void'(compare_model(buffer_of(pixels.captures - 1), "frame after both clears"));
    check_counts(4, 0);
  endtask

  // run: frames streaming beside near-range spokes

  // The diagonal fan of exhaust, drawn while the readout streams at a beat a core cycle. Fills of words drawn by
  // the earlier spokes then meet readout reads on every macro port.
  task automatic run_frames_beside_fills();
    localparam int SPOKES = 8;
    int target;
    int exact_row;
    target = pixels.captures + 1;
    pixels.armed = 1;
    start_up();

    // draw the fan while the first frame after the clear is read
    write_register(REG_RANGE_STEP, 32'h0000_FFFF);
    write_register(REG_OFFSET, {16'(255 * 16 + 8), 16'(-255 * 16 - 8)});
    write_register(REG_GAP, 32'd0);
    commit();
    model.save();
    note($sformatf("%0d diagonal spokes from beat %0d of the frame", SPOKES, pixels.beat));
    for (int i = 0; i < SPOKES; i++) begin
      noise(0, 80 + i);
      echo(0, SPOKE_SAMPLES - 1, 32, 224);
      send_spoke(8192 - 112 + 32 * i, 0, 2);
    end
    wait_idle();
    exact_row = pixels.beat / 128 + 2;
    check_counts(SPOKES, 0);

    // Beats read beside the fills show each pixel between its value before and after the spokes. Only the rows up
    // to the end of the spokes are compared, and the rest of the frame runs out uncaptured.
    if (!pixels.capturing || pixels.captures != target - 1) begin
      fail("the frame read beside the fills ended before the spokes");
      return;
    end
    wait_row(exact_row);
    void'(compare_after(pixels.buffer, exact_row, "rows read beside the fills", exact_row));
    pixels.drop_capture();
  endtask

  // run: a decay sweep beside a stream of updates to one word

  // Light one pixel with a spoke whose first sample alone passes the threshold
  task automatic draw_pixel(int column, int row, int level);
    write_register(REG_OFFSET, {16'((row - 256) * 16 + 8), 16'((column - 256) * 16 + 8)});
    commit();
    noise(0, column + row);
    samples[0] = 8'(level);
    send_spoke(0, 0, 2);
  endtask

  // A word that waits for the write-back slot lets no other word take it more than twice. Pixel (0, 0) lies in
  // the word at tag 0 of partition 0, which a decay sweep reaches first. It is drawn and then pushed out of the
  // combining buffer by nine other words, and a one-pixel spoke streams updates beside the sweep. A frame
  // started on demand reads row 0 a few microseconds after the sweep, long after the decayed word is due at its
  // macro, while the stream still runs.
  // The branches of the decay run's fork are module-level tasks with module-level values, since Verilator's
  // -O1 netlist build with tracing stops with an internal error on them inside the run's task.
  realtime decay_stream_wait;
  realtime decay_frame_wait;
  realtime decay_frame_from;

  task decay_stream_branch();
    #(decay_stream_wait);
    send_spoke(0, 0, 2);
  endtask

  task decay_frame_branch();
    #(decay_frame_wait);
    pixels.armed = 1;
    decay_frame_from = $realtime;
    write_register(REG_CONTROL, 32'd3);
    while (!pixels.capturing)
      @(posedge pix_clk);
    write_register(REG_CONTROL, 32'd1);
  endtask

  task automatic run_decay_beside_stream();
    localparam realtime WRITE_BACK_DUE = 1000.0;
    realtime sweep_from;
    realtime sweep_to;
    realtime stream_start;
    int mismatches;
    start_up();
    write_register(REG_CONTROL, 32'd1);

    // draw pixel (0, 0), nine words of row 400 and the stream's word, all in partition 0
    note("pixel (0, 0), nine pixels of row 400 and pixel (200, 300) drawn in turn at range step 0");
    write_register(REG_RANGE_STEP, 32'd0);
    draw_pixel(0, 0, 144);

    // The interval starts at the commit, which the bench knows only to within the ring access that carries it.
    write_register(REG_DECAY, 32'h0001_0001);
    sweep_from = $realtime + 65536 * core_period;
    commit();
    sweep_to = $realtime + 65536 * core_period;
    note($sformatf("decay sweep due from %0.3f to %0.3f us", sweep_from / 1000.0, sweep_to / 1000.0));
    for (int i = 0; i < 9; i++)
      draw_pixel(40 + 32 * i, 400, 64);
    draw_pixel(200, 300, 96);
    wait_idle();
    check_counts(11, 0);

    // stream on (200, 300) from about 2 us before the sweep, and start a frame 2 us after it
    stream_start = (sweep_from + sweep_to) / 2.0 - 2000.0 - (HEADER_BEATS + SPOKE_SAMPLES) * vid_period;
    if (stream_start < $realtime) begin
      fail("the pixels took too long to leave time for the stream before the decay sweep");
      return;
    end
    noise(0, 6);
    echo(0, SPOKE_SAMPLES - 1, 48);
    decay_stream_wait = stream_start - $realtime;
    decay_frame_wait = sweep_to + 2000.0 - $realtime;
    fork
      decay_stream_branch();
      decay_frame_branch();
    join
    if (decay_frame_from < sweep_to + WRITE_BACK_DUE)
      fail("the frame was started too near the decay sweep to judge row 0");
    model.decay(1);

    // Compare the first two rows, then leave the frame to run out uncaptured.
    wait_row(2);
    mismatches = 0;
    for (int row = 0; row < 2; row++)
      for (int column = 0; column < 512; column++)
        if (pixels.frame[pixels.buffer][row][column] !== model.screen_pixel(row, column)) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("row read beside the stream: screen pixel (%0d, %0d) is %0d, expected %0d", column, row,
                           pixels.frame[pixels.buffer][row][column], model.screen_pixel(row, column)));
        end
    if (mismatches == 0)
      note("rows 0 and 1 read beside the stream show the decay sweep");
    pixels.drop_capture();

    // stop the timer before its second expiry
    write_register(REG_DECAY, 32'd0);
    commit();
    wait_idle();
    check_counts(12, 0);
  endtask

  // run selection

  // Frames dominate these runs, so pix_clk runs at the readout's full core-side rate of a beat a core cycle.
  function automatic bit fast_pixels(string name);
    return name == "cases" || name == "resets_together" || name == "commit_in_setup" || name == "clear_after_queue" ||
           name == "video_reset_stalled" || name == "clear_held_words" || name == "frames_beside_fills" ||
           name == "decay_beside_stream";
  endfunction

  function automatic realtime pixel_period(string name);
    if (name == "fast_display")
      return core_period * FAST_DISPLAY_RATIO;
    return fast_pixels(name) ? core_period : PANEL_PIX_PERIOD;
  endfunction

  task automatic run_one(string name);
    test_name = name;
    pix_period = pixel_period(name);
    pixels.pause_limit = pix_period < core_period ? int'($ceil(PAUSE_LIMIT * core_period / pix_period)) : PAUSE_LIMIT;
    pixels.line_clocks = 0;
    pixels.stall_percent = 0;
    clear_probe_counts();
    note($sformatf("core_clk %0.3f ns, vid_clk %0.3f ns, pix_clk %0.3f ns, ring_clk %0.3f ns", core_period,
                   vid_period, pix_period, ring_period));
    case (name)
      "workload": run_workload();
      "standby": run_standby();
      "cases": run_cases();
      "resets_alone": run_resets_alone();
      "resets_together": run_resets_together();
      "reset_toggle_order": run_reset_toggle_order();
      "macro_after_reset": run_macro_after_reset();
      "recenter_midframe": run_recenter_midframe();
      "commit_in_setup": run_commit_in_setup();
      "clear_after_queue": run_clear_after_queue();
      "exhaust": run_exhaust();
      "standby_wake": run_standby_wake();
      "standby_resets": run_standby_resets();
      "video_reset_stalled": run_video_reset_stalled();
      "shift_macros": run_shift_macros();
      "fast_display": run_fast_display();
      "clear_held_words": run_clear_held_words();
      "frames_beside_fills": run_frames_beside_fills();
      "decay_beside_stream": run_decay_beside_stream();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test= takes one run or several separated by commas, which then follow each other in one simulation
  initial begin
    string names [$];
    int start;
    if (!$value$plusargs("test=%s", run_names)) begin
      run_names = "none";
      test_name = "none";
      fail("no +test= given");
      finish_run();
    end
    start = 0;
    for (int i = 0; i <= run_names.len(); i++)
      if (i == run_names.len() || run_names[i] == ",") begin
        names.push_back(run_names.substr(start, i - 1));
        start = i + 1;
      end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("set=%d", case_set));
    watchdog_ns = 0.0;
    foreach (names[i])
      watchdog_ns += watchdog_for(names[i]);
    pixels.pause_limit = PAUSE_LIMIT;
    void'($value$plusargs("period_ns=%f", core_period));
    test_name = names[0];
    pix_period = pixel_period(names[0]);

    // first reset at 1 ns, so every reset sees an edge
    #1;
    foreach (names[i])
      run_one(names[i]);
    finish_run();
  end

endmodule
