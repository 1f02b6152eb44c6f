// Gated decay timer against a free-running copy

module formal_timer (
  input  logic        free_clk,
  input  logic        core_rst_n,
  input  logic [15:0] decay_interval,
  input  logic [3:0]  decay_step,
  input  logic        decay_allowed,
  input  logic [3:0]  decay_running
);

  logic        gated_pending;
  logic        gated_start;
  logic [3:0]  gated_amount;
  logic        free_pending;
  logic        free_start;
  logic [3:0]  free_amount;
  logic [15:0] gated_seen;
  logic [15:0] gated_prescale;
  logic [15:0] gated_count;
  logic [15:0] free_seen;
  logic [15:0] free_prescale;
  logic [15:0] free_count;

  // gated copy in functional mode
  ppi_sweep_ctrl_gated u_gated (
    .free_clk       (free_clk),
    .core_rst_n     (core_rst_n),
    .test_enable    (1'b0),
    .decay_interval (decay_interval),
    .decay_step     (decay_step),
    .decay_allowed  (decay_allowed),
    .decay_running  (decay_running),
    .decay_pending  (gated_pending),
    .decay_start    (gated_start),
    .decay_amount   (gated_amount),
    .interval_seen  (gated_seen),
    .prescale       (gated_prescale),
    .interval_count (gated_count)
  );

  ppi_sweep_ctrl_free u_free (
    .free_clk       (free_clk),
    .core_rst_n     (core_rst_n),
    .decay_interval (decay_interval),
    .decay_step     (decay_step),
    .decay_allowed  (decay_allowed),
    .decay_running  (decay_running),
    .decay_pending  (free_pending),
    .decay_start    (free_start),
    .decay_amount   (free_amount),
    .interval_seen  (free_seen),
    .prescale       (free_prescale),
    .interval_count (free_count)
  );

  // start in reset
  formal_reset u_reset (
    .core_rst_n (core_rst_n)
  );

  // compare what the timer drives
  always_comb begin
    assert (gated_pending == free_pending);
    assert (gated_start == free_start);
    assert (gated_amount == free_amount);
  end

  // The copies hold the same timer registers, except that the gated low nibble keeps its count while the
  // interval seen is 0. These lemmas make the comparison close by induction.
  always_comb begin
    assert (gated_seen == free_seen);
    assert (gated_prescale[15:4] == free_prescale[15:4]);
    assert ((free_seen == '0) || (gated_prescale[3:0] == free_prescale[3:0]));
    assert (gated_count == free_count);
    assert ((free_seen != '0) || ((free_prescale == '0) && (free_count == '0)));
  end

endmodule
