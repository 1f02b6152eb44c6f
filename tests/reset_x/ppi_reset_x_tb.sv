// Four-state reset check

`timescale 1ns/1ps

module ppi_reset_x_tb;

  localparam int CHAINS = 12;

  logic core_clk = 1'b0;
  logic vid_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic vid_rst_n = 1'b0;
  logic pix_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [CHAINS-1:0] scan_out;
  logic vid_tready;
  logic [15:0] pix_tdata;
  logic pix_tvalid;
  logic pix_tlast;
  logic pix_tuser;
  logic ring_tx_valid;
  logic [7:0] ring_tx_data;

  // clocks at their own periods
  always #5.0 core_clk = ~core_clk;
  always #10.0 vid_clk = ~vid_clk;
  always #7.692 pix_clk = ~pix_clk;
  always #50.0 ring_clk = ~ring_clk;

  // inputs held idle; every register and memory starts unknown
  ppi_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .vid_clk       (vid_clk),
    .vid_rst_n     (vid_rst_n),
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_clk      (scan_clk),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ({CHAINS{1'b0}}),
    .scan_out      (scan_out),
    .vid_tdata     (8'h00),
    .vid_tvalid    (1'b0),
    .vid_tready    (vid_tready),
    .vid_tlast     (1'b0),
    .vid_tuser     (1'b0),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (1'b1),
    .pix_tlast     (pix_tlast),
    .pix_tuser     (pix_tuser),
    .ring_rx_valid (1'b0),
    .ring_rx_data  (8'h00),
    .ring_tx_valid (ring_tx_valid),
    .ring_tx_data  (ring_tx_data)
  );

  int unknown_cycles = 0;

  // check control outputs on every core edge after the resets have acted
  task automatic check_controls(input string phase);
    // Test each output on its own, because Icarus reports every concatenation as unknown.
    if ($isunknown(vid_tready) || $isunknown(pix_tvalid) || $isunknown(ring_tx_valid) || $isunknown(scan_out)) begin
      unknown_cycles++;
      if (unknown_cycles <= 10)
        $display("reset_x: %s: unknown control output at %0t: vid_tready=%b pix_tvalid=%b ring_tx_valid=%b scan_out=%b",
                 phase, $realtime, vid_tready, pix_tvalid, ring_tx_valid, scan_out);
    end
    if (pix_tvalid === 1'b1 && ($isunknown(pix_tlast) || $isunknown(pix_tuser))) begin
      unknown_cycles++;
      if (unknown_cycles <= 10)
        $display("reset_x: %s: unknown pix_tlast or pix_tuser with pix_tvalid at %0t", phase, $realtime);
    end
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    $display("reset_x: resets asserted for 1000 ns, checking control outputs from 800 ns");
    #800.0;
    while ($realtime < 1000.0) begin
      @(posedge core_clk);
      check_controls("in reset");
    end
    core_rst_n = 1'b1;
    vid_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset_x: resets released, waiting 1000 ns for the synchronizers");
    #1000.0;
    $display("reset_x: checking control outputs for 40 us");
    repeat (4000) begin
      @(posedge core_clk);
      check_controls("after reset");
    end
    if (unknown_cycles != 0) begin
      $display("reset_x: FAIL: %0d unknown control samples", unknown_cycles);
      $fatal(1);
    end
    $display("reset_x: PASS: no control output unknown after reset");
    $finish;
  end

endmodule
