// Bank partition unit testbench

`timescale 1ns/1ps

module ppi_bank_unit_tb;
  import ppi_pkg::*;

  parameter int COMBINE_ENTRIES = 8;

  localparam int WORDS = 1 << TAG_BITS;
  localparam int HISTORY = 4;
  localparam int POOL_ADDRESSES = 12;
  localparam int POOL = POOL_ADDRESSES * BANK_MACROS;

  typedef struct packed {
    logic [TAG_BITS-1:0]   word;
    logic [3:0]            nibble;
    logic [PIXEL_BITS-1:0] value;
  } update_t;

  typedef struct packed {
    logic [1:0]          op;
    logic [TAG_BITS-1:0] word;
    logic [15:0]         arg;
  } sweep_t;

  typedef struct {
    logic [TAG_BITS-1:0] word;
    longint              cycle;
    bit                  exact;
    logic [WORD_BITS-1:0] expected;
  } read_t;

  // clock and reset
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #5 core_clk = ~core_clk;

  // partition ports
  logic                        upd_valid;
  logic [TAG_BITS-1:0]         upd_word;
  logic [3:0]                  upd_nibble;
  logic [PIXEL_BITS-1:0]       upd_value;
  logic                        upd_credit;
  logic                        swp_valid;
  logic [1:0]                  swp_op;
  logic [TAG_BITS-1:0]         swp_word;
  logic [15:0]                 swp_arg;
  logic                        swp_credit;
  logic                        rd_valid;
  logic [TAG_BITS-1:0]         rd_word;
  logic                        rd_credit;
  logic                        rd_resp_valid;
  logic [WORD_BITS-1:0]        rd_resp_data;
  logic                        bank_idle;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  ppi_bank #(
    .COMBINE_ENTRIES (COMBINE_ENTRIES)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .upd_valid     (upd_valid),
    .upd_word      (upd_word),
    .upd_nibble    (upd_nibble),
    .upd_value     (upd_value),
    .upd_credit    (upd_credit),
    .swp_valid     (swp_valid),
    .swp_op        (swp_op),
    .swp_word      (swp_word),
    .swp_arg       (swp_arg),
    .swp_credit    (swp_credit),
    .rd_valid      (rd_valid),
    .rd_word       (rd_word),
    .rd_credit     (rd_credit),
    .rd_resp_valid (rd_resp_valid),
    .rd_resp_data  (rd_resp_data),
    .bank_idle     (bank_idle)
  );

  // test state
  longint               cycle;
  int                   passed;
  int                   failed;
  int                   wb_limit;
  int                   read_wait_limit;
  bit                   model_fault;
  bit                   traffic;
  int                   update_percent;
  int                   sweep_percent;
  int                   read_percent;
  int                   word_span;
  logic [TAG_BITS-1:0]  pool [POOL];
  update_t              update_queue [$];
  sweep_t               sweep_queue [$];
  read_t                read_queue [$];
  read_t                read_outstanding [$];
  int                   update_credits;
  int                   sweep_credits;
  int                   read_credits;
  logic [WORD_BITS-1:0] image [WORDS];
  logic [WORD_BITS-1:0] history_value [WORDS][HISTORY];
  longint               history_cycle [WORDS][HISTORY];
  bit                   known [WORDS];
  longint               exhausted_cycles;
  longint               sweeps_accepted;
  longint               updates_accepted;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // count cycles
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // send against credits like the spine registers
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      upd_valid <= 1'b0;
      swp_valid <= 1'b0;
      rd_valid <= 1'b0;
      update_credits = PORT_CREDITS;
      sweep_credits = PORT_CREDITS;
      read_credits = PORT_CREDITS;
    end else begin
      update_credits += int'(upd_credit);
      sweep_credits += int'(swp_credit);
      read_credits += int'(rd_credit);
      check(update_credits <= PORT_CREDITS && sweep_credits <= PORT_CREDITS && read_credits <= PORT_CREDITS,
            "credit returned twice");

      if (traffic) begin
        generate_traffic();
      end

      upd_valid <= 1'b0;
      if (update_queue.size() > 0 && update_credits > 0) begin
        update_t update;
        update = update_queue.pop_front();
        upd_valid <= 1'b1;
        upd_word <= update.word;
        upd_nibble <= update.nibble;
        upd_value <= update.value;
        update_credits--;
      end

      swp_valid <= 1'b0;
      if (sweep_queue.size() > 0 && sweep_credits > 0) begin
        sweep_t sweep;
        sweep = sweep_queue.pop_front();
        swp_valid <= 1'b1;
        swp_op <= sweep.op;
        swp_word <= sweep.word;
        swp_arg <= sweep.arg;
        sweep_credits--;
      end

      rd_valid <= 1'b0;
      if (read_queue.size() > 0 && read_credits > 0) begin
        read_t read;
        read = read_queue.pop_front();
        read.cycle = cycle;
        rd_valid <= 1'b1;
        rd_word <= read.word;
        read_outstanding.push_back(read);
        read_credits--;
      end
    end
  end

  function automatic logic [TAG_BITS-1:0] pick_word();
    if (word_span > 0) begin
      return {2'($urandom), MACRO_ADDR_BITS'($urandom_range(word_span / BANK_MACROS - 1))};
    end
    return pool[$urandom_range(POOL - 1)];
  endfunction

  task automatic generate_traffic();
    if (update_queue.size() < 2 && $urandom_range(99) < update_percent) begin
      update_queue.push_back('{pick_word(), 4'($urandom), 4'($urandom_range(15, 1))});
    end
    if (sweep_queue.size() < 2 && $urandom_range(99) < sweep_percent) begin
      int kind;
      kind = $urandom_range(99);
      if (kind < 50) begin
        sweep_queue.push_back('{SWP_DECAY, pick_word(), 16'($urandom_range(3))});
      end else if (kind < 80) begin
        sweep_queue.push_back('{SWP_CLEAR_NIBBLES, pick_word(), 16'($urandom)});
      end else if (kind < 98) begin
        sweep_queue.push_back('{SWP_CLEAR_WORDS, pick_word(), 16'($urandom_range(15))});
      end else begin
        sweep_queue.push_back('{2'd3, pick_word(), 16'($urandom)});
      end
    end
    if (read_queue.size() < 2 && $urandom_range(99) < read_percent) begin
      read_queue.push_back('{pick_word(), 0, 1'b0, '0});
    end
  endtask

  // apply accepted operations to the flat image
  function automatic logic [WORD_BITS-1:0] decay_word(input logic [WORD_BITS-1:0] word, input logic [3:0] step);
    for (int n = 0; n < WORD_NIBBLES; n++) begin
      word[4*n +: 4] = (word[4*n +: 4] > step) ? word[4*n +: 4] - step : 4'd0;
    end
    return word;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && dut.update_pop) begin
      logic [TAG_BITS-1:0] word;
      logic [3:0]          nibble;
      word = dut.update_head_word;
      nibble = dut.update_head_nibble;
      if (dut.update_head_value > image[word][4*nibble +: 4]) begin
        image[word][4*nibble +: 4] = dut.update_head_value;
      end
      updates_accepted++;
    end
    if (core_rst_n && dut.sweep_pop) begin
      logic [TAG_BITS-1:0] word;
      logic [15:0]         arg;
      word = dut.sweep_head_word;
      arg = dut.sweep_head_arg;
      case (dut.sweep_head_op)
        SWP_DECAY: image[word] = decay_word(image[word], arg[3:0]);
        SWP_CLEAR_NIBBLES: begin
          for (int n = 0; n < WORD_NIBBLES; n++) begin
            if (arg[n]) begin
              image[word][4*n +: 4] = 4'd0;
            end
          end
        end
        SWP_CLEAR_WORDS: begin
          for (int m = 0; m < BANK_MACROS; m++) begin
            if (arg[m]) begin
              image[{2'(m), word[MACRO_ADDR_BITS-1:0]}] = '0;
            end
          end
        end
        default: ;
      endcase
      sweeps_accepted++;
    end
  end

  // record every macro write
  always @(posedge dut.macro_clk) begin
    for (int m = 0; m < BANK_MACROS; m++) begin
      if (dut.ram_enable[m] && dut.ram_write[m]) begin
        logic [TAG_BITS-1:0] word;
        word = {2'(m), dut.ram_address[m]};
        for (int h = HISTORY - 1; h > 0; h--) begin
          history_value[word][h] = history_value[word][h-1];
          history_cycle[word][h] = history_cycle[word][h-1];
        end
        history_value[word][0] = dut.ram_write_data[m];
        history_cycle[word][0] = cycle;
        known[word] = 1'b1;
      end
    end
  end

  // check responses against the memory while the request was open
  always @(posedge core_clk) begin
    if (core_rst_n && rd_resp_valid) begin
      read_t read;
      bit    seen;
      if (read_outstanding.size() == 0) begin
        check(1'b0, "response without request");
      end else begin
        read = read_outstanding.pop_front();
        seen = 1'b0;
        for (int h = 0; h < HISTORY; h++) begin
          if ((h == 0 || history_cycle[read.word][h-1] >= read.cycle) && rd_resp_data == history_value[read.word][h]) begin
            seen = 1'b1;
          end
        end
        check(known[read.word] && seen, $sformatf("read of %03h returned %016h", read.word, rd_resp_data));
        if (read.exact) begin
          check(rd_resp_data == read.expected,
                $sformatf("read back %03h returned %016h, image %016h", read.word, rd_resp_data, read.expected));
        end
      end
    end
  end

  // assert the write-back rule
  // A merge reaches the macro within wb_limit cycles, not counting cycles in
  // which its port served a fill, a zero write or an urgent readout read, nor
  // cycles in which another entry took the one write-back slot. The round
  // robin lets at most two passes of the other entries go first.
  bit     epoch_open [COMBINE_ENTRIES];
  longint epoch_start [COMBINE_ENTRIES];
  int     epoch_port_busy [COMBINE_ENTRIES];
  int     epoch_passed [COMBINE_ENTRIES];

  always @(posedge core_clk) begin
    for (int i = 0; i < COMBINE_ENTRIES; i++) begin
      if (!core_rst_n) begin
        epoch_open[i] = 1'b0;
      end else begin
        logic [1:0] macro;
        bit         touched;
        bit         picked;
        bit         waiting;
        macro = dut.u_combine.entry_tag[i][TAG_BITS-1 -: 2];
        touched = dut.u_combine.merge_write[i] | dut.u_combine.allocate[i] | dut.u_combine.clear_write[i];
        picked = dut.u_combine.write_pick[i];
        waiting = dut.u_combine.entry_allocated[i] & dut.u_combine.entry_open[i] & dut.u_combine.entry_dirty[i];
        if (epoch_open[i] && waiting && !picked) begin
          if (dut.fill_request[macro] || dut.zero_request[macro] || dut.read_urgent[macro]) begin
            epoch_port_busy[i]++;
          end else if (dut.u_combine.write_any) begin
            epoch_passed[i]++;
            check(epoch_passed[i] <= 2 * COMBINE_ENTRIES, $sformatf("entry %0d passed over by the write-back pick", i));
          end
        end
        if (picked) begin
          check(epoch_open[i], $sformatf("entry %0d written back without a merge", i));
          check(cycle + 1 - epoch_start[i] - epoch_port_busy[i] - epoch_passed[i] <= wb_limit,
                $sformatf("entry %0d written back %0d cycles after its merge, %0d with its port busy, %0d passed over",
                          i, cycle + 1 - epoch_start[i], epoch_port_busy[i], epoch_passed[i]));
          epoch_open[i] = 1'b0;
        end
        if (touched && !epoch_open[i]) begin
          epoch_open[i] = 1'b1;
          epoch_start[i] = cycle;
          epoch_port_busy[i] = 0;
          epoch_passed[i] = 0;
        end
      end
    end
  end

  // assert the readout wait
  int head_wait;

  always @(posedge core_clk) begin
    if (!core_rst_n || !dut.read_head_valid || dut.read_pop) begin
      head_wait = 0;
    end else begin
      head_wait++;
      check(head_wait <= read_wait_limit, $sformatf("readout read waited %0d cycles at the head", head_wait));
    end
  end

  // assert that sweep operations pass a stream of updates
  int sweep_passed_by;

  always @(posedge core_clk) begin
    if (!core_rst_n || !dut.sweep_head_valid || dut.sweep_pop) begin
      sweep_passed_by = 0;
    end else if (dut.update_pop) begin
      sweep_passed_by++;
      check(sweep_passed_by <= 15, $sformatf("sweep operation passed by %0d updates", sweep_passed_by));
    end
  end

  // count stalls for want of a free entry
  always @(posedge core_clk) begin
    if (core_rst_n && dut.u_combine.op_valid && !dut.u_combine.hit && !dut.u_combine.any_free
        && !dut.u_combine.op_clear_words) begin
      exhausted_cycles++;
    end
  end

  // wait until everything sent has settled
  task automatic drain(input string label);
    int quiet;
    traffic = 1'b0;
    quiet = 0;
    for (int timeout = 0; quiet < 3; timeout++) begin
      @(posedge core_clk);
      if (update_queue.size() == 0 && sweep_queue.size() == 0 && read_queue.size() == 0
          && read_outstanding.size() == 0 && update_credits == PORT_CREDITS
          && sweep_credits == PORT_CREDITS && read_credits == PORT_CREDITS && bank_idle) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (timeout == 20000) begin
        check(1'b0, {label, ": partition did not settle"});
        break;
      end
    end
  endtask

  // compare the macros with the flat image
  task automatic compare_image(input string label);
    int mismatches;
    mismatches = 0;
    for (int word = 0; word < WORDS; word++) begin
      if (!known[word] || history_value[word][0] != image[word]) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("  %s: word %03h memory %016h image %016h", label, word, history_value[word][0], image[word]);
        end
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d words differ from the image", label, mismatches));
    $display("%s: memory compared with the image, %0d words differ", label, mismatches);
  endtask

  // read the pool back through the readout port
  task automatic read_back(input string label);
    for (int p = 0; p < POOL; p++) begin
      read_queue.push_back('{pool[p], 0, 1'b1, image[pool[p]]});
    end
    drain(label);
    $display("%s: %0d words read back", label, POOL);
  endtask

  // run random traffic for a number of cycles
  task automatic run_traffic(input int cycles, input int updates, input int sweeps, input int reads);
    update_percent = updates;
    sweep_percent = sweeps;
    read_percent = reads;
    traffic = 1'b1;
    repeat (cycles) @(posedge core_clk);
    traffic = 1'b0;
  endtask

  // reset the core in the middle of traffic
  task automatic reset_in_traffic();
    logic [BANK_MACROS-1:0]                      enable_before;
    logic [BANK_MACROS-1:0]                      write_before;
    logic [BANK_MACROS-1:0][MACRO_ADDR_BITS-1:0] address_before;
    logic [BANK_MACROS-1:0][WORD_BITS-1:0]       data_before;
    update_percent = 90;
    sweep_percent = 20;
    read_percent = 30;
    traffic = 1'b1;
    repeat (200 + $urandom_range(50)) @(posedge core_clk);
    #3;
    enable_before = dut.ram_enable;
    write_before = dut.ram_write;
    address_before = dut.ram_address;
    data_before = dut.ram_write_data;
    core_rst_n = 1'b0;
    traffic = 1'b0;
    #1;
    check(dut.ram_enable == enable_before && dut.ram_write == write_before && dut.ram_address == address_before
          && dut.ram_write_data == data_before, "macro pins moved at reset assertion");
    $display("reset: asserted mid-cycle with macro enables %b writes %b", enable_before, write_before);
    update_queue.delete();
    sweep_queue.delete();
    read_queue.delete();
    read_outstanding.delete();
    repeat (2) @(posedge core_clk);
    #1;
    check(dut.ram_enable == '0, "macro enables still high in reset");
    repeat (3) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;

    // access the partition in the first cycle after reset
    for (int word = 0; word < WORDS; word++) begin
      image[word] = history_value[word][0];
    end
    read_queue.push_back('{pool[0], 0, 1'b1, image[pool[0]]});
    update_queue.push_back('{pool[1], 4'd3, 4'd9});
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("wb_limit=%d", wb_limit)) begin
      wb_limit = 8;
    end
    if (!$value$plusargs("read_wait_limit=%d", read_wait_limit)) begin
      read_wait_limit = 3;
    end
    model_fault = $test$plusargs("model_fault");
    void'($urandom(seed));
    $display("bank: COMBINE_ENTRIES=%0d seed %0d", COMBINE_ENTRIES, seed);

    for (int p = 0; p < POOL; p++) begin
      pool[p] = {2'(p % BANK_MACROS), 10'(p / BANK_MACROS * 37)};
    end
    traffic = 1'b0;
    word_span = 0;

    // reset and clear every word
    repeat (4) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    for (int address = 0; address < (1 << MACRO_ADDR_BITS); address++) begin
      sweep_queue.push_back('{SWP_CLEAR_WORDS, TAG_BITS'($urandom_range(3) << MACRO_ADDR_BITS | address), 16'hF});
    end
    begin
      longint start_cycle;
      start_cycle = cycle;
      drain("clear");
      $display("clear: 4096 words in %0d cycles", cycle - start_cycle);

      // expect four words a cycle
      check(cycle - start_cycle <= 1100, "clear: fewer than four words a cycle");
    end
    for (int word = 0; word < WORDS; word++) begin
      image[word] = '0;
    end
    compare_image("clear");

    // stream updates and sweeps into a few open words
    begin
      longint start_cycle;
      longint start_updates;
      word_span = 8;
      run_traffic(200, 100, 0, 0);
      start_cycle = cycle;
      start_updates = updates_accepted;
      run_traffic(2000, 100, 40, 0);
      $display("stream: %0d updates in %0d cycles", updates_accepted - start_updates, cycle - start_cycle);
      check(updates_accepted - start_updates >= (cycle - start_cycle) * 8 / 10, "stream: fewer than 0.8 updates a cycle");
      drain("stream");
      compare_image("stream");
      word_span = 0;
    end

    // exhaust the entries with a run of distinct words
    for (int round = 0; round < 3; round++) begin
      for (int word = 0; word < 120; word++) begin
        update_queue.push_back('{TAG_BITS'(word * 29 + round), 4'($urandom), 4'($urandom_range(15, 1))});
      end
    end
    begin
      longint start_cycle;
      start_cycle = cycle;
      drain("exhaust");
      $display("exhaust: 360 distinct words in %0d cycles, %0d cycles stalled without a free entry",
               cycle - start_cycle, exhausted_cycles);

      // expect the port limit of one read and one write a word
      check(cycle - start_cycle <= 720, "exhaust: run of misses slower than its port");
    end
    check(exhausted_cycles > 0, "entries never ran out");
    compare_image("exhaust");

    // hit open words one at a time on an idle partition
    for (int k = 0; k < 8; k++) begin
      update_queue.push_back('{pool[k], 4'd1, 4'd5});
      drain("isolated");
      update_queue.push_back('{pool[k], 4'd2, 4'd6});
      drain("isolated");
    end
    compare_image("isolated");

    // clear words while their fills are in flight, then go idle
    for (int k = 0; k < 8; k++) begin
      logic [TAG_BITS-1:0] word;
      word = TAG_BITS'(12'h900 + k * 12'h0C5);
      update_queue.push_back('{word, 4'd7, 4'd9});
      sweep_queue.push_back('{SWP_CLEAR_WORDS, word, 16'(1 << word[TAG_BITS-1 -: 2])});
      drain("clear in fill");
    end
    compare_image("clear in fill");

    // clear words against a stream of readout reads on the same macro
    for (int address = 0; address < 200; address++) begin
      sweep_queue.push_back('{SWP_CLEAR_WORDS, TAG_BITS'(address), 16'h1});
      read_queue.push_back('{TAG_BITS'(address % 16), 0, 1'b0, '0});
    end
    drain("clear and read");
    compare_image("clear and read");

    // mixed random traffic on a small pool of words
    run_traffic(20000, 80, 15, 25);
    drain("random");
    if (model_fault) begin
      image[pool[0]][0] = ~image[pool[0]][0];
    end
    compare_image("random");
    read_back("random");

    // wide random traffic with frequent misses
    word_span = 256;
    run_traffic(6000, 90, 10, 20);
    drain("wide");
    compare_image("wide");
    word_span = 0;

    // core reset in mid-traffic, then read back and run again
    reset_in_traffic();
    drain("reset");
    read_back("after reset");
    run_traffic(5000, 80, 15, 25);
    drain("after reset");
    compare_image("after reset");
    read_back("after reset");

    $display("bank: %0d updates and %0d sweep operations accepted", updates_accepted, sweeps_accepted);
    $display("bank: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "bank unit test failed");
    end
    $finish;
  end

endmodule
