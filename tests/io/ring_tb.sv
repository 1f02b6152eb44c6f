// Ring node and register testbench

module ring_tb;
  import ppi_pkg::*;

  // clocks and raw resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #5ns core_clk = ~core_clk;

  initial begin
    #(13.7ns);
    forever #50ns ring_clk = ~ring_clk;
  end

  logic core_sync_rst_n;
  logic ring_sync_rst_n;

  ppi_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_sync_rst_n)
  );

  ppi_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (ring_sync_rst_n)
  );

  // ring node and registers as the top connects them
  logic        ring_rx_valid = 1'b0;
  logic [7:0]  ring_rx_data = '0;
  logic        ring_tx_valid;
  logic [7:0]  ring_tx_data;
  logic        request_toggle;
  logic [6:0]  request_register;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic        acknowledge_error;
  logic [31:0] acknowledge_data;
  logic        regs_in_reset;
  logic        ring_in_reset;
  logic        regs_clock_enable;
  logic        regs_gated_clk;
  logic        convert_clock_enable;

  ppi_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_sync_rst_n),
    .ring_rx_valid      (ring_rx_valid),
    .ring_rx_data       (ring_rx_data),
    .ring_tx_valid      (ring_tx_valid),
    .ring_tx_data       (ring_tx_data),
    .request_toggle     (request_toggle),
    .request_register   (request_register),
    .request_write      (request_write),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_error  (acknowledge_error),
    .acknowledge_data   (acknowledge_data),
    .core_in_reset      (regs_in_reset),
    .ring_in_reset      (ring_in_reset)
  );

  ppi_clock_gate u_regs_gate (
    .clk         (core_clk),
    .enable      (regs_clock_enable),
    .test_enable (1'b0),
    .gated_clk   (regs_gated_clk)
  );

  logic                         convert_enable;
  logic                         readout_enable;
  logic                         recenter_request;
  logic [IMAGE_BITS-1:0]        staged_origin_x;
  logic [IMAGE_BITS-1:0]        staged_origin_y;
  logic                         settings_load = 1'b0;
  logic                         decay_active = 1'b0;
  logic [15:0]                  offset_x;
  logic [15:0]                  offset_y;
  logic [15:0]                  translation_x;
  logic [15:0]                  translation_y;
  logic [15:0]                  range_step;
  logic                         north_up;
  logic [SAMPLE_INDEX_BITS-1:0] gap_start;
  logic [SAMPLE_BITS-1:0]       threshold;
  logic [15:0]                  decay_interval;
  logic [3:0]                   decay_step;

  logic              walker_busy = 1'b0;
  logic              clear_busy = 1'b0;
  logic              recenter_pending = 1'b0;
  logic [BANKS-1:0]  bank_idle = '1;
  logic              switch_empty = 1'b1;
  logic              spoke_count_increment = 1'b0;
  logic              drop_count_increment = 1'b0;
  logic              spoke_done = 1'b0;
  logic [15:0]       spoke_cycles = '0;
  logic              spoke_waited = 1'b0;
  logic              spoke_toggle = 1'b0;
  logic              drop_toggle = 1'b0;
  logic              vid_in_reset = 1'b0;

  ppi_regs u_regs (
    .core_clk              (core_clk),
    .regs_gated_clk        (regs_gated_clk),
    .core_rst_n            (core_sync_rst_n),
    .regs_clock_enable     (regs_clock_enable),
    .convert_clock_enable  (convert_clock_enable),
    .decay_active          (decay_active),
    .core_in_reset         (regs_in_reset),
    .request_toggle        (request_toggle),
    .request_register      (request_register),
    .request_write         (request_write),
    .request_data          (request_data),
    .ring_in_reset         (ring_in_reset),
    .acknowledge_toggle    (acknowledge_toggle),
    .acknowledge_error     (acknowledge_error),
    .acknowledge_data      (acknowledge_data),
    .convert_enable        (convert_enable),
    .readout_enable        (readout_enable),
    .recenter_request      (recenter_request),
    .staged_origin_x       (staged_origin_x),
    .staged_origin_y       (staged_origin_y),
    .settings_load         (settings_load),
    .offset_x              (offset_x),
    .offset_y              (offset_y),
    .translation_x         (translation_x),
    .translation_y         (translation_y),
    .range_step            (range_step),
    .north_up              (north_up),
    .gap_start             (gap_start),
    .threshold             (threshold),
    .decay_interval        (decay_interval),
    .decay_step            (decay_step),
    .walker_busy           (walker_busy),
    .clear_busy            (clear_busy),
    .recenter_pending      (recenter_pending),
    .bank_idle             (bank_idle),
    .switch_empty          (switch_empty),
    .spoke_count_increment (spoke_count_increment),
    .drop_count_increment  (drop_count_increment),
    .spoke_done            (spoke_done),
    .spoke_cycles          (spoke_cycles),
    .spoke_waited          (spoke_waited),
    .spoke_toggle          (spoke_toggle),
    .drop_toggle           (drop_toggle),
    .vid_in_reset          (vid_in_reset)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // collect frames leaving the node, each a run of valid bytes
  typedef logic [7:0] frame_t [$];
  frame_t tx_frames [$];
  frame_t tx_current;
  time    tx_first_at [$];
  time    tx_start;
  longint tx_cycle = 0;
  longint rx_cycle [$];
  longint tx_byte_cycle [$];
  logic [7:0] rx_log [$];
  logic [7:0] tx_log [$];

  always @(posedge ring_clk) begin
    tx_cycle++;
    if (ring_tx_valid) begin
      if (tx_current.size() == 0) begin
        tx_start = $time;
      end
      tx_current.push_back(ring_tx_data);
    end
    if ((!ring_tx_valid || tx_current.size() == RING_FRAME_BYTES) && tx_current.size() != 0) begin
      tx_frames.push_back(tx_current);
      tx_first_at.push_back(tx_start);
      tx_current = {};
    end
  end

  // drive one frame on consecutive ring cycles
  task automatic send_frame(input logic [7:0] bytes [7], input int count = RING_FRAME_BYTES);
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      ring_rx_valid = 1'b1;
      ring_rx_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_rx_valid = 1'b0;
    ring_rx_data = $urandom;
  endtask

  // one register access and its response
  longint latency_min = 1000;
  longint latency_max = 0;

  task automatic access(input bit write, input logic [6:0] register, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] value, output bit answered);
    logic [7:0] bytes [7];
    time        sent_at;
    bytes[0] = RING_NODE;
    bytes[1] = {write, register};
    bytes[2] = RING_STATUS_REQUEST;
    bytes[3] = data[31:24];
    bytes[4] = data[23:16];
    bytes[5] = data[15:8];
    bytes[6] = data[7:0];
    repeat (2) @(posedge ring_clk);
    tx_frames = {};
    tx_first_at = {};
    send_frame(bytes);
    sent_at = $time;
    answered = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 60 && !answered; wait_cycles++) begin
      @(posedge ring_clk);
      if (tx_frames.size() != 0) begin
        answered = 1'b1;
      end
    end
    if (answered) begin
      longint latency;
      frame_t response;
      response = tx_frames.pop_front();
      // count from the cycle that carries the last request byte to the first response byte
      latency = (tx_first_at[0] - (sent_at - 50ns)) / 100ns;
      if (response[2] == RING_STATUS_OK && latency < latency_min) latency_min = latency;
      if (response[2] == RING_STATUS_OK && latency > latency_max) latency_max = latency;
      check(response.size() == RING_FRAME_BYTES, "response frame is not 7 bytes");
      check(response[0] == (RING_NODE | RING_RESPONSE), "response byte 0");
      check(response[1] == {write, register}, "response byte 1 does not echo the request");
      status = response[2];
      value = {response[3], response[4], response[5], response[6]};
      check(tx_frames.size() == 0, "more than one response");
    end
  endtask

  // register model: a commit that moves the origin is staged until a load
  logic [31:0] shadow [16];
  logic [31:0] committed [16];
  logic [31:0] staged [16];
  bit          staged_valid;
  logic [31:0] control;
  int          staged_commits = 0;
  int          direct_commits = 0;
  int          loads = 0;

  function automatic logic [31:0] field_mask(input logic [6:0] register);
    case (register)
      REG_CONTROL: return 32'h0000_0003;
      REG_ORIGIN: return 32'h01FF_01FF;
      REG_OFFSET, REG_TRANSLATION: return 32'hFFFF_FFFF;
      REG_RANGE_STEP: return 32'h0001_FFFF;
      REG_GAP: return 32'h0000_07FF;
      REG_INTENSITY: return 32'h0000_00FF;
      REG_DECAY: return 32'h000F_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic model_reset();
    for (int r = 0; r < 16; r++) begin
      shadow[r] = 0;
    end
    shadow[REG_RANGE_STEP] = 32'h0000_4000;
    shadow[REG_GAP] = 1024;
    shadow[REG_INTENSITY] = 16;
    committed = shadow;
    staged_valid = 1'b0;
    control = 3;
  endtask

  task automatic model_commit();
    committed[REG_DECAY] = shadow[REG_DECAY];
    if (shadow[REG_ORIGIN] != committed[REG_ORIGIN]) begin
      staged = shadow;
      staged_valid = 1'b1;
      staged_commits++;
    end else begin
      committed = shadow;
      staged_valid = 1'b0;
      direct_commits++;
    end
  endtask

  task automatic model_load();
    logic [31:0] decay;
    decay = committed[REG_DECAY];
    committed = staged;
    committed[REG_DECAY] = decay;
    staged_valid = 1'b0;
    loads++;
  endtask

  // load the staged set as sweep control would, in one core cycle
  task automatic load_pulse();
    @(negedge core_clk);
    settings_load = 1'b1;
    @(negedge core_clk);
    settings_load = 1'b0;
    model_load();
  endtask

  task automatic check_committed();
    check(u_regs.origin_x == committed[REG_ORIGIN][8:0] && u_regs.origin_y == committed[REG_ORIGIN][24:16], "committed ORIGIN");
    check(recenter_request == staged_valid, "recenter request");
    if (staged_valid) begin
      check(staged_origin_x == staged[REG_ORIGIN][8:0] && staged_origin_y == staged[REG_ORIGIN][24:16], "staged ORIGIN");
    end
    check({offset_y, offset_x} == committed[REG_OFFSET], "committed OFFSET");
    check({translation_y, translation_x} == committed[REG_TRANSLATION], "committed TRANSLATION");
    check({north_up, range_step} == committed[REG_RANGE_STEP][16:0], "committed RANGE_STEP");
    check(gap_start == committed[REG_GAP][10:0], "committed GAP");
    check(threshold == committed[REG_INTENSITY][7:0], "committed INTENSITY");
    check({decay_step, decay_interval} == committed[REG_DECAY][19:0], "committed DECAY");
    check({readout_enable, convert_enable} == control[1:0], "CONTROL outputs");
  endtask

  // access with the model's expectation
  task automatic expect_access(input bit write, input logic [6:0] register, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] value;
    bit          answered;
    logic [31:0] expected;
    bit          known;
    known = (register <= REG_SPOKE_CYCLES);
    if (write && register == REG_CONTROL) begin
      control = data & 32'h3;
    end else if (write && register == REG_COMMIT) begin
      model_commit();
    end else if (write) begin
      shadow[register[3:0]] = data & field_mask(register);
    end
    case (register)
      REG_ID: expected = ID_VALUE;
      REG_CONTROL: expected = control;
      REG_COMMIT: expected = 0;
      REG_STATUS: expected = {28'd0, recenter_pending, (&bank_idle) & switch_empty, clear_busy, walker_busy};
      default: expected = shadow[register[3:0]];
    endcase
    access(write, register, data, status, value, answered);
    check(answered, $sformatf("no response to register %0h", register));
    if (answered && known) begin
      check(status == RING_STATUS_OK, $sformatf("status %0h for register %0h", status, register));
      if (register < REG_SPOKE_COUNT) begin
        check(value == expected, $sformatf("register %0h reads %h, expected %h", register, value, expected));
      end
    end else if (answered) begin
      check(status == RING_STATUS_ERROR && value == 0, $sformatf("unknown register %0h not refused", register));
    end
  endtask

  // one request with a core reset of minimum length falling a set time after its first byte
  int cut_requests = 0;
  int cut_ok = 0;
  int cut_error = 0;
  int cut_broken = 0;

  task automatic request_cut_by_reset(input bit write, input logic [6:0] register, input logic [31:0] data,
                                      input logic [31:0] expected, input time fall_after);
    logic [7:0] bytes [7];
    time        first_byte_at;
    int         errors_before;
    bytes = '{RING_NODE, {write, register}, RING_STATUS_REQUEST, data[31:24], data[23:16], data[15:8], data[7:0]};
    errors_before = errors;
    repeat (2) @(posedge ring_clk);
    tx_frames = {};
    tx_first_at = {};
    fork
      send_frame(bytes);
      begin
        @(negedge ring_clk);
        first_byte_at = $time;
        #(fall_after);
        core_rst_n = 1'b0;
        #(800ns);
        core_rst_n = 1'b1;
      end
    join

    // wait out the response and the 4 ring cycles after release
    repeat (20) @(posedge ring_clk);
    cut_requests++;
    check(tx_frames.size() == 1, $sformatf("%0d responses to a request with a core reset %.1f ns after its first byte",
                                           tx_frames.size(), real'(fall_after) / 1ns));
    if (tx_frames.size() == 1) begin
      frame_t      response;
      logic [31:0] value;
      longint      latency;
      string       shown;
      response = tx_frames[0];
      shown = "";
      foreach (response[i]) shown = {shown, $sformatf(" %h", response[i])};
      value = {response[3], response[4], response[5], response[6]};
      latency = (tx_first_at[0] - (first_byte_at + 650ns)) / 100ns;
      check(response.size() == RING_FRAME_BYTES && response[0] == (RING_NODE | RING_RESPONSE) &&
            response[1] == {write, register}, $sformatf("response framing:%s", shown));
      check(latency <= 12, $sformatf("response starts %0d ring cycles after the last request byte", latency));
      if (response[2] == RING_STATUS_OK && value == expected) begin
        cut_ok++;
      end else if (response[2] == RING_STATUS_ERROR && value == 0) begin
        cut_error++;
      end else begin
        check(1'b0, $sformatf("%s %0h with a core reset %.1f ns after the first byte answered%s, expected OK with %h or ERROR with 0",
                              write ? "write" : "read", register, real'(fall_after) / 1ns, shown, expected));
      end
    end
    if (errors != errors_before) cut_broken++;
    model_reset();
  endtask

  // pulse a counter input for one core cycle
  task automatic pulse(ref logic signal_to_pulse);
    @(negedge core_clk);
    signal_to_pulse = 1'b1;
    @(negedge core_clk);
    signal_to_pulse = 1'b0;
  endtask

  logic [7:0]  status;
  logic [31:0] value;
  bit          answered;
  int          seed;
  time         cut_shift [4] = '{0ns, 1.2ns, 1.3ns, 1.4ns};
  int          spokes;
  int          drops;
  logic [15:0] cycles_max;
  logic [15:0] cycles_last;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("ring_tb: seed %0d", seed);
    model_reset();

    #(400ns);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(1us);

    // forward frames for other nodes one cycle later
    $display("step: forwarding");
    for (int n = 0; n < 20; n++) begin
      logic [7:0] bytes [7];
      int         count;
      foreach (bytes[i]) bytes[i] = $urandom;
      if (bytes[0] == RING_NODE) bytes[0] = 8'h51;
      count = (n % 5 == 4) ? $urandom_range(6, 1) : RING_FRAME_BYTES;
      tx_frames = {};
      fork
        send_frame(bytes, count);
        begin
          @(negedge ring_clk);
          for (int i = 0; i < count; i++) begin
            @(posedge ring_clk);
            #1ns;
            check(ring_tx_valid && ring_tx_data == bytes[i], $sformatf("forwarded byte %0d", i));
          end
          @(posedge ring_clk);
          #1ns;
          check(!ring_tx_valid, "forwarded frame too long");
        end
      join
    end

    // read and write every register
    $display("step: register map");
    expect_access(1'b0, REG_ID, 0);
    expect_access(1'b1, REG_ID, 32'hFFFF_FFFF);
    for (int n = 0; n < 60; n++) begin
      logic [6:0] register;
      register = $urandom_range(REG_SPOKE_CYCLES);
      if (register == REG_SPOKE_COUNT || register == REG_DROP_COUNT || register == REG_SPOKE_CYCLES) begin
        register = REG_ORIGIN;
      end
      expect_access($urandom_range(1), register, $urandom);
      check_committed();
    end
    expect_access(1'b1, REG_COMMIT, 0);
    check_committed();
    expect_access(1'b1, REG_CONTROL, 0);
    check_committed();

    // stage commits that move the origin and load them
    $display("step: staged commit");
    for (int n = 0; n < 40; n++) begin
      int choice;
      choice = $urandom_range(9);
      if (choice < 3) begin
        expect_access(1'b1, REG_ORIGIN, $urandom);
      end else if (choice < 5) begin
        expect_access(1'b1, 7'($urandom_range(REG_DECAY, REG_OFFSET)), $urandom);
      end else if (choice == 5) begin
        expect_access(1'b1, REG_ORIGIN, committed[REG_ORIGIN]);
      end else if (choice < 8) begin
        expect_access(1'b1, REG_COMMIT, 0);
      end else if (staged_valid) begin
        load_pulse();
      end
      check_committed();
    end

    // a load and a commit in one core cycle act in that order
    for (int n = 0; n < 4; n++) begin
      expect_access(1'b1, REG_ORIGIN, $urandom);
      expect_access(1'b1, REG_TRANSLATION, $urandom);
      expect_access(1'b1, REG_COMMIT, 0);
      check(staged_valid, "no staged set before the joint load");
      expect_access(1'b1, REG_TRANSLATION, $urandom);
      if (n % 2 == 1) begin
        expect_access(1'b1, REG_ORIGIN, staged[REG_ORIGIN]);
      end
      model_load();
      model_commit();
      fork
        begin
          logic [7:0]  joint_status;
          logic [31:0] joint_value;
          bit          joint_answered;
          access(1'b1, REG_COMMIT, 0, joint_status, joint_value, joint_answered);
        end
        begin
          while (!u_regs.commit_strobe) begin
            @(posedge core_clk);
            #1ns;
          end
          settings_load = 1'b1;
          @(posedge core_clk);
          #1ns;
          settings_load = 1'b0;
        end
      join
      check_committed();
      if (staged_valid) begin
        load_pulse();
        check_committed();
      end
    end
    $display("ring_tb: %0d staged commits, %0d direct commits, %0d loads", staged_commits, direct_commits, loads);
    for (int n = 0; n < 6; n++) begin
      expect_access($urandom_range(1), 7'($urandom_range(127, 14)), $urandom);
    end

    // status and counters
    $display("step: status and counters");
    walker_busy = 1'b1;
    bank_idle = 4'b1011;
    expect_access(1'b0, REG_STATUS, 0);
    walker_busy = 1'b0;
    clear_busy = 1'b1;
    recenter_pending = 1'b1;
    bank_idle = 4'b1111;
    expect_access(1'b0, REG_STATUS, 0);
    switch_empty = 1'b0;
    expect_access(1'b0, REG_STATUS, 0);
    switch_empty = 1'b1;
    clear_busy = 1'b0;
    recenter_pending = 1'b0;
    spokes = $urandom_range(20, 5);
    drops = $urandom_range(9, 1);
    cycles_max = 0;
    for (int n = 0; n < spokes; n++) begin
      pulse(spoke_count_increment);
      spoke_cycles = $urandom_range(2400, 2000);
      spoke_waited = (n % 4 == 3);
      if (n == spokes - 1) spoke_cycles = 16'd9000;
      if (!spoke_waited && spoke_cycles > cycles_max) cycles_max = spoke_cycles;
      cycles_last = spoke_cycles;
      pulse(spoke_done);
      repeat ($urandom_range(5)) @(posedge core_clk);
    end
    for (int n = 0; n < drops; n++) begin
      pulse(drop_count_increment);
    end
    access(1'b0, REG_SPOKE_COUNT, 0, status, value, answered);
    check(answered && value == spokes, $sformatf("SPOKE_COUNT %0d, expected %0d", value, spokes));
    access(1'b0, REG_DROP_COUNT, 0, status, value, answered);
    check(answered && value == drops, $sformatf("DROP_COUNT %0d, expected %0d", value, drops));
    access(1'b0, REG_SPOKE_CYCLES, 0, status, value, answered);
    check(answered && value == {cycles_max, cycles_last}, $sformatf("SPOKE_CYCLES %h", value));

    // a core reset alone: refused while in reset, served again afterwards
    $display("step: core reset");
    core_rst_n = 1'b0;
    #(200ns);
    access(1'b1, REG_ORIGIN, 32'h0123_0045, status, value, answered);
    check(answered && status == RING_STATUS_ERROR && value == 0, "request during core reset not refused");
    core_rst_n = 1'b1;
    model_reset();
    access(1'b0, REG_ID, 0, status, value, answered);
    check(answered && (status == RING_STATUS_ERROR || value == ID_VALUE), "first request after core reset");
    $display("first request after core reset: status %0h", status);
    expect_access(1'b0, REG_ORIGIN, 0);
    expect_access(1'b0, REG_SPOKE_COUNT, 0);
    check_committed();

    // a core reset while a request waits for the core
    for (int n = 0; n < 8; n++) begin
      logic [7:0] bytes [7];
      bytes = '{RING_NODE, {1'b1, REG_GAP}, 8'h00, 8'h00, 8'h00, 8'h01, 8'h23};
      tx_frames = {};
      fork
        send_frame(bytes);
        begin
          repeat (6) @(posedge ring_clk);
          #($urandom_range(400) * 1ns);
          core_rst_n = 1'b0;
          #($urandom_range(400, 200) * 1ns);
          core_rst_n = 1'b1;
        end
      join
      repeat (40) @(posedge ring_clk);
      check(tx_frames.size() == 1, $sformatf("%0d responses to a request cut by a core reset", tx_frames.size()));
      if (tx_frames.size() == 1) begin
        frame_t response;
        response = tx_frames[0];
        check(response[2] == RING_STATUS_ERROR ? {response[3], response[4], response[5], response[6]} == 0
                                               : {response[5], response[6]} == 16'h0123,
              "a response to a request cut by a core reset carries the wrong data");
      end
      model_reset();
      expect_access(1'b0, REG_GAP, 0);
    end

    // Sweep a core reset across the acknowledge's crossing. The toggle leaves the core about 0.8 us
    // after the first request byte and the node takes the data 4 or 5 ring cycles later. The shifts
    // put every fourth fall just before, on and just after a core_clk edge, and a read ahead of
    // every other request flips the toggle's starting level.
    $display("step: core reset at the acknowledge");
    foreach (cut_shift[shift]) begin
      for (int step = 0; step <= 72; step++) begin
        for (int parity = 0; parity < 2; parity++) begin
          time fall_after;
          fall_after = 700ns + step * 12.5ns + cut_shift[shift];
          if (parity == 1) expect_access(1'b0, REG_INTENSITY, 0);
          request_cut_by_reset(1'b0, REG_ID, 0, ID_VALUE, fall_after);
          if (parity == 1) expect_access(1'b0, REG_INTENSITY, 0);
          request_cut_by_reset(1'b1, REG_INTENSITY, 32'h0000_0025, 32'h0000_0025, fall_after);
        end
      end
    end
    if (cut_broken == 0) begin
      $display("PASS core reset at the acknowledge: %0d requests, %0d OK, %0d ERROR",
               cut_requests, cut_ok, cut_error);
    end else begin
      $display("FAIL core reset at the acknowledge: %0d of %0d requests broke the rule (%0d OK, %0d ERROR)",
               cut_broken, cut_requests, cut_ok, cut_error);
    end

    // a ring reset alone while a request is pending
    $display("step: ring reset");
    for (int n = 0; n < 8; n++) begin
      logic [7:0] bytes [7];
      logic [31:0] before_value;
      before_value = shadow[REG_INTENSITY];
      bytes = '{RING_NODE, {1'b1, REG_INTENSITY}, 8'h00, 8'h00, 8'h00, 8'h00, 8'($urandom)};
      fork
        send_frame(bytes);
        begin
          repeat ($urandom_range(9, 3)) @(posedge ring_clk);
          #($urandom_range(99) * 1ns);
          ring_rst_n = 1'b0;
          #($urandom_range(300, 100) * 1ns);
          ring_rst_n = 1'b1;
        end
      join
      repeat (3) @(posedge ring_clk);
      access(1'b0, REG_INTENSITY, 0, status, value, answered);
      check(answered && status == RING_STATUS_OK, "first request after a ring reset");
      check(value == before_value || value == bytes[6], "interrupted write left a third value");
      shadow[REG_INTENSITY] = value;
      repeat (20) @(posedge ring_clk);
      expect_access(1'b0, REG_INTENSITY, 0);
    end

    // a frame cut by the ring reset's release is not taken halfway
    begin
      logic [7:0] bytes [7];
      bytes = '{RING_NODE, {1'b1, REG_GAP}, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55};
      ring_rst_n = 1'b0;
      #(300ns);
      tx_frames = {};
      fork
        send_frame(bytes);
        begin
          @(posedge ring_clk);
          #3ns;
          ring_rst_n = 1'b1;
        end
      join
      repeat (40) @(posedge ring_clk);
      check(tx_frames.size() == 0, "the tail of a frame cut by reset was taken as a frame");
      expect_access(1'b0, REG_GAP, 0);
    end

    // conversion clock sleeps after its keep-alive time and wakes on a spoke
    $display("step: conversion clock enable");
    check(convert_clock_enable, "conversion clock off while active");
    #(1320us);
    check(!convert_clock_enable, "conversion clock still on after the keep-alive time");
    spoke_toggle = 1'b1;
    #(60ns);
    check(convert_clock_enable, "conversion clock did not wake on a spoke");

    // a decay interval alone leaves it asleep, a decay sweep opens it
    expect_access(1'b1, REG_DECAY, 32'h0003_0001);
    expect_access(1'b1, REG_COMMIT, 0);
    #(1320us);
    check(!convert_clock_enable, "conversion clock on with a decay interval but no sweep owed");
    @(negedge core_clk);
    decay_active = 1'b1;
    #(1ns);
    check(convert_clock_enable, "conversion clock off when a decay sweep is owed");
    #(82us);
    check(convert_clock_enable, "conversion clock off while decay runs");
    @(negedge core_clk);
    decay_active = 1'b0;
    #(1ns);
    check(!convert_clock_enable, "conversion clock still on after the decay sweep");

    $display("ring_tb: OK responses start %0d to %0d ring cycles after the last request byte", latency_min, latency_max);
    $display("ring_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(20ms);
    $display("ERROR: watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
