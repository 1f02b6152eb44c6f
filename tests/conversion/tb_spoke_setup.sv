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
  logic release_seen = 1'b0;
  bit cordic_seen = 1'b0;

  always #5 core_clk = ~core_clk;

  ppi_spoke_setup dut (.*);

  // count status pulses and model the receiver's buffer release
  always @(posedge core_clk) begin
    if (dut.cordic_start) cordic_seen = 1'b1;
    if (drop_count_increment) drops++;
    if (spoke_count_increment) converted++;
    if (vid_in_reset) begin
      release_seen <= release_toggle;
    end else if (release_toggle != release_seen) begin
      release_seen <= release_toggle;
      releases++;
      if (!buffer_busy[release_index]) begin
        $display("FAIL release of free buffer %0d", release_index);
        errors++;
      end
      buffer_busy[release_index] <= 1'b0;
      release_index <= ~release_index;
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

  initial begin
    vector_t v;
    int corrupt;
    int drops_before;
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
    vid_in_reset = 1'b1;
    spoke_toggle = 1'b0;
    drop_toggle = 1'b0;
    buffer_busy = '0;
    fill_index = 1'b0;
    release_index = 1'b0;
    repeat (20) @(posedge core_clk);
    check("descriptor withdrawn", 32'(desc_valid), 0, -1);
    check("release toggle cleared", 32'(release_toggle), 0, -1);
    check("reset drop", drops - drops_before, 1, -1);
    vid_in_reset = 1'b0;
    repeat (20) @(posedge core_clk);

    $display("setup: video reset during a walk");
    send_spoke(16'h8000, 16'h0000);
    wait_descriptor(1000);
    check("descriptor after reset", 32'(desc_valid), 1, -1);
    check("first buffer after reset", 32'(desc_buffer), 0, -1);
    take_descriptor();
    drops_before = drops;
    converted = 0;
    vid_in_reset = 1'b1;
    spoke_toggle = 1'b0;
    buffer_busy = '0;
    fill_index = 1'b0;
    release_index = 1'b0;
    repeat (20) @(posedge core_clk);
    vid_in_reset = 1'b0;
    repeat (10) @(posedge core_clk);
    release_buffer();
    repeat (30) @(posedge core_clk);
    check("orphan counted as dropped", drops - drops_before, 1, -1);
    check("orphan not counted as converted", converted, 0, -1);
    check("orphan not released", 32'(release_toggle), 0, -1);
    send_spoke(16'h8010, 16'h0000);
    wait_descriptor(1000);
    check("spoke after orphan", 32'(desc_valid), 1, -1);
    take_descriptor();
    repeat (5) @(posedge core_clk);
    release_buffer();
    repeat (30) @(posedge core_clk);
    check("release after orphan", 32'(release_toggle), 1, -1);

    $display("setup: video reset seen as a walk releases its buffer");
    send_spoke(16'h8020, 16'h0000);
    wait_descriptor(1000);
    take_descriptor();
    repeat (5) @(posedge core_clk);
    drops_before = drops;
    converted = 0;
    // raise the flag on a falling edge so the release lands in the first cycle that sees it
    @(negedge core_clk);
    vid_in_reset = 1'b1;
    spoke_toggle = 1'b0;
    buffer_busy = '0;
    fill_index = 1'b0;
    release_index = 1'b0;
    repeat (2) @(posedge core_clk);
    release_buffer();
    repeat (20) @(posedge core_clk);
    check("walk ending with the reset counted as converted", converted, 1, -1);
    check("walk ending with the reset not dropped", drops - drops_before, 0, -1);
    vid_in_reset = 1'b0;
    repeat (10) @(posedge core_clk);
    send_spoke(16'h8030, 16'h0000);
    wait_descriptor(1000);
    take_descriptor();
    repeat (5) @(posedge core_clk);
    release_buffer();
    repeat (30) @(posedge core_clk);
    check("release after reset at walk end", 32'(release_toggle), 1, -1);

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
    repeat (30) @(posedge core_clk);
    vid_in_reset = 1'b1;
    spoke_toggle = 1'b0;
    drop_toggle = 1'b0;
    buffer_busy = '0;
    fill_index = 1'b0;
    release_index = 1'b0;
    repeat (20) @(posedge core_clk);
    vid_in_reset = 1'b0;
    repeat (10) @(posedge core_clk);
    send_spoke(16'h8078, 16'h0000);
    wait_descriptor(1000);
    check("seed after a video reset", 32'(cordic_seen), 1, -1);
    take_descriptor();
    repeat (5) @(posedge core_clk);
    release_buffer();
    repeat (30) @(posedge core_clk);

    $display("setup: first spoke after core reset compares with the reset settings");
    vid_in_reset = 1'b1;
    core_rst_n = 1'b0;
    spoke_toggle = 1'b0;
    drop_toggle = 1'b0;
    buffer_busy = '0;
    fill_index = 1'b0;
    release_index = 1'b0;
    repeat (10) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    vid_in_reset = 1'b0;
    repeat (10) @(posedge core_clk);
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
