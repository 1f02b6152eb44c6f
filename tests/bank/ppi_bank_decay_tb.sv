// Bank partition decay sweep testbench

`timescale 1ns/1ps

module ppi_bank_decay_tb;
  import ppi_pkg::*;

  localparam int WORDS = BANK_MACROS << MACRO_ADDR_BITS;
  localparam int TAIL_CYCLES = 4;
  localparam int STEP = 3;
  localparam int IDLE_LIMIT = 400;

  // The root clock runs freely and the partition gets it through a gate, as at the top.
  logic root_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic gate_enable;
  logic bank_clk;

  always #5 root_clk = ~root_clk;

  ppi_clock_gate u_gate (
    .clk         (root_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (bank_clk)
  );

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
    .core_clk      (bank_clk),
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
  int                   responses_owed = 0;
  int                   tail = 0;
  logic [WORD_BITS-1:0] image [WORDS];
  int                   responses = 0;
  int                   mismatches = 0;
  int                   next_response = 0;

  // partition clock edges, and the root cycles for which it has been stopped
  longint               bank_edges = 0;
  longint               seen_edges = 0;
  longint               stopped = 0;
  longint               stops = 0;
  logic [3:0]           held_outputs = 4'b0001;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("error: cycle %0d: %s", cycle, text);
  endfunction

  // Open the gate for every cycle with a valid, a credit or a response at the pins, bank_idle low, a credit or
  // response owed, or reset, and for the 4 cycles after. Valids change at falling edges and the partition's
  // outputs and the counts at rising edges, so the enable is settled while the gate's latch is open.
  logic activity;
  assign activity = upd_valid || swp_valid || rd_valid || upd_credit || swp_credit || rd_credit || rd_resp_valid ||
                    !bank_idle || update_credits != UPDATE_CREDITS || sweep_credits != PORT_CREDITS ||
                    read_credits != PORT_CREDITS || responses_owed != 0 || !core_rst_n;
  assign gate_enable = activity || tail > 0;

  // count cycles, credits and the tail
  always @(posedge root_clk) begin
    cycle <= cycle + 1;
    tail = activity ? TAIL_CYCLES : (tail > 0 ? tail - 1 : 0);
    if (!core_rst_n) begin
      update_credits = UPDATE_CREDITS;
      sweep_credits = PORT_CREDITS;
      read_credits = PORT_CREDITS;
      responses_owed = 0;
    end else begin
      update_credits += int'(upd_credit === 1'b1);
      sweep_credits += int'(swp_credit === 1'b1);
      read_credits += int'(rd_credit === 1'b1);
      responses_owed += int'(rd_valid) - int'(rd_resp_valid === 1'b1);
      if (update_credits > UPDATE_CREDITS || sweep_credits > PORT_CREDITS || read_credits > PORT_CREDITS)
        fail($sformatf("credit pulse with nothing to return: %0d, %0d and %0d credits held", update_credits,
                       sweep_credits, read_credits));
      if (responses_owed < 0)
        fail("response without a request");
    end
  end

  // Take responses in request order and compare them with the image
  always @(posedge root_clk) begin
    if (core_rst_n && rd_resp_valid === 1'b1) begin
      if (rd_resp_data !== image[next_response]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("word %03h reads %016h, expected %016h", next_response, rd_resp_data,
                         image[next_response]));
      end
      next_response = (next_response + 1) % WORDS;
      responses++;
    end
  end

  always @(posedge bank_clk)
    bank_edges++;

  // A stopped partition must hold its credits and rd_resp_valid low and bank_idle high.
  always @(negedge root_clk) begin
    if (bank_edges == seen_edges) begin
      if (stopped == 0)
        stops++;
      stopped++;
      if ({upd_credit, swp_credit, rd_credit, rd_resp_valid, bank_idle} !== 5'b00001)
        fail($sformatf("outputs %b with the clock stopped", {upd_credit, swp_credit, rd_credit, rd_resp_valid,
                                                              bank_idle}));
    end else begin
      stopped = 0;
    end
    seen_edges = bank_edges;
  end

  function automatic logic [3:0] pattern(int word, int nibble);
    return 4'((word * 5 + nibble * 7 + word / 16) % 16);
  endfunction

  // Send one operation for one cycle against a credit
  task automatic update(int word, int nibble, logic [3:0] value);
    while (update_credits == 0)
      @(negedge root_clk);
    update_credits--;
    upd_valid = 1'b1;
    upd_word = TAG_BITS'(word);
    upd_nibble = 4'(nibble);
    upd_value = value;
    if (value > image[word][4*nibble +: 4])
      image[word][4*nibble +: 4] = value;
    @(negedge root_clk);
    upd_valid = 1'b0;
  endtask

  task automatic sweep(logic [1:0] op, int word, logic [15:0] argument);
    while (sweep_credits == 0)
      @(negedge root_clk);
    sweep_credits--;
    swp_valid = 1'b1;
    swp_op = op;
    swp_word = TAG_BITS'(word);
    swp_arg = argument;
    @(negedge root_clk);
    swp_valid = 1'b0;
  endtask

  task automatic read(int word);
    while (read_credits == 0)
      @(negedge root_clk);
    read_credits--;
    rd_valid = 1'b1;
    rd_word = TAG_BITS'(word);
    @(negedge root_clk);
    rd_valid = 1'b0;
  endtask

  // Wait until every credit and response is home with bank_idle high, then for the clock to stop
  task automatic wait_stopped(string label);
    int waited;
    waited = 0;
    while (!(bank_idle && update_credits == UPDATE_CREDITS && sweep_credits == PORT_CREDITS &&
             read_credits == PORT_CREDITS && responses_owed == 0) && waited < IDLE_LIMIT) begin
      @(negedge root_clk);
      waited++;
    end
    if (waited >= IDLE_LIMIT)
      fail($sformatf("%s: partition not idle %0d cycles after its last operation", label, IDLE_LIMIT));
    repeat (TAIL_CYCLES + 2)
      @(negedge root_clk);
    if (stopped == 0)
      fail($sformatf("%s: clock still running %0d cycles after the partition went idle", label, TAIL_CYCLES + 2));

    // Stay stopped for a while, so that the next operation arrives at a stopped partition.
    repeat (20)
      @(negedge root_clk);
    if (stopped < 20)
      fail($sformatf("%s: clock stopped for only %0d cycles", label, stopped));
    $display("decay pins: %s, idle after %0d cycles, clock stopped %0d cycles", label, waited, stopped);
  endtask

  // Stop a run that hangs
  initial begin
    #(5.0e6);
    fail("watchdog: run still going after 5 ms");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    longint start;
    longint edges;
    repeat (6)
      @(negedge root_clk);
    core_rst_n = 1'b1;
    wait_stopped("after reset");

    // clear every word
    $display("decay pins: clear all %0d words", WORDS);
    for (int address = 0; address < (1 << MACRO_ADDR_BITS); address++)
      sweep(SWP_CLEAR_WORDS, address, 16'hF);
    for (int word = 0; word < WORDS; word++)
      image[word] = '0;
    wait_stopped("clear");

    // every nibble of every word gets a value from 0 to 15
    $display("decay pins: 16 updates on each word");
    for (int word = 0; word < WORDS; word++)
      for (int nibble = 0; nibble < WORD_NIBBLES; nibble++)
        update(word, nibble, pattern(word, nibble));
    wait_stopped("updates");

    // one decay sweep, in tag order
    $display("decay pins: decay sweep of step %0d over %0d words", STEP, WORDS);
    start = cycle;
    edges = bank_edges;
    for (int word = 0; word < WORDS; word++)
      sweep(SWP_DECAY, word, 16'(STEP));
    for (int word = 0; word < WORDS; word++)
      for (int nibble = 0; nibble < WORD_NIBBLES; nibble++)
        image[word][4*nibble +: 4] = int'(image[word][4*nibble +: 4]) > STEP ?
                                     4'(int'(image[word][4*nibble +: 4]) - STEP) : 4'd0;
    $display("decay pins: sweep sent in %0d cycles", cycle - start);
    wait_stopped("sweep");
    $display("decay pins: %0d partition clock edges for the sweep", bank_edges - edges);
    if (bank_edges - edges < WORDS)
      fail($sformatf("the sweep took %0d partition clock edges, fewer than its operations", bank_edges - edges));

    // read every word back
    $display("decay pins: read back %0d words", WORDS);
    for (int word = 0; word < WORDS; word++)
      read(word);
    wait_stopped("read back");
    if (responses != WORDS)
      fail($sformatf("%0d responses to %0d reads", responses, WORDS));
    if (mismatches != 0)
      fail($sformatf("%0d words read back differ from the decayed image", mismatches));

    $display("decay pins: %0d clock stops, %0d errors", stops, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
