// Decay testbench build that watches the clock gates

// Build it with --top-module ppi_decay_probed and this file after the bench's own files. The bench itself
// judges the design at its ports alone, as sign-off requires.
module ppi_decay_probed;
  import ppi_pkg::*;

  ppi_decay_tb bench ();

  bind ppi_clock_gate ppi_decay_gate_probe probe (
    .clock       (clk),
    .gated_clock (gated_clk)
  );

  // the conversion gate against its enable terms
  ppi_decay_enable_probe enable_probe (
    .root_clock   (bench.dut.u_convert_gate.clk),
    .gated_clock  (bench.dut.u_convert_gate.gated_clk),
    .core_rst_n   (bench.core_rst_n),
    .scan_enable  (bench.scan_en),
    .keep_alive   (bench.dut.u_regs.keep_alive),
    .pending      (bench.dut.u_sweep_ctrl.decay_pending),
    .start        (bench.dut.u_sweep_ctrl.decay_start),
    .running      (bench.dut.u_sweep_ctrl.decay_running),
    .credits_home (bench.dut.u_sweep_ctrl.credits_home)
  );

  // the timer gates against their enables
  ppi_decay_timer_probe #(
    .GATE ("u_prescale_low_gate")
  ) prescale_low_probe (
    .root_clock     (bench.dut.u_sweep_ctrl.u_prescale_low_gate.clk),
    .gated_clock    (bench.dut.u_sweep_ctrl.u_prescale_low_gate.gated_clk),
    .core_rst_n     (bench.core_rst_n),
    .scan_enable    (bench.scan_en),
    .decay_interval (bench.dut.u_sweep_ctrl.decay_interval),
    .interval_seen  (bench.dut.u_sweep_ctrl.interval_seen),
    .prescale       (bench.dut.u_sweep_ctrl.prescale),
    .pending        (bench.dut.u_sweep_ctrl.decay_pending),
    .start          (bench.dut.u_sweep_ctrl.decay_start)
  );

  ppi_decay_timer_probe #(
    .GATE ("u_prescale_high_gate")
  ) prescale_high_probe (
    .root_clock     (bench.dut.u_sweep_ctrl.u_prescale_high_gate.clk),
    .gated_clock    (bench.dut.u_sweep_ctrl.u_prescale_high_gate.gated_clk),
    .core_rst_n     (bench.core_rst_n),
    .scan_enable    (bench.scan_en),
    .decay_interval (bench.dut.u_sweep_ctrl.decay_interval),
    .interval_seen  (bench.dut.u_sweep_ctrl.interval_seen),
    .prescale       (bench.dut.u_sweep_ctrl.prescale),
    .pending        (bench.dut.u_sweep_ctrl.decay_pending),
    .start          (bench.dut.u_sweep_ctrl.decay_start)
  );

  ppi_decay_timer_probe #(
    .GATE ("u_timer_gate")
  ) timer_probe (
    .root_clock     (bench.dut.u_sweep_ctrl.u_timer_gate.clk),
    .gated_clock    (bench.dut.u_sweep_ctrl.u_timer_gate.gated_clk),
    .core_rst_n     (bench.core_rst_n),
    .scan_enable    (bench.scan_en),
    .decay_interval (bench.dut.u_sweep_ctrl.decay_interval),
    .interval_seen  (bench.dut.u_sweep_ctrl.interval_seen),
    .prescale       (bench.dut.u_sweep_ctrl.prescale),
    .pending        (bench.dut.u_sweep_ctrl.decay_pending),
    .start          (bench.dut.u_sweep_ctrl.decay_start)
  );

  // edges at the partition clock pins
  always @(posedge bench.dut.u_bank0.core_clk)
    ppi_decay_probes::bank_edges[0]++;

  always @(posedge bench.dut.u_bank1.core_clk)
    ppi_decay_probes::bank_edges[1]++;

  always @(posedge bench.dut.u_bank2.core_clk)
    ppi_decay_probes::bank_edges[2]++;

  always @(posedge bench.dut.u_bank3.core_clk)
    ppi_decay_probes::bank_edges[3]++;

  initial
    ppi_decay_probes::built = 1'b1;

endmodule

// Edges that one clock gate passes, judged at each falling edge of its input
module ppi_decay_gate_probe (
  input logic clock,
  input logic gated_clock
);
  string name;
  longint passed_count = 0;
  longint seen_count = 0;

  // Name the gate by its path below the design, such as u_bank0.u_macro_gate
  initial begin
    string path;
    int start;
    int stop;
    path = $sformatf("%m");
    start = 0;
    for (int i = 0; i + 4 <= path.len(); i++)
      if (path.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    stop = path.len() - 6;
    while (stop > start && path.substr(stop, stop + 5) != ".probe")
      stop--;
    name = path.substr(start, stop - 1);
    ppi_decay_probes::passed[name] = 0;
    ppi_decay_probes::stopped[name] = 0;
  end

  always @(posedge gated_clock)
    passed_count++;

  always @(negedge clock) begin
    if (passed_count != seen_count) begin
      ppi_decay_probes::passed[name]++;
      ppi_decay_probes::stopped[name] = 0;
    end else begin
      ppi_decay_probes::stopped[name]++;
    end
    seen_count = passed_count;
  end
endmodule

// The conversion gate must pass the edge at the end of each cycle in which keep_alive is not 0, a sweep is owed
// or starting, an engine still sends or a sweep credit is still out, and no other edge.
module ppi_decay_enable_probe
  import ppi_pkg::*;
(
  input logic              root_clock,
  input logic              gated_clock,
  input logic              core_rst_n,
  input logic              scan_enable,
  input logic [16:0]       keep_alive,
  input logic              pending,
  input logic              start,
  input logic [BANKS-1:0]  running,
  input logic [BANKS-1:0]  credits_home
);
  longint gated_edges = 0;
  longint seen_edges = 0;
  bit reset_seen = 1'b0;
  bit judged = 1'b0;
  bit needed = 1'b0;
  string terms;

  always @(posedge gated_clock)
    gated_edges++;

  // Judge at each falling edge the root edge before it, against the terms as they stood in the cycle it ended
  always @(negedge root_clock) begin
    bit passed;
    passed = gated_edges != seen_edges;
    seen_edges = gated_edges;
    if (judged && needed != passed) begin
      ppi_decay_probes::errors++;
      if (ppi_decay_probes::errors <= 10 && passed)
        $display("error: %0.3f us: probe: u_convert_gate passed an edge after a cycle with %s", $realtime / 1000.0,
                 terms);
      else if (ppi_decay_probes::errors <= 10)
        $display("error: %0.3f us: probe: u_convert_gate stopped the edge after a cycle with %s",
                 $realtime / 1000.0, terms);
    end
    needed = keep_alive != '0 || pending || start || running != '0 || credits_home != '1;
    terms = $sformatf("keep_alive %0d, decay_pending %b, decay_start %b, decay_running %b, credits_home %b",
                      keep_alive, pending, start, running, credits_home);
    if (core_rst_n === 1'b0)
      reset_seen = 1'b1;
    judged = reset_seen && core_rst_n === 1'b1 && scan_enable === 1'b0;
  end
endmodule

// A timer gate of sweep control must pass the edge at the end of each cycle in which its registers take a new
// value, and no other edge. The low nibble of the prescaler changes while an interval is set, its upper twelve
// bits when the interval changes or the nibble is 15, and the other timer registers when the interval changes,
// the whole prescaler is 65,535 with an interval set, or an expiry waits or starts its sweep.
module ppi_decay_timer_probe #(
  parameter string GATE = "u_timer_gate"
) (
  input logic        root_clock,
  input logic        gated_clock,
  input logic        core_rst_n,
  input logic        scan_enable,
  input logic [15:0] decay_interval,
  input logic [15:0] interval_seen,
  input logic [15:0] prescale,
  input logic        pending,
  input logic        start
);
  longint gated_edges = 0;
  longint seen_edges = 0;
  bit reset_seen = 1'b0;
  bit judged = 1'b0;
  bit announced = 1'b0;
  bit needed = 1'b0;
  logic [15:0] last_interval;
  logic [15:0] last_seen;
  logic [15:0] last_prescale;
  logic last_pending;
  logic last_start;

  initial
    if (GATE != "u_prescale_low_gate" && GATE != "u_prescale_high_gate" && GATE != "u_timer_gate")
      $fatal(1, "probe: no enable is known for a timer gate named %s", GATE);

  always @(posedge gated_clock)
    gated_edges++;

  // Judge at each falling edge the root edge before it, against the registers as they stood in the cycle it ended
  always @(negedge root_clock) begin
    bit passed;
    bit timer_on;
    bit interval_change;
    string terms;
    passed = gated_edges != seen_edges;
    seen_edges = gated_edges;
    if (judged && needed != passed) begin
      ppi_decay_probes::errors++;
      if (ppi_decay_probes::errors <= 10) begin
        terms = $sformatf("decay_interval %0d, interval_seen %0d, prescale %0d, decay_pending %b, decay_start %b",
                          last_interval, last_seen, last_prescale, last_pending, last_start);
        if (passed)
          $display("error: %0.3f us: probe: %s passed an edge after a cycle with %s", $realtime / 1000.0, GATE,
                   terms);
        else
          $display("error: %0.3f us: probe: %s stopped the edge after a cycle with %s", $realtime / 1000.0, GATE,
                   terms);
      end
    end

    // sample the registers of the cycle that the next root edge ends
    last_interval = decay_interval;
    last_seen = interval_seen;
    last_prescale = prescale;
    last_pending = pending;
    last_start = start;

    // form the gate's own condition
    timer_on = decay_interval != 16'd0;
    interval_change = decay_interval != interval_seen;
    case (GATE)
      "u_prescale_low_gate": needed = timer_on;
      "u_prescale_high_gate": needed = interval_change || (timer_on && prescale[3:0] == 4'd15);
      default: needed = interval_change || (timer_on && prescale == 16'd65535) || pending || start;
    endcase

    if (core_rst_n === 1'b0)
      reset_seen = 1'b1;
    judged = reset_seen && core_rst_n === 1'b1 && scan_enable === 1'b0;
    if (judged && !announced)
      $display("[%0.3f us] probe: %s judged against its enable from here", $realtime / 1000.0, GATE);
    announced |= judged;
  end
endmodule
