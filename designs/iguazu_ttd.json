{
  "top": "iguazu_ttd",
  "files": [
    "rtl/ttd_pkg.sv",
    "rtl/ttd_sram_512x32.sv",
    "rtl/ttd_clock_gate.sv",
    "rtl/ttd_read_address.sv",
    "rtl/ttd_window.sv",
    "rtl/ttd_trajectory.sv",
    "rtl/ttd_interpolator.sv",
    "rtl/ttd_farrow.sv",
    "rtl/ttd_channel.sv",
    "rtl/ttd_sync.sv",
    "rtl/ttd_reset_sync.sv",
    "rtl/ttd_sram_256x32.sv",
    "rtl/ttd_thru_stage.sv",
    "rtl/ttd_band.sv",
    "rtl/ttd_time_base.sv",
    "rtl/ttd_gain_copy.sv",
    "rtl/ttd_beam.sv",
    "rtl/ttd_queue.sv",
    "rtl/ttd_core_regs.sv",
    "rtl/ttd_ring_slave.sv",
    "rtl/iguazu_ttd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iguazu_ttd_tb",
    "files": [
      "tb/ttd_bench_pkg.sv",
      "tb/ttd_ring_master.sv",
      "tb/iguazu_ttd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=crossings +seed=2",
      "+test=window +seed=3",
      "+test=extremes +seed=4",
      "+test=segments +seed=5",
      "+test=gating +seed=6",
      "+test=ring +seed=7",
      "+test=resets +seed=8",
      "+test=sweep_core +seed=9",
      "+test=sweep_ring +seed=10",
      "+test=reloads +seed=11",
      "+test=holds +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ttd_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ttd_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/iguazu_ttd/config.mk",
    "sdc": [
      "constraints/iguazu_ttd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_samples_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Numerical integrator by the Euler method and the Taylor series (thesis), section 3.5"
    ]
  }
}
