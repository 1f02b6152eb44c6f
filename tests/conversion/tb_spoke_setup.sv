// Spoke setup testbench

module tb_spoke_setup;
  import ppi_pkg::*;

  `include "setup_vectors.svh"

  typedef struct packed {
    logic [15:0] azimuth;
    logic [15:0] heading;
    logic        north_up;
    logic [15:0] step;
    logic [15:0] offset_x;
    logic [15:0] offset_y;
    logic [15:0] translation_x;
    logic [15:0] translation_y;
    logic [10:0] gap_start;
    logic [7:0]  threshold;
    logic        standby;
    logic [15:0] x0;
    logic [15:0] y0;
    logic [17:0] dx;
    logic [17:0] dy;
    logic [17:0] gap_dx;
    logic [17:0] gap_dy;
    logic        gap_enable;
    logic        clear_first;
    logic        seeded;
  } vector_t;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic spoke_toggle = 1'b0;
  logic [1:0][15:0] spoke_azimuth = '0;
  logic [1:0][15:0] spoke_heading = '0;
  logic drop_toggle = 1'b0;
  logic vid_in_reset = 1'b0;
  logic release_toggle;
  logic core_in_reset;
  logic convert_enable = 1'b1;
  logic setup_hold = 1'b0;
  logic [15:0] offset_x = '0;
  logic [15:0] offset_y = '0;
  logic [15:0] translation_x = '0;
  logic [15:0] translation_y = '0;
  logic [15:0] range_step = 16'h4000;
  logic north_up = 1'b0;
  logic [10:0] gap_start = 11'd1024;
  logic [7:0] threshold = 8'd16;
  logic desc_valid;
  logic desc_ready = 1'b0;
  logic desc_buffer;
  logic [15:0] desc_x0;
  logic [15:0] desc_y0;
  logic [17:0] desc_dx;
  logic [17:0] desc_dy;
  logic [17:0] desc_gap_dx;
  logic [17:0] desc_gap_dy;
  logic desc_gap_enable;
  logic [10:0] desc_gap_start;
  logic [7:0] desc_threshold;
  logic desc_clear_first;
  logic buffer_release = 1'b0;
  logic setup_busy;
  logic spoke_count_increment;
  logic drop_count_increment;

  int errors = 0;
  int drops = 0;
  int converted = 0;
  int releases = 0;
  logic [1:0] buffer_busy = '0;
  logic fill_index = 1'b0;
  logic release_index = 1'b0;
  bit cordic_seen = 1'b0;

  // The walker's last word reaches the receiver within 8 vid_clk cycles, 6 for the toggle crossing and 2 for the core.
  localparam int WALK_RELEASE_LIMIT = 8;
  localparam int BUFFER1_RELEASE_LIMIT = 32;
  localparam int VID_RESET_CYCLES = 8;

  // receiver side
  logic vid_clk = 1'b0;
  logic vid_rst_n = 1'b1;
  logic [3:0] release_sync = '0;
  logic release_followed = 1'b0;
  logic [1:0] core_reset_sync = '0;
  logic [2:0] warmup = '0;
  int vid_cycle = 0;
  int rise_cycle = 0;
  int flag_fall_cycle = 0;
  int released_at [2] = '{0, 0};

  always #5 core_clk = ~core_clk;

  initial begin
    #3;
    forever #10 vid_clk = ~vid_clk;
  end

  ppi_spoke_setup dut (.*);

  // stop a run that hangs on a buffer that never comes back
  initial begin
    #2ms;
    $display("FAIL tb_spoke_setup: time-out, buffers busy %b", buffer_busy);
    $finish;
  end

  // count status pulses
  always @(posedge core_clk) begin
    if (dut.cordic_start) cordic_seen = 1'b1;
    if (drop_count_increment) drops++;
    if (spoke_count_increment) converted++;
  end

  // count vid_clk cycles
  always @(posedge vid_clk) vid_cycle <= vid_cycle + 1;

  // The release synchronizer keeps running through a vid reset, because the level held on the toggle marks a walk on buffer 0.
  always @(posedge vid_clk) release_sync <= {release_sync[2:0], release_toggle};

  // model the receiver's in-reset flag and buffer release
  always @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      vid_in_reset <= 1'b1;
      warmup <= '0;
      release_followed <= 1'b0;
      core_reset_sync <= '0;
      buffer_busy <= 2'b11;
      release_index <= 1'b0;
      released_at <= '{-1, -1};
    end else begin
      core_reset_sync <= {core_reset_sync[0], core_in_reset};
      release_followed <= release_sync[3];
      if (vid_in_reset) begin
        warmup <= warmup + 3'd1;
        if (warmup == 3'(VID_RESET_CYCLES - 1)) begin
          vid_in_reset <= 1'b0;
          flag_fall_cycle <= vid_cycle;
        end
      end
      if (core_reset_sync[1]) begin
        buffer_busy <= '0;
        release_index <= 1'b0;
      end else if (vid_in_reset) begin
        buffer_busy <= {1'b1, release_sync[3]};
        release_index <= ~release_sync[3];
        if ((warmup == 3'(VID_RESET_CYCLES - 1)) && !release_sync[3]) begin
          released_at[0] <= vid_cycle;
        end
      end else if (release_sync[3] != release_followed) begin
        releases++;
        if (!buffer_busy[release_index]) begin
          $display("FAIL release of free buffer %0d", release_index);
          errors++;
        end
        if (released_at[release_index] < 0) begin
          released_at[release_index] <= vid_cycle;
        end
        buffer_busy[release_index] <= 1'b0;
        release_index <= ~release_index;
      end
    end
  end

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] want, input int spoke);
    if (got !== want) begin
      $display("FAIL spoke %0d %s got %h want %h", spoke, name, got, want);
      errors++;
    end
  endtask

  task automatic send_spoke(input logic [15:0] azimuth, input logic [15:0] heading);
    while (buffer_busy[fill_index]) @(posedge core_clk);
    cordic_seen = 1'b0;
    spoke_azimuth[fill_index] = azimuth;
    spoke_heading[fill_index] = heading;
    buffer_busy[fill_index] = 1'b1;
    repeat (2) @(posedge core_clk);
    spoke_toggle = ~spoke_toggle;
    fill_index = ~fill_index;
  endtask

  task automatic take_descriptor();
    @(negedge core_clk);
    desc_ready = 1'b1;
    @(negedge core_clk);
    desc_ready = 1'b0;
  endtask

  task automatic release_buffer();
    @(negedge core_clk);
    buffer_release = 1'b1;
    @(negedge core_clk);
    buffer_release = 1'b0;
  endtask

  task automatic wait_descriptor(input int limit);
    int cycles = 0;
    while (!desc_valid && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
  endtask

  // pulse vid_rst_n for its minimum length and check the level the core holds on the release toggle
  task automatic vid_reset(input logic hold_level);
    @(negedge core_clk);
    vid_rst_n = 1'b0;
    spoke_toggle = 1'b0;
    drop_toggle = 1'b0;
    fill_index = 1'b0;
    repeat (VID_RESET_CYCLES) @(posedge vid_clk);
    check("release level in reset", 32'(release_toggle), 32'(hold_level), -1);
    @(negedge vid_clk);
    vid_rst_n = 1'b1;
    rise_cycle = vid_cycle;
  endtask

  // Check when each buffer came back after a vid reset. The walk buffer is the one that a walk
  // still reads once the reset has ended (-1 for none), and walk_end is the vid_clk cycle at which
  // the walker read its last word. Buffer 1 is allowed 32 cycles from the later of the reset's
  // rise and buffer 0's release, because it never goes before buffer 0.
  task automatic check_reset_releases(input string name, input int walk_buffer, input int walk_end);
    int buffer1_start;
    $display("setup: %s released buffer 0 at %0d and buffer 1 at %0d vid_clk cycles after the reset",
             name, released_at[0] - rise_cycle, released_at[1] - rise_cycle);
    if (released_at[0] < 0 || released_at[1] < 0) begin
      $display("FAIL %s: buffer not released", name);
      errors++;
      return;
    end
    if (walk_buffer == 0) begin
      if (released_at[0] < walk_end || released_at[0] > walk_end + WALK_RELEASE_LIMIT) begin
        $display("FAIL %s: buffer 0 released at %0d, walk ended at %0d", name, released_at[0], walk_end);
        errors++;
      end
    end else if (released_at[0] != flag_fall_cycle) begin
      $display("FAIL %s: buffer 0 released at %0d, not at the reset's end %0d", name, released_at[0], flag_fall_cycle);
      errors++;
    end
    if (walk_buffer == 1) begin
      if (released_at[1] < walk_end || released_at[1] > walk_end + WALK_RELEASE_LIMIT) begin
        $display("FAIL %s: buffer 1 released at %0d, walk ended at %0d", name, released_at[1], walk_end);
        errors++;
      end
    end else begin
      buffer1_start = (released_at[0] > rise_cycle) ? released_at[0] : rise_cycle;
      if (released_at[1] > buffer1_start + BUFFER1_RELEASE_LIMIT) begin
        $display("FAIL %s: buffer 1 released %0d cycles late", name, released_at[1] - buffer1_start - BUFFER1_RELEASE_LIMIT);
        errors++;
      end
    end
    if (released_at[1] < released_at[0]) begin
      $display("FAIL %s: buffer 1 released before buffer 0", name);
      errors++;
    end
  endtask

  // wait until a vid_clk cycle count after the reset's rise
  task automatic wait_after_reset(input int cycles);
    while (vid_cycle < rise_cycle + cycles) @(posedge core_clk);
  endtask

  // convert one spoke with the walker done soon after
  task automatic convert_spoke(input logic [15:0] azimuth, input logic expected_buffer);
    send_spoke(azimuth, 16'h0000);
    wait_descriptor(1000);
    check("descriptor", 32'(desc_valid), 1, -1);
    check("buffer", 32'(desc_buffer), 32'(expected_buffer), -1);
    take_descriptor();
    repeat (5) @(posedge core_clk);
    release_buffer();
    repeat (40) @(posedge core_clk);
    check("buffers free after the walk", 32'(buffer_busy), 0, -1);
  endtask

  initial begin
    vector_t v;
    int corrupt;
    int drops_before;
    int walk_end;
    corrupt = $test$plusargs("corrupt");
    repeat (5) @(posedge core_clk);
    if (core_in_reset !== 1'b1) begin
      $display("FAIL core_in_reset low during reset");
      errors++;
    end
    core_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    if (core_in_reset !== 1'b0) begin
      $display("FAIL core_in_reset still high after reset");
      errors++;
    end

    $display("setup: %0d spokes against the arithmetic table", SPOKES);
    for (int i = 0; i < SPOKES; i++) begin
      v = vector_t'(VECTORS[i][239:0]);
      if (corrupt && i == 20) v.dx = v.dx ^ 18'h1;
      if (v.standby) begin
        $display("setup: idling 70000 cycles before spoke %0d", i);
        repeat (70000) @(posedge core_clk);
      end
      offset_x = v.offset_x;
      offset_y = v.offset_y;
      translation_x = v.translation_x;
      translation_y = v.translation_y;
      range_step = v.step;
      north_up = v.north_up;
      gap_start = v.gap_start;
      threshold = v.threshold;
      send_spoke(v.azimuth, v.heading);
      while (dut.phase == 2'd0) @(posedge core_clk);
      // change every setting while setup runs
      offset_x = $urandom();
      offset_y = $urandom();
      translation_x = $urandom();
      translation_y = $urandom();
      range_step = $urandom();
      north_up = $urandom();
      gap_start = $urandom();
      threshold = $urandom();
      wait_descriptor(1000);
      if (!desc_valid) begin
        $display("FAIL spoke %0d no descriptor", i);
        errors++;
        break;
      end
      check("x0", 32'(desc_x0), 32'(v.x0), i);
      check("y0", 32'(desc_y0), 32'(v.y0), i);
      check("dx", 32'(desc_dx), 32'(v.dx), i);
      check("dy", 32'(desc_dy), 32'(v.dy), i);
      check("gap_enable", 32'(desc_gap_enable), 32'(v.gap_enable), i);
      if (v.gap_enable) begin
        check("gap_dx", 32'(desc_gap_dx), 32'(v.gap_dx), i);
        check("gap_dy", 32'(desc_gap_dy), 32'(v.gap_dy), i);
      end
      check("gap_start", 32'(desc_gap_start), 32'(v.gap_start), i);
      check("threshold", 32'(desc_threshold), 32'(v.threshold), i);
      check("clear_first", 32'(desc_clear_first), 32'(v.clear_first), i);
      check("buffer", 32'(desc_buffer), 32'(i % 2), i);
      check("seeded", 32'(cordic_seen), 32'(v.seeded), i);
      take_descriptor();
      @(posedge core_clk);
      repeat (10) @(posedge core_clk);
      release_buffer();
      if (i % 20 == 19) $display("setup: %0d spokes checked, %0d errors", i + 1, errors);
    end
    repeat (40) @(posedge core_clk);
    check("converted", converted, SPOKES, -1);
    check("releases", releases, SPOKES, -1);

    $display("setup: drop toggles and convert disable");
    drops_before = drops;
    repeat (3) begin
      drop_toggle = ~drop_toggle;
      repeat (10) @(posedge core_clk);
    end
    convert_enable = 1'b0;
    send_spoke(16'h0100, 16'h0000);
    repeat (30) @(posedge core_clk);
    convert_enable = 1'b1;
    check("drops", drops - drops_before, 4, -1);
    check("releases after disabled spoke", releases, SPOKES + 1, -1);
    check("no descriptor", 32'(desc_valid), 0, -1);

    $display("setup: video reset with a spoke waiting");
    drops_before = drops;
    send_spoke(16'h0200, 16'h0000);
    wait_descriptor(1000);
    check("descriptor before reset", 32'(desc_valid), 1, -1);
    vid_reset(1'b0);
    check("descriptor withdrawn", 32'(desc_valid), 0, -1);
    check("reset drop", drops - drops_before, 1, -1);
    wait_after_reset(60);
    check_reset_releases("reset with a spoke waiting", -1, 0);
    check("buffers free after the reset", 32'(buffer_busy), 0, -1);

    $display("setup: video reset during a walk of buffer 0, spoke waiting in buffer 1");
    send_spoke(16'h8000, 16'h0000);
    wait_descriptor(1000);
    check("first buffer after reset", 32'(desc_buffer), 0, -1);
    take_descriptor();
    send_spoke(16'h8008, 16'h0000);
    wait_descriptor(1000);
    check("spoke waiting in buffer 1", 32'(desc_valid && desc_buffer), 1, -1);
    drops_before = drops;
    converted = 0;
    vid_reset(1'b1);
    wait_after_reset(60);
    check("both buffers held while the walk reads buffer 0", 32'(buffer_busy), 3, -1);
    release_buffer();
    walk_end = vid_cycle;
    repeat (100) @(posedge core_clk);
    check_reset_releases("walk of buffer 0", 0, walk_end);
    check("orphan and waiting spoke dropped", drops - drops_before, 2, -1);
    check("orphan not counted as converted", converted, 0, -1);
    convert_spoke(16'h8010, 1'b0);
    check("spoke after the orphan converted", converted, 1, -1);

    $display("setup: video reset during a walk of buffer 1, spoke waiting in buffer 0");
    send_spoke(16'h8018, 16'h0000);
    wait_descriptor(1000);
    check("walk buffer", 32'(desc_buffer), 1, -1);
    take_descriptor();
    send_spoke(16'h801c, 16'h0000);
    wait_descriptor(1000);
    check("spoke waiting in buffer 0", 32'(desc_valid && !desc_buffer), 1, -1);
    drops_before = drops;
    converted = 0;
    vid_reset(1'b0);
    wait_after_reset(60);
    check("buffer 1 held while the walk reads it", 32'(buffer_busy), 2, -1);
    release_buffer();
    walk_end = vid_cycle;
    repeat (100) @(posedge core_clk);
    check_reset_releases("walk of buffer 1", 1, walk_end);
    check("orphan and waiting spoke dropped", drops - drops_before, 2, -1);
    check("orphan not counted as converted", converted, 0, -1);
    convert_spoke(16'h8020, 1'b0);
    convert_spoke(16'h8024, 1'b1);

    $display("setup: video reset seen as a walk of buffer 0 ends");
    send_spoke(16'h8028, 16'h0000);
    wait_descriptor(1000);
    check("walk buffer", 32'(desc_buffer), 0, -1);
    take_descriptor();
    repeat (5) @(posedge core_clk);
    drops_before = drops;
    converted = 0;
    // Give the last word at the third core_clk edge after the fall, which is still a walk in progress.
    fork
      vid_reset(1'b0);
      begin
        @(negedge vid_rst_n);
        repeat (2) @(posedge core_clk);
        release_buffer();
      end
    join
    wait_after_reset(60);
    check("walk ending with the reset counted as converted", converted, 1, -1);
    check("walk ending with the reset not dropped", drops - drops_before, 0, -1);
    check_reset_releases("walk ending with the reset", -1, 0);
    convert_spoke(16'h8030, 1'b0);

    $display("setup: hold before a setup starts");
    setup_hold = 1'b1;
    send_spoke(16'h8040, 16'h0000);
    repeat (100) @(posedge core_clk);
    check("no setup while held", 32'(setup_busy || desc_valid || cordic_seen), 0, -1);
    @(negedge core_clk);
    setup_hold = 1'b0;
    @(posedge core_clk);
    @(negedge core_clk);
    check("setup busy after the hold", 32'(setup_busy), 1, -1);
    wait_descriptor(1000);
    check("descriptor after the hold", 32'(desc_valid), 1, -1);
    check("recursion after the hold", 32'(cordic_seen), 0, -1);
    take_descriptor();
    repeat (5) @(posedge core_clk);
    release_buffer();

    $display("setup: hold raised during a setup");
    send_spoke(16'h8050, 16'h0000);
    while (!setup_busy) @(posedge core_clk);
    @(negedge core_clk);
    setup_hold = 1'b1;
    wait_descriptor(1000);
    check("setup finished under the hold", 32'(desc_valid), 1, -1);
    repeat (20) @(posedge core_clk);
    check("busy until taken", 32'(setup_busy), 1, -1);
    take_descriptor();
    @(posedge core_clk);
    check("idle after taken", 32'(setup_busy), 0, -1);
    repeat (5) @(posedge core_clk);
    release_buffer();

    $display("setup: convert_enable tested when the setup would start");
    drops_before = drops;
    send_spoke(16'h8060, 16'h0000);
    repeat (30) @(posedge core_clk);
    convert_enable = 1'b0;
    @(negedge core_clk);
    setup_hold = 1'b0;
    repeat (30) @(posedge core_clk);
    convert_enable = 1'b1;
    check("spoke dropped at setup", drops - drops_before, 1, -1);
    check("no descriptor for the dropped spoke", 32'(desc_valid || setup_busy), 0, -1);
    check("buffers free after the drop", 32'(buffer_busy), 0, -1);

    $display("setup: video reset restarts the spoke numbering");
    send_spoke(16'h8070, 16'h0000);
    wait_descriptor(1000);
    check("recursion before the reset", 32'(cordic_seen), 0, -1);
    take_descriptor();
    repeat (5) @(posedge core_clk);
    release_buffer();
    repeat (40) @(posedge core_clk);
    vid_reset(1'b0);
    wait_after_reset(60);
    check_reset_releases("idle reset", -1, 0);
    send_spoke(16'h8078, 16'h0000);
    wait_descriptor(1000);
    check("seed after a video reset", 32'(cordic_seen), 1, -1);
    take_descriptor();
    repeat (5) @(posedge core_clk);
    release_buffer();
    repeat (40) @(posedge core_clk);

    $display("setup: first spoke after core reset compares with the reset settings");
    @(negedge core_clk);
    vid_rst_n = 1'b0;
    core_rst_n = 1'b0;
    spoke_toggle = 1'b0;
    drop_toggle = 1'b0;
    fill_index = 1'b0;
    repeat (10) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    vid_rst_n = 1'b1;
    rise_cycle = vid_cycle;
    wait_after_reset(60);
    check_reset_releases("core and video reset", -1, 0);
    range_step = 16'h8000;
    north_up = 1'b0;
    send_spoke(16'h1000, 16'h0000);
    wait_descriptor(1000);
    check("clear before the first spoke at a new range", 32'(desc_clear_first), 1, -1);
    check("first spoke seeded", 32'(cordic_seen), 1, -1);
    take_descriptor();

    if (errors == 0) begin
      $display("PASS tb_spoke_setup");
    end else begin
      $display("FAIL tb_spoke_setup: %0d errors", errors);
    end
    $finish;
  end

endmodule
