// Scan shift testbench

module scan_shift_tb;
  parameter string LEVEL = "ppi_top";
  parameter int CHAINS = 12;
  parameter int MAX_LENGTH = 4096;
  localparam real PERIOD = 40.0;

  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][2*MAX_LENGTH];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  // design in shift mode
  // Functional clocks stand still and every reset is inactive. The partition takes the scan clock at its
  // core_clk pin, as the top drives it in this mode.
  if (LEVEL == "ppi_top") begin : top
    ppi_top dut (
      .core_clk(1'b0), .core_rst_n(1'b1), .vid_clk(1'b0), .vid_rst_n(1'b1), .pix_clk(1'b0), .pix_rst_n(1'b1),
      .ring_clk(1'b0), .ring_rst_n(1'b1), .scan_clk(scan_clk), .test_mode(test_mode), .scan_en(scan_en),
      .scan_in(scan_in), .scan_out(scan_out), .vid_tdata(8'd0), .vid_tvalid(1'b0), .vid_tready(),
      .vid_tlast(1'b0), .vid_tuser(1'b0), .pix_tdata(), .pix_tvalid(), .pix_tready(1'b0), .pix_tlast(),
      .pix_tuser(), .ring_rx_valid(1'b0), .ring_rx_data(8'd0), .ring_tx_valid(), .ring_tx_data()
    );
  end else begin : bank
    ppi_bank dut (
      .core_clk(scan_clk), .core_rst_n(1'b1), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in),
      .scan_out(scan_out), .upd_valid(1'b0), .upd_word(12'd0), .upd_nibble(4'd0), .upd_value(4'd0),
      .upd_credit(), .swp_valid(1'b0), .swp_op(2'd0), .swp_word(12'd0), .swp_arg(16'd0), .swp_credit(),
      .rd_valid(1'b0), .rd_word(12'd0), .rd_credit(), .rd_resp_valid(), .rd_resp_data(), .bank_idle()
    );
  end

  initial begin
    string chains_file;
    int file;
    int index;
    int flops;
    int parity;
    int lockups;
    int longest;
    int cycles;
    int failed;
    int seed;

    // read the chains as traced in the netlist
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("SCAN FAIL: no +chains= file");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = -1;
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot read %s", chains_file);
      $finish;
    end
    while ($fscanf(file, "%d %d %d %d", index, flops, parity, lockups) == 4) begin
      length[index] = flops;
      inverted[index] = parity[0];
    end
    $fclose(file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d has no usable length (%0d)", chain, length[chain]);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // draw the patterns
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < 2 * longest; bit_index++)
        pattern[chain][bit_index] = $urandom % 2;
    cycles = 2 * longest;
    $display("scan_shift: %s, %0d chains, longest %0d flops, %0d cycles", LEVEL, CHAINS, longest, cycles);

    // shift every chain at once
    // Each bit must leave its chain exactly the chain's length of scan_clk cycles after it entered, and no
    // scan output may be unknown from then on. Inputs change on the falling edge, and outputs are sampled
    // before the rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(PERIOD / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          if ($isunknown(scan_out[chain]))
            unknowns[chain]++;
          else if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain]))
            mismatches[chain]++;
        end
      end
      scan_clk = 1'b1;
      #(PERIOD / 2.0);
      scan_clk = 1'b0;
      if (cycle % 1000 == 999)
        $display("scan_shift: %0d of %0d cycles", cycle + 1, cycles);
    end

    // report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d bits compared, %0d mismatches, %0d unknown", chain,
               length[chain], cycles - length[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0)
        failed++;
    end
    if (failed != 0)
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end
endmodule
