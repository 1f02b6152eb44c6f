// Bank partition pin testbench

`timescale 1ns/1ps

module ppi_bank_pins_tb;
  import ppi_pkg::*;

  // eight words, two on each macro, few enough to stay in the buffer
  localparam int WORDS = 8;
  localparam int STREAM = 100;
  localparam int VICTIM_AT = 12;
  localparam int READ_LATENCY = 6;

  // A victim update is written back within 3 + 8 cycles of its pin cycle, plus two write-backs of the hot word.
  // Its read is sent well after that, so only a pick that lets the hot word go first without end can fail it.
  int read_after = 40;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #5 core_clk = ~core_clk;

  logic                        upd_valid = 1'b0;
  logic [TAG_BITS-1:0]         upd_word = '0;
  logic [3:0]                  upd_nibble = '0;
  logic [PIXEL_BITS-1:0]       upd_value = '0;
  logic                        upd_credit;
  logic                        swp_valid = 1'b0;
  logic [1:0]                  swp_op = '0;
  logic [TAG_BITS-1:0]         swp_word = '0;
  logic [15:0]                 swp_arg = '0;
  logic                        swp_credit;
  logic                        rd_valid = 1'b0;
  logic [TAG_BITS-1:0]         rd_word = '0;
  logic                        rd_credit;
  logic                        rd_resp_valid;
  logic [WORD_BITS-1:0]        rd_resp_data;
  logic                        bank_idle;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  ppi_bank dut (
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

  int                   errors = 0;
  longint               cycle = 0;
  int                   update_credits = UPDATE_CREDITS;
  int                   sweep_credits = PORT_CREDITS;
  int                   read_credits = PORT_CREDITS;
  logic [TAG_BITS-1:0]  words [WORDS];
  logic [WORD_BITS-1:0] image [WORDS];
  longint               read_sent [$];
  int                   responses = 0;
  longint               latency = 0;
  logic [WORD_BITS-1:0] response = '0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("error: cycle %0d: %s", cycle, text);
  endfunction

  // count cycles and take back credits
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      update_credits = UPDATE_CREDITS;
      sweep_credits = PORT_CREDITS;
      read_credits = PORT_CREDITS;
    end else begin
      update_credits += int'(upd_credit);
      sweep_credits += int'(swp_credit);
      read_credits += int'(rd_credit);
      if (update_credits > UPDATE_CREDITS || sweep_credits > PORT_CREDITS || read_credits > PORT_CREDITS)
        fail($sformatf("credit pulse with nothing to return: %0d, %0d and %0d credits held", update_credits,
                       sweep_credits, read_credits));
    end
  end

  // take responses in request order
  always @(posedge core_clk) begin
    if (core_rst_n && rd_resp_valid) begin
      if (read_sent.size() == 0) begin
        fail("response without a request");
      end else begin
        latency = cycle - read_sent.pop_front();
        response = rd_resp_data;
        responses++;
      end
    end
  end

  // Send one update for one cycle against a credit
  task automatic update(int word, logic [3:0] nibble, logic [PIXEL_BITS-1:0] value);
    while (update_credits == 0)
      @(negedge core_clk);
    update_credits--;
    upd_valid = 1'b1;
    upd_word = words[word];
    upd_nibble = nibble;
    upd_value = value;
    if (value > image[word][4*nibble +: 4])
      image[word][4*nibble +: 4] = value;
    @(negedge core_clk);
    upd_valid = 1'b0;
  endtask

  // Clear one address in every macro
  task automatic clear_address(logic [MACRO_ADDR_BITS-1:0] address);
    while (sweep_credits == 0)
      @(negedge core_clk);
    sweep_credits--;
    swp_valid = 1'b1;
    swp_op = SWP_CLEAR_WORDS;
    swp_word = {2'd0, address};
    swp_arg = 16'hF;
    @(negedge core_clk);
    swp_valid = 1'b0;
  endtask

  // Read a word and wait for its response
  task automatic read(int word, output logic [WORD_BITS-1:0] data, output longint cycles);
    int target;
    while (read_credits == 0)
      @(negedge core_clk);
    read_credits--;
    target = responses + 1;
    rd_valid = 1'b1;
    rd_word = words[word];
    read_sent.push_back(cycle);
    @(negedge core_clk);
    rd_valid = 1'b0;
    repeat (40) begin
      if (responses >= target)
        break;
      @(negedge core_clk);
    end
    if (responses < target)
      fail($sformatf("read of %03h not answered within 40 cycles", words[word]));
    data = response;
    cycles = latency;
  endtask

  task automatic wait_idle(string label);
    int waited;
    waited = 0;
    repeat (4)
      @(negedge core_clk);
    while (!bank_idle || update_credits != UPDATE_CREDITS || sweep_credits != PORT_CREDITS) begin
      @(negedge core_clk);
      waited++;
      if (waited > 1000) begin
        fail($sformatf("%s: partition not idle after 1000 cycles", label));
        return;
      end
    end
  endtask

  // Reset the partition alone, which empties the buffer and keeps the macros
  task automatic reset_partition();
    core_rst_n = 1'b0;
    repeat (4)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
  endtask

  // Stream updates on a hot word and let a victim word miss beside them
  // The victim's fill lands while the hot word is dirty in every cycle, so the victim is written back in time
  // only if the write-back pick lets it go first.
  task automatic hot_and_victim(int hot, int victim, int shared, logic [PIXEL_BITS-1:0] level);
    logic [WORD_BITS-1:0] data;
    longint cycles;
    longint start;
    start = cycle;
    fork
      for (int n = 0; n < STREAM; n++) begin
        if (n == VICTIM_AT)
          update(victim, 4'(8 + hot), level);
        update(hot, 4'(n % 8), 4'(n % 15 + 1));
      end
      begin
        repeat (VICTIM_AT + read_after)
          @(negedge core_clk);
        read(victim, data, cycles);
        if (data !== image[victim])
          fail($sformatf("%03h read %0d cycles after its update beside a stream on %03h shows %016h, expected %016h",
                         words[victim], read_after, words[hot], data, image[victim]));

        // A read on the hot word's macro loses its port twice and then blocks the write-backs, so it is
        // granted in its third or fourth cycle at the head.
        while (cycle < start + VICTIM_AT + read_after + 16)
          @(negedge core_clk);
        read(shared, data, cycles);
        if (cycles < READ_LATENCY + 2 || cycles > READ_LATENCY + 3 || data !== image[shared])
          fail($sformatf("read of %03h beside write-backs took %0d cycles and shows %016h, expected %0d or %0d and %016h",
                         words[shared], cycles, data, READ_LATENCY + 2, READ_LATENCY + 3, image[shared]));
      end
    join
    wait_idle("stream");
  endtask

  // Stop a run that hangs
  initial begin
    #(200.0e3);
    fail("watchdog: run still going after 200 us");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    logic [WORD_BITS-1:0] data;
    longint cycles;
    void'($value$plusargs("read_after=%d", read_after));
    for (int k = 0; k < WORDS; k++) begin
      words[k] = {2'(k % BANK_MACROS), 10'(16 + k / BANK_MACROS)};
      image[k] = '0;
    end
    repeat (4)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);

    // clear the words
    $display("pins: clear addresses 16 and 17");
    clear_address(10'd16);
    clear_address(10'd17);
    wait_idle("clear");

    // bring every word into the buffer
    $display("pins: one update on each of %0d words", WORDS);
    for (int k = 0; k < WORDS; k++)
      update(k, 4'd0, 4'd1);
    wait_idle("first updates");

    // An idle partition has no fill, zero write or dirty word, so every macro port is free for a read.
    $display("pins: reads on the idle partition");
    for (int k = 0; k < WORDS; k++) begin
      read(k, data, cycles);
      if (cycles != READ_LATENCY)
        fail($sformatf("read of %03h on the idle partition answered after %0d cycles, not %0d", words[k], cycles,
                       READ_LATENCY));
      if (data !== image[k])
        fail($sformatf("read of %03h shows %016h, expected %016h", words[k], data, image[k]));
      repeat (4)
        @(negedge core_clk);
    end

    // After a reset the buffer is empty, so the words below the hot one take the first entries and each entry
    // in turn holds the hot word, with the miss in the entry after it.
    for (int hot = 0; hot < WORDS - 1; hot++) begin
      $display("pins: stream on %03h, miss on %03h", words[hot], words[hot + 1]);
      reset_partition();
      for (int k = 0; k < hot; k++)
        update(k, 4'd0, 4'd1);
      wait_idle("words below the hot one");
      hot_and_victim(hot, hot + 1, (hot + BANK_MACROS) % WORDS, 4'(1 + hot));
    end

    $display("pins: %0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
