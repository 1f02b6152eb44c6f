// Readout testbench

module readout_tb;
  import ppi_pkg::*;

  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic pix_rst_n = 1'b1;

  always #5ns core_clk = ~core_clk;

  realtime pix_half_period = 7.692ns;

  initial begin
    #(2.3ns);
    forever #(pix_half_period) pix_clk = ~pix_clk;
  end

  logic                               readout_enable = 1'b1;
  logic                               readout_hold = 1'b0;
  logic [IMAGE_BITS-1:0]              origin_x = '0;
  logic [IMAGE_BITS-1:0]              origin_y = '0;
  logic                               readout_stopped;
  logic [BANKS-1:0]                   rd_valid;
  logic [BANKS-1:0][TAG_BITS-1:0]     rd_word;
  logic [BANKS-1:0]                   rd_credit;
  logic [BANKS-1:0]                   rd_resp_valid;
  logic [BANKS-1:0][WORD_BITS-1:0]    rd_resp_data;
  logic [15:0]                        pix_tdata;
  logic                               pix_tvalid;
  logic                               pix_tready = 1'b1;
  logic                               pix_tlast;
  logic                               pix_tuser;

  // The core side runs ungated here, so the gate's enable terms are left open.
  ppi_readout dut (
    .core_clk          (core_clk),
    .readout_gated_clk (core_clk),
    .core_rst_n        (core_rst_n),
    .pix_clk           (pix_clk),
    .pix_rst_n         (pix_rst_n),
    .readout_enable    (readout_enable),
    .readout_hold      (readout_hold),
    .origin_x          (origin_x),
    .origin_y          (origin_y),
    .readout_stopped   (readout_stopped),
    .readout_activity  (),
    .rd_valid          (rd_valid),
    .rd_valid_next     (),
    .rd_word           (rd_word),
    .rd_credit         (rd_credit),
    .rd_resp_valid     (rd_resp_valid),
    .rd_resp_data      (rd_resp_data),
    .pix_tdata         (pix_tdata),
    .pix_tvalid        (pix_tvalid),
    .pix_tready        (pix_tready),
    .pix_tlast         (pix_tlast),
    .pix_tuser         (pix_tuser)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 8) begin
        $display("ERROR %0t: %s", $time, what);
      end
    end
  endtask

  // image content, changed for each run so that a stale frame shows
  int content_seed = 0;

  function automatic logic [3:0] pixel(input int x, input int y);
    int h;
    h = x * 73 + y * 151 + (x >> 3) * 29 + (y >> 2) * 7 + content_seed;
    return 4'(h ^ (h >> 4) ^ (x * y));
  endfunction

  // partition read ports
  // A read reaches the head of the four-entry FIFO in the cycle after it arrives or after the read ahead of it is
  // granted, and waits there for its macro port. The credit follows the grant by one cycle and the response by four,
  // so a free port returns the credit 3 cycles and the word 6 cycles after rd_valid.
  int     slow_percent = 10;
  bit     fixed_waits = 1'b0;
  int     later_wait = 0;
  int     frame_pairs = 0;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    longint              grant_times [$];
    longint              credit_times [$];
    longint              response_times [$];
    logic [TAG_BITS-1:0] response_tags [$];
    longint              last_grant = 0;
    longint              cycle = 0;

    always @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        grant_times = {};
        credit_times = {};
        response_times = {};
        response_tags = {};
        last_grant = 0;
        rd_resp_valid[b] <= 1'b0;
        rd_credit[b] <= 1'b0;
      end else begin
        cycle++;
        rd_credit[b] <= 1'b0;
        if (credit_times.size() != 0 && credit_times[0] == cycle) begin
          void'(credit_times.pop_front());
          rd_credit[b] <= 1'b1;
        end

        rd_resp_valid[b] <= 1'b0;
        if (response_times.size() != 0 && response_times[0] == cycle) begin
          logic [TAG_BITS-1:0] tag;
          logic [WORD_BITS-1:0] word;
          int v;
          int k;
          void'(response_times.pop_front());
          tag = response_tags.pop_front();
          v = tag[9:2];
          k = {tag[1:0], 2'(tag[11:10] - tag[3:2])};
          for (int n = 0; n < WORD_NIBBLES; n++) begin
            word[4*n +: 4] = pixel(2 * (16 * k + n) + b % 2, 2 * v + b / 2);
          end
          rd_resp_valid[b] <= 1'b1;
          rd_resp_data[b] <= word;
        end

        while (grant_times.size() != 0 && grant_times[0] <= cycle) begin
          void'(grant_times.pop_front());
        end

        if (rd_valid[b]) begin
          int     port_wait;
          longint grant;
          if (fixed_waits) begin
            port_wait = (frame_pairs == 0) ? 0 : later_wait;
          end else if ($urandom_range(99) < slow_percent) begin
            port_wait = $urandom_range(24, 4);
          end else begin
            port_wait = $urandom_range(3, 0);
          end
          grant = ((cycle > last_grant) ? cycle : last_grant) + 1 + port_wait;
          last_grant = grant;
          grant_times.push_back(grant);
          credit_times.push_back(grant + 1);
          response_times.push_back(grant + 4);
          response_tags.push_back(rd_word[b]);
          check(grant_times.size() <= PORT_CREDITS, $sformatf("partition %0d read FIFO overflow", b));
        end
      end
    end
  end

  // count the word pairs of each frame
  always @(posedge core_clk) begin
    if (dut.u_fetch.frame_start) begin
      frame_pairs <= 0;
    end else if (rd_valid != '0) begin
      frame_pairs <= frame_pairs + 1;
    end
  end

  // origins taken at each frame start
  logic [IMAGE_BITS-1:0] frame_origin_x [$];
  logic [IMAGE_BITS-1:0] frame_origin_y [$];
  int                    frames_started = 0;

  // A reset of either side loses the frames that have not reached the display.
  always @(negedge core_rst_n or negedge pix_rst_n) begin
    frame_origin_x = {};
    frame_origin_y = {};
  end

  always @(posedge core_clk) begin
    if (core_rst_n && dut.u_fetch.frame_start) begin
      frame_origin_x.push_back(origin_x);
      frame_origin_y.push_back(origin_y);
      frames_started++;
    end
    if (readout_stopped) begin
      check(rd_valid == '0, "read request while stopped");
    end
  end

  // check the pixel stream
  int  row = 0;
  int  column = 0;
  int  frame_x = 0;
  int  frame_y = 0;
  bit  in_frame = 1'b0;
  int  frames_done = 0;
  int  frame_gaps = 0;
  int  frame_cycles = 0;
  bit  expect_frame_start = 1'b1;
  int  beats = 0;

  bit  continuity_check = 1'b0;
  int  idle_cycles = 0;
  int  idle_row = 0;
  int  idle_column = 0;

  longint pix_cycle = 0;
  longint last_beat_at = 0;
  int     frame_gap_max = 0;
  bit     measure_between = 1'b1;

  always @(posedge pix_clk) begin
    pix_cycle++;
    if (in_frame) begin
      frame_cycles++;
      if (!pix_tvalid) begin
        frame_gaps++;
      end
    end
    if (continuity_check && in_frame && pix_rst_n && core_rst_n && !pix_tvalid) begin
      if (idle_cycles == 0) begin
        idle_row = row;
        idle_column = column;
      end
      idle_cycles++;
    end
    if (!pix_rst_n || !core_rst_n) begin
      in_frame = 1'b0;
      expect_frame_start = 1'b1;
    end else if (pix_tvalid && pix_tready) begin
      beats++;
      if (pix_tuser) begin
        if (measure_between && last_beat_at != 0 && frames_done > 0) begin
          int between;
          between = (pix_cycle - last_beat_at) - 1;
          if (between > frame_gap_max) frame_gap_max = between;
        end
        check(!in_frame || (row == 0 && column == 0), "frame start inside a frame");
        check(frame_origin_x.size() != 0, "frame start without a frame taken");
        if (frame_origin_x.size() != 0) begin
          frame_x = frame_origin_x.pop_front();
          frame_y = frame_origin_y.pop_front();
        end
        in_frame = 1'b1;
        expect_frame_start = 1'b0;
        row = 0;
        column = 0;
        frame_gaps = 0;
        frame_cycles = 0;
      end else begin
        check(!expect_frame_start, "beat before the first frame start after a reset");
      end
      if (in_frame) begin
        for (int i = 0; i < 4; i++) begin
          logic [3:0] expected;
          expected = pixel((frame_x + 4 * column + i) % 512, (frame_y + row) % 512);
          check(pix_tdata[4*i +: 4] == expected,
                $sformatf("pixel (%0d, %0d) of origin (%0d, %0d) is %0d, expected %0d",
                          4 * column + i, row, frame_x, frame_y, pix_tdata[4*i +: 4], expected));
        end
        check(pix_tlast == (column == 127), $sformatf("tlast at column %0d of row %0d", column, row));
        if (column == 127) begin
          column = 0;
          row++;
          if (row == 512) begin
            last_beat_at = pix_cycle;
            in_frame = 1'b0;
            frames_done++;
            $display("frame %0d done: origin (%0d, %0d), %0d idle cycles of %0d inside the frame",
                     frames_done, frame_x, frame_y, frame_gaps, frame_cycles);
            if (pix_tready_always) begin
              gaps_with_ready = frame_gaps;
            end
          end
        end else begin
          column++;
        end
      end
    end
  end

  // move the origin at random, also inside frames
  bit move_origin = 1'b1;

  always begin
    #($urandom_range(400, 20) * 100ns);
    if (move_origin) begin
      origin_x = $urandom;
      origin_y = $urandom;
    end
  end

  bit pix_tready_always = 1'b1;
  int gaps_with_ready = -1;
  int ready_percent = 100;

  always @(posedge pix_clk) begin
    pix_tready <= pix_tready_always || ($urandom_range(99) < ready_percent);
  end

  task automatic wait_frames(input int count);
    int target;
    target = frames_done + count;
    while (frames_done < target) begin
      @(posedge pix_clk);
    end
  endtask

  // frame starts from an empty pixel FIFO
  localparam int START_CORE = 0;
  localparam int START_PIXEL = 1;
  localparam int START_ENABLE = 2;
  localparam int START_HOLD = 3;

  string   start_names [4] = '{"core reset", "pixel reset", "readout enable", "readout hold"};
  realtime half_periods [3] = '{7.692ns, 5.747ns, 5.495ns};
  int      clock_rates [3] = '{65, 87, 91};
  int      clock_index = 0;

  // Beat 0 of these origins is the last slice of the first word pair, so beat 1 needs the second pair.
  int      pair_end_origins [4] = '{508, 505, 506, 251};

  int starts_checked = 0;
  int starts_failed = 0;

  function automatic string start_setting(input int kind);
    return $sformatf("origin (%0d, %0d), pix_clk %0d MHz, read wait %0d, start after %s",
                     origin_x, origin_y, clock_rates[clock_index], later_wait, start_names[kind]);
  endfunction

  task automatic check_continuity(input string setting);
    starts_checked++;
    if (idle_cycles != 0) begin
      starts_failed++;
    end
    check(idle_cycles == 0, $sformatf("%s: %0d idle cycles inside the frame, the first before beat %0d of row %0d",
                                      setting, idle_cycles, idle_column, idle_row));
    idle_cycles = 0;
  endtask

  task automatic wait_rows(input int count, input string setting);
    int cycles;
    cycles = 0;
    while (!(in_frame && row >= count) && cycles < 200 * count + 20000) begin
      @(posedge pix_clk);
      cycles++;
    end
    check(in_frame && row >= count, $sformatf("%s: no frame within %0d pixel cycles", setting, cycles));
  endtask

  // Assert both resets to empty the FIFO, then let the start wait for the side or setting of its kind.
  task automatic start_from_empty(input int kind, input int x, input int y);
    pix_rst_n = 1'b0;
    core_rst_n = 1'b0;
    pix_half_period = half_periods[clock_index];
    origin_x = x;
    origin_y = y;
    readout_enable = (kind != START_ENABLE);
    readout_hold = (kind == START_HOLD);
    idle_cycles = 0;
    #(800ns);
    @(negedge core_clk);
    #($urandom_range(4000, 100) * 1ps);

    case (kind)
      START_CORE: begin
        pix_rst_n = 1'b1;
        #(200ns);
        core_rst_n = 1'b1;
      end
      START_PIXEL: begin
        core_rst_n = 1'b1;
        #(300ns);
        pix_rst_n = 1'b1;
      end
      default: begin
        core_rst_n = 1'b1;
        pix_rst_n = 1'b1;
        #(500ns);
        @(negedge core_clk);
        readout_enable = 1'b1;
        readout_hold = 1'b0;
      end
    endcase
  endtask

  task automatic sweep_frame_starts(input int rows);
    string setting;
    for (int kind = 0; kind < 4; kind++) begin
      for (int phase = 0; phase < 4; phase++) begin
        for (int slice = 0; slice < 8; slice++) begin
          for (int port_wait = 0; port_wait <= 3; port_wait++) begin
            int x;
            x = 32 * $urandom_range(15) + 4 * slice + phase;
            if (x % 32 == pair_end_origins[phase] % 32) begin
              x = pair_end_origins[phase];
            end
            later_wait = port_wait;
            start_from_empty(kind, x, $urandom_range(511));
            setting = start_setting(kind);
            wait_rows(rows, setting);
            check_continuity(setting);
          end
        end
      end
    end
  endtask

  // Run whole frames, each started from an empty FIFO once the previous frame has left the port.
  task automatic run_frame_boundaries();
    string setting;
    later_wait = 3;

    start_from_empty(START_ENABLE, pair_end_origins[$urandom_range(3)], $urandom_range(511));
    setting = start_setting(START_ENABLE);
    wait_rows(1, setting);
    @(negedge core_clk);
    readout_hold = 1'b1;
    wait_frames(1);
    check_continuity(setting);
    check(readout_stopped, "readout running while held");

    @(negedge core_clk);
    origin_x = pair_end_origins[$urandom_range(3)];
    origin_y = $urandom_range(511);
    readout_hold = 1'b0;
    setting = start_setting(START_HOLD);
    wait_rows(1, setting);
    @(negedge core_clk);
    readout_enable = 1'b0;
    wait_frames(1);
    check_continuity(setting);
    check(readout_stopped, "readout running while disabled");

    @(negedge core_clk);
    origin_x = pair_end_origins[$urandom_range(3)];
    origin_y = $urandom_range(511);
    readout_enable = 1'b1;
    setting = start_setting(START_ENABLE);
    wait_rows(500, setting);
    check_continuity(setting);

    // Reset the pixel side alone near the frame's end, so that the next frame starts from an empty FIFO.
    @(negedge core_clk);
    origin_x = pair_end_origins[$urandom_range(3)];
    origin_y = $urandom_range(511);
    pix_rst_n = 1'b0;
    #(200ns);
    pix_rst_n = 1'b1;
    setting = start_setting(START_PIXEL);
    wait_rows(4, setting);
    check_continuity(setting);
  endtask

  // beats taken since the last reset
  bit          collect_beats = 1'b0;
  logic [17:0] taken_beats [$];

  always @(posedge pix_clk) begin
    if (!collect_beats || !core_rst_n || !pix_rst_n) begin
      taken_beats = {};
    end else if (pix_tvalid && pix_tready) begin
      taken_beats.push_back({pix_tuser, pix_tlast, pix_tdata});
    end
  end

  int staged_resets = 0;
  int staged_hits = 0;
  int staged_failed = 0;

  function automatic logic [15:0] beat_pixels(input int x, input int y, input int beat);
    logic [15:0] data;
    for (int i = 0; i < 4; i++) begin
      data[4*i +: 4] = pixel((x + 4 * (beat % 128) + i) % 512, (y + beat / 128) % 512);
    end
    return data;
  endfunction

  // Compare the first two rows taken after the reset with the new frame, which alone may carry pix_tuser.
  task automatic check_rows_after_reset(input int x, input int y, input logic [15:0] stale, input string setting);
    int cycles;
    int bad;
    cycles = 0;
    while (taken_beats.size() < 256 && cycles < 20000) begin
      @(posedge pix_clk);
      cycles++;
    end
    bad = 0;
    if (taken_beats.size() < 256) begin
      bad++;
      check(1'b0, $sformatf("%s: %0d beats within %0d pixel cycles after the reset",
                            setting, taken_beats.size(), cycles));
    end
    for (int n = 0; n < taken_beats.size() && n < 256 && bad == 0; n++) begin
      logic [17:0] beat;
      beat = taken_beats[n];
      if (beat[17] != (n == 0) || beat[16] != (n % 128 == 127) || beat[15:0] != beat_pixels(x, y, n)) begin
        bad++;
        check(1'b0, $sformatf("%s: beat %0d after the reset has tuser %0d, tlast %0d, pixels %h, expected %0d, %0d, %h%s",
                              setting, n, beat[17], beat[16], beat[15:0], n == 0, n % 128 == 127,
                              beat_pixels(x, y, n),
                              (beat[15:0] == stale) ? " (the first beat of the frame before the reset)" : ""));
      end
    end
    if (bad != 0) begin
      staged_failed++;
    end
  endtask

  // Place a core reset a number of quarter pixel cycles after a frame's first beat enters the empty FIFO.
  task automatic reset_near_first_beat(input int x, input int y, input int quarters);
    int      next_x;
    int      next_y;
    realtime reset_at;
    string   setting;

    pix_rst_n = 1'b0;
    core_rst_n = 1'b0;
    origin_x = x;
    origin_y = y;
    #(800ns);
    @(negedge core_clk);
    #($urandom_range(4000, 100) * 1ps);
    core_rst_n = 1'b1;
    pix_rst_n = 1'b1;

    @(posedge core_clk iff dut.u_fifo.write_take);
    repeat (quarters / 4) @(posedge pix_clk);
    #((quarters % 4) * pix_half_period / 2 + $urandom_range(90, 5) * pix_half_period / 200);
    core_rst_n = 1'b0;
    reset_at = $realtime;

    // pick a new origin whose first beat differs, so that a stale beat shows
    do begin
      next_x = $urandom_range(511);
      next_y = $urandom_range(511);
    end while (beat_pixels(next_x, next_y, 0) == beat_pixels(x, y, 0));
    origin_x = next_x;
    origin_y = next_y;
    setting = $sformatf("origin (%0d, %0d) then (%0d, %0d), read wait %0d, core reset %0.2f pixel cycles after the first write",
                        x, y, next_x, next_y, later_wait, quarters / 4.0);

    // note whether the restart met a staged first beat
    @(posedge pix_clk iff dut.u_fifo.read_restart);
    staged_resets++;
    if (!pix_tvalid && pix_tuser) begin
      staged_hits++;
    end

    #(800ns - ($realtime - reset_at));
    @(negedge core_clk);
    core_rst_n = 1'b1;
    check_rows_after_reset(next_x, next_y, beat_pixels(x, y, 0), setting);
  endtask

  task automatic sweep_resets_near_first_beat();
    int origins [5];
    int waits [2] = '{0, 3};
    int hits_before;
    for (int phase = 0; phase < 4; phase++) begin
      origins[phase] = pair_end_origins[phase];
    end
    origins[4] = 32 * $urandom_range(15);
    clock_index = 0;
    pix_half_period = half_periods[clock_index];
    readout_enable = 1'b1;
    readout_hold = 1'b0;
    collect_beats = 1'b1;
    for (int o = 0; o < 5; o++) begin
      for (int w = 0; w < 2; w++) begin
        hits_before = staged_hits;
        later_wait = waits[w];
        for (int quarters = 4; quarters < 24; quarters++) begin
          reset_near_first_beat(origins[o], $urandom_range(511), quarters);
        end
        $display("origin x %0d, read wait %0d: %0d of 20 core resets met a staged first beat",
                 origins[o], later_wait, staged_hits - hits_before);
      end
    end
    collect_beats = 1'b0;
    check(staged_hits != 0, "no core reset met a staged first beat");
  endtask

  int seed;
  int started_at_stop;
  int slow_gaps;
  int errors_before;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    content_seed = seed;
    $display("readout_tb: seed %0d", seed);
    #(3ns);
    core_rst_n = 1'b0;
    pix_rst_n = 1'b0;
    #(100ns);
    core_rst_n = 1'b1;
    pix_rst_n = 1'b1;

    $display("step: frames at full rate with moving origins");
    wait_frames(3);
    check(gaps_with_ready >= 0, "no frame measured at full rate");
    measure_between = 1'b0;

    $display("step: slow partitions at full display rate");
    slow_percent = 40;
    wait_frames(1);
    slow_gaps = gaps_with_ready;

    $display("step: display stalls and slow partitions");
    pix_tready_always = 1'b0;
    ready_percent = 40;
    slow_percent = 40;
    wait_frames(1);
    pix_tready_always = 1'b1;
    slow_percent = 10;

    $display("step: hold at the frame boundary");
    readout_hold = 1'b1;
    wait (readout_stopped);
    started_at_stop = frames_started;
    repeat (200) @(posedge core_clk);
    check(readout_stopped && frames_started == started_at_stop, "readout left the stop while held");
    readout_hold = 1'b0;
    readout_enable = 1'b0;
    repeat (50) @(posedge core_clk);
    check(readout_stopped, "readout started while disabled");
    readout_enable = 1'b1;
    wait_frames(1);

    $display("step: pixel reset alone in mid-frame");
    wait (row == 100);
    pix_rst_n = 1'b0;
    #(50ns);
    pix_rst_n = 1'b1;
    wait_frames(1);

    $display("step: core reset alone in mid-frame");
    wait (row == 300);
    core_rst_n = 1'b0;
    #(200ns);
    core_rst_n = 1'b1;
    wait_frames(1);

    $display("step: frame starts from an empty FIFO with read waits of 0 to 3 cycles");
    errors_before = errors;
    move_origin = 1'b0;
    slow_percent = 0;
    fixed_waits = 1'b1;
    continuity_check = 1'b1;
    for (clock_index = 0; clock_index < 3; clock_index++) begin
      $display("step: frame starts at pix_clk %0d MHz", clock_rates[clock_index]);
      sweep_frame_starts(2);
      run_frame_boundaries();
    end
    continuity_check = 1'b0;
    if (starts_failed == 0 && errors == errors_before) begin
      $display("PASS frame start without idle cycles: %0d starts", starts_checked);
    end else begin
      $display("FAIL frame start without idle cycles: %0d of %0d starts with idle cycles, %0d errors",
               starts_failed, starts_checked, errors - errors_before);
    end

    $display("step: core reset near a frame's first beat at pix_clk 65 MHz");
    errors_before = errors;
    sweep_resets_near_first_beat();
    if (staged_failed == 0 && errors == errors_before) begin
      $display("PASS core reset while a first beat is staged: %0d resets, %0d of them with the beat staged",
               staged_resets, staged_hits);
    end else begin
      $display("FAIL core reset while a first beat is staged: %0d of %0d resets with a wrong stream after, %0d with the beat staged, %0d errors",
               staged_failed, staged_resets, staged_hits, errors - errors_before);
    end

    $display("readout_tb: %0d frames, %0d beats, %0d checks, %0d errors", frames_done, beats, checks, errors);
    $display("readout_tb: at full display rate, at most %0d idle pixel cycles between frames, %0d inside a frame with slow partitions",
             frame_gap_max, slow_gaps);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #(60ms);
    $display("ERROR: watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
