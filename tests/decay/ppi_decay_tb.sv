// Decay testbench of the scan converter

// Observations from inside the design, filled only in the probed build
package ppi_decay_probes;
  bit built = 1'b0;

  // clock gates by instance below the design: edges passed, and root edges since the last one passed
  longint passed [string];
  longint stopped [string];

  // edges at each partition's clock pin
  longint bank_edges [4] = '{0, 0, 0, 0};

  // errors that the probes report themselves
  int errors = 0;
endpackage

module ppi_decay_tb;
  import ppi_pkg::*;

  // domains, in the order of reset_length[]
  localparam int CORE = 0;
  localparam int VID = 1;
  localparam int PIX = 2;
  localparam int RING = 3;
  realtime reset_length [0:3] = '{800.0, 160.0, 123.1, 800.0};

  localparam int TIMER_UNIT = 65536;
  localparam int KEEP_ALIVE = 131072;
  localparam int STANDBY_CYCLES = 65536;
  localparam int FRAME_BEATS = 65536;
  localparam logic [3:0] STATUS_IDLE = 4'b0100;
  localparam realtime PANEL_PIX_PERIOD = 15.384;

  // clocks
  realtime core_period = 10.0;
  realtime vid_period = 20.0;
  realtime pix_period = PANEL_PIX_PERIOD;
  realtime ring_period = 100.0;
  realtime scan_period = 40.0;
  logic core_clk = 1'b0;
  logic vid_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #(core_period / 2.0) core_clk = ~core_clk;
  always #(vid_period / 2.0) vid_clk = ~vid_clk;
  always #(pix_period / 2.0) pix_clk = ~pix_clk;
  always #(ring_period / 2.0) ring_clk = ~ring_clk;
  always #(scan_period / 2.0) scan_clk = ~scan_clk;

  // resets start inactive and fall at the first start-up, so that every reset sees an edge
  logic core_rst_n = 1'b1;
  logic vid_rst_n = 1'b1;
  logic pix_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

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
  string run_names = "none";
  string test_name = "none";
  realtime watchdog_ns = 0.0;
  logic [7:0] samples [0:SPOKE_SAMPLES-1];
  realtime last_spoke_end = -1.0e9;
  realtime last_activity = 0.0;

  // expected range of each memory pixel where the order of an update and a decay is free, [y][x]
  logic [3:0] low_map [0:511][0:511];
  logic [3:0] high_map [0:511][0:511];

  // reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("error: %0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f us] %s: %s", $realtime / 1000.0, test_name, text);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + video.errors + ring.errors + pixels.errors + ppi_decay_probes::errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s with %0d errors", run_names, total);
    $finish;
  endtask

  // Simulated time that each run may take, at least half as much again as it needs
  function automatic realtime watchdog_for(string name);
    case (name)
      "decay_standby": return 12.0e6;
      "decay_interval_change": return 11.0e6;
      "decay_core_reset": return 7.0e6;
      "decay_beside_traffic": return 6.0e6;
      "standby_decay": return 42.0e6;
      "recenter_standby": return 12.0e6;
      "decay_waiting_commit": return 9.0e6;
      default: return 1.0e6;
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

  // Release a reset at a falling edge of its clock, so that the next rising edge is the first out of reset
  task automatic release_reset(int domain);
    case (domain)
      CORE: @(negedge core_clk);
      VID: @(negedge vid_clk);
      PIX: @(negedge pix_clk);
      default: @(negedge ring_clk);
    endcase
    set_reset(domain, 1'b1);
  endtask

  // Assert the resets in mask 1 ns after a core edge and release each after its minimum length
  task automatic reset_now(logic [3:0] mask);
    @(posedge core_clk);
    #1;
    for (int domain = 0; domain < 4; domain++)
      if (mask[domain])
        set_reset(domain, 1'b0);
    fork
      if (mask[CORE]) begin #(reset_length[CORE]); release_reset(CORE); end
      if (mask[VID]) begin #(reset_length[VID]); release_reset(VID); end
      if (mask[PIX]) begin #(reset_length[PIX]); release_reset(PIX); end
      if (mask[RING]) begin #(reset_length[RING]); release_reset(RING); end
    join
    if (mask[CORE]) begin
      model.reset_core();
      last_spoke_end = -1.0e9;
    end
    repeat (4)
      @(negedge ring_clk);
  endtask

  task automatic start_up();
    note("reset of every domain");
    reset_now(4'b1111);
    wait_idle();
  endtask

  // register ring

  // The STATUS watch shares the ring, and the master keeps one request outstanding. The watch lets every
  // waiting access go first.
  bit ring_held = 1'b0;
  int ring_waiting = 0;

  task automatic ring_access(bit write, logic [6:0] register, logic [31:0] data, output logic [7:0] status,
                             output logic [31:0] value, output realtime from, output realtime to);
    ring_waiting++;
    while (ring_held)
      @(negedge ring_clk);
    ring_held = 1'b1;
    ring_waiting--;
    from = $realtime;
    ring.access(write, register, data, status, value);
    to = $realtime;
    ring_held = 1'b0;
  endtask

  task automatic read_register(logic [6:0] register, output logic [31:0] value);
    logic [7:0] status;
    realtime from;
    realtime to;
    ring_access(1'b0, register, 32'd0, status, value, from, to);
    if (status !== RING_STATUS_OK)
      fail($sformatf("read of register %02h: status %02h", register, status));
  endtask

  task automatic expect_register(logic [6:0] register, logic [31:0] value, string label);
    logic [31:0] seen;
    read_register(register, seen);
    if (seen !== value)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", label, register, seen, value));
  endtask

  // Write a register, tell the predictor and check the value returned, with the times that bound the access
  task automatic write_register(logic [6:0] register, logic [31:0] data, output realtime from, output realtime to);
    logic [7:0] status;
    logic [31:0] value;
    longint predicted;
    model.write_register(register, data);
    predicted = model.read_register(register);
    ring_access(1'b1, register, data, status, value, from, to);
    last_activity = to;
    if (status !== RING_STATUS_OK)
      fail($sformatf("write of register %02h: status %02h", register, status));
    else if (predicted >= 0 && value !== predicted[31:0])
      fail($sformatf("write of register %02h returns %08h, expected %08h", register, value, predicted[31:0]));
  endtask

  task automatic set_register(logic [6:0] register, logic [31:0] data);
    realtime from;
    realtime to;
    write_register(register, data, from, to);
  endtask

  // The commit takes effect between the two ends of its access.
  task automatic commit(output realtime from, output realtime to);
    write_register(REG_COMMIT, 32'd1, from, to);
  endtask

  function automatic logic [31:0] decay_value(int step, int interval);
    return {12'd0, 4'(step), 16'(interval)};
  endfunction

  // Poll STATUS until the converter and every sweep are idle
  task automatic wait_idle(realtime timeout = 2.0e6);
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

  task automatic wait_until(realtime at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  function automatic realtime interval_ns(int count);
    return count * TIMER_UNIT * core_period;
  endfunction

  // spokes

  function automatic void noise(int below, int random_seed);
    int unsigned state;
    state = random_seed;
    for (int n = 0; n < SPOKE_SAMPLES; n++) begin
      state = state * 1103515245 + 12345;
      samples[n] = below > 0 ? 8'((state >> 16) % below) : 8'd0;
    end
  endfunction

  function automatic void echo(int first, int last, int level, int ripple);
    for (int n = first; n <= last; n++)
      samples[n] = 8'(level + (n * 37) % ripple);
  endfunction

  // Tell whether the walker will have been idle long enough to seed the next spoke: 0 no, 1 yes, 2 too near
  function automatic int standby_before_spoke();
    realtime idle;
    idle = $realtime - last_spoke_end;
    if (idle > STANDBY_CYCLES * core_period + 60000.0)
      return 1;
    if (idle > STANDBY_CYCLES * core_period - 80000.0)
      return 2;
    return 0;
  endfunction

  function automatic void predict_spoke(int azimuth, int standby);
    for (int n = 0; n < SPOKE_SAMPLES; n++)
      model.samples[n] = samples[n];
    model.spoke(azimuth, 0, standby);
    if (model.standby_guessed)
      fail($sformatf("spoke at azimuth %0d follows an idle time too near standby to predict its seed", azimuth));
  endfunction

  task automatic send_spoke(int azimuth, bit predict = 1'b1);
    for (int n = 0; n < SPOKE_SAMPLES; n++)
      video.samples[n] = samples[n];
    if (predict)
      predict_spoke(azimuth, standby_before_spoke());
    video.send_spoke(azimuth, 0, 2);
    last_spoke_end = $realtime;
    last_activity = $realtime;
  endtask

  // Draw three spokes out to 220 pixels from the centre, with values 1 to 15, and check that every partition
  // holds lit pixels and the first screen rows stay dark.
  // The pixel FIFO takes the first words of a frame before the vertical blank ends, so a sweep in that blank
  // would make the first beats of the next frame show the old values.
  task automatic draw_image(int random_seed);
    int lit [4];
    int azimuths [3];
    azimuths = '{5000 + 97 * random_seed, 23000 + 61 * random_seed, 47000 + 31 * random_seed};
    for (int i = 0; i < 3; i++) begin
      noise(12, 3 * random_seed + i);
      echo(60 + 8 * i, 880 - 20 * i, 16, 240);
      send_spoke(azimuths[i]);
    end
    wait_idle();
    lit = '{0, 0, 0, 0};
    for (int y = 0; y < 512; y++)
      for (int x = 0; x < 512; x++)
        if (model.image[y][x] != 4'd0)
          lit[2 * (y % 2) + x % 2]++;
    for (int bank = 0; bank < BANKS; bank++)
      if (lit[bank] < 100)
        fail($sformatf("image has %0d lit pixels in partition %0d", lit[bank], bank));
    for (int row = 0; row < 8; row++)
      for (int column = 0; column < 512; column++)
        if (model.screen_pixel(row, column) != 4'd0)
          fail($sformatf("image reaches screen row %0d", row));
    note($sformatf("image drawn, lit pixels by partition %0d %0d %0d %0d", lit[0], lit[1], lit[2], lit[3]));
  endtask

  // frames

  function automatic realtime frame_time();
    if (pixels.line_clocks > 0)
      return pixels.line_clocks * pixels.frame_lines * pix_period;
    return FRAME_BEATS * pix_period;
  endfunction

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

  // Capture the next frame that starts
  task automatic capture_next(output bit captured);
    int target;
    target = pixels.captures + 1;
    pixels.armed = 1;
    wait_captures(target, captured);
  endtask

  // With the readout stopped, start one frame, capture it, and let the readout stop after it
  task automatic capture_on_demand(output bit captured);
    int target;
    target = pixels.captures + 1;
    pixels.armed = 1;
    set_register(REG_CONTROL, 32'd3);
    while (!pixels.capturing && pixels.captures < target)
      @(posedge pix_clk);
    set_register(REG_CONTROL, 32'd1);
    wait_captures(target, captured);
  endtask

  function automatic int last_buffer();
    return (pixels.captures - 1) % 2;
  endfunction

  // Compare the last captured frame with the predictor, counting lit pixels by partition
  function automatic void compare_model(string label);
    int mismatches;
    int lit [4];
    logic [3:0] seen;
    logic [3:0] want;
    mismatches = 0;
    lit = '{0, 0, 0, 0};
    for (int row = 0; row < 512; row++)
      for (int column = 0; column < 512; column++) begin
        seen = pixels.frame[last_buffer()][row][column];
        want = model.screen_pixel(row, column);
        if (want != 4'd0)
          lit[2 * ((model.origin_y + row) % 2) + (model.origin_x + column) % 2]++;
        if (seen !== want) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: screen pixel (%0d, %0d) is %0d, expected %0d", label, column, row, seen, want));
        end
      end
    if (mismatches != 0)
      fail($sformatf("%s: %0d pixels differ", label, mismatches));
    else
      note($sformatf("%s: frame ok, lit pixels by partition %0d %0d %0d %0d", label, lit[0], lit[1], lit[2],
                     lit[3]));
  endfunction

  // Compare the last captured frame with the expected ranges and take it as the predictor's image
  function automatic void compare_bounds(string label);
    int mismatches;
    int loose;
    int x;
    int y;
    logic [3:0] seen;
    mismatches = 0;
    loose = 0;
    for (int row = 0; row < 512; row++)
      for (int column = 0; column < 512; column++) begin
        y = (model.origin_y + row) & 511;
        x = (model.origin_x + column) & 511;
        seen = pixels.frame[last_buffer()][row][column];
        if (low_map[y][x] != high_map[y][x])
          loose++;
        if (seen === 4'bx || seen < low_map[y][x] || seen > high_map[y][x]) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: screen pixel (%0d, %0d) is %0d, expected %0d to %0d", label, column, row, seen,
                           low_map[y][x], high_map[y][x]));
        end
        model.image[y][x] = seen;
      end
    if (mismatches != 0)
      fail($sformatf("%s: %0d pixels out of range", label, mismatches));
    else
      note($sformatf("%s: frame ok, %0d pixels with a range of values", label, loose));
  endfunction

  function automatic logic [3:0] decayed(logic [3:0] value, int step);
    return int'(value) > step ? 4'(int'(value) - step) : 4'd0;
  endfunction

  function automatic void bounds_decay(int step);
    for (int y = 0; y < 512; y++)
      for (int x = 0; x < 512; x++) begin
        low_map[y][x] = decayed(low_map[y][x], step);
        high_map[y][x] = decayed(high_map[y][x], step);
      end
  endfunction

  // panel timing

  function automatic void display_pattern(int line_clocks, int lines, int first_line);
    pixels.ready_clocks = 128;
    pixels.active_lines = 512;
    pixels.frame_lines = lines;
    pixels.panel_clock = 0;
    pixels.panel_line = first_line;
    pixels.line_clocks = line_clocks;
  endfunction

  // Time at which a panel line next starts, at or after a given time
  function automatic realtime line_start(int line, realtime after);
    realtime at;
    at = $realtime + (((line - pixels.panel_line + pixels.frame_lines) % pixels.frame_lines) * pixels.line_clocks -
                      pixels.panel_clock) * pix_period;
    while (at < after)
      at += frame_time();
    return at;
  endfunction

  task automatic wait_line(int line);
    while (!(pixels.panel_line == line && pixels.panel_clock == 0))
      @(negedge pix_clk);
  endtask

  // STATUS watch

  // Every poll is kept with the two ends of its access. A sweep shows as STATUS 0000, with some partition not
  // idle and no walk, clear or recenter.
  realtime poll_from [$];
  realtime poll_to [$];
  logic [3:0] poll_status [$];
  bit watching = 1'b0;
  bit watch_running = 1'b0;

  task watch_status();
    logic [7:0] status;
    logic [31:0] value;
    realtime from;
    realtime to;
    watch_running = 1'b1;
    while (watching) begin
      while (ring_waiting > 0 || ring_held)
        @(negedge ring_clk);
      ring_access(1'b0, REG_STATUS, 32'd0, status, value, from, to);
      if (status !== RING_STATUS_OK)
        fail($sformatf("STATUS poll: status %02h", status));
      poll_from.push_back(from);
      poll_to.push_back(to);
      poll_status.push_back(value[3:0]);
    end
    watch_running = 1'b0;
  endtask

  task automatic start_watch();
    while (watch_running)
      @(negedge ring_clk);
    watching = 1'b1;
    fork
      watch_status();
    join_none
  endtask

  task automatic stop_watch();
    watching = 1'b0;
    while (watch_running)
      @(negedge ring_clk);
  endtask

  // Runs of polls whose status matches value under mask. A run starts between start_low and start_high and ends
  // between end_low and end_high. Runs of sweeps closer than 10 us are one, and a run whose polls span less
  // than min_ns (the tail of a walk's write-backs) is left out.
  typedef struct {
    realtime start_low;
    realtime start_high;
    realtime end_low;
    realtime end_high;
  } poll_run;

  poll_run runs [$];

  function automatic void find_runs(logic [3:0] mask, logic [3:0] value, realtime min_ns);
    poll_run run;
    bit in_run;
    runs.delete();
    in_run = 1'b0;
    for (int i = 0; i < poll_status.size(); i++) begin
      if ((poll_status[i] & mask) == value) begin
        if (!in_run && runs.size() > 0 && poll_from[i] - runs[runs.size() - 1].end_high < 10000.0) begin
          run = runs.pop_back();
        end else if (!in_run) begin
          run.start_low = i > 0 ? poll_from[i - 1] : poll_from[i];
          run.start_high = poll_to[i];
        end
        run.end_low = poll_from[i];
        run.end_high = 1.0e12;
        in_run = 1'b1;
      end else if (in_run) begin
        run.end_high = poll_to[i];
        runs.push_back(run);
        in_run = 1'b0;
      end
    end
    if (in_run)
      runs.push_back(run);
    for (int i = runs.size() - 1; i >= 0; i--)
      if (runs[i].end_low - runs[i].start_high < min_ns)
        runs.delete(i);
  endfunction

  // expiry windows that must each start exactly one sweep
  realtime due_from [$];
  realtime due_to [$];

  function automatic void expect_sweep(realtime from, realtime to, string label);
    due_from.push_back(from);
    due_to.push_back(to);
    note($sformatf("%s: sweep due from %0.3f to %0.3f us", label, from / 1000.0, to / 1000.0));
  endfunction

  // Match the sweeps that STATUS showed against the expiry windows, and start afresh
  // A sweep starts one cycle after its expiry, and STATUS shows the partitions busy a few cycles later.
  function automatic void check_sweeps(string label, logic [3:0] mask = 4'b1111);
    bit used [$];
    int found;
    find_runs(mask, 4'b0000, 15000.0);
    foreach (runs[i])
      used.push_back(1'b0);
    foreach (due_from[d]) begin
      found = 0;
      foreach (runs[i])
        if (runs[i].start_high >= due_from[d] - 200.0 && runs[i].start_low <= due_to[d] + 2000.0) begin
          found++;
          used[i] = 1'b1;
          note($sformatf("%s: sweep started between %0.3f and %0.3f us, ended between %0.3f and %0.3f us", label,
                         runs[i].start_low / 1000.0, runs[i].start_high / 1000.0, runs[i].end_low / 1000.0,
                         runs[i].end_high / 1000.0));
        end
      if (found != 1)
        fail($sformatf("%s: %0d sweeps seen for the expiry due from %0.3f to %0.3f us, expected 1", label, found,
                       due_from[d] / 1000.0, due_to[d] / 1000.0));
    end
    foreach (runs[i])
      if (!used[i])
        fail($sformatf("%s: sweep seen from %0.3f to %0.3f us, where no expiry is due", label,
                       runs[i].start_high / 1000.0, runs[i].end_low / 1000.0));
    note($sformatf("%s: %0d STATUS polls, %0d sweeps seen, %0d due", label, poll_status.size(), runs.size(),
                   due_from.size()));
    due_from.delete();
    due_to.delete();
    poll_from.delete();
    poll_to.delete();
    poll_status.delete();
  endfunction

  // Check from the polls that one STATUS bit stayed high over the whole of a window
  function automatic void expect_busy_over(int bit_index, realtime from, realtime to, string label);
    logic [3:0] mask;
    mask = 4'(1 << bit_index);
    find_runs(mask, mask, 0.0);
    foreach (runs[i])
      if (runs[i].start_high <= from && runs[i].end_low >= to) begin
        note($sformatf("%s: STATUS bit %0d high from %0.3f to %0.3f us", label, bit_index,
                       runs[i].start_high / 1000.0, runs[i].end_low / 1000.0));
        return;
      end
    fail($sformatf("%s: STATUS bit %0d not seen high over the whole of %0.3f to %0.3f us", label, bit_index,
                   from / 1000.0, to / 1000.0));
  endfunction

  // inside checks, run only in the probed build

  string gates [5] = '{"u_convert_gate", "u_bank0_gate", "u_bank1_gate", "u_bank2_gate", "u_bank3_gate"};
  longint passed_mark [5];
  longint bank_mark [4];
  bit probes_noted = 1'b0;

  function automatic bit probed();
    if (!ppi_decay_probes::built && !probes_noted)
      note("this build does not watch the clock gates, so the inside checks are left out");
    probes_noted = 1'b1;
    if (!ppi_decay_probes::built)
      return 1'b0;
    foreach (gates[i])
      if (!ppi_decay_probes::passed.exists(gates[i])) begin
        fail($sformatf("the design has no clock gate %s", gates[i]));
        return 1'b0;
      end
    return 1'b1;
  endfunction

  // Note the edges that the gates and the partition clock pins have passed so far
  function automatic void mark_gates();
    if (!probed())
      return;
    foreach (gates[i])
      passed_mark[i] = ppi_decay_probes::passed[gates[i]];
    for (int bank = 0; bank < BANKS; bank++)
      bank_mark[bank] = ppi_decay_probes::bank_edges[bank];
  endfunction

  // Check that a gate has passed no edge for at least a number of root edges
  function automatic void expect_closed(int gate, realtime since, string label);
    longint edges;
    if (!probed())
      return;
    edges = longint'(($realtime - since) / core_period) - 2;
    if (ppi_decay_probes::stopped[gates[gate]] < edges)
      fail($sformatf("%s: %s passed an edge %0d root edges ago, expected none since %0.3f us (%0d edges)", label,
                     gates[gate], ppi_decay_probes::stopped[gates[gate]], since / 1000.0, edges));
  endfunction

  function automatic void expect_all_closed(realtime convert_since, realtime banks_since, string label);
    expect_closed(0, convert_since, label);
    for (int bank = 0; bank < BANKS; bank++)
      expect_closed(1 + bank, banks_since, label);
  endfunction

  // Check that every gate has passed at least a sweep's worth of edges since the mark
  function automatic void expect_all_opened(string label);
    longint edges;
    if (!probed())
      return;
    foreach (gates[i]) begin
      edges = ppi_decay_probes::passed[gates[i]] - passed_mark[i];
      if (edges < 4096)
        fail($sformatf("%s: %s passed %0d edges, fewer than the 4,096 words of a sweep", label, gates[i], edges));
    end
    note($sformatf("%s: %s passed %0d edges, %s %0d", label, gates[0], ppi_decay_probes::passed[gates[0]] -
                   passed_mark[0], gates[1], ppi_decay_probes::passed[gates[1]] - passed_mark[1]));
  endfunction

  function automatic void expect_partitions_quiet(string label);
    if (!probed())
      return;
    for (int bank = 0; bank < BANKS; bank++)
      if (ppi_decay_probes::bank_edges[bank] != bank_mark[bank])
        fail($sformatf("%s: partition %0d clock pin saw %0d edges", label, bank,
                       ppi_decay_probes::bank_edges[bank] - bank_mark[bank]));
  endfunction

  // run: decay_standby

  // The panel frame of 213 x 600 clocks at 65 MHz is 4.8 ns short of three timer intervals, so that every
  // expiry falls in the middle of a vertical blank of 288 us in which nothing is read.
  localparam int STANDBY_LINE_CLOCKS = 213;
  localparam int STANDBY_LINES = 600;
  localparam int STANDBY_MIDDLE = 556;

  // Watch one expiry in standby from outside and, in the probed build, from inside
  task automatic standby_expiry(realtime from, realtime to, realtime convert_since, string label);
    realtime blank_start;
    realtime expiry;
    expiry = (from + to) / 2.0;
    blank_start = expiry - (STANDBY_MIDDLE - 512) * STANDBY_LINE_CLOCKS * pix_period;

    // gates closed in the blank before the expiry
    wait_until(blank_start + 30000.0);
    mark_gates();
    wait_until(from - 25000.0);
    expect_all_closed(convert_since, blank_start + 30000.0, {label, ", before the expiry"});
    expect_partitions_quiet({label, ", blank before the expiry"});
    mark_gates();

    // the sweep, seen at STATUS
    wait_until(from - 20000.0);
    start_watch();
    expect_sweep(from, to, label);
    wait_until(to + 110000.0);
    stop_watch();
    check_sweeps(label);

    // gates open for the sweep and closed again once it has ended
    wait_until(to + 125000.0);
    expect_all_opened({label, ", sweep"});
    expect_all_closed(to + 100000.0, to + 100000.0, {label, ", after the sweep"});
  endtask

  task automatic run_decay_standby();
    localparam int STEP = 2;
    localparam int INTERVAL = 3;
    realtime expiry;
    realtime from;
    realtime to;
    bit captured;

    // Start 40 lines before line 0, so that the first frame after the full clear starts on panel line 0.
    display_pattern(STANDBY_LINE_CLOCKS, STANDBY_LINES, STANDBY_LINES - 40);
    if (interval_ns(INTERVAL) - frame_time() > 10.0 || interval_ns(INTERVAL) < frame_time())
      fail($sformatf("panel frame of %0.1f ns does not match %0d intervals", frame_time(), INTERVAL));
    start_up();
    draw_image(1);

    // commit so that the expiry falls in the middle of the next vertical blank but one
    expiry = line_start(STANDBY_MIDDLE, $realtime + interval_ns(INTERVAL) + 20000.0);
    wait_until(expiry - interval_ns(INTERVAL) - 5000.0);
    set_register(REG_DECAY, decay_value(STEP, INTERVAL));
    wait_until(expiry - interval_ns(INTERVAL) - 1500.0);
    commit(from, to);
    note($sformatf("DECAY committed at interval %0d, step %0d", INTERVAL, STEP));

    // the frame before the first expiry
    capture_next(captured);
    if (captured)
      compare_model("frame before the first expiry");

    // first expiry, then the frame after it
    standby_expiry(from + interval_ns(INTERVAL), to + interval_ns(INTERVAL),
                   to + KEEP_ALIVE * core_period + 10000.0, "first expiry in standby");
    model.decay(STEP);
    capture_next(captured);
    if (captured)
      compare_model("frame after the first sweep");

    // second expiry, with nothing between the sweeps that wakes the conversion clock
    standby_expiry(from + interval_ns(2 * INTERVAL), to + interval_ns(2 * INTERVAL),
                   to + interval_ns(INTERVAL) + 100000.0, "second expiry in standby");
    model.decay(STEP);
    capture_next(captured);
    if (captured)
      compare_model("frame after the second sweep");

    // stop the timer
    set_register(REG_DECAY, 32'd0);
    commit(from, to);
    wait_idle();
  endtask

  // run: decay_interval_change

  task automatic run_decay_interval_change();
    realtime from;
    realtime to;
    realtime new_from;
    realtime new_to;
    bit captured;
    start_up();
    set_register(REG_CONTROL, 32'd1);
    draw_image(2);
    start_watch();

    // interval 3, then interval 2 committed in standby
    note("interval 3 committed");
    set_register(REG_DECAY, decay_value(1, 3));
    commit(from, to);
    note($sformatf("interval 3 would expire from %0.3f to %0.3f us", (from + interval_ns(3)) / 1000.0,
                   (to + interval_ns(3)) / 1000.0));
    set_register(REG_DECAY, decay_value(1, 2));
    wait_until(last_activity + KEEP_ALIVE * core_period + 90000.0);
    expect_closed(0, last_activity + KEEP_ALIVE * core_period + 10000.0, "before the commit of interval 2");
    note("interval 2 committed in standby");
    commit(new_from, new_to);
    expect_sweep(new_from + interval_ns(2), new_to + interval_ns(2), "first expiry of interval 2");
    expect_sweep(new_from + interval_ns(4), new_to + interval_ns(4), "second expiry of interval 2");

    // The same interval with step 2, committed in standby after the first sweep, must not restart the timer,
    // and the second sweep takes the new step.
    set_register(REG_DECAY, decay_value(2, 2));
    wait_until(new_to + interval_ns(2) + 240000.0);
    expect_closed(0, new_to + interval_ns(2) + 140000.0, "before the commit of the same interval");
    note("interval 2 committed again, with step 2");
    commit(from, to);
    note($sformatf("a restart would expire from %0.3f to %0.3f us", (from + interval_ns(2)) / 1000.0,
                   (to + interval_ns(2)) / 1000.0));

    // interval 0 stops the timer
    wait_until(new_to + interval_ns(4) + 300000.0);
    note("interval 0 committed");
    set_register(REG_DECAY, 32'd0);
    commit(from, to);
    wait_until(new_to + interval_ns(6) + 200000.0);
    stop_watch();
    check_sweeps("interval changes");

    // one sweep of step 1 and one of step 2
    model.decay(1);
    model.decay(2);
    capture_on_demand(captured);
    if (captured)
      compare_model("frame after the interval changes");
  endtask

  // run: decay_core_reset

  task automatic core_reset(string label);
    stop_watch();
    note(label);
    reset_now(4'b0001);
    start_watch();
  endtask

  // Check the registers that a core reset returns, and stop the readout again
  task automatic after_core_reset(string label);
    expect_register(REG_DECAY, 32'd0, label);
    expect_register(REG_CONTROL, 32'd3, label);
    expect_register(REG_ORIGIN, 32'd0, label);
    expect_register(REG_SPOKE_COUNT, 32'd0, label);
    set_register(REG_CONTROL, 32'd1);
    wait_idle();
  endtask

  task automatic run_decay_core_reset();
    realtime from;
    realtime to;
    realtime recenter_from;
    realtime recenter_to;
    realtime due;
    bit captured;
    start_up();
    set_register(REG_CONTROL, 32'd1);
    draw_image(3);
    start_watch();

    // core reset while the timer counts
    set_register(REG_DECAY, decay_value(1, 1));
    commit(from, to);
    note($sformatf("interval 1 committed, its expiry would come from %0.3f to %0.3f us",
                   (from + interval_ns(1)) / 1000.0, (to + interval_ns(1)) / 1000.0));
    wait_until(to + interval_ns(1) / 2.0);
    core_reset("core reset while the timer counts");
    after_core_reset("after the core reset while the timer counts");

    // A commit of interval 1 before the old expiry starts the timer afresh, since the reset set the interval
    // to 0. Without that, the same interval would not restart it.
    draw_image(4);
    wait_until(to + interval_ns(1) * 0.75);
    set_register(REG_DECAY, decay_value(1, 1));
    commit(from, to);
    expect_sweep(from + interval_ns(1), to + interval_ns(1), "interval 1 after the core reset");
    due = to + interval_ns(2);

    // Move the origin by 255 on both axes just before the next expiry, so that it waits for the band clear,
    // and reset the core while it waits.
    set_register(REG_ORIGIN, {7'd0, 9'd255, 7'd0, 9'd255});
    wait_until(from + interval_ns(2) - 9000.0);
    commit(recenter_from, recenter_to);
    model.frame_boundary();
    wait_until(due + 3000.0);
    stop_watch();
    expect_busy_over(1, from + interval_ns(2), due, "band clear over the second expiry");
    check_sweeps("before the core reset with a sweep due");
    wait_until(due + 4000.0);
    core_reset("core reset with a sweep due");
    after_core_reset("after the core reset with a sweep due");

    // a fresh commit after the reset
    draw_image(5);
    set_register(REG_DECAY, decay_value(2, 1));
    commit(from, to);
    expect_sweep(from + interval_ns(1), to + interval_ns(1), "interval 1 committed after the second core reset");
    wait_until(to + interval_ns(1) + 150000.0);
    set_register(REG_DECAY, 32'd0);
    commit(from, to);
    stop_watch();
    check_sweeps("after the core resets");
    model.decay(2);
    capture_on_demand(captured);
    if (captured)
      compare_model("frame after the core resets");
  endtask

  // run: decay_beside_traffic

  // Draw a spoke whose walk spans an expiry, with the range of each pixel that the update and decay orders give
  logic [3:0] update_map [0:511][0:511];

  task automatic spoke_beside_sweep(int azimuth, int step, realtime expiry_from, realtime expiry_to);
    int standby;
    noise(12, 77);
    echo(40, 900, 16, 240);
    standby = standby_before_spoke();

    // the spoke's own values, then the image with them
    model.save();
    model.clear_image();
    predict_spoke(azimuth, standby);
    update_map = model.image;
    model.restore();
    predict_spoke(azimuth, standby);
    for (int y = 0; y < 512; y++)
      for (int x = 0; x < 512; x++) begin
        low_map[y][x] = decayed(model.image[y][x], step);
        high_map[y][x] = decayed(model.saved_image[y][x], step) > update_map[y][x] ?
                         decayed(model.saved_image[y][x], step) : update_map[y][x];
      end

    // The walk starts about 0.5 us after the last beat and takes 20.5 us; the expiry comes 8 us into it.
    wait_until((expiry_from + expiry_to) / 2.0 - 8500.0 - (HEADER_BEATS + SPOKE_SAMPLES) * vid_period);
    send_spoke(azimuth, 1'b0);
  endtask

  task automatic run_decay_beside_traffic();
    localparam int STEP = 1;
    realtime from;
    realtime to;
    realtime band_from;
    realtime band_to;
    bit captured;
    start_up();
    set_register(REG_CONTROL, 32'd1);
    draw_image(6);
    low_map = model.image;
    high_map = model.image;

    // Commit 160 us after the last spoke, so that the next spoke comes well past the standby seed limit.
    wait_until(last_spoke_end + 160000.0);
    set_register(REG_DECAY, decay_value(STEP, 1));
    commit(from, to);
    start_watch();

    // expiry during a walk
    note("spoke walked across the first expiry");
    spoke_beside_sweep(5000 + 97 * 6 + 24, STEP, from + interval_ns(1), to + interval_ns(1));
    wait_until(to + interval_ns(1) + 150000.0);
    expect_busy_over(0, from + interval_ns(1), to + interval_ns(1), "walk over the first expiry");

    // Move the origin by 200 columns and 60 rows, so that the band clear of 7 word columns and 30 local rows
    // spans the second expiry.
    note("recenter across the second expiry");
    set_register(REG_ORIGIN, {7'd0, 9'd60, 7'd0, 9'd200});
    wait_until(from + interval_ns(2) - 7000.0);
    commit(band_from, band_to);
    model.frame_boundary();
    for (int y = 0; y < 512; y++)
      for (int x = 0; x < 512; x++)
        if (x < 200 || y < 60) begin
          low_map[y][x] = 4'd0;
          high_map[y][x] = 4'd0;
        end
    bounds_decay(STEP);
    wait_until(to + interval_ns(2) + 150000.0);
    stop_watch();
    expect_busy_over(1, from + interval_ns(2), to + interval_ns(2), "band clear over the second expiry");

    // The sweep after the clear starts when the clear has ended, and both partitions' traffic has ended.
    find_runs(4'b1111, 4'b0000, 15000.0);
    if (runs.size() != 2)
      fail($sformatf("%0d sweeps seen beside the traffic, expected 2", runs.size()));
    set_register(REG_DECAY, 32'd0);
    commit(from, to);
    wait_idle();
    capture_on_demand(captured);
    if (captured)
      compare_bounds("frame after the sweeps beside the walk and the band clear");
  endtask

  // run: recenter_standby

  // Frames here last longer than the conversion gate's keep-alive, with pix_clk at the core rate and long panel
  // lines. Each panel frame has 528 lines, and the line length is set at line 0 of each frame, so that only the
  // frames in which a recenter waits are long.
  localparam int RECENTER_LINES = 528;
  localparam int FIRST_LINE_CLOCKS = 300;
  localparam int WAIT_LINE_CLOCKS = 300;
  localparam int QUIET_LINE_CLOCKS = 270;
  localparam int DECAY_LINE_CLOCKS = 440;
  localparam int LAST_LINE_CLOCKS = 140;

  // The pixel FIFO runs ahead of the panel, so the readout may end its frame before the last panel lines. A
  // band clear before panel line 496 (16 window rows ahead) counts as early.
  localparam int LATEST_LINES = 496;

  // Set the line length of the next panel frame at its line 0, and check that a frame of the stream starts there
  task automatic next_frame(int line_clocks, output realtime start);
    longint frames;
    frames = pixels.frames;
    wait_line(0);
    pixels.line_clocks = line_clocks;
    start = $realtime;
    repeat (4)
      @(posedge pix_clk);
    if (pixels.frames != frames + 1)
      fail($sformatf("%0d frames started by panel line 0 at %0.3f us, expected 1", pixels.frames - frames,
                     start / 1000.0));
  endtask

  function automatic int lit_pixels();
    int count;
    count = 0;
    for (int y = 0; y < 512; y++)
      for (int x = 0; x < 512; x++)
        if (model.image[y][x] != 4'd0)
          count++;
    return count;
  endfunction

  // Apply the pending origin in the predictor and check that its band holds lit pixels and leaves some
  function automatic void apply_band(string label);
    int lit_then;
    int lit_now;
    lit_then = lit_pixels();
    model.frame_boundary();
    lit_now = lit_pixels();
    if (lit_then - lit_now < 50 || lit_now < 50)
      fail($sformatf("%s: band clears %0d of %0d lit pixels, too few to judge", label, lit_then - lit_now, lit_then));
    else
      note($sformatf("%s: band clears %0d of %0d lit pixels", label, lit_then - lit_now, lit_then));
  endfunction

  // The conversion gate must still pass edges, in the probed build only
  function automatic void expect_open(int gate, string label);
    if (!probed())
      return;
    if (ppi_decay_probes::stopped[gates[gate]] > 2)
      fail($sformatf("%s: %s has passed no edge for %0d root edges", label, gates[gate],
                     ppi_decay_probes::stopped[gates[gate]]));
    else
      note($sformatf("%s: %s open", label, gates[gate]));
  endfunction

  // Check the polls from a recenter commit to the start of the next frame. STATUS bit 3 stays high and no band
  // clear shows until the last lines of the frame, the clear shows at bit 1, and bit 3 has fallen for good
  // before the next frame starts.
  function automatic void check_recenter_polls(realtime committed, realtime last_lines, realtime next_start,
                                               string label);
    int clear_polls;
    int polls;
    realtime fell;
    clear_polls = 0;
    polls = 0;
    fell = -1.0;
    foreach (poll_status[i]) begin
      if (poll_from[i] < committed || poll_to[i] > next_start)
        continue;
      polls++;
      if (poll_status[i][1]) begin
        clear_polls++;
        if (poll_to[i] < last_lines)
          fail($sformatf("%s: band clear shows at %0.3f us, before the frame's last lines at %0.3f us", label,
                         poll_to[i] / 1000.0, last_lines / 1000.0));
      end
      if (!poll_status[i][3]) begin
        if (fell < 0.0)
          fell = poll_from[i];
        if (poll_to[i] < last_lines)
          fail($sformatf("%s: STATUS bit 3 low at %0.3f us, before the frame's last lines", label,
                         poll_to[i] / 1000.0));
      end else if (fell >= 0.0) begin
        fail($sformatf("%s: STATUS bit 3 high again at %0.3f us", label, poll_to[i] / 1000.0));
      end
    end
    if (clear_polls == 0)
      fail($sformatf("%s: no poll of %0d shows the band clear", label, polls));
    if (fell < 0.0)
      fail($sformatf("%s: STATUS bit 3 still high when the next frame starts at %0.3f us", label,
                     next_start / 1000.0));
    else
      note($sformatf("%s: %0d polls, band clear in %0d, bit 3 low from %0.3f us, next frame at %0.3f us", label,
                     polls, clear_polls, fell / 1000.0, next_start / 1000.0));
  endfunction

  task automatic run_recenter_standby();
    localparam int STEP = 1;
    localparam int INTERVAL = 3;
    realtime frame_start;
    realtime next_start;
    realtime from;
    realtime to;
    bit captured;
    int target;

    // The panel starts at its vertical blank, so that the first frame after the full clear starts on line 0.
    display_pattern(FIRST_LINE_CLOCKS, RECENTER_LINES, 512);
    start_up();
    draw_image(8);
    set_register(REG_ORIGIN, {7'd0, 9'd60, 7'd0, 9'd200});

    // recenter committed in standby at the start of a frame
    next_frame(WAIT_LINE_CLOCKS, frame_start);
    if ($realtime < last_activity + KEEP_ALIVE * core_period + 20000.0)
      fail("the first recenter is not committed in standby");
    note("origin (200, 60) committed in standby");
    commit(from, to);
    start_watch();
    target = pixels.captures + 1;
    pixels.armed = 1;
    if (frame_start + LATEST_LINES * WAIT_LINE_CLOCKS * pix_period < to + KEEP_ALIVE * core_period + 80000.0)
      fail("the frame does not outlast the keep-alive");

    // The recenter keeps the conversion clock running after the keep-alive has run out.
    wait_until(to + KEEP_ALIVE * core_period + 50000.0);
    expect_open(0, "recenter waiting past the keep-alive");

    // the next frame, with the new origin
    next_frame(QUIET_LINE_CLOCKS, next_start);
    stop_watch();
    check_recenter_polls(to, frame_start + LATEST_LINES * WAIT_LINE_CLOCKS * pix_period, next_start,
                         "recenter in standby");
    check_sweeps("recenter in standby", 4'b0111);

    // shadow set of the second recenter: origin (300, 160) and decay at interval 3
    set_register(REG_DECAY, decay_value(STEP, INTERVAL));
    set_register(REG_ORIGIN, {7'd0, 9'd160, 7'd0, 9'd300});
    wait_captures(target, captured);
    apply_band("first recenter");
    if (captured)
      compare_model("frame after the recenter in standby");

    // Commit the second recenter in standby with decay. Its first expiry falls 1.97 ms later, after the
    // keep-alive has run out and before the frame's last lines.
    next_frame(DECAY_LINE_CLOCKS, frame_start);
    if ($realtime < last_activity + KEEP_ALIVE * core_period + 20000.0 ||
        $realtime < next_start + KEEP_ALIVE * core_period + 20000.0)
      fail("the second recenter is not committed in standby");
    note("origin (300, 160) and interval 3 committed in standby");
    commit(from, to);
    start_watch();
    expect_sweep(from + interval_ns(INTERVAL), to + interval_ns(INTERVAL), "expiry while the recenter waits");
    target = pixels.captures + 1;
    pixels.armed = 1;
    if (frame_start + LATEST_LINES * DECAY_LINE_CLOCKS * pix_period < to + interval_ns(INTERVAL) + 120000.0)
      fail("the frame does not outlast the expiry and its sweep");
    wait_until(to + KEEP_ALIVE * core_period + 50000.0);
    expect_open(0, "recenter with decay waiting past the keep-alive");

    // The sweep runs while the recenter waits, and the band clear follows at the frame's end.
    next_frame(LAST_LINE_CLOCKS, next_start);
    stop_watch();
    check_recenter_polls(to, frame_start + LATEST_LINES * DECAY_LINE_CLOCKS * pix_period, next_start,
                         "recenter in standby with decay");
    check_sweeps("recenter in standby with decay", 4'b0111);

    // stop the timer before its second expiry
    set_register(REG_DECAY, 32'd0);
    commit(from, to);
    model.decay(STEP);
    wait_captures(target, captured);
    apply_band("second recenter");
    if (captured)
      compare_model("frame after the recenter with decay");
    wait_idle();
  endtask

  // run: decay_waiting_commit

  // The first recenter moves the origin by 200 columns and 60 rows. In each partition its band clear sends
  // CLEAR_NIBBLES for 7 word columns of 256 rows and CLEAR_WORDS for 30 local rows of 4 addresses, one
  // operation a cycle at most, so it lasts at least 19.12 us from its commit. The second moves it by 255 on
  // both axes from column 200, which touches 9 word columns and 128 local rows, at least 28.16 us.
  localparam int NARROW_OPERATIONS = 7 * 256 + 30 * 4;
  localparam int WIDE_OPERATIONS = 9 * 256 + 128 * 4;

  // Commit a recenter with the readout stopped just before an expiry, so that the expiry waits behind the band
  // clear, and commit a new interval while it waits. The margins are checked from the access times: the clear
  // starts within a few cycles of the recenter's access, 1.5 us ahead of the earliest expiry at least, and the
  // commit of the new interval ends 3 us before the earliest end of the clear at least.
  task automatic commit_behind_clear(logic [31:0] origin, int operations, realtime delay, int step, int interval,
                                     realtime expiry_from, realtime expiry_to, output realtime recenter_to,
                                     output realtime from, output realtime to);
    realtime recenter_from;
    realtime status_from;
    realtime status_to;
    logic [7:0] status;
    logic [31:0] value;
    set_register(REG_ORIGIN, origin);
    wait_until(expiry_from - 5000.0);
    if (pixels.beat != 0 || $realtime - pixels.last_frame_time < frame_time() + 10000.0)
      fail("the readout has not stopped before the recenter");
    commit(recenter_from, recenter_to);
    set_register(REG_DECAY, decay_value(step, interval));
    wait_until(expiry_to + delay);
    commit(from, to);
    if (expiry_from < recenter_to + 1500.0)
      fail($sformatf("recenter ends %0.3f us before the earliest expiry, under 1.5 us",
                     (expiry_from - recenter_to) / 1000.0));
    if (to > recenter_from + operations * core_period - 3000.0)
      fail($sformatf("commit of interval %0d ends %0.3f us after the recenter began, too near the clear's end",
                     interval, (to - recenter_from) / 1000.0));
    note($sformatf("recenter from %0.3f us, expiry from %0.3f to %0.3f us, interval %0d committed by %0.3f us",
                   recenter_from / 1000.0, expiry_from / 1000.0, expiry_to / 1000.0, interval, to / 1000.0));

    // the clear still runs
    ring_access(1'b0, REG_STATUS, 32'd0, status, value, status_from, status_to);
    if (status !== RING_STATUS_OK || value[3] !== 1'b1 || value[1] !== 1'b1 || value[0] !== 1'b0)
      fail($sformatf("STATUS %04b after the commit of interval %0d, expected the recenter and its clear",
                     value[3:0], interval));
  endtask

  // The sweep of the waiting expiry starts after the last poll that shows the clear
  function automatic void expect_sweep_after_clear(string label);
    realtime clear_seen;
    clear_seen = -1.0;
    foreach (poll_status[i])
      if (poll_status[i][1])
        clear_seen = poll_from[i];
    find_runs(4'b1111, 4'b0000, 15000.0);
    if (runs.size() == 0)
      fail($sformatf("%s: no sweep after the clear", label));
    else if (clear_seen >= 0.0 && runs[0].start_low < clear_seen)
      fail($sformatf("%s: sweep seen from %0.3f us, while the clear showed at %0.3f us", label,
                     runs[0].start_high / 1000.0, clear_seen / 1000.0));
    else
      note($sformatf("%s: clear last seen at %0.3f us, sweep from %0.3f us", label, clear_seen / 1000.0,
                     runs[0].start_high / 1000.0));
  endfunction

  // Draw two spokes, east and west-south-west of the centre, whatever the origin
  task automatic draw_spokes(int random_seed);
    int azimuths [2];
    azimuths = '{16384, 43690};
    for (int i = 0; i < 2; i++) begin
      noise(12, 5 * random_seed + i);
      echo(60, 880, 16, 240);
      send_spoke(azimuths[i]);
    end
    wait_idle();
  endtask

  task automatic run_decay_waiting_commit();
    localparam int STEP = 2;
    realtime from;
    realtime to;
    realtime recenter_to;
    realtime new_from;
    realtime new_to;
    bit captured;
    start_up();
    set_register(REG_CONTROL, 32'd1);
    draw_image(9);

    // interval 0 committed while the expiry waits behind a band clear
    note("interval 1 committed");
    set_register(REG_DECAY, decay_value(STEP, 1));
    commit(from, to);
    commit_behind_clear({7'd0, 9'd60, 7'd0, 9'd200}, NARROW_OPERATIONS, 500.0, STEP, 0, from + interval_ns(1),
                        to + interval_ns(1), recenter_to, new_from, new_to);
    start_watch();
    expect_sweep(from + interval_ns(1), recenter_to + 60000.0, "expiry waiting behind the clear, interval 0");

    // no sweep where interval 1 would expire again, from the old start or from the commit
    wait_until(new_to + interval_ns(1) + 100000.0);
    stop_watch();
    expect_sweep_after_clear("interval 0");
    check_sweeps("interval 0 committed behind the clear");
    apply_band("recenter with interval 0");
    model.decay(STEP);
    capture_on_demand(captured);
    if (captured)
      compare_model("frame after the sweep behind the clear, interval 0");

    // Commit interval 2 8 us after the latest expiry, so that a timer restarted at the expiry or at the end of
    // the clear would miss the window of the commit.
    draw_spokes(10);
    note("interval 1 committed again");
    set_register(REG_DECAY, decay_value(STEP, 1));
    commit(from, to);
    commit_behind_clear({7'd0, 9'd315, 7'd0, 9'd455}, WIDE_OPERATIONS, 8000.0, STEP, 2, from + interval_ns(1),
                        to + interval_ns(1), recenter_to, new_from, new_to);
    start_watch();
    expect_sweep(from + interval_ns(1), recenter_to + 60000.0, "expiry waiting behind the clear, interval 2");
    expect_sweep(new_from + interval_ns(2), new_to + interval_ns(2), "interval 2 from its commit");

    // Watch past the restarted expiry, which also covers the old schedule's next expiry.
    wait_until(new_to + interval_ns(2) + 100000.0);
    stop_watch();
    expect_sweep_after_clear("interval 2");
    check_sweeps("interval 2 committed behind the clear");
    set_register(REG_DECAY, 32'd0);
    commit(from, to);
    apply_band("recenter with interval 2");
    model.decay(STEP);
    model.decay(STEP);
    capture_on_demand(captured);
    if (captured)
      compare_model("frame after the sweeps, interval 2");
  endtask

  // run: standby_decay

  // The standby power workload: the full display pattern, an image, decay at interval 16 and step 1, and the
  // first sweep in the middle of a vertical blank. It prints three windows for the power figures.
  localparam int FULL_LINE_CLOCKS = 1344;
  localparam int FULL_LINES = 806;
  localparam int WINDOW_LINES = 12;

  task automatic run_standby_decay();
    localparam int INTERVAL = 16;
    realtime expiry;
    realtime from;
    realtime to;
    realtime window_from;
    realtime window_to;
    bit captured;

    // Start late in a vertical blank, so that the first frame starts on panel line 0.
    display_pattern(FULL_LINE_CLOCKS, FULL_LINES, FULL_LINES - 16);
    start_up();
    draw_image(7);

    // commit so that the first sweep falls in the middle of the next vertical blank
    expiry = line_start(512 + (FULL_LINES - 512) / 2, $realtime + interval_ns(INTERVAL) + 20000.0);
    wait_until(expiry - interval_ns(INTERVAL) - 5000.0);
    set_register(REG_DECAY, decay_value(1, INTERVAL));
    wait_until(expiry - interval_ns(INTERVAL) - 1500.0);
    commit(from, to);
    $display("FIGURE decay_interval %0d", INTERVAL);

    // whole active lines once the conversion clock has stopped
    wait_until(to + KEEP_ALIVE * core_period + 50000.0);
    while (!(pixels.panel_clock == 0 && pixels.panel_line < 512 - WINDOW_LINES))
      @(negedge pix_clk);
    mark_gates();
    window_from = $realtime;
    $display("FIGURE decay_idle_active_start_ns %0.0f", window_from);
    repeat (WINDOW_LINES * FULL_LINE_CLOCKS)
      @(negedge pix_clk);
    window_to = $realtime;
    $display("FIGURE decay_idle_active_end_ns %0.0f", window_to);
    if (window_to > from + interval_ns(INTERVAL))
      fail("the active-line window reaches the expiry");
    expect_closed(0, window_from, "active-line window");

    // lines of the vertical blank before the sweep
    wait_line(520);
    mark_gates();
    window_from = $realtime;
    $display("FIGURE decay_idle_blank_start_ns %0.0f", window_from);
    repeat (WINDOW_LINES * FULL_LINE_CLOCKS)
      @(negedge pix_clk);
    window_to = $realtime;
    $display("FIGURE decay_idle_blank_end_ns %0.0f", window_to);
    expect_all_closed(to + KEEP_ALIVE * core_period + 10000.0, window_from, "blank window");
    expect_partitions_quiet("blank window");

    // The sweep window runs from 5 us before the earliest expiry to 250 us after, several times what a sweep
    // of 4,096 operations a partition takes, and ends far inside the same blank.
    window_from = $floor(from + interval_ns(INTERVAL) - 5000.0);
    window_to = window_from + 250000.0;
    wait_until(window_from);
    if (pixels.panel_line < 512)
      fail("the sweep window starts outside the vertical blank");
    mark_gates();
    $display("FIGURE decay_sweep_start_ns %0.0f", $realtime);
    wait_until(window_to);
    $display("FIGURE decay_sweep_end_ns %0.0f", $realtime);
    if (pixels.panel_line < 512)
      fail("the sweep window ends outside the vertical blank");
    expect_all_opened("sweep window");
    expect_all_closed(window_to - 100000.0, window_to - 100000.0, "end of the sweep window");

    // stop the timer, then check the next frame
    set_register(REG_DECAY, 32'd0);
    commit(from, to);
    model.decay(1);
    capture_next(captured);
    if (captured)
      compare_model("frame after the sweep");
  endtask

  // run selection

  // Runs that read frames only on demand take pix_clk at the core rate, a frame in 655 us.
  function automatic realtime pixel_period(string name);
    if (name == "decay_standby" || name == "standby_decay")
      return PANEL_PIX_PERIOD;
    return core_period;
  endfunction

  task automatic run_one(string name);
    test_name = name;
    pix_period = pixel_period(name);
    pixels.line_clocks = 0;
    note($sformatf("core_clk %0.3f ns, vid_clk %0.3f ns, pix_clk %0.3f ns, ring_clk %0.3f ns", core_period,
                   vid_period, pix_period, ring_period));
    case (name)
      "decay_standby": run_decay_standby();
      "decay_interval_change": run_decay_interval_change();
      "decay_core_reset": run_decay_core_reset();
      "decay_beside_traffic": run_decay_beside_traffic();
      "recenter_standby": run_recenter_standby();
      "decay_waiting_commit": run_decay_waiting_commit();
      "standby_decay": run_standby_decay();
      default: fail($sformatf("unknown test %s", name));
    endcase
    stop_watch();
  endtask

  // +test= takes one run or several separated by commas
  initial begin
    string names [$];
    int start;
    if (!$value$plusargs("test=%s", run_names)) begin
      fail("no +test= given");
      finish_run();
    end
    start = 0;
    for (int i = 0; i <= run_names.len(); i++)
      if (i == run_names.len() || run_names[i] == ",") begin
        names.push_back(run_names.substr(start, i - 1));
        start = i + 1;
      end
    foreach (names[i])
      watchdog_ns += watchdog_for(names[i]);
    void'($value$plusargs("period_ns=%f", core_period));
    test_name = names[0];
    pix_period = pixel_period(names[0]);
    #1;
    foreach (names[i])
      run_one(names[i]);
    finish_run();
  end

endmodule
