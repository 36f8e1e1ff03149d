{
  "top": "oderzo",
  "files": [
    "rtl/lib/clock_gate.v",
    "rtl/lib/clock_mux.v",
    "rtl/lib/reset_sync.v",
    "rtl/lib/sram_1024x16.v",
    "rtl/lib/sram_1024x32.v",
    "rtl/lib/sram_256x32.v",
    "rtl/lib/sram_512x32.v",
    "rtl/lib/sync2.v",
    "rtl/fft_engine/fft_address.v",
    "rtl/fft_engine/fft_bank_port.v",
    "rtl/fft_engine/fft_butterfly.v",
    "rtl/fft_engine/fft_engine.v",
    "rtl/fft_engine/fft_scale_saturate.v",
    "rtl/fft_engine/fft_sequencer.v",
    "rtl/fft_engine/fft_twiddle.v",
    "rtl/core/capture.v",
    "rtl/core/code_unit.v",
    "rtl/core/fe_sampler.v",
    "rtl/core/oderzo.v",
    "rtl/core/oderzo_core.v",
    "rtl/core/peak_search.v",
    "rtl/core/product_unit.v",
    "rtl/core/reg_file.v",
    "rtl/core/resampler.v",
    "rtl/core/result_file.v",
    "rtl/core/sequencer.v",
    "rtl/core/spi_slave.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CORE_CLK",
      "period_ns": 9.775,
      "target_ns": 9.775
    },
    {
      "port": "FE_CLK",
      "period_ns": 244.379,
      "target_ns": 244.379
    },
    {
      "port": "SCLK",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "RST_N",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "oderzo_tb",
    "files": [
      "tb/oderzo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bins",
      "+test=rst",
      "+test=soft",
      "+test=spi",
      "+test=registers",
      "+test=fe_clock",
      "+test=captures",
      "+test=interlock",
      "+test=search_time",
      "+test=sat_done"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chain.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "sg13g2_IOPadIn",
    "sg13g2_IOPadOut16mA",
    "sg13g2_IOPadVdd",
    "sg13g2_IOPadVss",
    "sg13g2_IOPadIOVdd",
    "sg13g2_IOPadIOVss",
    "fft_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/oderzo/config.mk",
    "sdc": [
      "constraints/oderzo.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}