{
  "top": "fft_engine",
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
    "rtl/fft_engine/fft_twiddle.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.775,
      "target_ns": 9.775
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fft_engine_tb",
    "files": [
      "tb/fft_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=forward",
      "+test=inverse",
      "+test=stream",
      "+test=saturation",
      "+test=twiddle",
      "+test=ports",
      "+test=resets",
      "+test=model +case=tests/cases/fft_forward",
      "+test=model +case=tests/cases/fft_inverse",
      "+test=model +case=tests/cases/fft_overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fft.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fft_engine/config.mk",
    "sdc": [
      "constraints/fft_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}