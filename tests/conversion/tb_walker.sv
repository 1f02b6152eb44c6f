// Walker testbench

module tb_walker;
  import ppi_pkg::*;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic desc_buffer = 1'b0;
  logic [15:0] desc_x0 = '0;
  logic [15:0] desc_y0 = '0;
  logic [17:0] desc_dx = '0;
  logic [17:0] desc_dy = '0;
  logic [17:0] desc_gap_dx = '0;
  logic [17:0] desc_gap_dy = '0;
  logic desc_gap_enable = 1'b0;
  logic [10:0] desc_gap_start = '0;
  logic [7:0] desc_threshold = '0;
  logic desc_clear_first = 1'b0;
  logic buffer_release;
  logic [1:0] ram_read_enable;
  logic [8:0] ram_read_address;
  logic [1:0][31:0] ram_read_data;
  logic [8:0] origin_x = '0;
  logic [8:0] origin_y = '0;
  logic walker_hold = 1'b0;
  logic clear_request;
  logic clear_done = 1'b0;
  logic [1:0] lane_valid;
  logic [1:0][1:0] lane_partition;
  logic [1:0][11:0] lane_tag;
  logic [1:0][3:0] lane_nibble;
  logic [1:0][3:0] lane_value;
  logic [1:0] lane_ready = 2'b11;
  logic walker_busy;
  logic spoke_done;
  logic [15:0] spoke_cycles;
  logic spoke_waited;

  logic [31:0] memory [2][512];
  int errors = 0;
  int ready_percent = 100;
  int reads [2];
  int releases = 0;
  int expected_count [2];
  int merges;
  logic [21:0] expected [2][$];
  longint cycle = 0;
  longint first_read_cycle = -1;
  longint last_take_cycle = -1;

  always #5 core_clk = ~core_clk;

  ppi_walker dut (.*);

  // spoke RAM: data valid the cycle after an enabled read
  always @(posedge core_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (ram_read_enable[b]) begin
        if (ram_read_address != 9'(reads[b])) begin
          $display("FAIL buffer %0d read %0d out of order (expected %0d)", b, ram_read_address, reads[b]);
          errors++;
        end
        ram_read_data[b] <= memory[b][ram_read_address];
        reads[b]++;
      end else begin
        ram_read_data[b] <= 32'hDEAD_BEEF;
      end
    end
    if (buffer_release) releases++;
  end

  // note the first RAM read and the last update taken, which bound the conversion time
  always @(posedge core_clk) begin
    cycle++;
    if (ram_read_enable != '0 && first_read_cycle < 0) first_read_cycle = cycle;
    if ((lane_valid & lane_ready) != '0) last_take_cycle = cycle;
  end

  // switch: random ready, check each accepted update in order
  always @(posedge core_clk) begin
    for (int l = 0; l < 2; l++) begin
      if (lane_valid[l] && lane_ready[l]) begin
        if (expected[l].size() == 0) begin
          $display("FAIL lane %0d unexpected update p%0d tag %h", l, lane_partition[l], lane_tag[l]);
          errors++;
        end else begin
          logic [21:0] want;
          want = expected[l].pop_front();
          if ({lane_partition[l], lane_tag[l], lane_nibble[l], lane_value[l]} != want) begin
            $display("FAIL lane %0d got p%0d tag %h nibble %0d value %0d, want %h", l, lane_partition[l], lane_tag[l], lane_nibble[l], lane_value[l], want);
            errors++;
          end
        end
      end
    end
    lane_ready[0] <= ($urandom_range(99) < ready_percent);
    lane_ready[1] <= ($urandom_range(99) < ready_percent);
  end

  // expected updates, written from the conversion rules with products instead of sums
  task automatic expect_spoke();
    longint x0;
    longint y0;
    longint sample;
    int value;
    x0 = longint'($signed(desc_x0)) * 4096;
    y0 = longint'($signed(desc_y0)) * 4096;
    expected_count[0] = 0;
    expected_count[1] = 0;
    merges = 0;
    for (int n = 0; n < 2048; n++) begin
      longint px;
      longint py;
      longint gx;
      longint gy;
      int sx;
      int sy;
      int gsx;
      int gsy;
      bit primary;
      bit gap;
      int mx;
      int my;
      int gmx;
      int gmy;
      px = wrap(x0 + n * longint'($signed(desc_dx)));
      py = wrap(y0 + n * longint'($signed(desc_dy)));
      gx = wrap(x0 + n * longint'($signed(desc_gap_dx)));
      gy = wrap(y0 + n * longint'($signed(desc_gap_dy)));
      sx = int'(px >>> 16);
      sy = int'(py >>> 16);
      gsx = int'(gx >>> 16);
      gsy = int'(gy >>> 16);
      sample = (memory[desc_buffer][n / 4] >> (8 * (n % 4))) & 255;
      if (sample < desc_threshold) value = 0;
      else if ((sample >> 4) == 0) value = 1;
      else value = int'(sample >> 4);
      primary = (sx >= 0 && sx <= 511 && sy >= 0 && sy <= 511);
      gap = desc_gap_enable && (n >= desc_gap_start) && (gsx >= 0 && gsx <= 511 && gsy >= 0 && gsy <= 511);
      mx = (sx + origin_x) % 512;
      my = (sy + origin_y) % 512;
      gmx = (gsx + origin_x) % 512;
      gmy = (gsy + origin_y) % 512;
      if (value != 0 && primary) begin
        expected[0].push_back(entry(mx, my, value));
        expected_count[0]++;
      end
      if (value != 0 && gap && primary && mx == gmx && my == gmy) begin
        merges++;
      end
      if (value != 0 && gap && !(primary && mx == gmx && my == gmy)) begin
        expected[1].push_back(entry(gmx, gmy, value));
        expected_count[1]++;
      end
    end
  endtask

  function automatic longint wrap(input longint position);
    longint low;
    low = position & ((longint'(1) << 28) - 1);
    if (low >= (longint'(1) << 27)) low = low - (longint'(1) << 28);
    return low;
  endfunction

  // pack partition, tag, nibble and value
  function automatic logic [21:0] entry(input int x, input int y, input int value);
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
    return {2'(p), 2'(m), 10'(address), 4'(u % 16), 4'(value)};
  endfunction

  // Expect the time up to the cycle after the last update taken, or the given time if the spoke sends none.
  task automatic run_spoke(input string name, input int percent, input int expected_cycles, input bit corrupt = 0);
    int cycles;
    reads[desc_buffer] = 0;
    first_read_cycle = -1;
    last_take_cycle = -1;
    expect_spoke();
    if (corrupt) desc_threshold = desc_threshold + 8'd1;
    ready_percent = percent;
    @(negedge core_clk);
    desc_valid = 1'b1;
    @(posedge core_clk);
    while (!desc_ready) @(posedge core_clk);
    @(negedge core_clk);
    desc_valid = 1'b0;
    cycles = 0;
    while (!spoke_done && cycles < 100000) begin
      @(posedge core_clk);
      cycles++;
    end
    @(negedge core_clk);
    if (expected[0].size() != 0 || expected[1].size() != 0) begin
      $display("FAIL %s: %0d and %0d updates missing", name, expected[0].size(), expected[1].size());
      errors++;
      expected[0].delete();
      expected[1].delete();
    end
    if (reads[desc_buffer] != 512) begin
      $display("FAIL %s: %0d words read", name, reads[desc_buffer]);
      errors++;
    end
    if (last_take_cycle >= 0) expected_cycles = int'(last_take_cycle + 1 - first_read_cycle);
    if (expected_cycles != 0 && spoke_cycles != 16'(expected_cycles)) begin
      $display("FAIL %s: %0d conversion cycles, expected %0d", name, spoke_cycles, expected_cycles);
      errors++;
    end
    $display("walker: %s: %0d + %0d updates, %0d merged, %0d cycles, waited %0d", name, expected_count[0], expected_count[1], merges, spoke_cycles, spoke_waited);
  endtask

  initial begin
    int spokes;
    int corrupt;
    corrupt = $test$plusargs("corrupt");
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 512; w++) begin
        memory[b][w] = $urandom();
      end
    end
    repeat (5) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (5) @(posedge core_clk);

    // centre spoke to the north east, no back-pressure
    desc_buffer = 1'b0;
    desc_x0 = 16'h1000;
    desc_y0 = 16'h1000;
    desc_dx = 18'(11585);
    desc_dy = 18'(-11585);
    desc_gap_enable = 1'b1;
    desc_gap_dx = 18'(11700);
    desc_gap_dy = 18'(-11470);
    desc_gap_start = 11'd1024;
    desc_threshold = 8'd16;
    run_spoke("diagonal", 100, 2052);
    spokes = 1;

    // near-axis spoke, lanes often name one pixel
    desc_buffer = 1'b1;
    desc_x0 = 16'h1008;
    desc_dx = 18'(0);
    desc_dy = 18'(-32768);
    desc_gap_dx = 18'(-20);
    desc_gap_dy = 18'(-32768);
    desc_gap_start = 11'd0;
    desc_threshold = 8'd16;
    run_spoke("near axis", 100, 2052, corrupt);
    desc_threshold = 8'd16;
    spokes++;

    // off-centre, leaving the window, shifted origin
    desc_buffer = 1'b0;
    origin_x = 9'd300;
    origin_y = 9'd477;
    desc_x0 = 16'(-1200 + 4096);
    desc_y0 = 16'(2000 + 4096);
    desc_dx = 18'(-60000);
    desc_dy = 18'(-20000);
    desc_gap_dx = 18'(-59000);
    desc_gap_dy = 18'(-22000);
    desc_gap_start = 11'd700;
    desc_threshold = 8'd0;
    run_spoke("off centre", 100, 2052);
    spokes++;

    // random spokes with back-pressure
    for (int i = 0; i < 12; i++) begin
      desc_buffer = 1'(i);
      origin_x = $urandom();
      origin_y = $urandom();
      desc_x0 = 16'($urandom_range(9600)) - 16'd4800 + 16'h1000;
      desc_y0 = 16'($urandom_range(9600)) - 16'd4800 + 16'h1000;
      desc_dx = 18'($urandom_range(65535) - 32768);
      desc_dy = 18'($urandom_range(65535) - 32768);
      desc_gap_dx = 18'($signed(desc_dx) + $urandom_range(400) - 200);
      desc_gap_dy = 18'($signed(desc_dy) + $urandom_range(400) - 200);
      desc_gap_enable = (i % 2 == 0);
      desc_gap_start = 11'($urandom_range(1500));
      desc_threshold = 8'($urandom());
      run_spoke($sformatf("random %0d", i), (i < 6) ? 60 : 95, 0);
      spokes++;
    end
    ready_percent = 100;
    if (releases != spokes) begin
      $display("FAIL %0d buffer releases for %0d spokes", releases, spokes);
      errors++;
    end

    $display("walker: hold and clear handshake");
    walker_hold = 1'b1;
    desc_clear_first = 1'b1;
    desc_threshold = 8'd255;
    @(negedge core_clk);
    desc_valid = 1'b1;
    repeat (20) @(posedge core_clk);
    if (desc_ready || clear_request || walker_busy) begin
      $display("FAIL walker moved while held");
      errors++;
    end
    walker_hold = 1'b0;
    repeat (5) @(posedge core_clk);
    if (!clear_request || desc_ready) begin
      $display("FAIL no clear request for clear_first");
      errors++;
    end
    @(negedge core_clk);
    clear_done = 1'b1;
    @(negedge core_clk);
    clear_done = 1'b0;
    desc_valid = 1'b0;
    desc_clear_first = 1'b1;
    repeat (3) @(posedge core_clk);
    if (clear_request) begin
      $display("FAIL clear request still high");
      errors++;
    end
    run_spoke("after clear", 100, 2052);
    if (!spoke_waited) begin
      $display("FAIL spoke after a clear not flagged");
      errors++;
    end
    desc_clear_first = 1'b0;
    run_spoke("plain", 100, 2052);
    if (spoke_waited) begin
      $display("FAIL plain spoke flagged as waiting");
      errors++;
    end

    // echoes only in the first half: the time ends at the last update
    for (int w = 0; w < 512; w++) memory[desc_buffer][w] = (w < 256) ? 32'hF0F0_F0F0 : 32'd0;
    origin_x = 9'd0;
    origin_y = 9'd0;
    desc_x0 = 16'h1000;
    desc_y0 = 16'h1000;
    desc_dx = 18'(11585);
    desc_dy = 18'(-11585);
    desc_gap_enable = 1'b0;
    desc_threshold = 8'd16;
    run_spoke("first half", 100, 0);
    if (spoke_cycles > 16'd1100) begin
      $display("FAIL echoes to sample 1,023 took %0d cycles", spoke_cycles);
      errors++;
    end

    // no echo at all: the time ends after the last sample
    for (int w = 0; w < 512; w++) memory[desc_buffer][w] = 32'd0;
    run_spoke("no echo", 100, 2052);

    if (errors == 0) begin
      $display("PASS tb_walker");
    end else begin
      $display("FAIL tb_walker: %0d errors", errors);
    end
    $finish;
  end

endmodule
