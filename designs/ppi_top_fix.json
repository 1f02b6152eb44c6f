{
  "top": "ppi_top",
  "files": [
    "build/fix/rtl/ppi_pkg.sv",
    "build/fix/rtl/ppi_bank.sv",
    "build/fix/rtl/ppi_bank_combine.sv",
    "build/fix/rtl/ppi_bank_fifo.sv",
    "build/fix/rtl/ppi_bank_port.sv",
    "build/fix/rtl/ppi_bank_ram.sv",
    "build/fix/rtl/ppi_bank_readout.sv",
    "build/fix/rtl/ppi_bank_wake.sv",
    "build/fix/rtl/ppi_clock_gate.sv",
    "build/fix/rtl/ppi_clock_mux.sv",
    "build/fix/rtl/ppi_readout.sv",
    "build/fix/rtl/ppi_readout_fetch.sv",
    "build/fix/rtl/ppi_readout_fifo.sv",
    "build/fix/rtl/ppi_readout_stream.sv",
    "build/fix/rtl/ppi_regs.sv",
    "build/fix/rtl/ppi_reset_sync.sv",
    "build/fix/rtl/ppi_ring_node.sv",
    "build/fix/rtl/ppi_setup_cordic.sv",
    "build/fix/rtl/ppi_setup_multiplier.sv",
    "build/fix/rtl/ppi_spoke_ram.sv",
    "build/fix/rtl/ppi_spoke_setup.sv",
    "build/fix/rtl/ppi_sweep_ctrl.sv",
    "build/fix/rtl/ppi_sweep_engine.sv",
    "build/fix/rtl/ppi_sync.sv",
    "build/fix/rtl/ppi_top.sv",
    "build/fix/rtl/ppi_update_switch.sv",
    "build/fix/rtl/ppi_video_rx.sv",
    "build/fix/rtl/ppi_walker.sv"
  ],
  "inc": [
    "build/fix/rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "vid_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "pix_clk",
      "period_ns": 15.384,
      "target_ns": 15.384
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "vid_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ppi_tb",
    "files": [
      "tb/ppi_tb_model.sv",
      "tb/ppi_tb_video.sv",
      "tb/ppi_tb_ring.sv",
      "tb/ppi_tb_pixels.sv",
      "tb/ppi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/azimuth_jump.hex",
      "tests/cases/basic.hex",
      "tests/cases/gapfill.hex",
      "tests/cases/orientation.hex",
      "tests/cases/range_change.hex",
      "tests/cases/recenter.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=standby",
      "+test=cases",
      "+test=resets_alone",
      "+test=resets_together +seed=1",
      "+test=reset_toggle_order,macro_after_reset",
      "+test=recenter_midframe,fast_display",
      "+test=commit_in_setup",
      "+test=clear_after_queue,clear_held_words",
      "+test=exhaust,frames_beside_fills,decay_beside_stream",
      "+test=standby_wake,standby_resets",
      "+test=video_reset_stalled,shift_macros"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ppi_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "ppi_bank"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ppi_top/config.mk",
    "sdc": [
      "constraints/ppi_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spoke_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
