// Testbench build that watches clock gates and macro pins

// Build it with --top-module ppi_tb_probed and this file after the bench's own files. The sign-off bench judges
// the design at its ports alone, so these probes stay out of its file list.
module ppi_tb_probed;
  import ppi_pkg::*;

  ppi_tb bench ();

  // every clock gate and every macro port of the design
  bind ppi_clock_gate ppi_tb_gate_probe probe (
    .clock       (clk),
    .gated_clock (gated_clk)
  );

  bind RM_IHPSG13_1P_1024x64_c2_bm_bist ppi_tb_macro_probe probe (
    .clock  (A_CLK),
    .enable (A_MEN)
  );

  bind RM_IHPSG13_1P_1024x64_c2_bm_bist ppi_tb_zero_probe zero_probe (
    .clock   (A_CLK),
    .enable  (A_MEN),
    .write   (A_WEN),
    .address (A_ADDR),
    .data    (A_DIN),
    .mask    (A_BM)
  );

  bind RM_IHPSG13_2P_512x32_c2_bm_bist ppi_tb_macro_probe #(.PORT("A")) probe_a (
    .clock  (A_CLK),
    .enable (A_MEN)
  );

  bind RM_IHPSG13_2P_512x32_c2_bm_bist ppi_tb_macro_probe #(.PORT("B")) probe_b (
    .clock  (B_CLK),
    .enable (B_MEN)
  );

  // partition pins
  ppi_tb_partition_probe #(.BANK(0)) partition0 (
    .root_clock    (bench.core_clk),
    .core_rst_n    (bench.core_rst_n),
    .test_mode     (bench.test_mode),
    .bank_clock    (bench.dut.u_bank0.core_clk),
    .upd_valid     (bench.dut.u_bank0.upd_valid),
    .swp_valid     (bench.dut.u_bank0.swp_valid),
    .rd_valid      (bench.dut.u_bank0.rd_valid),
    .upd_credit    (bench.dut.u_bank0.upd_credit),
    .swp_credit    (bench.dut.u_bank0.swp_credit),
    .rd_credit     (bench.dut.u_bank0.rd_credit),
    .rd_resp_valid (bench.dut.u_bank0.rd_resp_valid),
    .bank_idle     (bench.dut.u_bank0.bank_idle)
  );

  ppi_tb_partition_probe #(.BANK(1)) partition1 (
    .root_clock    (bench.core_clk),
    .core_rst_n    (bench.core_rst_n),
    .test_mode     (bench.test_mode),
    .bank_clock    (bench.dut.u_bank1.core_clk),
    .upd_valid     (bench.dut.u_bank1.upd_valid),
    .swp_valid     (bench.dut.u_bank1.swp_valid),
    .rd_valid      (bench.dut.u_bank1.rd_valid),
    .upd_credit    (bench.dut.u_bank1.upd_credit),
    .swp_credit    (bench.dut.u_bank1.swp_credit),
    .rd_credit     (bench.dut.u_bank1.rd_credit),
    .rd_resp_valid (bench.dut.u_bank1.rd_resp_valid),
    .bank_idle     (bench.dut.u_bank1.bank_idle)
  );

  ppi_tb_partition_probe #(.BANK(2)) partition2 (
    .root_clock    (bench.core_clk),
    .core_rst_n    (bench.core_rst_n),
    .test_mode     (bench.test_mode),
    .bank_clock    (bench.dut.u_bank2.core_clk),
    .upd_valid     (bench.dut.u_bank2.upd_valid),
    .swp_valid     (bench.dut.u_bank2.swp_valid),
    .rd_valid      (bench.dut.u_bank2.rd_valid),
    .upd_credit    (bench.dut.u_bank2.upd_credit),
    .swp_credit    (bench.dut.u_bank2.swp_credit),
    .rd_credit     (bench.dut.u_bank2.rd_credit),
    .rd_resp_valid (bench.dut.u_bank2.rd_resp_valid),
    .bank_idle     (bench.dut.u_bank2.bank_idle)
  );

  ppi_tb_partition_probe #(.BANK(3)) partition3 (
    .root_clock    (bench.core_clk),
    .core_rst_n    (bench.core_rst_n),
    .test_mode     (bench.test_mode),
    .bank_clock    (bench.dut.u_bank3.core_clk),
    .upd_valid     (bench.dut.u_bank3.upd_valid),
    .swp_valid     (bench.dut.u_bank3.swp_valid),
    .rd_valid      (bench.dut.u_bank3.rd_valid),
    .upd_credit    (bench.dut.u_bank3.upd_credit),
    .swp_credit    (bench.dut.u_bank3.swp_credit),
    .rd_credit     (bench.dut.u_bank3.rd_credit),
    .rd_resp_valid (bench.dut.u_bank3.rd_resp_valid),
    .bank_idle     (bench.dut.u_bank3.bank_idle)
  );

  initial
    ppi_tb_probes::built = 1'b1;

  always @(bench.scan_en)
    ppi_tb_probes::scan_enable = bench.scan_en;

endmodule

// Edges that a clock gate passes and stops, judged at each falling edge of its input
module ppi_tb_gate_probe (
  input logic clock,
  input logic gated_clock
);
  string name;
  longint passed_count = 0;
  longint seen_count = 0;

  initial begin
    name = ppi_tb_probes::host_name($sformatf("%m"));
    ppi_tb_probes::gates[name] = '{default: 0};
  end

  always @(posedge gated_clock)
    passed_count++;

  always @(negedge clock) begin
    ppi_tb_probes::gates[name].edges++;
    if (passed_count != seen_count) begin
      ppi_tb_probes::gates[name].passed++;
      ppi_tb_probes::gates[name].stopped = 0;
    end else begin
      if (ppi_tb_probes::gates[name].stopped == 0)
        ppi_tb_probes::gates[name].stops++;
      ppi_tb_probes::gates[name].stopped++;
      if (ppi_tb_probes::gates[name].stopped > ppi_tb_probes::gates[name].longest)
        ppi_tb_probes::gates[name].longest = ppi_tb_probes::gates[name].stopped;
    end
    seen_count = passed_count;
  end
endmodule

// Macro clock edges in shift mode, and those at which the chip enable is high
module ppi_tb_macro_probe #(
  parameter string PORT = "A"
) (
  input logic clock,
  input logic enable
);
  string name;

  initial begin
    name = {ppi_tb_probes::host_name($sformatf("%m")), " port ", PORT};
    ppi_tb_probes::shift_edges[name] = 0;
    ppi_tb_probes::shift_enables[name] = 0;
  end

  always @(posedge clock)
    if (ppi_tb_probes::scan_enable) begin
      ppi_tb_probes::shift_edges[name]++;
      if (enable !== 1'b0) begin
        ppi_tb_probes::shift_enables[name]++;
        if (ppi_tb_probes::shift_enables[name] == 1)
          $display("error: %0.3f us: probe: %s chip enable %b at a scan_clk edge in shift", $realtime / 1000.0, name,
                   enable);
      end
    end
endmodule

// All-zero words written into a bank macro, counted by address while the bench asks
module ppi_tb_zero_probe (
  input logic        clock,
  input logic        enable,
  input logic        write,
  input logic [9:0]  address,
  input logic [63:0] data,
  input logic [63:0] mask
);
  string name;
  string key;

  initial begin
    name = ppi_tb_probes::host_name($sformatf("%m"));
    ppi_tb_probes::word_macros.push_back(name);
  end

  always @(posedge clock)
    if (ppi_tb_probes::count_zero_writes && enable === 1'b1 && write === 1'b1 && (data & mask) === 64'd0) begin
      key = $sformatf("%s %0d", name, address);
      if (ppi_tb_probes::zero_writes.exists(key))
        ppi_tb_probes::zero_writes[key]++;
      else
        ppi_tb_probes::zero_writes[key] = 1;
    end
endmodule

// Operations at one partition's pins against the edges of its clock pin
// The clock must have an edge at the end of every cycle in which a valid, a credit or a response is high,
// bank_idle is low or a credit or response is owed, at the end of each of the 4 cycles after, and through core
// reset. Every valid is counted, and so is each one that came in the first edge after the clock had stopped.
module ppi_tb_partition_probe #(
  parameter int BANK = 0
) (
  input logic root_clock,
  input logic core_rst_n,
  input logic test_mode,
  input logic bank_clock,
  input logic upd_valid,
  input logic swp_valid,
  input logic rd_valid,
  input logic upd_credit,
  input logic swp_credit,
  input logic rd_credit,
  input logic rd_resp_valid,
  input logic bank_idle
);
  localparam int TAIL_CYCLES = 4;

  longint bank_edges = 0;
  longint seen_edges = 0;
  longint stopped = 0;
  int tail = 0;
  int owed [4] = '{0, 0, 0, 0};
  logic [2:0] valid_at_edge = '0;
  bit busy_at_edge = 1'b0;
  bit reset_at_edge = 1'b0;
  bit in_reset = 1'b0;
  bit judged = 1'b0;

  always @(posedge bank_clock)
    bank_edges++;

  function automatic void report(string text);
    ppi_tb_probes::errors++;
    if (ppi_tb_probes::errors <= 20)
      $display("error: %0.3f us: probe: partition %0d: %s", $realtime / 1000.0, BANK, text);
  endfunction

  // sample the pins as the partition's input and output registers hold them at the root edge
  always @(posedge root_clock) begin
    valid_at_edge = {rd_valid === 1'b1, swp_valid === 1'b1, upd_valid === 1'b1};
    busy_at_edge = valid_at_edge != 3'b000 || upd_credit === 1'b1 || swp_credit === 1'b1 || rd_credit === 1'b1 ||
                   rd_resp_valid === 1'b1 || bank_idle !== 1'b1 || owed[0] != 0 || owed[1] != 0 || owed[2] != 0 ||
                   owed[3] != 0;
    reset_at_edge = in_reset;
    owed[0] += int'(valid_at_edge[0]) - int'(upd_credit === 1'b1);
    owed[1] += int'(valid_at_edge[1]) - int'(swp_credit === 1'b1);
    owed[2] += int'(valid_at_edge[2]) - int'(rd_credit === 1'b1);
    owed[3] += int'(valid_at_edge[2]) - int'(rd_resp_valid === 1'b1);
    if (reset_at_edge)
      owed = '{0, 0, 0, 0};
  end

  // In shift mode every root runs on scan_clk, which this probe does not follow, so the pins are judged again
  // only from the next core reset. A reset counts from the falling edge before a root edge.
  always @(negedge root_clock) begin
    bit passed;
    passed = bank_edges != seen_edges;
    seen_edges = bank_edges;
    if (test_mode === 1'b1)
      judged = 1'b0;
    if (!judged) begin
      stopped = 0;
      tail = 0;
      ppi_tb_probes::quiet_edges[BANK] = 0;
    end else begin
      if (!passed && reset_at_edge)
        report("clock stopped in core reset");
      else if (!passed && busy_at_edge)
        report("clock stopped at the end of a cycle with a valid, credit or response, bank_idle low or a credit owed");
      else if (!passed && tail > 0)
        report($sformatf("clock stopped %0d cycles after the partition's last activity", TAIL_CYCLES + 1 - tail));
      for (int kind = 0; kind < 3; kind++)
        if (valid_at_edge[kind]) begin
          ppi_tb_probes::arrivals[BANK][kind]++;
          if (passed && stopped > 0)
            ppi_tb_probes::first_arrivals[BANK][kind]++;
        end
      stopped = passed ? 0 : stopped + 1;
      tail = busy_at_edge ? TAIL_CYCLES : (tail > 0 ? tail - 1 : 0);
      ppi_tb_probes::quiet_edges[BANK] = busy_at_edge ? 0 : ppi_tb_probes::quiet_edges[BANK] + 1;
    end
    in_reset = core_rst_n !== 1'b1;
    if (in_reset && test_mode !== 1'b1)
      judged = 1'b1;
  end
endmodule
