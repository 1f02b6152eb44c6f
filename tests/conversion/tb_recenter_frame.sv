// Recenter and frame order testbench

module tb_recenter_frame;
  import ppi_pkg::*;

  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pix_rst_n = 1'b0;

  always #5 core_clk = ~core_clk;

  initial begin
    #2.3;
    forever #7.692 pix_clk = ~pix_clk;
  end

  // registers
  logic                           recenter_request = 1'b0;
  logic [IMAGE_BITS-1:0]          staged_origin_x = '0;
  logic [IMAGE_BITS-1:0]          staged_origin_y = '0;
  logic                           settings_load;
  logic                           readout_enable = 1'b1;

  // sweep control
  logic [IMAGE_BITS-1:0]          applied_x;
  logic [IMAGE_BITS-1:0]          applied_y;
  logic                           setup_hold;
  logic                           walker_hold;
  logic                           clear_done;
  logic                           readout_hold;
  logic                           readout_stopped;
  logic [BANKS-1:0]               swp_valid;
  logic [BANKS-1:0][1:0]          swp_op;
  logic [BANKS-1:0][TAG_BITS-1:0] swp_word;
  logic [BANKS-1:0][15:0]         swp_arg;
  logic [BANKS-1:0]               swp_credit = '0;
  logic [BANKS-1:0]               swp_valid_next;
  logic [BANKS-1:0]               bank_idle = '1;
  logic                           clear_busy;
  logic                           recenter_pending;
  logic                           decay_active;

  ppi_sweep_ctrl u_sweep_ctrl (
    .core_clk         (core_clk),
    .free_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_enable      (1'b0),
    .recenter_request (recenter_request),
    .staged_origin_x  (staged_origin_x),
    .staged_origin_y  (staged_origin_y),
    .settings_load    (settings_load),
    .decay_interval   (16'd0),
    .decay_step       (4'd0),
    .applied_x        (applied_x),
    .applied_y        (applied_y),
    .setup_hold       (setup_hold),
    .setup_busy       (1'b0),
    .walker_hold      (walker_hold),
    .walker_busy      (1'b0),
    .clear_request    (1'b0),
    .clear_done       (clear_done),
    .readout_hold     (readout_hold),
    .readout_stopped  (readout_stopped),
    .switch_empty     (1'b1),
    .swp_valid        (swp_valid),
    .swp_op           (swp_op),
    .swp_word         (swp_word),
    .swp_arg          (swp_arg),
    .swp_credit       (swp_credit),
    .swp_valid_next   (swp_valid_next),
    .bank_idle        (bank_idle),
    .clear_busy       (clear_busy),
    .recenter_pending (recenter_pending),
    .decay_active     (decay_active)
  );

  // readout below its clock gate, enabled as at the top level
  logic                           readout_clock_enable;
  logic                           readout_gated_clk;
  logic                           readout_activity;
  logic [BANKS-1:0]               rd_valid;
  logic [BANKS-1:0]               rd_valid_next;
  logic [BANKS-1:0][TAG_BITS-1:0] rd_word;
  logic [BANKS-1:0]               rd_credit = '0;
  logic [BANKS-1:0]               rd_resp_valid = '0;
  logic [BANKS-1:0][WORD_BITS-1:0] rd_resp_data;
  logic [15:0]                    pix_tdata;
  logic                           pix_tvalid;
  logic                           pix_tready = 1'b1;
  logic                           pix_tlast;
  logic                           pix_tuser;

  ppi_clock_gate u_readout_gate (
    .clk         (core_clk),
    .enable      (readout_clock_enable),
    .test_enable (1'b0),
    .gated_clk   (readout_gated_clk)
  );

  ppi_readout u_readout (
    .core_clk          (core_clk),
    .readout_gated_clk (readout_gated_clk),
    .core_rst_n        (core_rst_n),
    .pix_clk           (pix_clk),
    .pix_rst_n         (pix_rst_n),
    .readout_enable    (readout_enable),
    .readout_hold      (readout_hold),
    .origin_x          (applied_x),
    .origin_y          (applied_y),
    .readout_stopped   (readout_stopped),
    .readout_activity  (readout_activity),
    .rd_valid          (rd_valid),
    .rd_valid_next     (rd_valid_next),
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

  ppi_bank_wake u_bank_wake (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .upd_valid            ('0),
    .upd_valid_next       ('0),
    .upd_credit           ('0),
    .swp_valid            (swp_valid),
    .swp_valid_next       (swp_valid_next),
    .swp_credit           (swp_credit),
    .rd_valid             (rd_valid),
    .rd_valid_next        (rd_valid_next),
    .rd_credit            (rd_credit),
    .rd_resp_valid        (rd_resp_valid),
    .bank_idle            (bank_idle),
    .readout_activity     (readout_activity),
    .bank_clock_enable    (),
    .readout_clock_enable (readout_clock_enable)
  );

  int errors = 0;

  // image in partition order, and one copy for each of the last two frames as they started
  logic [3:0] image [4][4096][16];
  logic [3:0] shown [2][4][4096][16];

  function automatic int word_of(input int x, input int y);
    int u;
    int v;
    int k;
    u = x >> 1;
    v = y >> 1;
    k = u >> 4;
    return ((k + v) % 4) * 1024 + 4 * v + (k >> 2);
  endfunction

  // fill every pixel with a nonzero value that depends on the seed
  task automatic fill(input int seed);
    for (int x = 0; x < 512; x++) begin
      for (int y = 0; y < 512; y++) begin
        image[2 * (y % 2) + (x % 2)][word_of(x, y)][(x >> 1) % 16] = 4'(1 + (x * 7 + y * 13 + seed) % 15);
      end
    end
  endtask

  // partitions: sweep operations served at once, reads answered in order after one to three cycles
  int quiet [4];

  // No decay interval is set here, so every operation is a clear.
  task automatic apply(input int p, input logic [1:0] op, input logic [11:0] word, input logic [15:0] argument);
    case (op)
      SWP_CLEAR_NIBBLES: begin
        for (int n = 0; n < 16; n++) begin
          if (argument[n]) image[p][word][n] = 4'd0;
        end
      end
      SWP_CLEAR_WORDS: begin
        for (int m = 0; m < 4; m++) begin
          if (argument[m]) begin
            for (int n = 0; n < 16; n++) begin
              image[p][{2'(m), word[9:0]}][n] = 4'd0;
            end
          end
        end
      end
      default: begin
        $display("FAIL partition %0d got operation %0d", p, op);
        errors++;
      end
    endcase
  endtask

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [29:0]         sweep_queue [$];
    logic [TAG_BITS-1:0] read_queue [$];
    logic                read_registered = 1'b0;
    logic [TAG_BITS-1:0] read_word_registered;
    int                  read_wait = 0;

    always @(posedge core_clk) begin
      swp_credit[b] <= 1'b0;
      rd_credit[b] <= 1'b0;
      rd_resp_valid[b] <= 1'b0;
      quiet[b]++;

      // sweep port
      if (swp_valid[b]) begin
        if (sweep_queue.size() == PORT_CREDITS) begin
          $display("FAIL partition %0d sweep FIFO overflow", b);
          errors++;
        end
        sweep_queue.push_back({swp_op[b], swp_word[b], swp_arg[b]});
      end
      if (sweep_queue.size() != 0) begin
        logic [29:0] op;
        op = sweep_queue.pop_front();
        apply(b, op[29:28], op[27:16], op[15:0]);
        swp_credit[b] <= 1'b1;
        quiet[b] = 0;
      end

      // read port, credit with the response
      read_registered <= rd_valid[b];
      read_word_registered <= rd_word[b];
      if (read_registered) begin
        read_queue.push_back(read_word_registered);
        if (read_queue.size() > PORT_CREDITS) begin
          $display("FAIL partition %0d read FIFO overflow", b);
          errors++;
        end
      end
      if (read_wait > 0) begin
        read_wait--;
      end else if (read_queue.size() != 0) begin
        logic [TAG_BITS-1:0] tag;
        logic [WORD_BITS-1:0] word;
        tag = read_queue.pop_front();
        for (int n = 0; n < WORD_NIBBLES; n++) word[4*n +: 4] = image[b][tag][n];
        rd_resp_valid[b] <= 1'b1;
        rd_resp_data[b] <= word;
        rd_credit[b] <= 1'b1;
        read_wait = $urandom_range(2);
        quiet[b] = 0;
      end
      bank_idle[b] <= (sweep_queue.size() == 0) && (read_queue.size() == 0) && (quiet[b] >= 3);
    end
  end

  // registers: a load takes the staged set
  always @(posedge core_clk) begin
    if (settings_load) begin
      if (!recenter_request) begin
        $display("FAIL load without a staged set");
        errors++;
      end
      recenter_request <= 1'b0;
    end
  end

  // take a copy of the image and the origin at each frame start
  logic [17:0] frame_origin [$];
  int          frames_started = 0;

  always @(posedge readout_gated_clk) begin
    if (core_rst_n && u_readout.u_fetch.frame_start) begin
      shown[frames_started % 2] = image;
      frame_origin.push_back({applied_x, applied_y});
      frames_started++;
    end
  end

  // A recenter's load, clear and origin switch must fall between frames.
  logic [17:0] applied_before;
  logic        stopped_before = 1'b1;
  int          order_reports = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      string what;
      what = "";
      if ({applied_x, applied_y} != applied_before && !stopped_before) what = "origin switched";
      if (swp_valid != '0 && !readout_stopped) what = "clear sent";
      if (settings_load && !readout_stopped) what = "set loaded";
      if (what != "") begin
        if (order_reports < 3) $display("FAIL %s while the readout reads a frame, at %0t", what, $time);
        order_reports++;
        errors++;
      end
    end
    applied_before = {applied_x, applied_y};
    stopped_before = readout_stopped;
  end

  // check every frame against the image as it stood at the frame start
  int frames_shown = 0;
  int row = 0;
  int column = 0;
  int wrong = 0;
  bit in_frame = 1'b0;
  logic [17:0] shown_origin;

  always @(posedge pix_clk) begin
    if (pix_rst_n && pix_tvalid && pix_tready) begin
      if (pix_tuser) begin
        if (in_frame || frame_origin.size() == 0) begin
          $display("FAIL frame start at row %0d column %0d, %0d origins queued", row, column, frame_origin.size());
          errors++;
        end
        shown_origin = frame_origin.size() != 0 ? frame_origin.pop_front() : '0;
        in_frame = 1'b1;
        row = 0;
        column = 0;
        wrong = 0;
      end
      if (in_frame) begin
        for (int i = 0; i < 4; i++) begin
          int x;
          int y;
          logic [3:0] expected;
          x = (shown_origin[17:9] + 4 * column + i) % 512;
          y = (shown_origin[8:0] + row) % 512;
          expected = shown[frames_shown % 2][2 * (y % 2) + (x % 2)][word_of(x, y)][(x >> 1) % 16];
          if (pix_tdata[4*i +: 4] !== expected) begin
            if (wrong < 3) begin
              $display("FAIL frame %0d at origin (%0d, %0d): screen pixel (%0d, %0d) is %0d, %0d at the frame start",
                       frames_shown, shown_origin[17:9], shown_origin[8:0], 4 * column + i, row,
                       pix_tdata[4*i +: 4], expected);
            end
            wrong++;
          end
        end
        if (column == 127) begin
          column = 0;
          row++;
        end else begin
          column++;
        end
        if (row == 512) begin
          $display("frame %0d: origin (%0d, %0d), %0d pixels differ from the image at its start",
                   frames_shown, shown_origin[17:9], shown_origin[8:0], wrong);
          if (wrong != 0) errors++;
          frames_shown++;
          in_frame = 1'b0;
        end
      end
    end
  end

  // staged commits, sampled mid-cycle
  task automatic stage(input logic [17:0] origin);
    @(negedge core_clk);
    staged_origin_x = origin[17:9];
    staged_origin_y = origin[8:0];
    recenter_request = 1'b1;
  endtask

  task automatic wait_frame_start();
    int started;
    int cycles;
    started = frames_started;
    cycles = 0;
    while (frames_started == started && cycles < 250000) begin
      @(negedge core_clk);
      cycles++;
    end
    if (frames_started == started) begin
      $display("FAIL no frame started within 250000 cycles");
      errors++;
    end
  endtask

  task automatic wait_load(output int cycles);
    cycles = 0;
    while (!settings_load && cycles < 250000) begin
      @(negedge core_clk);
      cycles++;
    end
    if (!settings_load) begin
      $display("FAIL no load within 250000 cycles");
      errors++;
    end
  endtask

  task automatic wait_origin(input logic [17:0] origin, output int cycles);
    cycles = 0;
    while ({applied_x, applied_y} != origin && cycles < 250000) begin
      @(negedge core_clk);
      cycles++;
    end
    if ({applied_x, applied_y} != origin) begin
      $display("FAIL origin (%0d, %0d) not applied within 250000 cycles", origin[17:9], origin[8:0]);
      errors++;
    end
  endtask

  // Commit A by (255, 255) just after a frame starts, then B by (65, 65) more, offset cycles after A's load.
  // The image is filled again at A's load, while the readout is stopped, so that B's band has pixels to clear.
  // Each trial moves the origin by a whole number of words, so that A's band clear takes the same cycles
  // every time. Cycles count from A's load, and A's finish is the cycle before A's origin shows.
  task automatic commit_during_clear(input int offset, input int seed, output int finish, output int frame_at,
                                     output bit frame_between);
    logic [17:0] first;
    logic [17:0] second;
    int cycle;
    int waited;
    int frame_after;
    bit frame_open;
    bit reported;

    order_reports = 0;

    wait_frame_start();
    first = {applied_x + 9'd255, applied_y + 9'd255};
    second = {first[17:9] + 9'd65, first[8:0] + 9'd65};
    stage(first);
    @(negedge core_clk);
    wait_load(waited);
    fill(seed);

    // commit B and follow A's finish, the frame after it and B
    cycle = 0;
    finish = -1;
    frame_at = -1;
    frame_open = 1'b0;
    frame_between = 1'b0;
    reported = 1'b0;
    while ({applied_x, applied_y} != second && cycle < offset + 250000) begin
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
          if (frame_open) $display("recenter: frame after A ended %0d cycles after A's finish", cycle - finish);
          frame_open = 1'b0;
        end else if (!frame_open) begin
          frame_open = 1'b1;
          frame_between = 1'b1;
          frame_at = cycle - finish - 1;
          frame_after = frames_started - 1;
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

    // let the frame after A reach the display
    repeat (3) @(negedge core_clk);
    cycle = 0;
    while (frame_between && frames_shown <= frame_after && cycle < 250000) begin
      @(negedge core_clk);
      cycle++;
    end
  endtask

  initial begin
    int waited;
    int finish;
    int started;
    int errors_before;
    int positions [$];
    int offsets [$];
    logic [17:0] target;

    fill(3);
    #100;
    core_rst_n = 1'b1;
    pix_rst_n = 1'b1;

    $display("recenter: full clear after reset");
    wait_frame_start();
    if (clear_busy || readout_hold) begin
      $display("FAIL frame started during the full clear");
      errors++;
    end

    // recenter with the readout disabled
    errors_before = errors;
    readout_enable = 1'b0;
    while (!readout_stopped) @(negedge core_clk);
    fill(5);
    started = frames_started;
    target = {9'd100, 9'd7};
    stage(target);
    wait_origin(target, waited);
    repeat (3) @(negedge core_clk);
    if (recenter_pending || clear_busy || frames_started != started) begin
      $display("FAIL STATUS bit 3 %0b, bit 1 %0b, %0d frames started", recenter_pending, clear_busy,
               frames_started - started);
      errors++;
    end
    $display("%s recenter: readout disabled, origin applied %0d cycles after the commit",
             (errors == errors_before) ? "PASS" : "FAIL", waited);
    readout_enable = 1'b1;

    // recenter with the readout running, which also measures A's band clear
    errors_before = errors;
    wait_frame_start();
    target = {applied_x + 9'd255, applied_y + 9'd255};
    stage(target);
    @(negedge core_clk);
    wait_load(waited);
    wait_origin(target, finish);
    finish--;
    wait_frame_start();
    if (frame_origin[$] != target) begin
      $display("FAIL frame after the recenter took origin (%0d, %0d)", frame_origin[$][17:9], frame_origin[$][8:0]);
      errors++;
    end
    $display("%s recenter: readout running, load %0d cycles after the commit, band clear finished %0d cycles after the load",
             (errors == errors_before) ? "PASS" : "FAIL", waited, finish);

    // move on by (65, 65) as a trial does
    target = {applied_x + 9'd65, applied_y + 9'd65};
    stage(target);
    wait_origin(target, waited);

    // sweep B's commit over A's band clear and the cycles after its finish
    offsets = {1, finish / 2};
    for (int k = finish - 4; k <= finish + 3; k++) offsets.push_back(k);
    foreach (offsets[i]) begin
      int trial_finish;
      int frame_at;
      bit frame_between;
      errors_before = errors;
      commit_during_clear(offsets[i], 11 + i, trial_finish, frame_at, frame_between);
      positions.push_back(offsets[i] - trial_finish);

      // The gated fetch takes its frame at the end of A's finish + 2, so it must get one after A.
      if (offsets[i] <= trial_finish && !frame_between) begin
        $display("FAIL no frame between A and B");
        errors++;
      end
      if (frame_between) begin
        $display("%s recenter: B committed at A's finish %0d, frame after A taken at the end of A's finish + %0d",
                 (errors == errors_before) ? "PASS" : "FAIL", offsets[i] - trial_finish, frame_at);
      end else begin
        $display("%s recenter: B committed at A's finish %0d, no frame between A and B",
                 (errors == errors_before) ? "PASS" : "FAIL", offsets[i] - trial_finish);
      end
    end
    foreach (positions[i]) begin
      if (positions[i] != offsets[i] - finish) begin
        $display("FAIL A's band clear took %0d cycles in a trial, %0d in the first run", offsets[i] - positions[i], finish);
        errors++;
      end
    end

    // let the last full frame reach the display
    wait_frame_start();
    wait (frames_shown == frames_started - 1);

    $display("recenter: %0d frames shown", frames_shown);
    if (errors == 0) begin
      $display("PASS tb_recenter_frame");
    end else begin
      $display("FAIL tb_recenter_frame: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL tb_recenter_frame: watchdog at %0t", $time);
    $finish;
  end

endmodule
