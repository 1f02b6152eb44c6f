// Sweep control testbench

module tb_sweep_ctrl;
  import ppi_pkg::*;

  logic core_clk = 1'b0;
  logic free_clk;
  logic core_rst_n = 1'b0;
  logic test_enable = 1'b0;
  logic recenter_request = 1'b0;
  logic [8:0] staged_origin_x = '0;
  logic [8:0] staged_origin_y = '0;
  logic settings_load;
  logic [15:0] decay_interval = '0;
  logic [3:0] decay_step = '0;
  logic [8:0] applied_x;
  logic [8:0] applied_y;
  logic setup_hold;
  logic setup_busy = 1'b0;
  logic walker_hold;
  logic walker_busy = 1'b0;
  logic clear_request = 1'b0;
  logic clear_done;
  logic readout_hold;
  logic readout_stopped = 1'b0;
  logic switch_empty = 1'b1;
  logic [3:0] swp_valid;
  logic [3:0][1:0] swp_op;
  logic [3:0][11:0] swp_word;
  logic [3:0][15:0] swp_arg;
  logic [3:0] swp_credit = '0;
  logic [3:0] swp_valid_next;
  logic [3:0] bank_idle = '1;
  logic clear_busy;
  logic recenter_pending;
  logic decay_active;

  logic [3:0] image [4][4096][16];
  logic [29:0] bank_fifo [4][$];
  int quiet [4];
  int errors = 0;
  int operations [4];
  int clear_operations [4];
  bit walker_running = 1'b0;
  bit walks_enabled = 1'b0;
  int walk_left = 0;
  int setup_left = 0;
  bit spoke_waiting = 1'b0;
  bit spoke_clear_first = 1'b0;
  bit spoke_cleared = 1'b0;
  int clear_first_percent = 0;
  logic [17:0] spoke_origin;
  logic [17:0] walk_origin;
  int spokes_walked = 0;
  int loads = 0;
  int load_lost = 0;
  int decay_starts = 0;
  longint decay_start_time = 0;
  int empty_delay = 0;
  int service_percent = 70;
  bit corrupt = $test$plusargs("corrupt");

  always #5 core_clk = ~core_clk;

  // The conversion gate stays open here, so the free root clock is the core clock.
  assign free_clk = core_clk;

  ppi_sweep_ctrl dut (.*);

  // check that the next-state output gives each port valid a cycle ahead
  logic [3:0] swp_valid_foretold = '0;

  always @(posedge core_clk) begin
    if (core_rst_n && swp_valid !== swp_valid_foretold) begin
      $display("FAIL swp_valid %b, next state a cycle before %b", swp_valid, swp_valid_foretold);
      errors++;
    end
    swp_valid_foretold <= swp_valid_next;
  end

  // partitions: apply each operation to the image, return credits, report idle late
  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      swp_credit[p] <= 1'b0;
      quiet[p]++;
      if (swp_valid[p]) begin
        if (bank_fifo[p].size() == PORT_CREDITS) begin
          $display("FAIL partition %0d sweep FIFO overflow", p);
          errors++;
        end
        bank_fifo[p].push_back({swp_op[p], swp_word[p], swp_arg[p]});
        operations[p]++;
        if (swp_op[p] != SWP_DECAY) clear_operations[p]++;
        if (swp_op[p] != SWP_DECAY && (walker_busy || walker_running)) begin
          $display("FAIL clear sent to partition %0d while the walker runs", p);
          errors++;
        end
        if (swp_op[p] == SWP_DECAY && !decay_active) begin
          $display("FAIL decay operation to partition %0d with decay_active low", p);
          errors++;
        end
      end
      if (bank_fifo[p].size() != 0 && $urandom_range(99) < service_percent) begin
        logic [29:0] op;
        op = bank_fifo[p].pop_front();
        apply(p, op[29:28], op[27:16], op[15:0]);
        swp_credit[p] <= 1'b1;
        quiet[p] = 0;
      end
      bank_idle[p] <= (bank_fifo[p].size() == 0) && (quiet[p] >= 3);
    end
  end

  task automatic apply(input int p, input logic [1:0] op, input logic [11:0] word, input logic [15:0] argument);
    case (op)
      SWP_DECAY: begin
        for (int n = 0; n < 16; n++) begin
          image[p][word][n] = (image[p][word][n] > argument[3:0]) ? image[p][word][n] - argument[3:0] : 4'd0;
        end
      end
      SWP_CLEAR_NIBBLES: begin
        for (int n = 0; n < 16; n++) begin
          if (argument[n]) image[p][word][n] = 4'd0;
        end
      end
      default: begin
        for (int m = 0; m < 4; m++) begin
          if (argument[m]) begin
            for (int n = 0; n < 16; n++) begin
              image[p][{2'(m), word[9:0]}][n] = 4'd0;
            end
          end
        end
      end
    endcase
  endtask

  // Setup and walker: the setup starts a spoke only while not held and takes the applied origin
  // then, the walker takes a set-up spoke while not held, after a clear if the spoke asks for one.
  always @(posedge core_clk) begin
    if (clear_done) clear_request <= 1'b0;
    if (walker_running) begin
      walk_left--;
      if (walk_left == 0) begin
        walker_running = 1'b0;
        empty_delay = 5;
      end
    end else if (spoke_waiting && !walker_hold) begin
      if (spoke_clear_first && !spoke_cleared) begin
        if (!clear_request) clear_request <= 1'b1;
      end else begin
        if (spoke_origin != {applied_x, applied_y}) begin
          $display("FAIL spoke set up at origin (%0d, %0d) walked at (%0d, %0d)",
                   spoke_origin[17:9], spoke_origin[8:0], applied_x, applied_y);
          errors++;
        end
        walker_running = 1'b1;
        walk_left = $urandom_range(50, 400);
        walk_origin = spoke_origin;
        spoke_waiting = 1'b0;
        spokes_walked++;
      end
    end
    if (clear_done && spoke_waiting) spoke_cleared = 1'b1;
    if (setup_left > 0) begin
      setup_left--;
      if (setup_left == 0) begin
        spoke_waiting = 1'b1;
        spoke_cleared = 1'b0;
        spoke_clear_first = ($urandom_range(99) < clear_first_percent);
      end
    end else if (walks_enabled && !setup_hold && !spoke_waiting && $urandom_range(99) < 5) begin
      setup_left = $urandom_range(10, 60);
      spoke_origin = {applied_x, applied_y};
    end
    setup_busy <= (setup_left > 0) || spoke_waiting;
    walker_busy <= walker_running;
    if (empty_delay > 0) empty_delay--;
    switch_empty <= !walker_running && (empty_delay == 0);
  end

  // registers: a load takes the staged set, unless a commit restages it in the same cycle
  bit restage = 1'b0;
  logic [17:0] restage_origin;

  always @(posedge core_clk) begin
    if (settings_load) begin
      loads++;
      if (!recenter_request) begin
        $display("FAIL load without a staged set");
        errors++;
      end
      if (setup_busy || walker_busy || !switch_empty || !readout_stopped) begin
        $display("FAIL load with setup %0b walker %0b switch empty %0b readout stopped %0b",
                 setup_busy, walker_busy, switch_empty, readout_stopped);
        errors++;
      end
      if (restage) begin
        {staged_origin_x, staged_origin_y} <= restage_origin;
        restage = 1'b0;
      end else begin
        recenter_request <= 1'b0;
      end
    end
  end

  // count decay sweeps
  always @(posedge core_clk) begin
    if (dut.decay_start) begin
      decay_starts++;
      decay_start_time = $time;
    end
  end

  // Readout: frames of random length back to back, stopping at a frame end while held or disabled. A stopped
  // readout sits behind a clock gate whose enable is registered start_delay - 1 times from the start condition,
  // so it takes a frame at the first edge that it sees only if the condition still holds then.
  int start_delay = 1;
  bit readout_enable = 1'b1;
  logic [2:0] start_seen = '0;
  int frame_left = 0;
  int frames_started = 0;
  logic [17:0] frame_origin;

  always @(posedge core_clk) begin
    bit start;
    start = readout_stopped && readout_enable && !readout_hold;
    if (readout_stopped) begin
      if (start && (start_delay == 1 || start_seen[start_delay - 2])) begin
        readout_stopped <= 1'b0;
        frame_left = $urandom_range(20, 300);
        frame_origin = {applied_x, applied_y};
        frames_started++;
      end
    end else if (frame_left > 0) begin
      frame_left--;
    end else if (readout_hold || !readout_enable) begin
      readout_stopped <= 1'b1;
    end else begin
      frame_left = $urandom_range(20, 300);
      frame_origin = {applied_x, applied_y};
      frames_started++;
    end
    start_seen <= {start_seen[1:0], start};
  end

  // check the order of holds and origin changes
  logic [8:0] applied_x_before;
  logic [8:0] applied_y_before;
  logic clear_done_before = 1'b0;
  logic held_before = 1'b0;
  bit loaded = 1'b0;
  int hold_reports = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if ({applied_x, applied_y} != {applied_x_before, applied_y_before}) begin
        if (!held_before) begin
          $display("FAIL origin changed while readout or walker could run");
          errors++;
        end
        for (int p = 0; p < 4; p++) begin
          if (bank_fifo[p].size() != 0 || quiet[p] < 3) begin
            $display("FAIL origin changed with partition %0d still busy", p);
            errors++;
          end
        end
      end
      if (walker_hold && !readout_stopped && recenter_pending && dut.state != 3'd0 && !dut.job_reset) begin
        if (hold_reports < 5) $display("FAIL walker held for a recenter before the readout stopped");
        hold_reports++;
        errors++;
      end
      if (clear_done && clear_done_before) begin
        $display("FAIL clear_done longer than one cycle");
        errors++;
      end
      if ({applied_x, applied_y} != {applied_x_before, applied_y_before}) loaded = 1'b0;
      if (loaded && !setup_hold) begin
        $display("FAIL setup released before the origin was applied");
        errors++;
      end
      if (loaded && (walker_running || !walker_hold)) begin
        $display("FAIL walker free between the load and the origin switch");
        errors++;
      end
      if (settings_load) loaded = 1'b1;
    end
    applied_x_before <= applied_x;
    applied_y_before <= applied_y;
    clear_done_before <= clear_done;
    held_before <= readout_stopped && walker_hold && !walker_busy;
  end

  task automatic fill(input logic [3:0] value);
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 4096; w++) begin
        for (int n = 0; n < 16; n++) begin
          image[p][w][n] = value;
        end
      end
    end
  endtask

  function automatic logic [3:0] pixel(input int x, input int y);
    int p;
    int u;
    int v;
    int k;
    int m;
    int address;
    p = 2 * (y % 2) + (x % 2);
    u = x >> 1;
    v = y >> 1;
    k = u >> 4;
    m = (k + v) % 4;
    address = 4 * v + (k >> 2);
    return image[p][m * 1024 + address][u % 16];
  endfunction

  // a memory column is exposed when its screen column leaves 0..511 under the shift
  function automatic bit exposed(input int position, input int old_origin, input int shift);
    int screen;
    if (shift == -256) return 1'b1;
    screen = (position - old_origin + 512) % 512;
    return (screen - shift < 0) || (screen - shift > 511);
  endfunction

  function automatic int signed_shift(input int from, input int to);
    int shift;
    shift = (to - from + 512) % 512;
    return (shift >= 256) ? shift - 512 : shift;
  endfunction

  task automatic wait_idle(input int limit);
    int cycles = 0;
    while ((clear_busy || recenter_pending) && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    repeat (3) @(posedge core_clk);
    if (clear_busy || recenter_pending) begin
      $display("FAIL sweep control still busy after %0d cycles", limit);
      errors++;
    end
  endtask

  task automatic recenter(input int new_x, input int new_y);
    int old_x;
    int old_y;
    int shift_x;
    int shift_y;
    int wrong;
    int cleared;
    int start;
    old_x = applied_x;
    old_y = applied_y;
    shift_x = signed_shift(old_x, new_x);
    shift_y = signed_shift(old_y, new_y);
    fill(4'hF);
    for (int p = 0; p < 4; p++) clear_operations[p] = 0;
    @(negedge core_clk);
    staged_origin_x = 9'(new_x);
    staged_origin_y = 9'(new_y);
    recenter_request = (9'(new_x) != applied_x) || (9'(new_y) != applied_y);
    start = $time;
    repeat (3) @(posedge core_clk);
    wait_idle(100000);
    if (applied_x != 9'(new_x) || applied_y != 9'(new_y)) begin
      $display("FAIL origin (%0d, %0d) not applied", new_x, new_y);
      errors++;
    end
    if (corrupt) image[1][7][3] = 4'd0;
    wrong = 0;
    cleared = 0;
    for (int x = 0; x < 512; x++) begin
      for (int y = 0; y < 512; y++) begin
        bit want;
        logic [3:0] got;
        want = exposed(x, old_x, shift_x) || exposed(y, old_y, shift_y);
        got = pixel(x, y);
        if (got != (want ? 4'd0 : 4'hF)) begin
          if (wrong < 5) $display("FAIL (%0d, %0d) -> (%0d, %0d): pixel (%0d, %0d) is %0d", old_x, old_y, new_x, new_y, x, y, got);
          wrong++;
        end
        if (want) cleared++;
      end
    end
    errors += wrong;
    $display("sweep: recenter (%0d, %0d) -> (%0d, %0d), shift (%0d, %0d): %0d pixels cleared, %0d operations a partition, %0d ns",
             old_x, old_y, new_x, new_y, shift_x, shift_y, cleared, clear_operations[0], ($time - start));
  endtask

  task automatic stage(input logic [8:0] new_x, input logic [8:0] new_y);
    @(negedge core_clk);
    staged_origin_x = new_x;
    staged_origin_y = new_y;
    recenter_request = 1'b1;
  endtask

  task automatic wait_origin(input logic [8:0] want_x, input logic [8:0] want_y, input int limit);
    int cycles = 0;
    while ({applied_x, applied_y} != {want_x, want_y} && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if ({applied_x, applied_y} != {want_x, want_y}) begin
      $display("FAIL origin (%0d, %0d) not applied within %0d cycles", want_x, want_y, limit);
      errors++;
    end
  endtask

  // pick an origin away from the applied one
  function automatic logic [17:0] other_origin();
    logic [8:0] x;
    logic [8:0] y;
    x = applied_x + 9'($urandom_range(200, 1));
    y = applied_y - 9'($urandom_range(200, 1));
    return {x, y};
  endfunction

  task automatic wait_frame_start();
    int started;
    int cycles;
    started = frames_started;
    cycles = 0;
    while (frames_started == started && cycles < 2000) begin
      @(negedge core_clk);
      cycles++;
    end
    if (frames_started == started) begin
      $display("FAIL no frame started within 2000 cycles");
      errors++;
    end
  endtask

  // wait for a load, sampled mid-cycle, and return the cycles waited
  task automatic wait_load(output int cycles);
    cycles = 0;
    while (!settings_load && cycles < 100000) begin
      @(negedge core_clk);
      cycles++;
    end
    if (!settings_load) begin
      $display("FAIL no load within 100000 cycles");
      errors++;
    end
  endtask

  function automatic bit clear_sent();
    for (int p = 0; p < 4; p++) begin
      if (swp_valid[p] && swp_op[p] != SWP_DECAY) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Commit recenter A by (255, 255) in a running frame, then B by (65, 65) more offset cycles after A's load,
  // and follow both until B's origin is applied. Each trial moves the origin by 320 on both axes, a whole
  // number of words, so that A's band clear takes the same cycles in every trial. Cycles count from A's
  // load, and A's finish is the cycle before A's origin shows.
  task automatic commit_during_clear(input int offset, output int finish, output bit frame_between);
    logic [17:0] first;
    logic [17:0] second;
    int cycle;
    int waited;
    int frame_after;
    bit frame_open;
    bit reported;
    string what;

    wait_frame_start();
    first = {applied_x + 9'd255, applied_y + 9'd255};
    second = {first[17:9] + 9'd65, first[8:0] + 9'd65};
    stage(first[17:9], first[8:0]);
    @(negedge core_clk);
    wait_load(waited);

    // commit B and follow A's finish, the frame after it and B
    cycle = 0;
    finish = -1;
    frame_open = 1'b0;
    frame_between = 1'b0;
    reported = 1'b0;
    while ({applied_x, applied_y} != second && cycle < offset + 20000) begin
      @(negedge core_clk);
      cycle++;
      if (cycle == offset) begin
        staged_origin_x = second[17:9];
        staged_origin_y = second[8:0];
        recenter_request = 1'b1;
      end
      if (finish < 0 && {applied_x, applied_y} == first) finish = cycle - 1;
      if (cycle > offset && {applied_x, applied_y} != second && !recenter_pending && !reported) begin
        $display("FAIL STATUS bit 3 low %0d cycles after A's load, before B's origin is applied", cycle);
        errors++;
        reported = 1'b1;
      end
      if (finish >= 0) begin
        if (readout_stopped) begin
          frame_open = 1'b0;
        end else if (!frame_open) begin
          frame_open = 1'b1;
          frame_between = 1'b1;
          frame_after = frames_started - 1;
          if (frame_origin != first) begin
            $display("FAIL frame after A took origin (%0d, %0d)", frame_origin[17:9], frame_origin[8:0]);
            errors++;
          end
        end
        what = "";
        if ({applied_x, applied_y} == second) what = "applied";
        if (clear_sent()) what = "cleared";
        if (settings_load) what = "loaded";
        if (frame_open && what != "") begin
          if (!reported) begin
            $display("FAIL B %s in the frame after A, %0d cycles after A's finish", what, cycle - finish);
          end
          errors++;
          reported = 1'b1;
        end
      end
    end
    if ({applied_x, applied_y} != second) begin
      $display("FAIL B's origin (%0d, %0d) not applied", second[17:9], second[8:0]);
      errors++;
    end

    // STATUS bit 3 must not fall inside the frame after A
    waited = -1;
    cycle = 0;
    while (frame_open && !readout_stopped && frames_started == frame_after + 1 && cycle < 250000) begin
      if (!recenter_pending && waited < 0) waited = cycle;
      @(negedge core_clk);
      cycle++;
    end
    if (waited >= 0) begin
      $display("FAIL STATUS bit 3 fell %0d cycles before the end of the frame after A", cycle - waited);
      errors++;
    end

    wait_idle(100000);
  endtask

  initial begin
    fill(4'hF);
    repeat (5) @(posedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    if (!walker_hold || !readout_hold || !clear_busy) begin
      $display("FAIL holds not raised after reset");
      errors++;
    end

    $display("sweep: full clear after reset");
    wait_idle(20000);
    if (walker_hold || readout_hold) begin
      $display("FAIL holds still raised after the reset clear");
      errors++;
    end
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 4096; w++) begin
        for (int n = 0; n < 16; n++) begin
          if (image[p][w][n] != 4'd0) begin
            if (errors < 5) $display("FAIL partition %0d word %h nibble %0d not cleared", p, w, n);
            errors++;
          end
        end
      end
      if (clear_operations[p] != 1024) begin
        $display("FAIL partition %0d got %0d clear operations", p, clear_operations[p]);
        errors++;
      end
    end

    $display("sweep: band clears with the walker running");
    walks_enabled = 1'b1;
    recenter(10, 0);
    recenter(0, 0);
    recenter(500, 0);
    recenter(20, 0);
    recenter(20, 300);
    recenter(20, 44);
    recenter(1, 1);
    recenter(2, 2);
    recenter(511, 511);
    recenter(0, 0);
    recenter(3, 7);
    recenter(200, 450);
    recenter(456, 450);
    recenter(456, 194);
    recenter(457, 195);
    recenter(457 + 255 - 512, 195 - 255 + 512);
    recenter(457 + 255 - 512, 195 - 255 + 512);
    for (int i = 0; i < 8; i++) begin
      recenter($urandom_range(511), $urandom_range(511));
    end

    $display("sweep: spokes that ask for a clear while a recenter waits for them");
    begin
      int served = 0;
      clear_first_percent = 40;
      for (int i = 0; i < 40; i++) begin
        logic [17:0] target;
        target = other_origin();
        stage(target[17:9], target[8:0]);
        while (recenter_request || recenter_pending) begin
          @(posedge core_clk);
          if (clear_done && dut.recenter_active && !dut.job_recenter) served++;
        end
        wait_origin(target[17:9], target[8:0], 10);
      end
      clear_first_percent = 0;
      $display("sweep: %0d clears served while a recenter waited, %0d spokes walked", served, spokes_walked);
      if (served == 0) begin
        $display("FAIL no clear request met a waiting recenter");
        errors++;
      end
    end
    wait_idle(100000);

    $display("sweep: a commit that restores the origin withdraws the recenter");
    begin
      bit withdrawn = 1'b0;
      for (int attempt = 0; attempt < 50 && !withdrawn; attempt++) begin
        logic [17:0] target;
        logic [17:0] original;
        int loads_before;
        int cycles;
        original = {applied_x, applied_y};
        target = other_origin();
        loads_before = loads;
        stage(target[17:9], target[8:0]);
        cycles = 0;
        while (!(dut.state == 3'd1 && walker_busy) && loads == loads_before && cycles < 20000) begin
          @(posedge core_clk);
          cycles++;
        end
        if (loads == loads_before && dut.state == 3'd1) begin
          @(negedge core_clk);
          staged_origin_x = original[17:9];
          staged_origin_y = original[8:0];
          recenter_request = 1'b0;
          repeat (20) @(posedge core_clk);
          if (loads != loads_before || {applied_x, applied_y} != original) begin
            $display("FAIL withdrawn recenter still loaded or applied");
            errors++;
          end
          if (setup_hold || dut.state != 3'd0 || readout_hold) begin
            $display("FAIL withdrawn recenter left setup_hold %0b readout_hold %0b state %0d", setup_hold, readout_hold, dut.state);
            errors++;
          end
          withdrawn = 1'b1;
        end
        wait_idle(100000);
      end
      if (!withdrawn) begin
        $display("FAIL never caught a recenter waiting for a walk");
        errors++;
      end
    end

    $display("sweep: a commit after the load starts a second recenter after one more frame");
    for (int i = 0; i < 6; i++) begin
      logic [17:0] first;
      logic [17:0] second;
      int loads_before;
      bit frame_between;
      first = other_origin();
      second = {first[17:9] + 9'd37, first[8:0] + 9'd301};
      loads_before = loads;
      if (i % 2 == 0) begin
        // commit in the cycle after the load
        stage(first[17:9], first[8:0]);
        while (loads == loads_before) @(posedge core_clk);
        stage(second[17:9], second[8:0]);
      end else begin
        // commit in the cycle of the load
        restage_origin = second;
        stage(first[17:9], first[8:0]);
        restage = 1'b1;
        while (loads == loads_before) @(posedge core_clk);
      end
      wait_origin(first[17:9], first[8:0], 100000);
      if (!recenter_request || !recenter_pending) begin
        $display("FAIL second recenter not pending after the first");
        errors++;
      end
      frame_between = 1'b0;
      while ({applied_x, applied_y} == first) begin
        @(posedge core_clk);
        if (!readout_stopped) frame_between = 1'b1;
      end
      if ({applied_x, applied_y} != second) begin
        $display("FAIL second recenter applied (%0d, %0d)", applied_x, applied_y);
        errors++;
      end
      if (!frame_between) begin
        $display("FAIL no frame between two recenters");
        errors++;
      end
      wait_idle(100000);
    end
    walks_enabled = 1'b0;
    $display("sweep: %0d spokes walked, %0d loads", spokes_walked, loads);

    begin
      logic [17:0] target;
      int starts_before;
      int errors_before;
      int waited;
      int finish;

      // recenter with the readout disabled
      errors_before = errors;
      service_percent = 100;
      readout_enable = 1'b0;
      while (!readout_stopped) @(negedge core_clk);
      starts_before = frames_started;
      target = other_origin();
      stage(target[17:9], target[8:0]);
      wait_origin(target[17:9], target[8:0], 20000);
      wait_idle(1000);
      if (frames_started != starts_before) begin
        $display("FAIL frame started with the readout disabled");
        errors++;
      end
      $display("%s sweep: recenter with the readout disabled", (errors == errors_before) ? "PASS" : "FAIL");
      readout_enable = 1'b1;

      // recenter with the readout running, which also measures A's band clear
      errors_before = errors;
      wait_frame_start();
      target = {applied_x + 9'd255, applied_y + 9'd255};
      stage(target[17:9], target[8:0]);
      @(negedge core_clk);
      wait_load(waited);
      finish = 0;
      while ({applied_x, applied_y} != target && finish < 20000) begin
        @(negedge core_clk);
        finish++;
      end
      finish--;
      wait_idle(100000);
      $display("%s sweep: recenter with the readout running, load %0d cycles after the commit, band clear finished %0d cycles after the load",
               (errors == errors_before) ? "PASS" : "FAIL", waited, finish);

      // move on by (65, 65) as a trial does
      target = {applied_x + 9'd65, applied_y + 9'd65};
      stage(target[17:9], target[8:0]);
      wait_origin(target[17:9], target[8:0], 20000);
      wait_idle(100000);

      // sweep B's commit over A's band clear and the cycles after its finish
      for (int delay = 1; delay <= 3; delay++) begin
        int offsets [$];
        int frames;
        int first_offset;
        int last_offset;
        bit [5:0] window;
        errors_before = errors;
        start_delay = delay;
        offsets = {1, 2, finish / 4, finish / 2, 3 * finish / 4};
        for (int k = finish - 4; k <= finish + 3; k++) offsets.push_back(k);
        frames = 0;
        window = '0;
        foreach (offsets[i]) begin
          int trial_finish;
          int position;
          bit frame_between;
          commit_during_clear(offsets[i], trial_finish, frame_between);
          position = offsets[i] - trial_finish;
          if (frame_between) frames++;
          if (i == 0) first_offset = position;
          last_offset = position;
          if (position >= -4 && position <= 1) window[position + 4] = 1'b1;

          // The gated fetch takes its frame at the end of A's finish + 2, so it must get one after A.
          if (delay <= 2 && position <= 0 && !frame_between) begin
            $display("FAIL no frame between A and B committed %0d cycles after A's finish, start delay %0d",
                     position, delay);
            errors++;
          end
        end
        if (window != '1) begin
          $display("FAIL commits missed cycles of A's finish - 4 to + 1: %b", window);
          errors++;
        end
        $display("%s sweep: commit during a band clear, start delay %0d, %0d commits from A's finish %0d to %0d, %0d frames between",
                 (errors == errors_before) ? "PASS" : "FAIL", delay, offsets.size(), first_offset, last_offset, frames);
      end
      start_delay = 1;
      service_percent = 70;
    end

    $display("sweep: clear on request");
    walks_enabled = 1'b0;
    repeat (500) @(posedge core_clk);
    fill(4'hF);
    @(negedge core_clk);
    clear_request = 1'b1;
    while (!clear_done) @(posedge core_clk);
    @(negedge core_clk);
    clear_request = 1'b0;
    if (walker_hold) begin
      $display("FAIL walker held for a requested clear");
      errors++;
    end
    wait_idle(1000);
    for (int x = 0; x < 512; x++) begin
      for (int y = 0; y < 512; y++) begin
        if (pixel(x, y) != 4'd0) errors++;
      end
    end

    $display("sweep: decay every 65,536 cycles");
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 4096; w++) begin
        for (int n = 0; n < 16; n++) begin
          image[p][w][n] = 4'((w + n + p) % 16);
        end
      end
      operations[p] = 0;
    end
    decay_step = 4'd3;
    decay_interval = 16'd1;
    walks_enabled = 1'b1;
    repeat (65536 + 6000) @(posedge core_clk);
    decay_interval = 16'd0;
    walks_enabled = 1'b0;
    repeat (100) @(posedge core_clk);
    for (int p = 0; p < 4; p++) begin
      if (operations[p] != 4096) begin
        $display("FAIL partition %0d got %0d decay operations", p, operations[p]);
        errors++;
      end
      for (int w = 0; w < 4096; w++) begin
        for (int n = 0; n < 16; n++) begin
          int initial_value;
          initial_value = (w + n + p) % 16;
          if (image[p][w][n] != 4'((initial_value > 3) ? initial_value - 3 : 0)) errors++;
        end
      end
    end

    $display("sweep: a commit that changes the interval restarts the decay timer");
    begin
      int starts_before;
      longint changed_at;
      longint elapsed;
      decay_step = 4'd0;
      decay_interval = 16'd2;
      repeat (100000) @(posedge core_clk);
      starts_before = decay_starts;
      @(negedge core_clk);
      decay_interval = 16'd1;
      changed_at = $time;
      while (decay_starts == starts_before) @(posedge core_clk);
      elapsed = (decay_start_time - changed_at) / 10;
      decay_interval = 16'd0;
      $display("sweep: first decay %0d cycles after the change", elapsed);
      if (elapsed < 65536 || elapsed > 65536 + 8) begin
        $display("FAIL decay started %0d cycles after the interval changed, expected 65,536", elapsed);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS tb_sweep_ctrl");
    end else begin
      $display("FAIL tb_sweep_ctrl: %0d errors", errors);
    end
    $finish;
  end

endmodule
