{
  "top": "hearthstone",
  "files": [
    "build/eco/src/rtl/hs_clock_gate.sv",
    "build/eco/src/rtl/hs_clock_mux.sv",
    "build/eco/src/rtl/hs_sync.sv",
    "build/eco/src/rtl/hs_reset_sync.sv",
    "build/eco/src/rtl/hs_bist_adapter.sv",
    "build/eco/src/rtl/hs_sram_2p_512x16.sv",
    "build/eco/src/rtl/hs_sram_1p_512x32.sv",
    "build/eco/src/rtl/hs_sram_1p_512x64.sv",
    "build/eco/src/rtl/hs_sram_2p_256x32.sv",
    "build/eco/src/rtl/hs_test_clocks.sv",
    "build/eco/src/rtl/hs_event_rx.sv",
    "build/eco/src/rtl/hs_spi.sv",
    "build/eco/src/rtl/hs_regs.sv",
    "build/eco/src/rtl/hs_bist.sv",
    "build/eco/src/rtl/hs_queue.sv",
    "build/eco/src/rtl/hs_fetch.sv",
    "build/eco/src/rtl/hs_xbar.sv",
    "build/eco/src/rtl/hs_bank.sv",
    "build/eco/src/rtl/hs_lane.sv",
    "build/eco/src/rtl/hs_readout.sv",
    "build/eco/src/rtl/hs_sequencer.sv",
    "build/eco/src/rtl/hs_core.sv",
    "build/eco/src/rtl/hearthstone.sv"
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
      "build/eco/src/tb/hs_reference_model.sv",
      "build/eco/src/tb/hearthstone_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
  "model": "build/eco/src/tb/hs_reference_model.sv",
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
