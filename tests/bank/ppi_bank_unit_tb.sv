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
  bit                   replay_fault;
  int                   idle_sample;
  bit                   read_stream;
  logic [TAG_BITS-1:0]  read_stream_word;
  logic [TAG_BITS-1:0]  watch_word;
  longint               watch_update_cycle;
  longint               watch_sweep_cycle;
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
      if (read_stream && read_queue.size() == 0) begin
        read_queue.push_back('{read_stream_word, 0, 1'b0, '0});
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
      if (word == watch_word) begin
        watch_update_cycle = cycle;
      end
      updates_accepted++;
    end
    if (core_rst_n && dut.sweep_pop) begin
      logic [TAG_BITS-1:0] word;
      logic [15:0]         arg;
      word = dut.sweep_head_word;
      arg = dut.sweep_head_arg;
      if (word == watch_word) begin
        watch_sweep_cycle = cycle;
      end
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
  typedef struct {
    longint cycles;
    int     busy;
    int     passed;
  } write_back_t;

  write_back_t watch_writes [$];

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
          if (dut.u_combine.entry_tag[i] == watch_word) begin
            watch_writes.push_back('{cycle + 1 - epoch_start[i], epoch_port_busy[i], epoch_passed[i]});
          end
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

  // assert the ordering rules of the combining buffer
  // Each fill is followed from its allocation to its capture, so a fill that
  // lands after its entry was cleared, freed or given to another word can be
  // told apart from the fill its entry waits for.
  typedef struct {
    int entry;
    int serial;
  } fill_t;

  // fill stages: launch, macro, capture
  localparam int FILL_LAST = 2;

  fill_t                      fills [$];
  int                         allocations [COMBINE_ENTRIES];
  bit                         reclaimed [COMBINE_ENTRIES];
  logic [COMBINE_ENTRIES-1:0] cleared_before;
  int                         zero_meetings;
  int                         fills_dropped;
  int                         fills_dropped_on_grant;
  int                         pending_dropped;
  int                         stale_fills;
  int                         reclaims_in_flight;
  int                         reclaims_spared;
  int                         sweep_fill_waits;

  function automatic logic [COMBINE_ENTRIES-1:0] lowest(input logic [COMBINE_ENTRIES-1:0] bits);
    return bits & ~(bits - 1'b1);
  endfunction

  function automatic bit fill_in_flight(input int entry);
    foreach (fills[f]) begin
      if (fills[f].entry == entry) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      fills.delete();
      cleared_before = '0;
    end else begin
      logic [1:0] op_macro;
      op_macro = dut.u_combine.op_tag[TAG_BITS-1 -: 2];

      // no fill or write-back of a word ahead of its zero write
      for (int m = 0; m < BANK_MACROS; m++) begin
        if (dut.zero_request[m] && dut.fill_request[m]) begin
          check(dut.fill_address != dut.zero_address[m],
                $sformatf("fill of %03h read ahead of its queued zero write", {2'(m), dut.fill_address}));
        end
        if (dut.zero_request[m] && dut.write_request[m]) begin
          check(dut.write_address != dut.zero_address[m],
                $sformatf("write-back of %03h ahead of its queued zero write", {2'(m), dut.write_address}));
        end
      end
      if (dut.u_combine.op_valid && dut.zero_request[op_macro]
          && dut.zero_address[op_macro] == dut.u_combine.op_tag[MACRO_ADDR_BITS-1:0]) begin
        zero_meetings++;
      end

      // decay and partial clear wait while their word is in FILL
      if (dut.u_combine.op_valid && (dut.u_combine.op_decay || dut.u_combine.op_clear_nibbles)
          && |(dut.u_combine.tag_match & ~dut.u_combine.entry_open)) begin
        sweep_fill_waits++;
        check(!dut.u_combine.op_done && !|(dut.u_combine.merge_write & ~dut.u_combine.entry_open),
              $sformatf("decay or partial clear of %03h applied while its word is in FILL", dut.u_combine.op_tag));
      end

      // a full-word clear leaves its entry open, zero and dirty
      for (int i = 0; i < COMBINE_ENTRIES; i++) begin
        if (cleared_before[i]) begin
          check(dut.u_combine.entry_data[i] == '0 && dut.u_combine.entry_open[i] && dut.u_combine.entry_dirty[i],
                $sformatf("entry %0d not open, zero and dirty after a full-word clear", i));
        end
        if (dut.u_combine.clear_write[i] && !dut.u_combine.entry_open[i] && dut.u_combine.entry_data[i] != '0) begin
          pending_dropped++;
        end
      end
      cleared_before = dut.u_combine.clear_write;

      // fill data only for the allocation that is waiting for it
      if (dut.u_combine.stage_valid[FILL_LAST]) begin
        fill_t fill;
        int    entry;
        entry = int'(dut.u_combine.stage_entry[FILL_LAST]);
        if (fills.size() == 0) begin
          check(1'b0, $sformatf("fill for entry %0d without an allocation", entry));
        end else begin
          fill = fills.pop_front();
          check(fill.entry == entry, $sformatf("fill for entry %0d, allocation was entry %0d", entry, fill.entry));
          if (fill.serial != allocations[entry] || reclaimed[entry]) begin
            stale_fills++;
            check(!dut.u_combine.fill_write[entry], $sformatf("fill written into entry %0d after it was freed", entry));
          end else if (dut.u_combine.entry_open[entry]) begin
            fills_dropped++;
            check(!dut.u_combine.fill_write[entry],
                  $sformatf("fill written into entry %0d after a full-word clear", entry));
          end else begin
            check(dut.u_combine.fill_write[entry], $sformatf("fill of entry %0d lost", entry));
          end
        end
      end

      // reclaim only clean open entries that the operation does not use
      // The reclaim term can be high while the buffer clock is stopped, and
      // counts only at an edge that the clock gate lets through.
      for (int i = 0; i < COMBINE_ENTRIES; i++) begin
        if (dut.buffer_enable && dut.u_combine.reclaim[i]) begin
          check(dut.u_combine.entry_open[i] && !dut.u_combine.entry_dirty[i]
                && !(dut.u_combine.op_valid && (dut.u_combine.tag_match[i]
                     || (dut.u_combine.op_clear_words && dut.u_combine.word_clear_hit[i]))),
                $sformatf("entry %0d reclaimed while in use", i));
          reclaims_in_flight += int'(fill_in_flight(i));
          reclaimed[i] = 1'b1;
        end
      end
      if (dut.buffer_enable && dut.u_combine.few_free && dut.u_combine.op_valid
          && |(lowest(dut.u_combine.entry_allocated & dut.u_combine.entry_open & ~dut.u_combine.entry_dirty
                      & ~dut.u_combine.entry_used) & dut.u_combine.tag_match)) begin
        reclaims_spared++;
      end

      // follow each new fill
      if (dut.u_combine.allocate_any) begin
        for (int i = 0; i < COMBINE_ENTRIES; i++) begin
          if (dut.u_combine.allocate[i]) begin
            allocations[i]++;
            reclaimed[i] = 1'b0;
            fills.push_back('{i, allocations[i]});
          end
        end
      end

      // count clears in the cycle their word's fill is granted
      for (int i = 0; i < COMBINE_ENTRIES; i++) begin
        if (dut.u_combine.clear_write[i] && !dut.u_combine.entry_open[i] && dut.u_combine.request_valid
            && int'(dut.u_combine.request_entry) == i) begin
          fills_dropped_on_grant++;
        end
      end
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

  // operations at given pin cycles
  typedef struct {
    int      pin;
    bit      sweep;
    update_t update;
    sweep_t  operation;
  } timed_t;

  localparam logic [TAG_BITS-1:0]  WORD_A = 12'h000;
  localparam logic [TAG_BITS-1:0]  WORD_B = 12'h001;
  localparam logic [TAG_BITS-1:0]  WORD_C = 12'h002;
  localparam logic [TAG_BITS-1:0]  READ_WORD = 12'h020;
  localparam logic [WORD_BITS-1:0] OLD_WORD = 64'h9876_5432_1FED_CBA9;

  timed_t script [$];
  longint play_start;

  function automatic void at_update(input int pin, input logic [TAG_BITS-1:0] word, input logic [3:0] nibble,
                                    input logic [PIXEL_BITS-1:0] value);
    script.push_back('{pin, 1'b0, '{word, nibble, value}, '0});
  endfunction

  function automatic void at_sweep(input int pin, input logic [1:0] op, input logic [TAG_BITS-1:0] word,
                                   input logic [15:0] arg);
    script.push_back('{pin, 1'b1, '0, '{op, word, arg}});
  endfunction

  // send the script
  // Each operation is queued one cycle ahead, so the sender drives it in its
  // pin cycle when it holds a credit, or in the first cycle that it does.
  task automatic play(input string label);
    int last;
    int held;
    last = 0;
    held = 0;
    foreach (script[s]) begin
      last = script[s].pin > last ? script[s].pin : last;
    end
    @(posedge core_clk);
    #1;
    play_start = cycle + 1;
    for (int pin = 0; pin <= last; pin++) begin
      foreach (script[s]) begin
        if (script[s].pin == pin && script[s].sweep) begin
          sweep_queue.push_back(script[s].operation);
        end else if (script[s].pin == pin) begin
          update_queue.push_back(script[s].update);
        end
      end
      @(posedge core_clk);
      #1;
      held += update_queue.size() + sweep_queue.size();
    end
    script.delete();
    if (held > 0) begin
      $display("%s: operations waited %0d cycles in all for a credit", label, held);
    end
  endtask

  function automatic logic [TAG_BITS-1:0] filler(input int k);
    return {2'(1 + k % 3), 10'(10'h200 + k)};
  endfunction

  function automatic bit cached(input logic [TAG_BITS-1:0] word);
    for (int i = 0; i < COMBINE_ENTRIES; i++) begin
      if (dut.u_combine.entry_allocated[i] && dut.u_combine.entry_tag[i] == word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // push a word out of the buffer with updates to other words
  task automatic evict(input logic [TAG_BITS-1:0] word, input string label);
    for (int round = 0; round < 4 && cached(word); round++) begin
      for (int k = 0; k < 2 * COMBINE_ENTRIES; k++) begin
        update_queue.push_back('{filler(k), 4'(round), 4'd1});
      end
      drain(label);
    end
    check(!cached(word), $sformatf("%s: %03h still in the buffer", label, word));
  endtask

  // write a word to memory and leave it out of the buffer
  task automatic preload(input logic [TAG_BITS-1:0] word, input logic [WORD_BITS-1:0] value, input string label);
    sweep_queue.push_back('{SWP_CLEAR_WORDS, word, 16'(1 << word[TAG_BITS-1 -: 2])});
    drain(label);
    for (int n = 0; n < WORD_NIBBLES; n++) begin
      if (value[4*n +: 4] != '0) begin
        update_queue.push_back('{word, 4'(n), value[4*n +: 4]});
      end
    end
    drain(label);
    evict(word, label);
  endtask

  // check a word against the outcome the case needs, then read it back
  task automatic expect_word(input logic [TAG_BITS-1:0] word, input logic [WORD_BITS-1:0] expected,
                             input logic [WORD_BITS-1:0] mask, input string label);
    if (replay_fault) begin
      expected = ~expected;
    end
    check((image[word] & mask) == (expected & mask),
          $sformatf("%s: %03h is %016h, the case needs %016h under mask %016h", label, word, image[word],
                    expected & mask, mask));
    read_queue.push_back('{word, 0, 1'b1, image[word]});
    drain(label);
  endtask

  // print a phase's verdict
  task automatic phase_end(input string label, input int failed_before);
    compare_image(label);
    if (failed == failed_before) begin
      $display("%s: pass", label);
    end else begin
      $display("%s: FAIL, %0d checks failed", label, failed - failed_before);
    end
  endtask

  // M1: update and full-word clear while the first clear's zero write waits
  // Reads of macro 0 lose the port to the background misses and turn urgent,
  // which is the one thing that holds a zero write back. An update that waits
  // behind the urgent read lets the second update pass the second clear, so
  // nibble 0 follows the acceptance order.
  task automatic replay_zero_order();
    int failed_before;
    int meetings;
    failed_before = failed;
    meetings = zero_meetings;
    read_stream_word = READ_WORD;
    watch_word = WORD_A;
    for (int offset = 6; offset < 14; offset++) begin
      for (int steps = 2; steps <= 4; steps += 2) begin
        logic [WORD_BITS-1:0] expected;
        int                   meetings_before;
        meetings_before = zero_meetings;
        preload(WORD_A, OLD_WORD, "M1");
        for (int k = 0; k < 4; k++) begin
          at_update(k, {2'd0, 10'(10'h100 + 8 * offset + 2 * steps + k)}, 4'd2, 4'd3);
        end
        at_sweep(offset, SWP_CLEAR_WORDS, WORD_A, 16'h1);
        at_update(offset + 1, WORD_A, 4'd0, 4'd1);
        if (steps == 4) begin
          at_sweep(offset + 2, SWP_CLEAR_WORDS, WORD_A, 16'h1);
          at_update(offset + 3, WORD_A, 4'd0, 4'd1);
        end
        read_stream = 1'b1;
        play("M1");
        repeat (16) @(posedge core_clk);
        read_stream = 1'b0;
        drain("M1");
        expected = watch_update_cycle > watch_sweep_cycle ? 64'h1 : 64'h0;
        $display("M1 offset %0d, %0d steps: last clear accepted at pin %0d, last update at pin %0d, %0d cycles met the zero write",
                 offset, steps, watch_sweep_cycle - play_start, watch_update_cycle - play_start,
                 zero_meetings - meetings_before);
        expect_word(WORD_A, expected, '1, $sformatf("M1 offset %0d, %0d steps", offset, steps));
      end
    end
    watch_word = '1;
    $display("M1 zero write order: %0d cycles with an operation on a word whose zero write waited",
             zero_meetings - meetings);
    check(zero_meetings > meetings, "M1: no operation met the queued zero write of its word");
    phase_end("M1 zero write order", failed_before);
  endtask

  // M2: decay, then full-word clear while the decay's fill is in flight, then a run of misses
  task automatic replay_dropped_fill();
    int failed_before;
    int dropped;
    int in_flight;
    int stale;
    failed_before = failed;
    dropped = fills_dropped;
    in_flight = reclaims_in_flight;
    stale = stale_fills;
    for (int start = 2; start < 6; start++) begin
      preload(WORD_A, OLD_WORD, "M2");
      at_sweep(0, SWP_DECAY, WORD_A, 16'd1);
      at_sweep(1, SWP_CLEAR_WORDS, WORD_A, 16'h1);
      for (int k = 0; k < 12; k++) begin
        at_update(start + k, {2'(k), 10'(10'h180 + 16 * start + k)}, 4'd3, 4'(k + 2));
      end
      play("M2");
      drain("M2");
      expect_word(WORD_A, '0, '1, $sformatf("M2 misses from pin %0d", start));

      // merge into A's entry again, so that stale data in it would reach memory
      update_queue.push_back('{WORD_A, 4'd5, 4'd2});
      drain("M2");
      expect_word(WORD_A, 64'h20_0000, '1, $sformatf("M2 misses from pin %0d, later update", start));
      for (int k = 0; k < 12; k++) begin
        expect_word({2'(k), 10'(10'h180 + 16 * start + k)}, 64'(k + 2) << 12, 64'hF000,
                    $sformatf("M2 misses from pin %0d", start));
      end
    end
    $display("M2 dropped fill: %0d fills dropped, %0d entries reclaimed with a fill in flight, %0d fills after a reclaim",
             fills_dropped - dropped, reclaims_in_flight - in_flight, stale_fills - stale);
    check(fills_dropped > dropped, "M2: no fill was dropped");
    phase_end("M2 dropped fill", failed_before);
  endtask

  // M3: decay of a word in FILL, before and after an update to it
  task automatic replay_decay_on_fill();
    int failed_before;
    int waits;
    failed_before = failed;
    waits = sweep_fill_waits;
    for (int delay = -1; delay <= 3; delay++) begin
      preload(WORD_A, 64'h10, "M3");
      at_update(1, WORD_A, 4'd0, 4'd1);
      at_sweep(1 + delay, SWP_DECAY, WORD_A, 16'd1);
      play("M3");
      drain("M3");

      // nibble 1 comes from memory and must be decayed, nibble 0 may be 0 or 1
      expect_word(WORD_A, '0, ~64'hF, $sformatf("M3 decay %0d cycles after the update", delay));
    end
    $display("M3 decay on fill: %0d cycles with a decay waiting for its word's fill", sweep_fill_waits - waits);
    check(sweep_fill_waits > waits, "M3: no decay waited for a fill");
    phase_end("M3 decay on fill", failed_before);
  endtask

  // P1 and P2: update sent after a partial clear of its word
  task automatic replay_clear_order();
    int failed_before;
    failed_before = failed;
    watch_word = WORD_A;

    // replay on an idle partition
    preload(WORD_A, '0, "P1");
    at_sweep(0, SWP_CLEAR_NIBBLES, WORD_A, 16'h1);
    at_update(1, WORD_A, 4'd0, 4'd1);
    play("P1");
    drain("P1");
    check(watch_sweep_cycle < watch_update_cycle, "P1: the update passed a clear that missed");
    expect_word(WORD_A, 64'h1, 64'hF, "P1 clear that misses");

    // hold the clear behind a decay that waits for its fill, so the update passes it
    for (int delay = 1; delay <= 2; delay++) begin
      preload(WORD_A, '0, "P1");
      preload(WORD_B, '0, "P1");
      at_update(0, WORD_B, 4'd0, 4'd1);
      at_sweep(1, SWP_DECAY, WORD_B, 16'd1);
      at_sweep(2, SWP_CLEAR_NIBBLES, WORD_A, 16'h1);
      at_update(2 + delay, WORD_A, 4'd0, 4'd1);
      play($sformatf("P%0d", delay));
      drain($sformatf("P%0d", delay));
      check(watch_update_cycle < watch_sweep_cycle,
            $sformatf("P%0d: the update %0d cycles after the clear did not pass it", delay, delay));
      expect_word(WORD_A, '0, 64'hF, $sformatf("P%0d update %0d cycles after a waiting clear", delay, delay));
    end

    // send the update only once every swp_ credit is home, as sweep control does
    preload(WORD_A, '0, "P1");
    preload(WORD_B, '0, "P1");
    at_update(0, WORD_B, 4'd0, 4'd1);
    at_sweep(1, SWP_DECAY, WORD_B, 16'd1);
    at_sweep(2, SWP_CLEAR_NIBBLES, WORD_A, 16'h1);
    play("P1");
    for (int timeout = 0; sweep_credits != PORT_CREDITS && timeout < 100; timeout++) begin
      @(posedge core_clk);
      #1;
    end
    $display("P1 clear order: update sent at pin %0d, with every swp_ credit home", cycle + 1 - play_start);
    update_queue.push_back('{WORD_A, 4'd0, 4'd1});
    drain("P1");
    check(watch_sweep_cycle < watch_update_cycle, "P1: the update sent after the credits passed the clear");
    expect_word(WORD_A, 64'h1, 64'hF, "P1 update after the swp_ credits");
    watch_word = '1;
    phase_end("P1 and P2 clear order", failed_before);
  endtask

  // P3: bank_idle after the last swp_ credit of a clear
  // Pin cycles count from swp_valid. The memory of A is read from the macro
  // write record, which holds every write up to the current edge.
  task automatic replay_idle_after_clear();
    localparam int SPAN = 40;
    int failed_before;
    failed_before = failed;
    for (int variant = 0; variant < 2; variant++) begin
      string label;
      bit    idle [SPAN];
      bit    landed [SPAN];
      int    credit_pin;
      int    landed_pin;
      int    sample_pin;
      label = variant == 0 ? "P3 partial clear that hits" : "P3 full-word clear that misses";
      watch_word = WORD_A;
      preload(WORD_A, 64'h1, "P3");
      if (variant == 0) begin
        update_queue.push_back('{WORD_A, 4'd0, 4'd1});
        drain("P3");
        check(cached(WORD_A), "P3: A not in the buffer");
        at_sweep(0, SWP_CLEAR_NIBBLES, WORD_A, 16'h1);
      end else begin
        at_sweep(0, SWP_CLEAR_WORDS, WORD_A, 16'h1);
      end
      play("P3");
      credit_pin = -1;
      landed_pin = -1;
      for (int pin = 0; pin < SPAN; pin++) begin
        if (pin > 0) begin
          @(posedge core_clk);
          #1;
        end
        if (swp_credit) begin
          credit_pin = pin;
        end
        idle[pin] = bank_idle;
        landed[pin] = watch_sweep_cycle >= play_start && history_value[WORD_A][0] == image[WORD_A];
        if (landed[pin] && landed_pin < 0) begin
          landed_pin = pin;
        end
      end
      watch_word = '1;

      // low from two cycles after swp_valid until the clear is in memory
      for (int pin = 2; pin < SPAN && !landed[pin]; pin++) begin
        check(!idle[pin], $sformatf("%s: bank_idle high at pin cycle %0d before the clear reached memory", label, pin));
      end

      // the first sample that sweep control counts
      sample_pin = -1;
      for (int pin = credit_pin + idle_sample; pin < SPAN && sample_pin < 0; pin++) begin
        if (pin >= 0 && idle[pin]) begin
          sample_pin = pin;
        end
      end
      check(credit_pin >= 0 && sample_pin >= 0, $sformatf("%s: no swp_credit or no bank_idle", label));
      if (sample_pin >= 0) begin
        check(landed[sample_pin], $sformatf("%s: bank_idle at pin cycle %0d, %0d after swp_credit, counts a clear not in memory",
                                            label, sample_pin, sample_pin - credit_pin));
      end
      $display("%s: swp_credit at pin cycle %0d, memory written by %0d, bank_idle counted at %0d",
               label, credit_pin, landed_pin, sample_pin);
      drain("P3");
      expect_word(WORD_A, '0, 64'hF, label);
    end
    phase_end("P3 idle after clear", failed_before);
  endtask

  // P4: full-word clear 0 to 4 cycles after an update that misses
  task automatic replay_clear_on_grant();
    int failed_before;
    int dropped;
    int on_grant;
    int pending;
    failed_before = failed;
    dropped = fills_dropped;
    on_grant = fills_dropped_on_grant;
    pending = pending_dropped;
    for (int delay = 0; delay <= 4; delay++) begin
      preload(WORD_A, OLD_WORD, "P4");
      at_update(0, WORD_A, 4'd0, 4'd1);
      at_sweep(delay, SWP_CLEAR_WORDS, WORD_A, 16'h1);
      play("P4");
      drain("P4");
      expect_word(WORD_A, '0, '1, $sformatf("P4 clear %0d cycles after the update", delay));

      // merge into A's entry again, so that stale data in it would reach memory
      update_queue.push_back('{WORD_A, 4'd5, 4'd2});
      drain("P4");
      expect_word(WORD_A, 64'h20_0000, '1, $sformatf("P4 clear %0d cycles after the update, later update", delay));
    end
    $display("P4 clear on a granted fill: %0d fills dropped, %0d in their grant cycle, %0d with pending nibbles discarded",
             fills_dropped - dropped, fills_dropped_on_grant - on_grant, pending_dropped - pending);
    check(fills_dropped_on_grant > on_grant, "P4: no clear met a fill in its grant cycle");
    check(pending_dropped > pending, "P4: no clear discarded pending nibbles");
    phase_end("P4 clear on a granted fill", failed_before);
  endtask

  // P5: update to an open clean word while misses keep the buffer without a free entry
  // The model's three words leave no free entry at once. Here every word
  // left in the buffer is touched first, so the reclaimer ages all use flags
  // when B is allocated, and a run of misses keeps the free count low while
  // it works up from the lowest entry. B is updated once in each round, one
  // pin cycle later every round, until the reclaimer's choice falls on B as
  // the update hits it.
  task automatic replay_reclaim();
    int failed_before;
    int spared;
    int misses;
    int found;
    failed_before = failed;
    spared = reclaims_spared;
    misses = COMBINE_ENTRIES + 20;
    found = -1;
    for (int round = 0; round < misses && found < 0; round++) begin
      preload(WORD_B, '0, "P5");
      preload(WORD_C, '0, "P5");
      for (int i = 0; i < COMBINE_ENTRIES; i++) begin
        if (dut.u_combine.entry_allocated[i]) begin
          update_queue.push_back('{dut.u_combine.entry_tag[i], 4'd15, 4'd1});
        end
      end
      drain("P5");
      at_sweep(0, SWP_DECAY, WORD_B, 16'd1);
      at_update(1, WORD_C, 4'd0, 4'd1);
      for (int k = 0; k < misses; k++) begin
        if (k == round) begin
          at_update(2 + k, WORD_B, 4'd0, 4'd1);
        end else begin
          at_update(2 + k, {2'(k), 10'(10'h440 + (round * misses + k) % 512)}, 4'd0, 4'd1);
        end
      end
      play("P5");
      drain("P5");
      expect_word(WORD_B, 64'h1, 64'hF, $sformatf("P5 update at pin %0d", 2 + round));
      if (reclaims_spared > spared) begin
        found = 2 + round;
      end
    end
    $display("P5 reclaim: with the update to B at pin %0d, the reclaimer spared B in %0d cycles", found,
             reclaims_spared - spared);
    check(found >= 0, "P5: the reclaimer never had the operation's own entry as its choice");
    phase_end("P5 reclaim", failed_before);
  endtask

  // P6: miss on B against fills, zero writes and urgent reads on its macro
  task automatic replay_write_back_bound();
    int failed_before;
    failed_before = failed;
    preload(WORD_A, '0, "P6");
    preload(WORD_B, '0, "P6");
    preload(WORD_C, '0, "P6");
    watch_word = WORD_B;
    watch_writes.delete();
    at_update(2, WORD_B, 4'd0, 4'd1);
    at_update(5, WORD_A, 4'd0, 4'd1);
    at_sweep(6, SWP_CLEAR_WORDS, WORD_C, 16'h1);
    at_update(11, WORD_B, 4'd0, 4'd1);
    at_sweep(12, SWP_CLEAR_WORDS, WORD_C, 16'h1);
    at_update(14, WORD_C, 4'd0, 4'd1);
    at_sweep(18, SWP_DECAY, WORD_C, 16'd1);
    at_update(19, WORD_C, 4'd0, 4'd1);
    read_stream_word = READ_WORD;
    read_stream = 1'b1;
    play("P6");
    repeat (8) @(posedge core_clk);
    read_stream = 1'b0;
    drain("P6");
    foreach (watch_writes[w]) begin
      $display("P6 write-back of B: %0d cycles after its first merge, %0d with its port busy, %0d passed over",
               watch_writes[w].cycles, watch_writes[w].busy, watch_writes[w].passed);
      check(watch_writes[w].cycles - watch_writes[w].busy - watch_writes[w].passed <= wb_limit,
            "P6: B written back later than the bound apart from contention");
    end
    check(watch_writes.size() > 0, "P6: B never written back");
    expect_word(WORD_A, 64'h1, 64'hF, "P6");
    expect_word(WORD_B, 64'h1, 64'hF, "P6");

    // keep zero writes queued on B's macro while B waits for its write-back
    preload(WORD_B, '0, "P6");
    watch_writes.delete();
    at_update(0, WORD_B, 4'd1, 4'd2);
    for (int k = 0; k < 12; k++) begin
      at_sweep(1 + k, SWP_CLEAR_WORDS, {2'd0, 10'(10'h340 + k)}, 16'h1);
    end
    play("P6");
    drain("P6");
    foreach (watch_writes[w]) begin
      $display("P6 write-back of B behind zero writes: %0d cycles after its merge, %0d with its port busy, %0d passed over",
               watch_writes[w].cycles, watch_writes[w].busy, watch_writes[w].passed);
      check(watch_writes[w].cycles - watch_writes[w].busy - watch_writes[w].passed <= wb_limit,
            "P6: B written back later than the bound apart from contention");
    end
    check(watch_writes.size() > 0, "P6: B never written back");
    watch_word = '1;
    expect_word(WORD_B, 64'h20, 64'hF0, "P6 behind zero writes");
    phase_end("P6 write-back bound", failed_before);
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
    if (!$value$plusargs("idle_sample=%d", idle_sample)) begin
      idle_sample = 1;
    end
    model_fault = $test$plusargs("model_fault");
    replay_fault = $test$plusargs("replay_fault");
    void'($urandom(seed));
    $display("bank: COMBINE_ENTRIES=%0d seed %0d", COMBINE_ENTRIES, seed);

    for (int p = 0; p < POOL; p++) begin
      pool[p] = {2'(p % BANK_MACROS), 10'(p / BANK_MACROS * 37)};
    end
    traffic = 1'b0;
    word_span = 0;
    read_stream = 1'b0;
    watch_word = '1;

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

    // replay the counterexamples of the protocol models
    replay_zero_order();
    replay_dropped_fill();
    replay_decay_on_fill();
    replay_clear_order();
    replay_idle_after_clear();
    replay_clear_on_grant();
    replay_reclaim();
    replay_write_back_bound();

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
