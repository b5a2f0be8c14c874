{
  "top": "hearthstone",
  "files": [
    "rtl/hs_clock_gate.sv",
    "rtl/hs_clock_mux.sv",
    "rtl/hs_sync.sv",
    "rtl/hs_reset_sync.sv",
    "rtl/hs_bist_adapter.sv",
    "rtl/hs_sram_2p_512x16.sv",
    "rtl/hs_sram_1p_512x32.sv",
    "rtl/hs_sram_1p_512x64.sv",
    "rtl/hs_sram_2p_256x32.sv",
    "rtl/hs_test_clocks.sv",
    "rtl/hs_event_rx.sv",
    "rtl/hs_spi.sv",
    "rtl/hs_regs.sv",
    "rtl/hs_bist.sv",
    "rtl/hs_queue.sv",
    "rtl/hs_fetch.sv",
    "rtl/hs_xbar.sv",
    "rtl/hs_bank.sv",
    "rtl/hs_lane.sv",
    "rtl/hs_readout.sv",
    "rtl/hs_sequencer.sv",
    "rtl/hs_core.sv",
    "rtl/hearthstone.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "evt_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 80.0,
      "target_ns": 80.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hearthstone_tb",
    "files": [
      "tb/hs_reference_model.sv",
      "tb/hearthstone_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/model_counterexamples.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=conflicts",
      "+test=rows",
      "+test=latency",
      "+test=loss",
      "+test=spi +verilator+rand+reset+2",
      "+test=reset",
      "+test=irq",
      "+test=bist",
      "+test=scan",
      "+test=reset +seed=2 +evt_phase_ns=7.3 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hs_reference_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_synapses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
