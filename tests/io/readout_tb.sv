// Readout testbench

module readout_tb;
  import ppi_pkg::*;

  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic pix_rst_n = 1'b1;

  always #5ns core_clk = ~core_clk;

  initial begin
    #(2.3ns);
    forever #(7.692ns) pix_clk = ~pix_clk;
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

  // partition read ports: four-entry input FIFO, in-order answers after a random delay
  int slow_percent = 10;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [TAG_BITS-1:0] queue [$];
    int                  wait_cycles = 0;
    logic                registered_valid = 1'b0;
    logic [TAG_BITS-1:0] registered_word;

    always @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        queue = {};
        registered_valid <= 1'b0;
        rd_resp_valid[b] <= 1'b0;
        rd_credit[b] <= 1'b0;
        wait_cycles = 0;
      end else begin
        registered_valid <= rd_valid[b];
        registered_word <= rd_word[b];
        if (registered_valid) begin
          queue.push_back(registered_word);
          check(queue.size() <= PORT_CREDITS, $sformatf("partition %0d read FIFO overflow", b));
        end
        rd_resp_valid[b] <= 1'b0;
        rd_credit[b] <= 1'b0;
        if (wait_cycles > 0) begin
          wait_cycles--;
        end else if (queue.size() != 0) begin
          logic [TAG_BITS-1:0] tag;
          logic [WORD_BITS-1:0] word;
          int v;
          int k;
          tag = queue.pop_front();
          v = tag[9:2];
          k = {tag[1:0], 2'(tag[11:10] - tag[3:2])};
          for (int n = 0; n < WORD_NIBBLES; n++) begin
            word[4*n +: 4] = pixel(2 * (16 * k + n) + b % 2, 2 * v + b / 2);
          end
          rd_resp_valid[b] <= 1'b1;
          rd_resp_data[b] <= word;
          rd_credit[b] <= 1'b1;
          wait_cycles = ($urandom_range(99) < slow_percent) ? $urandom_range(24, 4) : $urandom_range(3, 1);
        end
      end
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

  int seed;
  int started_at_stop;
  int slow_gaps;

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
    #(20ms);
    $display("ERROR: watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
