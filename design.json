{
  "top": "fhg_top",
  "files": [
    "rtl/fhg_pkg.sv",
    "rtl/fhg_sram_2p256x32.sv",
    "rtl/fhg_clk_gate.sv",
    "rtl/fhg_clk_mux.sv",
    "rtl/fhg_sync2.sv",
    "rtl/fhg_reset_sync.sv",
    "rtl/fhg_event_counter.sv",
    "rtl/fhg_mbist.sv",
    "rtl/fhg_deframer.sv",
    "rtl/fhg_unpacker.sv",
    "rtl/fhg_delay_meas.sv",
    "rtl/fhg_framer.sv",
    "rtl/fhg_tx_timing.sv",
    "rtl/fhg_align.sv",
    "rtl/fhg_combiner.sv",
    "rtl/fhg_ecpri_tx.sv",
    "rtl/fhg_ecpri_rx.sv",
    "rtl/fhg_playout.sv",
    "rtl/fhg_axil_slave.sv",
    "rtl/fhg_regs.sv",
    "rtl/fhg_link.sv",
    "rtl/fhg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    },
    {
      "port": "axil_aclk",
      "period_ns": 14.4676,
      "target_ns": 14.4676
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fhg_tb",
    "files": [
      "tb/fhg_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "data": [
      "tests/cases/ul_rx_words.hex",
      "tests/cases/ul_expect.hex",
      "tests/cases/dl_payload.hex",
      "tests/cases/dl_tx_words.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=registers",
      "+test=resets",
      "+test=playout",
      "+test=resync",
      "+test=skew_29_9",
      "+test=skew_30_5",
      "+test=round_trip",
      "+test=stall",
      "+test=bist_entry",
      "+test=sync"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fhg_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "fhg_link"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fhg_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uplink_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
